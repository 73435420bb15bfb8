Integration
===========

``edt_wheel`` is delivered as a hard block for the seven-metal ASAP7 stack, and the NIC places two copies of it, one for each port. This chapter gives what the chip team needs to place, connect, time and test the block. The design itself is in the specification, and the ports and registers are in the Interface chapter.

Hand-off views
--------------

``make views`` writes every view from the final database into ``build/flow/views``, and ``make check-views`` reads them back. None of them is kept in the repository. The views of release 1.1 come from the signed-off database of route-5, and those of release 1.0 from route-4's.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - View
     - File
     - Content
   * - GDS
     - ``edt_wheel.gds``
     - the routed block on M1 to M7, as streamed out by the flow. The SRAM macros of the kit are abstracts without layout, so their cells in the GDS are empty, and the block's DRC and LVS cover only the shapes around them.
   * - LEF abstract
     - ``edt_wheel.lef``
     - size, signal pins on M4 (west and east edges) and M5 (south edge), ``VDD`` and ``VSS`` pins as the M7 straps over their whole length, and an obstruction over the whole block on each of M1 to M7 and on no other layer
   * - Liberty
     - ``edt_wheel.slow.lib``, ``edt_wheel.fast.lib``
     - one timing model for the slow corner (SS) and one for the fast corner (FF), described under Timing models
   * - netlist
     - ``edt_wheel.v``, ``edt_wheel.lvs.v``
     - the final Verilog netlist with the scan chains stitched and without taps, fill and decaps, and the same netlist with every cell and its supply connections for LVS
   * - SPEF
     - ``edt_wheel.slow.spef``, ``edt_wheel.fast.spef``
     - the parasitics of the routed block, extracted with the kit's one RC rule set, so both files hold the same values
   * - SDC
     - ``edt_wheel.func.sdc``, ``edt_wheel.shift.sdc``
     - one file per mode, ``func`` and ``shift``, as used for sign-off

The models are written from the copies ``edt_wheel.slow.model.sdc`` and ``edt_wheel.fast.model.sdc``, which are the ``func`` constraints without ``set_driving_cell`` and stay beside the models. The output loads are cleared before a model is written, so that its clock-to-output tables hold the chip's load alone.

``make check-views`` reads the views into fresh databases on the seven-metal platform, one session for each group of items, and stops after the first session with a failing item.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement
   * - layers
     - the LEF names no layer but M1 to M7, and the GDS has no shape on V7, M8, V8, M9 or V9
   * - pins
     - the signal pins of the LEF, the netlist and both models agree in name and direction, every signal pin touches the block edge on the layer of that edge, and every supply shape is on M7
   * - obstructions
     - M1 to M7 each blocked over the whole block, and no other layer
   * - supply pins
     - each of ``VDD`` and ``VSS`` covers exactly the M7 straps that carry its net in the GDS, strap by strap
   * - model timing
     - each model's setup at every input and clock-to-output at every output is within 5 ps or 2% of the block's own figure, whichever is larger, at its corner
   * - fast model
     - every clock-to-output of the fast model is shorter than the slow one, and the median ratio is at most 0.8
   * - netlist and SPEF
     - the netlist links with no physical-only cell, every driver with a load is annotated at both corners, and each mode's SDC reads without a warning
   * - LVS netlist
     - every supply pin of every cell is connected

The block's own figures are timed from the written netlist, SPEF and model SDC copy, in the same way as the model is written. The 5 ps or 2% tolerance is there because a model keeps one arc for each port and clock, tabled over input slew and output load, and the block's figure is read at its own slew and load, between or below the table points.

``make cases-views``, which ``make signoff`` runs, edits copies of the written views at run time and requires the check to refuse each of them: an obstruction on M8, an open M3 obstruction, a renamed signal pin, the ``VDD`` pin moved off its straps, 50 ps more on one setup check and one clock-to-output of the slow model, the slow model passed off as the fast one, a cell without its ``VDD`` connection in the LVS netlist, and a tap cell in the netlist beside a slow SPEF that holds no net. The GDS layer check refuses a GDS with a shape on M8 in ``make cases-gds``.

