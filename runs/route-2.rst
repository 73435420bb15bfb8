route-2: routed block with gated SRAM clocks, the new tree and a working ECO stage
===================================================================================

The RTL of commit ``6031b76`` (SRAM clocks gated by their access enables) was taken from an empty build folder through every stage with 8 threads: synthesis to placement in 30 minutes, the tree stage of cts-2, global route, detailed route, the ECO stage, fill and stream-out. Slack is the flow's, at the slow corner for setup and the fast corner for hold; the sign-off of the result is in ``runs/signoff.csv`` and below.

Placement
---------

64,817 cells, 9,425 taps and 13 macros, 9,544 um2 of standard cells and 52.3% utilization, with setup at -44.2 ps (TNS -259.7 ps) and ideal clocks. The worst path is the free-record count after the rescan valid, as in place-5.

Global route
------------

The tree stage and its repair are in cts-2 (setup -28.6 ps, TNS -152 ps, 5,271 hold buffers). Global routing found no overflow, with 14.8% of the resources used (M2 27.3%, M3 29.8%, M7 0.4%). Repair with global-route parasitics then left:

::

   slow   setup WNS   -22.9 ps  TNS     -68.1 ps  hold WNS    20.4 ps  TNS       0.0 ps
   fast   setup WNS   174.9 ps  TNS       0.0 ps  hold WNS    10.0 ps  TNS       0.0 ps

In route-1 a hold margin of 10 ps at global route left misses of up to 6.9 ps after extraction. A margin of 25 ps put 13,406 endpoints under repair, nearly every shift path, and that run was stopped. With 15 ps the repair added 1,245 buffers on 1,278 endpoints.

Detailed route
--------------

Detailed routing took 49 minutes and 37.1 GB at its peak. The first pass left 24,777 markers and the fourth 215. The last of 64 passes ended with two M3 spacing markers between one signal net and a VSS via stack:

::

   violation type: Metal Spacing
        srcs: net:net11318 net:VSS
        bbox = (86.9040, 98.2970) - (86.9220, 98.3110) on Layer M3

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - signal wire
     - 558,899 um (M2 103,579, M3 211,251, M4 95,365, M5 61,312, M6 84,859, M7 2,533)
   * - vias
     - 767,975
   * - router markers, antenna violations
     - 2, 0

ECO stage
---------

In route-1 the repair session extracted the block itself before repairing, and the incremental route then routed every net again on top of the old wires (2.2 million markers). Extraction encodes every net's wires afresh and drops the router's patches, so the stage now reads a SPEF written by a session of its own (``flow/extract.tcl``). It repairs setup and hold on it, places the new and resized cells with every other cell locked, removes the wires of the touched nets and of the nets at the router's last markers, and routes incrementally.

The first round repaired with the full move set:

::

   routed, margins setup 0 ps and hold 5 ps
   slow   setup WNS    -2.2 ps  TNS      -2.8 ps  hold WNS    10.3 ps  TNS       0.0 ps
   fast   setup WNS   159.3 ps  TNS       0.0 ps  hold WNS     3.0 ps  TNS       0.0 ps
   1 signal nets at markers of the detailed route
   repair: 4 cells added, 0 resized, 0 moved, 0 removed, 10 nets touched
   DRT-1231 on 1 nets, their wires removed and the route run again
   detailed route: 0 markers, 225 nets with new wires, 18.4 min
   after the ECO
   slow   setup WNS    -6.1 ps  TNS      -9.5 ps  hold WNS    10.1 ps  TNS       0.0 ps
   fast   setup WNS   160.0 ps  TNS       0.0 ps  hold WNS     5.3 ps  TNS       0.0 ps

The route left no marker and changed 225 of about 75,000 nets. Hold was met, but setup ended 3.9 ps worse: the repair had cloned a driver of the ``cursor0`` update (``clone18646``, ``BUFx4f``, 98.8 ps on its wire). The second round repairs setup by Vt swaps and upsizing only, with a margin of 5 ps, which covers the 3.7 ps by which the sign-off's timing of the same extraction differed from the flow's in route-1.

The second round, kept in the flow:

::

   routed, margins setup 5 ps and hold 5 ps
   slow   setup WNS    -2.2 ps  TNS      -2.8 ps  hold WNS    10.3 ps  TNS       0.0 ps
   fast   setup WNS   159.3 ps  TNS       0.0 ps  hold WNS     3.0 ps  TNS       0.0 ps
   1 signal nets at markers of the detailed route
   repair: 2 cells added, 30 resized, 0 moved, 0 removed, 77 nets touched
   DRT-1231 on 1 nets, their wires removed and the route run again
   detailed route: 0 markers, 284 nets with new wires, 16.0 min
   after the ECO
   slow   setup WNS     4.8 ps  TNS       0.0 ps  hold WNS    10.1 ps  TNS       0.0 ps
   fast   setup WNS   172.8 ps  TNS       0.0 ps  hold WNS     5.3 ps  TNS       0.0 ps

Both rounds met DRT-1231 (a scan-enable pin of ``u_lane0.due_fifo[3][69]_reg`` without an access point next to a new buffer); the stage removed that net's wires and routed again, as planned.

Final database
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-1
   * - standard cells
     - 74,178, 10,656.1 um2
     - 78,079, 10,748.0 um2
   * - hold buffers
     - 6,518
     - 11,932
   * - clock gates, tree buffers
     - 1,387, 1,205 (438 of them ahead of single clock pins)
     - 710, 565
   * - utilization, die area
     - 54.3%, 60,070.5 um2
     - 54.5%, 60,070.5 um2

