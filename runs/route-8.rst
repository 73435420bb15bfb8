route-8: the walk-rate mend and the flow changes of its session, through sign-off
==================================================================================

The run took the RTL whose walk frees its records to the recycle FIFO while it has room (commit ``979d100``), with port buffers placed at their pins, trunk registers moved to leaves and the clock-rule check using the stored access points, from an empty build folder by ``make -j3 signoff NUM_CORES=8 RECORD=--record`` in a clean clone. It did not run through in one go:

- It started at ``1fe8baa``. During placement the clone was moved to ``db00480``, whose only change is ``scripts/check_clock_rule.tcl``, read by ``make clock-rule`` at the end.
- After placement, ``make power-sources`` stopped it: the outline had grown to 268.70 x 225.72 um (60,652 um2), over the specification's 60,500 um2, so the strap-end feed points no longer matched ``signoff/edt_wheel.power.toml``. Commit ``0d90f4a`` makes the core give up a pair of rows while the die would pass the limit, which gives route-7's outline of 268.06 x 225.18 um again, and the run was started again on the same build. Synthesis, whose inputs had not changed, was kept, and every stage from the floorplan on ran again.
- The tree repair kept ``scan_valid_reg`` where it was (339 misses down to -110.7 ps, 120.1 ps of slack at its inputs), and global route read -26.1 ps and -458.5 ps of TNS at SS. Detailed routing was stopped, commit ``76a874e`` lets the step clock such a register from as high up the tree as its inputs allow, and the run was started again at it on the same build, from the tree repair (``5_2_cts``) on.

Every stage from the tree repair to the sign-off therefore ran at ``76a874e``, the floorplan to the tree at ``0d90f4a`` with the same flow files, and synthesis at ``1fe8baa`` with the same RTL. It is not one ``make signoff`` from a clean checkout of the final commit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
     - Note
   * - placement, ideal clocks
     - -35.4
     - -217.5
     - -7.2
     - 66,600 cells without taps, 9,784 um2, 52.5% utilization, SLVT 5.3% of cells; every port buffer within 7 um of its pin
   * - tree stage
     - -94.6
     - -7,069.4
     - +0.1
     - 1,885 hold buffers; ``scan_valid_reg`` clocked 73.6 ps earlier; two registers moved from trunk nets to leaves
   * - global route
     - -11.9
     - -179.0
     - +8.2
     - no overflow
   * - detailed route
     - no setup miss
     - 0
     - see below
     - 0 markers, 28.6 minutes, 26.1 GB at the peak

ECO stage
---------

The flow's extraction of the routed block read +9.4 ps of setup at SS and -1.0 ps of hold at FF (margins of 5 ps in the repair). The repair added 29 cells for 31 hold endpoints and found no setup miss. The incremental route then stopped at once:

::

   [ERROR DRT-1231] Pin u_list_manager0.r_link_tail\[10\]_reg/SE does not have access point

As in route-7, the stage removed the wires of all 71,808 routed signal nets and routed the block again from the global route's guides. Unlike route-7 (1 marker), this route did not converge: 25,427 markers in the first iteration, 94 after eight, and 71 from the 33rd iteration to the 64th, 35.6 minutes in all. The stage's two further rounds moved 3 cells off supply straps, routed 1,985 and then 1,582 nets again, and left 71 markers each time, 48 of them live, so the stage failed as it should:

::

   Error: eco.tcl, 530 eco: the incremental route left 48 live markers

The 71 markers are 30 shorts, 22 end-of-line keep-outs, 8 metal spacings, 6 corner spacings and 5 cut rules, 49 of them on M3. They crowd into the east band between x = 230 and 250 um and y = 110 and 140 um, beside the lane-1 register files, and several name the nets of the new hold buffers (``net15563`` to ``net15565``). The detailed route before the ECO had left no marker in the same place. The cause was not traced further in this session.

Not run
-------

The final stage, GDS, views, the sign-off run and the project's own checks on the final database did not run, so this run gives no sign-off verdict, no drop, power, clock-report, clock-rule, views or power-split figure. ``runs/route.png`` is now the picture of this run's routed database before the ECO stage (``6_2_route.odb``), drawn with the final stage's own picture script.

What it showed
--------------

- Port buffers: every one of the 400 within 7 um of its pin after placement (route-7: ``rel0_valid``'s 120 um).
- Tree: the step moved two registers from trunk nets to leaves (``u_list_manager0.m_handle[7]_reg`` and ``cascade_fine0[1]_reg``, 6.2 and 4.8 um). With placement estimates at SS the registers then spread from 345.3 to 419.9 ps (74.6 ps). Six registers on one leaf at 345.3 ps and 47 registers behind gates that the balance left 20 to 44 ps late (``_115815__split_2``, ``_115815__split_3`` and others in ``5_1_tree_balance.rpt``) set the spread, so the skew target of 60 ps is not yet met by the tree.
- Tree repair: with ``76a874e`` the step clocked ``scan_valid_reg`` 73.6 ps earlier, and global route read -11.9 ps against -26.1 ps when it was kept.
- Detailed route of the mended RTL: 0 markers in 28.6 minutes at 26.1 GB.
