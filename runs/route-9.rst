route-9: the walk-rate mend through sign-off, with the register files' hold margin and the ECO route from a fresh global route
=============================================================================================================================

The run took the RTL of ``979d100`` from an empty build folder by ``make -j3 signoff NUM_CORES=8 RECORD=--record`` in a clean clone. It ran in three starts on the same build:

- It started at ``df24e08``. Before its global-route stage began, the clone was moved to ``9e5ec1b``, whose only change for the flow is the hold repair of ``flow/global_route.tcl``. Synthesis, floorplan, placement and the tree stages ran at ``df24e08`` with the same files as ``9e5ec1b``.
- During global route the run's top ``make`` was stopped together with a trial run. The global-route stage itself ran to its end, and ``make`` was started again on the same build, which went on from the detailed route.
- The first pass of the ECO stage at ``9e5ec1b`` was stopped during its whole route (see below). The clone was moved to ``9e5b17d``, whose only change is that whole route (``flow/eco.tcl``), and ``make`` was started again; it redid the extraction and the ECO stage and ran every later step.

It is not one uninterrupted ``make signoff``, and the flow at the current commit differs from it in the tree balance (``cts-5``), which came after it.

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
     - 66,600 cells without taps, 9,784 um2, 52.5% utilization, SLVT 5.3%; the same figures as route-8, whose inputs were the same
   * - tree stage
     - -94.6
     - -7,069.4
     - +0.1
     - 1,885 hold buffers, as route-8
   * - global route
     - -11.9
     - -179.0
     - +8.2
     - no overflow; hold repair with the register files' write data at 6 ps more margin: 552 buffers, then 14 in the second repair
   * - detailed route
     - +4.8
     - 0
     - -0.9
     - 1 marker, 38.2 minutes, 27.6 GB at the peak; slack from the ECO stage's extraction
   * - ECO stage
     - -6.7
     - -27.6
     - +3.8
     - see below; the flow's extraction

ECO stage
---------

The repair found 4 slew misses at the Liberty limit (up to 497 ps, at the SE pin of a clock gate), mended with 5 buffers, 1 setup endpoint (1 cell resized) and 13 hold endpoints (14 buffers, against 31 endpoints in route-8). The incremental route stopped with DRT-1231 on ``u_list_manager0.r_link_tail[10]_reg/SE``, the flop of route-8's error. The stage removed the wires of the 15 nets on that flop and the cells touching it, and the route then ran through in 10.9 minutes with 42 markers (35 live), which stayed from its 4th iteration to its 64th. They lay on the nets of the new slew and hold buffers and on enable nets of 70 to 107 loads (``net11498``, ``net11555``, ``net10039``), 15 of them between x = 199.4 and 199.9 um, and none in route-8's east strip.

- First pass, at ``9e5ec1b``: the whole route from the incremental global route's guides stayed at 42 to 43 markers from its 33rd iteration on and was stopped.
- Second pass, at ``9e5b17d``: the same repair and incremental route, then every signal wire removed, a fresh global route and a detailed route of the whole block: 1 marker in 32.4 minutes. The stage's second round moved 2 cells off a strap, blocked M3 at 1 marker and routed 116 nets again in 7.7 minutes, which left 1 stale marker and no live one. 45,021 nets have new wires.

The repair ran before the whole route, so the whole route's new wires met it only in the stage's closing extraction: -6.7 ps of setup at SS (TNS -27.6 ps) and +3.8 ps of hold at FF by the flow's timing.

A stage that swaps Vt on the routed block, with no new cell and no new wire, was tried on this database outside the flow. With the repair's pin swaps allowed it read +7.0 ps, but 4 pin swaps would have needed new wires; with pin swaps, cloning and buffer removal left out it made 7 swaps and read -10.9 ps. It was not taken.

Sign-off
--------

