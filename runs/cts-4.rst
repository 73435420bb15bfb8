cts-4: sizing the gates that the balance leaves late
====================================================

Route-8's tree stage with placement estimates at SS spread the ``clk`` registers from 345.3 to 419.9 ps (74.6 ps). The latest 47 registers are those of ``_115815__split_2`` and ``_115815__split_3``, two ``ICGx3`` gates with 16 registers each on leaf ``clkbuf_leaf_153_clk``:

::

   clkbuf_4_8_0_clk       A      235.9 ps
   clkbuf_delay_65        A      286.9 ps   delay buffer in front of the leaf
   clkbuf_leaf_153_clk    A      317.1 ps
   _115815__split_3       CLK    370.2 ps
   held1_entry[47]_reg    CLK    418.7 ps

The balance delays a leaf by the mean lateness of its gates, and the other gates of this leaf drive fewer registers, so the leaf took a delay buffer that left these two gates 43 to 44 ps late. The six earliest registers (345.3 ps) are ungated, on a leaf with 7 loads.

Trial: after the delay passes, each gate still late or early by more than 8 ps sized within its Vt, ``ICGx1`` to ``ICGx5``, to the size nearest zero lateness. Run on route-8's placed database with 2 threads, flow files of ``6c53f66`` otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-8 tree stage
     - Trial
   * - gates sized
     -
     - 285
   * - gate lateness after balancing
     - -21.9 to +44.3 ps
     - -64.6 to +31.7 ps
   * - registers, earliest to latest
     - 345.3 to 419.9 ps (74.6 ps)
     - 345.3 to 417.5 ps (72.2 ps)

The two late gates went to ``ICGx4`` and their registers arrived only 2.2 ps earlier, and two staging gates of lane 1 came out 59 and 65 ps early. The change was not taken. The spread stays open; a leaf delay that follows the latest of its gates, not their mean, and the lone early leaf are the next things to try.
