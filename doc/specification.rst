Specification
=============

The block ``edt_wheel`` is the earliest-departure-time pacing wheel of one port of a 2x400G host NIC. It takes transmit descriptors with a departure time, holds them in a two-level timing wheel over two element-store banks, and hands each one to the transmit queue schedulers once the local copy of the port's IEEE 1588 time has passed its departure time. It is hardened as one flat level on the ASAP7 kit cut to seven metals, and it runs at 805.7 MHz (1,241 ps), the clock of the port's 512-bit MAC path (412.5 Gb/s of 64b/66b code over 512 bits). The NIC places two copies. The requirements are those of the NIC hand-off requirements, and the ports, registers and their behaviour are given in the Interface chapter.

Data flow and units
-------------------

A descriptor enters at ``edt_enqueue`` and is classified once against the wheel time W. A due descriptor goes straight to the order check of its lane and never touches a bank. A paced descriptor is linked by its bank's list manager into a level-0 or level-1 slot, and a descriptor beyond level 1 is written to the overflow table. The wheel state keeps the occupancy of every slot, and the slot search gives each lane its next ended level-0 slot and the cascade its next level-1 slot. A lane walks the slot's list one record per cycle, and each record passes the order check into the staging buffer and the output register. The cascade moves level-1 lists into level 0 ahead of their period and rescans the overflow table.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 8 70

   * - Unit
     - Count
     - Function
   * - ``edt_enqueue``
     - 1
     - port skid buffer, classification against W (due, level 0, level 1, overflow, reject)
   * - ``edt_list_manager``
     - 2
     - one per bank: bank arbitration, free records, head and tail table access, insert, link and walk addressing
   * - ``edt_wheel_state``
     - 1
     - occupancy bitmaps in flops (256 bits per level and bank), cursors, wheel time W
   * - ``edt_slot_search``
     - 1
     - next occupied slot at or after a cursor in a 256-bit map, in two stages of 16 groups of 16
   * - ``edt_cascade``
     - 1
     - level-1 to level-0 moves, remainder lists, overflow rescan, the overflow macro and its ring pointers
   * - ``edt_release_lane``
     - 2
     - walk control, staging buffer of ``STAGE_DEPTH`` entries, output port register
   * - ``edt_order_check``
     - 2
     - last departure time of the lane's 512 queues, reset and ageing sweeps
   * - ``edt_time_base``
     - 1
     - 64-bit ns and 32-bit fraction timer, increment, steps and loads
   * - ``edt_time_sync``
     - 1
     - ``ts_clk`` capture of step codes and time loads, crossing into ``clk``
   * - ``edt_ahb_slave``
     - 1
     - AHB-Lite slave on ``ahb_hclk``, request side of the register crossing
   * - ``edt_registers``
     - 1
     - registers and counters on ``clk``, acknowledge side of the register crossing
   * - ``edt_sram_2048x39``, ``edt_sram_256x64``, ``edt_sram_256x128``, ``edt_rf_128x64``
     - 4, 4, 1, 4
     - wrappers of the memory macros
   * - ``edt_clock_gate``
     - many
     - wrapper of the integrated clock gate, with ``scan_en`` as test enable
   * - ``edt_sync``, ``edt_reset_sync``
     - many
     - wrappers of the two-flop synchronizer and the reset synchronizer

Memories
--------

.. list-table:: Memory macros
   :header-rows: 1
   :widths: 18 22 7 53

   * - Use
     - Macro
     - Count
     - Organisation
   * - element store
     - ``fakeram7_2048x39``
     - 4
     - two banks of 2,048 records, each bank a pair of macros (A and B) with separate address, enable and write controls
   * - head and tail tables
     - ``fakeram_256x64``
     - 4
     - one per level and bank, one entry per slot
   * - overflow
     - ``fakeram_256x128``
     - 1
     - 256 entries with the full departure time
   * - last departure
     - ``fakeregfile_128x64``
     - 4
     - 1R1W, two per lane, two entries per row written with the bit mask

.. list-table:: Record and entry layouts
   :header-rows: 1
   :widths: 25 60 15

   * - Word
     - Fields (bits)
     - Used
   * - record half A
     - next pointer (11) in read-data bits 38:28, handle (20), parity (1)
     - 32 of 39
   * - record half B
     - queue (10), length (14), fine time (14, departure bits 13:0), parity (1)
     - 39 of 39
   * - table entry
     - head (11), tail (11), tail handle (20), record count (12), parity (1)
     - 55 of 64
   * - overflow entry
     - queue (10), handle (20), length (14), departure time (48), parity (1)
     - 93 of 128
   * - last-departure row
     - two entries, each departure bits 30:0 (31) and valid (1)
     - 64 of 64

