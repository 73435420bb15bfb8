# edt_wheel: earliest-departure-time pacing wheel

`edt_wheel` is the transmit pacing engine of one port of a 2x400G host NIC. It takes transmit descriptors with a departure time from descriptor fetch, holds them in a two-level timing wheel over two element-store banks, and hands each one to the transmit queue schedulers on one of two release lanes once the port's local IEEE 1588 time has passed its departure time. It runs at 805.7 MHz on the ASAP7 kit cut to seven metals, with 13 SRAM macros, and the NIC places two copies.

![routed block](runs/route.png)

The picture shows the routed block: SRAM macros in blue, standard cells in grey, clock buffers and clock gates in purple, and the grid straps on M5 (orange), M6 (green) and M7 (red).

## Targets and results

Figures come from the whole sign-off run of the routed block (run route-2, recorded in [runs/signoff.csv](runs/signoff.csv)), made by `make signoff` in a build folder that started empty, every stage built from the RTL, flow and sign-off configuration of commit `528add0`, and from the runs named in the last column. The flow runs are recorded in [runs/](runs/runs.rst). Timing and power through the SRAM macros are estimates, because their timing views are typical only and their power is the Liberty's clock-pin energy plus the specification's fixed figure for each macro.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 37 ps | 805.7 MHz (1,241 ps) | met in both modes at every corner, worst slack +11.2 ps at SS | route-2, sign-off |
| hold at SS, TT and FF | no miss | met in both modes, worst slack +4.5 ps at FF | route-2, sign-off |
| clock-pin slew at TT | at most 60 ps | 39.7 ps at most | route-2, sign-off |
| port register skew | within 30 ps of the mean | 27.8 ps | route-2, sign-off |
| slew, capacitance | Liberty's limits | capacitance met; 25 pins of one `scan_en` branch up to 352 ps of slew against 320 ps | route-2, sign-off |
| cells | about 65,000 synthesized (first estimated at about 50,000 placed) | 64,474 synthesized, 74,178 in the routed block | route-2 |
| `STAGE_DEPTH` | 8 to 24, planned 16 | 8, nearest the planned size | synth-1 |
| die area | at most 60,500 um2 | 60,070.5 um2 (267.41 x 224.64 um) | route-2, sign-off |
| utilization (cells, taps, macros over core) | 52% | 52.3% placed, 54.3% routed | route-2 |
| aspect ratio | 1.2 | 1.200 (core 256.61 x 213.84 um) | route-2 |
| SLVT share | at most 35% | 5.7% of cells | route-2, `make own-checks` |
| macro area | 18,880 um2 or more | 18,885 um2, 13 macros | route-2 |
| grid straps on M5, M6, M7 | at most 20% of tracks | 15.1%, 10.9%, 17.3%, measured on the layout | route-2, `make own-checks` |
| static IR drop from the block pins | 3% per rail | 0.71% (5.0 mV) | route-2, sign-off |
| static IR drop, supply at the M7 strap ends only | given in the integration notes | VDD 4.36%, VSS 3.48% (route-1: 9.05%, 7.25%) | route-2, `make strap-ends` |
| power on the workload | none | 43.6 mW, 28.6 mW of it in the macros (route-1: 72.6 mW and 59.6 mW) | route-2, sign-off |
| signal layers, removed layers | M2 to M7, no shape on V7, M8, V8, M9 | M2 to M7, none | route-2 |
| DRC, LVS | clean | DRC clean in the 125 of 621 windows that the sign-off drew, LVS clean | route-2, sign-off |
| paced throughput | 300 Mpps | 326.5 Mpps | `test=workload` |
| due throughput | 595 Mpps | 612.4 Mpps | `test=workload` |
| due latency | 6 cycles | every case within 6 cycles | `test=due_latency` |
| line and branch coverage | 90% | 99.8%, 99.2% | sign-off |
| mutants, all and control | 85%, 70% | 86.7% (26 of 30), 85% (17 of 20) | sign-off |

## Status

