Verification
============

The block is verified at its ports by one self-checking testbench, ``edt_wheel_tb``, written from the Interface chapter and the specification without reference to the RTL. A reference model (``model/edt_wheel_model.sv``) serves as its scoreboard. The testbench runs in Verilator on the RTL and, at sign-off, on the synthesized and final netlists. The SRAM macros are simulated by behavioural models in ``tb/macros/`` with read-first, overwriting writes and unknown read data after a cycle without a read, because the kit's own models OR each write into the old word.

Model and checks
----------------

The model bounds the local time and W from the loads, steps and increment that the bench has applied, and keeps every outstanding descriptor with the set of classes that it could still take. It checks every release: exactly once, on the lane of its bank, with its own queue, handle and length, with an allowed status, never before its departure time, and within a lateness bound for its class. It predicts the order-check flag from the observed release order and the last departure time of each queue, and it checks the per-queue order rules and their stated exceptions. In every cycle the bench checks that ``enq_ready`` and the release valids stay low until the block can be ready, that an offer is held until taken, and that the AHB slave answers OKAY with no wait state outside a transfer. An offer that is on a release port when ENABLE is cleared may stay there until it is taken. Every AHB response is checked, and the counters are compared with the model at the end of every run. A status-3 reject is counted in REJECT_FULL and in no class counter. Where a test asks for it, the bench also keeps the order in which descriptors are taken and compares it with their enqueue order within each queue.

Handles are a one-to-one scramble of a counter over all 20 bits, and lengths and queues use all their bits, so that every descriptor bit passes the element store and the overflow table with both values.

Departure times have 48 bits and wrap every 2^48 ns (78.2 hours), while the local time and W have 64. The model places each departure time at the 64-bit time nearest W, that is W plus the signed difference of the two modulo 2^48. Due, reach and horizon are therefore all judged on that signed difference. A departure time 2^47 ns or more behind W counts as ahead of W, and since HORIZON has 32 bits the horizon is always below 2^47 ns, so such a descriptor is rejected with status 2.

.. list-table:: Tolerances of the model
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Tolerance and reason
   * - local time
     - two increments and 1 ns (4 ns at 1.241 ns a cycle), because the block and the bench are each within one increment of the agent's time after a load. Exact while the increment is 0.
   * - time requests
     - both the old and the new time are allowed for 14 cycles while a step or load crosses
   * - classification
     - open until the port has been ready with no lane stalled for 8 cycles, since the class taken is not visible at the ports
   * - lateness
     - 150 cycles plus 12 for each release on the lane since the slot ended, plus stalled cycles, and up to 3,000 cycles of catch-up after a forward jump. Stricter bounds where the specification gives one: 6 cycles for a due descriptor, one slot and 24 cycles for an insert into a slot that ends (R4). In ``test=due_during_inserts`` the due bound grows by every cycle of ``enq_ready`` low since the descriptor's handshake, since a port register that holds delays the descriptor in it.
   * - no bubble after back-pressure
     - the lane's take rate over its last 25 takes before the hold, times the shorter of the hold and the staging depth, because a walk shares its bank with inserts and cascade links

Runs
----

Each run is named by its plusargs and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a test that hangs. The sign-off takes at most twelve runs, so ``+test`` may name several tests separated by commas. They run in that order, with all three domains reset between them as at power-on, and each prints a line with its own error count. The twelve runs in ``design.json`` are these:

