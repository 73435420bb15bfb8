synth-1: first synthesis of the full RTL
========================================

The first synthesis of the complete RTL, with ``STAGE_DEPTH`` at its planned 16, mapped to the slow corner with LVT, RVT and SLVT cells, flops with a scan twin and inferred clock gates.

::

   68768 cells (13 macros), 27668 um2
   13603 flops, 179 ICGx1_ASAP7_75t_R, SLVT 8.3 %

The plan counted about 50,000 cells of 6,700 um2. The block has 68,755 standard cells of 8,783 um2, 37% more, and 13,603 flops, of which the wheel bitmaps, queues, staging buffers, order-check pipeline and counters take most. ``STAGE_DEPTH`` is accepted from 8 to 24, and 8 comes nearest the planned size, so the depth was set to 8. Each lane then absorbs 8 cycles of back-pressure. The later synthesis with depth 8 and the bench fixes counted 67,489 cells of 8,551 um2, still 35% over the plan. No function was cut and nothing was added to reach the size, so the difference stands, and the floorplan follows the measured area.

Not checked in this run: timing, which synthesis estimates without wires.
