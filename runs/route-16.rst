route-16: first layout of the spilling RTL, stopped in the ECO stage's whole route
==================================================================================

``make -j3 signoff NUM_CORES=12 RECORD=--record`` in a clean clone of commit ``41fc511`` with an empty build folder, started at 23:54. The RTL is the first with the spill of ended inserts (``fc7e78b`` and ``41fc511``). Constraints, floorplan, grid, outline (268.06 x 225.18 um) and flow are those of route-15. The run was stopped by the end of the session at about 04:10, in the ECO stage's first pass, so it has no sign-off figure. The machine was then replaced and the build folder was lost, so only the figures below, read off the flow's log while it ran, are left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-15 (RTL of ``9f82e9e``)
     - Route-16 (RTL of ``41fc511``)
   * - placement, setup at SS (flow's estimate)
     - -35.4 ps
     - -96.1 ps
   * - global route after repair, setup at SS
     - -12.5 ps, TNS -26.1 ps
     - -41.0 ps, TNS -933 ps, worst at ``u_list_manager1.unreserved[8]_reg/D``; hold +12.5 ps; no overflow
   * - detailed route
     - 1 marker
     - 1 marker, 22 min (02:22 to 02:44)
   * - ECO, first pass, on the routed extraction
     - 31 groups held back, 74 cells added
     - 12 setup endpoints, worst -14.7 ps at ``u_list_manager1.free_length[11]_reg/D``, repaired to +2.6 ps with 26 resized cells; 18 hold endpoints, 20 hold buffers added
   * - ECO, first pass, incremental route
     - 0 markers
     - 143 markers after all 64 iterations, about 35 min
   * - ECO, first pass, whole route
     - not needed
     - 5 markers at 04:04, still iterating when the run stopped

The worst placed paths run, as in route-15, from ``scan_valid_reg`` through the classifier into ``u_list_manager1.unreserved``. New ones end at ``free_length`` and ``r_time`` of the list managers, which the spill added to. Global route brought the block within 41 ps, and the ECO stage's first pass repaired what the routed extraction showed.

The incremental route failed in one pocket. The 143 markers were M2 and M3 shorts and end-of-line keep-outs at x 10 to 28 um and y 87 to 114 um, near the west edge, beside ``link_period0`` registers. The whole route cleared almost all of them, as it did in route-10 to route-12. Its 64 iterations spent about 35 minutes on markers that did not fall, so the ECO stage now stops the first route of the touched nets after 20 iterations and goes straight to the whole route. In route-17 every incremental route converged before that limit. The pocket itself was not traced, because the database was lost.

Not run: the rest of the ECO stage, the final stage, GDS, views, the sign-off and every own check.
