eco-1: why route-8's ECO stage did not route
============================================

Trials on route-8's databases (commit ``76a874e``), outside the flow, each with the flow's own scripts copied to a scratch folder and 7 threads. They decided the changes of commit ``df24e08``.

Where the ECO stage stopped
---------------------------

A copy of ``flow/eco.tcl`` ran route-8's ECO stage up to its detailed route and wrote the repaired database. The repair was the same as in route-8: 3 slew buffers and 26 hold buffers on 60 touched nets. The detailed route of that database then ran in four ways:

.. list-table::
   :header-rows: 1

   * - Trial
     - Before the route
     - Result
   * - a
     - nothing, as the stage
     - DRT-1231 on ``u_list_manager0.r_link_tail[10]_reg/SE`` at 30% of the first iteration, 2.8 minutes in
   * - b
     - ``pin_access`` run again on the whole block
     - the same DRT-1231 at the same point
   * - c
     - after the DRT-1231 of (a), the wires of the 15 nets on that flop and on the cells that touch it removed
     - the route ran through in 9.0 minutes and left 69 markers
   * - d
     - as (c), with every net on a cell within 2 um of the flop (177 nets)
     - the route ran through in 9.0 minutes and left 69 markers

The flop's net (``net11696``, the scan enable of 34 flops) was not among the touched nets, no cell within 3 um of the flop had moved, and the routed database held a stored access point for its SE pin. The cause inside the router was not found; removing the wires around the named cell is what let the route go on.

The 69 markers
--------------

All 69 markers of (c) name a net that the repair had touched: 30 shorts, 22 end-of-line keep-outs, 6 metal spacings, 6 corner spacings and 5 cut rules. They stayed at 69 from the first iteration to the 64th. 51 of them lie between x = 239 and 244 um and y = 114 and 140 um, around the ``VSS`` strap at x = 239.95 to 240.55 um and the ``VDD`` strap at x = 243.98 to 244.58 um on M5, east of the register file ``u_order_check0.u_last1``. Twelve of the new hold buffers stand there, at x = 239.8 to 245.9 um, most of them on the register file's write inputs. The others are on the nets of the two new slew buffers (``BUFx16f``) and of hold buffers near the ports.

Route-8's whole route from the guides left its 71 markers in the same place, so the crowding there, not the incremental route, kept them.

The hold endpoints
------------------

The routed database with its extraction, read with the parasitics before the SDC as the stage does, has 30 endpoints under the stage's 5 ps hold margin at FF. One is a scan input from a port (-0.99 ps, ``u_order_check1.last_mask[0]_reg/SI``), four are flops, and 25 are write inputs of the order checks' register files (``wdata_in``, ``waddr_in``), at 1.46 to 5.0 ps. Global route had repaired them to its margin of 9 ps, so they lost up to 7.5 ps on extraction, more than the other endpoints.

With ``set_clock_uncertainty -hold 14`` on the register files' eight clock pins, the hold slack of ``u_order_check0.u_last1.u_macro/waddr_in[3]`` read 6.0 ps less, the slack of an unrelated flop did not change, and ``unset_clock_uncertainty -hold`` on the same pins gave the first figure back.

Changes taken
-------------

- The global-route stage repairs hold with 14 ps of hold uncertainty on the register files' clock pins, 6 ps more than the SDC, so that their inputs keep the stage's 5 ps after extraction and the ECO stage has no reason to buffer them.
- The ECO stage answers DRT-1231 by removing the wires around the named cell and routing again, up to four times, before it routes the whole block.

Neither change was run through the flow in these trials.
