route-5: release 1.1, the recorded sign-off run
===============================================

The RTL of commit ``6031b76``, unchanged since release 1.0, was taken from an empty build folder through every stage with 8 threads, by one ``make -j3 signoff NUM_CORES=8 RECORD=--record`` in a clean clone at commit ``f6f2299``. Slack in the stage rows is the flow's, at the slow corner for setup and the fast corner for hold, and hold buffers are counted by instance name in each stage's database.

Placement to ECO
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
     - Hold buffers
     - Note
   * - placement, ideal clocks
     - -47.5
     - -321.5
     - -7.4
     - 0
     - 65,424 cells with 552 spare gates and 46 tie cells, 9,598 um2, 52.4% utilization, SLVT 5.4% of cells
   * - tree stage
     - -7.6
     - -58.3
     - +3.0
     - 1,822
     - 1,185 gate copies, 59 nets with ``CLOCK_TREE``; balancing added 2 shift, 33 tap and 245 delay buffers; ``scan_valid_reg`` clocked 121.9 ps earlier
   * - global route
     - -10.0
     - -16.0
     - +8.2
     - 2,329
     - no overflow, 14.74% of the resources
   * - detailed route
     - -6.9
     - -72.2
     - -5.6
     - 2,329
     - 45 minutes, 29.4 GB at the peak, 6 markers, from the ECO stage's reading of the extraction
   * - ECO stage
     - +6.1
     - 0.0
     - +5.1
     - 2,355
     - 9 cells moved off supply straps, 27 cells added and 3 resized, 169 nets with new wires, 0 markers

The tree stage's own summary line, which the log prints before the repair, reads -624.7 ps of setup and -374.7 ps of hold at SS. The stage reads the SDC before the tree is built, so its port budgets still count from an ideal clock, and that line times every port path against the wrong edge; the repair step reads the SDC again and gives the row above. The line is not a figure of the block.

Against route-4, the tree stage left 1,822 hold buffers where route-4's left 5,274, and global route added 507 against 1,194. The detailed route ended with 6 markers, all M3 spacing between ``VSS`` and three signal nets near x = 87 um and x = 240 um, the two places where route-4 left its seven. The ECO stage moved the 9 cells at them off the strap and routed again with no marker left.

Sign-off
--------

The whole sign-off run (``--record``, 8 threads) gave:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        45 of 45 items passed, 234 s
   PASS  power        5 of 5 items passed, 415 s
   PASS  clocks       22 of 22 items passed, 940 s
   PASS  ir           2 of 2 items passed, 1010 s
   PASS  drc          3 of 3 items passed, 1471 s
   PASS  mutants      2 of 2 items passed, 1526 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS edt_wheel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5 (release 1.1)
     - route-4 (release 1.0)
   * - setup, worst (both modes)
     - +13.8 ps at SS
     - +9.1 ps at SS
   * - hold, worst (both modes)
     - +4.4 ps at FF, +9.7 ps at TT, +12.7 ps at SS
     - +5.1 ps at FF, +9.4 ps at SS
   * - slew and capacitance, worst
     - 289 ps (limit 320), 14.3 fF (limit 23.0)
     - 269 ps, 14.3 fF
   * - clock-pin slew at TT, ``clk`` skew, port register skew at SS
     - 41.6 ps, 123.0 ps, 23.7 ps
     - 40.3 ps, 132.1 ps, 26.3 ps
   * - mean ``clk`` insertion at the registers, SS, TT and FF
     - 309.4 ps, 233.2 ps, 191.5 ps
     - 299.9 ps, 229 ps, 190.6 ps
   * - power, of it in the macros
     - 41.6 mW, 28.6 mW
     - 43.6 mW, 28.6 mW
   * - static drop from the block pins
     - 0.92% (6.4 mV) on VSS, 0.66% on VDD
     - 0.70% (4.9 mV) on VDD, 0.63% on VSS
   * - placed cells, cell area, utilization
     - 70,325, 10,312.7 um2, 53.7%
     - 74,148, 10,656.0 um2, 54.3%
   * - signal wire, vias
     - 550,824 um, 743,415
     - 559,219 um, 769,315
   * - DRC, LVS
     - clean in 125 of 621 windows, clean
     - clean in 125 of 621 windows, clean