Timing models
-------------

Each model is written in a session of its own with only its corner loaded. A fast model written beside the slow corner carries nearly the slow clock-to-output, which would hide hold misses at the chip.

A model gives, for each input, setup and hold against the clock pin that captures it, and for each output the clock-to-output from the clock pin that launches it, with the block's clock tree included. It holds no clock uncertainty and no OCV derate, because the timing model writer of the installed OpenROAD leaves both out, and the block's own figures in the check are timed without them too. The chip therefore sets its own uncertainty and derate on paths through the block instance. The block is signed off with 5% on cells and wires and 10% on the SRAM macros, and a chip derate on the instance applies its own figure to the macro arcs too.

The asynchronous resets (``rst_n``, ``ahb_hresetn`` and ``ts_rst_n``) are bounded inside the block by a maximum delay of one period of their clock without clock latency, not by a setup check. Their model arcs are ordinary setup arcs against their clock pin, which include the clock insertion delay, and the check leaves them out. The model's hold arcs are not compared with the block.

The macro arcs rest on the kit's SRAM views, which are typical only, so every model figure on a path through a macro is an estimate.

Seven-metal stack
-----------------

The flow runs on a copy of the ASAP7 platform under ``build/``, which the layer-removal script ``flow/asap7_7m.tcl`` writes before any stage. The installed kit is left unchanged. The chip team can run the same script alone on its own installation, so that chip-level placement, routing and extraction see the same stack as the block's abstract:

::

   tclsh flow/asap7_7m.tcl $FLOW_HOME/platforms/asap7 DEST

DEST is any folder, and it is replaced if it exists. The Liberty and cell GDS folders are linked, every other file is copied, and the files below are edited. ``DEST/removed_layers.txt`` lists each removal. Two runs on the same kit write the same bytes, whether into two folders or over an earlier copy, which ``make check-platform`` confirms.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Edit
   * - technology LEF
     - the layers V7, M8, V8, M9, V9 and Pad, and every via and via rule that uses one of them
   * - ``setRC.tcl``
     - the resistance of V7 and V8 (the kit gives M8 and M9 no layer RC)
   * - ``rcx_patterns.rules``
     - the extraction tables of metal levels 8 to 10 and every table that couples to them, with the layer count set to 7
   * - ``openlane/config.tcl``
     - the entries of the removed layers and vias in the RC lists
   * - ``openRoad/make_tracks.tcl``
     - the tracks of M8, M9 and Pad
   * - ``config.mk``
     - ``MAX_ROUTING_LAYER`` set to M7, and the minimum routing, clock and pin layers checked to lie at or below M7
   * - KLayout ``.lyt``
     - the LEF/DEF layer map, with which the flow streams out the GDS, and the connectivity and symbols of the removed layers
   * - KLayout ``.lyp``
     - the display entries of GDS layers 75, 80, 85, 90 and 95

The DRC deck is used as installed. The block has no shape on the removed layers, so the deck's rules for those layers find nothing. The kit has no LVS deck of its own. The flow replaces the ``.lyt`` file's LEF entry with the LEFs of its run, so the entry left in the copy is never read.

The script stops with an error and leaves DEST unchanged when a file, folder, layer or section that it expects is missing, when the kit holds a separate layer map file, which the flow would read from the installed kit in place of the ``.lyt`` map, or when a copied file other than the DRC deck still names a removed layer. ``make cases-platform`` shows the error for a kit without M8, one without its ``.lyt`` file, one without its cell GDS folder and one with a separate layer map file.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 12 73

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``enq_*``, between 10% of the die height and the overflow macro's halo
   * - east
     - M4
     - ``rel0_*`` in 55% to 95% of the die height, ``rel1_*`` in 5% to 45%
   * - south
     - M5
     - west to east: ``ahb_*`` in 4% to 32% of the die width, ``ts_*`` in 35% to 47%, ``clk`` and ``rst_n`` in 49% to 51%, ``scan_*`` in 69% to 95%

