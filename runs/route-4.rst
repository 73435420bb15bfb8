route-4: the recorded sign-off run of the current flow
======================================================

The RTL of commit ``6031b76`` was taken from an empty build folder through every stage with 8 threads, by one ``make -j3 signoff NUM_CORES=8 RECORD=--record`` in a clean clone. The clone was made at commit ``0506dd9`` and moved to ``0b23425`` during synthesis; the one file between them that the run reads is ``flow/views_check.tcl``, which the views' check and its bad inputs use after the flow. Slack in the stage rows is the flow's, at the slow corner for setup and the fast corner for hold.

Placement to ECO
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
     - Note
   * - placement, ideal clocks
     - -44.2
     - -259.7
     -
     - 64,826 cells, 9,545 um2, 52.3% utilization, SLVT 5.5% of cells
   * - tree stage
     - -28.6
     - -153.0
     - +7.0
     - 5,274 hold buffers
   * - global route
     - -23.7
     - -100.1
     - +10.0
     - no overflow, 14.75% of the resources, 1,194 hold buffers added at a 15 ps margin
   * - detailed route
     - -7.9
     - -15.6
     - +4.5
     - 50 minutes, 29.4 GB at the peak, 7 markers, from the ECO stage's reading of the extraction
   * - ECO stage
     - +3.1
     - 0.0
     - +6.0
     - 12 cells moved off supply straps, 3 cells added and 13 resized, 313 nets with new wires, 0 markers

Placement and the tree stage gave the same figures as route-3. Global route did not: its repair added 51 buffers for slew where route-3's added 50, and 1,194 hold buffers against 1,251, with the same thread count and the same inputs. Runs of this flow are therefore not exactly repeatable from global route on, and a figure of one run may differ from another's by a few picoseconds.

The detailed route took 57 passes: 24,552 markers after the first, 146 after the fourth and 7 at the end. All seven are M3 spacing between a scan enable net and a VSS via stack under an M5 strap, the kind that route-3 left (three at the strap of ``u_list_manager0`` near x = 87 um, four at the mirrored strap of ``u_list_manager1`` near x = 240 um). The signal wire is 559,094 um and there are 769,071 vias.

The ECO stage moved the 12 scan flops whose pins lay under the strap at a marker before its first route, which then left no marker at all, so no second round and no stale marker followed.

::

   routed, margins setup 5 ps and hold 5 ps
   slow   setup WNS    -7.9 ps  TNS     -15.6 ps  hold WNS     8.7 ps  TNS       0.0 ps
   fast   setup WNS   179.8 ps  TNS       0.0 ps  hold WNS     4.5 ps  TNS       0.0 ps
   5 signal nets at markers of the detailed route
   12 cells moved off supply straps at markers, 0 of them back under a strap after legalization
   repair: 3 cells added, 13 resized, 12 moved, 0 removed, 88 nets touched
   detailed route: 0 markers, 0 of them live, 11.7 min
   313 nets with new wires
   after the ECO
   slow   setup WNS     3.1 ps  TNS       0.0 ps  hold WNS     8.6 ps  TNS       0.0 ps
   fast   setup WNS   180.8 ps  TNS       0.0 ps  hold WNS     6.0 ps  TNS       0.0 ps

Sign-off
--------

The final stage, GDS and views followed in a few minutes. The whole sign-off run (``--record``, 8 threads, 1,511 s) gave:

