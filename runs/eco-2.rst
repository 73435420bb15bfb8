eco-2: a second ECO pass on route-9's final routing, and the clock-rule check past DRT-1231
==========================================================================================

Two trials on route-9's databases (commit ``9e5b17d``), outside the flow, with the flow's own scripts of that commit and of ``0cdd163``. They decided the two-pass ECO stage and the retry of the clock-rule check in commit ``0cdd163``.

Second ECO pass
---------------

Route-9's ECO stage repaired before its whole route, and the whole route then moved every wire. Its written database (``6_3_eco.odb``) read, by the flow's extraction:

::

   slow   setup WNS    -6.7 ps  TNS     -27.6 ps  hold WNS    12.3 ps
   fast   setup WNS   179.8 ps  TNS       0.0 ps  hold WNS     3.8 ps

and the sign-off found four slew misses at SS, 335 to 345 ps against 320 ps. The trial copied that database and its SPEF into a scratch build as ``6_2_route`` with an empty marker report, and ran ``flow/eco.tcl`` of ``9e5b17d`` on it with 8 threads, as the second pass of ``0cdd163`` does.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``repair_design -slew_margin 10``
     - 3 slew misses found, 3 buffers
   * - ``repair_timing -setup``, Vt swaps and upsizing
     - 24 endpoints, 18 cells resized (12 up, 6 Vt), WNS +0.5 ps with global-route estimates
   * - ``repair_timing -hold``
     - 2 endpoints, 2 hold buffers
   * - incremental detailed route of 41 nets
     - DRT-1231 on ``u_lane0.due_fifo[3][57]_reg/SE``, the wires of 16 nets around it removed, then 0 markers in 8.4 min
   * - after extraction
     - setup +2.2 ps at SS, hold +5.1 ps at FF, no slew or capacitance miss (worst slew 279.1 ps against 320 ps at ``_115795_/ENA``)

So a repair on the extraction of the final routing, with an incremental route, closes what the whole route left. The stage now runs ``flow/eco.tcl`` twice, each pass in a session of its own, since the extraction drops the router's patches from the database in memory. The second pass copies its input where nothing misses a margin or a limit.

Clock-rule check
----------------

``make clock-rule`` on route-9's final database stopped with DRT-1231 on ``u_lane0.due_fifo[3][57]_reg/SE`` before the router's first pass, with the stored access points (``-no_pin_access``). With the check of ``0cdd163``, 4 threads:

::

   check_clock_rule: 56 nets carry the rules CLOCK_TREE
   [ERROR DRT-1231] Pin u_lane0.due_fifo\[3\]\[57\]_reg/SE does not have access point
   check_clock_rule: DRT-1231 on u_lane0.due_fifo\[3\]\[57\]_reg/SE, the wires of 16 nets on its cell and the cells touching it removed
   check_clock_rule: 16 nets routed again after DRT-1231: _009301_ _009377_ ...
   check_clock_rule: 38 markers between nets without a non-default rule, listed in clock_rule.rpt
   check_clock_rule: PASS 0 misses of the clock rule on 56 nets

None of the 16 nets carries a rule, and the check stops without a verdict if one does. Markers at those 16 nets judge their new wires, not route-9's. The same pin stopped the second ECO pass's route above, so the error follows the routed database and not one session; its cause inside the router is still not known.

Not checked
-----------

Neither trial ran inside the flow, and the trial database was not signed off.