The north edge has no signal pin. ``VDD`` and ``VSS`` are the M7 straps, which run from the south edge to the north edge and are described under Power. The position of every pin is listed in the Block pins chapter, which is generated from the LEF abstract (``make pins RUN=name`` writes it from the abstract of a run). The chapter was written from the abstract of route-7, on the outline of the current RTL; the abstracts of route-2 to route-5 gave the table of release 1.1. Signal pins lie on the kit's M4 and M5 tracks in block coordinates, and the pins of the bits of a bus are interleaved with other pins of the same group.

Power
-----

The ``VDD`` and ``VSS`` pins are the M7 straps of the block grid, which run the full height of the block. Each strap is 0.544 um wide, straps of one net are 7.680 um apart, and ``VDD`` and ``VSS`` alternate 3.840 um apart. In block coordinates the ``VSS`` strap centres are at x = 8.400 + 7.680 n um (n = 0 to 33) and the ``VDD`` strap centres at x = 12.240 + 7.680 n um (n = 0 to 32). These positions are those of the current grid and outline, and are listed as the feed points of the sign-off's drop analysis in ``signoff/edt_wheel.power.toml``. They stay while the floorplan and grid are unchanged. No chip wire crosses the block on seven metals, so the chip grid must land on the straps at the north and south die edges, and the block is fed there alone.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - power on the ``test=workload`` activity
     - 41.55 mW, 28.55 mW of it in the macros (their Liberty clock-pin energy and the specification's fixed figure for each macro) and 13.00 mW in the standard cells
     - sign-off of route-14
   * - static drop with the supply fed only at the strap ends on the north and south die edges
     - 3.53% (24.7 mV) on ``VDD`` and 3.11% (21.8 mV) on ``VSS``, against 3%
     - sign-off of route-14

The block is not signed off on the static drop. Route-5's sign-off analysis with these feed points, on the grid of release 1.1, read 4.23% (29.6 mV) on ``VDD`` and 3.38% (23.6 mV) on ``VSS``, worst at the register file ``u_order_check0.u_last1`` in the east band. The current grid takes the kit's widest M7 strap and 17.7%, 17.2% and 18.3% of the tracks on M5, M6 and M7, and route-14's analysis, on the RTL of ``979d100``, reads 3.53% on ``VDD``, worst at (240.1, 135.3) um in the east band, and 3.11% on ``VSS``, worst at (187.0, 85.3) um, so the item stands in ``signoff/pending``. A chip with no layer over the block must budget this drop on top of its own.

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

The chip balances its own clock at the block's pins to the mean insertion delay below, from the sign-off run of route-5 (release 1.1). The mean counts every register clock pin of the clock.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Mean insertion delay, SS
     - TT
     - FF
   * - ``clk``
     - 309 ps
     - 233 ps
     - 191 ps
   * - ``ahb_hclk``
     - 98 ps
     - 71 ps
     - 57 ps
   * - ``ts_clk``
     - 167 ps
     - 120 ps
     - 94 ps

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Clock
     - Skew at SS, ``make clock-report``
     - Port registers, sign-off
   * - ``clk``
     - 56.9 ps over 12,396 registers, ``scan_valid_reg`` apart
     - 23.7 ps at SS, 18.4 ps at TT, 16.2 ps at FF
   * - ``ahb_hclk``
     - 19.1 ps
     - 11.7 ps at SS
   * - ``ts_clk``
     - 18.0 ps
     - 10.4 ps at SS

The tree is balanced at the registers, so a register behind a clock gate arrives with the ungated ones around it: the three classes (ungated, behind one gate, behind two gates) have means within 5.4 ps of each other at SS. The sign-off's own ``clk`` skew, 123.0 ps, counts every clock pin with the block's 5% late derate and its own extraction, and so includes two kinds of pins that are clocked early on purpose:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Pins
     - Ahead of the mean at SS
     - Reason
   * - ``scan_valid_reg/CLK``
     - 107 ps
     - its output reaches the enables of many gate copies, whose clocks are held ahead of their registers; its own inputs keep more than 200 ps of setup slack
   * - clock pins of the nine SRAM macros
     - 33.6 to 51.2 ps, from the 32 registers nearest each
     - the macros need about 50 ps of hold at their inputs, and those inputs keep 60 ps or more of setup slack
   * - clock pins of the four register files
     - 12.4 ps ahead to 19.6 ps behind
     - balanced with their registers, because their inputs have little setup slack

These leads are part of the block's own timing and need nothing from the chip. ``make clock-report`` lists each of these pins with its arrival.

The nets of the upper levels of the three trees, 59 in all, carry the non-default rule ``CLOCK_TREE``: the LEF's width on every layer, double spacing on M4 to M7, where the trees run on M5 and M6, and the LEF's spacing on M1 to M3. The leaf nets to the registers, the nets below the gates and the nets of the balancing buffers carry no rule. Near a pin the detailed router narrows a wire with a rule to the LEF's spacing and leaves those shapes out of its own count, while a router in a later session holds them to the rule: in route-4, whose rule asked for double spacing on every layer, a later route found 95 misses, all on M1 to M3 at the pins of tree buffers. ``make clock-rule`` runs the detailed router's first pass on the final database in a session of its own and fails on any marker beside a net with a rule. Where the router stops at a pin without an access point (DRT-1231), the check removes the wires of the nets without a rule on that cell and the cells touching it, routes them again with new access points and lists them, and it gives no verdict where a net with a rule would have to be routed again. On route-5's final database it found no marker at all.

The three clocks are asynchronous to each other and need no phase relation, and the chip must time them as asynchronous groups at the block. Each reset may be asserted at any time, without its clock running, and in any order with the other two. The block releases each through a synchronizer of its own domain, and every crossing holds its own reset until both of its domains are out of reset, so the chip needs no reset sequencing. Requests in flight across a crossing whose reset is asserted are dropped and never made up. The outcome of each reset alone, and of an access in the first cycle after it ends, is given in the Interface chapter, section Resets of one domain. Note that a core reset (``rst_n``) leaves the block disabled until software has reprogrammed it and the time has been loaded.

Every signal port is timed on one clock, as given in the Interface chapter. Inside the block, AHB requests and time steps and loads reach ``clk`` through toggle synchronizers, and acknowledges and read data return to ``ahb_hclk`` the same way. The block's SDC bounds each of these crossings by one period of the receiving clock and gives it no hold relation.

Port timing
-----------

Every budget is the share of the period given to the outside, as input or output delay, and counts from the mean clock arrival at the block's registers. The chip must therefore balance the clock at its own registers on these paths to the block's mean insertion delay, which the timing models include. The registers on port paths are held close to that mean at sign-off. The block was closed against these budgets, and the models give the setup and clock-to-output that they leave.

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

Scan
----

The block has ten scan chains, on ``scan_in[9:0]`` and ``scan_out[9:0]``, with ``scan_en`` and ``scan_mode`` as their controls. Shift runs at 100 MHz on all three clock pins with ``scan_en`` and ``scan_mode`` at 1, and ``scan_mode`` hands every reset to the tester. In functional operation both are held at 0. The clock domain of each chain is given in the specification, section Clocks, resets and modes, and the chains are stitched by location after placement. Every chain runs from its ``scan_in`` port buffer to its ``scan_out`` port buffer through scan flops with only a QN output, so each flop inverts, and the tester must allow for the parity of the chain length. The scan port buffers stand at their pins, as the other port buffers do, so the chip's load on a ``scan_out`` pin sees no long wire inside the block.

Spare cells
-----------

The block holds 552 spare gates for metal-only changes, in 46 groups of twelve, each group with a tie cell of its own. ``flow/spares.tcl`` makes them in the placement stage, after global placement and scan stitching and before repair, so that detailed placement legalizes them with the other cells. Each unit with at least 50 cells that carry its instance name gets groups in proportion to its share of those cells, at least one: 11 each for ``u_list_manager0`` and ``u_list_manager1``, 6 each for ``u_lane0`` and ``u_lane1``, 3 for ``u_cascade``, 2 for ``u_registers``, and one each for ``u_enqueue``, ``u_ahb_slave``, ``u_order_check0``, ``u_order_check1``, ``u_time_base``, ``u_time_sync`` and ``u_wheel_state``. A unit with several groups is cut in halves across its longer side until it has one part for each group, and each group stands at the centre of its part, or at the nearest spot clear of every macro and halo.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - count
     - 552 spare gates and 46 tie cells
   * - mix in each group
     - 2 ``INVx2``, 2 ``BUFx2``, 2 ``NAND2x1``, 2 ``NOR2x1``, 1 ``AOI21x1``, 1 ``OAI21x1``, 1 ``AOI22x1``, 1 ``AO22x1``, all ``_ASAP7_75t_L``. The library has no multiplexer; ``AO22x1`` with an ``INVx2`` on its select makes one. Every ``*xp*`` and ``*x1p*`` cell is dont-use in the flow, so the x1 sizes are taken.
   * - area
     - 51.6 um2 of gates and 2.0 um2 of tie cells
   * - tie rule
     - every input of a group is tied low to the group's ``TIELOx1_ASAP7_75t_L``, and every output is left open. Spares, tie cells and tie nets are dont_touch, so that repair leaves them alone. ``global_connect`` skips dont_touch cells, so the script connects their supply pins itself. An ECO clears dont_touch on a spare and on its tie net before it rewires them, since the database refuses to connect a pin of a dont_touch cell (ODB-0369).
   * - names
     - gates ``spare_<unit>_<n>``, with the unit's instance name less ``u_``, twelve to a group; tie cells ``spare_<unit>_tie_<g>`` and their nets ``spare_<unit>_tie_<g>_net``
   * - list
     - ``make spare-list`` writes every spare gate of the final database with its master, its origin in um and its orientation, then the count and area of each type, to ``build/flow/reports/spares.txt``. It fails when the database holds no spare, when a spare or tie cell is unplaced, when a spare's output is connected or when one of its inputs is not tied low, so an ECO that takes a spare into use renames it out of ``spare_*``.

The block has no spare flip-flop. The sign-off's ``equiv``, ``structure`` and ``crossings`` checks passed on route-4's final database with an extra ``SDFHx1_ASAP7_75t_L`` whose inputs and clock were tied low, but the project's floorplan and chain check and the scan shift simulation count every scan flop and refused it as a flop on no chain, and a flop whose clock reaches no clock port stops ``make clock-report``.

Two copies
----------

Both copies are the same block and the same views. Each takes the clock and reset of its own port, its own ``ahb_hsel`` from the fabric decoder, and its own time-distribution inputs, and the two have no signal in common inside the block. The chip sees twenty scan chains in all.

The placement of each copy must respect the following:

* The orientation keeps the M7 straps vertical: R0, MY, MX or R180. A quarter turn would lay the straps and pins across the kit's preferred directions.
* With the kit's tracks, whose M4 and M5 pitch is 0.048 um, the pins stay on the chip's tracks when the instance origin is a multiple of 0.048 um along an axis that is not mirrored. Along a mirrored axis, the origin plus the block's size along that axis must be 0.024 um more than a multiple of 0.048 um.
* The chip grid must reach the M7 strap ends on both the north and the south edge of each copy.
* A copy mirrored about the vertical axis has its enqueue pins on the east and its release pins on the west, and one mirrored about the horizontal axis has its AHB, time, clock and scan pins on the north.

What the views rest on
----------------------

The views rest on the final database of the run that wrote them, on the kit's SRAM views, which are typical only, and on the tool behaviour described under Timing models. The following were not checked on the views:

* DRC and LVS of the GDS, which sign-off runs on the flow's own GDS rather than the copy in the views.
* the models' hold arcs, and the models' figures against any corner but their own.
* the abstract in a chip-level route or a chip-level DRC, and antenna data, which the abstract does not carry.
* the SPEF values beyond their annotation, and the SDC files beyond reading them without a warning.
* the layer-removal script on any installation but this machine's.

Sign-off state
--------------

Release 1.1 was signed off: the sign-off run of route-5, made by ``make signoff`` from a clean checkout, gave SIGNOFF PASS in both modes at every corner, and the project's own checks passed on its final database, GDS and views. The current RTL and grid are not signed off. The latest layout run, route-17, on the current RTL with the flow of commit ``8b98e0f``, gave SIGNOFF OPEN with only the static drop open (3.48% on ``VDD`` and 3.13% on ``VSS`` against 3%, listed in the open items), with setup +12.2 ps at SS, hold +3.2 ps at FF, a ``clk`` skew of 113.9 ps over every clock pin and a port register skew of 26.1 ps at SS in the sign-off. Its ECO stage gave five registers and two clock gates at the end of the classifier's paths a later clock by a buffer each, so those registers are clocked up to one buffer later than the tree alone would clock them, still no later than the latest register. Of the project's own checks on its final database, GDS and views, the standard-cell power failed (13.60 mW against 13.0 mW). The others passed, among them the ``clk`` skew at the registers (49.3 ps at SS against 60 ps), the hold buffer count (2,289 against 2,500) and the clock-net rule check. The views and figures of this chapter that name route-5 are those of release 1.1; the table below is route-5's.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - State
   * - setup and hold slack in both modes, at every corner
     - met, worst setup +13.8 ps at SS and worst hold +4.4 ps at FF
   * - clock-pin slew at TT and port register skew
     - 41.6 ps against 60 ps, and 23.7 ps against the sign-off's 62 ps (5% of the period)
   * - slew and capacitance
     - met at every corner, worst slew 289 ps against the Liberty limit of 320 ps
   * - static drop per rail
     - 0.92% from the block pins, against 3%, and 4.23% on VDD with feeds at the M7 strap ends only
   * - cells, SLVT share, core area and utilization
     - 70,325 cells, 6.1% SLVT, core 256.61 x 213.84 um, 53.7%
   * - strap share of the tracks on M5, M6 and M7
     - 15.1%, 10.9% and 17.3%, measured on the layout
   * - shapes on the removed layers, LVS
     - none, LVS clean
   * - DRC
     - no marker beyond those of a stock block in the 125 of 621 windows that the sign-off run drew; the other windows were not checked
   * - paced and due throughput of the sustained testbench run
     - 326.5 and 612.4 Mpps (``test=workload``)
   * - scan chains
     - eight chains of 1,548 or 1,549 flops on ``clk``, 81 flops on ``ahb_hclk`` and 100 on ``ts_clk``, each shifted through in the gate-level simulation of the final netlist
   * - clock-net rule, spare cells
     - no miss of ``CLOCK_TREE`` on its 59 nets in a detailed route of the final database; 552 spare gates and 46 tie cells, each placed, tied and open
   * - hand-off views, ``make check-views`` and ``make cases-views``
     - every session of ``make check-views`` passed on route-5: layers, abstract, pin sides, obstructions, pins of the LEF, netlist and models, both models' timing (within 3.2 ps of the block's own at SS and 2.9 ps at FF), supply pins on the straps, the LVS netlist, and the netlists and SPEF of both modes; ``make cases-views`` refused every edited view as expected

A layout change will move the outline: at 52% utilization and an aspect ratio of 1.2, the routed block's cells, taps and macros need a core of about 262.7 x 218.9 um.