Setup gained 4.7 ps over release 1.0. Hold at FF gave away 0.7 ps: the worst path is a shift path, ``u_lane0.u_search.index_upper[59]_reg`` to the scan input of ``index_any[29]_reg``, which the ECO stage left at its 5 ps margin less the sign-off's own extraction. The drop from the pins rose to 0.92% on VSS, at the tap buffer ``clkbuf_tap_17``, still under a third of the 3% limit.

Release run
-----------

``signoff run signoff/edt_wheel.toml --release --out build/signoff/release -j 8`` was then run on the same build folder, at commit ``f3f413f``, which holds the record above and differs from ``f6f2299`` in ``runs/signoff.csv`` alone. Every figure matched the record:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS edt_wheel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

Every own check passed on the final database, GDS and views, each with its bad inputs, and ``make signoff`` ended with status 0:

- ``make check-floorplan``: all 16 checks, chains of 1,548 or 1,549 flops on ``clk``, 81 on ``ahb_hclk`` and 100 on ``ts_clk``;
- ``make scan-shift``: SCAN_SHIFT PASS on the final netlist, all ten chains;
- ``make check-grid``: straps on 15.1%, 10.9% and 17.3% of the M5, M6 and M7 tracks, SLVT 6.1% of 70,325 cells;
- ``make check-gds``: no shape on V7, M8, V8, M9 or V9;
- ``make check-views``: every session passed; the models stay within 3.2 ps of the block's own port timing at SS and 2.9 ps at FF (worst ``rel0_valid``);
- ``make xcheck``, ``make cases``, ``make cases-views``, ``make cases-eco-guides`` and ``make cases-eco-markers``;
- ``make clock-report``, ``make spare-list``, ``make hold-buffers``, ``make clock-rule``, ``make cases-clock-rule``, ``make cases-hold`` and ``make power-split``, given below.

``make strap-ends`` gave 4.23% (29.6 mV) on VDD and 3.38% (23.6 mV) on VSS, both worst at the register file ``u_order_check0.u_last1``.

The whole ``make -j3 signoff`` took 2 hours 22 minutes: 17 minutes to placement, 20 for the tree stage, 13 for global route, 47 for detailed routing, 15 for the ECO stage, and about 30 for the final stage, GDS, views and the sign-off run with the own checks beside it.

Clock tree
----------

``make clock-report`` on the final database with the flow's extraction at SS:

::

   clock, registers          pins    min ps   mean ps    max ps   skew ps   max slew ps
   clk all                  12396     311.4     336.6     368.3      56.9          60.7
   clk behind 1 gate         7136     311.4     338.6     368.3      56.9          60.7
   clk behind 2 gates         736     324.6     337.8     349.0      24.3          55.7
   clk ungated               4524     315.5     333.2     356.6      41.1          56.2
   ahb_hclk all                90      93.2     106.0     112.2      19.1          47.2
   ts_clk all                 105     169.8     183.4     187.8      18.0          42.0

   registers clocked early on purpose: 1
     scan_valid_reg                                    229.4 ps

   PASS  clk_skew 56.9 ps over 12396 registers (at most 60)

In route-4 the same report gave 153.1 ps over the ``clk`` registers, with the ungated ones at 309.2 ps on average and those behind two gates at 421.8 ps. The means of the three classes now lie within 5.4 ps of each other.

