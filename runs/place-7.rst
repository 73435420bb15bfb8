place-7: placement of the RTL after the second plan review, with scan chains
=============================================================================

The RTL after the fixes from the second plan review (overflow ring, registered acknowledge edge, level-0 reach closed while every slot in it has ended, register read in the cycle of the access) synthesized to 64,557 cells against 67,489 before, mostly because the overflow table's 256 valid bits, free search and clock gate gave way to ring pointers. The floorplan stage sized the core from the new area.

Placement now stitches the scan chains after global placement (``flow/scan_stitch.tcl``), and the function SDC holds ``scan_mode`` low in the flow as well as in sign-off. place-6 was the same flow on the RTL before the review and is recorded here for comparison. It reached a slow-corner WNS of -18.5 ps, which the stitching did not cause, since its scan paths met with margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-6 (RTL before the review)
     - place-7
   * - setup, slow corner, ideal clocks
     - WNS -18.5 ps, TNS -68.3 ps
     - WNS -0.0 ps, TNS -0.0 ps
   * - hold, fast corner, not repaired
     - -9.8 ps
     - -10.2 ps
   * - cells, taps, macros
     - 67,072, 9,474, 13
     - 64,817, 9,425, 13
   * - flops, clock gates, buffers
     - 12,907, 163, 5,247
     - 12,592, 167, 5,149
   * - standard-cell area
     - 9,813 um2
     - 9,566 um2
   * - utilization, SLVT share
     - 52.0%, 5.7%
     - 52.3%, 4.9%
   * - core
     - 258.55 x 215.46 um
     - 256.61 x 213.84 um
   * - scan chains
     - 1587 or 1588 flops on clk, 80, 100
     - 1548 or 1549 flops on clk, 81, 100

The floorplan check passed all 16 items on place-7, the chain trace among them. The scan shift simulation passed on place-6 and on its clock-tree databases.
