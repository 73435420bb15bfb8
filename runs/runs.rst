Runs
====

Every run of the flow that decided something, in order. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAM macros and 37 ps of setup uncertainty, with ideal clocks before the clock tree and propagated clocks after it. Hold is at the fast corner. Figures up to global route are the flow's estimates, and those of route-1 come from the flow's own extraction of the routed block. Area is standard-cell area without taps and fill. Overflow is global-route overflow, and DRC is the detailed router's count.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - first full RTL, ``STAGE_DEPTH`` 16
     - synthesis
     -
     -
     -
     -
     -
     - 8,783
     - `synth-1 <synth-1.rst>`_
   * - place-1
     - first full RTL
     - placement, stopped
     -
     -
     -
     -
     -
     -
     - `place-1 <place-1.rst>`_
   * - place-2
     - first full RTL
     - placement
     - +0.2
     - 0
     - -13.0
     -
     -
     - 8,803
     - `place-2 <place-2.rst>`_
   * - place-3
     - bench fixes, ``STAGE_DEPTH`` 8
     - placement
     - -10.5
     - -19.8
     - -12.6
     -
     -
     - 8,785
     - `place-2 <place-2.rst>`_
   * - place-4
     - registers named in synthesis
     - placement, global route trial
     - -5.1
     - -16.3
     - -14.2
     - none
     -
     - 8,789
     - `place-4 <place-4.rst>`_
   * - place-5
     - as place-4, scan flops and clock-gate test enables
     - placement
     - -5.0
     - -5.7
     - -10.6
     -
     -
     - 9,813
     - `place-5 <place-5.rst>`_
   * - place-6
     - as place-5, chains stitched after global placement
     - placement
     - -18.5
     - -68.3
     - -9.8
     -
     -
     - 9,813
     - `place-7 <place-7.rst>`_
   * - cts-1
     - as place-6
     - clock tree and repair, four trees
     - -76.5
     - -8,159.5
     - -33.7
     -
     -
     -
     - `cts-1 <cts-1.rst>`_
   * - place-7
     - fixes from the second plan review
     - placement
     - -0.0
     - -0.0
     - -10.2
     -
     -
     - 9,566
     - `place-7 <place-7.rst>`_
   * - route-1
     - as place-7
     - routed, GDS
     - +11.6
     - 0
     - -6.9
     - none
     - 0
     - 10,748
     - `route-1 <route-1.rst>`_
   * - cts-2
     - SRAM clocks gated, commit ``6031b76``
     - clock tree and repair, six attempts
     - -28.6
     - -152.3
     - +7.0
     -
     -
     -
     - `cts-2 <cts-2.rst>`_
   * - route-2
     - as cts-2
     - routed, ECO, GDS
     - +4.8
     - 0
     - +5.3
     - none
     - 2, then 0 after the ECO
     - 10,656
     - `route-2 <route-2.rst>`_
   * - route-3
     - as cts-2
     - routed; the ECO stage of the time failed on 3 markers, stale as found later
     - -8.8
     - -16.9
     - +4.3
     - none
     - 4, then 3 after each ECO round
     -
     - `route-3 <route-3.rst>`_
   * - route-4
     - as cts-2
     - routed, ECO, GDS, views; SIGNOFF PASS, recorded
     - +3.1
     - 0
     - +6.0
     - none
     - 7, then 0 after the ECO
     - 10,656
     - `route-4 <route-4.rst>`_
   * - cts-3
     - as cts-2
     - tree stage trials on route-4's placement: gates clustered, ``BUFx4`` leaves, registers balanced through their gates
     -
     -
     -
     -
     -
     -
     - `cts-3 <cts-3.rst>`_
   * - hold-1
     - as cts-2
     - hold buffers of route-4 by class, two trials of the tree and global-route stages, margins from route-4's loss of hold slack
     - -11.3
     -
     - +9.0
     -
     -
     -
     - `hold-1 <hold-1.rst>`_
   * - repeat-1
     - as cts-2
     - route-3 and route-4 compared stage by stage, global route run twice from one database
     -
     -
     -
     -
     -
     -
     - `repeat-1 <repeat-1.rst>`_
   * - clock-rule-1
     - as cts-2
     - a new session's detailed route on route-4's final database, the clock rule changed and routed again
     -
     -
     -
     -
     - 5 (no clock net)
     -
     - `clock-rule-1 <clock-rule-1.rst>`_
   * - route-5
     - as cts-2
     - routed, ECO, GDS, views; SIGNOFF PASS, recorded; release 1.1
     - +6.1
     - 0
     - +5.1
     - none
     - 6, then 0 after the ECO
     - 10,313
     - `route-5 <route-5.rst>`_
   * - power-1
     - as cts-2
     - clock capacitance by load, a tree-stage trial with gate copies of up to 32 registers
     - -15.9
     - -38.5
     - +1.8
     -
     -
     -
     - `power-1 <power-1.rst>`_
   * - skew-1
     - as cts-2
     - port registers of route-5 read, a trial through the ECO stage with the scan chain ends chosen near the mean arrival
     - +6.0
     - 0
     - +5.0
     - none
     - 4, then 0 after the ECO
     -
     - `skew-1 <skew-1.rst>`_
   * - grid-1
     - placed database of the 1.1 RTL
     - grid variants for the drop with the supply at the M7 strap ends, OpenROAD's analysis
     - -16.6
     - -47.4
     - +2.8
     - none
     -
     -
     - `grid-1 <grid-1.rst>`_
   * - route-6
     - mended RTL, strap-end grid
     - detailed route with no marker; ECO stage stopped with DRT-1231, then with 231 live markers, then stopped by hand at 210
     - -3.6
     - -21.7
     - +0.1
     - none
     - 0, ECO not finished
     - 9,827
     - `route-6 <route-6.rst>`_
   * - route-7
     - mended RTL, strap-end grid
     - sign-off; ECO stage routed whole after DRT-1231; pass 2 with the SDC read after the parasitics: SIGNOFF OPEN (drop), four own checks failed
     - +16.0
     - 0
     - +1.5
     - none
     - 0 after the ECO stage
     - 10,502
     - `route-7 <route-7.rst>`_
   * - route-8
     - walk-rate mend, port buffers at pins, trunk registers to leaves
     - ECO stage failed: the whole route after DRT-1231 left 71 markers, 48 live; no sign-off
     - +9.4
     - 0
     - -1.0
     - none
     - 0 before the ECO, 71 after it
     - 9,784
     - `route-8 <route-8.rst>`_
   * - eco-1
     - walk-rate mend (route-8's databases)
     - trials of route-8's ECO stage route: DRT-1231 cleared by removing the wires around the named flop, 69 markers left at new hold buffers east of a register file
     -
     -
     - -1.0
     -
     - 69
     -
     - `eco-1 <eco-1.rst>`_
   * - cts-4
     - walk-rate mend (route-8's placement)
     - tree stage, gate sizing trial, not taken
     -
     -
     -
     -
     -
     -
     - `cts-4 <cts-4.rst>`_
   * - cts-5
     - walk-rate mend (route-8's placement)
     - tree stage, leaf delays counted by registers: 64.0 ps of register spread against 74.6 ps, taken after route-9
     -
     -
     -
     -
     -
     -
     - `cts-5 <cts-5.rst>`_
   * - route-9
     - walk-rate mend, register files' hold margin at global route, ECO whole route from a fresh global route
     - sign-off: SIGNOFF FAIL (electrical: 4 slew pins at SS after the ECO stage's whole route), drop open; clock-report and clock-rule failed
     - +1.4
     - 0
     - +3.8
     - none
     - 1 before the ECO, 0 live after it
     - 10,470
     - `route-9 <route-9.rst>`_
   * - eco-2
     - walk-rate mend (route-9's databases)
     - a second ECO pass on route-9's final routing: 3 slew buffers, 18 cells resized, 2 hold buffers, 0 markers; and the clock-rule check past DRT-1231, 0 misses on 56 nets
     - +2.2
     - 0
     - +5.1
     -
     - 0
     -
     - `eco-2 <eco-2.rst>`_
   * - cts-6
     - walk-rate mend (route-8's placement)
     - tree stage, earliest registers held back into a 50 ps window of the latest: 58.3 ps of register spread against 64.0 ps, 80 more delay buffers
     -
     -
     -
     -
     -
     -
     - `cts-6 <cts-6.rst>`_
   * - route-10
     - walk-rate mend, tree balance of cts-5, two-pass ECO stage
     - sign-off: SIGNOFF OPEN, only the drop open; clock-report (76.6 ps) and hold-buffers (2,513) failed
     - +16.4
     - 0
     - +4.6
     - none
     - 1 before the ECO, 0 after it
     - 10,467
     - `route-10 <route-10.rst>`_
   * - route-11
     - as route-10, with the register window of cts-6
     - sign-off: SIGNOFF OPEN, only the drop open; clock-report (72.2 ps) failed, hold buffers 2,432 passed
     - +19.2
     - 0
     - +4.2
     - none
     - 0 before the ECO, 0 after it
     - 10,469
     - `route-11 <route-11.rst>`_
   * - route-12
     - as route-11, on a new machine
     - tree and global route as route-11; clk registers 69.6 ps on the detailed route's extraction; stopped in the ECO stage's second pass, no sign-off
     -
     -
     -
     -
     - 0 before the ECO
     -
     - `route-12 <route-12.rst>`_
   * - cts-7
     - as route-11 (route-12's placement)
     - tree stage, leaf delays measured once placed and reviewed: 49.8 ps of register spread against 58.2 ps, 271 delay buffers against 278; route-12's detailed route read 69.6 ps against its estimate of 59.8 ps
     -
     -
     -
     -
     -
     -
     - `cts-7 <cts-7.rst>`_
   * - route-13
     - as route-11, with the tree balance of cts-7 and the ECO stage's clock hold-back in two passes
     - sign-off: SIGNOFF OPEN, only the drop open; clock-report 61.0 ps failed; hold buffers 2,411 and power 12.99 mW passed; a third ECO pass on its database (trial eco-3) read 51.3 ps
     - +10.8
     - 0
     - +4.7
     - none
     - 1 before the ECO, 0 after it
     - 10,464
     - `route-13 <route-13.rst>`_
   * - route-14
     - as route-13, with a third ECO pass
     - sign-off: SIGNOFF OPEN, only the drop open; every own check passed: clock-report 51.3 ps, hold buffers 2,411, power 13.00 mW
     - +10.8
     - 0
     - +4.2
     - none
     - 1 before the ECO, 0 after it
     - 10,465
     - `route-14 <route-14.rst>`_
   * - route-15
     - as route-14, on a replaced machine
     - sign-off: SIGNOFF OPEN, only the drop open; power-split 13.01 mW failed; clock-report 52.9 ps and hold buffers 2,423 passed; ECO passes held back 31, 20 and 6 groups
     - +10.2
     - 0
     - +4.1
     - none
     - 1 before the ECO, 0 after it
     - 10,467
     - `route-15 <route-15.rst>`_
   * - route-16
     - spill of ended inserts (``41fc511``)
     - ECO stage, first pass, whole route at 5 markers; stopped by the end of the session
     - -41.0 at global route
     - -933 at global route
     - +12.5 at global route
     - none
     - 1 before the ECO, 143 after its incremental route
     -
     - `route-16 <route-16.rst>`_
   * - route-17
     - as route-16; ECO stage gives the last endpoints a later clock
     - sign-off: SIGNOFF OPEN, only the drop open; power-split 13.60 mW failed; clock-report 49.3 ps and hold buffers 2,289 passed
     - +12.2
     - 0
     - +3.2
     - none
     - 4 before the ECO, 0 after it
     - 10,921
     - `route-17 <route-17.rst>`_
   * - route-18
     - late link of ended inserts (``14ee0a7``)
     - ECO stage: its first start failed on a copy of the hold-back step in the marker rounds (DPL-0033), mended in ``9be855b``; the second start's first pass held back 1,556 register groups and ended at -48.6 ps, and the run was stopped in its second pass at the end of the session
     - -18.0 at global route
     - -25.7 at global route
     - +8.9 at global route
     - none
     - 1 before the ECO
     -
     - `route-18 <route-18.rst>`_

Testbench runs that decided the RTL are recorded apart: `bench-1 <bench-1.rst>`_ chose where an insert into an ended slot goes while the direct-release queue is full, and `bench-2 <bench-2.rst>`_ replaced that choice with the late link into the insert's own slot.