``scan_valid_reg`` is clocked early on purpose. Its output reaches the enables of many gate copies, which the gates' clocks, held ahead of their registers, leave with less time than a data input. The tree stage found 435 setup misses launched from it and clocked it from the net above its leaf, and the repair step found 327 more, down to -81.0 ps, and clocked it 121.9 ps earlier through ``clkbuf_early_1``, within the 233.1 ps of setup slack at its own inputs (``build/flow/reports/5_cts_early.rpt``). It arrives 107 ps ahead of the mean at SS.

The nine SRAM clock pins arrive 33.6 to 51.2 ps ahead of the mean of the 32 registers nearest each, as the tree stage meant (35 ps, to give their inputs hold), and the four register files 12.4 ps ahead to 19.6 ps behind:

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - Arrival (ps)
     - Nearest registers (ps)
     - Offset (ps)
   * - ``u_cascade.u_overflow.u_macro/clk``
     - 281.6
     - 332.3
     - -50.7
   * - ``u_list_manager0.u_half_a.u_macro/clk``
     - 290.7
     - 337.8
     - -47.1
   * - ``u_list_manager0.u_half_b.u_macro/clk``
     - 297.7
     - 338.4
     - -40.7
   * - ``u_list_manager0.u_table_level0.u_macro/clk``
     - 286.6
     - 332.2
     - -45.6
   * - ``u_list_manager0.u_table_level1.u_macro/clk``
     - 291.0
     - 335.7
     - -44.7
   * - ``u_list_manager1.u_half_a.u_macro/clk``
     - 302.9
     - 336.5
     - -33.6
   * - ``u_list_manager1.u_half_b.u_macro/clk``
     - 302.1
     - 337.0
     - -34.9
   * - ``u_list_manager1.u_table_level0.u_macro/clk``
     - 301.4
     - 339.2
     - -37.8
   * - ``u_list_manager1.u_table_level1.u_macro/clk``
     - 296.0
     - 347.3
     - -51.2
   * - register files ``u_order_check*.u_last*`` (8 pins)
     - 329.6 to 361.9
     - 331.9 to 342.3
     - -12.4 to +19.6

The sign-off's skew and the clock report's
------------------------------------------

The sign-off gives ``clk`` a skew of 123.0 ps and a mean of 309.4 ps at SS, and ``make clock-report`` 56.9 ps and 336.6 ps. The clock report was run again on the same database with the sign-off's own SS extraction and then with the derates taken out of the SDC:

.. list-table::
   :header-rows: 1

   * - Run
     - Pins
     - Parasitics
     - Derate
     - Mean (ps)
     - Skew without ``scan_valid_reg`` (ps)
     - Skew with it (ps)
   * - sign-off
     - 12,605 clock pins: every register of the three clocks and the SRAM macros, ``scan_valid_reg`` among them
     - its own extraction of the final database
     - its own
     - 309.4
     -
     - 123.0
   * - ``make clock-report``
     - 12,396 ``clk`` registers, ``scan_valid_reg`` apart, SRAM pins apart
     - the flow's extraction (``6_3_eco.spef``)
     - 5% late, from the SDC
     - 336.6
     - 56.9
     - 138.9
   * - clock report, sign-off parasitics
     - the same
     - the sign-off's ``SS.spef``
     - 5% late
     - 334.7
     - 55.2
     - 136.8
   * - clock report, sign-off parasitics, no derate
     - the same
     - the sign-off's ``SS.spef``
     - none
     - 318.8
     - 52.5
     - 130.3

The parasitics account for 2 ps of the mean, the late derate for 16 ps, and ``scan_valid_reg`` for the whole gap in the skew: with it counted and no derate, the clock report's 130.3 ps lies 7.3 ps from the sign-off's 123.0 ps. A mean 9.4 ps below the clock report's remains, which was not traced further, since the sign-off's timing setup was not read. In route-4 the same causes gave 132.1 ps against 153.1 ps.

Hold buffers
------------

``make hold-buffers`` on the final database, against route-4's (run hold-1):