The next pointer sits in read-data bits 38:28 because those pins are nearest the address pins (List walk loop). The upper departure bits of a record are known from the slot that holds it, so the fine time is enough.

A tail record's half A is not written when it is inserted. The table entry keeps its handle instead, and half A is written only when a later record is linked behind it, so a link is one write and never a read-modify-write. An insert is therefore one bank operation: half A at the old tail and half B at the new record, at two addresses in one cycle. A walk step reads both halves at one address.

An insert from the overflow rescan goes to the front of its slot's list. It writes both halves at the new record, half A with the old head as its next pointer and its own handle, and the table entry takes the new record as its head and keeps its tail and tail handle. Into an empty slot it is an ordinary insert.

The bank of a queue is the XOR of its ten bits, and bank N feeds lane N. Queue numbers that differ in one bit fall in different banks. Within a lane the order-check entry is addressed by queue bits 9:1, because bit 0 follows from those nine bits and the bank, so the 512 queues of a lane map one to one onto its 512 entries.

Free records come from a recycle FIFO of 16 addresses per bank, then from a counter of records never used, then from a free list linked through half A. A record that a lane walk frees is sent to the FIFO or kept when its walk step is granted, and the FIFO keeps room for the steps that a running refill still has to make. While the FIFO has room the record enters it, and the inserts beside the walk take it from there without a bank operation. Once the FIFO is full, the walk's records are kept as a chain, because each of them still points to the next through its own half A, and one half-A write at the chain's last record joins the whole chain to the head of the free list. A chain holds consecutive records of one walk, so it stays open until the FIFO has drained to half, and the walk's records then go to the FIFO again. The chain is joined to the free list once its last record has arrived and the chain is closed, its walk has ended, or the FIFO runs low with the free list empty, and a walk step that finds the FIFO full while its chain is closed waits for that write. A cascade link into an ended slot is released directly and frees its record, so when it finds the FIFO full it first pushes one record onto the free list with a half-A write. The free list refills the FIFO with half-A reads in idle bank cycles.

Wheel operation
---------------

The wheel time W is the low 48 bits of the local time, held so that it never decreases modulo 2^48. W takes the local time in every cycle in which the local time minus W, modulo 2^48, is below 2^47, and keeps its value otherwise. Until two cycles after the first time load, W follows the local time in both directions, so the load itself is not held. A backward step or load of less than 2^47 ns therefore holds W, and W goes from 2^48 - 1 to 0 like any other ns, once every 78.2 hours.

Every test of a departure time is a signed difference modulo 2^48, and slot and period numbers are compared modulo 2^42 and 2^34 in the same way, so no test depends on where the wrap falls.

.. list-table:: Classification tests
   :header-rows: 1
   :widths: 18 82

   * - Test
     - Holds when
   * - due
     - W minus the departure time, modulo 2^48, is below 2^47
   * - level-0 reach
     - the departure slot minus the bank's level-0 cursor, modulo 2^42, is below 256, and not every one of those 256 slots has ended
   * - level-1 reach
     - the departure period minus the bank's oldest level-1 slot not yet cascaded, modulo 2^34, is below 256
   * - horizon
     - W plus HORIZON minus the departure time, modulo 2^48, is below 2^47

A departure time more than 2^47 ns ahead of W counts as past and is due. HORIZON is a 32-bit register, so the horizon stays below 2^32 ns, far inside 2^47 ns. Level 0 takes nothing while all the slots within its reach have ended, which happens when a lane lags by a full turn. Any descriptor for those slots is due then, and the test keeps a departure time close to 2^47 ns ahead, whose slot counts as behind the lane modulo 2^42, out of level 0.

.. list-table:: Wheel levels
   :header-rows: 1

   * - Level
     - Slot
     - Slot index
     - Slots
     - Reach
   * - 0
     - 64 ns
     - W bits 13:6
     - 256
     - 256 x 64 ns = 16,384 ns (16.4 us)
   * - 1
     - 16,384 ns (one period)
     - W bits 21:14
     - 256
     - 256 x 16,384 ns = 4,194,304 ns (4.2 ms)