* ``test=workload``
* ``test=due_latency,reach,due_during_inserts``
* ``test=cascade,backpressure,walk_rate,walk_inserts,late_due``
* ``test=overflow,parity,full_reject_counts``
* ``test=order,steps,late_step,late_order,late_behind``
* ``test=registers,core_reset,resets,disable_offers``
* ``test=empty_slot_cascade``
* ``test=stale_level1_slot,level0_after_level1``
* ``test=time_wrap,crossing_reset_race``
* ``test=remainder_order``
* ``test=overflow_order,overflow_append,overflow_due``
* ``test=paced_one_queue,one_bank_rate``

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Test
     - Content
     - Review findings
   * - ``test=workload``
     - paced level-0 traffic at 0.40 descriptors a cycle for 7,000 cycles, then due traffic at 0.76 a cycle, random queues. Prints the release rates and gives the activity for power.
     -
   * - ``test=due_latency``
     - departures from W-63 to W over every offset of a slot, each at its port within 6 cycles, with the timer stopped and running
     - R1
   * - ``test=due_during_inserts``
     - with the time stopped, 160 level-1 descriptors to the queues of bank 1 and then 400 level-0 descriptors to the queues of bank 0, one a cycle, with a due descriptor of the same bank after every 16th. Each due descriptor is at its port within 6 cycles of its handshake plus the cycles of ``enq_ready`` low since then.
     -
   * - ``test=cascade``
     - 1,900 records a bank in one level-1 slot, arrivals during both cascade passes, a level-0 lead of 255 slots onto a slot being walked, a full bank
     - R2, R10
   * - ``test=overflow``
     - a full bank and a full overflow table (status 3), entries 4.5 to 11.5 ms ahead brought back by rescans, status 2 beyond the horizon, at 64 ns a cycle
     -
   * - ``test=backpressure``
     - holds of 1 to 30 cycles on each lane during long walks with no bubble on resume, random ready on both lanes, and a bound on ``enq_ready`` low while a bank walks and takes inserts
     - R13
   * - ``test=walk_rate``
     - with the time running at 1.241 ns a cycle and both lanes ready, 300 level-0 descriptors of one bank in one slot, first for bank 0 and then for bank 1. Each lane takes its 300 records in 300 cycles, from its first take of the list to its last.
     -
   * - ``test=walk_inserts``
     - with the time running at 1.241 ns a cycle and both lanes ready, 1,500 level-0 descriptors of one bank in a slot 120 slots ahead of W. While the lane walks that slot, the bench offers an insert to the same bank five cycles after each handshake, 1 to 10,000 ns ahead of W, or at the last ns of W's slot when W is 59 to 62 ns into it. A run of more than four cycles of ``enq_ready`` low with an offer waiting fails the test. Once the walk is over and the bank idle, eight more inserts at the last ns of W's slot must each leave within 24 cycles of its slot's end, as a direct release does. Bank 0 and then bank 1.
     - R20
   * - ``test=late_due``
     - the same walk on lane 0, five times. Early in each walk, 4 to 8 inserts at the last ns of W's slot fill the direct-release queue, each behind an insert far ahead. Near the walk's end, with 10 to 40 of its records left, an insert of another queue at the last ns of W's slot, and six cycles later a due descriptor of that queue. The model fails the run if the due descriptor leaves first.
     - R20
   * - ``test=late_step``
     - with the time running at 1.241 ns a cycle, COARSE_STEP 20,000 ns and both lanes ready, eight rounds on lane 1: a walk of 40 records, one descriptor of queue Q in the next slot, then descriptors of Q at the last ns of the slot, each offered as soon as the last is taken, so that one finds its slot ended with the direct-release queue full. Then ``ts_step_code`` 3 steps the time back by 20 us, and due descriptors follow, 300 ns behind W: one to bank 0, ten to bank 1 one a cycle, and one more to bank 0. Each due descriptor of bank 1 must leave within 6 cycles of its handshake, those of bank 0 within 24 cycles and without a hold of ``enq_ready``. A round counts as reached when ``enq_ready`` shows four inserts queued as the slot ended while the lane was still walking, and the run fails if no round was reached.
     - R20
   * - ``test=late_order``
     - twelve rounds on lane 0: 38 descriptors in slot S-1, A of queue Q 19 ns into S+1, eight descriptors of another queue in S+3 one a cycle, then five descriptors of Q at the last ns of S. The bench checks that all five leave ahead of A with status 0 in every round in which the walk of S-1 was offered at least 12 cycles before S+1 can have ended. A round counts as reached when at most one of the five was classified due (ENQ_DUE), and the run fails if none was reached.
     - R20
   * - ``test=late_behind``
     - with the time running at 40 ns a cycle and both lanes ready, six rounds on lane 1: a walk of 40 records, then eight descriptors of queue Q at the last ns of the slot 120 to 140 ns ahead of W, each behind two inserts 100 slots ahead (four for the first), and more of those until the walk ends. The first three that find their slot ended fill the direct-release queue. A later one finds it full with its slot two or more slots behind W, which the lane's cursor has passed, and must wait for room. Each descriptor of Q must leave within 200 cycles of its slot's end, and one more of Q sent as the walk ends checks their order flags. A round counts as reached when four or more of the eight were classified as inserts and ``enq_ready`` held an offer for 8 cycles or more during the walk, and the run fails if none was reached.
     - R20
   * - ``test=late_bound``
     - the traffic of ``test=paced_limits`` with ``+lead_ns=12000 +slot_cap=24``, for 60,000 cycles and then, on a reset block, with ``+crowd=1`` for 38,000 cycles. Every release with status 0 or 1 must leave within 140 ns of its departure time, measured as ``test=paced_limits`` measures it. The test always draws the stream of ``+seed=6``, whose crowded part brings a release closest to the bound. Not among the twelve runs, but run by ``make bench-crowded``.
     - R20
   * - ``test=paced_one_queue``
     - with the time running at 1.241 ns a cycle, HORIZON at its largest, ``K`` = 128 and both lanes ready, a source offers 3,725 descriptors in every 10,000 cycles to one queue for 60,000 cycles, each held until taken. Departures lie 1 to 10,000 ns ahead of W, and in a second run on a reset block 1 to 12,000 ns ahead while W is in slots 0 to 109 of its period and up to 2 ns before the period ends after that. More than 8 offers waiting, or a status-3 reject, fails the test.
     -
   * - ``test=one_bank_rate``
     - ``enq_valid`` high in every cycle for 12,000 cycles, first to random queues of one bank with departures from 300 ns ahead of W to 12,000 ns ahead or the end of W's period, then to one queue and one slot 100 slots ahead of W, moved on when W comes within 2 us of it. Each part must accept at least 0.3725 descriptors a cycle, full rejects not counted.
     -
   * - ``test=paced_crowded``
     - the traffic of ``test=paced_limits`` with ``+crowd=1``, first with leads up to 15,000 ns and then, on a reset block, up to 16,000 ns. More than 8 offers waiting at the end of the 60,000 cycles fails the test, and so does any order error or wrong order flag. Each lead prints the rate taken, the longest run of ``enq_ready`` low with an offer waiting and the status-3 rejects. Not among the twelve runs, but run by ``make bench-crowded``.
     - R20
   * - ``test=order``
     - both lanes busy, queues in and out of time order, the stated due-passes-paced case, ORDER_FLAG counts, a time load 0.3 s and 3 s forward with the ageing sweep
     - R5, R6
   * - ``test=steps``
     - steps of both sizes in both directions under traffic, a 40 us backward and forward step, loads, a load with a step on one edge, a software time write, enqueues 250 to 255 periods ahead during catch-up
     - R3
   * - ``test=registers``
     - reset values, every register, read-only and unmapped addresses, ERROR on other sizes and unaligned addresses, IDLE and BUSY transfers, counters after known traffic, ENABLE cleared
     -
   * - ``test=disable_offers``
     - both lanes held with ``relN_ready`` low while due descriptors fill their staging buffers, until ``enq_ready`` has been low for 16 cycles. CONTROL is then written 0 and ``relN_ready`` rises 20 cycles later. In the next 60 cycles each lane hands over the offer that was on its port and makes no new offer. ENABLE is then set again and the rest drains.
     -
   * - ``test=parity``
     - a flipped next pointer mid-list in each bank and one in a free-list push, with exact PARITY_ERROR and RECORDS_LOST
     - R9
   * - ``test=full_reject_counts``
     - with the time stopped, 2,058 level-1 descriptors to bank 0 and then 266 overflow descriptors 260 to 300 periods ahead, so that the bank and the overflow table each get 10 more than they hold. ENQ_ACCEPTED reads 2,324, ENQ_LEVEL1 2,048, ENQ_OVERFLOW 256 and REJECT_FULL 20, and ENQ_DUE, ENQ_LEVEL0 and REJECT_HORIZON read 0.
     -
   * - ``test=core_reset``
     - ``rst_n`` in mid-traffic with a read in flight, enqueue in the first cycles after, CORE_RESET, a TIME_NS_LO write alone after the reset with TIME_NS_HI written before it, reprogramming, first descriptor of each queue after reset
     - R8, R6, R7
   * - ``test=resets``
     - AHB and time-port resets alone for 2, 10 and 100 cycles at four phases of ``ts_clk``, with the last toggles at 1 and a read in its wait states, an access in the first cycle after each, steps meeting loads and software writes
     - R7
   * - ``test=reach``
     - inserts around the end of empty slots while the cascade is busy, leads of 254 to 257 slots, a queue whose lead hovers at 256 slots, records in slot 255 of two periods
     - R3, R4, R5
   * - ``test=empty_slot_cascade``
     - level-1 records for every slot of the upper half of period J while those slots of period J-1 are empty, with ``K`` = 128, none released before its departure time
     -
   * - ``test=stale_level1_slot``
     - both lanes held in a long walk of slot 249 of period J-1 until W is in slot 10 of period J, then descriptors for slots 253 to 255 of period J and slot 0 of J+1, each released in its own period
     -
   * - ``test=level0_after_level1``
     - with ``K`` = 30 and every descriptor expected with status 0. On both banks, a level-0 arrival one or two cycles after a level-1 arrival of its bank for a period 75 periods ahead goes to level 0, and ENQ_LEVEL0 and ENQ_LEVEL1 each count one more. An arrival for slot 26 of the next period, one cycle after such a level-1 arrival, leaves ahead of a descriptor of its queue for slot 27 enqueued before it, once a software time write moves W to slot 40. On both banks, an arrival within the level-0 reach of a period whose level-1 insert is still queued, one cycle ahead of it, goes to level 1.
     -
   * - ``test=time_wrap``
     - a 64-bit time that crosses a wrap of bits 47:0, with due, level-0, level-1 and overflow traffic on both sides, departures 2,000 ns after a W 1,000 ns before the wrap, due descriptors one at a time within 6 cycles across it, and rejects beyond the horizon and 2^47 ns behind W
     -
   * - ``test=crossing_reset_race``
     - ``ts_rst_n`` alone and ``ahb_hresetn`` alone asserted 50 ps before a ``clk`` edge with the last time load, coarse step or TIME_NS_LO write toggled to 1, and ``rst_n`` 50 ps before an ``ahb_hclk`` edge in the first wait state of a read. No load, step or write is repeated and the read gets ERROR.
     -
   * - ``test=remainder_order``
     - pairs of one queue in one slot of period J, the earlier first in the level-1 list and sent to the remainder list, the later further down that list or enqueued once the lane has walked the slot of period J-1, each pair released in enqueue order without a flag
     -
   * - ``test=overflow_order``
     - at 64 ns a cycle, a descriptor 262 periods ahead sent to overflow, and one of its queue for the same slot sent to level 1 at 1 ms, released in enqueue order without a flag after the rescan
     -
   * - ``test=overflow_append``
     - at 64 ns a cycle, six level-1 lists of bank 0 that hold direct records get one or two overflow entries at their front from the rescan, and then two more records of the same queue appended behind. Every descriptor leaves once, in enqueue order, without a flag.
     -
   * - ``test=overflow_due``
     - at 64 ns a cycle, 24 overflow entries of eight queues, each later entry of a queue earlier in time, and then a time load 8 ms forward. The entries now due leave by the second pass of the rescan, in enqueue order for each queue, and the rest are linked by the first pass and leave at their time.
     -

