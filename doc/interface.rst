Interface
=========

The pacing wheel takes transmit descriptors on one enqueue port, holds each until its departure time has passed on the local copy of the port's IEEE 1588 time, and hands it to the transmit queue schedulers on one of two release ports. Software programs it over AHB-Lite, and the time-sync agent steps and loads its timer over the time-distribution port. This chapter gives what is seen at the ports and registers, in enough detail to verify the block from.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset (active low)
     - Ports timed on it
   * - ``clk``
     - 1.241 ns (805.7 MHz)
     - ``rst_n``
     - ``enq_*``, ``rel0_*``, ``rel1_*``
   * - ``ahb_hclk``
     - 2.5 ns (400 MHz)
     - ``ahb_hresetn``
     - ``ahb_*``
   * - ``ts_clk``
     - 10 ns (100 MHz)
     - ``ts_rst_n``
     - ``ts_*``

The three clocks are asynchronous to each other. Each reset may be asserted at any time without a clock, and is released inside the block through a synchronizer of its own domain two of its clock edges after the reset input rises.

Ports
-----

Enqueue (``clk``)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``enq_valid``
     - in
     - 1
     - a descriptor is offered
   * - ``enq_ready``
     - out
     - 1
     - the block accepts it in this cycle (a registered output)
   * - ``enq_queue``
     - in
     - 10
     - transmit queue, 0 to 1,023
   * - ``enq_handle``
     - in
     - 20
     - host handle, returned unchanged on release
   * - ``enq_length``
     - in
     - 14
     - frame length, returned unchanged on release
   * - ``enq_time``
     - in
     - 48
     - departure time in ns, on the local time scale

A descriptor is transferred in every cycle in which ``enq_valid`` and ``enq_ready`` are both high. ``enq_ready`` does not depend on ``enq_valid`` in the same cycle. The offer must stay stable while ``enq_valid`` is high and ``enq_ready`` is low.

Release lanes (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~

Lane 0 and lane 1 have the same ports, ``rel0_*`` and ``rel1_*``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``relN_valid``
     - out
     - 1
     - a descriptor is offered (a registered output)
   * - ``relN_ready``
     - in
     - 1
     - the scheduler takes it in this cycle
   * - ``relN_queue``
     - out
     - 10
     - queue of the descriptor
   * - ``relN_handle``
     - out
     - 20
     - its host handle
   * - ``relN_length``
     - out
     - 14
     - its length
   * - ``relN_status``
     - out
     - 2
     - see the status codes below

A descriptor leaves in every cycle in which ``relN_valid`` and ``relN_ready`` are both high. ``relN_ready`` enables only the lane's output register and its staging read pointer. While ``relN_valid`` is high and ``relN_ready`` is low, the offer is held unchanged.

.. list-table:: Release status
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - released at or after its departure time
   * - 1
     - released, and flagged as a departure-order offender of its queue
   * - 2
     - rejected: departure beyond the programmed horizon
   * - 3
     - rejected: no free record in its bank, or the overflow table is full

Rejected descriptors leave on the lane of their queue like any other, so that the scheduler can complete them to the host.

AHB-Lite (``ahb_hclk``)
~~~~~~~~~~~~~~~~~~~~~~~

``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]`` and ``ahb_hready`` are inputs, and ``ahb_hreadyout``, ``ahb_hrdata[31:0]`` and ``ahb_hresp`` are outputs, with the usual AHB-Lite meaning. The slave takes only aligned 32-bit transfers. Every NONSEQ or SEQ transfer to the slave is carried to the register file on ``clk`` and back, so it has wait states (``ahb_hreadyout`` low) until the register file has answered: 6 or 7 ``ahb_hclk`` cycles, reads and writes alike. IDLE and BUSY transfers, and cycles without ``ahb_hsel``, get an OKAY response with no wait state.

