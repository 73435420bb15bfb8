route-7: the mended RTL and the strap-end grid, through sign-off
===================================================================

The RTL with the five mends and the grid of grid-1 were taken from an empty build folder by ``make -j3 signoff NUM_CORES=8 RECORD=--record`` in a clean clone at commit ``a42d5bd``. While detailed routing ran, the clone was moved to ``e6c1fc3``, whose only change is the ECO stage's route (``flow/eco.tcl``), so the ECO stage and every later step ran at ``e6c1fc3`` (pass 1). The stages up to detailed routing gave the same placement, tree and global-route figures as route-6, whose inputs were the same.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
     - Note
   * - placement, ideal clocks
     - -38.8
     - -1,193.4
     - -9.0
     - 67,287 cells with taps left out of 9,443 (66,482 placed cells in the spare count), 9,827 um2, 52.6% utilization, SLVT 5.4% of cells; 65,222 synthesized
   * - tree stage
     - -12.1
     - -31.7
     - -9.1
     - 1,564 hold buffers; ``scan_valid_reg`` clocked 61.0 ps earlier
   * - global route
     - -3.6
     - -21.7
     - +0.1
     - no overflow
   * - detailed route
     - +5.0
     - 0
     - -6.8
     - 1 marker, 29 minutes, 35.2 GB at the peak; figures from the ECO stage's extraction
   * - ECO stage, pass 1
     - +8.8
     - 0
     - +3.5
     - see below

ECO stage, pass 1
-----------------

The repair found 2 slew misses (2 buffers), 1 setup endpoint (1 Vt swap) and 26 hold endpoints (20 hold buffers). The incremental route stopped at once with ``[ERROR DRT-1231] Pin u_list_manager0.engine\[2\].next\[0\]_reg/SE does not have access point``, again the SE pin of a scan flop. As ``e6c1fc3`` provides, the stage removed the wires of all 72,169 routed signal nets and routed the block again from the global route's guides: 1 marker after 27.1 minutes. The stage's second round moved 2 cells off a supply strap and routed 125 nets again in 7.1 minutes, which left 1 stale marker and no live one. After extraction the flow read +8.8 ps setup at SS and +3.5 ps hold at FF.

Sign-off, pass 1
----------------

``SIGNOFF FAIL edt_wheel (not signed off): 26 passed; failed: slack; open: ir``.

- slack: hold at FF -4.3 ps, ``scan_in[4]`` to ``u_registers.counters[174]_reg/SI``, 2 of 27,825 endpoints, in the modes ``func`` and ``shift``. The ECO stage's own timing read +6.5 ps for the same endpoint. The SDC places the ports' external delays at the register nearest the mean clock arrival (``at_mean_arrival``), chosen when the SDC is read; the ECO stage read its SDC before any parasitics and the sign-off after its extraction, so the two chose different registers for ``clk``: the sign-off launched ``scan_in[4]`` at the clock arrival of ``u_list_manager1.direct_fifo[3][66]_reg`` (172.1 ps at FF), 11.8 ps earlier than the ECO stage.
- ir: ``VDD`` 3.48% (24.4 mV at ``place10450``, 239.46, 130.41 um), against 3%, listed in ``signoff/pending``; ``VSS`` 2.78% (19.5 mV at ``u_order_check0.u_last1.u_macro``), passed.
- setup at SS +17.7 ps; clock slew at TT 40.9 ps; port skew of ``clk`` at SS 24.9 ps (at most 62.1); ``clk`` skew at SS 82.7 ps; power on the workload 41.69 mW at TT, 28.62 mW of it in the macros; 169,095 markers of the stock rules, 0 judged, on 125 of 621 windows; LVS passed.

Own checks that failed in pass 1:

- ``make clock-report``: ``clk`` spreads over 90.7 ps at SS over 12,554 registers, against 60 ps (route-5: 56.9 ps). The earliest register arrives at 278.4 ps, 33 ps before route-5's earliest; the ungated registers spread over 67.6 ps and those behind one gate over 68.6 ps. The cause was not traced.
- ``make clock-rule``: the router's first pass on the final database stopped with ``DRT-1231`` on ``u_enqueue.horizon_limit\[16\]_reg/SE``, the pin of route-6's first DRT-1231, so the check could not decide and failed.
- ``make check-views``: the fast model's clock-to-output of ``rel0_valid`` is 276.6 ps, the block's own 283.8 ps, 7.2 ps (2.6%) beyond the check's 5 ps or 2%; at SS 6.8 ps, within. ``rel0_valid``'s port buffer (``output466``, BUFx2) stands at (189.6, 170.1) um and its pin at (268.0, 126.0) um, so the port net runs about 120 um, which the model holds as 12.9 fF of pin capacitance. With it, ``make cases-views`` failed too: its case ``timing_off`` edits only the slow model and expects the fast one to pass.
- ``make power-split``: standard cells 13.07 mW against the block's target of 13.0 mW (macros 7.62, tree buffers 5.07, clock gates 0.68, registers 5.41, hold buffers 0.04, other logic 1.88).

