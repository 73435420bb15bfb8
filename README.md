# edt_wheel: earliest-departure-time pacing wheel

`edt_wheel` is the transmit pacing engine of one port of a 2x400G host NIC. It takes transmit descriptors with a departure time from descriptor fetch, holds them in a two-level timing wheel over two element-store banks, and hands each one to the transmit queue schedulers on one of two release lanes once the port's local IEEE 1588 time has passed its departure time. It runs at 805.7 MHz on the ASAP7 kit cut to seven metals, with 13 SRAM macros, and the NIC places two copies.

![routed block](runs/route.png)

The picture shows the routed block: SRAM macros in blue, standard cells in grey, clock buffers and clock gates in purple, and the grid straps on M5 (orange), M6 (green) and M7 (red).

## Release 1.0

This is release 1.0 of the block, tagged `v1.0`. It is signed off: one `make signoff` from a clean checkout, with a build folder that started empty, gave SIGNOFF PASS on every check of the sign-off in both modes, and every check of the project's own passed on the same build (run route-4, [runs/route-4.rst](runs/route-4.rst)). The figures below come from that run, whose flow, RTL and sign-off configuration are those of commit `0b23425` (the clone was made at `0506dd9` and moved to `0b23425` during synthesis; between them only the views' check changed), and are recorded in [runs/signoff.csv](runs/signoff.csv). `signoff run signoff/edt_wheel.toml --release` on the results of that run, at commit `f9fe190`, which differs from `0b23425` only in records and documents, gave SIGNOFF PASS with 29 checks passed, every figure within 2% of the record.

## Targets and results

Timing and power through the SRAM macros are estimates, because their timing views are typical only and their power is the Liberty's clock-pin energy plus the specification's fixed figure for each macro. The flow runs are recorded in [runs/](runs/runs.rst).

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 37 ps | 805.7 MHz (1,241 ps) | met in both modes at every corner, worst slack +9.1 ps at SS | route-4, sign-off |
| hold at SS, TT and FF | no miss | met in both modes, worst slack +5.1 ps at FF, +9.4 ps at SS | route-4, sign-off |
| clock-pin slew at TT | at most 60 ps | 40.3 ps at most | route-4, sign-off |
| port register skew | within 30 ps of the mean | 26.3 ps (`clk` at SS) | route-4, sign-off |
| slew, capacitance | Liberty's limits | met at every corner; worst slew 269 ps against 320 ps | route-4, sign-off |
| cells | about 65,000 synthesized (first estimated at about 50,000 placed) | 64,474 synthesized, 74,148 in the routed block | route-4, sign-off |
| `STAGE_DEPTH` | 8 to 24, planned 16 | 8, nearest the planned size | synth-1 |
| die area | at most 60,500 um2 | 60,070.5 um2 (267.41 x 224.64 um) | route-4, sign-off |
| utilization (cells, taps, macros over core) | 52% | 52.3% placed, 54.3% routed | route-4 |
| aspect ratio | 1.2 | 1.200 (core 256.61 x 213.84 um) | route-4, sign-off |
| SLVT share | at most 35% | 5.7% of cells | route-4, `make own-checks` |
| macro area | 18,880 um2 or more | 18,885 um2, 13 macros | route-4, sign-off |
| grid straps on M5, M6, M7 | at most 20% of tracks | 15.1%, 10.9%, 17.3%, measured on the layout | route-4, `make own-checks` |
| static IR drop from the block pins | 3% per rail | 0.70% (4.9 mV) | route-4, sign-off |
| static IR drop, supply at the M7 strap ends only | given in the integration notes | VDD 4.36%, VSS 3.48% | route-4, `make strap-ends` |
| power on the workload | none | 43.6 mW, 28.6 mW of it in the macros | route-4, sign-off |
| signal layers, removed layers | M2 to M7, no shape on V7, M8, V8, M9 | M2 to M7, none | route-4, sign-off and `make own-checks` |
| DRC, LVS | clean | DRC clean in the 125 of 621 windows that the sign-off drew, LVS clean | route-4, sign-off |
| paced throughput | 300 Mpps | 326.5 Mpps | `test=workload` |
| due throughput | 595 Mpps | 612.4 Mpps | `test=workload` |
| due latency | 6 cycles | every case within 6 cycles | `test=due_latency` |
| line and branch coverage | 90% | 99.8%, 99.2% | sign-off |
| mutants, all and control | 85%, 70% | 86.7% (26 of 30), 85% (17 of 20) | sign-off |

## Status

Signed off: the block, by SIGNOFF PASS of route-4 in both modes, `func` and `shift`, at the SS, TT and FF corners, with 28 checks passed and none pending, and by the project's own checks on its final database, GDS and views (floorplan and chains, scan shift simulation of all ten chains, grid and Vt, removed layers, four-state check, the hand-off views' check in every session, clock report, and the bad inputs of these checks; `make cases-eco-blocked`, which takes a whole incremental route, was not run). `signoff/pending` is empty.

Closed: the specification, interface, integration notes and design review, with the six cases of the second review; the RTL and its twelve-run testbench, passing with coverage and mutants above their bars, on RTL and on the synthesized and final netlists; the SDC of both modes; the seven-metal platform script, which a chip team can run alone; synthesis, scan flops and chains, floorplan, power grid, placement, clock tree, routing, fill and GDS; setup and hold at every corner in both modes; slew and capacitance; clock slew and port skew; the static drop from the block pins; equivalence, crossings, DRC in the windows that the sign-off draws, LVS, routing and the removed layers; the written hand-off views and their check; CI in about 20 minutes.

