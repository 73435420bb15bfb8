# edt_wheel: earliest-departure-time pacing wheel

`edt_wheel` is the transmit pacing engine of one port of a 2x400G host NIC. It takes transmit descriptors with a departure time from descriptor fetch, holds them in a two-level timing wheel over two element-store banks, and hands each one to the transmit queue schedulers on one of two release lanes once the port's local IEEE 1588 time has passed its departure time. It runs at 805.7 MHz on the ASAP7 kit cut to seven metals, with 13 SRAM macros, and the NIC places two copies.

![routed block](runs/route.png)

The picture shows the final routed block of route-17 (commit `8b98e0f`): SRAM macros in blue, standard cells in grey, clock buffers and clock gates in purple, and the grid straps on M5 (orange), M6 (green) and M7 (red).

## Releases

| release | commit | run | verdict | setup, hold (worst, ps) | `clk` skew at SS (sign-off) | hold buffers | standard-cell power | cells |
|---|---|---|---|---|---|---|---|---|
| 1.0 | `12f84e3` | route-4 | SIGNOFF PASS, 29 passed with the record | +9.1 at SS, +5.1 at FF | 132.1 ps | 6,469 | 15.0 mW | 74,148 |
| 1.1 | `f6f2299` | route-5 | SIGNOFF PASS, 29 passed with the record | +13.8 at SS, +4.4 at FF | 123.0 ps | 2,355 | 12.98 mW | 70,325 |
| none | `ed0e340` | route-7 | SIGNOFF OPEN, 27 passed, open: static drop (`VDD` 3.48%); not a release | +16.0 at SS, +1.5 at FF | 81.9 ps | 2,082 | 13.07 mW | 71,759 |
| none | `9e5b17d` | route-9 | SIGNOFF FAIL, 26 passed; failed: electrical (4 pins at 335 to 345 ps of slew at SS, against 320 ps); open: static drop; not a release | +1.4 at SS, +3.8 at FF | 76.9 ps | 2,465 | 12.92 mW | 71,420 |
| none | `0cdd163` | route-10 | SIGNOFF OPEN, 27 passed; open: static drop (`VDD` 3.53%, `VSS` 3.06%); own checks failed: `clk` skew at the registers 76.6 ps, hold buffers 2,513; not a release | +16.4 at SS, +4.6 at FF | 75.4 ps | 2,513 | 12.89 mW | 71,414 |
| none | `fe87e9e` | route-11 | SIGNOFF OPEN, 27 passed; open: static drop (`VDD` 3.53%, `VSS` 3.08%); own check failed: `clk` skew at the registers 72.2 ps; not a release | +19.2 at SS, +4.2 at FF | 75.2 ps | 2,432 | 12.97 mW | 71,421 |
| none | `92bd330` | route-13 | SIGNOFF OPEN, 27 passed; open: static drop (`VDD` 3.53%, `VSS` 3.11%); own check failed: `clk` skew at the registers 61.0 ps; not a release | +10.8 at SS, +4.7 at FF | 69.5 ps | 2,411 | 12.99 mW | 71,416 |
| none | `b3cce52` | route-14 | SIGNOFF OPEN, 27 passed; open: static drop (`VDD` 3.53%, `VSS` 3.11%); every own check passed; not a release, because the drop is open | +10.8 at SS, +4.2 at FF | 69.5 ps | 2,411 | 13.00 mW | 71,421 |
| none | `9f82e9e` | route-15 | SIGNOFF OPEN, 27 passed; open: static drop (`VDD` 3.53%, `VSS` 3.11%); own check failed: standard-cell power 13.01 mW against 13.0; not a release | +10.2 at SS, +4.1 at FF | 70.0 ps | 2,423 | 13.01 mW | 71,446 |
| none | `8b98e0f` | route-17 | SIGNOFF OPEN, 27 passed; open: static drop (`VDD` 3.48%, `VSS` 3.13%); own check failed: standard-cell power 13.60 mW against 13.0; not a release | +12.2 at SS, +3.2 at FF | 113.9 ps | 2,289 | 13.60 mW | 74,757 |

A release is made by one `make signoff` from a clean checkout of its commit with a build folder that started empty, followed by `signoff run signoff/edt_wheel.toml --release` on the same build. The commit named for 1.0 holds route-4's records, and its flow, RTL and sign-off configuration are those of commit `0b23425`. The repository carries no tag, so a release is named by its commit. To rebuild a release, for example 1.1:

