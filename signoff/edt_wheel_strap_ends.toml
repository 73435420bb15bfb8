# The sign-off feeds the supply over the block pins, the M7 straps over their whole
# length. This configuration feeds it only at the strap ends on the north and south
# die edges, as a chip with no layer over the block must, and is run for ir alone.
include = ["signoff/edt_wheel.toml", "signoff/edt_wheel.power.toml"]
