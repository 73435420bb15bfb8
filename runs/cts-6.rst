cts-6: the earliest registers held back into a window of the latest
====================================================================

Route-9's clock report read 70.4 ps of ``clk`` skew at SS over its registers, against the block's 60 ps. Its extremes were six ungated registers on the 7-load leaf ``clkbuf_leaf_65_clk_regs`` at 308.5 ps and the registers of the 17-load gates ``_115815__split_2`` and ``_115815__split_3`` at 378.0 to 378.9 ps, with 87 registers at 370 ps or later. The tree balance of cts-5, taken since, evens the gates out on the mean of the ungated registers, so both ends stay: in cts-5 the earliest registers sit behind 2-load gates that share a leaf with later ones, and on ungated leaves that no pass delays, and the latest behind 17-load gates that no pass can make earlier.

Three trials of the tree stage on route-8's placed database (the same placement as route-9's), 4 threads, flow files of ``cd49b9b`` otherwise, each read with placement estimates at SS by the clock arrival script of cts-4. Power is ``make clock-load``'s, at the slow corner with the flow's default activity, good only to compare these trials.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change after the leaf passes of cts-5
     - Registers, earliest to latest
     - Delay buffers
     - Tree buffer power
   * - cts-5
     - none
     - 344.2 to 408.2 ps (64.0 ps)
     - 198
     - 4.093 mW
   * - a
     - in each of the four delay passes, every gate and ungated leaf more than 12 ps ahead of the ungated mean gets a delay buffer
     - 359.3 to 408.3 ps (49.0 ps)
     - 487
     - 4.360 mW
   * - b
     - as a, with the mean held at its value before the passes
     - not read
     - 463
     -
   * - c
     - in three passes after the leaf passes, a delay buffer in front of each gate or ungated leaf whose first register is more than 50 ps ahead of the latest register and whose last register is more than 15 ps ahead of it
     - 349.9 to 408.2 ps (58.3 ps)
     - 278
     - 4.167 mW

Registers by arrival, in 10 ps bins:

.. list-table::
   :header-rows: 1

   * - Trial
     - 340
     - 350
     - 360
     - 370
     - 380
     - 390
     - 400
   * - cts-5
     - 12
     - 233
     - 3,155
     - 4,268
     - 3,004
     - 1,451
     - 448
   * - c
     - 1
     - 127
     - 3,251
     - 4,294
     - 2,999
     - 1,451
     - 448

In (a) each delayed gate left its leaf's mean, and the passes went on delaying 128, 93 and 39 more after the first 226; holding the mean (b) changed little. The 289 extra buffers cost 0.27 mW in the trial, about 0.32 mW at the sign-off's scale, where route-9's standard cells drew 12.92 mW against 13.0 mW. Trial (c) delays only the early end, at 0.074 mW. Its two earliest registers (``link_fifo[2][78]`` and ``link_fifo[3][78]``, behind 2-load gates with one delay buffer each) stayed at 349.9 and 350.2 ps, after legalization had moved their buffers; without them the registers span 51.0 ps.

Trial (c) is taken in commit ``fe87e9e``. The latest registers, behind 17-load gates, are unchanged by it; route-9's routed spread was 4.2 ps less than its placement estimate.
