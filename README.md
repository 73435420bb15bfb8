# edt_wheel: earliest-departure-time pacing wheel

`edt_wheel` is the transmit pacing engine of one port of a 2x400G host NIC. It takes transmit descriptors with a departure time from descriptor fetch, holds them in a two-level timing wheel over two element-store banks, and hands each one to the transmit queue schedulers on one of two release lanes once the port's local IEEE 1588 time has passed its departure time. It runs at 805.7 MHz on the ASAP7 kit cut to seven metals, with 13 SRAM macros, and the NIC places two copies.

![routed block](runs/route.png)

The picture shows the routed block: SRAM macros in blue, standard cells in grey, clock buffers and clock gates in purple, and the grid straps on M5 (orange), M6 (green) and M7 (red).

## Releases

| release | commit | run | verdict | setup, hold (worst, ps) | `clk` skew at SS (sign-off) | hold buffers | standard-cell power | cells |
|---|---|---|---|---|---|---|---|---|
| 1.0 | `12f84e3` | route-4 | SIGNOFF PASS, 29 passed with the record | +9.1 at SS, +5.1 at FF | 132.1 ps | 6,469 | 15.0 mW | 74,148 |
| 1.1 | `f6f2299` | route-5 | SIGNOFF PASS, 29 passed with the record | +13.8 at SS, +4.4 at FF | 123.0 ps (56.9 ps in `make clock-report`, early register apart) | 2,355 | 12.98 mW | 70,325 |

Each release is signed off by one `make signoff` from a clean checkout of its commit with a build folder that started empty, followed by `signoff run signoff/edt_wheel.toml --release` on the same build. The commit named for 1.0 holds route-4's records; its flow, RTL and sign-off configuration are those of commit `0b23425`, and the commits between the two changed only records and documents. The repository carries no tag, so a release is named by its commit. To rebuild release 1.0:

```
git clone <this repository> edt_wheel-1.0 && cd edt_wheel-1.0
git checkout 12f84e3
make -j3 signoff NUM_CORES=8
```

Release 1.1 keeps the RTL and the testbench of 1.0. It balances `clk` at the registers through their clock gates, sizes the hold margins from route-4's loss of hold slack between global route and extraction, gives the upper clock nets a rule that the router holds at every pin, adds spare cells, and makes the placement and tree stages repeatable. Its figures below come from run route-5 ([runs/route-5.rst](runs/route-5.rst)), made from commit `f6f2299`, and are recorded in [runs/signoff.csv](runs/signoff.csv); the commits after it hold route-5's records and documents. Against release 1.0 it gains 4.7 ps of setup at SS and gives away 0.7 ps of hold at FF (+4.4 ps against +5.1 ps).

## Targets and results

Timing and power through the SRAM macros are estimates, because their timing views are typical only and their power is the Liberty's clock-pin energy plus the specification's fixed figure for each macro. The flow runs are recorded in [runs/](runs/runs.rst). Figures are from the sign-off unless a command is named.

