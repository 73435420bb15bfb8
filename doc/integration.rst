Integration
===========

``edt_wheel`` is delivered as a hard block for the seven-metal ASAP7 stack, and the NIC places two copies of it, one for each port. This chapter gives what the chip team needs to place, connect, time and test the block. The design itself is in the specification, and the ports and registers are in the Interface chapter.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - the routed block on M1 to M7. The SRAM macros of the kit are abstracts without layout, so their cells in the GDS are empty, and the block's DRC and LVS cover only the shapes around them.
   * - LEF abstract
     - size, pins and obstructions on the seven-layer stack, with ``VDD`` and ``VSS`` pins on the M7 straps
   * - Liberty
     - one timing model for the slow corner (SS) and one for the fast corner (FF), each written in a session of its own with only that corner loaded, from the SDC without its driving cell. They include the SDC's 5% derates and the 10% on the SRAM macros, so a chip that derates the block instance again counts them twice. The macro arcs rest on the kit's typical-only SRAM view, so every Liberty figure that passes through a macro is an estimate.
   * - netlist
     - the final Verilog netlist with the scan chains stitched
   * - SPEF
     - the parasitics of the routed block, extracted with the kit's one RC set
   * - SDC
     - one file per mode, ``func`` and ``shift``, as used for sign-off

``make views`` builds every view from a clean checkout with the installed tools, running the whole flow to the routed database first, so it takes hours. ``make check-views`` reads each view back in a fresh session. Every product is written under ``build/flow/views`` and none of them is kept in the repository. The views come from a block that is not signed off.

Seven-metal stack
-----------------

The flow runs on a copy of the ASAP7 platform under ``build/``, which a layer-removal script writes before any stage. The script removes M8, M9, V7 and V8 from the copy: their layers, vias and via rules from the technology LEF, their entries in the RC settings, and the routing tracks and layer lists that name them. The installed kit is left unchanged. The DRC and LVS decks are used as installed. The block has no shape on the removed layers (GDS layers 75, 80, 85 and 90 in the kit's layer map), so the rules of those layers find nothing.

The chip team can run the same script on its own installation of the kit, so that chip-level placement, routing and extraction see the same stack as the block's LEF abstract.

Clocks and resets
-----------------

The three clocks enter at their own pins and are used as they arrive, with no divided or generated clock inside the block.

.. list-table::
   :header-rows: 1

   * - Port
     - Source
   * - ``clk``
     - the port's 512-bit MAC path clock
   * - ``ahb_hclk``
     - the fabric clock of the AHB-Lite interconnect
   * - ``ts_clk``
     - the time-distribution clock of the time-sync agent

The three clocks are asynchronous to each other and need no phase relation. Each reset may be asserted at any time, without its clock running, and in any order with the other two. The block releases each through a synchronizer of its own domain, and every crossing holds its own reset until both of its domains are out of reset, so the chip needs no reset sequencing. Requests in flight across a crossing whose reset is asserted are dropped and never made up. The outcome of each reset alone, and of an access in the first cycle after it ends, is given in the Interface chapter, section Resets of one domain. Note that a core reset (``rst_n``) leaves the block disabled until software has reprogrammed it and the time has been loaded.

Port timing
-----------

Every budget is the share of the period given to the outside, as input or output delay, and counts from the mean clock arrival at the block's registers. The chip must therefore balance the clock at its own registers on these paths to the block's mean insertion delay, which the Liberty model gives. The registers on port paths are held close to that mean at sign-off.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``enq_*``
     - ``clk``
     - 45%
     - 45%
   * - ``rel0_*``, ``rel1_*``
     - ``clk``
     - 65%
     - 65%
   * - ``ahb_*``
     - ``ahb_hclk``
     - 50%
     - 50%
   * - ``ts_*``
     - ``ts_clk``
     - 40%
     -
   * - ``scan_*`` in ``func``
     - the chain's clock
     - 40%
     - 40%
   * - every port in ``shift``
     - shift clock
     - 40%
     - 40%

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 5 fF load. The release budget is the widest because the schedulers sit across the die and decide eligibility in the same cycle. The time left inside the block for each interface is derived in the specification, section Sizes and budgets.

Power
-----

The ``VDD`` and ``VSS`` pins are the M7 straps of the block grid, and the chip grid must land on them at the north and south die edges. The block's static drop is judged with the supply fed only at those strap ends, against the block's limit in the specification. Drops add along the supply path, so the chip grid must be budgeted with the block's measured drop subtracted from the chip's total. The sign-off run of route-1 measured 63.4 mV (9.05%) on VDD and 50.7 mV (7.25%) on VSS, both worst at the lane 0 register file in the east band, against the block's own limit of 3%. This is not met yet, and the grid will change.

Scan
----

The block has ten scan chains, on ``scan_in[9:0]`` and ``scan_out[9:0]``, with ``scan_en`` and ``scan_mode`` as their controls. Shift runs at 100 MHz on all three clock pins with ``scan_en`` and ``scan_mode`` at 1, and ``scan_mode`` hands every reset to the tester. In functional operation both are held at 0. The clock domain of each chain is given in the specification, section Clocks, resets and modes, and the chains are stitched by location after placement. Every chain runs from its ``scan_in`` port buffer to its ``scan_out`` port buffer through scan flops with only a QN output, so each flop inverts, and the tester must allow for the parity of the chain length.

Two copies
----------

Both copies are the same block and the same views. Each takes the clock and reset of its own port, its own ``ahb_hsel`` from the fabric decoder, and its own time-distribution inputs, and the two have no signal in common inside the block. The chip sees twenty scan chains in all. A copy placed mirrored about the vertical axis keeps its supply feeds at the north and south ends but has its enqueue pins on the east and its release pins on the west.

What is not yet closed
----------------------

The measured figures of the block come from the runs recorded in ``runs/``, and those of the routed block from the sign-off run of route-1. The block is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - State
   * - setup and hold slack in both modes, at every corner
     - setup met everywhere; hold 5.4 ps short at SS and 6.0 ps at FF on up to six scan shift endpoints in ``u_list_manager1``
   * - clock insertion delay and port register skew
     - mean ``clk`` arrival at the registers 290 ps at SS and 181 ps at FF, port register skew 21 ps; register clock pins behind the clock-gate copies up to 208 ps of slew at TT, against 60 ps
   * - static drop per rail, with feeds at the M7 strap ends
     - VDD 9.05%, VSS 7.25%, against 3%
   * - cells, SLVT share, core area and utilization
     - 78,079 cells, 4.8% SLVT, core 256.61 x 213.84 um, 54.5%
   * - strap share of the tracks on M5, M6 and M7
     - 15.1%, 10.9% and 17.3%, measured on the layout
   * - shapes on the removed layers, LVS
     - none, LVS clean
   * - DRC
     - no marker beyond those of a stock block in the 125 of 621 windows that the sign-off run of route-1 drew
   * - paced and due throughput of the sustained testbench run
     - 326.5 and 612.4 Mpps (``test=workload``)
   * - scan chains
     - eight chains of 1,548 or 1,549 flops on ``clk``, 81 flops on ``ahb_hclk`` and 100 on ``ts_clk``, each shifted through in the gate-level simulation of the final netlist

A layout change will move the outline: at 52% utilization and an aspect ratio of 1.2, the routed block's cells, taps and macros need a core of about 262.7 x 218.9 um.