A level-0 slot is walked only after it has ended, so that no descriptor leaves before its departure time. Every walk, by a lane or by the cascade, detaches its list in the table access that starts it. That access reads head, tail, tail handle and count and marks the slot empty in the same operation, so a link that arrives later starts a new list and cannot be lost behind a tail that the walk has already read. When a link is granted, the list manager compares the target level-0 slot with W, and a link into a slot that has ended is released directly. This covers an insert granted after the lane's search has passed the slot. The exception is the late link of an insert into the slot that ended last (section Pipelines and queues).

The reach of each level is measured from the bank's oldest slot of that level not yet walked or cascaded, not from W. A lane that lags by some slots, or a cascade that is still working after a forward step, then never shares one list between two turns of the wheel. For level 0 that slot is the lane's cursor, which never passes the slot that ended last: while the lane is clean, and while it walks the slot that ended last, the cursor stays on that slot, so the reach ends 255 slots after it. A late link into that slot therefore never meets a list of the next turn.

Each bank grants one operation per cycle among walk, cascade, insert and free-list work, round robin, so no requester with work waits more than three cycles. Table entries are read and written back through a pipeline with a bypass for back-to-back operations on one slot.

Cascade
~~~~~~~

Level-1 slot J of a bank is cascaded from ``K`` level-0 slots before period J begins (``K`` is CASCADE_LEAD, default 128). The cascade walks the detached list. A level-0 slot is free for period J once the bank's oldest level-0 slot not yet walked has passed the same slot of period J-1, whether or not that slot held anything. An empty slot is not free before then, because the occupancy bitmap does not tell the periods apart, and a record linked there would be walked when the slot of period J-1 ends. A record whose slot is free is linked into level 0. The others are relinked onto the bank's remainder list, whose head, tail and tail handle are held in flops. A record whose slot is at or after the lowest slot already on the remainder list goes there too, even when its slot has become free meanwhile, so that the records of one slot take one path and keep their list order. Descriptors for period J that arrive meanwhile join a new list on level-1 slot J, which the cascade walks in turn. When period J begins, the cascade drains the remainder list and whatever slot J still holds, and links each record once its level-0 slot is free. A record that is already due when the cascade reads it is released directly.

The cascade of period J ends, and the bank's oldest level-1 slot not yet cascaded moves on to J+1, only when period J has begun, the bank's oldest level-0 slot not yet walked is in period J or later, the remainder list and level-1 slot J are empty, and no level-1 insert of the bank is queued. Until then a descriptor for period J that level 0 cannot take, because a lane lags, still joins level-1 slot J and is cascaded in turn. When the level-1 map of the bank is empty and W is two or more periods ahead, the cursor moves straight to the period of W.

The default K is sized for a full bank. With ``K`` = 128 the cascade starts 128 x 64 ns = 8,192 ns, or 6,600 cycles at 1,241 ps, before period J begins. Moving a record costs two bank operations (the walk read and the link write), so a level-1 slot holding all 2,048 records of a bank needs 4,096 operations, which is 62% of the window. A full slot also leaves the other requesters of that bank no record to walk and none to insert, so the cascade has the bank nearly to itself. A record sent to the remainder list costs two more operations, but its level-0 slot ends correspondingly later.

Overflow
~~~~~~~~

The overflow table is a ring of 256 entries in enqueue order, oldest at the head, with its head and tail pointers in flops. A descriptor classified as overflow waits in the store queue and is written at the tail.

The table is rescanned at each level-1 turn of either bank, and no cascade starts while a rescan is waiting or running. The first pass walks the ring from the newest entry to the oldest and classifies each entry again against W and the reach of its bank. An entry within level-0 or level-1 reach is linked at the front of its slot's list. All overflow entries of one period were enqueued before any descriptor of that period could enter the wheel directly, because the level-1 reach only moves forward. Linking newest first at the front therefore leaves every slot in enqueue order, with the overflow entries ahead of the descriptors that entered it directly. Entries that stay are moved towards the tail behind the newest one, so that the ring stays in one piece while stores go on at the tail.

An entry that is already due when the first pass reads it, or is within neither reach and past the horizon, stays in the ring. When the first pass has found such an entry, a second pass walks the ring from the oldest entry to the newest, classifies each entry again and releases those that are due or within neither reach and past the horizon, so that they leave in enqueue order. Stores wait in the store queue during the second pass. An entry with a parity error is dropped in either pass and counted in PARITY_ERROR and RECORDS_LOST.

