bench-1: where an ended insert goes while the direct-release queue is full
==========================================================================

Testbench runs in Verilator builds at ``STAGE_DEPTH`` 8, on 2026-12-24, of ``test=walk_inserts`` (one enqueue every five cycles to a bank that walks a slot of 1,500 records) and ``test=paced_crowded`` (one queue at 0.3725 a cycle for 60,000 cycles, crowded towards the end of each period, leads up to 15 and 16 us), seeds 1 to 8. They chose the mend of commit ``fc7e78b`` and its review fixes in ``41fc511``.

On the RTL of ``264b4c0`` every insert and cascade link waited for room in the bank's four-entry direct-release queue. ``test=walk_inserts`` failed on a hold of ``enq_ready`` of 1,084 to 1,280 cycles in every run (``BENCH FAIL: cycle 8789: bank 0: enq_ready low for 1084 cycles from cycle 7666 with an offer waiting while lane 0 walked``), and ``test=paced_crowded`` took 0.349 to 0.358 a cycle.

Three forms were tried before the committed one. A late list in the element store, anchored in registers and walked like a direct release once the lane had nothing left to walk, freed the port in ``test=walk_inserts``. In the same crowded traffic run by ``test=paced_limits`` at 16 us (seed 2), though, 2,595 of the 22,350 descriptors went to late lists, the lists grew to 241 records, and due descriptors, which must wait for them, waited until a quiet moment of the lane, so the due queue filled and held the port. Joining every ended insert and link to the list of W's slot, or doing so only while the queue was full, freed the lane from waiting, but each such record then costs an insert and a walk step where a direct release costs one grant. Half of the crowded traffic passes through level 1, and in the second of these forms counters in bank 0's list manager (``test=paced_crowded`` at 15 us, seed 2, cycles 20,000 to 30,000) showed a grant in all but 2 of 10,000 cycles: 3,202 inserts, 195 walk starts, 2,345 walk steps, 3,722 cascade steps and links, and 534 free-list operations. The port then held on a full insert queue.

The committed form keeps the direct release while the queue has room and spills only inserts, so that a link into an ended slot waits for room and holds up only the cascade.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=walk_inserts``
     - ``test=paced_crowded`` at 15 us
     - at 16 us
   * - ``264b4c0``, every insert and link waits for room
     - failed, holds of 1,084 to 1,280 cycles
     - 0.349 to 0.358
     - 0.349 to 0.355
   * - late list (not committed)
     - passed, longest hold 0
     - 0.344 to 0.3725
     - 0.345 to 0.372
   * - every ended insert and link joins W's slot (not committed)
     - passed, longest hold 0
     - 0.363 to 0.3725, 0.3725 in 1 run of 8
     - 0.361 to 0.3725, 0.3725 in 7 runs of 8
   * - ended inserts and links spill when the queue is full (not committed)
     - passed, longest hold 0
     - 0.366 to 0.3725, 0.3725 in 1 run of 8
     - 0.361 to 0.3725, 0.3725 in 6 runs of 8
   * - ``fc7e78b``, ended inserts spill when the queue is full, links wait
     - passed, longest hold 0
     - 0.3725 in every run, longest hold 9 to 11 cycles
     - 0.3725 in every run, longest hold 9 to 11 cycles

A review of ``fc7e78b`` then found a due descriptor leaving ahead of an older spilled insert of its queue, which ``41fc511`` mends (``test=spill_due``). On ``41fc511`` the figures of the last row are unchanged, and every hold of the port in ``test=paced_crowded`` at seeds 1 and 2 (8,425 and 8,267 cycles over both leads) was on a full insert queue.

Not run: ``test=walk_inserts`` with only the rule that an insert which is not released directly needs no room, and any of the uncommitted forms at ``STAGE_DEPTH`` 24.
