route-11: the register window of cts-6 in layout, SIGNOFF OPEN on the drop only
=================================================================================

``make -j3 signoff NUM_CORES=8 RECORD=--record`` in a clean clone of commit ``fe87e9e`` with an empty build folder. Its detailed route was killed for lack of memory (the kernel's OOM killer, 25 GB resident) while route-10's ECO stage routed the whole block beside it, and the same ``make`` was started again on the same build at 11:51; the stages before the detailed route were kept. It ended at 14:40. RTL and flow are route-10's but for the tree balance, which holds the earliest registers back into a 50 ps window of the latest (cts-6).

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-10
     - Route-11
   * - tree stage
     - 198 delay buffers, 1,943 hold buffers
     - 278 delay buffers, 1,789 hold buffers
   * - global route at SS
     - -9.2 ps / -28.9 ps
     - -1.2 ps / -1.7 ps
   * - detailed route
     - 1 marker
     - 0 markers, 27.9 min, 29.3 GB
   * - ECO stage
     - whole route in the first pass, 0 markers after the second
     - first pass: 42 cells added; DRT-1231 twice, cleared; 158 live markers after the incremental route, whole route 0 markers in 24.6 min; second pass 0 markers; flow extraction setup +16.2 ps, hold +4.0 ps
   * - sign-off
     - SIGNOFF OPEN, 27 passed, open: ir
     - SIGNOFF OPEN, 27 passed, open: ir
   * - setup at SS, hold at FF
     - +16.4 ps, +4.6 ps
     - +19.2 ps (``rel1_ready`` to ``u_lane1.popped[5]_reg/D``), +4.2 ps
   * - slew at SS
     - worst 283.7 ps
     - worst 297.4 ps at ``_094252_/C``, none over 320 ps
   * - ``clk`` skew, sign-off, every clock pin
     - 75.4 ps
     - 75.2 ps
   * - port register skew of ``clk`` at SS
     - 28.6 ps
     - 29.6 ps
   * - static drop at the strap ends
     - ``VDD`` 3.53%, ``VSS`` 3.06%
     - ``VDD`` 3.53% (24.7 mV), ``VSS`` 3.08% (21.6 mV)
   * - power on ``test=workload``
     - 41.44 mW
     - 41.52 mW
   * - ``make clock-report``
     - 76.6 ps, failed
     - 72.2 ps over 12,571 registers (302.7 to 375.0 ps), failed
   * - ``make hold-buffers``
     - 2,513, failed
     - 2,432, passed
   * - ``make power-split``
     - 12.89 mW
     - 12.97 mW, passed
   * - ``make clock-rule``
     - passed
     - passed, 0 misses on 56 nets

The window took 4.4 ps off the routed spread and cut the hold buffers by 81, but the routed spread still misses 60 ps: the placement estimate of cts-6 read 58.3 ps. The other own checks passed as in route-10. The clock skew stays in ``signoff/pending``; the hold buffer row is dropped.
