route-1: first routed block and GDS
===================================

The place-7 database was taken through the clock tree, global and detailed routing, the ECO stage, fill and stream-out with 8 threads, on the RTL of commit ``9201984`` and the flow of this run's commit. The sign-off of the result is recorded in ``runs/signoff.csv`` and summarized below.

Clock tree and repair
---------------------

The tree stage split the 167 clock gates into 710 copies of at most 16 registers each and built the tree on the clock ports' nets (see cts-1). Repair after the tree, with the SDC read afresh so that port delays count from the registers' mean clock arrival, left:

::

   slow   setup WNS   -18.6 ps  TNS    -142.2 ps  hold WNS   -76.8 ps  TNS   -2467.1 ps
   fast   setup WNS   160.2 ps  TNS       0.0 ps  hold WNS   -46.9 ps  TNS   -2479.7 ps
   hold buffers 10961

The hold repair stopped at its limit of 20% more buffers. Most of its buffers sit on scan shift paths between registers of different gate groups.

Global route
------------

Signals use M2 to M7 and the tree M5 and M6, with layer adjustments of 0.5 on M2, 0.3 on M3 and 0.2 above. Global routing found no overflow at the first try, with 15% of the resources used (M2 27%, M3 30%, M7 0.4%). Repair with global-route parasitics then met setup within 2.2 ps and hold at both corners, with 481 more hold buffers:

::

   slow   setup WNS    -2.2 ps  TNS      -4.0 ps  hold WNS    10.0 ps  TNS       0.0 ps
   fast   setup WNS   178.7 ps  TNS       0.0 ps  hold WNS     8.1 ps  TNS       0.0 ps

Detailed route
--------------

The first call stopped at once, because the router no longer takes layer limits as options:

::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

With ``set_routing_layers`` ahead of it, detailed routing took 61.5 minutes and 30.4 GB at its peak. The first pass left 24,356 markers, the fourth 50, and the last of 64 allowed passes none. The tail of one to four markers took about half of the passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - signal wire
     - 565,165 um (M2 103,203, M3 212,738, M4 94,612, M5 60,588, M6 91,190, M7 2,832)
   * - vias
     - 768,452
   * - router markers, antenna violations
     - 0, 0

ECO stage
---------

The ECO stage extracts the routed block with the kit's RC rules and times it at both corners:

::

   slow   setup WNS    11.6 ps  TNS       0.0 ps  hold WNS    -6.0 ps  TNS      -6.0 ps
   fast   setup WNS   207.4 ps  TNS       0.0 ps  hold WNS    -6.9 ps  TNS     -16.9 ps

Its first version repaired the hold misses with 11 buffers, moved 53 um of cells in all, and routed again from the database read from disk. The first pass of that route left 2,229,833 markers. Most likely the incremental global route had no routes of the other nets to start from, since a database read from disk holds none, and every net was routed again on top of its old wires. This was not examined further. The run was stopped. The stage now reports the misses and keeps the routed database, and the hold misses of up to 6.9 ps stand open.

Final database
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells, area
     - 78,079, 10,748.0 um2, of them 11,932 hold buffers, 565 clock buffers and 710 clock gates
   * - taps, area
     - 9,425, 274.8 um2
   * - macros, area
     - 13, 18,884.9 um2
   * - fill cells
     - 164,294
   * - utilization (cells, taps and macros over the core)
     - 54.5%
   * - die, core
     - 267.41 x 224.64 um, 256.61 x 213.84 um (aspect 1.200)
   * - SLVT share
     - 4.8% of cells
   * - strap share of the tracks, measured on the layout
     - M5 15.1%, M6 10.9%, M7 17.3%

Standard-cell area grew 12% from place-7 (9,566 um2) to the final database, nearly all of it in hold buffers and clock-gate copies. At 52% utilization and an aspect ratio of 1.2, the final cells, taps and macros (29,907.8 um2) need a core of 262.71 x 218.93 um, a die of 273.51 x 229.73 um with the present 5.4 um margins.

Sign-off
--------

The whole sign-off run (``make signoff-run RECORD=--record``, 12 threads, 28 minutes) read the final database and GDS. A first attempt was stopped: its feed points for the drop run were still those of the floorplan before the RTL change and lay on no strap, and its GDS lacked the router's patches, so that LVS found 401 database shapes missing from the GDS. Both were fixed in the flow (see its commits), the final database and GDS were built again, and the run below is on them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - slack
     - setup met in both modes at every corner, worst +15.3 ps (func, SS); hold -5.4 ps at SS and -6.0 ps at FF, on one and six scan shift endpoints in ``u_list_manager1``, in both modes
   * - clocks
     - register clock pins up to 208 ps of slew at TT against 60 ps, 1,513 of 12,592 pins; mean ``clk`` arrival 290 ps at SS, clock skew 158 ps, port register skew 21 ps
   * - ir
     - VDD 9.05% (63.4 mV), VSS 7.25% (50.7 mV), against 3%, both worst at ``u_order_check0.u_last1.u_macro``
   * - power
     - 72.6 mW on the workload run, 59.6 mW of it in the macros as their fixed figures give
   * - drc
     - no marker beyond those of a stock block, in the 125 of the die's 621 windows that the run drew
   * - lvs, routing, grid, placement, macros
     - passed; no router marker, no open or short
   * - electrical, sdc, constrained, exceptions, corners, parasitics
     - passed
   * - bench, gatesim, coverage, mutants, equiv, rtl, structure, crossings, size, design, lock, goals
     - passed
   * - frozen, antenna, rebuilt, levels, faults, record
     - not applicable

The first whole run ended with ``SIGNOFF FAIL`` because the three failed checks were listed in ``signoff/pending`` only after it had started. The run was then made again on the same database with the list in place (10 threads, 31 minutes), with the same figures and the verdict:

::

   SIGNOFF OPEN edt_wheel (not signed off): 25 passed; open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the final database and GDS, run as ``make own-checks`` runs them (``check-floorplan``, ``scan-shift``, ``check-grid``, ``check-gds`` and ``xcheck``; their bad-input cases ran in CI on the placed database), all passed: the floorplan check with the chain trace (16 items, utilization 54.5%), the scan shift simulation of all ten chains, the strap shares (M5 15.1%, M6 10.9%, M7 17.3%) and the SLVT share (4.8%), no shape on V7, M8, V8 or M9, and the four-state simulation. The hand-off views were written and read back by ``make check-views``, which passed.