``SIGNOFF FAIL edt_wheel (not signed off): 26 passed; failed: electrical; open: ir``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, TT, FF (``func``)
     - +1.4 ps (``scan_valid_reg`` to ``_115743__split_14/ENA``), +140.2 ps, +194.2 ps
   * - hold at SS, TT, FF (``func`` and ``shift``)
     - +12.7 ps, +8.8 ps, +3.8 ps (``u_lane0.stage[7][21]_reg`` to ``u_lane0.stage[5][21]_reg/SI``)
   * - slew at SS, ``func`` and ``shift``
     - failed: 4 pins over 320 ps, worst ``place10025/A`` and ``_103829_/A`` at 345.2 ps; at TT and FF none over (worst 274.9 ps)
   * - capacitance
     - no miss, worst 17.2 fF against 23.0 fF
   * - static drop, supply at the M7 strap ends
     - ``VDD`` 3.53% (24.7 mV at ``clkbuf_5_30__f_clk_regs``, 240.1, 135.3 um); ``VSS`` 3.05% (21.4 mV at ``clkbuf_2_3_0_clk_regs``, 187.0, 85.3 um); both over 3%, open in ``signoff/pending``
   * - clocks
     - slew at TT 42.6 ps; ``clk`` skew at SS 76.9 ps; port register skew of ``clk`` at SS 27.9 ps at ``enq_ready_reg`` (at most 62.1 ps); mean ``clk`` insertion 308.9, 233.2 and 191.7 ps at SS, TT and FF
   * - power on ``test=workload`` at TT
     - 41.47 mW, 28.55 mW of it in the macros; leakage 1.80 mW
   * - cells, area
     - 65,780 synthesized, cell area 10,470.2 um2, die 60,360.9 um2
   * - routing, DRC, LVS
     - 578,909 um of wire; the sign-off's DRC and LVS checks passed
   * - bench, coverage, mutants
     - passed: 326.5 Mpps paced, 612.4 Mpps due, ``test=paced_one_queue`` 0.3725 a cycle on both forms, ``test=one_bank_rate`` 0.468 and 0.392 a cycle

Own checks
----------

- failed: ``make clock-report``, ``clk`` spreads over 70.4 ps at SS over 12,571 registers against 60 ps (route-7: 89.9 ps): ungated 308.5 to 364.7 ps, behind one gate 309.6 to 378.9 ps, behind two gates 309.9 to 348.9 ps. SRAM clock pins 27.8 to 59.0 ps ahead of the registers around them, register files 5.1 ps ahead to 25.3 ps behind.
- failed: ``make clock-rule``. With the stored access points (``-no_pin_access``) the router still stopped with DRT-1231, on ``u_lane0.due_fifo[3][57]_reg/SE``, so the check could not decide.
- passed: ``make check-views`` and ``make cases-views`` (worst model against block -1.0 ps at SS and -0.9 ps at FF; route-7's ``rel0_valid`` miss is gone with the port buffers at their pins); ``make power-split``, 12.92 mW in the standard cells against 13.0 mW; hold buffers 2,465 against 2,500 (891 shift between leaves, 978 functional, 596 ports); spares 552 gates and 46 ties; grid share M5 17.7%, M6 17.2%, M7 18.3%; SLVT 5.9% of cells; the layer removal; the scan shift of all ten chains; the other bad inputs.

``make -j3 signoff`` took 80 minutes from the extraction on in the last start: 58 for the extraction and the ECO stage (routes of 10.9, 32.4 and 7.7 minutes), 22 for the final stage, GDS, views, the sign-off run and the own checks.

What it showed
--------------

- The register files' write data no longer need ECO buffers: 13 hold endpoints against 31, and no marker in route-8's east strip.
- The ECO stage's slew repair on the long enable nets brings markers that the kept guides do not clear; a fresh global route does.
- A whole route after the repair needs a second repair: its new wires gave 4 slew misses and a setup margin of 1.4 ps in the sign-off.
