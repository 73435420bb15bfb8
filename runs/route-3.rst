route-3: equal chains, scan port buffers at their pins, and ECO rounds at strap markers
=====================================================================================

The RTL of commit ``6031b76`` was taken from an empty build folder through every stage with 8 threads (``make signoff NUM_CORES=8 RECORD=--record``), with the flow of commit ``ca685e4``. Three changes since route-2 decide this run: the chains are ordered again after the tree and cut to equal lengths, the scan port buffers stand at their pins instead of beside the chains' end flops, and the ECO stage also repairs slew and capacitance. The ECO stage was changed twice during the run, and the same build folder continued from that stage each time (commits ``8527d75``, ``03ef253`` and ``6d3bcf6``). Slack is the flow's, at the slow corner for setup and the fast corner for hold.

Placement to detailed route
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
     - Note
   * - placement, ideal clocks
     - -44.2
     - -259.7
     -
     - 64,826 cells, 9,545 um2, 52.3% utilization
   * - tree stage
     - -28.6
     - -153.0
     - +7.0
     - 5,274 hold buffers
   * - global route
     - -23.7
     - -99.7
     - +7.3
     - no overflow, 14.75% of the resources, 1,251 hold buffers added at a 15 ps margin
   * - detailed route
     - -8.8
     - -16.9
     - +4.3
     - 50 minutes, 38.7 GB at the peak, 4 markers, from the ECO stage's reading of the extraction

The scan shift order after the tree gave eight ``clk`` chains of 1,548 or 1,549 flops, with 1,662 shift paths crossing from one leaf clock to another. Moving the scan port buffers to the pins left placement timing as in route-2.

The detailed route took 57 passes: 24,743 markers after the first, 234 after the fourth and 4 at the end, all M3 spacing between a scan enable net and a VSS via stack under an M5 strap:

::

   violation type: Metal Spacing
        srcs: net:net11317 net:VSS
        bbox = (86.8320, 97.1690) - (86.8500, 97.1830) on Layer M3

Route-2 ended with a marker of the same kind at the same strap (net11318 at x = 86.904 um). The signal wire is 559,078 um and there are 769,404 vias.

ECO stage
---------

