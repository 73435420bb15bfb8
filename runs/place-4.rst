place-4: trial netlist placed
=============================

The trial netlist of the current RTL, with register names kept through synthesis so that timing reports and the crossing entries name registers, placed with 8 threads in 22 minutes (global placement about 20).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die, core
     - 264.82 x 222.48 um, 254.02 x 211.68 um (aspect 1.200)
   * - bands, west to east
     - 52.4, 64.7, 37.4, 64.7, 34.9 um
   * - cells, taps, macros
     - 66,365, 9,360, 13
   * - flops, clock gates, buffers
     - 12,907, 163, 4,370
   * - standard-cell area
     - 8,789 um2
   * - utilization
     - 52.0%
   * - SLVT share
     - 5.9%
   * - setup, slow corner
     - WNS -5.1 ps, TNS -16.3 ps, 7 endpoints
   * - hold, fast corner
     - WNS -14.2 ps, not repaired before the clock tree
   * - slew, capacitance, fanout
     - no violations
   * - global route trial
     - no overflow, 12.3% usage, 570 mm of wire

The worst paths start at the classifier's rescan valid register and end in a list manager's free-record bookkeeping:

::

   Startpoint: scan_valid_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_list_manager0.unreserved[11]_reg
   ... about 35 levels of logic, 1,186 ps
   other misses: u_list_manager1.free_length[2,5,6], u_list_manager0.unreserved[10,12], u_list_manager1.r_direct

Within 10 ps of failing are the list managers' ``never_used``, ``promised`` and ``r_time``, the cascade's ``min_remainder`` and the order check's write mask. The list-walk loop, from macro A's read data to the address pins of both macros, arrives at 459 ps with 240 ps of SRAM clock-to-output after the 10% derate, a slack of 695 ps (an estimate, since the SRAM view is typical only). ``rel0_valid`` has 150 ps and the ``relN_ready`` inputs 33 ps of slack.

``signoff run --early`` on this database passed lock, taps, sdc, constrained and exceptions (26 exceptions, each commented and matching paths), and the floorplan check passed its 15 items, with the scan chains reported as not yet stitched.

A trial with one timing-driven reweighting of global placement instead of two saved 5 minutes but ended at WNS -12.2 ps and TNS -127 ps, so two were kept.

Not checked here: hold repair, the clock tree, routing and the static drop. A rough drop estimate of the project's own in OpenROAD, with the supply fed only at the north and south ends of the M7 straps, 57 mW of Liberty macro power and 10% activity on the logic, read about 6.5% at the east register files against the 3% limit, and 2.1% with feeds along the whole straps. M5 and M7 straps already take about 19% of their tracks. The drop is judged at sign-off on the routed block, and this estimate is not a sign-off figure.