RTL freeze was declared at commit `9201984`. The one RTL change since, at commit `6031b76`, gates each SRAM clock by its access enable, with the sign-off power report of route-1 as its reason: 59.6 of 72.6 mW were in the macros, whose clock pins ran on every cycle.

Open, none of them a sign-off item:

- the global skew of `clk`, 132 ps at SS in the sign-off (153 ps over 12,397 register clock pins in `make clock-report`, which reads the flow's own extraction), set by the staging buffers of the release lanes, which sit behind two clock gates in series;
- the port register skew, 26.3 ps against the 30 ps limit, with little to spare;
- the static drop with the supply at the strap ends only, 4.36% on VDD, which a chip with no layer over the block must budget (the block's own drop from its pins is 0.70%);
- DRC was run by the sign-off on 125 of the die's 621 windows, as it draws them; the other windows were not checked;
- the weaknesses listed in [doc/verification.rst](doc/verification.rst), and these of the flow:
  - the detailed router leaves M3 spacing markers where a scan flop's `SE` pin (an M2 bar beside the rail) lies under an M5 strap's via stack, seven in route-4; the ECO stage moves those flops and routes again, and route-4 ended with none;
  - after the ECO stage has moved cells in a later round, its router can go on reporting markers at their former places (three in route-3); the stage holds each marker to the written database and fails only on live ones, listing the others;
  - a detailed route in a new session reported 95 spacing markers on route-4's final database (97 on route-3's ECO database), each beside a clock net with the tree's non-default rule of double spacing, 94 of them on M1 and M2 near the pins; the stages' own routes reported none of them, and the sign-off, which holds those nets to the LEF's spacing, passed its routing and DRC checks. The block's clock nets therefore do not meet their non-default spacing everywhere;
  - runs are not exactly repeatable from the global route stage on: route-3 and route-4 took the same inputs with the same thread count and differed there by one slew buffer and 57 hold buffers.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model used by the testbench as its scoreboard |
| `tb/` | the self-checking testbench and the behavioural models of the SRAM macros |
| `constraints/` | the SDC of the modes `func` and `shift` |
| `flow/` | the seven-metal platform script, the synthesis settings, the stages from floorplan to GDS and the hand-off views |
| `scripts/` | the project's own checks and the generator of the pin table |
| `signoff/` | the sign-off configuration, the locked limits, the feed points of the drop run and the list of open items |
| `doc/` | specification, interface, integration notes, verification and the design review |
| `runs/` | the table of runs, a record of each run that decided something, the sign-off figures and the layout picture |
| `tests/cases/` | bad inputs that the project's own checks must refuse |

## Tools and commands

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and the ASAP7 kit as installed. Only SIGNOFF PASS from a whole `signoff run` is signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/edt_wheel.toml --only lock,design,bench,coverage,mutants`, synthesis and the flow through placement, `signoff run --early` on the placed database, the floorplan and chain check, the scan shift simulation, the grid and Vt check, the four-state check, the layer-removal script run twice, and the bad inputs of these checks and of the layer-removal script |
| `make gds` | every stage from the checkout to the routed block and its GDS, in `build/flow` |
| `make views` | the hand-off views in `build/flow/views`: GDS, LEF abstract, Liberty for the slow and fast corners, netlists, SPEF and the SDC of both modes |
| `make check-views` | the views read back on the seven-metal platform: layers, pins, obstructions, supply pins on the M7 straps, each model against the block's own port timing, netlists, SPEF and SDC |
| `make cases-views` | edited copies of the written views, each of which `make check-views` must refuse |
| `make pins RUN=name` | the Block pins chapter (`doc/pins.rst`) generated from the views' LEF abstract of the named run |
| `make check-platform` | the layer-removal script run twice into two folders and once over an earlier copy, with byte-identical results |
| `make strap-ends` | the sign-off's `ir` check alone with the supply fed only at the M7 strap ends on the north and south die edges (`signoff/edt_wheel_strap_ends.toml`) |
| `make clock-report` | clock arrivals, skew and slew at the registers and the SRAM clock pins of the final database, one corner a session |
| `make cases-eco-markers` | the ECO stage's marker test (`flow/markers.tcl`) on the routed database: markers made at wires must be live, the same markers moved 3 um stale, and the detailed router's own markers live |
| `make cases-eco-blocked` | the ECO stage on a routed database with a cell blocked on M1 to M3, which it must refuse; it takes a whole incremental route, so it runs only when asked for |
| `make signoff` | the above except `cases-eco-blocked`, then the whole `signoff run`, the strap-end drop run and the project's own checks on the final database, GDS and views, with their bad inputs (`RECORD=--record` writes `runs/signoff.csv`) |

From a clean checkout, `make -j3 signoff NUM_CORES=8` took 2 hours 22 minutes in route-4: 18 minutes to placement, 11 for the tree stage, 15 for global route, 52 in detailed routing, 16 in the ECO stage, a few for the final stage, GDS and views, and 29 for the sign-off run, with the strap-end run and the own checks beside it. `make ci` took 18.3 minutes on a clean clone with 4 threads, beside an 8-thread flow run.