Results
-------

The figures below come from ``make function`` (``signoff run signoff/edt_wheel.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j 4``) on commit ``9b48f50``, whose RTL is that of ``14ee0a7``, with the twelve runs listed above. All five checks pass.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - runs
     - 12 of 12 pass, 21.9 s of simulation together (the sum of Verilator's wall times, with the machine also running a layout; on ``a3d13de`` under more load the sum read 36.2 s, and a run of ``41fc511`` read 41 s, which the sign-off noted as over 40 s)
   * - paced throughput (``test=workload``)
     - 326.5 Mpps against 300
   * - due throughput (``test=workload``)
     - 612.4 Mpps against 595
   * - paced traffic to one queue (``test=paced_one_queue``)
     - 0.3725 descriptors a cycle on both forms, against 0.3725
   * - one bank offered every cycle (``test=one_bank_rate``)
     - 0.468 a cycle to random queues and 0.392 to one slot, the lower bank of each, against 0.3725
   * - line coverage
     - 99.8%, 1,189 of 1,191 lines
   * - branch coverage
     - 99.2%, 656 of 661 branches
   * - mutants over all modules
     - 27 of 30 caught (90% against 85%), 2 more proved to change no output
   * - mutants in control logic
     - 17 of 20 caught (85% against 70%), 1 more proved to change no output
   * - run time with ``-j 4``
     - set by the mutants (445 s), which run beside the other checks and a layout; 598 s on ``a3d13de`` under more load

Surviving mutants
~~~~~~~~~~~~~~~~~

Each survivor below was examined for a difference at the ports that the Interface chapter defines. None was found, so no test can catch it.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Number
     - Mutant
     - Reason
   * - 7
     - ``edt_order_check`` of lane 0, bit 0 of the ageing pointer inverted
     - The sweep visits the same rows in another order, and every entry is still passed within the 512 cycles that the Interface chapter allows.
   * - 12
     - ``edt_sync`` of the AHB acknowledge, first-stage reset value inverted
     - The false acknowledge edge appears only in the first cycles after the crossing's reset ends, when no transfer can be waiting for it.
   * - 13
     - ``edt_reset_sync`` of the core, first stage stuck at 1
     - The core reset is released one ``clk`` edge early. Every ``clk`` output stays low until READY, which needs software and a time load, so no port shows the edge.
   * - 90
     - ``edt_cascade``, the read of ``scan_due_pass`` in its own next value at the end of a pass stuck at 0
     - Line 308 of ``rtl/edt_cascade.v`` then loads ``due_seen`` alone, which differs only at the end of a due pass with ``due_seen`` set. ``due_seen`` is cleared as each pass starts (lines 304 and 309) and set only by ``scan_due_seen`` (line 313), which line 176 of ``rtl/edt_enqueue.v`` holds low while ``scan_due_pass`` is 1. It is therefore 0 at the end of every due pass, which ``test=overflow_due`` runs.
   * - 93
     - ``edt_wheel_state``, bit 12 of the reset value of ``period1``, the level-1 cursor of bank 1
     - The cursor is reloaded from the wheel time in every cycle until the first time load, and nothing reads it before then.
   * - 94
     - ``edt_list_manager``, bank 1 round-robin pointer bit 1 stuck at 1 where it is held
     - The pointer is held only in cycles with no request, and a requester with work asks in every cycle until served, so the bound of three cycles still holds. Only the order of requests that start together after an idle cycle changes, and that order is free.

Limits of paced traffic
-----------------------

``test=paced_limits`` is a measurement and is not among the twelve runs. It offers 3,725 descriptors in every 10,000 cycles to one queue for 60,000 cycles, as ``test=paced_one_queue`` does, with departures 1 to ``+lead_ns`` ahead of W (16,000 by default). ``+crowd=1`` lets W in slots 110 to 255 of its period draw only up to the period's end, and ``+slot_cap=N`` draws again any departure that would be the N+1st of its slot. It prints the rate accepted, the first cycle with more than 8 offers waiting, the status-3 rejects, the most departures in one slot, the most descriptors held, the latest release after its departure time and the class counts, and fails only on the model's own checks. With ``+count_order`` the model counts its order errors, and the run prints their number instead of stopping at the 25th. The Interface chapter (section Throughput) gives its figures, from these runs at ``STAGE_DEPTH`` 8 with ``+seed`` 1 to 12 and ``+count_order``, each figure the extremes over those seeds:

.. list-table::
   :header-rows: 1

   * - Arguments
     - Seeds
     - Status 3
     - Most held
     - Most in one slot
     - Latest release after departure
   * - ``+lead_ns=11000``
     - 1 to 12
     - 0
     - 1,719 to 1,751
     - 32 to 38
     - 143 to 166 ns
   * - ``+lead_ns=12000``
     - 1 to 12
     - 0
     - 1,861 to 1,897
     - 31 to 39
     - 143 to 153 ns
   * - ``+lead_ns=12500``
     - 1 to 12
     - 0
     - 1,941 to 1,965
     - 32 to 38
     - 145 to 158 ns
   * - ``+lead_ns=13000``
     - 1 to 12
     - up to 12
     - 2,012 to 2,050
     - 31 to 36
     - 141 to 167 ns
   * - ``+lead_ns=13500``
     - 1 to 12
     - 135 to 385
     - 2,050
     - 33 to 37
     - 141 to 154 ns
   * - ``+lead_ns=14000``
     - 1 to 12
     - 663 to 953
     - 2,050
     - 33 to 43
     - 140 to 167 ns
   * - ``+lead_ns=15000``
     - 1 to 12
     - 1,883 to 2,115
     - 2,050
     - 31 to 37
     - 135 to 151 ns
   * - ``+lead_ns=16000``
     - 1 to 12
     - 3,005 to 3,325
     - 2,050
     - 32 to 38
     - 128 to 149 ns
   * - ``+lead_ns=10000 +crowd=1 +slot_cap=20``
     - 1 to 12
     - 0
     - 1,698 to 1,754
     - 20
     - 126 to 133 ns
   * - ``+lead_ns=10000 +crowd=1 +slot_cap=24``
     - 1 to 12
     - 0
     - 1,572 to 1,612
     - 24
     - 132 to 140 ns
   * - ``+lead_ns=10000 +crowd=1 +slot_cap=28``
     - 1 to 12
     - 0
     - 1,544 to 1,603
     - 28
     - 319 to 363 ns
   * - ``+lead_ns=10000 +crowd=1 +slot_cap=32``
     - 1 to 12
     - 0
     - 1,520 to 1,580
     - 32
     - 691 to 741 ns
   * - ``+lead_ns=10000 +crowd=1 +slot_cap=38``
     - 1 to 12
     - 0
     - 1,513 to 1,582
     - 38
     - 1,036 to 1,142 ns
   * - ``+lead_ns=10000 +crowd=1``
     - 1 to 12
     - 0
     - 1,515 to 1,555
     - 116 to 133
     - 1,981 to 2,089 ns
   * - ``+lead_ns=12000 +slot_cap=24``
     - 1 to 12
     - 0
     - 1,878 to 1,935
     - 24
     - 132 to 139 ns
   * - ``+lead_ns=12000 +crowd=1 +slot_cap=24``
     - 1 to 12
     - 0
     - 1,862 to 1,918
     - 24
     - 133 to 140 ns
   * - ``+lead_ns=12000 +crowd=1 +slot_cap=28``
     - 1 to 12
     - 0
     - 1,836 to 1,892
     - 28
     - 348 to 411 ns
   * - ``+lead_ns=12000 +crowd=1 +slot_cap=38``
     - 1 to 12
     - 0
     - 1,790 to 1,847
     - 38
     - 1,185 to 1,265 ns
   * - ``+lead_ns=12000 +crowd=1``
     - 1 to 12
     - 0
     - 1,731 to 1,769
     - 120 to 137
     - 2,280 to 2,382 ns
   * - ``+lead_ns=13000 +crowd=1 +slot_cap=24``
     - 1 to 12
     - up to 62
     - 2,023 to 2,050
     - 24
     - 134 to 140 ns
   * - ``+lead_ns=13000 +crowd=1 +slot_cap=28``
     - 1 to 12
     - 0
     - 1,979 to 2,042
     - 28
     - 363 to 401 ns
   * - ``+lead_ns=13000 +crowd=1 +slot_cap=38``
     - 1 to 12
     - 0
     - 1,937 to 1,965
     - 38
     - 1,227 to 1,368 ns
   * - ``+lead_ns=13000 +crowd=1``
     - 1 to 12
     - 0
     - 1,833 to 1,875
     - 121 to 137
     - 2,408 to 3,826 ns
   * - ``+lead_ns=14000 +crowd=1 +slot_cap=38``
     - 1 to 12
     - up to 59
     - 2,022 to 2,050
     - 38
     - 1,235 to 5,156 ns
   * - ``+lead_ns=14000 +crowd=1``
     - 1 to 12
     - 0
     - 1,911 to 1,975
     - 120 to 143
     - 2,426 to 2,578 ns
   * - ``+lead_ns=15000 +crowd=1 +slot_cap=38``
     - 1 to 12
     - 333 to 495
     - 2,050
     - 38
     - 1,173 to 1,309 ns
   * - ``+lead_ns=15000 +crowd=1``
     - 1 to 12
     - 1,503 to 1,866
     - 2,055 to 2,056
     - 130 to 147
     - 11,956 to 22,169 ns
   * - ``+lead_ns=16000 +crowd=1 +slot_cap=38``
     - 1 to 12
     - 2,389 to 2,590
     - 2,055 to 2,056
     - 38
     - 9,156 to 9,810 ns
   * - ``+lead_ns=16000 +crowd=1``
     - 1 to 12
     - 1,961 to 2,078
     - 2,056
     - 122 to 143
     - 11,076 to 21,588 ns

Each run also prints the rate taken over its 60,000 cycles, the rate over the run and its drain (the 22,350 offers over the cycles until the last was taken, since offers not yet taken at the end are still made), and the longest run of ``enq_ready`` low with an offer waiting. Every run took 0.3725 a cycle over the run and over the run with its drain, except one run of ``+lead_ns=14000 +crowd=1`` (``+seed=11``), which took 0.3716 and 0.3718. The enqueue port held with an offer waiting only in the last five rows, beyond both limits of the Interface chapter at once, for up to 11 cycles in a row. Outside the last five rows, no run gave a due or level-1 class, more than 8 offers waiting or an order error. In the last three, 8,077 to 10,679 descriptors a run went to level 1 and up to 4 were due, and more than 8 offers first waited between cycles 11,458 and 18,894. With ``+count_order`` the model counted no order error in any run. One run is a miss: at ``+lead_ns=15000 +crowd=1 +seed=10`` two level-1 records left later than the model's lateness bound (608 cycles against 606, and 919 against 882), and the RTL of ``ed1360a`` gave the same two misses. The latest release is measured from W at the handshake over every release with status 0 or 1, so it includes the wait of one to two slots that every paced descriptor has. These runs are of the RTL of commit ``14ee0a7``, built in Verilator with the project's testbench.

Four-state check
----------------

``scripts/xcheck.sh`` simulates the RTL in Icarus Verilog with four-state values, brings the block up, sends due and paced descriptors on both lanes, and fails if ``enq_ready``, a release valid, the payload of a valid release, the AHB response or ``scan_out`` is unknown after reset. The broken top in ``tests/cases/xcheck_unreset_top.v``, whose outputs come from registers that no reset reaches, makes it fail.

Other staging depths
--------------------

The sign-off's bench cannot override parameters, so ``make bench-depth`` (``scripts/bench_depth.sh``) checks other staging depths on copies of the RTL. For ``STAGE_DEPTH`` 16 and 24 in turn, it sets the parameter in the copy of ``edt_wheel.v``, builds the testbench in Verilator and runs ``test=walk_rate``, ``test=backpressure``, ``test=disable_offers``, ``test=paced_one_queue``, ``test=walk_inserts`` and ``test=late_due`` at 1.241 ns a cycle. ``make bench-crowded`` uses the same script at ``STAGE_DEPTH`` 8 to run ``test=paced_crowded`` and ``test=late_bound`` with ``+seed`` 1 and 2, since they take about a minute and 15 seconds and are too long for the sign-off's bench. ``+stage_depth`` gives the depth to the bench and the model, which otherwise take the build's ``STAGE_DEPTH``. The script fails unless every run ends with ``BENCH PASS``, and ``make ci`` runs both targets beside the layout checks.

Weaknesses
----------

* The lateness bounds of the model are its own, beyond the 6-cycle due bound, the bound for inserts into an ending slot and the walk rate of ``test=walk_rate``, so a design that is slow without losing anything can pass.
* With the time running, a due descriptor that arrives just after a slot boundary waits for the inserts of its bank classified before that boundary, at most four, as the Interface chapter allows (section Release time). It can then take longer than 6 cycles plus the cycles of ``enq_ready`` low, and that wait is held only to the model's general lateness bound. ``test=due_during_inserts`` keeps the time stopped, so no slot ends among its inserts.
* The due-latency allowance of ``test=due_during_inserts`` adds every cycle of ``enq_ready`` low after the handshake, including holds that did not delay that descriptor, so a slow due path can pass behind a hold.
* The no-bubble check after back-pressure scales with the take rate measured before the hold, so a walk that is slow throughout passes it. Only ``test=walk_rate`` catches a slow walk.
* ``test=walk_rate`` measures from the first take of the list to the last. The delay from the end of the slot to the first record is bounded only by the model's lateness allowance of 150 cycles.
* The model cannot always tell a level-0 descriptor from a level-1 one, because the level-0 reach counts from the lane's oldest slot not yet walked. It applies the fourth case of the Interface chapter (section Order) to every descriptor that may be in level 1 and is due, whether or not the cascade read it after it was due. A fault that leaves such a descriptor behind later ones of its queue passes the order rule. Before the model applied that case, ``test=paced_limits`` beyond both limits counted 1,097 to 5,410 order errors a run (seeds 1 to 8 with ``+lead_ns=15000 +crowd=1``, ``+lead_ns=16000 +crowd=1`` and ``+lead_ns=16000 +crowd=1 +slot_cap=38``). In seed 1 at 15,000 ns, a copy of the RTL that printed the classifier's decision for each descriptor showed all 5,410 with the waiting descriptor in level 1 and the one that left in level 0, that case. The other seeds and leads were not traced this way, and they count none now.
* ``test=late_due`` hits its case only within a window of a few cycles, set by how many slot-end inserts are classified due and by where the walk ends, so each of its five walks aims at a different window. On the RTL of ``fc7e78b`` it failed in its second walk at seeds 1 to 4. A change of the walk's timing can move the case out of every window without the test failing.
* No test makes a late link with the lane 250 or more slots behind, in a cycle in which W jumps, or of an overflow entry from the rescan, and none aims at a late link in the cycle in which a lane search acts or in the cycle after a walk start. These rules were worked through the RTL, not run.
* ``test=late_step`` counts a round as reached from ``enq_ready`` and from how much of the walk the bench has offered, and relies on the block's W being one cycle behind the bench's estimate. On the RTL of ``ed1360a`` it agreed with the RTL's own spills, seen through a monitor of a debug build, in all 96 rounds tried (12 start phases of 8 rounds). On the RTL of ``14ee0a7`` it reaches 5 rounds of 8, and a debug build counted 5 late links. At ``STAGE_DEPTH`` 16 or 24 no round counts, so it is not run at those depths.
* ``test=late_order`` counts a round as reached when at most one of the five descriptors was classified due, which the case needs but which does not make it happen. It marks 7 rounds of 12, of which the RTL made a late link in 2 (RTL of ``14ee0a7``) or spilled in 2 to 3 (RTL of ``ed1360a``), so a change of timing can move every round out of the case without the test failing.
* ``test=late_behind`` counts a round as reached from ``enq_ready``, which holds only while an insert waits at the head of its queue; the count cannot tell whether a late link came first and left the cursor behind the waiting insert's slot. A debug build that watched the list manager and lane 1 found one insert per round, 24 at seeds 1 to 4, that found the queue full four slots behind W with the lane clean and its cursor two or three slots past it, and no late link. The test also passes at ``STAGE_DEPTH`` 16 and 24.
* ``test=late_bound`` runs one stream. On the RTL of ``ed1360a`` the miss it catches was 1 ns and rare: 2 of 48 separately seeded parts reached 141 ns. On the RTL of ``14ee0a7`` its latest releases are 135 and 133 ns.
* ``test=one_bank_rate`` fills the bank's 2,048 records in its first part after 6,000 to 9,000 cycles, so that part measures the number of records as much as the bank's operations.
* ``test=workload`` reports its paced enqueue as ending one cycle before its window when it runs after ``test=walk_rate`` or ``test=backpressure`` in one run, so it runs first in its own run. The cause has not been traced.
* Catch-up after a large forward jump is checked for order and for no early release, but only against an allowance of 3,000 cycles.
* The split between level 0 and level 1 in the counters is checked exactly only where no cascade is near.
* ``scan_out`` and the scan chains are not exercised by this bench. ``scripts/scan_shift.sh`` shifts a marker and a pattern through all ten chains of the gate-level netlist in Icarus, with zero-delay clocks and gates and RVT models for every Vt, so it checks the connections and the shift order but not shift timing, which the ``shift`` mode of the sign-off times.
* No test lets an overflow entry fall beyond the horizon before its rescan, by a lower HORIZON or a backward step, because the model keeps the class given at enqueue. The due pass of the rescan is run only with entries that are due.
* An arrival for the current period while the cascade drains a full bank can leave late and flagged. The cascade run aims such arrivals at later slots.
* The model accepts a level-1 or overflow record that leaves ahead of an older one of its queue whenever both are due at its release, not only when they were due as the cascade or the rescan read them. ``test=overflow_order`` therefore catches a reorder through the status it expects, not through the order rule. ``test=overflow_append`` and ``test=overflow_due`` compare the order in which descriptors are taken with the enqueue order of each queue directly.
* A reset of one domain alone that reaches the two flops of a synchronizer on different edges cannot occur in zero-delay simulation. ``test=crossing_reset_race`` checks the outcome at the ports only, and the race itself needs a structural check of the crossings.
* The cascade steps through empty level-1 slots one period about every 5 cycles unless the whole level-1 map of its bank is empty, so catch-up after a forward load of many periods takes some hundreds of cycles.
* The sign-off's mutant draws with ``--seed 2`` and ``--seed 3`` stop before drawing, because with no mutant on, the RTL as Yosys reads it fails ``test=due_latency,reach`` with ``enq_ready`` high at the second ``clk`` edge of a core reset. The cause has not been traced. The default draw, which gives the figures above, passes every run with no mutant on.
