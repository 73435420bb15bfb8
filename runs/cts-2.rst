cts-2: tree through compact gate groups, chains by leaf clock
===============================================================

The RTL of commit 6031b76 clocks each SRAM through a clock gate driven by its access enable. The tree stage (``flow/cts.tcl``) and its repair (``flow/cts_repair.tcl``) were run on the placed database of that RTL (setup -44.2 ps, TNS -259.7 ps at placement, the same free-record path from ``scan_valid_reg`` as in place-5). Figures are the flow's estimates from placement at the slow corner, hold at the fast corner.

Route-1 left 1,513 register clock pins at up to 208 ps of slew at TT, because each gate copy drove up to 16 registers spread over long wires, and 11,932 hold buffers, most of them on shift paths between gate groups.

Changes
-------

* Each gate is cut into copies that drive at most 16 registers within 20 um of half-perimeter, each at the centre of its group, as ``ICGx2`` up to 8 registers and ``ICGx3`` above. The 184 gates of the netlist became 1,387 (1,370 register groups of 1 to 16 registers and 17 SRAM gates).
* The chains are stitched again once the tree is built, leaf clock by leaf clock (``flow/scan_order.tcl``). The leaves are ordered by location as before, in strips of equal flop count, and each leaf's flops follow one another nearest first. 1,655 of the 12,592 shift paths now cross from one leaf to another.
* The tree builder puts the gates on a tree of their own and balances them by their insertion delay, so a gate's clock pin arrives about one gate delay ahead of the registers. Enables therefore have that much less time than register inputs. Two steps follow from the paths:

  * ``scan_valid_reg`` launched 264 of the 343 setup misses after the first repair, from a leaf at 348 ps while the gates that it enables were clocked at 269 ps. A register that launches 20 misses or more, with inputs that have 100 ps to spare, is clocked from the net ahead of its leaf through a buffer of its own. Connected to that net directly, the register saw 88 ps of slew.
  * After setup repair, a gate copy whose enable still misses takes one to three buffers ahead of its clock pin, where the paths that its registers launch have room for them (232 copies, 437 buffers).

* The SRAM gates are ``ICGx5``. As ``ICGx2`` they gave the SRAM clock pins 120 ps of slew at SS.

Attempts
--------

.. list-table:: Tree stage and repair, slow corner setup, fast corner hold
   :header-rows: 1

   * - Tree
     - WNS after tree (ps)
     - WNS after repair (ps)
     - TNS after repair (ps)
     - Hold buffers
   * - compact groups, stock balancing
     - -619.5
     - -62.7
     - -7,550
     - 6,084
   * - compact groups, ``-no_insertion_delay``, gate clusters of 16 within 30 um
     - -599.6
     - -68.2
     - -5,730
     - 4,815
   * - compact groups, gate clusters of 16 within 30 um
     - stopped in ``SinkClustering::findBestMatching`` (signal 6)
     -
     -
     -
   * - stock balancing, ``scan_valid_reg`` one level earlier, no buffer
     - -620.5
     - -36.4
     - -2,360
     - 6,088
   * - as above with its own buffer, late gate copies, SRAM gates ``ICGx2``
     - -620.5
     - -28.6
     - -764
     - 6,191
   * - the same, SRAM gates ``ICGx5`` (kept)
     - -620.5
     - -28.6
     - -152
     - 5,271

With ``-no_insertion_delay`` the gate copies came level with the registers, but the worst path moved to the free-record registers, 70 ps of local skew behind ``scan_valid_reg``, and the stage was no better. The clustering options for the gate tree stopped the builder, so the stock clustering of the gate tree (4 sinks within 341 um) stays.

Clock arrivals of the kept tree
-------------------------------

From ``scripts/clock_report.tcl`` on the repaired database, with placement estimates at the slow corner:

::

   clock          pins     min ps    mean ps     max ps    skew ps    max slew ps
   clk           12397      314.3      359.3      485.5      171.2           55.4
   ahb_hclk         90       95.9      107.3      112.7       16.8           45.8
   ts_clk          105      133.5      154.4      157.9       24.4           38.3

The SRAM clock pins arrive at 363 to 418 ps with 52 to 69 ps of slew. The latest register in the tree stage's skew report is in the staging buffer of a release lane (``u_lane1.stage[3][40]_reg``, 474 to 477 ps in the attempts above), whose gate from the RTL feeds the gates that synthesis inferred for its entries, two gates in series. The global skew of ``clk`` is 171 ps, against 158 ps in route-1. The figures of the routed block are in route-2.
