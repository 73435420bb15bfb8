hold-1: hold buffers by the paths they delay
============================================

Route-4 carried 6,469 hold buffers in its final database, 9% of its cells. ``scripts/hold_buffers.tcl`` (``make hold-buffers``) counts them by the path that each one delays, walking through buffers to the driving pin and the loads: a shift path ends at a scan input and lies within one leaf when the launching and capturing flops share the net that clocks them; a path from or to a port counts as a port path; every other path counts as functional.

.. list-table::
   :header-rows: 1

   * - Database
     - Shift within a leaf
     - Shift between leaves
     - Functional
     - Ports
     - All
   * - route-4, final
     - 31
     - 1,579
     - 4,190
     - 669
     - 6,469
   * - trial, tree stage (balanced tree, hold margin 8 ps)
     - 0
     - 867
     - 1,599
     - 531
     - 2,997
   * - trial, global route (hold margin 13 ps)
     - 0
     - 1,356
     - 1,969
     - 633
     - 3,958

The trials ran the tree stage and the global-route stage of this release on its placed database, the first one with an earlier version of the gate balancing and of the tree stage's repair (``make -o build/flow/4_place.odb grt``), the second one with the tree stage's repair as released, from the same tree (``flow/cts_repair.tcl`` alone). In route-4 most functional hold buffers followed from the skew: gated registers arrived 16 ps later than ungated ones on average, and the staging registers behind two gates 113 ps later, so every short path into them needed delay.

Where the rest lie
------------------

In the tree stage's trial, 646 of the 2,997 buffers stood behind another hold buffer, so 2,351 paths were delayed. The fast corner's shortest path through the first buffer of each ended at:

.. list-table::
   :header-rows: 1

   * - Path
     - Chains
   * - a register to an SRAM or register-file input
     - 856 (719 at the SRAMs, 137 at the register files)
   * - a register or port to a scan input
     - 606
   * - a port to a register input
     - 453
   * - a register to another register's data input
     - 436

The SRAM models ask for about 50 ps of hold at their inputs. Their inputs kept 60 ps or more of setup slack after the tree stage's repair, against 0 to 13 ps at the register files' inputs. The tree stage therefore clocks the nine SRAMs 35 ps ahead of the registers around them and leaves the four register files balanced.

Of the register-to-register paths, the clock of the capturing register arrived 10 ps or more after that of the launching one on 277 (0 to 10 ps on 489, earlier on 269). The port paths count from the mean clock arrival with no minimum input delay, so every input register that arrives after the mean needs its hold time and the 8 ps uncertainty in buffers.

Margins
-------

The hold margins of the tree stage and the global-route stage were sized from route-4's own shift of hold slack, read on every endpoint under 60 ps at FF from global-route estimates (``6_1_grt.odb`` with ``estimate_parasitics -global_routing``, which reproduced the stage's summary exactly) and from the extraction of the routed block (``6_2_route.spef``, which reproduced the ECO stage's first line):

.. list-table:: Loss of hold slack from global route to extraction, ps (22,242 endpoints)
   :header-rows: 1

   * - Endpoints
     - Corner
     - 50%
     - 90%
     - 99%
     - 99.9%
     - Worst
   * - all
     - FF
     - 0.7
     - 2.8
     - 8.9
     - 14.6
     - 17.1
   * - all
     - SS
     - 1.6
     - 5.8
     - 15.0
     - 29.1
     - 32.2
   * - scan inputs
     - FF
     - 0.7
     - 1.6
     - 4.3
     - 9.3
     - 15.2
   * - other register inputs
     - FF
     - 1.1
     - 3.9
     - 11.0
     - 15.9
     - 17.1
   * - SRAM inputs
     - FF
     - 0.6
     - 4.6
     - 9.6
     - 12.3
     - 17.1
   * - output ports
     - FF
     - 5.8
     - 8.2
     - 10.3
     - 11.5
     - 11.6

The endpoints that repair had left at its 15 ps margin (15 to 20 ps at global route) lost at most 12.8 ps at FF, and no endpoint ended under 0 ps after extraction. From placement estimates to global-route estimates, endpoints at 15 to 20 ps lost at most 5.4 ps. The global-route stage now repairs to 9 ps, the 99th percentile of the loss, and the tree stage to 4 ps; the ECO stage, which repairs on the extraction with a margin of 5 ps, mends the few that end short. A margin above every endpoint's loss (18 ps) would have put 5,474 of route-4's endpoints under repair, against 10 at 15 ps.
