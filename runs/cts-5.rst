cts-5: leaf delays counted by registers
=======================================

The balance delays a leaf of the gate tree when its gates are early on the mean. In route-8's tree (``cts-4``) that mean delayed ``clkbuf_leaf_153_clk``, whose two gates with 16 registers each were late, while its other gates drive fewer registers. Trial: each gate's lateness counted by the registers behind it when the leaf's mean is taken for the delay passes; nothing else changed. Run on route-8's placed database with 4 threads, flow files of ``9e5ec1b`` otherwise, and read with placement estimates at SS by the same script as ``cts-4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-8 tree stage
     - Trial
   * - delay buffers
     - 212
     - 198
   * - gate lateness after balancing
     - -21.9 to +44.3 ps
     - -28.7 to +37.0 ps
   * - registers, earliest to latest
     - 345.3 to 419.9 ps (74.6 ps)
     - 344.2 to 408.2 ps (64.0 ps)
   * - registers at 410 ps or later
     - 47
     - 0

The latest registers are now those of ``_115846__split_2`` and ``_115840_`` (17 loads each) at 407.5 to 408.2 ps, and the earliest two ``link_fifo`` registers behind gates with 2 loads at 344.2 ps, with the 7-load ungated leaf of ``cts-4`` at 345.3 ps. The change is taken for the next layout run. Route-9 ran before it, with the plain mean.
