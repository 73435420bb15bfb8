place-5: placed with scan flops and clock gates
===============================================

place-4 was timed with the plain flops that synthesis maps to (DFFHQNx1) and with the inferred clock gates' test enables tied low. This run adds ``flow/scan_swap.tcl`` to the floorplan stage, right after the synthesized netlist is read, so that the core is sized with the scan flops in.

``swapMaster`` refuses the swap, because SDFH has more pins than DFFHQN:

::

   ODB-0045 Failed(termSize) to swap

The script therefore records each flop's D, CLK and QN nets, removes the flop and creates it again under the same name with its SDFH twin of the same drive and Vt. SE goes to the ``scan_en`` net, and SI to the flop's own QN until the chains are stitched after placement. The 160 inferred clock gates get ``scan_en`` as test enable instead of the tie-low.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - DFFHQNx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_L
     - 12,882
   * - synchronizer flops left plain (no chain may start or end on them)
     - 11
   * - reset synchronizer flops (DFFASRHQNx1, no scan twin)
     - 14
   * - clock gates moved to ``scan_en``
     - 160, and 3 already on it from the RTL

.. list-table::
   :header-rows: 1

   * - Figure
     - place-4, plain flops
     - place-5, scan flops
   * - setup, slow corner
     - WNS -5.1 ps, TNS -16.3 ps, 7 endpoints
     - WNS -5.0 ps, TNS -5.7 ps, 2 endpoints
   * - hold, fast corner (not repaired)
     - -14.2 ps
     - -10.6 ps
   * - cells, taps
     - 66,365, 9,360
     - 67,069, 9,474
   * - buffers
     - 4,370
     - 5,234
   * - standard-cell area
     - 8,789 um2
     - 9,813 um2
   * - utilization
     - 52.0%
     - 52.0%
   * - die
     - 264.82 x 222.48 um
     - 269.35 x 226.26 um
   * - core
     - 254.02 x 211.68 um
     - 258.55 x 215.46 um
   * - SLVT share
     - 5.9%
     - 5.7%
   * - run time (floorplan, grid, placement)
     - 24 min on 8 threads
     - 21.8 min on 6 threads

The scan flop's setup time at D is about 14 ps longer than the plain flop's (37.1 against 22.7 ps), and placement made it back. The worst path is still ``scan_valid_reg`` to ``u_list_manager0.unreserved[11]_reg`` (-5.0 ps), then ``unreserved[12]`` (-0.7 ps). The register counters are now within 1 to 2.5 ps. Placement built a buffer tree for the 13,045 loads of ``scan_en``, whose worst SE setup slack is 60.4 ps at the slow corner, thin enough to watch after the clock tree. The SI placeholders have at least 732 ps of setup and 14.9 ps of hold slack.

The worst hold misses are into the B half of bank 0's element store (``u_list_manager0.x_address_b``), left to repair after the clock tree.

``signoff run --early`` on this database passed lock, taps, sdc, constrained and exceptions, with 54,412 timed endpoints, and the floorplan check passed its 15 items with the chains reported as not stitched.

Not checked: shift-mode timing after placement, hold repair, the clock tree and routing. ``SDF*`` stays in the synthesis don't-use list, which also keeps the placement repair from resizing the scan flops.