The block is not signed off. The whole sign-off run of route-2 in both modes ended with SIGNOFF FAIL: 24 checks passed, setup, hold, clock slew and the drop from the block pins among them, and `electrical` failed on the slew of 25 pins. `slack`, `clocks` and `ir` failed only because their rows from route-1 were still in `signoff/pending` while nothing under them failed; those rows are removed. Of the project's own checks, the scan shift simulation flushed all ten chains but failed its balance item (`clk` chains of 1,535 to 1,559 flops, against at most one flop apart). The slew, the chain balance and the hand-off views' check passed on the diagnostic continuation of route-3 below, so their rows in `signoff/pending` are removed, and the one row left there is the ECO stage's markers.

Route-3 took the flow of commits `ca685e4` to `6d3bcf6` from an empty build folder. The chains were ordered after the tree into `clk` chains of 1,548 and 1,549 flops, and the scan port buffers now stand at their pins. Detailed routing left four M3 spacing markers between scan enable wires and VSS via stacks under M5 straps, and the ECO stage failed after three rounds with three of them left, at the same places in every round ([runs/route-3.rst](runs/route-3.rst)). Route-3 therefore has no recorded sign-off, and the table above stays that of route-2.

To test the other fixes, the ECO stage's last database (`6_3_eco_failed.odb`, with its three markers) was copied in as `6_3_eco.odb` in the route-3 build folder, and `make signoff` went on from the final stage without `--record`. On it, `make check-views` passed every session, the fast model's timing included (worst model minus block -2.0 ps), and the scan shift simulation passed with balanced chains. The whole sign-off run of that database gave SIGNOFF FAIL with 28 checks passed, DRC in its windows and LVS among them: `electrical` failed only on its pending row from route-2, with no pin now over the slew limit (worst 269 ps at SS), so that row is removed. These figures belong to a database that the flow refuses, so they are recorded only in [runs/route-3.rst](runs/route-3.rst) and not in `runs/signoff.csv`.

RTL freeze was declared at commit `9201984`. The one RTL change since, at commit `6031b76`, gates each SRAM clock by its access enable, with the sign-off power report of route-1 as its reason: 59.6 of 72.6 mW were in the macros, whose clock pins ran on every cycle.

Closed: the specification, interface, integration notes and design review, with the six cases of the second review; the RTL and its twelve-run testbench, passing with coverage and mutants above their bars, on RTL and on the synthesized and final netlists; the SDC of both modes; the seven-metal platform script, which a chip team can run alone; synthesis, scan flops and chains, floorplan, power grid, placement, clock tree, routing, fill and GDS; setup and hold at every corner in both modes; clock slew and port skew; the static drop from the block pins; equivalence, crossings, DRC in the windows that the sign-off draws, LVS, routing and the removed layers; the written hand-off views and every session of their check, on the diagnostic continuation of route-3; CI in about 20 minutes.

Open:

- the global skew of `clk`, 132 ps at SS in route-2 against 158 ps in route-1, set by the staging buffers of the release lanes, which sit behind two clock gates in series;
- the port register skew, 27.8 ps against the 30 ps limit, with little to spare;
- the three M3 spacing markers that the ECO stage of route-3 could not clear by moving the cells at them, routing the nets near them again or blocking M3 over the strap, so that the current flow stops at the ECO stage; the shape that the router measures at them is not yet identified;
- a whole recorded sign-off of the current flow: the fixes of the chain balance, the scan port buffers and the ECO stage's slew repair were judged only on the diagnostic continuation of route-3 described above;
- the static drop with the supply at the strap ends only, 4.36% on VDD, which a chip with no layer over the block must budget (the block's own drop from its pins is 0.71%);
- the weaknesses listed in [doc/verification.rst](doc/verification.rst).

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
| `make cases-eco-blocked` | the ECO stage on a routed database with a cell blocked on M1 to M3, which it must refuse; it takes a whole incremental route, so it runs only when asked for |
| `make signoff` | the above except `cases-eco-blocked`, then the whole `signoff run`, the strap-end drop run and the project's own checks on the final database, GDS and views, with their bad inputs (`RECORD=--record` writes `runs/signoff.csv`) |

From a clean checkout, `make signoff` took about three and a half hours in route-2 on 8 threads (12 for the sign-off run): 30 minutes to placement, 50 in detailed routing, 25 in the ECO stage and about 40 in the sign-off run and the own checks. `make ci` took 19.4 minutes on a clean clone with 4 threads, beside an 8-thread detailed route.