The first ECO round, with the stage of commit ``ca685e4``, repaired setup and slew (3 cells added, 15 resized), routed 344 nets again and left three markers, at the same strap of ``u_list_manager0`` and a few nanometres from where they were. The scan enable pins there (``SE`` of ``SDFHx1`` is a 1.02 um M2 bar 27 nm above the cell's rail) lie under the 0.6 um M5 strap, and the router reaches them by a V2 via beside the strap's V2 to V4 stack at the rail: in ``6_2_route.odb`` the via of ``net11177`` at (240.165, 106.965) um ends 14 nm from the stack's M3 bar.

The stage now moves each cell that has a pin of a marker net under the strap at a marker to the nearest free place, within 20 um and six rows, where none of its signal pins lies within 0.1 um of the strap. The detailed placer alone put seven of eight such cells back under the strap, so the stage finds the place itself, with one site of padding a side. The round of commit ``8527d75`` moved eight cells and cleared the three markers of ``u_list_manager0``, but the route left three new ones at the mirrored strap of ``u_list_manager1``:

::

   routed, margins setup 5 ps and hold 5 ps
   slow   setup WNS    -8.8 ps  TNS     -16.9 ps  hold WNS     8.5 ps  TNS       0.0 ps
   fast   setup WNS   170.3 ps  TNS       0.0 ps  hold WNS     4.3 ps  TNS       0.0 ps
   3 signal nets at markers of the detailed route
   8 cells moved off supply straps at markers, 0 of them back under a strap after legalization
   repair: 3 cells added, 15 resized, 8 moved, 0 removed, 73 nets touched
   detailed route: 3 markers, 14.4 min

Commit ``03ef253`` gave the markers that the stage's own route leaves two more rounds of the same. Its second round moved four cells and routed 16 nets again, and the three markers came back at the same places. One of them is a scan enable wire that crosses the strap on M3 between two VSS rails to join pins on both sides, so moving cells cannot clear it. Commit ``6d3bcf6`` therefore blocks M3 across the strap for 0.3 um around each remaining marker during a later round, and routes again every net with a pin within 2 um of a marker.

The stage of commit ``6d3bcf6`` ran all three rounds:

::

   8 cells moved off supply straps at markers, 0 of them back under a strap after legalization
   repair: 3 cells added, 15 resized, 8 moved, 0 removed, 73 nets touched
   detailed route: 3 markers, 17.2 min
   round 2: 4 cells moved off supply straps, 3 M3 blockages, 166 nets routed again, 3 markers, 10.2 min
   round 3: 0 cells moved off supply straps, 3 M3 blockages, 165 nets routed again, 3 markers, 10.7 min
   359 nets with new wires

   violation type: Metal Spacing
        srcs: net:VSS net:net11178
        bbox = (240.2280, 105.8570) - (240.2460, 105.8710) on Layer M3

The three markers stayed at exactly the same places through both later rounds, although M3 was blocked there and 166 nets were routed again. The stage failed, as it was then written to with any marker left, and wrote its database as ``6_3_eco_failed.odb``.

Markers at former pin places
----------------------------

The three markers were read against the databases with OpenROAD's Python and DEF writer:

- each lies exactly where a scan flop's ``SE`` pin stood in ``6_2_route.odb``, before the second round moved the flop off the strap: ``u_list_manager1.link_fifo[7][54]_reg`` for ``net11177`` at y = 107.477 um, and ``link_fifo[4][51]_reg`` and ``link_fifo[5][51]_reg`` for ``net11178`` at y = 105.857 and 106.349 um. A V2 via on such a pin, at x = 240.165 or 240.237 um, would end 14 nm from the stack's M3 bar, which is the marker's box;
- in ``6_3_eco_failed.odb`` those flops stand elsewhere, and neither net has a wire, via or pin within 0.3 um of its markers;
- ``drt::check_drc`` over the whole failed database gave no marker with a supply net; over ``6_2_route.odb`` it gave the four markers of the route stage. On both it also gave 203 markers that neither stage's router reported (corner, end-of-line and same-net spacing), which were not read further;
- a detailed route of the failed database in a new session (``set_routing_layers`` as in the flow, one pass) reported none of the three.

So the markers were real after the first round, and after the second round moved the three flops the router went on reporting them at the flops' former places, which its own output no longer has there. This points to the router keeping the cell places that it read at its first route of the session; that was not confirmed in the router's source. The earlier reading of this record, that a pin access shape of the router's own was the likely cause, is withdrawn.

Commit ``0506dd9`` holds each marker of the ECO stage's route to the written database (``flow/markers.tcl``): a marker is live when a wire, via or pin of one of its signal nets on the marker's layer lies within 20 nm of its box, and stale otherwise. Later rounds and the stage's failure follow the live markers; stale ones are listed in ``reports/6_3_eco_stale_markers.rpt``. ``make cases-eco-markers`` holds the test to markers made at wires of the routed database (all 20 live), the same markers moved 3 um (all 20 stale) and the route stage's own markers. On route-3 it passed with the route stage's 4 markers live, and failed, as intended, when given the ECO stage's 3 markers and its failed database, all stale.

The ECO stage of commit ``0b23425`` was then run on route-3's routed database, in the same build folder, with 6 threads (``make -o build/flow/6_2_route.odb eco NUM_CORES=6``). It found the three markers of its first route live, moved the three flops in its second round, and ended with the same three markers, stale:

::

   detailed route: 3 markers, 3 of them live, 20.3 min
   round 2: 4 cells moved off supply straps, 3 M3 blockages, 166 nets routed again, 3 markers, 0 of them live, 11.2 min
   358 nets with new wires
   3 stale markers, listed in 6_3_eco_stale_markers.rpt
   after the ECO
   slow   setup WNS     0.9 ps  TNS       0.0 ps  hold WNS     8.6 ps  TNS       0.0 ps
   fast   setup WNS   171.3 ps  TNS       0.0 ps  hold WNS     5.7 ps  TNS       0.0 ps

The new session's route of the failed database also reported 97 spacing markers that neither the route stage nor the ECO stage reported, each between a clock net with a tree non-default rule (``CTS_NDR_1`` to ``CTS_NDR_5``, double spacing) and a neighbour or a rail. Sign-off holds such nets to the LEF's spacing, and its routing and DRC checks passed on this database (below), so these are misses of the non-default rule only. Whether the route stage's database has them as well was not checked.

Net names and parasitics
------------------------

The tree stage names each buffer that it adds and the net behind it alike (``clkbuf_late_404``). Reading the SPEF of the routed block, the ECO stage took the nodes of such nets for pins of the buffers (``STA-1652 pin clkbuf_late_404:18 not found``, up to the message limit of 1,000 in route-2 and in route-3) and timed 438 clock nets without their parasitics; ``make clock-report`` read ``6_3_eco.spef`` against the renamed nets of the final database in the same way. Commit ``8527d75`` renames these nets before any SPEF is written, in the extraction and ECO sessions as at the final stage, and the warnings are gone from the later ECO runs of route-3. The ECO figures of route-2 and the ``clk`` skew of 152 ps that ``make clock-report`` gave for route-2 rest on the incomplete annotation.

Diagnostic continuation
-----------------------

To judge the other fixes without waiting for the markers, the ECO stage's last database was copied in as ``6_3_eco.odb`` in the route-3 build folder, and ``make signoff NUM_CORES=8`` went on from the final stage, without ``--record``. These figures belong to a database that the flow of the time refused for its three router markers (stale, as found above), so they are not a sign-off of the block and are not in ``runs/signoff.csv``.

::

   FAIL  electrical   13 of 14 items passed, 202 s
           fail pending/slew/*: nothing fails under the pending row edt_wheel:electrical:slew/*: remove the row
   PASS  drc          3 of 3 items passed, 1346 s
   SIGNOFF FAIL edt_wheel (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed except ``electrical``, which failed only on its pending row from route-2, so the row is removed. The worst slew is now 269 ps at SS, on the input of a ``scan_out`` port buffer that stands at its pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3, diagnostic
     - route-2
   * - setup, worst (both modes)
     - +6.4 ps at SS
     - +11.2 ps at SS
   * - hold, worst (both modes)
     - +5.5 ps at FF, +7.1 ps at SS
     - +4.5 ps at FF, +19.0 ps at SS
   * - slew, worst at SS
     - 269 ps, 0 pins over 320 ps
     - 352 ps, 25 pins over
   * - clock-pin slew at TT, ``clk`` skew, port register skew
     - 40.1 ps, 131.8 ps, 26.6 ps
     - 39.7 ps, 132 ps, 27.8 ps
   * - power, of it in the macros
     - 43.6 mW, 28.6 mW
     - 43.6 mW, 28.6 mW
   * - static drop from the block pins
     - 0.70% (4.9 mV)
     - 0.71% (5.0 mV)
   * - placed cells, cell area
     - 74,206, 10,660.4 um2
     - 74,178, 10,656.1 um2
   * - DRC, LVS
     - clean in 125 of 621 windows, clean
     - clean in 125 of 621 windows, clean

On the same database, ``make check-views`` passed every session. The fast model's clock-to-output now follows the block's own timing within 2.0 ps at every port (worst ``rel0_valid``), where route-2's ``scan_out`` ports were up to 10.8 ps short, because the port buffers stand at the pins. ``make cases-views`` refused the first seven of its eight edited views with the expected messages, and its last case (SPEF without parasitics) had not finished after 23 minutes when this record was written. ``make scan-shift`` on the final database passed with chains of 1,548 and 1,549 flops. The strap-end drop run gave 4.36% (30.5 mV) on the worse rail, as in route-2. The remaining own checks of this continuation were not waited for.
