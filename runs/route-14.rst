route-14: three ECO passes, SIGNOFF OPEN on the drop, every own check passing
==============================================================================

``make -j3 signoff NUM_CORES=8 RECORD=--record`` in a clean clone of commit ``b3cce52`` with an empty build folder, in one start of 2 hours 30 minutes (22:01 to 00:31). RTL, grid, tree stage and the first two ECO passes are route-13's. The ECO stage runs a third pass that holds back the ``clk`` register groups that the second pass left early, and a hold-back buffer takes the next free instance name.

The run repeated route-13 exactly up to the end of the second ECO pass: the same global-route slack (-12.5 ps, TNS -26.1 ps), 1 marker after the detailed route, 23 and 17 groups held back, and the same slack after each pass. The third pass held back 5 groups, added 5 cells, and routed them with 0 markers in 7.1 min.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-13
     - Route-14
   * - ECO stage
     - two passes: 23 and 17 groups held back, 47 and 32 cells added
     - three passes: 23, 17 and 5 groups held back, 47, 32 and 5 cells added; 0 markers after each, in 8.5, 7.7 and 7.1 min, no DRT-1231
   * - sign-off
     - SIGNOFF OPEN, 27 passed, open: ir
     - SIGNOFF OPEN, 27 passed, open: ir
   * - setup at SS, hold at FF
     - +10.8 ps, +4.7 ps
     - +10.8 ps, +4.2 ps (hold +9.7 ps at TT, +10.7 ps at SS)
   * - slew at SS
     - worst 277 ps at ``_097666_/A``
     - the same
   * - ``clk`` skew, sign-off, every clock pin
     - 69.5 ps
     - 69.5 ps
   * - port register skew of ``clk`` at SS
     - 29.1 ps
     - 29.1 ps
   * - static drop at the strap ends
     - ``VDD`` 3.53% (24.7 mV), ``VSS`` 3.11% (21.8 mV)
     - ``VDD`` 3.53% (24.7 mV) at ``clkbuf_5_30__f_clk_regs``, ``VSS`` 3.11% (21.8 mV) at ``clkbuf_2_3_0_clk_regs``
   * - power on ``test=workload``
     - 41.55 mW
     - 41.55 mW, 28.55 mW of it in the macros
   * - ``make clock-report``, ``clk`` at SS
     - 61.0 ps (301.4 to 362.5 ps), failed
     - 51.3 ps over 12,570 registers (311.1 to 362.5 ps), passed; 45.6 ps at FF
   * - ``make hold-buffers``
     - 2,411, passed
     - 2,411, passed
   * - ``make power-split``
     - 12.99 mW, passed
     - 13.00 mW, passed; the script passes it at a limit of 13.000 mW and fails it at 12.999 mW
   * - ``make clock-rule``
     - 0 misses on 56 nets
     - 0 misses on 56 nets
   * - placed cells, cell area
     - 71,416, 10,464.2 um2
     - 71,421, 10,464.6 um2

The other own checks passed, each with its bad input refused: the views (worst model against block -1.1 ps at SS and -0.9 ps at FF), scan shift of all ten chains, the floorplan and chain check, grid shares (M5 17.7%, M6 17.2%, M7 18.3%), SLVT 5.8% of cells, the layer removal, the four-state check, the spares (552 gates and 46 ties), the ECO marker test, and the clock report's fast-corner run and its case at a limit of 1 ps. Bench, coverage (lines 99.8%, branches 99.2%) and mutants (90% and 85%) passed in the sign-off, with 326.5 Mpps paced and 612.4 Mpps due on ``test=workload``.

The third pass gave the figure of trial eco-3 on route-13's database (51.3 ps), at 8 threads in place of 4. It took the earliest registers from 301.4 ps to 311.1 ps and left the latest at 362.5 ps. Five early registers are held apart on purpose (286.2 to 338.1 ps), and the SRAM clock pins stand 28.3 to 63.4 ps ahead of the registers around them and the register files 9.7 ps ahead to 28.0 ps behind, as in route-13.

The five added buffers cost the hold slack at FF 0.5 ps and brought the standard-cell power to its target with less than 1 uW to spare. Any later change that adds clock or logic power must recover it first. The static drop stays open in ``signoff/pending``, and so does the port register skew of 29.1 ps against the block's target of 20 ps, which the sign-off's limit of 62 ps passes.
