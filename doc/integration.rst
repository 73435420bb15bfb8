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
     - one timing model per corner of the kit (SS, TT and FF). The macro arcs inside them rest on the kit's typical-only SRAM view with the derate for such a view, so every Liberty figure that passes through a macro is an estimate.
   * - netlist
     - the final Verilog netlist with the scan chains stitched
   * - SPEF
     - the parasitics of the routed block, extracted with the kit's one RC set
   * - SDC
     - one file per mode, ``func`` and ``shift``, as used for sign-off

The Makefile builds every view from a clean checkout with the installed tools, and the hand-off target runs the whole flow to the routed database first, so it takes hours. Every product is written under ``build/`` and none of them is kept in the repository. The views are not signed off yet.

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

The ``VDD`` and ``VSS`` pins are the M7 straps of the block grid, and the chip grid must land on them at the north and south die edges. The block's static drop is judged with the supply fed only at those strap ends, against the block's limit in the specification. Drops add along the supply path, so the chip grid must be budgeted with the block's measured drop subtracted from the chip's total. That figure comes from the sign-off run and is not yet measured.

Scan
----

The block has ten scan chains, on ``scan_in[9:0]`` and ``scan_out[9:0]``, with ``scan_en`` and ``scan_mode`` as their controls. Shift runs at 100 MHz on all three clock pins with ``scan_en`` and ``scan_mode`` at 1, and ``scan_mode`` hands every reset to the tester. In functional operation both are held at 0. The clock domain of each chain is given in the specification, section Clocks, resets and modes, and the chain lengths are recorded with the run that stitches them.

Two copies
----------

Both copies are the same block and the same views. Each takes the clock and reset of its own port, its own ``ahb_hsel`` from the fabric decoder, and its own time-distribution inputs, and the two have no signal in common inside the block. The chip sees twenty scan chains in all. A copy placed mirrored about the vertical axis keeps its supply feeds at the north and south ends but has its enqueue pins on the east and its release pins on the west.

What is not yet closed
----------------------

The measured figures of the block come from the runs recorded in ``runs/``. The trial netlist has been placed but not routed, so only the figures below are measured so far, and none is signed off.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - State
   * - setup and hold slack in both modes, at every corner
     - placed with ideal clocks only (run place-5): setup WNS -5.0 ps at the slow corner, hold -10.6 ps at the fast corner before repair
   * - clock insertion delay and port register skew
     - not yet measured, no clock tree
   * - static drop per rail, with feeds at the M7 strap ends
     - not yet measured at sign-off
   * - placed cells, SLVT share, core area and utilization
     - 67,069 cells, 5.7% SLVT, core 258.55 x 215.46 um, 52.0% (run place-5)
   * - strap share of the tracks on M5, M6 and M7
     - 19.2%, 12.8% and 19.2% by the grid's widths and pitches, not yet measured on the layout
   * - shapes on the removed layers, DRC and LVS
     - not yet run
   * - paced and due throughput of the sustained testbench run
     - 326.5 and 612.4 Mpps (``test=workload``)
   * - scan chain lengths and the shift simulation
     - not yet run, chains not stitched
