# edt_wheel: earliest-departure-time pacing wheel

`edt_wheel` is the transmit pacing engine of one port of a 2x400G host NIC. It takes transmit descriptors with a departure time from descriptor fetch, holds them in a two-level timing wheel over two element-store banks, and hands each one to the transmit queue schedulers on one of two release lanes once the port's local IEEE 1588 time has passed its departure time. It runs at 805.7 MHz on the ASAP7 kit cut to seven metals, with 13 SRAM macros, and the NIC places two copies.

![placed block](runs/place.png)

## Targets and results

Figures come from the runs named in the last column, made on the RTL and scripts of commit `d94d3c2`. The flow runs are recorded in [runs/](runs/runs.rst), and the bench figures (`test=...`, function) come from `signoff run signoff/edt_wheel.toml --only lock,design,bench,coverage,mutants` as given in [doc/verification.rst](doc/verification.rst).

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 37 ps | 805.7 MHz (1,241 ps) | placed with scan flops, ideal clock: WNS -5.0 ps, TNS -5.7 ps | place-5 |
| hold at SS and FF | no miss | fast corner -10.6 ps, not yet repaired | place-5 |
| cells | about 50,000 | 67,069 placed, 67,489 synthesized | place-5, synth-1 |
| `STAGE_DEPTH` | 8 to 24, planned 16 | 8, nearest the planned size | synth-1 |
| utilization (cells, taps, macros over core) | 52% | 52.0% | place-5 |
| aspect ratio | 1.2 | 1.200 (core 258.55 x 215.46 um) | place-5 |
| SLVT share | at most 35% | 5.7% | place-5 |
| macro area | 18,880 um2 or more | 18,885 um2, 13 macros | place-5 |
| paced throughput | 300 Mpps | 326.5 Mpps | `test=workload` |
| due throughput | 595 Mpps | 612.4 Mpps | `test=workload` |
| due latency | 6 cycles | every case within 6 cycles | `test=due_latency` |
| line and branch coverage | 90% | 99.8%, 99.0% | function |
| mutants, all and control | 85%, 70% | 90% (27 of 30), 90% (18 of 20) | function |
| grid straps on M5, M6, M7 | at most 20% of tracks | 19.2%, 12.8%, 19.2% by the grid's pitch and width | pdn stage |
| static IR drop | 3% per rail | not measured at sign-off; a rough estimate outside the flow read about 6.5% | place-4 |
| signal layers | M2 to M7 | not routed yet | |

## Status

The block is not signed off. It has reached a placed trial netlist.

Closed: the specification, interface, integration notes and design review; the complete RTL with all 13 macros; the reference model and the twelve-run testbench, passing with coverage and mutants above their bars; the SDC of both modes; the seven-metal platform script; synthesis, scan-flop replacement, floorplan, power grid and placement on the designed floorplan, with setup within 5.0 ps at the slow corner; `signoff run --early` on the placed database and the project's floorplan and four-state checks.

Open:

- scan chain stitching, clock tree, hold repair, routing, GDS, the ECO stage and the hand-off views, and a whole `signoff run`;
- the static drop, which a rough estimate of the project's own puts near 6.5% with the supply fed at the strap ends only, against 3%;
- the cell count, 34% over the plan's estimate with `STAGE_DEPTH` at its lowest;
- the weaknesses listed in [doc/verification.rst](doc/verification.rst), among them slow cascade catch-up after a forward load of many periods;
- the locked planned size (100,000 cells) is twice the requirements' estimate of about 50,000, and stands as the pending row `locked_cells` in `signoff/pending`;
- RTL freeze has not been declared.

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
