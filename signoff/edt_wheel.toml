include = "signoff/edt_wheel.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/orfs/results/asap7/edt_wheel/base/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/edt_wheel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edt_wheel.shift.sdc"]

# the kit's fakeram models OR each write into the old word, and its fakeregfile model has other ports
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]
