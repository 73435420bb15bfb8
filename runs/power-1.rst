power-1: where the standard-cell power goes
==========================================

The block's target for the standard cells is 13.0 mW on the workload at TT, from the sign-off's listing of power by instance. Route-4 took 15.0 mW there and route-5 12.98 mW (``make power-split``, table in route-5), which meets the target by 0.02 mW. The clock network is most of it, and its power follows the capacitance that every clock edge switches.

Capacitance of the clock nets
-----------------------------

``make clock-load`` (``scripts/clock_load.tcl``) adds up the capacitance on every net of the three clock trees, from the Liberty input capacitance of each clock pin and the wire capacitance that ``estimate_parasitics -placement`` gives with clock wires on M5. On the tree stage's database of route-5 and of the trial below, at SS:

.. list-table:: Clock capacitance at the tree stage (fF)
   :header-rows: 1

   * - Load
     - Route-5
     - Gate copies of up to 32 registers
   * - register clock pins (12,592, 0.46 fF each)
     - 5,810
     - 5,810
   * - clock gate clock pins (2.27 fF each)
     - 2,827 (1,369 pins)
     - 2,017 (977 pins)
   * - tree buffer inputs
     - 653 (865 pins)
     - 592 (744 pins)
   * - SRAM clock pins
     - 425
     - 425
   * - wire
     - 6,439
     - 6,433
   * - all
     - 16,154
     - 15,277

Switched on every cycle at 0.7 V and 805.7 MHz, 16.15 pF take 6.4 mW. The registers' own clock pins take a third of that and the wire two fifths, and neither depends much on how the tree is built: the wire runs mostly from each leaf buffer or gate copy to its registers. Each gate copy adds 2.27 fF on the ungated side of the tree, nearly five register clock pins, and switches on every cycle whatever its enable does. Registers take about 5.3 mW more in their own clock circuits at TT (5.31 mW in route-4), which no tree setting changes.

Attempts
--------

Four settings of the tree stage were tried for power, three of them in the trials of cts-3 on route-4's placement and one here on route-5's placement. The power figures of the trials are ``sta::instance_power`` at SS with the flow's default activity, which ``make clock-load`` also sums by class, good only to compare trials.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Clock power, trial against its base
     - Cost
     - Taken
   * - cts-3 e3
     - gate copies clustered on the gate tree by eight within 30 um (the builder's default, four within 341 um)
     - 6.54 to 5.76 mW
     - none seen
     - yes
   * - cts-3 e8
     - ``BUFx4`` leaf buffers in place of ``BUFx8``
     - 5.76 to 5.17 mW
     - none seen
     - yes
   * - cts-3 e9
     - register clusters of 24 within 35 um in place of 16 within 30 um
     - 5.17 to 4.71 mW
     - ungated registers spread 13 ps wider (54.2 to 67.7 ps), over the 60 ps target on their own
     - no
   * - gate copies of up to 32 registers
     - each clock gate copied for at most 32 registers within 30 um in place of 16 within 20 um, ``ICGx5`` above 16
     - tree 4.18 to 3.72 mW, gates 1.51 to 1.24 mW
     - setup -15.9 ps at the tree stage against -7.6 ps (TNS -38.5 ps against -58.3 ps); 1,511 hold buffers against 1,822, 196 fewer of them at ports
     - no, tried after route-5 had started

The last trial ran the tree stage of route-5's flow with that change alone (``make cts``, 3 threads) from route-5's placed database: 793 gate copies in place of 1,185, 960 register groups in place of 1,352, and 0.87 pF less on the clock nets, mostly gate clock pins. On route-5's figures the saving would be about 0.3 mW of switching at TT plus part of the gates' own 0.67 mW. In the same estimate the registers rose by 0.20 mW and the other logic by 0.76 mW, which the default activity does not tie to the tree, so the trial's net effect on the workload is not known. A register group now spans up to 30 um, so the gate delays grow with the load, and the tree stage ended 8 ps further from setup closure. It was not carried further, because route-5 met the target without it, and it is the first change to try where the standard cells need more room.

What limits the standard-cell power is the capacitance of the register clock pins and of the leaf wires, which the RTL's clock gating decides more than the tree does: 7,872 of the 12,397 ``clk`` registers sit behind a gate, and the other 4,525 see every edge (``make clock-report`` of route-5).
