route-13: the reviewed tree balance and the ECO stage's clock hold-back, SIGNOFF OPEN on the drop, clock report 61.0 ps
======================================================================================================================

``make -j3 signoff NUM_CORES=8 RECORD=--record`` in a clean clone of commit ``92bd330`` with an empty build folder, in one start of 2 hours 23 minutes (18:30 to 20:53). RTL and grid are route-11's. The tree balance measures its delay buffers once placed and reviews the leaf delays (trial e of cts-7), and the ECO stage's two passes hold back the early ``clk`` register groups on the extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-11
     - Route-13
   * - tree stage
     - 278 delay buffers, 1,789 hold buffers
     - 271 delay buffers, 1,820 hold buffers; ``clk`` registers 355.1 to 404.9 ps with placement estimates (49.8 ps)
   * - global route at SS
     - -1.2 ps / -1.7 ps
     - -12.5 ps / -26.1 ps
   * - detailed route
     - 0 markers, 27.9 min
     - 1 marker, 30.0 min, 26.3 GB peak
   * - ``clk`` registers on the detailed route's extraction
     - not read (route-12: 69.6 ps)
     - 308.5 to 362.5 ps (54.0 ps)
   * - ECO stage, first pass
     - whole route after DRT-1231 and 158 live markers
     - 23 register groups held back, 47 cells added; incremental route 0 markers in 7.6 min, no DRT-1231; setup +8.2 ps, hold +2.8 ps at FF
   * - ECO stage, second pass
     - 0 markers
     - 17 groups held back, 32 cells added; 0 markers in 7.2 min; setup +6.5 ps, hold +4.8 ps at FF
   * - sign-off
     - SIGNOFF OPEN, 27 passed, open: ir
     - SIGNOFF OPEN, 27 passed, open: ir
   * - setup at SS, hold at FF
     - +19.2 ps, +4.2 ps
     - +10.8 ps (``u_order_check1.u_last0.u_macro/rdata_out[37]`` to ``u_order_check1.u_last1.u_macro/waddr_in[6]``), +4.7 ps
   * - slew at SS
     - worst 297.4 ps
     - worst 277 ps at ``_097666_/A``, none over 320 ps
   * - ``clk`` skew, sign-off, every clock pin
     - 75.2 ps
     - 69.5 ps
   * - port register skew of ``clk`` at SS
     - 29.6 ps
     - 29.1 ps at ``enq_ready_reg``
   * - static drop at the strap ends
     - ``VDD`` 3.53% (24.7 mV), ``VSS`` 3.08% (21.6 mV)
     - ``VDD`` 3.53% (24.7 mV), ``VSS`` 3.11% (21.8 mV)
   * - power on ``test=workload``
     - 41.52 mW
     - 41.55 mW
   * - throughput, ``test=workload``
     - 326.5 Mpps paced, 612.4 Mpps due
     - 326.5 Mpps paced, 612.4 Mpps due
   * - ``make clock-report``
     - 72.2 ps, failed
     - 61.0 ps over 12,570 registers (301.4 to 362.5 ps), failed
   * - ``make hold-buffers``
     - 2,432, passed
     - 2,411, passed
   * - ``make power-split``
     - 12.97 mW, passed
     - 12.99 mW, passed (tree buffers 5.07, clock gates 0.63, registers 5.43, hold buffers 0.05, other logic 1.82 mW)
   * - ``make clock-rule``
     - passed, 0 misses on 56 nets
     - passed, 0 misses on 56 nets, 5.3 min

The other own checks passed: views and their bad inputs, scan shift of all ten chains, grid shares (M5 17.7%, M6 17.2%, M7 18.3%), SLVT 5.8% of cells, the layer removal, the floorplan and chain check, the four-state check and the spares. Bench, coverage (lines 99.8%, branches 99.2%) and mutants (90% and 85%) passed in the sign-off. Because ``make clock-report`` stopped at its slow-corner run, its fast-corner report and its bad-input case (the same run with a limit of 1 ps) did not run in route-13.

The reviewed tree took 15.6 ps off the routed spread of route-12 before the ECO stage (54.0 ps against 69.6 ps). The ECO stage's first pass then held back 23 groups, and the spread at its extraction read 61.7 ps: the hold-backs took gate clock pins off their leaves, and the remaining gates on those leaves came earlier. The second pass held back 17 more and left 61.0 ps, with the earliest registers (``u_list_manager0.recycle[1]``, 301.4 ps, behind ``_115717_``) on a leaf whose other gates it had held back. The standard-cell power rose by 0.02 mW from route-11 and is 0.01 mW under its target.

Trial eco-3: a third pass
-------------------------

The ECO stage script of ``92bd330`` was run once more on route-13's written ECO database and its extraction (``ECO_FROM=6_3_eco``, 4 threads, in a folder of its own). It held back 5 groups, added 5 cells, routed them with 0 markers in 15.4 min, and read setup +6.5 ps at SS and hold +4.4 ps at FF on its extraction. The ``clk`` registers then spread over 311.1 to 362.5 ps (51.3 ps) at SS, read by the clock arrival script of cts-7, which gave the same 61.0 ps as ``make clock-report`` on route-13's final database.

Commit ``5220bea`` makes that third pass part of the ECO stage. Route-13's build was then restarted from its second pass's output, renamed to the third pass's input, and the pass stopped at once: the second pass had been named ``6_3_eco`` in route-13, its buffers ``clkbuf_window_6_3_eco_1`` to ``_17`` stood in the database, and the third pass took the same names. Commit ``71f5d8a`` has the pass take the next free name. No layout run has the three passes yet, so the power-split, hold-buffer and sign-off figures of a three-pass run are not known; the five added buffers are about 5 uW against a margin of 10 uW.
