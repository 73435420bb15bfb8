cts-7: leaf delays measured where they are placed, and the routed spread
========================================================================

Route-11 read 72.2 ps of ``clk`` skew at SS over its registers against the block's 60 ps, where the placement estimate of its tree had read 58.3 ps. Route-12 repeated route-11's flow on a new machine from a clean clone. Its tree stage gave the same estimate (349.9 to 408.2 ps, 58.2 ps, 278 delay buffers), so the stage repeats at a fixed thread count. Its databases served the trials below.

Where the latest registers come from
------------------------------------

The latest registers of route-12's tree sit behind gates whose leaf buffer was delayed by the leaf passes. Measured once placed, a ``BUFx2`` in front of a leaf adds 19 to 41 ps at SS (mean 27.3 ps over 1,136 gate paths), while a leaf was delayed whenever the register-weighted lateness of its gates was under -8 ps. So a leaf at -10 ps could end at +20 ps. In 32 of the 145 delayed leaves the weighted lateness ended further from zero than it started. The two earliest registers (``link_fifo[2][78]`` and ``link_fifo[3][78]``, 349.9 ps) sat behind window buffers that read less delay before legalization moved them.

Trials
------

Each trial ran the tree stage (``flow/cts.tcl``) on route-12's placed database with 4 threads and read the arrivals with placement estimates at SS, the registers clocked early on purpose apart, as ``make clock-report`` counts them.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the tree balance
     - Registers, earliest to latest
     - Delay buffers standing
   * - route-12
     - none (commit ``fe87e9e``)
     - 349.9 to 408.2 ps (58.2 ps)
     - 278
   * - a
     - a leaf delay that leaves its leaf's weighted lateness further from zero is taken out again at once
     - 352.5 to 407.2 ps (54.7 ps)
     - 251
   * - b
     - a, with each pass's buffers legalized before they are measured, and a window buffer taken out where its group would become the latest
     - 348.6 to 407.2 ps (58.7 ps)
     - not counted
   * - c
     - b with a window of 42 ps in place of 50 ps
     - 360.1 to 407.2 ps (47.1 ps)
     - 683
   * - d
     - b, with the taps and the shift buffer also legalized before they are measured
     - 348.6 to 407.2 ps (58.7 ps)
     - not counted
   * - e
     - d, and after three window passes every standing leaf delay that now leaves its leaf later than it would be early without it is taken out (26, then 2), before three more window passes
     - 355.1 to 404.9 ps (49.8 ps)
     - 271

In (b) and (d) the latest registers, behind the gates ``_115757_`` and ``_115762_`` (10 registers each), kept a leaf delay of 35.3 ps that had been right when it was added; at the end of the balance their leaf read +30.7 ps with it and +16.6 ps without it. The review of (e) takes such delays out. Trial (c) shows what a narrower window costs: 412 more delay buffers, about 0.45 mW at the scale of cts-6.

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
   * - route-12
     - 1
     - 127
     - 3,251
     - 4,294
     - 2,999
     - 1,451
     - 448
   * - a
     - 0
     - 382
     - 3,532
     - 4,292
     - 2,934
     - 1,198
     - 233
   * - e
     - 0
     - 277
     - 3,679
     - 4,986
     - 2,924
     - 649
     - 56

Trial (e) is taken in commit ``92bd330``.

Routed against estimated
------------------------

On route-12's detailed route (``6_2_route.odb`` with its extracted SPEF), the same registers span 302.8 to 372.4 ps (69.6 ps), against 59.8 ps with placement estimates on the same database. Each register came 26.9 to 58.0 ps earlier than estimated, with a standard deviation of 4.6 ps, and the spread grew at both ends: the earliest are behind small gates with long wires, and the latest (``due_fifo`` behind ``_115757_``, ``_115758_`` and ``_115762_``) stand 7 ps above the rest.

Two ways of estimating more closely were read against the extraction and dropped:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Spread
     - Routed minus estimate
   * - placement, clock wire as M5
     - 59.8 ps
     - -42.4 ps mean, 4.6 ps deviation
   * - placement, clock wire R x 1.0, C x 0.7
     - 55.6 ps
     - -6.1 ps mean, 4.1 ps deviation
   * - placement, clock wire R x 0.7, C x 0.7
     - 50.8 ps
     - +7.4 ps mean, 5.1 ps deviation
   * - placement, clock wire R x 0.5, C x 0.8
     - 49.1 ps
     - +5.4 ps mean, 5.7 ps deviation
   * - global route (``6_1_grt``)
     - 100.0 ps
     - +43.1 ps mean, 16.1 ps deviation

No scaling of the clock wire's resistance and capacitance brings the deviation under 4 ps, so the difference lies in each net's routing, not in the wire's unit values. The ECO stage therefore holds back the early register groups once more on the extraction (commit ``92bd330``): every group of a gate or of a register-only leaf whose first register is more than 50 ps before the latest, and whose last is more than 40 ps before it, gets a ``BUFx2`` ahead of the stage's repairs. On route-12's detailed route that would be 141 of 1,571 groups, because of its 7 ps tail; on a tree like trial (e) fewer are expected. A session that inserted them on route-12's route without routing them could not judge the result, since the new nets had no parasitics: the spread then read 68.7 ps, and 61.1 ps after three such rounds of 141, 133 and 100 buffers. Route-13 runs the stage as committed.
