cts-3: registers balanced through their clock gates
===================================================

Release 1.0 (route-4) spread ``clk`` over 132 ps at SS in the sign-off and 153 ps in ``make clock-report``. The tree builder puts the clock pins of the gate copies on a tree of its own beside the tree of the ungated registers and balances the two at the gates' clock pins, so a gated register arrives one gate delay and its own wire later than an ungated one. ``make clock-report`` on route-4's final database, with the flow's extraction at SS, grouped by the gates above each register:

::

   registers             pins     min      mean     max      spread (ps)
   ungated               4525     293.2    309.2    333.8     40.6
   behind one gate       7136     285.6    325.4    429.6    144.1
   behind two gates       736     402.3    421.8    438.6     36.4
   SRAM clock pins         13     330.3    348.6    368.7     38.4

The registers behind two gates are the release lanes' staging registers, whose entry gates hang on the lane's staging gate. The wide spread behind one gate came mostly from the 437 buffers that the tree stage's repair put in front of 232 gate copies to give their enables time, which clocked those copies up to 54 ps late.

Every trial below was run on route-4's placed database, with the tree built and its statistics read at SS from placement estimates (mean ungated arrival 343 to 381 ps). Power is the sum of the instances' power at SS from ``sta::instance_power`` with the flow's default activity, useful only to compare trials. A trial took 5 to 15 minutes.

Tree builder settings
---------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Spread, all registers (ps)
     - Spread, ungated (ps)
     - Clock group power (mW)
   * - e1
     - as route-4: gates clustered by four within 341 um, leaf buffers ``BUFx8``
     - 169.6
     - 54.1
     - 6.54
   * - e2
     - the builder's own trees behind every gate
     - 97.8
     - 55.0
     - 13.7 (366 ``BUFx24`` delay buffers)
   * - e10
     - as e2, ``-no_insertion_delay``
     - 239.9
     - 73.5
     - 9.02
   * - e3
     - gates clustered by eight within 30 um
     - 157.0
     - 54.1
     - 5.76
   * - e8
     - as e3, leaf buffers ``BUFx4``
     - 175.4
     - 54.2
     - 5.17
   * - e9
     - as e8, register clusters of 24 within 35 um
     - 175.4
     - 67.7
     - 4.71

Gate clusters of 12 or 16 stop the builder in ``SinkClustering::findBestMatching`` (signal 6) on the 11 gates of ``ts_clk``, and a second ``clock_tree_synthesis`` in the same session stops with CTS-0065. The builder's own trees behind the gates (e2) balance the latency of each gate's tree with delay buffers at the top, which doubled the tree's power. e8 was kept: e9 saves another 0.46 mW but widens the ungated registers by 13 ps.

Balancing the gates
-------------------

In e8 the lateness of a gate's registers against the mean of the ungated ones had a standard deviation of 17.3 ps, of which 14.7 ps came from the gate's own arrival and 8.1 ps from its delay to its registers, which grows from 26 ps for one register to 48 ps for sixteen. Grouped by the leaf buffer of the gate tree above each gate, the leaf means had a deviation of 17.2 ps and the gates within a leaf 5.4 ps, so nine tenths of the variance lies between leaves.

.. list-table::
   :header-rows: 1

   * - Trial
     - Balancing
     - Cells added
     - Lateness after (ps)
     - Spread, all registers (ps)
     - Added power (mW)
   * - e6
     - each late gate's clock pin onto the net above its leaf, early gates behind delay buffers
     - 669
     - -10 to 113
     - 133.1
     - 0.66
   * - e12
     - one shift buffer between the trees, taps, delay buffers for each gate
     - 1,455
     - -19 to 36
     - 56.2
     - 1.43
   * - e13
     - every gate's clock pin onto the register tree, gate tree removed
     - 294
     - -78 to 260
     -
     -
   * - e15
     - as e13, at most a quarter more loads on any net
     - 658
     - -33 to 119
     -
     -
   * - e23
     - taps for every gate over 20 ps, in three passes
     - 608
     - -20 to 105
     - 139.0
     - 2.89
   * - e28
     - one tap per gate over 40 ps, trees shifted to the 85th percentile leaf, delay buffers per leaf
     - 355
     - -24 to 77
     - 105.3
     - 0.59
   * - e30
     - as e28, only buffers that drive gates alone taken as leaves
     - 361
     - -22 to 34
     - 56.5
     - 0.59

The register tree has few upper nets, each of which drives up to 80 leaf buffers, so clock pins moved onto it overloaded them (e13, up to 187 gates on one net), and with a cap on the added load few gates found room (e15). Tap buffers, each from a net higher up to one gate, cost about 5 uW each in their wires and loaded the nets above, which made other gates late (e23). A delay buffer in front of one pin costs about 1 uW. In e28 a delay buffer in front of an upper tree buffer that also drove a few gates delayed its whole branch, which left 8 gates 75 ps late; e30 holds back only buffers that drive gates and nothing else, and gives the others a delay buffer each.

The flow's tree stage (``flow/cts.tcl`` with ``flow/cts_balance.tcl``) is e30: gate clusters of eight within 30 um and ``BUFx4`` leaves, a tap for each gate more than 40 ps late, a shift between the two trees to the 85th percentile leaf, late leaves sized up, and delay buffers in front of each early leaf and each early gate outside a leaf, in up to four passes, to within 8 ps.