.. list-table:: Rescan passes
   :header-rows: 1
   :widths: 16 22 30 32

   * - Pass
     - Order
     - Entries that leave
     - Stores at the tail
   * - first
     - newest to oldest
     - within level-0 or level-1 reach, linked at the front of their list
     - go on
   * - second, only after the first pass has kept a due or past-horizon entry
     - oldest to newest
     - due (status 0), or within neither reach and past the horizon (status 2), released to the lane
     - wait in the store queue

Pipelines and queues
--------------------

The classifier works in one stage on the port register. It compares the departure time with W and with the reach of each level, and writes the descriptor straight into its destination queue: the lane's due queue (8 entries), the bank's insert queue (4), or the overflow store queue (4). The port register holds while any destination queue is full, so ``enq_ready`` falls for all classes at once. A record is reserved at classification from a per-bank count of free records, so a descriptor that would find no record is rejected there with status 3.

.. list-table:: Due path, from the enqueue handshake (cycle 0)
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 1
     - port register loaded, classification, due queue written at the end of the cycle
   * - 2
     - the lane takes the head of its due queue and presents the order-check read address
   * - 3
     - order-check compare, write-back and staging write
   * - 4
     - output register loaded
   * - 5
     - ``relN_valid`` high

The list manager of each bank runs one operation per cycle through six stages: grant and record allocation (A), table read and occupancy update (R), table data with bypass (M), element-store access and table write (X), read data and parity (D), and delivery, free or abort (E). The grant goes round robin among the lane's walk, the cascade, inserts and free-list work. Each table keeps one write held back when it meets a read, and the bypass in M takes the write in X first, then the held write, then the macro's data. The recycle FIFO holds 16 addresses with two write ports. The link queue holds 8 entries and the direct-release queue 4.

Only a direct release needs room in the direct-release queue: a link or an insert whose level-0 slot has ended when it is granted, and an insert that finds no record at all. A link into a slot that has ended waits for that room, which holds up only the cascade. An insert into a slot that has ended is linked into that slot instead when the queue is full (late link), as an ordinary level-0 insert, provided that its slot is the one that ended last, that the lane lags by fewer than 254 slots and that W did not move by more than one slot in that cycle, since the lag is registered. The lane's cursor never passes that slot, so the slot index holds no list of another turn, and the lane walks the record like any other once it reaches the slot, whatever the time does meanwhile. Otherwise the insert waits for room, which happens only when W has moved by more than one slot since the insert was classified. The direct releases waiting at a late link are older than it. Their number is kept, with the slot of the late link (the barrier), and no ended insert goes direct until they have left.

A lane keeps one slot search in flight: it is launched, its result arrives two cycles later, and the lane acts on it in the next cycle. The lane's cursor moves past a slot only when that slot's walk start is granted, which is the detach, and never past the slot that ended last. A lane is clean when no ended slot is occupied. It checks each slot that ends, and takes due descriptors and direct releases only while clean, apart from the direct releases that the barrier lets go (below). A late link makes the lane unclean in the cycle after its grant, stops the cursor step of that cycle, and keeps a search whose map was read before the link from leaving the lane clean. Such a search cannot find a slot beyond the late link's, since that slot is the one that ended last. A due descriptor also waits for the inserts of its bank that were classified before the latest slot boundary, at most the four of the insert queue, because such an insert can find its slot ended and be released directly ahead of it. It also waits in the cycle after a late link of its bank. Inserts classified after that boundary have a slot that has not ended, so it never waits for them. A walk is requested in the first cycle in which the next slot is pending. While the barrier is open, the lane first takes the direct releases counted at the barrier when that slot is the barrier or later, so they leave ahead of the late link. The comparison with the barrier is registered, so while the barrier is open a walk is requested only from the second cycle of pending and of the barrier. The list manager grants a walk step while the lane has one free staging credit, or two while another step is in its R stage, and while a walk runs the lane takes a due descriptor or a direct release only with one credit to spare. Nothing is then lost under back-pressure, and a walk runs at one record a cycle at every ``STAGE_DEPTH`` from 8 to 24.

The order check indexes its two register files by the lane's queue index: bit 8 selects the file, bits 7:1 the row, and bit 0 the entry in the row. A flagged release writes nothing back, because the stored time is already the later one. The ageing sweep reads a row only in cycles in which no check is in its first two stages, at most every other cycle.