A transfer gets the two-cycle ERROR response when ``ahb_hsize`` is not word (``3'b010``), when ``ahb_haddr[1:0]`` is not zero, or when the core is in reset (see Resets of one domain). The ERROR response follows the address phase with no wait state before it, except for a transfer that is in its wait states when ``rst_n`` falls, or whose address phase is sampled at one of the next two ``ahb_hclk`` edges. Such a transfer gets ERROR after its wait states. A transfer with an ERROR response has no effect.

Time distribution (``ts_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``ts_step_strobe``
     - 1
     - a step is requested in this ``ts_clk`` cycle
   * - ``ts_step_code``
     - 2
     - 0 adds 1 ns, 1 subtracts 1 ns, 2 adds the coarse step, 3 subtracts it
   * - ``ts_time_load``
     - 1
     - load the time given by the next two ports
   * - ``ts_time_ns``
     - 64
     - time in ns at the ``ts_clk`` edge that samples ``ts_time_load``
   * - ``ts_time_frac``
     - 32
     - its fraction, in units of 2^-32 ns

All are inputs and are sampled on the rising edge of ``ts_clk``. Each strobe or load cycle is one request. Requests must be at least four ``ts_clk`` cycles apart.

Scan
~~~~

``scan_en``, ``scan_mode`` and ``scan_in[9:0]`` are inputs and ``scan_out[9:0]`` are outputs. In functional operation ``scan_en`` and ``scan_mode`` are held at 0. ``scan_mode`` bypasses the reset synchronizers and ``scan_en`` is the test enable of every clock gate. Chains 0 to 7 are on ``clk``, chain 8 on ``ahb_hclk`` and chain 9 on ``ts_clk``. In the RTL the chains are not yet stitched and ``scan_out`` is low.

Local time and wheel time
-------------------------

The local time is 64 bits of ns and 32 bits of fraction. It advances in every ``clk`` cycle by the increment in INCR_NS and INCR_FRAC (for 805.7 MHz, 1 ns and ``0x3DB22D0E``). A step from the time-distribution port is applied once, in the ``clk`` cycle after it has crossed. A time load sets the local time to the loaded value plus the fixed crossing latency times the increment, so that after a load the local time equals the agent's time to within one increment. A software write of TIME_NS_LO sets the time to the written value with a zero fraction.

When requests meet in one ``clk`` cycle, a load or a software write sets the base and a step is added to it. A load from the time-distribution port wins over a software write in the same cycle, and the software write is then lost.

The wheel time W is the local time of the previous ``clk`` cycle, held so that it never decreases. After a backward step or load, W stays where it was until the local time passes it again. Every decision below is taken against W, so nothing is released twice and nothing leaves before its departure time because of a step.

Departure times have 48 bits, and the local time passes 2^48 ns every 78.2 hours. W is therefore held on the low 48 bits of the local time, and every comparison with a departure time is a signed difference modulo 2^48: a departure time counts as ahead of W when it minus W, modulo 2^48, is between 1 and 2^47, and as past otherwise. W follows the local time whenever the local time is ahead of it in this sense, so a backward step or load of less than 2^47 ns holds W, and the wheel runs on across the wrap.

Descriptor handling
-------------------

Classification
~~~~~~~~~~~~~~

The queue decides the bank and the lane: the bank is the XOR of the ten queue bits, and bank N feeds lane N. A queue's descriptors therefore always leave on one lane. Each accepted descriptor is classified once, in the cycle in which it leaves the port register, against W and the level-1 reach of that cycle and against the level-0 reach and W + HORIZON registered a cycle earlier:

.. list-table::
   :header-rows: 1

   * - Class
     - Condition (in this order)
     - Released
   * - due
     - ``enq_time`` is not ahead of W, modulo 2^48 (see Local time and wheel time)
     - at once, on its lane
   * - level 0
     - its 64 ns slot (``enq_time[47:6]``) is fewer than 256 slots after the bank's oldest level-0 slot not yet walked, or after the slot that ended last where that is earlier, modulo 2^42, not all of those 256 slots have ended, and the level-1 slot of its period in that bank is empty, has no level-1 insert still queued for it, and is not being cascaded. A slot is being cascaded only while the cascade walks it or holds records of it still to be linked, not merely because its period begins within the next K slots
     - after its slot has ended
   * - level 1
     - its 16,384 ns period (``enq_time[47:14]``) is fewer than 256 periods after the bank's oldest level-1 slot not yet cascaded, modulo 2^34
     - cascaded into level 0, then as level 0
   * - overflow
     - ``enq_time`` is not ahead of W + HORIZON, modulo 2^48
     - rescanned once per level-1 turn and classified again, and then placed ahead of every descriptor of its slot that was classified level 0 or level 1 at enqueue
   * - rejected
     - otherwise
     - at once, status 2

The port register, with the one descriptor that its skid entry holds behind it, holds while the due queue of either lane, the insert queue of either bank or the overflow store queue is full, and while a rescanned overflow entry is classified. A descriptor accepted just before such a hold is classified after it, so it can then be due, and it takes a HORIZON written meanwhile. A descriptor for one lane can therefore wait there while the other lane's scheduler holds ``relN_ready`` low.

A descriptor that needs a record when its bank has none free, or the overflow table when it holds 256 entries, is released at once with status 3. The counters ENQ_DUE, ENQ_LEVEL0, ENQ_LEVEL1 and ENQ_OVERFLOW count the class given at enqueue. A descriptor rejected with status 2 counts in REJECT_HORIZON, and one rejected with status 3 counts in REJECT_FULL and in none of ENQ_LEVEL0, ENQ_LEVEL1 and ENQ_OVERFLOW. An overflow entry that a rescan finds within neither reach and past the horizon is released with status 2 and counts in REJECT_HORIZON, and ENQ_OVERFLOW keeps the count of its enqueue.

Release time
~~~~~~~~~~~~

No descriptor is released before W has reached its departure time. A level-0 slot is walked once it has ended, that is once W is at or past the slot's last ns, so a paced descriptor normally leaves within one slot (64 ns) plus the walk after its departure time. A link into a level-0 slot that has already ended is released directly, and so is an insert whose slot has ended when its bank takes it, once its lane has no ended slot left to walk. While the bank's direct-release queue is full, such an insert is instead linked into its own slot if that slot is the one that ended last, and leaves when its lane walks that slot. The direct releases that were waiting leave before it. Otherwise, or while its lane lags by 254 slots or more, the insert waits for room in the queue.

A due descriptor reaches its release port within 6 ``clk`` cycles of its enqueue handshake when its lane has no other work and the port register does not hold: port register, classification, order-check read, order-check write and staging write, output register. Inserts of its bank that were classified before the latest slot boundary, at most four, count as other work of its lane, since one of them can find its slot ended and be released directly ahead of it.

Order
~~~~~

Descriptors of one queue keep the order of their departure times, and descriptors of one queue with departure times in one level-0 slot leave in the order in which they were enqueued. A lane takes a due descriptor only when it has no ended slot left to walk.

Four cases are not kept, and the order check flags the descriptor that leaves second whenever its departure time is earlier than the first's:

* A due descriptor can leave ahead of an earlier-enqueued descriptor of its queue that waits in a level-0 slot which has not ended yet.
* A due descriptor or a direct release that waits behind back-pressure or its lane's walks, including one that became due in the port register, can be passed by a record of its queue whose slot ends meanwhile, because a lane walks ended slots first.
* Records of one level-1 slot, or of the overflow table, that are already due when the cascade or the rescan reads them leave in list order, which is their enqueue order, not in time order.
* A level-1 or overflow record that is already due before the cascade or the rescan reads it (after a forward step or load, or while a lane lags) can leave after later records of its queue walked from level 0, and after due descriptors of its queue taken meanwhile.

Departure-order check
~~~~~~~~~~~~~~~~~~~~~

Each lane keeps the last departure time of each of its 512 queues (bits 30:0 and a valid bit). For every release with status 0 or 1, the departure time is compared with the queue's entry modulo 2^31. The release is flagged (status 1) when the entry is valid and the departure time is earlier, and ORDER_FLAG0 or ORDER_FLAG1 counts it. The later of the two times is written back. A release against an invalid entry is not flagged and writes its own time. Rejects (status 2 and 3) neither read nor write the check.

After a core reset every entry is invalid, and INIT_DONE rises once all entries have been cleared (128 ``clk`` cycles). A background sweep, in cycles in which the check is otherwise idle, invalidates every entry for which W minus its time, modulo 2^31, is 2^29 or more. With no release traffic, the sweep passes every entry within 512 ``clk`` cycles.

Throughput
~~~~~~~~~~

The block accepts one descriptor per cycle and releases up to one per lane per cycle. It sustains due traffic at 595 Mpps (0.74 per cycle) without limit of time. Paced traffic at 300 Mpps (0.372 per cycle), all of it to one bank at worst, is taken as offered and released on time within the two conditions below. The figures are the extremes over twelve seeds of ``test=paced_limits`` at ``STAGE_DEPTH`` 8, with one queue at 0.3725 per cycle, and the latest release covers every release (see the Verification chapter for each run).

.. list-table::
   :header-rows: 1

   * - Condition for each bank
     - Within it
     - Beyond it
   * - no departure more than 12 us ahead of W
     - at most 1,935 descriptors held in the bank's 2,048 records
     - from about 13 us, the descriptors that find the records full are rejected with status 3 (135 to 385 of 22,350 with departures spread over 13.5 us), and every offer is still taken
   * - no 64 ns slot of a lane with more than 24 departures
     - every release within 140 ns of its departure time
     - the enqueue port takes every offer. A few denser slots cost little: departures spread evenly, with up to 43 in a slot, left within 167 ns. Over a stretch of dense slots the lane falls behind. With departures crowded towards the end of each period and leads up to 13 us, the latest release was 411 ns after its departure time at 28 departures a slot, 1.4 us at 38 and 3.8 us at up to 137

The second limit follows from the walk, which takes one bank operation per record beside the 19 operations a slot that the inserts take. Within either condition no descriptor of these runs was due when classified. Such a descriptor waits until its lane has no ended slot left to walk (section Order), so in a crowded stretch it waits until the lane has caught up.

Beyond both at once, with leads of 15 us and more crowded towards the end of each period, every offer is still taken, but the lane falls microseconds behind and the level-0 reach, which counts from the lane's oldest slot not yet walked, shrinks, so about half of the descriptors pass through level 1 at four bank operations each. The bank's operations then run short, and the enqueue port holds while the bank's insert queue is full, for up to 11 cycles in a row in these runs. With leads of 15 and 16 us, more than 8 offers were first waiting between cycles 11,458 and 18,894. It also holds while a lane's due queue is full, and a due descriptor waits until its lane has caught up, so such a hold can last as long as the lane lags. No run here filled a due queue, since at most 4 descriptors a run were due. The rate taken can fall a little below the rate offered: one run of twelve with leads up to 14 us took 0.3716 a cycle over the 60,000 cycles and 0.3718 over the run and its drain. Releases then come up to 22 us after their departure times. Many level-1 records are already due when the cascade reads them, so they leave after later descriptors of their queue, the fourth case of section Order. Such a descriptor waits until its lane has no ended slot left to walk (section Order), so in a crowded stretch it waits until the lane has caught up.

Each lane's staging buffer holds ``STAGE_DEPTH`` descriptors, 8 in this build (the accepted range is 8 to 24, and the depth was set from the cell count), so a lane absorbs 8 cycles of ``relN_ready`` low during a walk, and must resume without a bubble when ``relN_ready`` returns. A bank serves its insert queue at least once in every four cycles whatever its lane, its cascade and its direct-release queue are doing, so enqueues to one bank at one every five cycles or slower never hold ``enq_ready`` low for more than four cycles while that bank walks. An insert waits longer only until a free record comes to hand from the free list, or, once parity errors have lost every free record, for room in the direct-release queue. An insert whose slot has ended also waits until it can be released directly while its lane lags by 254 slots or more, or when its slot is not the one that ended last. The latter happens only when W moves on by more than one slot between the insert's classification and its grant: after a forward load or step, with an INCR_NS of many ns, or while the insert waits for a free record.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two inserts to one slot in consecutive cycles
     - both are linked, in the order of their enqueue
   * - an insert to a slot while the slot is being walked
     - the walk detached the list when it started, so the insert starts a new list, walked in turn (or released directly if the slot has ended)
   * - an insert to a level-1 slot while it is being cascaded
     - it joins a new list on that slot, which the cascade walks in turn
   * - a step and a time load in one ``clk`` cycle
     - the load sets the time and the step is added to it
   * - a step and a software time write in one ``clk`` cycle
     - the write sets the time and the step is added to it
   * - a time load and a software time write in one ``clk`` cycle
     - the load wins, and the write is lost
   * - a release and an ageing sweep on one order-check entry
     - the release wins: its written time stands and the sweep leaves the entry
   * - an AHB write and a counter event on one counter
     - counters are read-only, so the event counts
   * - an access in the first cycle after a reset ends
     - see Resets of one domain

Registers
---------

All registers are 32 bits at word addresses. Unused bits read 0. Writes to read-only registers and unmapped addresses are ignored with an OKAY response, and unmapped addresses read 0. Counters are 32 bits, wrap, and are cleared only by a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x45445401
     - block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0
     - bit 0 ENABLE
   * - 0x008
     - STATUS
     - RW1C, RO
     - see text
     - bit 0 CORE_RESET (write 1 to clear), bit 1 TIME_LOADED, bit 2 INIT_DONE, bit 3 READY
   * - 0x00C
     - INCR_NS
     - RW
     - 0
     - bits 7:0, ns part of the increment. The increment must be at most 64 ns
   * - 0x010
     - INCR_FRAC
     - RW
     - 0
     - fraction of the increment, units of 2^-32 ns
   * - 0x014
     - COARSE_STEP
     - RW
     - 0
     - coarse step in ns
   * - 0x018
     - HORIZON
     - RW
     - 0
     - ns after W beyond which a descriptor is rejected, 0 to 2^32 - 1, which keeps it below 2^47 ns
   * - 0x01C
     - CASCADE_LEAD
     - RW
     - 128
     - bits 7:0, K, the level-0 slots before a period begins at which its level-1 slot is cascaded
   * - 0x020
     - TIME_NS_LO
     - RW
     - 0
     - read: local time bits 31:0, and a snapshot of bits 63:32 and the fraction for the next reads of TIME_NS_HI and TIME_FRAC. Write: sets the local time to the staged TIME_NS_HI value and the written value, fraction 0
   * - 0x024
     - TIME_NS_HI
     - RW
     - 0
     - read: the snapshot of bits 63:32. Write: stages bits 63:32, used by every later TIME_NS_LO write until TIME_NS_HI is written again. A core reset sets the staged value to 0
   * - 0x028
     - TIME_FRAC
     - RO
     - 0
     - the snapshot of the fraction
   * - 0x02C
     - ERROR_INJECT
     - WO
     - 0
     - a 1 arms a one-shot flip of bit 0 of the next pointer in the next half-A write of its kind: bit 0 a bank 0 list link, bit 1 a bank 1 list link, bit 2 a bank 0 free-list write, bit 3 a bank 1 free-list write (a push of one record, or the join of a walk's freed records to the free list). Reads 0
   * - 0x040
     - ENQ_ACCEPTED
     - RO
     - 0
     - enqueue handshakes
   * - 0x044
     - ENQ_DUE
     - RO
     - 0
     - classified due at enqueue
   * - 0x048
     - ENQ_LEVEL0
     - RO
     - 0
     - classified level 0 at enqueue
   * - 0x04C
     - ENQ_LEVEL1
     - RO
     - 0
     - classified level 1 at enqueue
   * - 0x050
     - ENQ_OVERFLOW
     - RO
     - 0
     - classified overflow at enqueue
   * - 0x054
     - REJECT_HORIZON
     - RO
     - 0
     - descriptors rejected with status 2
   * - 0x058
     - REJECT_FULL
     - RO
     - 0
     - descriptors rejected with status 3
   * - 0x05C
     - RELEASE0
     - RO
     - 0
     - lane 0 handshakes
   * - 0x060
     - RELEASE1
     - RO
     - 0
     - lane 1 handshakes
   * - 0x064
     - ORDER_FLAG0
     - RO
     - 0
     - lane 0 releases with status 1
   * - 0x068
     - ORDER_FLAG1
     - RO
     - 0
     - lane 1 releases with status 1
   * - 0x06C
     - PARITY_ERROR
     - RO
     - 0
     - parity errors found on element-store, table and overflow reads
   * - 0x070
     - RECORDS_LOST
     - RO
     - 0
     - records dropped after parity errors
   * - 0x074
     - STEPS
     - RO
     - 0
     - time steps applied
   * - 0x078
     - LOADS
     - RO
     - 0
     - time loads applied, from the time-distribution port and from software. A load and a software time write in one ``clk`` cycle count once

STATUS bit 0 is held on the ``ahb_hclk`` side. It is set in every ``ahb_hclk`` cycle in which the register crossing's reset is asserted there, so it reads 1 after power-on, after every core reset and after every AHB reset, until software clears it. The AHB side cannot tell whether the core was reset while it was itself in reset, so an AHB reset alone sets the bit too. READY is ENABLE and TIME_LOADED and INIT_DONE. TIME_LOADED rises at the first time load or software time write after a core reset.

Start-up
~~~~~~~~

After a core reset the block holds nothing, its registers and counters are at their reset values, the local time is 0 and it is disabled. ``enq_ready`` and both ``relN_valid`` stay low until READY is 1. Software waits for INIT_DONE, programs INCR_NS, INCR_FRAC, COARSE_STEP, HORIZON and CASCADE_LEAD, has the time loaded (from the time-distribution port or by a software write), and sets ENABLE. Clearing ENABLE stops new enqueues (``enq_ready`` low) and new offers on the release ports. An offer already on a release port stays until it is taken.

Parity errors
~~~~~~~~~~~~~

Every record, table entry and overflow entry carries parity. A next pointer is checked one cycle after it has been followed, and a record is released only after the pointer that led to it has checked. On a parity error in a list, the walk ends, the slot is cleared, PARITY_ERROR counts the error and RECORDS_LOST counts the records of the list that had not been released. The record whose half A fails its check is one of them, since its handle is in that word. No descriptor is released twice or early because of a parity error, and the lane goes on with its next slot. A parity error on a free-list pop drops the rest of the free list, and the records in it are counted as lost. Lost records return to their bank only at a core reset, so until then the bank holds that many fewer.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - Effect
   * - ``rst_n``
     - Every descriptor held is dropped, the time, registers and counters return to their reset values, and the block is disabled. ``enq_ready`` and ``relN_valid`` are low from the first ``clk`` edge of the reset until READY is 1 again. Every AHB transfer gets an ERROR response while the reset, or the register crossing's reset that follows it, is asserted. STATUS.CORE_RESET reads 1 afterwards. The time-distribution port's requests are dropped while the crossing is in reset.
   * - ``ahb_hresetn``
     - The AHB slave returns to idle and a transfer in its wait states is dropped. A write dropped so may still have taken effect in the register file. The core keeps running and releasing, its registers keep their values, and no register access is made up. STATUS.CORE_RESET reads 1 afterwards.
   * - ``ts_rst_n``
     - No step or load is applied while it is asserted, none is made up when it ends, and the timer keeps running on its increment.

An access in the first cycle after a reset ends is refused, never half done. ``enq_ready`` is still low after ``rst_n``, because the block is disabled. An AHB transfer whose address phase is sampled at one of the first 6 ``ahb_hclk`` edges after ``ahb_hresetn`` rises, or at one of the first 4 or 5 after ``rst_n`` rises (depending on the phase of the two clocks), gets an ERROR response while the register crossing comes out of reset. Later transfers are answered normally. A step or load in the first four ``ts_clk`` cycles after ``ts_rst_n`` ends is dropped, because the crossing's own reset is released only then.
