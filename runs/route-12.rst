route-12: route-11's flow again, stopped in the ECO stage
=========================================================

``make -j3 signoff NUM_CORES=8 RECORD=--record`` in a clean clone of commit ``0e3176b`` (the flow of ``fe87e9e``, as route-11) with an empty build folder, on a new machine, to give the trials of cts-7 their databases and to read the routed clock arrivals of this flow. It was stopped during the ECO stage's second pass, which was routing the whole block again, so that its memory would not meet route-13's detailed route. It has no sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-11
     - Route-12
   * - tree stage, ``clk`` registers with placement estimates at SS
     - 58.3 ps (cts-6)
     - 58.2 ps (349.9 to 408.2 ps), 278 delay buffers
   * - global route at SS
     - -1.2 ps / -1.7 ps
     - -1.2 ps / -1.7 ps
   * - detailed route
     - 0 markers, 27.9 min
     - 0 markers, 26.6 min, 24.6 GB peak
   * - ``clk`` registers on the detailed route's extraction
     - not read
     - 69.6 ps (302.8 to 372.4 ps)
   * - ECO stage, first pass
     - DRT-1231 twice, whole route, 0 markers after the second pass
     - 46 cells added, DRT-1231 on ``u_list_manager0.r_link_tail[10]_reg/SE`` cleared, 58 live markers after the incremental route, whole route 1 marker in 40.0 min, 0 live after a second round; setup +4.9 ps, hold -1.8 ps at SS on its extraction
   * - ``clk`` registers after the first pass
     - not read
     - 71.2 ps (303.3 to 374.5 ps)
   * - ECO stage, second pass
     - 0 markers
     - DRT-1231 again on its incremental route, then a whole route; stopped

The tree and global route repeated route-11's figures. The whole route of the ECO stage's first pass moved the ``clk`` spread by 1.6 ps only, so the difference between estimate and extraction comes from the routing of the clock nets as such, which cts-7 reads in detail. The ECO stage's DRT-1231 on a scan flop's SE pin came back, on another flop than in route-10 and route-11.