```
git clone <this repository> edt_wheel-1.1 && cd edt_wheel-1.1
git checkout f6f2299
make -j3 signoff NUM_CORES=8
```

Release 1.1 kept the RTL and testbench of 1.0 and balanced `clk` at the registers through their clock gates, sized the hold margins from route-4, gave the upper clock nets a rule that the router holds at every pin, added spare cells, and made the placement and tree stages repeatable.

The current RTL mends five faults of release 1.1, each with a test of its own in the testbench: a due descriptor now waits only for the inserts classified before the latest slot boundary, a list walk runs at one record a cycle at every `STAGE_DEPTH` from 8 to 24, clearing ENABLE stops new offers on the release ports, a status-3 reject counts in REJECT_FULL only, and a level-0 arrival is no longer sent to level 1 by a queued level-1 insert of another period. A sixth mend sends the records that a walk frees to the recycle FIFO while it has room, so that inserts beside a walk take them without a refill read: paced traffic to one queue at 0.3725 descriptors a cycle is taken as offered again (`test=paced_one_queue`), where the RTL of `ed0e340` fell behind after about 12,000 cycles. The Interface chapter (section Throughput) now states the paced-traffic condition in the bank's records and in a lane's departures per slot, measured by `test=paced_limits`. The sign-off now judges the static drop with the supply fed only at the M7 strap ends, as the specification requires, on a grid widened for it, and the outline, which follows the synthesized area, grew to 268.06 x 225.18 um. A seventh mend lets a bank serve its insert queue while its direct-release queue waits for a walk: an insert whose slot has ended when its bank takes it, while that queue is full, is linked into its own slot when that slot is the one that ended last, and the lane's cursor never passes that slot (`14ee0a7`; `test=walk_inserts`, `test=late_due`, `test=late_step`, `test=late_order`, `test=late_bound`, `make bench-crowded`, [runs/bench-2.rst](runs/bench-2.rst)). Its first form (`fc7e78b`, `41fc511`, [runs/bench-1.rst](runs/bench-1.rst)) put such an insert into the list of W's slot, which after a backward step held the bank's due path, and with it the enqueue port, for as long as the step, gave up departure order and cost a cycle at every slot. It is not a release. The layout run of the RTL of `ed0e340`, route-7 ([runs/route-7.rst](runs/route-7.rst)), ended SIGNOFF OPEN with only the static drop open, and several of the project's own checks failed. The first layout run of the RTL of `979d100`, which has the first six mends, route-8 ([runs/route-8.rst](runs/route-8.rst)), failed in its ECO stage. The second, route-9 ([runs/route-9.rst](runs/route-9.rst)), ended SIGNOFF FAIL on four slew misses that the ECO stage's whole route left. The third, route-10 ([runs/route-10.rst](runs/route-10.rst)), with an ECO stage that repairs again after its route, ended SIGNOFF OPEN with only the drop open, and two of the project's own checks failed. The fourth, route-11 ([runs/route-11.rst](runs/route-11.rst)), ended the same way with one own check failed, the `clk` skew at the registers. Route-12 repeated it on a new machine up to the ECO stage ([runs/route-12.rst](runs/route-12.rst)). The sixth, route-13 ([runs/route-13.rst](runs/route-13.rst)), with a tree balance that measures its delay buffers once placed (cts-7) and an ECO stage that holds back early register groups on the extraction, ended SIGNOFF OPEN with only the drop open and the `clk` skew at the registers 1.0 ps over its target. The seventh, route-14 ([runs/route-14.rst](runs/route-14.rst)), with a third ECO pass, ended SIGNOFF OPEN with only the drop open and every one of the project's own checks passing, and route-15 repeated it on a replaced machine with the standard-cell power 0.01 mW over its target. The first layout run of the RTL with the first form of the seventh mend, route-16 ([runs/route-16.rst](runs/route-16.rst)), was stopped in its ECO stage by the end of a session. The second, route-17 ([runs/route-17.rst](runs/route-17.rst)), with an ECO stage that gives the setup endpoints left after its repair a later clock, ended SIGNOFF OPEN with only the drop open and the standard-cell power 0.60 mW over its target. The first layout run of the current RTL, route-18 ([runs/route-18.rst](runs/route-18.rst)), was stopped in its ECO stage (see Status).