Two clock gates of the ``edt_clock_gate`` wrapper serve the staging buffers of the lanes. Synthesis infers the others from register enables.

List walk loop
--------------

A walk step must follow one record per bank per cycle, so the next pointer goes from macro A's read data to the address pins of both macros of the bank within one cycle. It is the only macro-to-macro path of the block and it cannot be pipelined. Half-A parity is not in this path. It is checked one cycle after the read, and a record is released and freed only after the half A that pointed to it has checked. The record count in the table entry ends every walk, so a corrupted pointer cannot make a walk loop.

.. list-table:: Walk loop budget (estimate, typical-only SRAM view)
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - period less setup uncertainty, 1,241 - 37
     - 1,204
   * - macro clock to output, 218 ps with the 10% derate for a typical-only view
     - 240
   * - macro address setup, 50 ps with the same derate
     - 55
   * - left for wire and address mux, 1,204 - 240 - 55 = 909, less the 5% OCV derate
     - about 860

The wire runs on M4 to M7 around the grid straps. In the macro LEF the next-pointer pins lie 50 to 68 um from the south edge of the macro and the address pins 141 to 158 um, so a pointer bit travels 73 to 108 um along the channel and about 20 um across it to macro B, up to about 135 um in all. The wire and the two-level address mux are expected to need about 600 ps, which leaves a margin of about 260 ps. This is a first estimate until placed timing of the loop is available.

Throughput
----------

The enqueue port takes one descriptor per cycle. Minimum-size frames at 400G arrive at 595 Mpps, which is 595 / 805.7 = 0.74 of the enqueue cycles. Due descriptors use no bank operation, and 0.74 a cycle is within one lane's rate of one a cycle even when one queue carries them all.

Paced traffic of 300 Mpps is 300 / 805.7 = 0.372 descriptors a cycle. At level 0 each costs two bank operations (insert and walk step), 0.745 operations a cycle. Spread over both banks that is 0.37 of each, and if one queue carries all of it, 0.75 of one bank, which leaves a quarter of that bank for free-list and cascade work. A descriptor that passes through level 1 costs four operations (insert, cascade read, cascade link, walk), so paced traffic at 300 Mpps beyond the level-0 reach needs both banks, at 0.745 of each.

Release port budget
-------------------

The schedulers sit across the die and decide eligibility in the same cycle, so a release port leaves 65% of the period outside the block, 0.65 x 1,241 = 807 ps. Inside remain 1,241 - 807 - 37 = 397 ps, about 400 ps. The lane's output register therefore drives the port pins directly, with nothing after it. ``relN_ready`` goes only to the enable of that register and to the staging read pointer, a fanout of about 50 flops that is buffered within the 400 ps. The order-check read and write-back and the staging write are kept in their own pipeline stages ahead of the output register.

Clocks, resets and modes
------------------------

There are two modes. ``func`` runs the three clocks at the periods of the Interface chapter. ``shift`` runs every clock at the scan shift rate with ``scan_en`` and ``scan_mode`` at 1, and capture is timed by ``func``.

.. list-table:: Clock uncertainty
   :header-rows: 1

   * - Mode
     - Clock
     - Setup
     - Hold
   * - ``func``
     - ``clk``
     - 37 ps
     - 8 ps
   * - ``func``
     - ``ahb_hclk``
     - 75 ps (3% of 2.5 ns)
     - 8 ps
   * - ``func``
     - ``ts_clk``
     - 300 ps (3% of 10 ns)
     - 8 ps
   * - ``shift``
     - every clock
     - 300 ps (3% of the shift period)
     - 8 ps

Each clock has its own active-low reset (``rst_n``, ``ahb_hresetn``, ``ts_rst_n``), asserted asynchronously and released through an ``edt_reset_sync`` of its own domain. Every other flop uses a synchronous reset on the synchronized reset, because no ASAP7 scan flop has an asynchronous reset.

A reset of one domain alone is handled at each crossing. Each crossing has one reset of its own, made from both domains' synchronized resets. It is asserted at once in both domains, released first at the sending end once both domain resets have ended, and released at the receiving end two of its own edges later. Toggles and edge detectors are under it, so that no step, load or register access is lost halfway and then made up.

