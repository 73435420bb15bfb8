# edt_wheel: earliest-departure-time pacing wheel

`edt_wheel` is the transmit pacing engine of one port of a 2x400G host NIC. It takes transmit descriptors with a departure time from descriptor fetch, holds them in a two-level timing wheel over two element-store banks, and hands each one to the transmit queue schedulers on one of two release lanes once the port's local IEEE 1588 time has passed its departure time. It runs at 805.7 MHz on the ASAP7 kit cut to seven metals, with 13 SRAM macros, and the NIC places two copies.

![routed block](runs/route.png)

The picture shows the routed block: SRAM macros in blue, standard cells in grey, clock buffers and clock gates in purple, and the grid straps on M5 (orange), M6 (green) and M7 (red).

## Targets and results

Figures come from the whole sign-off run of the routed block (run route-1, recorded in [runs/signoff.csv](runs/signoff.csv)), made on the RTL and scripts of commit `fea528b`, and from the runs named in the last column. The flow runs are recorded in [runs/](runs/runs.rst). Timing through the SRAM macros is an estimate, because their timing views are typical only.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 37 ps | 805.7 MHz (1,241 ps) | met in both modes at every corner, worst slack +15.3 ps at SS | route-1, sign-off |
| hold at SS and FF | no miss | 5.4 ps short at SS and 6.0 ps at FF, on up to six scan shift endpoints, in both modes | route-1, sign-off |
| cells | about 50,000 | 64,557 synthesized, 78,079 in the routed block | place-7, route-1 |
| `STAGE_DEPTH` | 8 to 24, planned 16 | 8, nearest the planned size | synth-1 |
| utilization (cells, taps, macros over core) | 52% | 52.3% placed, 54.5% routed | place-7, route-1 |
| aspect ratio | 1.2 | 1.200 (core 256.61 x 213.84 um) | route-1 |
| SLVT share | at most 35% | 4.8% of cells | route-1, `make own-checks` |
| macro area | 18,880 um2 or more | 18,885 um2, 13 macros | route-1 |
| grid straps on M5, M6, M7 | at most 20% of tracks | 15.1%, 10.9%, 17.3%, measured on the layout | route-1, `make own-checks` |
| static IR drop, fed at the M7 strap ends | 3% per rail | VDD 9.05%, VSS 7.25% | route-1, sign-off |
| signal layers, removed layers | M2 to M7, no shape on V7, M8, V8, M9 | M2 to M7, none | route-1 |
| DRC, LVS | clean | DRC clean in the 125 of 621 windows that the sign-off drew, LVS clean | route-1, sign-off |
| paced throughput | 300 Mpps | 326.5 Mpps | `test=workload` |
| due throughput | 595 Mpps | 612.4 Mpps | `test=workload` |
| due latency | 6 cycles | every case within 6 cycles | `test=due_latency` |
| line and branch coverage | 90% | 99.8%, 99.2% | sign-off |
| mutants, all and control | 85%, 70% | 86.7% (26 of 30), 85% (17 of 20) | function |

## Status

The block is not signed off. The whole sign-off run of the routed block in both modes ended with SIGNOFF OPEN: 25 checks passed, and `slack`, `ir` and `clocks` are open, each with its figure and cause in `signoff/pending`. The project's own checks passed on the final database and GDS.

RTL freeze is declared at commit `9201984`. From there on, an RTL change needs a reason from a report, a review or a failing test, named in its commit.

Closed: the specification, interface, integration notes and design review, with the six cases of the second review; the RTL and its twelve-run testbench, passing with coverage and mutants above their bars, on RTL and on the synthesized and final netlists; the SDC of both modes; the seven-metal platform script; synthesis, scan flops and chains, floorplan, power grid, placement, clock tree, routing, fill and GDS; setup at every corner; equivalence, crossings, DRC in the windows that the sign-off draws, LVS, routing, electrical rules, the grid and the removed layers; the hand-off views; the project's own checks.

Open:

- hold misses of up to 6.0 ps on scan shift endpoints, which the ECO stage does not repair yet, because its incremental route from the database read from disk routed every net again;
- the static drop, 9.05% on VDD and 7.25% on VSS against 3%, worst at the lane 0 register file in the east band, with the supply fed only at the M7 strap ends;
- register clock pins behind the clock-gate copies with up to 208 ps of slew at TT against 60 ps (1,513 of 12,592 pins), because each copy drives its registers with no buffer;
- about 12,000 hold buffers, mostly on scan shift paths between clock-gate groups, which a chain order made after the clock tree would avoid;
- the cell count, 29% over the plan's estimate of about 50,000 at synthesis (64,557) and 56% in the routed block (78,079), with `STAGE_DEPTH` at its lowest; the locked planned size (100,000 cells) is twice the requirements' estimate of about 50,000 and stands as the row `locked_cells` in `signoff/pending`;
- the weaknesses listed in [doc/verification.rst](doc/verification.rst);
- CI takes about 45 minutes, over the 20 aimed at.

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
| `make signoff` | the above, then the whole `signoff run` and the project's own checks on the final database, GDS and views, with their bad inputs (`RECORD=--record` writes `runs/signoff.csv`) |

From a clean checkout, `make signoff` takes about three and a half hours on 8 threads, one of them in detailed routing and half an hour in the sign-off run.
