bench-2: the late link of an ended insert into its own slot
===========================================================

Testbench runs in Verilator builds, on 2026-12-25, of the RTL of ``ed1360a`` (the spill of ``fc7e78b`` and ``41fc511``) and of ``14ee0a7`` (the late link). They chose the late link and measured the Throughput table of the Interface chapter again.

The spill put an ended insert that found the direct-release queue full into the list of W's slot, and held the bank's due descriptors and direct releases until the last slot that took one had ended. Three tests, written from the Interface chapter, show what that cost, and each fails on ``ed1360a`` at seeds 1 to 4:

* ``test=late_step``: after a 20 us backward step with a spilled insert waiting, W holds, so the due path of lane 1 stopped and the full due queue held the enqueue port. ``BENCH FAIL: ... 15836 cycles from enqueue to release, limit 6``.
* ``test=late_order``: a spilled descriptor at the last ns of S went behind A of its queue in S+1. ``round 3: queue ...: handle ... (time 445506687) left after A (time 445506707), enqueued before it``.
* ``test=late_bound``: a walk was requested only in the second cycle of pending, for the registered barrier compare, and one crowded release came 141 ns after its departure time against 140.

The late link instead puts such an insert into its own slot when that slot is the one that ended last. The lane's cursor never passes that slot, so the record is walked as soon as the lane reaches it, whatever the time does. The first form of it kept the cursor on every slot whose walk had started. ``test=paced_crowded`` then failed at seed 1 on two level-1 records that the cascade linked late (690 cycles after their slot's end against the model's 666), because the reach and the cascade's free slots, which count from the cursor, were one slot shorter during every walk. Keeping the cursor on the walked slot only when it is the one that ended last brought the failure back to a pass, and that is the committed form.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=late_step``
     - ``test=late_order``
     - ``test=late_bound``
     - ``test=paced_crowded``, seeds 1 to 8
   * - ``ed1360a``, spill into W's slot
     - failed, 15,836 cycles
     - failed, 3 descriptors behind A
     - failed, 141 ns
     - passed, 0.3725 a cycle
   * - late link, cursor held on every walked slot (not committed)
     - not run
     - not run
     - not run
     - failed at seed 1 (690 cycles against 666), passed at 2 to 8
   * - ``14ee0a7``, late link
     - passed, 5 rounds of 8 reached, 5 late links
     - passed, 7 rounds of 12 reached, 2 late links
     - passed, 135 and 133 ns
     - passed, 0.3725 a cycle at both leads, longest hold 5 to 11 cycles

The late links were counted by a debug build with a print in the list manager, not committed. On ``14ee0a7`` the twelve sign-off runs pass at seeds 1 to 6, the ``STAGE_DEPTH`` 24 runs of ``make bench-depth`` at seeds 1 to 4, and the four-state check. ``test=walk_inserts`` keeps its longest hold at 0 cycles, with 9 late links and 13 direct releases of slot-end inserts in its two banks, and no ended insert waited for room.

``test=paced_limits`` was run on ``14ee0a7`` for each row of the Verification chapter's table and for ``+lead_ns=12000 +slot_cap=24``, at seeds 1 to 12 (348 runs, five at a time). Within both conditions every release came within 140 ns (132 to 140 ns over the capped rows up to 13 us). Evenly spread traffic without a cap, with up to 43 in a slot, came within 167 ns. Beyond both at once, holds of ``enq_ready`` lasted up to 11 cycles, and one run (``+lead_ns=14000 +crowd=1 +seed=11``) took 0.3716 a cycle over its 60,000 cycles and 0.3718 with its drain. One run failed the model's lateness bound, ``+lead_ns=15000 +crowd=1 +seed=10`` (608 cycles against 606 and 919 against 882, two level-1 records). The RTL of ``ed1360a``, built with the same testbench, gave the same two misses on the same handles, and 0.3715 a cycle at ``+lead_ns=14000 +crowd=1 +seed=11``. One run at ``+lead_ns=14000 +crowd=1 +slot_cap=38`` (seed 1) released 5,156 ns late, where ``ed1360a`` gave 1,352 ns.

Not run: the fault tests at ``STAGE_DEPTH`` 24 (``test=late_step`` reaches no round there), and ``test=paced_limits`` at ``STAGE_DEPTH`` 24.
