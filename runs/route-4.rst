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
