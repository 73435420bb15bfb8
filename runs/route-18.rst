route-18: the late-link RTL to the ECO stage, stopped at the end of the session
===============================================================================

``make -j3 signoff NUM_CORES=12 RECORD=--record`` in a clean clone of commit ``14ee0a7`` with an empty build folder, started at 19:06. The RTL is that of ``14ee0a7``, the first with the late link of ended inserts. The clone was moved forward to ``99264f1`` during global route, with testbench, documents and make targets outside the layout stages only, and to ``9be855b`` after the first start of the ECO stage had failed, at 22:25. ``make signoff`` was then started again in the same build folder, and it ran the ECO stage again, since ``flow/eco.tcl`` was the only changed input of the layout stages.

Up to the detailed route
------------------------

.. list-table::
   :header-rows: 1

   * - Stage, end
     - setup WNS, TNS at SS
     - hold WNS at FF
     - notes
   * - placement, 19:30
     - -97.6 ps, -970 ps
     - -7.8 ps
     - 70,058 cells, 53.2% utilization, SLVT 6.6%; route-17 read -96.1 ps
   * - tree, 20:09
     - -63.4 ps, -6,729 ps
     - +3.0 ps
     - 1,654 hold buffers
   * - global route, 20:36
     - -18.0 ps, -25.7 ps
     - +8.9 ps
     - no overflow after 16.4 minutes of congestion iterations, in which the router dropped the non-default rule of ``clknet_1_1_0_clk``, ``clknet_3_7_0_clk`` and ``clknet_3_4_0_clk_regs``; route-17 read -41.0 ps and -933 ps
   * - detailed route, 21:05
     -
     -
     - 1 marker after 27.9 minutes

Read on the routed database with its extraction (``scripts/clock_report.tcl`` at SS, run by hand), ``clk`` reaches its 12,723 registers between 287.5 and 369.0 ps (81.5 ps), through 1,384 clock gates: 7,336 registers behind one gate at 287.5 to 368.9 ps, 736 behind two gates at 289.5 to 321.5 ps, and 4,651 ungated at 326.7 to 369.0 ps. Route-17's final database read 317.0 to 366.4 ps in ``make clock-report``.

First start of the ECO stage
----------------------------

The first pass repaired setup from -19.7 ps to +6.8 ps and hold from -11.6 ps to +5.0 ps on the flow's extraction, with 97 hold buffers, and held back 1,556 early ``clk`` register groups, each by a BUFx2 in front of its gate. The incremental route stopped with DRT-1231 on ``u_enqueue.skid_data[70]_reg/SI``. The stage removed the wires around that cell and routed again, which stayed at 229 markers, so after 20 iterations it routed the block whole. The whole route left 2 markers after 24.8 minutes, and the stage went on to its marker rounds.

The first marker round then failed the stage:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1556).
    clkbuf_window_6_3_1_eco_1557 (BUFx2_ASAP7_75t_L) overlaps _119364__split_5 (ICGx3_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

Since ``92bd330`` a copy of the hold-back step stood inside the loop of marker rounds, so the round buffered each of the 1,556 held-back inputs a second time, at the place of its gate. No run from route-13 to route-17 had reached a marker round with groups held back, or its stage would have stopped the same way. Commit ``9be855b`` removes the copy.

Second start
------------

The second start repeated the first pass up to its whole route, which left the same 2 markers after 41.5 minutes. Its marker round moved 4 cells off supply straps, routed 270 nets again and left 2 stale markers and no live one, so the mend holds, and the first pass wrote its database. Its summary:

.. code-block:: text

   6_2_route, routed, margins setup 5 ps and hold 5 ps
   slow   setup WNS    -5.4 ps  TNS     -16.1 ps  hold WNS     6.0 ps  TNS       0.0 ps
   fast   setup WNS   195.1 ps  TNS       0.0 ps  hold WNS    -0.5 ps  TNS      -0.5 ps
   clk: latest register 406.8 ps, 1556 of 1647 register groups more than 50 ps ahead of it to hold back
   repair: 1656 cells added, 8 resized, 1 moved, 0 removed, 2316 nets touched
   whole detailed route: 2 markers, 2 of them live, 41.5 min
   round 2: 4 cells moved off supply straps, 2 M3 blockages, 270 nets routed again, 2 markers, 0 of them live, 7.0 min
   after the ECO
   slow   setup WNS   -48.6 ps  TNS    -520.1 ps  hold WNS     1.4 ps  TNS       0.0 ps
   fast   setup WNS   193.3 ps  TNS       0.0 ps  hold WNS    -2.5 ps  TNS      -2.6 ps

The flow's extraction puts the latest ``clk`` register at 406.8 ps, about 38 ps after the latest that ``scripts/clock_report.tcl`` read on the same database (369.0 ps), so 1,556 of 1,647 groups fell more than 50 ps ahead of it and were held back. The pass left setup worse than it found it: -48.6 ps at ``u_list_manager1.r_time[19]_reg/D``, -30.5 ps at ``u_lane1.barrier_reached_reg/D`` and -22.4 ps at ``map1_index[3]_reg/D``. Which register sets the latest arrival, and why the two readings differ, was not traced.

The second pass was repairing setup from -33.0 ps when the run was stopped at 23:36, at the end of the session, so route-18 has no sign-off. The next run of this RTL needs a tree that does not spread ``clk`` over 80 ps, or a hold-back rule that one late group cannot turn into a hold-back of nearly every group, before its ECO stage.