The final stage renames 438 nets that shared a name with the buffer driving them. The first sign-off run of this database stopped in its Verilog reader on ``clkbuf_early_1`` before that step was added.

Sign-off
--------

``make signoff NUM_CORES=12 RECORD=--record`` on the final database ended with ``SIGNOFF FAIL``:

::

   FAIL  electrical   7 of 13 items passed, 178 s
           fail slew/func/SS: 25 pins over; worst wire11710/A 0.3519 ns (at most 0.32), _113370__split_6/SE 0.3509 ns (at most 0.32)
   FAIL  slack        45 of 46 items passed, 183 s
           fail pending/hold/*: nothing fails under the pending row edt_wheel:slack:hold/*: remove the row
   FAIL  clocks       22 of 23 items passed, 511 s
           fail pending/slew/*: nothing fails under the pending row edt_wheel:clocks:slew/*: remove the row
   FAIL  ir           2 of 3 items passed, 803 s
           fail pending/*: nothing fails under the pending row edt_wheel:ir: remove the row
   SIGNOFF FAIL edt_wheel (not signed off): 24 passed; failed: ir, slack, clocks, electrical

Hold, clock slew and the drop, open in route-1, now pass, and their rows in ``signoff/pending`` made the three checks fail; the rows are removed. The one new miss is the slew of 25 pins on a ``scan_en`` branch, which the routed wire took over the Liberty limit and which the ECO stage, repairing timing only, left. It is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-1
   * - setup, worst (both modes)
     - +11.2 ps at SS
     - +15.3 ps at SS
   * - hold, worst (both modes)
     - +4.5 ps at FF, +19.0 ps at SS
     - -6.0 ps at FF, -5.4 ps at SS
   * - clock-pin slew at TT
     - 39.7 ps
     - 208 ps
   * - ``clk`` mean arrival at SS, TT, FF
     - 300, 229, 190 ps
     - 290 ps at SS
   * - ``clk`` skew, port register skew
     - 132 ps, 27.8 ps
     - 158 ps, 21 ps
   * - power on the workload, of it in the macros
     - 43.6 mW, 28.6 mW
     - 72.6 mW, 59.6 mW
   * - static drop from the block pins
     - 0.71% (5.0 mV)
     - not run
   * - static drop, supply at the strap ends only
     - 4.36% VDD (30.5 mV), 3.48% VSS (24.4 mV)
     - 9.05% VDD, 7.25% VSS
   * - wire, vias
     - 558,908 um, 767,997
     - 565,165 um, 768,452
   * - DRC, LVS
     - clean in 125 of 621 windows, clean
     - clean in 125 of 621 windows, clean

Power fell by 29 mW, 31 mW of it in the macros, whose clock pins now toggle only in the cycles that access them, while the rest of the block rose from 13.0 to 15.0 mW. The port register skew of 27.8 ps is within 2.2 ps of the 30 ps limit.

The strap-end run (``make strap-ends``, the ``ir`` check alone with the 62 and 64 feed points of ``signoff/edt_wheel.power.toml``):

::

   FAIL  ir           0 of 2 items passed, 567 s
           fail drop/VDD: 4.3587 % (at most 3), 30.5 mV at u_order_check0.u_last1.u_macro (232.379, 147.168)
           fail drop/VSS: 3.479 % (at most 3), 24.4 mV at u_order_check0.u_last1.u_macro (232.379, 146.784)

Own checks on the final database
--------------------------------

* floorplan and chain trace: all 16 items passed, utilization 54.3%.
* grid: straps M5 15.1%, M6 10.9%, M7 17.3% of the tracks, SLVT 5.7%.
* GDS layers and the four-state check: passed.
* ``make clock-report`` (extracted parasitics): ``clk`` 12,397 register clock pins from 285.5 to 437.6 ps at SS, mean 324.8 ps, skew 152.1 ps, slew up to 58.8 ps; ``ahb_hclk`` skew 18.1 ps and ``ts_clk`` 24.8 ps. At FF the ``clk`` skew is 94.5 ps.
* scan shift: all ten chains flushed and carried the marker as traced, but the balance item failed, the ``clk`` chains being 1,535 to 1,559 flops long. The order after the tree was cut at leaf boundaries. ``flow/scan_order.tcl`` now cuts one sequence into equal lengths; run on the tree-stage database of route-2 in a scratch session, it gave chains of 1,548 and 1,549 flops, and the scan shift simulation passed on it.
* ``make check-views``: layers, abstract, pin sides, obstructions, the pins of the LEF, netlist and models, and the slow model's timing passed. The fast model's clock-to-output at four ``scan_out`` ports was up to 10.8 ps shorter than the block's own, beyond 5 ps, so the later sessions did not run, and ``make cases-views`` stopped at its case that expects the fast model to pass.
* ``make cases-eco-guides`` failed for a missing router report in the case's folder, before the message that it looks for. The case now copies the report; it was not run again.
* The other bad-input cases failed as required.

A third ECO round, with ``repair_design`` ahead of the timing repair, was run in a scratch folder on the same routed database with the committed script. It added one buffer on the ``scan_en`` branch and two hold buffers, resized 13 cells, rerouted 255 nets with no marker in 17.9 minutes and ended at +5.4 ps setup at SS and +5.3 ps hold at FF. The flow now has that step; it has not been through sign-off.