| target | specification | 1.0 (route-4) | 1.1 (route-5) |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 37 ps | 805.7 MHz (1,241 ps) | +9.1 ps | +13.8 ps |
| hold at SS, TT and FF, 8 ps uncertainty | no miss | +5.1 ps at FF, +9.4 ps at SS | +4.4 ps at FF, +9.7 ps at TT, +12.7 ps at SS |
| clock-pin slew at TT | at most 60 ps | 40.3 ps | 41.6 ps |
| `clk` skew at SS over the register clock pins, the early register apart, `make clock-report` | at most 60 ps | 153.1 ps | 56.9 ps |
| `clk` skew at SS in the sign-off, every clock pin | given | 132.1 ps | 123.0 ps |
| port register skew at SS | at most 20 ps from the mean (the sign-off's limit is 62 ps, 5% of the period) | 26.3 ps | 23.7 ps, target missed |
| SRAM clock pins against the registers around them, `make clock-report` | within 60 ps, or listed | after them, at 330.3 to 368.7 ps | SRAMs 33.6 to 51.2 ps ahead on purpose, register files within 19.6 ps |
| hold buffers, `make hold-buffers` | at most 2,500 | 6,469 | 2,355 |
| standard-cell power on the workload at TT, `make power-split` | at most 13.0 mW | 15.03 mW | 12.98 mW |
| power on the workload | none | 43.6 mW, 28.6 mW of it in the macros | 41.6 mW, 28.6 mW of it in the macros |
| non-default rule of the clock nets, `make clock-rule` | no miss | 95 misses | no miss on 59 nets |
| spare cells, `make spare-list` | 0.5 to 1% of the placed cells | none | 552 gates and 46 ties, 0.8% |
| slew, capacitance | Liberty's limits | met, worst slew 269 ps against 320 ps | met, worst slew 289 ps against 320 ps |
| cells | about 65,000 synthesized | 64,474 synthesized, 74,148 routed | 64,474 synthesized, 70,325 routed |
| `STAGE_DEPTH` | 8 to 24, planned 16 | 8 | 8 |
| die area | at most 60,500 um2 | 60,070.5 um2 (267.41 x 224.64 um) | the same |
| utilization (cells, taps, macros over core) | 52% | 52.3% placed, 54.3% routed | 52.4% placed, 53.7% routed |
| aspect ratio | 1.2 | 1.200 (core 256.61 x 213.84 um) | the same |
| SLVT share, `make check-grid` | at most 35% | 5.7% of cells | 6.1% of cells |
| macro area | 18,880 um2 or more | 18,885 um2, 13 macros | the same |
| grid straps on M5, M6, M7, `make check-grid` | at most 20% of tracks | 15.1%, 10.9%, 17.3% | the same |
| static IR drop from the block pins | 3% per rail | 0.70% (4.9 mV) | 0.92% (6.4 mV) |
| static IR drop, supply at the M7 strap ends only, `make strap-ends` | given in the integration notes | VDD 4.36%, VSS 3.48% | VDD 4.23%, VSS 3.38% |
| signal layers, removed layers | M2 to M7, no shape on V7, M8, V8, M9 | met | met |
| DRC, LVS | clean | clean in the 125 of 621 windows that the sign-off drew, LVS clean | the same |
| paced throughput, `test=workload` | 300 Mpps | 326.5 Mpps | the same RTL |
| due throughput, `test=workload` | 595 Mpps | 612.4 Mpps | the same RTL |
| due latency, `test=due_latency` | 6 cycles | every case within 6 cycles | the same RTL |
| line and branch coverage | 90% | 99.8%, 99.2% | 99.8%, 99.2% |
| mutants, all and control | 85%, 70% | 86.7% (26 of 30), 85% (17 of 20) | the same |

## Status

Release 1.1 is signed off: route-5's `make signoff` from a clean checkout of `f6f2299` gave SIGNOFF PASS in both modes, `func` and `shift`, at the SS, TT and FF corners, with 28 checks passed and none pending, and every check of the project's own passed on its final database, GDS and views (floorplan and chains, scan shift simulation of all ten chains, grid and Vt, removed layers, four-state check, the hand-off views' check in every session, clock report, spare list, hold buffers, the clock rule, the power split, and the bad inputs of these checks; `make cases-eco-blocked`, which takes a whole incremental route, was not run). `signoff run --release` on the same build gave SIGNOFF PASS with 29 checks passed, every recorded figure matching. `signoff/pending` is empty.

Closed: the specification, interface, integration notes and design review; the RTL and its testbench, locked since release 1.0 and passing with coverage and mutants above their bars on RTL and on the synthesized and final netlists; the SDC of both modes; the seven-metal platform script, which a chip team can run alone; synthesis, scan flops and chains, floorplan, power grid, placement, clock tree, routing, fill and GDS; setup and hold at every corner in both modes; slew and capacitance; clock slew and port skew against the sign-off's limits; the static drop from the block pins; equivalence, crossings, DRC in the windows that the sign-off draws, LVS, routing and the removed layers; the written hand-off views and their check; the `clk` skew, hold-buffer, standard-cell power and clock-rule targets of release 1.1; spare cells and their list; CI in about 20 minutes.

The placement and tree stages are repeatable: two runs of the global-route stage from one tree database gave byte-equal DEFs and guides, and the difference between route-3 and route-4 began in `optimize_mirroring`, which the flow no longer runs ([runs/repeat-1.rst](runs/repeat-1.rst)). A whole rebuild was not run twice for this release.

RTL freeze was declared at commit `9201984`. The one RTL change since, at commit `6031b76`, gates each SRAM clock by its access enable, with the sign-off power report of route-1 as its reason: 59.6 of 72.6 mW were in the macros, whose clock pins ran on every cycle. Release 1.1 changes no RTL.

Open, none of them a sign-off item:

- the port register skew of `clk`, 23.7 ps at SS against the target of 20 ps (the sign-off's limit is 5% of the period, 62 ps). Every port register more than 16 ps late is the first or last flop of a scan chain, which the `func` SDC times from `scan_in` and to `scan_out` like any port, and the latest, `u_lane0.u_search.index_upper[42]_reg`, is the first of chain 4. Choosing each chain end near the mean arrival is the first attempt at it, tried after route-5 ([runs/skew-1.rst](runs/skew-1.rst)) and not in this release;
- the SRAM macros are clocked 33.6 to 51.2 ps ahead of the registers around them, on purpose, to give their inputs the hold that they need;
- `scan_valid_reg` is clocked 107 ps ahead of the `clk` mean at SS, on purpose, and is left out of the 60 ps skew target;
- the sign-off's `clk` skew (123.0 ps, every clock pin, its own extraction) and the clock report's (56.9 ps) are explained in [runs/route-5.rst](runs/route-5.rst) by the early register and the 5% derate, except for 9.4 ps of the mean, which was not traced;
- the standard-cell power meets its target by 0.02 mW only, and the attempts behind it are in [runs/power-1.rst](runs/power-1.rst);
- the static drop with the supply at the strap ends only, 4.23% on VDD, which a chip with no layer over the block must budget (the block's own drop from its pins is 0.92%);
- DRC was run by the sign-off on 125 of the die's 621 windows, as it draws them; the other windows were not checked;
- the weaknesses listed in [doc/verification.rst](doc/verification.rst), and these of the flow:
  - the detailed router leaves M3 spacing markers between `VSS` and signal nets where a cell's pin lies under an M5 strap's via stack, near x = 87 um and x = 240 um, seven in route-4 and six in route-5; the ECO stage moves those cells and routes again, and both runs ended with none;
  - after the ECO stage has moved cells in a later round, its router can go on reporting markers at their former places (three in route-3); the stage holds each marker to the written database and fails only on live ones, listing the others;
  - the tree stage's own summary line is timed before its SDC is read with the tree built, so its port paths show misses of hundreds of picoseconds that are not there; the repair step's line is the stage's figure.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model used by the testbench as its scoreboard |
| `tb/` | the self-checking testbench and the behavioural models of the SRAM macros |
| `constraints/` | the SDC of the modes `func` and `shift` |
| `flow/` | the seven-metal platform script, the synthesis settings, the stages from floorplan to GDS and the hand-off views |
| `scripts/` | the project's own checks and reports, and the generator of the pin table |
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
| `make clock-report` | clock arrivals, skew and slew at the registers and the SRAM clock pins of the final database, one corner a session, by the number of gates above each register, with the registers clocked early on purpose listed apart; fails when `clk` spreads over more than 60 ps at SS without them |
| `make cases-eco-markers` | the ECO stage's marker test (`flow/markers.tcl`) on the routed database: markers made at wires must be live, the same markers moved 3 um stale, and the detailed router's own markers live |
| `make cases-eco-blocked` | the ECO stage on a routed database with a cell blocked on M1 to M3, which it must refuse; it takes a whole incremental route, so it runs only when asked for |
| `make spare-list` | every spare cell of the final database by type and place, in `build/flow/reports/spares.txt`, with the count and area of each type; fails on a spare that is unplaced, driven into a load or not tied |
| `make hold-buffers` | the hold buffers of the final database by the path that each delays (shift within a leaf, shift between leaves, functional, ports), against the block's target of 2,500 |
| `make clock-rule` | a detailed route's first pass on the final database in a session of its own, failing on any spacing marker beside a clock net that carries the rule `CLOCK_TREE`; `make cases-clock-rule` runs it on a copy with one clock wire moved against its neighbour, which it must refuse |
| `make port-registers` | each clock's port registers on the final database, found by walking from the ports through logic, with their clock arrival at SS against the clock's mean and the scan chain ends marked |
| `make clock-load` | the capacitance of the clock nets by load and the instance power by class on the tree stage's database, from placement estimates, to compare trials of the tree stage |
| `make power-split` | the sign-off's power on the workload split into macros, tree buffers, clock gates, registers, hold buffers and other logic, against the block's target of 13.0 mW for the standard cells |
| `make signoff` | the above except `cases-eco-blocked`, `port-registers` and `clock-load`, then the whole `signoff run`, the strap-end drop run and the project's own checks on the final database, GDS and views, with their bad inputs (`RECORD=--record` writes `runs/signoff.csv`) |

From a clean checkout, `make -j3 signoff NUM_CORES=8` took 2 hours 22 minutes in route-5: 17 minutes to placement, 20 for the tree stage, 13 for global route, 47 in detailed routing, 15 in the ECO stage, and about 30 for the final stage, GDS, views and the sign-off run, with the strap-end run and the own checks beside it. `make ci` took 20 minutes on a clean clone with 4 threads and an empty HOME, beside an 8-thread flow run.
