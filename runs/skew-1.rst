skew-1: the late port registers are the scan chain ends
=======================================================

Route-5's sign-off gave a port register skew of 23.7 ps at SS for ``clk``, against the block's target of 20 ps, at ``u_lane0.u_search.index_upper[42]_reg``, 333.0 ps against a mean of 309.4 ps. The sign-off's own slack listing shows that register's scan input timed from ``scan_in[4]``: it is the first flop of chain 4. In ``func`` the scan ports carry a 40% budget like the other ports, so the first and the last flop of each chain count as port registers, and the tree stage's chain order puts them wherever the location order ends.

``make port-registers`` (``scripts/port_registers.tcl``) finds the port registers by walking from every input port but the clocks, resets, ``scan_en`` and ``scan_mode`` forward to the registers that it reaches through logic, and from every output port backward, and marks the first and last flop of each chain. On route-5's final database it finds 316 port registers on ``clk``, 77 on ``ahb_hclk`` and 101 on ``ts_clk``, the sign-off's counts. Their arrivals at SS with the flow's extraction and the SDC's derates, against the mean of all ``clk`` register clock pins (336.6 ps):

.. list-table::
   :header-rows: 1

   * - Port register
     - From the mean (ps)
     - Chain end
   * - ``u_lane0.u_search.index_upper[42]_reg``
     - +26.6
     - first of chain 4
   * - ``u_lane0.u_search.group_any[5]_reg``
     - +26.5
     - last of chain 3
   * - ``u_lane0.u_search.index_upper[14]_reg``
     - +25.9
     - first of chain 5
   * - ``u_lane0.u_search.group_any[3]_reg``
     - +25.9
     - last of chain 4
   * - ``load_frac[28]_reg``
     - +22.4
     - last of chain 2
   * - ``load_ns[20]_reg``
     - +21.9
     - first of chain 3
   * - ``bus_wdata[16]_reg``
     - +16.2
     - first of chain 2
   * - ``bus_wdata[15]_reg``
     - +15.6
     - last of chain 1
   * - ``rel0_status[1]_reg``, the latest other port register
     - +15.5
     - no
   * - the earliest port register, ``u_enqueue.main_data[18]_reg``
     - -20.3
     - no

Every port register more than 16 ps late is a chain end. Without them the port registers spread from -20.3 to +15.5 ps on this measure, which reads about a tenth above the sign-off's (26.6 ps against 23.7 ps at the worst register), so the functional port registers alone would sit near 18 ps in the sign-off.

Trial
-----

The tree stage was run again from route-5's placed database with one change to the chain order: once the chains are cut, each end takes, from the 40 flops next to it, the one whose clock arrival lies nearest the mean. At the tree stage's estimate eighteen of the twenty ends came within 7.4 ps of the mean; chain 2 ended 10.0 ps early and began 17.3 ps late, since no flop of its windows came closer.

The trial went on through global route, detailed routing and the ECO stage (``make eco``, 8 threads), and ``scripts/port_registers.tcl`` read its ECO database with that stage's extraction (route-5's figures are from its final database, which adds only fill):

.. list-table::
   :header-rows: 1

   * - Figure, SS, flow's extraction
     - route-5
     - trial
   * - ``clk`` port registers, earliest and latest from the mean
     - -20.3 ps, +26.6 ps
     - -20.3 ps, +15.0 ps
   * - port register skew on this measure
     - 26.6 ps
     - 20.3 ps
   * - latest port register
     - ``u_lane0.u_search.index_upper[42]_reg``, first of chain 4
     - ``rel0_status[1]_reg``, no chain end
   * - ECO stage, setup WNS at SS and hold WNS at FF
     - +6.1 ps, +5.1 ps
     - +6.0 ps, +5.0 ps

No chain end is among the ten latest or five earliest port registers of the trial, and the earliest, ``u_enqueue.main_data[18]_reg``, now sets the skew. Scaled as above, 20.3 ps on this measure is about 18 ps in the sign-off, under the 20 ps target, but the sign-off was not run on the trial, so that figure is an estimate. A first reading of the detailed route's database with ``6_2_route.spef`` was discarded: the extraction step renames 281 nets apart from instances, so the SPEF names nets that the routed database does not carry, and the reading reported missing nets up to its limit of 1,000 messages.

The change is not in release 1.1, whose run had been signed off before this was found, and the port register skew stays open at 23.7 ps. The chain-end choice is the change to carry into the next release, where the sign-off can measure it.
