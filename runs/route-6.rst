route-6: the mended RTL and the strap-end grid, stopped in the ECO stage
=========================================================================

The RTL with the five mends and the grid of grid-1 were taken from an empty build folder by one ``make -j3 signoff NUM_CORES=8 RECORD=--record`` in a clean clone at commit ``c5d5ee5``. An earlier start at ``c2cf68a`` stopped at once in ``make power-sources``: the outline follows the synthesized area, the mended RTL gave a die of 268.06 x 225.18 um (was 267.41 x 224.64 um), and the committed feed points still had the north strap ends at y = 224.540 um. ``c5d5ee5`` holds the feed points of the new outline.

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
     - 66,482 cells with 552 spare gates and 46 ties, 9,827 um2, 52.6% utilization, SLVT 5.4% of cells; 65,235 synthesized
   * - tree stage
     - -12.1
     - -31.7
     - -9.1
     -
   * - global route
     - -3.6
     - -21.7
     - +0.1
     - no overflow, 15.41% of the resources
   * - detailed route
     -
     -
     -
     - 0 markers, 35 minutes, 31.5 GB at the peak
   * - ECO stage
     -
     -
     -
     - stopped, see below

After extraction, the ECO stage's repair found no setup miss, 3 slew misses (3 buffers) and 27 hold endpoints (21 hold buffers). Its detailed route stopped with ``[ERROR DRT-1231] Pin u_enqueue.horizon_limit\[16\]_reg/SE does not have access point``. The stage removed the wires of that pin's net and ran again, which stopped with the same error on ``u_lane0.due_fifo\[5\]\[10\]_reg/SE``. Both pins are on scan enable nets (``net13350`` from ``place13351`` with 44 pins, ``net13323`` from ``place13324`` with 22) whose wires were already removed for rerouting, so removing them again changed nothing around the pin.

Commit ``14d4f16`` made every route of the stage retry DRT-1231 in the same way, and ``make signoff`` was run again on the same build, which rebuilt the ECO stage alone. The third attempt routed, but the first round ended with 414 markers after 64 iterations (shorts, spacing and end-of-line rules on M2 and M3), the second round started from 11,633 and the stage stopped with ``eco: the incremental route left 231 live markers``.

Commit ``a422e1c`` removes the wires of every net with a pin on a cell within 2 um of the named pin before the route runs again, and its ECO stage was run on the same build. The third attempt routed again, and its markers went 1,259, 260, 231, 215, 212, 211 and then stayed at 210 to the 64th iteration. The second round started from 9,315 markers, mostly shorts and end-of-line rules on M2 and M3, and the run was stopped there, since it was not converging and the session's time was short.

Not tried: finding why the two scan enable pins lose their access points, which the routed database of the detailed route stage did not show; routing the ECO stage's changes with every wire removed and the guides kept; or holding the slew repair off the scan enable nets. No final database, GDS, view or sign-off figure exists for this RTL and grid.