Passed among them: the spare list (552 gates and 46 ties, 0.83%), hold buffers (2,074 of at most 2,500: 842 shift between leaves, 714 functional, 518 ports), the grid share (M5 17.7%, M6 17.2%, M7 18.3%), SLVT 6.1% of cells, the layer removal, the scan shift of all ten chains, and the ECO stage's bad inputs.

Commit ``ed0e340`` reads the routed parasitics before the SDC in the ECO stage, as the sign-off does. The clone was moved to it and ``make -j3 signoff NUM_CORES=8 RECORD=--record`` was run again on the same build, which redid the extraction, the ECO stage and every later step (pass 2).

ECO stage, pass 2
-----------------

With the SDC read after the parasitics, the routed block read -16.0 ps of hold at SS and at FF (the port paths), +9.9 ps setup at SS. The repair added 30 cells (2 slew buffers and 28 hold buffers for 33 endpoints). The incremental route stopped again with DRT-1231 on ``u_list_manager0.engine\[2\].next\[0\]_reg/SE``; the whole route from the guides left 1 marker after 29.5 minutes, and the second round moved 1 cell off a strap and routed 122 nets again (7.7 minutes), which left 1 stale marker and no live one. After extraction the flow read +12.6 ps setup at SS and +1.9 ps hold at FF.

Sign-off, pass 2
----------------

``SIGNOFF OPEN edt_wheel (not signed off): 27 passed; open: ir``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, TT, FF (``func``)
     - +16.0 ps (``u_lane1.act_offset[0]_reg`` to ``u_lane1.pending_slot[41]_reg/D``), +141.7 ps, +188.6 ps
   * - hold at SS, TT, FF (``func`` and ``shift``)
     - +12.2 ps, +9.8 ps, +1.5 ps (``u_order_check1.s2_time[14]_reg`` to ``u_order_check1.u_last0.u_macro/wdata_in[14]``)
   * - static drop, supply at the M7 strap ends
     - ``VDD`` 3.48% (24.4 mV at ``place10450``, 239.46, 130.41 um), open against 3%; ``VSS`` 2.78% (19.5 mV at ``u_order_check0.u_last1.u_macro``)
   * - clocks
     - slew at TT 40.7 ps; ``clk`` skew at SS 81.9 ps; port register skew of ``clk`` at SS 25.1 ps (at most 62.1 ps); mean ``clk`` insertion 303.9 ps at SS, 228.6 ps at TT, 187.3 ps at FF; ``ahb_hclk`` 99.5, 72.8, 58.5 ps; ``ts_clk`` 103.5, 75.3, 60.2 ps
   * - slew and capacitance
     - no miss; worst slew 280.3 ps (``place12393/A``) against 320 ps
   * - power on ``test=workload`` at TT
     - 41.69 mW, 28.62 mW of it in the macros; leakage 1.80 mW
   * - cells, area
     - 65,222 synthesized, 71,759 placed without taps, cell area 10,501.6 um2, 53.8% of the core
   * - routing, DRC, LVS
     - 567,479 um of wire, no open, short or router marker; 169,027 markers in the stock rules on 125 of 621 windows, none judged; LVS passed
   * - bench, coverage, mutants
     - 326.5 Mpps paced, 612.4 Mpps due; lines 99.8%, branches 99.2%; mutants 86.7% and 85% (control)

Own checks in pass 2:

- failed: ``make clock-report``, 89.9 ps over 12,554 ``clk`` registers against 60 ps (ungated 68.0 ps, behind one gate 68.1 ps, earliest register 278.3 ps); the SRAM clock pins 25.7 to 64.2 ps ahead of the registers around them (``u_cascade.u_overflow`` 64.2 ps), the register files 0.5 ps ahead to 19.1 ps behind.
- failed: ``make clock-rule``, stopped by ``DRT-1231`` on ``u_enqueue.horizon_limit\[16\]_reg/SE`` before its first pass, so it could not decide.
- failed: ``make check-views``, the fast model's clock-to-output of ``rel0_valid`` 276.8 ps against the block's 284.0 ps (7.2 ps, 2.5%), and with it ``make cases-views``, as in pass 1.
- failed: ``make power-split``, 13.07 mW in the standard cells against 13.0 mW (hold buffers 0.04 mW).
- passed: hold buffers 2,082 (842 shift between leaves, 714 functional, 526 ports) against 2,500; spares 552 gates and 46 ties; grid share M5 17.7%, M6 17.2%, M7 18.3%; SLVT 6.1%; layer removal; scan shift of all ten chains; the other bad inputs.

``make -j3 signoff`` took about 2 hours 15 minutes in pass 1 (the ECO stage's whole route 27 minutes of it) and 1 hour 15 minutes in pass 2 from the extraction on. The layout picture ``runs/route.png`` is that of pass 2.
