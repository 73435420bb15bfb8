route-10: the two-pass ECO stage and the tree balance of cts-5, SIGNOFF OPEN on the drop only
===============================================================================================

``make -j3 signoff NUM_CORES=8 RECORD=--record`` in a clean clone of commit ``0cdd163`` with an empty build folder, in one start, from 08:38 to 11:03 (2 hours 25 minutes). The flow files are those of ``0cdd163``: the tree balance counts each gate's lateness by its registers (cts-5), and the ECO stage runs twice, the second pass repairing what the first pass's extraction shows (eco-2). The RTL is that of route-9.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to placement
     - 65,780 cells; placement -35.4 ps / -217.5 ps at SS, as route-9
     - 12 min
   * - tree
     - 198 delay buffers, 27 tap buffers, 2 shift buffers; 1,943 hold buffers in the tree stage's repair
     - 16 min
   * - global route
     - -9.2 ps / -28.9 ps at SS, hold +8.0 ps at FF, no overflow (route-9: -11.9 ps / -179.0 ps)
     - 8 min
   * - detailed route
     - 1 marker, 27.6 GB
     - 25 min
   * - ECO, first pass
     - 16 cells added, 1 resized; DRT-1231 on ``u_list_manager0.r_link_tail[10]_reg/SE`` cleared by removing the wires of 15 nets around it; incremental route 31 markers, 28 live, in 9.6 min; whole route from a fresh global route, 0 markers in 34.3 min; then setup -0.5 ps at SS and hold -1.3 ps at FF by the flow's extraction
     - 47 min
   * - ECO, second pass
     - 9 cells added, 2 resized, 20 nets touched; incremental route 0 markers in 7.3 min; setup +6.8 ps at SS, hold +5.4 ps at FF
     - 12 min
   * - final stage, GDS, views, sign-off and own checks
     -
     - 25 min

The second pass did what it was added for: route-9's whole route had left 4 slew misses and a setup miss of 6.7 ps behind, and here the sign-off found no slew miss. The first pass still needed the whole route, as in route-7 to route-9, because its incremental route left live markers at the new buffers.

Sign-off
--------

``SIGNOFF OPEN edt_wheel (not signed off): 27 passed; open: ir``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-9
     - Route-10
   * - setup at SS, ``func``
     - +1.4 ps
     - +16.4 ps (``u_enqueue.main_data[15]_reg`` to ``_115747__split_14/ENA``)
   * - hold at SS, TT, FF
     - +12.7, +8.8, +3.8 ps
     - +13.7, +10.2, +4.6 ps (``u_list_manager0.x_op[0]_reg`` to ``u_list_manager0.u_half_b.u_macro/we_in`` at FF)
   * - slew at SS
     - 4 pins over 320 ps, worst 345.2 ps
     - none over, worst 283.7 ps at ``place11253/A``
   * - ``clk`` skew at SS, every clock pin
     - 76.9 ps
     - 75.4 ps
   * - port register skew of ``clk`` at SS
     - 27.9 ps at ``enq_ready_reg``
     - 28.6 ps at ``enq_ready_reg`` (at most 62.1 ps)
   * - clock-pin slew at TT
     - 42.6 ps
     - 45.2 ps
   * - static drop, supply at the M7 strap ends
     - ``VDD`` 3.53%, ``VSS`` 3.05%
     - ``VDD`` 3.53% (24.7 mV at ``clkbuf_5_30__f_clk_regs``), ``VSS`` 3.06% (21.4 mV at ``clkbuf_2_3_0_clk_regs``), open in ``signoff/pending``
   * - power on ``test=workload`` at TT
     - 41.47 mW
     - 41.44 mW, 28.55 mW of it in the macros
   * - cells, area
     - 71,420 routed, 10,470.2 um2
     - 71,414 placed, 10,467.1 um2, die 60,360.9 um2
   * - bench, coverage, mutants
     - passed
     - passed: 326.5 Mpps paced, 612.4 Mpps due, lines 99.8%, branches 99.2%, mutants 90% and 85%

Own checks
----------

- failed: ``make clock-report``, ``clk`` spreads over 76.6 ps at SS over 12,571 registers against 60 ps (route-9: 70.4 ps): ungated 307.2 to 363.2 ps, behind one gate 296.4 to 373.0 ps, behind two gates 311.2 to 349.4 ps. The cts-5 balance, which read 64.0 ps against 74.6 ps with placement estimates, did not carry over to the routed block; its earliest register behind one gate came out 13.2 ps earlier than route-9's.
- failed: ``make hold-buffers``, 2,513 against 2,500 (route-9: 2,465): 890 shift between leaves, 1,011 functional, 612 ports.
- passed: ``make clock-rule``, 0 markers in 4.4 min on 56 nets with the rule, with no DRT-1231 this time, so the new retry was not exercised here; ``make power-split``, 12.89 mW against 13.0 mW; ``make check-views`` and ``make cases-views``; the spares (552 gates, 46 ties); the grid shares (M5 17.7%, M6 17.2%, M7 18.3%); SLVT 5.8% of cells; the layer removal; the floorplan and chain check; the scan shift of all ten chains; the four-state check; the bad inputs of every check.

What follows
------------

The clock skew and the hold buffer count are listed in ``signoff/pending``. Commit ``fe87e9e`` holds the earliest registers back into a 50 ps window of the latest (cts-6), which read 58.3 ps with placement estimates against cts-5's 64.0 ps; the run that takes it (route-11) had its detailed route killed for lack of memory while route-10's ECO stage routed the whole block beside it, and was started again from that stage at 11:51.