::

   PASS  slack        45 of 45 items passed, 292 s
   PASS  clocks       22 of 22 items passed, 903 s
   PASS  electrical   13 of 13 items passed, 289 s
   PASS  ir           2 of 2 items passed, 1347 s
   PASS  drc          3 of 3 items passed, 1437 s
   PASS  lvs          7 of 7 items passed, 344 s
   PASS  routing      7 of 7 items passed, 1073 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS edt_wheel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-2
   * - setup, worst (both modes)
     - +9.1 ps at SS
     - +11.2 ps at SS
   * - hold, worst (both modes)
     - +5.1 ps at FF, +9.4 ps at SS
     - +4.5 ps at FF, +19.0 ps at SS
   * - slew and capacitance, worst
     - 269 ps (limit 320), 14.3 fF (limit 23.0)
     - 352 ps, 25 pins over
   * - clock-pin slew at TT, ``clk`` skew, port register skew
     - 40.3 ps, 132.1 ps, 26.3 ps
     - 39.7 ps, 132 ps, 27.8 ps
   * - mean ``clk`` insertion at the registers, SS and FF
     - 299.9 ps, 190.6 ps
     - 300 ps, 190 ps
   * - power, of it in the macros
     - 43.6 mW, 28.6 mW
     - 43.6 mW, 28.6 mW
   * - static drop from the block pins
     - 0.70% (4.9 mV) on VDD, 0.63% on VSS
     - 0.71% (5.0 mV)
   * - placed cells, cell area, utilization
     - 74,148, 10,656.0 um2, 54.3%
     - 74,178, 10,656.1 um2, 54.3%
   * - signal wire, vias
     - 559,219 um, 769,315
     - 558,908 um
   * - DRC, LVS
     - clean in 125 of 621 windows, clean
     - clean in 125 of 621 windows, clean

The project's own checks ran beside the sign-off run and all passed, each with its bad inputs:

- ``make check-floorplan`` on the final database: all 16 checks, chains of 1,548 or 1,549 flops on ``clk``, 81 on ``ahb_hclk`` and 100 on ``ts_clk``;
- ``make scan-shift``: SCAN_SHIFT PASS on the final netlist, balance included;
- ``make check-grid``: straps on 15.1%, 10.9% and 17.3% of the M5, M6 and M7 tracks, SLVT 5.7% of 74,148 cells;
- ``make check-gds``: no shape on V7, M8, V8, M9 or V9, in the block's GDS and in the views' GDS;
- ``make check-views``: every session passed. The models' setup and clock-to-output stay within 2.5 ps of the block's own port timing at SS and 2.0 ps at FF (worst ``rel0_valid``), and the fast model's clock-to-output is 0.55 to 0.63 of the slow one's;
- ``make cases-views``, with the netlist and SPEF case now ending in about a minute, ``make cases``, ``make cases-eco-guides`` and ``make cases-eco-markers``;
- ``make xcheck`` and ``make clock-report``.

``make clock-report`` reads the flow's own extraction at the slow corner: ``clk`` arrives at its 12,397 register clock pins between 285.6 and 438.6 ps (mean 325.2 ps, skew 153.1 ps), ``ahb_hclk`` with 19.0 ps of skew and ``ts_clk`` with 25.3 ps. The sign-off's own figures for ``clk`` (mean 299.9 ps, skew 132.1 ps over its 12,605 clock pins) are lower; the two differ in their parasitics and the pins that they count, and this was not read further.

``make strap-ends`` gave 4.36% (30.5 mV) on VDD and 3.48% (24.4 mV) on VSS, both worst at the register file ``u_order_check0.u_last1``, as in route-2.

The whole ``make -j3 signoff`` took 2 hours 22 minutes: 18 minutes to placement, 11 for the tree stage, 15 for global route, 52 for detailed routing, 16 for the ECO stage, 2 for the final stage, GDS and views, and 29 for the sign-off run with the strap-end run and the own checks beside it.

Release run
-----------

``signoff run signoff/edt_wheel.toml --release --out build/signoff/release -j 8`` was then run on the same build folder, at commit ``f9fe190``, which holds the record above. Every figure lay within 2% of ``runs/signoff.csv``:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS edt_wheel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Non-default spacing of the clock nets
-------------------------------------

A detailed route of the final database in a new session (``set_routing_layers -signal M2-M7 -clock M5-M6``, one pass, 6 threads, not written back) reported 95 metal spacing markers: 83 on M2, 11 on M1 and 1 on M3. Each lies beside one of 58 clock nets that carry the tree's non-default rule of double spacing, against a signal net, another clock net or a rail. The route and ECO stages' own routes reported none of them, and route-3's ECO database gave 97 of the same kind. The sign-off holds nets with a non-default rule to the LEF's spacing, and its routing and DRC checks passed, so these are misses of the non-default rule only. Where the stage routes and a new session differ on the rule was not found.
