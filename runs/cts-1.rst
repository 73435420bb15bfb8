cts-1: clock tree with the inferred clock gates
===============================================

The tree stage (``flow/cts.tcl``) was first run on the place-6 database with the stock call of ``clock_tree_synthesis``: all clock nets, sink clusters of 16 within 30 um, ``-balance_levels``, and the macros' clock pins taken off before the tree and hung on the nearest register leaf after it. The first try stopped at once:

::

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx5p33_ASAP7_75t_L.

``-dont_use_dummy_load`` leaves the dummy loads out. The tree then built, but with a wide spread of register latencies at the slow corner:

::

   Clock clk
    570.54 source latency u_lane0.s2_valid_reg/CLK ^
   -221.51 target latency u_lane0.u_stage_gate.u_icg/CLK ^
     37.00 clock uncertainty
    386.03 setup skew

The 163 clock gates that synthesis infers (``ICGx1``) each drive up to 256 registers. The builder gave each gate a tree of its own and put the gates at the leaves of the top tree, so the gates were clocked about 200 ps ahead of the registers that launch their enables. Its latency balancer then added five delay buffers ahead of the register tree. The worst setup path ran into a gate enable at -484 ps, with the gate's clock pin at 277 ps and the launching register at 484 ps.

Two changes followed, each from what the paths showed:

* Every gate is cloned so that each copy drives at most 16 registers near it, cut by halves across the longer side of their box, and all copies are ``ICGx2`` in LVT. 479 to 545 copies were added, depending on the netlist.
* The tree is built on the clock ports' nets only (``-clk_nets``). Each gate copy then stands in the tree as one more sink beside the ungated registers and drives its registers directly, and the balancer inserts no delay buffers.

A first grouping of the clones (columns by x, runs of 16 by y) left some groups long, with up to 68 ps of wire after the gate, and was replaced by the halving.

.. list-table:: Slow corner, place-6 database (RTL before the second plan review), estimates from placement
   :header-rows: 1

   * - Tree
     - register latency
     - WNS before repair
     - after repair (setup, hold)
     - hold buffers
   * - stock, gates unsplit
     - 217 to 634 ps
     - -484 ps
     - not run
     -
   * - gates split, stock tree
     - 214 to 587 ps
     - -575 ps
     - not run
     -
   * - gates split, tree on the port nets
     - about 300 to 330 ps, gate groups up to 420 ps
     - -496 ps
     - -76.5 ps, TNS -8.2 ns; hold -33.7 ps fast
     - 12,814

The remaining setup misses are gate enables, whose nets now reach up to 16 gate copies. The hold repair added about 12,800 buffers, about 60% of them on scan shift paths between registers of different gate groups, which a scan chain order made after the tree would avoid.

The repair figures in the last row were made with the function SDC that holds ``scan_mode`` low. Before that change the same tree repaired to -99.3 ps with a TNS of -129 ns, most of it in one-cycle paths from the raw reset ports through the synchronizers' scan bypass.