The crossing reset asserts at any time relative to the receiving clock, and its flops use a synchronous reset, so at the first edge after it some flops can take it and others not. A synchronizer and its edge detector can then differ for one cycle and show a false edge. Each crossing therefore hands its requests on only through flops under the same reset, which clears them for certain at the next edge. These are the step and load valid flops and the bus valid flop on ``clk``, and the acknowledge flop on ``ahb_hclk`` that the AHB state machine reads, so a false edge never leaves the crossing. The held data (step code, time, address, direction, write data and read data, at both ends) have no reset and change only with their own request, so that a request that does leave at that first edge carries its own value and not a half-cleared one.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 20 16 16 48

   * - Crossing
     - Sending end
     - Receiving end
     - Scheme
   * - time requests
     - ``ts_clk``
     - ``clk``
     - toggle through ``edt_sync`` with held step code or load value, applied in the ``clk`` cycle after it arrives
   * - register access
     - ``ahb_hclk``
     - ``clk``
     - request toggle with held address, write data and direction, acknowledge toggle back with held read data, under one crossing reset, the acknowledge registered before the state machine takes it
   * - reset inputs
     - outside
     - each domain
     - ``edt_reset_sync``, bypassed when ``scan_mode`` is 1

The design has full scan and clock gating throughout. Chains 0 to 7 are on ``clk``, chain 8 on ``ahb_hclk`` and chain 9 on ``ts_clk``, and the ``clk`` flops are shared evenly among the eight ``clk`` chains. The scan ports stand in the RTL with ``scan_out`` tied low, and the chains are stitched after placement. ``scan_mode`` bypasses the reset synchronizers, so the tester controls every reset during shift and capture.

Floorplan
---------

The outline is set at RTL freeze from the measured area. The first estimate, used until then, comes from the cell count and the macro areas in the LEFs.

.. list-table:: Macro sizes
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 4
     - 13,548
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4
     - 2,809
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1
     - 1,404
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
     - 1,124
   * - total
     -
     - 13
     - 18,885

The first estimate of about 50,000 cells took about 6,700 um2, so the core held (6,700 + 18,885) / 0.52 = 49,200 um2, with a width-to-height ratio of 1.2 a height of 203 um and a width of 243 um. The core is sized from the synthesized netlist instead (see the floorplan script), and at RTL freeze the outline is held to the specification's die area of at most 60,500 um2, 52% utilization of the frozen design's placed cells, taps and macros (28,726 um2) at an aspect ratio of 1.2 with 5.4 um margins. Every macro carries a 2 um halo and stays on the manufacturing grid.

.. list-table:: Bands, west to east (first estimates)
   :header-rows: 1
   :widths: 18 14 68

   * - Band
     - Width (um)
     - Contents
   * - west
     - 45
     - enqueue port and classifier, cascade, overflow macro at the north
   * - bank 0
     - 60.7
     - A0 mirrored with pins east (20.33), channel with list manager 0 and the walk logic (20, halos included), B0 with pins west (20.33)
   * - centre
     - 35
     - the four table macros in a column, wheel state and slot search beside them
   * - bank 1
     - 60.7
     - as bank 0
   * - east
     - 30
     - lane 0 with its two register files in the north half, lane 1 with its two in the south half, order checks, staging buffers, release ports
   * - south
     - about 36 deep
     - under the macros: AHB-Lite slave, registers and counters, time base and time sync, scan ports, clock and reset entry

The bands sum to 45 + 60.7 + 35 + 60.7 + 30 = 231.3 um. The halos on the outer sides of the four element-store macros add 8 um, which leaves about 4 um of the 243 um core width. The element-store macros stand upright, flush with the north core edge, so the south band is 203 - 166.6 = 36.4 um deep under them. The table column is about 180 um tall with its halos, and the south band is only about 21 um deep under it. Every other macro turns its M4 pins toward the logic it serves and away from neighbouring macros.

.. list-table:: Pin sides
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
   * - enqueue
     - west
     - 94
   * - release lane 0
     - east, north half
     - 48
   * - release lane 1
     - east, south half
     - 48
   * - AHB-Lite
     - south, west part
     - 88
   * - time distribution
     - south, middle
     - 102
   * - ``clk`` and ``rst_n``
     - south, centre
     - 2
   * - scan
     - south, east part
     - 22

The south edge carries 214 pins over 243 um and the west edge 94 over 203 um, both far below the track capacity of one layer.

Technology change
-----------------

The block is built and signed off on seven metals. M8, M9, V7 and V8 are removed from the flow's copy of the kit at build time, as described in the Integration chapter. Signals route on M2 to M7, the macros keep their pins on M4, and the layout has no shape above M7.

