# edt_wheel: earliest-departure-time pacing wheel

`edt_wheel` is the transmit pacing engine of one port of a 2x400G host NIC. It takes transmit descriptors with a departure time from descriptor fetch, holds them in a two-level timing wheel over two element-store banks, and hands each one to the transmit queue schedulers on one of two release lanes once the port's local IEEE 1588 time has passed its departure time. It runs at 805.7 MHz on the ASAP7 kit cut to seven metals, with 13 SRAM macros, and the NIC places two copies.

![placed block](runs/place.png)

## Targets and results

Figures come from the runs named in the last column, made at commit `COMMIT`. Runs are recorded in [runs/](runs/).

| target | specification | measured | run |
|---|---|---|---|
| clock | 805.7 MHz (1,241 ps) | FIGURES | |

## Status

STATUS

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model used by the testbench as its scoreboard |
| `tb/` | the self-checking testbench and the behavioural models of the SRAM macros |
| `constraints/` | the SDC of the modes `func` and `shift` |
| `flow/` | the seven-metal platform script, the synthesis settings and the project's own floorplan, power-grid and placement stages |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of runs, a record of each run that decided something, and the layout picture |
| `tests/cases/` | bad inputs that the project's own checks must refuse |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and the ASAP7 kit as installed. `make ci` is the test command. It runs `signoff run signoff/edt_wheel.toml --only lock,design,bench,mutants`, synthesis and the flow through placement, `signoff run --early` on the placed database, the four-state check and the floorplan check. Only SIGNOFF PASS from a whole `signoff run` is signed off.