.. list-table::
   :header-rows: 1

   * - Database
     - Shift within a leaf
     - Shift between leaves
     - Functional
     - Ports
     - All
   * - route-4, final
     - 31
     - 1,579
     - 4,190
     - 669
     - 6,469
   * - route-5, final
     - 0
     - 898
     - 769
     - 688
     - 2,355

``PASS  hold_buffers 2355 (at most 2500)``. The functional buffers fell to a fifth with the gated registers brought to the mean and the SRAMs clocked ahead. The shift paths between leaves are now the largest class: the chains run leaf by leaf, and 1,641 shift paths still cross from one leaf clock to another (``scan_order`` in the tree stage's log).

Two trials ran the tree stage alone from route-5's placed database, each with one change, and were counted by ``scripts/hold_buffers.tcl`` on their ``5_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Shift between leaves
     - Functional
     - Ports
     - All
     - Setup WNS (ps)
   * - route-5
     - 622
     - 556
     - 644
     - 1,822
     - -7.6
   * - chains take the next leaf from the next four in location order, the first one no later than the current leaf, or else the earliest
     - 574
     - 546
     - 644
     - 1,764
     - -11.4
   * - gate copies of up to 32 registers within 30 um (power-1)
     - 509
     - 554
     - 448
     - 1,511
     - -15.9

The first saved 58 buffers for 3.8 ps of setup and was not taken. The second is recorded with the power attempts.

Power
-----

``make power-split`` on the sign-off's listing of power by instance, on the workload at TT, against route-4's listing split the same way:

.. list-table::
   :header-rows: 1

   * - Class
     - route-4 (mW)
     - route-5 (mW)
     - route-5 cells
   * - macros (Liberty clock-pin energy and leakage, without the fixed 21 mW)
     - 7.59
     - 7.59
     - 13
   * - tree buffers (``clkbuf_*``)
     - 7.14
     - 5.06
     - 865
   * - clock gates
     - 0.57
     - 0.67
     - 1,369
   * - registers
     - 5.31
     - 5.36
     - 12,592
   * - hold buffers
     - 0.20
     - 0.05
     - 2,355
   * - other logic
     - 1.81
     - 1.84
     - 220,362 instances, taps and fill among them
   * - standard cells
     - 15.03
     - 12.98
     -

``PASS  standard_cell_power 12.98 mW (at most 13.00)``, which meets the target by 0.02 mW. The tree's buffers took 2.1 mW less with ``BUFx4`` leaves and the gate copies clustered on the gate tree, and the attempts behind that are in power-1.

Clock rule and spare cells
--------------------------

``make clock-rule`` on the final database, 8 threads: ``check_clock_rule: 0 markers in 6.4 min``, ``PASS 0 misses of the clock rule on 59 nets``. ``make cases-clock-rule``, with one M5 wire of ``clknet_3_1_0_clk`` moved 48 dbu towards ``_031789_``: ``FAIL 2 misses of the clock rule (M5 1, M6 1)``, as it must.

``make spare-list``: 552 spare gates and 46 ties, all placed, tied and open, 51.6 um2:

::

   AO22x1_ASAP7_75t_L        46     6.036 um2
   AOI21x1_ASAP7_75t_L       46     5.365 um2
   AOI22x1_ASAP7_75t_L       46     6.707 um2
   BUFx2_ASAP7_75t_L         92     6.707 um2
   INVx2_ASAP7_75t_L         92     5.365 um2
   NAND2x1_ASAP7_75t_L       92     8.048 um2
   NOR2x1_ASAP7_75t_L        92     8.048 um2
   OAI21x1_ASAP7_75t_L       46     5.365 um2
   total                    552    51.642 um2
   tie_cells                 46 ties (TIELOx1_ASAP7_75t_L)

Not checked
-----------

- DRC in the 496 windows that the sign-off did not draw.
- ``make cases-eco-blocked``, which takes a whole incremental route and runs only when asked for.
- The early register's and the SRAMs' lead at TT and FF, which ``make clock-report`` lists only at SS and FF without a limit.