Power grid
----------

The grid consists of the M1 and M2 followpin rails, vertical straps on M5 and M7 and horizontal straps on M6. Each strap layer takes at most 20% of its routing tracks, to leave room for the walk loop and the clock. Macro supply pins on M4 join M5 straps over the macros.

The ``VDD`` and ``VSS`` block pins are the M7 straps, on which the chip grid lands. No chip wire crosses the block on seven metals, so the chip reaches the straps only at the north and south die edges, and the static drop is analysed with the supply fed only at the north and south ends of the M7 straps. The limit is 3% per rail, 21 mV at the 0.7 V typical supply. Macro power for the analysis is 3.0 mW per ``fakeram7_2048x39`` and 1.0 mW for every other macro, 21 mW for the 13 macros, and the cells take their power from the sustained-workload run of the testbench.

Clock tree
----------

The ``clk`` tree is rooted at the ``clk`` pin at the south centre and balanced at the registers. Each clock gate is copied so that a copy drives at most 16 registers within 20 um, and stands at their centre. Each SRAM clock pin has a gate of its own, driven by the macro's access enable. The gates sit on a tree of their own beside the tree of the ungated registers, and each gate is clocked ahead of the ungated registers by its own delay to its registers, so that a gated register arrives with the ungated ones around it. Where two gates are in series, as in front of the staging registers, the upper gate counts the lower gate's delay too. The latest registers sit behind gates with 16 registers, which the balance does not make earlier, so each gate or ungated leaf whose first register arrives more than 50 ps before the latest register is then held back by delay buffers of its own, to keep the registers within the block's 60 ps at SS. Each delay buffer is measured once placed, and a leaf delay that leaves its leaf later than it was early is taken out again. Because the routed arrivals differ from the estimates by a few picoseconds from net to net, the ECO stage holds back the early groups once more by the same rule on the extracted arrivals. After its repair, the ECO stage also gives a later clock to each register or clock gate whose data or enable input still misses the 5 ps setup margin, through a delay buffer of its own, where every path launched behind it keeps 100 ps of setup and its registers, with 25 ps for the buffer, stay no later than the latest register. A register that launches the enables of many gates may be clocked earlier than the rest, as far as its own inputs allow, and is listed by the clock report. The clock pins of the nine SRAM macros are held 35 ps ahead of the registers around them, because the macros need about 50 ps of hold at their inputs and those inputs keep 60 ps or more of setup slack. The four register files, whose inputs have little setup slack, stay balanced with their registers.

The nets of the tree's upper levels keep double spacing on M4 to M7, where the tree is routed on M5 and M6, and the LEF's spacing on M1 to M3 near the pins. The ``ahb_hclk`` and ``ts_clk`` trees stay within the south band.

Sizes and budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Item
     - Planned
     - Note
   * - cells
     - about 65,000 synthesized
     - first estimated at about 50,000 placed cells. The first synthesis counted 68,768 at ``STAGE_DEPTH`` 16, so the depth is 8 and the planned size is corrected to about 65,000 synthesized cells. The specification's cell limit is a ceiling at twice that
   * - ``STAGE_DEPTH``
     - 16, within 8 to 24
     - set at first synthesis to come nearest the planned cell count. An entry is 46 bits, so each step of the depth is 92 flops over both lanes, and the range moves the count by about 740 flops either side of 16. The first synthesis counted 68,768 cells, so the depth is 8, the end of the range nearest the plan. It absorbs one cycle of ``relN_ready`` low per entry during a walk, 8 cycles (9.9 ns)
   * - SLVT cells
     - at most 35%
     -
   * - utilization
     - 52%
     - standard cells, taps and macros over the core
   * - aspect ratio
     - 1.2 (width to height)
     -
   * - static IR drop
     - 3% per rail
     - feeds at the M7 strap ends
   * - setup
     - SS, 0.63 V, 100 C
     - 5% OCV on cells and nets, 10% on the macros, which have only a typical view
   * - hold
     - SS and FF (0.77 V, 0 C)
     - same derates
   * - time inside the block, enqueue
     - 646 ps
     - 1,241 x 0.55 - 37
   * - time inside the block, release
     - about 400 ps
     - see Release port budget
   * - time inside the block, AHB-Lite
     - 1,175 ps
     - 2,500 x 0.5 - 75
   * - time inside the block, time inputs
     - 5,700 ps
     - 10,000 x 0.6 - 300
