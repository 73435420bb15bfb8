route-17: the spilling RTL laid out, closed at SS by a later clock for the last endpoints
=========================================================================================

``make -j3 signoff NUM_CORES=12 RECORD=--record`` in a clean clone of commit ``0c61e56`` with an empty build folder, started at 04:37. The RTL is that of ``41fc511``, the first with the spill of ended inserts, as in route-16. During the run the clone was moved forward, each time before the stages that read the changed files, so that every stage ran on the files of the commit that the run ends at:

* to ``58829b9`` during synthesis: the ECO stage's first route of the touched nets stops after 20 iterations, and ``make power-split`` fails ``make signoff`` on a miss;
* to ``1e503b6`` during the tree stage: testbench and model only;
* to ``8b98e0f`` after the first ECO stage had ended at -3.8 ps, at 07:12. ``make signoff`` was started again in the same build folder, and it ran the ECO stage and everything after it again, since only ``flow/eco.tcl`` had changed among the inputs of the layout stages.

Up to the detailed route the run took 1 hour 38 minutes, and from the second start to the end of the own checks 1 hour 12 minutes.

First ECO stage
---------------

Placement read -96.1 ps, as in route-16, and global route -41.0 ps (TNS -933 ps) with no overflow and hold +12.5 ps. The detailed route then left 4 markers in 23.5 minutes, where route-16 left 1, so the two runs parted there. In the three passes of this stage, and in the first pass of the second one, the router stopped once with DRT-1231 on ``u_list_manager0.held1_entry[37]_reg/SE``, and the stage cleared it by removing the wires of 20 nets around that cell. Every incremental route ended with 0 markers, so the 20-iteration limit of the first route was not reached. The first pass converged after 5 iterations.

The three passes repaired setup from -16.5 ps to -5.9, -3.8 and -3.8 ps at SS on the flow's extraction, where route-15 ended above its margin. The last pass found nothing more to resize:

.. code-block:: text

   _117614__split_25/ENA (ICGx2_ASAP7_75t_L) 1406.89 1410.71   -3.83 (VIOLATED)
   _117619__split_23/ENA (ICGx2_ASAP7_75t_L) 1419.25 1421.65   -2.40 (VIOLATED)
   u_list_manager1.unreserved[9]_reg/D (SDFHx1_ASAP7_75t_L) 1470.87 1472.97   -2.10 (VIOLATED)
   u_list_manager1.unreserved[8]_reg/D (SDFHx1_ASAP7_75t_L) 1471.53 1471.98   -0.45 (VIOLATED)

Each path starts at ``u_enqueue.main_data[17]_reg`` and runs through the classifier's 42-bit compare of the departure time against the level-0 limit into the insert decision, about 1,070 ps of logic, all of it SLVT already. The two gates write lane 1's due FIFO entries 0 and 5. A clock gate is clocked ahead of the ungated registers, so the enable reaches it 100 ps ahead of the launching register's clock, and an ICGx2 needs 53.8 ps of setup at SS. The slack that moves with the clock was read on that database:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - setup of the paths launched behind it
     - hold into it at FF
     - clock arrival at SS, latest register 366.4 ps
   * - the two gates
     - 784 ps and more
     - 12.1 and 15.2 ps at their registers, 124 and 127 ps at the enables
     - 322.6 and 325.2 ps at their registers
   * - ``unreserved[8]`` to ``[11]``
     - 271 to 297 ps
     - 82 to 92 ps
     - 334.5 to 335.3 ps

So each of them can take its clock later by a buffer's delay without a miss elsewhere, which the tree cannot give them. The ECO stage of ``8b98e0f`` does that after its repair (``skew_endpoints`` in ``flow/eco.tcl``). On the database of the first ECO stage it read +5.4 ps, with one scan hold miss of -1.1 ps at ``u_lane1.due_fifo[0][8]_reg/SI`` left to the hold repair that follows it.

Second ECO stage and sign-off
-----------------------------

.. list-table::
   :header-rows: 1

   * - Pass
     - later clocks
     - setup at SS, hold at FF after the pass (flow's extraction)
   * - first
     - the two gates
     - -5.9 ps, +2.6 ps
   * - second
     - ``unreserved[8]`` to ``[11]`` and ``free_length[11]`` of ``u_list_manager1``
     - +1.5 ps, +2.6 ps
   * - third
     - none
     - +4.6 ps, +5.1 ps

The sign-off gave ``SIGNOFF OPEN edt_wheel (not signed off): 27 passed; open: ir``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-15 (RTL of ``9f82e9e``)
     - Route-17 (RTL of ``41fc511``)
   * - setup at SS, hold at FF
     - +10.2 ps, +4.1 ps
     - +12.2 ps at ``u_list_manager0.free_length[11]_reg/D``, +3.2 ps at ``u_lane1.pending_next[39]_reg/D``
   * - slew at SS
     - 283 ps
     - 277 ps at ``place14577/A``
   * - ``clk`` skew, sign-off, every clock pin
     - 70.0 ps
     - 113.9 ps
   * - port register skew of ``clk`` at SS
     - 29.6 ps
     - 26.1 ps at ``u_lane0.read_index[1]_reg``
   * - static drop at the strap ends
     - ``VDD`` 3.53%, ``VSS`` 3.11%
     - ``VDD`` 3.48% (24.4 mV) at ``u_order_check0.u_last1.u_macro``, ``VSS`` 3.13% (21.9 mV) at ``clkbuf_tap_17``
   * - power on ``test=workload``
     - 41.56 mW
     - 42.16 mW, 28.56 mW of it in the macros
   * - ``make clock-report``, ``clk`` at SS
     - 52.9 ps
     - 49.3 ps over 12,770 registers (317.0 to 366.4 ps), passed
   * - ``make hold-buffers``
     - 2,423
     - 2,289, passed
   * - ``make power-split``
     - 13.01 mW, failed
     - 13.60 mW against 13.0 mW, failed
   * - synthesized cells, placed cells, cell area
     - 65,780, 71,446, 10,466.6 um2
     - 66,826, 74,757, 10,920.7 um2

The sign-off's bench, coverage and mutants passed, and its gate-level runs passed on the synthesized and the final netlist. Equivalence, crossings, DRC and LVS passed.

The standard-cell power failed by 0.60 mW: tree buffers 5.43 mW, registers 5.44 mW, clock gates 0.73 mW, hold buffers 0.05 mW and other logic 1.96 mW, against 5.08, 5.43, 0.63, 0.05 and 1.81 mW in route-15. The spill added logic to the list managers, and the tree and its gates grew with it. This time ``make signoff`` failed on it. The other own checks passed, each with its bad input refused: the views (worst model against block -0.9 ps at SS and -0.8 ps at FF), scan shift of all ten chains, the floorplan and chain check, grid shares (M5 17.7%, M6 17.2%, M7 18.3%), SLVT 8.5% of cells, the layer removal, the four-state check, the spares, the clock-net rule (0 misses) and the ECO marker test.

Not traced: why the ``clk`` skew over every clock pin rose from 70.0 to 113.9 ps. The figure has no limit, and the skew at the registers fell.
