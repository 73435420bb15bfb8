route-15: the flow of route-14 on a new machine, standard-cell power 13.01 mW
==============================================================================

``make -j3 signoff NUM_CORES=8 RECORD=--record`` in a clean clone of commit ``9f82e9e`` with an empty build folder, in one start of 4 hours 44 minutes (15:46 to 20:30). RTL, constraints and flow are those of route-14. The testbench differs only in ``test=core_reset``, which now checks that a core reset clears the staged TIME_NS_HI.

The run read the same global-route slack as route-14 (-12.5 ps, TNS -26.1 ps) and left 1 marker after the detailed route, but the ECO stage's first pass found 31 early ``clk`` register groups against route-14's 23, and the passes added 74, 26 and 9 cells against 47, 32 and 5. The machine was replaced between the two runs (Debian 13.6 with the installed OpenROAD, 15 cores), and the detailed route and its extraction did not repeat. The cause has not been traced further. Each stage also took about twice as long as in route-14.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-14
     - Route-15
   * - ECO stage
     - 23, 17 and 5 groups held back, 47, 32 and 5 cells added; 0 markers after each
     - 31, 20 and 6 groups held back, 74, 26 and 9 cells added; 0 markers after each, in 15.6, 19.2 and 18.3 min
   * - sign-off
     - SIGNOFF OPEN, 27 passed, open: ir
     - SIGNOFF OPEN, 27 passed, open: ir
   * - setup at SS, hold at FF
     - +10.8 ps, +4.2 ps
     - +10.2 ps, +4.1 ps (hold +9.3 ps at TT, +12.0 ps at SS)
   * - slew at SS
     - 277 ps
     - 283 ps at ``u_lane1.due_fifo[5][34]_reg/SE``
   * - ``clk`` skew, sign-off, every clock pin
     - 69.5 ps
     - 70.0 ps
   * - port register skew of ``clk`` at SS
     - 29.1 ps
     - 29.6 ps at ``enq_ready_reg``
   * - static drop at the strap ends
     - ``VDD`` 3.53% (24.7 mV), ``VSS`` 3.11% (21.8 mV)
     - ``VDD`` 3.53% (24.7 mV) at ``clkbuf_5_30__f_clk_regs``, ``VSS`` 3.11% (21.7 mV) at ``clkbuf_2_3_0_clk_regs``
   * - power on ``test=workload``
     - 41.55 mW
     - 41.56 mW
   * - ``make clock-report``, ``clk`` at SS
     - 51.3 ps, passed
     - 52.9 ps over 12,570 registers (309.9 to 362.8 ps), passed; 46.3 ps at FF
   * - ``make hold-buffers``
     - 2,411, passed
     - 2,423, passed
   * - ``make power-split``
     - 13.00 mW, passed
     - 13.01 mW against 13.0 mW, failed
   * - ``make clock-rule``
     - 0 misses on 56 nets
     - 0 misses on 56 nets
   * - placed cells, cell area
     - 71,421, 10,464.6 um2
     - 71,446, 10,466.6 um2

The sign-off's gate-level runs passed on the synthesized and the final netlist, from three random starts and from all ones, in every bench run, ``test=registers,core_reset,resets,disable_offers`` among them. Bench, coverage (lines 99.8%, branches 99.2%) and mutants (90% and 85%) passed.

The standard-cell power failed its target by 0.01 mW: tree buffers 5.08 mW, registers 5.43 mW, clock gates 0.63 mW, hold buffers 0.05 mW and other logic 1.81 mW. Route-14 had less than 1 uW to spare, and the 25 more cells that this run's ECO stage added took it over. ``make signoff`` did not fail on it, because the recipe of ``power-split`` pipes the script into ``tee`` and takes the exit status of ``tee``. The miss stands in ``signoff/pending``.

The other own checks passed, each with its bad input refused: the views (worst model against block -1.1 ps at SS and -0.9 ps at FF), scan shift of all ten chains, the floorplan and chain check, grid shares (M5 17.7%, M6 17.2%, M7 18.3%), SLVT 5.8% of cells, the layer removal, the four-state check, the spares (552 gates in 46 groups), the ECO marker test, and the clock report's fast-corner run and its case at a limit of 1 ps.