## Targets and results

Timing and power through the SRAM macros are estimates, because their timing views are typical only and their power is the Liberty's clock-pin energy plus the specification's fixed figure for each macro. The flow runs are recorded in [runs/](runs/runs.rst). Figures are from the sign-off unless a command is named. The layout figures in the last column are route-17's, from the run that ended at commit `8b98e0f` ([runs/route-17.rst](runs/route-17.rst)), on the RTL of `41fc511`, the first form of the seventh mend. The testbench figures in that column are of the current RTL (`14ee0a7`), from `make function` on `9b48f50` and from the named commands on the current commit. Where a command is named for a layout figure, its figure is from that command on route-17's build.

| target | specification | 1.1 (route-5) | route-17 |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 37 ps | 805.7 MHz (1,241 ps) | +13.8 ps | +12.2 ps |
| hold at SS, TT and FF, 8 ps uncertainty | no miss | +4.4 ps at FF, +9.7 ps at TT, +12.7 ps at SS | +3.2 ps at FF, +11.2 ps at TT, +12.5 ps at SS |
| clock-pin slew at TT | at most 60 ps | 41.6 ps | 40.1 ps |
| `clk` skew at SS over the register clock pins, the early registers apart, `make clock-report` | at most 60 ps | 56.9 ps | 49.3 ps (44.2 ps at FF) |
| `clk` skew at SS in the sign-off, every clock pin | given | 123.0 ps | 113.9 ps (route-15: 70.0 ps; the rise was not traced) |
| port register skew at SS | at most 20 ps from the mean (the sign-off's limit is 62 ps, 5% of the period) | 23.7 ps, target missed | 26.1 ps at `u_lane0.read_index[1]_reg`, target missed |
| SRAM clock pins against the registers around them, `make clock-report` | within 60 ps, or listed | SRAMs 33.6 to 51.2 ps ahead on purpose, register files within 19.6 ps | SRAMs 29.3 to 60.9 ps ahead on purpose, register files 1.5 to 18.2 ps ahead |
| hold buffers, `make hold-buffers` | at most 2,500 | 2,355 | 2,289 |
| standard-cell power on the workload at TT, `make power-split` | at most 13.0 mW | 12.98 mW | 13.60 mW, target missed (route-15: 13.01 mW) |
| power on the workload | none | 41.6 mW, 28.6 mW of it in the macros | 42.16 mW, 28.56 mW of it in the macros |
| non-default rule of the clock nets, `make clock-rule` | no miss | no miss on 59 nets | no miss on 56 nets |
| spare cells, `make spare-list` | 0.5 to 1% of the placed cells | 552 gates and 46 ties, 0.8% | 576 cells and 48 ties, 0.8% |
| slew, capacitance | Liberty's limits | met, worst slew 289 ps against 320 ps | met, worst slew 277 ps against 320 ps (`place14577/A`); capacitance met |
| cells | about 65,000 synthesized | 64,474 synthesized, 70,325 routed | 66,826 synthesized, 74,757 routed |
| `STAGE_DEPTH` | 8 to 24, planned 16 | 8 | 8, with the walk rate, back-pressure and walk-insert runs also at 16 and 24 (`make bench-depth`) |
| die area | at most 60,500 um2 | 60,070.5 um2 (267.41 x 224.64 um) | 60,360.9 um2 (268.06 x 225.18 um) |
| utilization (cells, taps, macros over core) | 52% | 52.4% placed, 53.7% routed | 53.2% placed, 54.5% routed |
| aspect ratio | 1.2 | 1.200 (core 256.61 x 213.84 um) | 1.200 (core 257.26 x 214.38 um) |
| SLVT share, `make check-grid` | at most 35% | 6.1% of cells | 8.5% of cells |
| macro area | 18,880 um2 or more | 18,885 um2, 13 macros | the same |
| grid straps on M5, M6, M7, `make check-grid` | at most 20% of tracks | 15.1%, 10.9%, 17.3% | 17.7%, 17.2%, 18.3% |
| static IR drop, supply fed only at the M7 strap ends on the north and south die edges | 3% per rail | VDD 4.23%, VSS 3.38% (judged from the block pins then, 0.92%) | `VDD` 3.48% (24.4 mV), `VSS` 3.13% (21.9 mV); open, listed in `signoff/pending` |
| signal layers, removed layers | M2 to M7, no shape on V7, M8, V8, M9 | met | met |
| DRC, LVS | clean | clean in the 125 of 621 windows that the sign-off drew, LVS clean | the sign-off's DRC and LVS checks passed |
| paced throughput, `test=workload` | 300 Mpps | 326.5 Mpps | 326.5 Mpps |
| due throughput, `test=workload` | 595 Mpps | 612.4 Mpps | 612.4 Mpps |
| due latency, `test=due_latency` and `test=due_during_inserts` | 6 cycles | every case within 6 cycles, without inserts queued | every case within 6 cycles with time frozen, also with 400 inserts queued; see the weaknesses for time running |
| list walk, `test=walk_rate` | one record a cycle | 0.51 a cycle once the recycle FIFO is full | one record a cycle (300 records in 300 cycles on each lane), also at `STAGE_DEPTH` 16 and 24 |
| paced traffic to one queue at 0.3725 a cycle, `test=paced_one_queue` | every offer taken | not run | 0.3725 a cycle on both forms; RTL of `ed0e340`: 0.2885 and 0.2707 |
| one bank offered every cycle, `test=one_bank_rate` | at least 0.3725 a cycle | not run | 0.468 to random queues, 0.392 to one slot; RTL of `ed0e340`: 0.299 to one slot |
| inserts at one in five cycles to a walking bank, `test=walk_inserts` | `enq_ready` low for at most 4 cycles | not run | longest hold 0 cycles, at `STAGE_DEPTH` 8, 16 and 24; RTL of `9f82e9e`: 1,084 to 1,280 cycles (Verilator, seeds 1 to 8) |
| due descriptors after a 20 us backward step with an ended insert linked late, `test=late_step` | 6 cycles on the step's bank, the other bank not held | not run | met in 5 rounds of 8 reached; RTL of `ed1360a`: 15,836 cycles |
| order of slot-end descriptors behind a walk, `test=late_order` | all ahead of a later descriptor of their queue, none flagged | not run | met; RTL of `ed1360a`: 3 behind it |
| latest release within both Throughput conditions, `test=late_bound` and `test=paced_limits` | 140 ns | not run | 135 and 133 ns; 132 to 140 ns over the capped rows at seeds 1 to 12 (runs/bench-2.rst); RTL of `ed1360a`: 141 ns |
| crowded paced traffic to one queue with leads up to 15 and 16 us, `test=paced_crowded` | every offer taken | not run | 0.3725 a cycle at both leads with no order error, `enq_ready` low for up to 11 cycles in a row (Verilator, seeds 1 to 8; `make bench-crowded` runs seeds 1 and 2); RTL of `9f82e9e`: 0.349 to 0.358 |
| line and branch coverage | 90% | 99.8%, 99.2% | 99.8%, 99.2% |
| mutants, all and control | 85%, 70% | 86.7% (26 of 30), 85% (17 of 20) | 90% (27 of 30), 85% (17 of 20); copies with `STAGE_DEPTH` 16 and 24 were checked on the RTL of `979d100` only |

## Status

Release 1.1 (`f6f2299`, route-5) is the signed-off release. The current commit is not signed off.

The current RTL (`14ee0a7`) passes the sign-off's bench, coverage and mutants in `make function` on `9b48f50` (lines 99.8%, branches 99.2%, mutants 90% and 85%, all five groups passing, 21.9 s of simulation for the twelve runs). `make bench-depth` runs the walk-rate, back-pressure, ENABLE, one-queue, walk-insert and late-link runs at `STAGE_DEPTH` 16 and 24 with the depth given to the bench, and `make bench-crowded` runs `test=paced_crowded` and `test=late_bound`. `make ci` (`.ci/run`) passed on clean clones of `08d6ca4` and `3e4285e` with an empty HOME at 4 threads, in 23 and 30 minutes beside a layout run. The later commits change documents, run records and the ECO stage, which `make ci` does not run.

Route-17 ([runs/route-17.rst](runs/route-17.rst)) ran `make -j3 signoff NUM_CORES=12 RECORD=--record` from a clean clone of `0c61e56` with an empty build folder on the RTL of `41fc511`, the first form of the seventh mend. It is the last finished layout run. The clone was moved forward during the run to `8b98e0f`, each time before the stages that read the changed files. The first ECO stage ended at -3.8 ps at SS, at two clock-gate enables and two registers behind the classifier whose paths are SLVT throughout. The ECO stage of `8b98e0f` gives such endpoints a later clock through a buffer of their own, and `make signoff` was started again in the same build, which redid the ECO stage and everything after it. The sign-off gave `SIGNOFF OPEN edt_wheel (not signed off): 27 passed; open: ir`, with setup +12.2 ps at SS and hold +3.2 ps at FF. Of the own checks, only the standard-cell power failed (13.60 mW against 13.0 mW), and this time `make signoff` failed on it.

Route-18 ([runs/route-18.rst](runs/route-18.rst)) ran the same command from a clean clone of `14ee0a7`, the current RTL. Global route read -18.0 ps (TNS -25.7 ps) with no overflow, and the detailed route left 1 marker. The first start of the ECO stage routed the block whole after DRT-1231 and then stopped with DPL-0033 in its first marker round, on a copy of its hold-back step that had stood in that loop since `92bd330` and buffered 1,556 held-back `clk` inputs a second time. `9be855b` removes the copy, and `make signoff` was started again in the same build. Its first ECO pass then passed the marker round, but it held back 1,556 of 1,647 `clk` register groups against a latest register at 406.8 ps and ended at -48.6 ps at SS. The run was stopped in the second pass at the end of the session, so route-18 has no sign-off.

Closed in the current commit:

- layout of the RTL of `41fc511`, in route-17: every sign-off check but the static drop passes;
- the seven RTL faults named above, each with its test; with the seventh, a bank serves its insert queue at least once in every four cycles while its lane walks and its direct-release queue is full (`test=walk_inserts`, `test=late_due`), and crowded paced traffic with leads up to 15 and 16 us is taken at 0.3725 a cycle (`make bench-crowded`);
- the three faults of the seventh mend's first form: after a backward step the due descriptors of a bank no longer wait for the step (`test=late_step`), slot-end descriptors behind a walk keep their order (`test=late_order`), and every release within both Throughput conditions leaves within 140 ns again (`test=late_bound`, [runs/bench-2.rst](runs/bench-2.rst)); an ended insert two or more slots behind W waits for room rather than being linked behind the lane's cursor (`test=late_behind`);
- the outline held within the specification's 60,500 um2 when the netlist grows;
- port buffers placed at their pins: `make check-views` and `make cases-views` pass on route-17's views (worst model against block -0.9 ps at SS);
- the `clk` skew at the registers: 49.3 ps at SS against 60 ps in route-17 (`make clock-report`), 52.9 ps in route-15, after 61.0 ps in route-13 and 72.2 ps in route-11;
- the register files' write data repaired for hold with 6 ps more margin at global route, so that the ECO stage no longer crowds them;
- the ECO stage: after DRT-1231 it removes the wires around the named cell and routes again, its whole route starts from a fresh global route, later passes repair what the route before left, and each of its three passes holds back the `clk` register groups that its extraction shows more than 50 ps ahead of the latest. Route-14's passes routed incrementally with no marker and no slew miss (worst 277 ps against 320 ps);
- `make clock-rule`: after DRT-1231 it routes the nets around the named cell again and lists them ([runs/eco-2.rst](runs/eco-2.rst): route-9's final database then passed); route-14's database passed with no DRT-1231, 0 misses on 56 nets;
- the hold buffer count: 2,289 against 2,500 in route-17 (`make hold-buffers`);
- `make power-split` no longer pipes its script into `tee`, so its miss fails `make power-split` and `make signoff` (seen in route-17);
- the ECO stage's marker rounds no longer insert the `clk` hold-back buffers a second time (`9be855b`, found by route-18's first ECO start, the first run since `92bd330` whose ECO stage reached a marker round with groups held back);
- the order errors that `test=paced_limits` counted beyond both Throughput conditions: all were of the fourth case of the Interface chapter (section Order), which the model now applies, and `test=paced_crowded` now fails on an order error;
- the Throughput paragraph of the Interface chapter bounds the largest lead (12 us) and a lane's departures per slot (24), with the outcome beyond each and beyond both, from `test=paced_limits` over twelve seeds on `14ee0a7`: 140 ns within both, 167 ns for evenly spread traffic of up to 43 a slot, holds of up to 11 cycles and one run taking 0.3716 a cycle beyond both.

Open:

- no layout of the current RTL is finished or signed off: route-18 (`14ee0a7`) was stopped in its ECO stage, and the last finished layout is route-17, of the RTL of `41fc511`; none can be released while the drop is open, since a release allows no open item;
- route-18's tree spread `clk` over 81.5 ps at its registers on the routed database (287.5 to 369.0 ps, 1,384 clock gates), and the ECO stage's first pass held back 1,556 of 1,647 register groups against a latest register at 406.8 ps on the flow's extraction, where route-13 to route-15 held back 23 to 31, and left setup at -48.6 ps; which register sets that arrival was not traced, and the hold-back rule lets one late group hold back nearly every other;
- the static drop: `VDD` 3.48% (24.4 mV) and `VSS` 3.13% (21.9 mV) against 3% in route-17 with the supply at the M7 strap ends, listed in `signoff/pending` ([runs/grid-1.rst](runs/grid-1.rst));
- the port register skew: 26.1 ps against 20 ps in route-17;
- the standard-cell power: 13.60 mW against 13.0 mW in route-17 (`make power-split`), listed in `signoff/pending`; route-15 read 13.01 mW on the RTL before the seventh mend's first form, which added logic to the list managers and registers and gates to the tree;
- the `clk` skew over every clock pin in the sign-off rose from 70.0 ps in route-15 to 113.9 ps in route-17; it has no limit, and the cause was not traced;
- the weaknesses listed in [doc/verification.rst](doc/verification.rst), among them the model's looser order rule for descriptors that may be in level 1 and are due (it explains the 1,097 to 5,410 order errors a run that `test=paced_limits` counted beyond both Throughput conditions before the model applied that order case, now the fourth), the short holds of the enqueue port on a full insert queue in that traffic, and these of the flow:
  - the detailed router stops with DRT-1231 on a scan flop's SE pin when it routes a routed block again, in the ECO stage of route-6 to route-12 and in the clock-rule check on route-9, not in route-13 or route-14, and again in route-17 (on `u_list_manager0.held1_entry[37]_reg/SE`); its cause in the router was not found, and both steps route the nets around the cell again;
  - the ECO stage's first pass has routed the whole block again in route-7 to route-12 and route-16 (not in route-13 to route-15 or route-17), after DRT-1231 or after live markers of its incremental route at the new buffers, which costs about 35 minutes; in route-16 its incremental route first spent about 35 minutes on 143 markers that did not fall, so that route now stops after 20 iterations;
  - the detailed router leaves M3 spacing markers between `VSS` and signal nets where a cell's pin lies under an M5 strap's via stack; the ECO stage moves those cells and routes again;
  - after the ECO stage has moved cells in a later round, its router can go on reporting markers at their former places; the stage holds each marker to the written database and fails only on live ones, listing the others;
  - the tree stage's own summary line is timed before its SDC is read with the tree built, so its port paths show misses of hundreds of picoseconds that are not there; the repair step's line is the stage's figure;
  - detailed routing of the same inputs at the same thread count left no marker in route-6 and 1 in route-7, so that stage did not repeat exactly there; route-14 repeated route-13's detailed route and first two ECO passes exactly, route-15, on a replaced machine, repeated route-14 to global route but not its ECO stage, and route-17, on another replaced machine, repeated route-16 to global route but not its detailed route (4 markers against 1).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model used by the testbench as its scoreboard |
| `tb/` | the self-checking testbench and the behavioural models of the SRAM macros |
| `constraints/` | the SDC of the modes `func` and `shift` |
| `flow/` | the seven-metal platform script, the synthesis settings, the stages from floorplan to GDS and the hand-off views |
| `scripts/` | the project's own checks and reports, and the generator of the pin table |
| `signoff/` | the sign-off configuration, the locked limits, the feed points of the drop analysis and the list of open items |
| `doc/` | specification, interface, integration notes, verification and the design review |
| `runs/` | the table of runs, a record of each run that decided something, the sign-off figures and the layout picture |
| `tests/cases/` | bad inputs that the project's own checks must refuse |

## Tools and commands

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and the ASAP7 kit as installed. Only SIGNOFF PASS from a whole `signoff run` is signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/edt_wheel.toml --only lock,design,bench,coverage,mutants`, synthesis and the flow through placement, `signoff run --early` on the placed database, the floorplan and chain check, the scan shift simulation, the grid and Vt check, the four-state check, the layer-removal script run twice, `make bench-depth`, `make bench-crowded`, and the bad inputs of these checks and of the layer-removal script |
| `make gds` | every stage from the checkout to the routed block and its GDS, in `build/flow` |
| `make views` | the hand-off views in `build/flow/views`: GDS, LEF abstract, Liberty for the slow and fast corners, netlists, SPEF and the SDC of both modes |
| `make check-views` | the views read back on the seven-metal platform: layers, pins, obstructions, supply pins on the M7 straps, each model against the block's own port timing, netlists, SPEF and SDC |
| `make cases-views` | edited copies of the written views, each of which `make check-views` must refuse |
| `make pins RUN=name` | the Block pins chapter (`doc/pins.rst`) generated from the views' LEF abstract of the named run |
| `make bench-depth` | the testbench's walk-rate, back-pressure, ENABLE, one-queue, walk-insert and late-link runs on copies of the RTL with `STAGE_DEPTH` 16 and 24, which the sign-off's bench cannot set |
| `make bench-crowded` | `test=paced_crowded` and `test=late_bound` with seeds 1 and 2: crowded paced traffic with leads up to 15 and 16 us, and paced traffic within both Throughput conditions against the 140 ns bound, too long for the sign-off's bench |
| `make check-platform` | the layer-removal script run twice into two folders and once over an earlier copy, with byte-identical results |
| `make clock-report` | clock arrivals, skew and slew at the registers and the SRAM clock pins of the final database, one corner a session, by the number of gates above each register, with the registers clocked early on purpose listed apart; fails when `clk` spreads over more than 60 ps at SS without them |
| `make cases-eco-markers` | the ECO stage's marker test (`flow/markers.tcl`) on the routed database: markers made at wires must be live, the same markers moved 3 um stale, and the detailed router's own markers live |
| `make cases-eco-blocked` | the ECO stage on a routed database with a cell blocked on M1 to M3, which it must refuse; it takes a whole incremental route, so it runs only when asked for |
| `make spare-list` | every spare cell of the final database by type and place, in `build/flow/reports/spares.txt`, with the count and area of each type; fails on a spare that is unplaced, driven into a load or not tied |
| `make hold-buffers` | the hold buffers of the final database by the path that each delays (shift within a leaf, shift between leaves, functional, ports), against the block's target of 2,500 |
| `make clock-rule` | a detailed route's first pass on the final database in a session of its own, failing on any spacing marker beside a clock net that carries the rule `CLOCK_TREE`; `make cases-clock-rule` runs it on a copy with one clock wire moved against its neighbour, which it must refuse |
| `make port-registers` | each clock's port registers on the final database, found by walking from the ports through logic, with their clock arrival at SS against the clock's mean and the scan chain ends marked |
| `make clock-load` | the capacitance of the clock nets by load and the instance power by class on the tree stage's database, from placement estimates, to compare trials of the tree stage |
| `make power-split` | the sign-off's power on the workload split into macros, tree buffers, clock gates, registers, hold buffers and other logic, against the block's target of 13.0 mW for the standard cells |
| `make signoff` | the above except `cases-eco-blocked`, `port-registers` and `clock-load`, then the whole `signoff run` and the project's own checks on the final database, GDS and views, with their bad inputs (`RECORD=--record` writes `runs/signoff.csv`) |

From a clean checkout, `make -j3 signoff NUM_CORES=8` took 2 hours 22 minutes in route-5 and about 2 hours 15 minutes in route-7's first pass, whose ECO stage routed the whole block again (27 minutes): 17 minutes to placement, 20 for the tree stage, 13 for global route, 30 to 47 in detailed routing, 15 to 45 in the ECO stage, and about 30 for the final stage, GDS, views and the sign-off run, with the own checks beside it. `make ci` took 20 minutes on a clean clone with 4 threads and an empty HOME, beside an 8-thread flow run (28 minutes beside route-7). Route-13 took 2 hours 23 minutes, with an ECO stage of two incremental passes. Route-14 took 2 hours 30 minutes, with an ECO stage of three incremental passes of 14, 13 and 11 minutes. Route-10 took 2 hours 25 minutes: 12 minutes to placement, 16 for the tree stage, 8 for global route, 25 for the detailed route, 47 for the ECO stage's first pass (an incremental route of 10 minutes, then a fresh global route and a whole detailed route of 34), 12 for its second pass, and 25 for the final stage, GDS, views, sign-off and own checks.
