Verification
============

The block is verified at its ports by one self-checking testbench, ``edt_wheel_tb``, written from the Interface chapter and the specification without reference to the RTL. A reference model (``model/edt_wheel_model.sv``) serves as its scoreboard. The testbench runs in Verilator on the RTL and, at sign-off, on the synthesized and final netlists. The SRAM macros are simulated by behavioural models in ``tb/macros/`` with read-first, overwriting writes and unknown read data after a cycle without a read, because the kit's own models OR each write into the old word.

Model and checks
----------------

The model bounds the local time and W from the loads, steps and increment that the bench has applied, and keeps every outstanding descriptor with the set of classes that it could still take. It checks every release: exactly once, on the lane of its bank, with its own queue, handle and length, with an allowed status, never before its departure time, and within a lateness bound for its class. It predicts the order-check flag from the observed release order and the last departure time of each queue, and it checks the per-queue order rules and their stated exceptions. In every cycle the bench checks that ``enq_ready`` and the release valids stay low until the block can be ready, that an offer is held until taken, and that the AHB slave answers OKAY with no wait state outside a transfer. Every AHB response is checked, and the counters are compared with the model at the end of every run.

Handles are a one-to-one scramble of a counter over all 20 bits, and lengths and queues use all their bits, so that every descriptor bit passes the element store and the overflow table with both values.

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
     - 150 cycles plus 12 for each release on the lane since the slot ended, plus stalled cycles, and up to 3,000 cycles of catch-up after a forward jump. Stricter bounds where the specification gives one: 6 cycles for a due descriptor, one slot and 24 cycles for an insert into a slot that ends (R4).
   * - no bubble after back-pressure
     - the lane's walk rate before the hold times the shorter of the hold and ``STAGE_DEPTH``, because a walk shares its bank with free-list work

Runs
----

Each run is named by its plusargs and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that hangs.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Content
     - Review findings
   * - ``test=workload``
     - paced level-0 traffic at 0.40 descriptors a cycle for 7,000 cycles, then due traffic at 0.76 a cycle, random queues. Prints the release rates and gives the activity for power.
     -
   * - ``test=due_latency``
     - departures from W-63 to W over every offset of a slot, each at its port within 6 cycles, with the timer stopped and running
     - R1
   * - ``test=cascade``
     - 1,900 records a bank in one level-1 slot, arrivals during both cascade passes, a level-0 lead of 255 slots onto a slot being walked, a full bank
     - R2, R10
   * - ``test=overflow``
     - a full bank and a full overflow table (status 3), entries 4.5 to 11.5 ms ahead brought back by rescans, status 2 beyond the horizon, at 64 ns a cycle
     -
   * - ``test=backpressure``
     - holds of 1 to 30 cycles on each lane during long walks with no bubble on resume, random ready on both lanes, and a bound on ``enq_ready`` low while a bank walks and takes inserts
     - R13
   * - ``test=order``
     - both lanes busy, queues in and out of time order, the stated due-passes-paced case, ORDER_FLAG counts, a time load 0.3 s and 3 s forward with the ageing sweep
     - R5, R6
   * - ``test=steps``
     - steps of both sizes in both directions under traffic, a 40 us backward and forward step, loads, a load with a step on one edge, a software time write, enqueues 250 to 255 periods ahead during catch-up
     - R3
   * - ``test=registers``
     - reset values, every register, read-only and unmapped addresses, ERROR on other sizes and unaligned addresses, IDLE and BUSY transfers, counters after known traffic, ENABLE cleared
     -
   * - ``test=parity``
     - a flipped next pointer mid-list in each bank and one in a free-list push, with exact PARITY_ERROR and RECORDS_LOST
     - R9
   * - ``test=core_reset``
     - ``rst_n`` in mid-traffic with a read in flight, enqueue in the first cycles after, CORE_RESET, reprogramming, first descriptor of each queue after reset
     - R8, R6, R7
   * - ``test=resets``
     - AHB and time-port resets alone for 2, 10 and 100 cycles at four phases of ``ts_clk``, with the last toggles at 1 and a read in its wait states, an access in the first cycle after each, steps meeting loads and software writes
     - R7
   * - ``test=reach``
     - inserts around the end of empty slots while the cascade is busy, leads of 254 to 257 slots, a queue whose lead hovers at 256 slots, records in slot 255 of two periods
     - R3, R4, R5

Results
-------

The figures below come from ``signoff run signoff/edt_wheel.toml --only lock,design,bench,coverage,mutants`` on the RTL of the trial netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - runs
     - 12 of 12 pass, 5.2 s together
   * - paced throughput (``test=workload``)
     - 326.5 Mpps against 300
   * - due throughput (``test=workload``)
     - 612.4 Mpps against 595
   * - line coverage
     - 99.8%
   * - branch coverage
     - 99.0%
   * - mutants over all modules
     - 27 of 30 caught, 3 proved to change no output
   * - mutants in control logic
     - 18 of 20 caught, 1 proved to change no output

Surviving mutants
~~~~~~~~~~~~~~~~~

Each survivor below was examined for a difference at the ports that the Interface chapter defines. None was found, so no test can catch it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reason
   * - ``edt_list_manager``, bank 1 round-robin pointer bit 1 stuck at 1 where it is held
     - The pointer is held only in cycles with no request, and a requester with work asks in every cycle until served, so the bound of three cycles still holds. Only the order of requests that start together after an idle cycle changes, and that order is free.
   * - ``edt_wheel_state``, a bit of the reset value of the level-1 cursor
     - The cursor is reloaded from the wheel time in every cycle until the first time load, and nothing reads it before then.
   * - ``edt_reset_sync`` of the core, first stage stuck at 1
     - The core reset is released one ``clk`` edge early. Every ``clk`` output stays low until READY, which needs software and a time load, so no port shows the edge.
   * - ``edt_sync`` of the AHB acknowledge, first-stage reset value inverted
     - The false acknowledge edge appears only in the first cycles after the crossing's reset ends, when no transfer can be waiting for it.
   * - ``edt_order_check`` of lane 0, bit 0 of the ageing pointer inverted
     - The sweep visits the same rows in another order, and every entry is still passed within the 512 cycles that the Interface chapter allows.

Four-state check
----------------

``scripts/xcheck.sh`` simulates the RTL in Icarus Verilog with four-state values, brings the block up, sends due and paced descriptors on both lanes, and fails if ``enq_ready``, a release valid, the payload of a valid release, the AHB response or ``scan_out`` is unknown after reset. The broken top in ``tests/cases/xcheck_unreset_top.v``, whose outputs come from registers that no reset reaches, makes it fail.

Weaknesses
----------

* The lateness bounds of the model are its own, beyond the 6-cycle due bound and the bound for inserts into an ending slot, so a design that is slow without losing anything can pass.
* Catch-up after a large forward jump is checked for order and for no early release, but only against an allowance of 3,000 cycles.
* The split between level 0 and level 1 in the counters is checked exactly only where no cascade is near.
* ``scan_out`` and the scan chains are not exercised by this bench.
* An arrival for the current period while the cascade drains a full bank can leave late and flagged. The cascade run aims such arrivals at later slots.
* The cascade steps through empty level-1 slots one period about every 5 cycles unless the whole level-1 map of its bank is empty, so catch-up after a forward load of many periods takes some hundreds of cycles.
