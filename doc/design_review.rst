Design review
=============

The plan was reviewed before design work against the NIC hand-off requirements, by working concrete cases through it step by step and recomputing its budgets. Each finding below was shown with a failing case, and the specification was fixed accordingly. Testbench runs are named by their plusargs.

Findings R14 to R19 come from a second review of the plan, made once the RTL stood. Each case was worked through the RTL cycle by cycle. Where the RTL already handled it, the fix column says so, and the specification now states the rule.

Finding R20 comes from runs of the RTL against the Interface chapter's throughput rule, after the layout runs up to route-15. Its first fix (commits ``fc7e78b`` and ``41fc511``) put an ended insert into the list of W's slot. After a backward step that held the bank's due path, and with it the enqueue port, for as long as the step, gave up departure order and cost a cycle at every slot. The fix now in the RTL (commit ``14ee0a7``) links such an insert into its own slot instead. Its cases at the search, the tick check, the walk start and the barrier were worked through the RTL cycle by cycle, and no other review of it was made.

Every covering run in the last column passed in the whole sign-off run of the routed block (run route-1), on the RTL and on the final netlist, except where the column gives a figure. ``test=crossing_reset_race`` checks the outcome at the ports only, since zero-delay simulation cannot show two flops of one synchronizer taking a reset on different edges; the sign-off ``crossings`` check, which passed, checks that every crossing has its synchronizer and reset structure.

.. list-table::
   :header-rows: 1
   :widths: 12 34 10 28 16

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1 due tested per slot
     - A descriptor 20 ns in the past, inside the current 64 ns slot, was inserted and left only when the slot ended, about 27 cycles later and up to 59, against the 6-cycle bound. It also cost two bank operations.
     - serious
     - Due means a departure time at or before W on all 48 bits, and a due descriptor never touches a bank.
     - ``test=due_latency``
   * - R2 walk took new links
     - An insert for level-1 slot J linked behind the tail that the cascade had already read, so the cascade stopped at its own copy of the tail and the descriptor and its record were lost. The same happened at level 0 with an insert 255 slots ahead of the slot being walked.
     - serious
     - Every walk detaches its list in the table access that starts it, and later links start a new list that is walked in turn.
     - ``test=cascade``
   * - R3 reach counted from W
     - With lane 0 still walking slot 100 of period P, a descriptor for slot 100 of P+1 was released directly, 16.3 us early. After a forward step, a level-1 descriptor shared a list with the period being cascaded and left 4.19 ms early.
     - serious
     - Each level's reach counts from its oldest slot not yet walked or cascaded, and the cascade links into a level-0 slot only once it is free for the new period.
     - ``test=reach``, ``test=steps``
   * - R4 insert behind the search
     - An insert into an empty slot, granted two cycles after the slot ended, set the bitmap after the lane's search had passed it, and the descriptor waited a full turn of level 0.
     - serious
     - The link compares its target slot with W, and a link into an ended slot is released directly.
     - ``test=reach``
   * - R5 one queue reordered
     - Two descriptors of one queue in one slot went to different banks and left in reverse order. A due descriptor also overtook an older one still being walked, and one sent to level 1 at 257 slots was linked behind a later one sent to level 0.
     - serious
     - Bank and lane are a fixed hash of the queue, a lane takes a due descriptor only with no ended slot left, and level 0 is used only while the period's level-1 slot is empty and not being cascaded. The one order still not kept is stated in the Interface chapter, section Order.
     - ``test=order``
   * - R6 order-check compare wrapped
     - A queue idle for 3 s compared as earlier modulo 2^32, was flagged and kept its old time. After reset, unwritten entries flagged first traffic and gave an unknown status in four-state simulation.
     - serious
     - Each entry has a valid bit, a sweep invalidates every entry after a core reset before ``enq_ready`` rises, an ageing sweep invalidates old entries, and rejects do not touch the check.
     - ``test=order``, and the four-state simulation after reset
   * - R7 crossing restarted by the other reset
     - A short core reset released the core's edge detector while the ``ts_clk`` side still held its toggle at 1, so an old time load was applied again. A long AHB or time reset alone could make up a step, a load of zero or a register access.
     - serious
     - Each crossing has one reset made from both domains' resets, asserted in both at once and released at the sending end first, covering toggles, detectors and held data.
     - ``test=resets``
   * - R8 core reset left misclassifying
     - After ``rst_n`` alone the time, increment, horizon and cascade start ``K`` were cleared while the agent kept stepping, so every later descriptor met W near 0 and was rejected past the horizon, with no sign to software.
     - serious
     - After a core reset the block stays disabled until it is reprogrammed, the time is loaded and ENABLE is set, and a sticky status bit on the ``ahb_hclk`` side records the reset.
     - ``test=core_reset``
   * - R9 parity error followed
     - A flipped next pointer walked into another list or the free list, released and freed records that were still linked, and could loop forever on stale tail halves.
     - serious
     - Parity is checked one cycle after the read, a record is released only after the pointer to it has checked, a record count ends every walk, and an error ends the walk and counts the loss.
     - ``test=parity``
   * - R10 cascade started too late
     - With the cascade starting 32 level-0 slots before period J (``K`` = 32), it had 1,702 cycles before slot 0 of period J ended, too few to move a full bank, and about 5% of a full slot left up to 3 us late.
     - serious
     - ``K`` defaults to 128, as sized in the specification, section Cascade.
     - ``test=cascade``
   * - R11 drop judged over every strap
     - Feeding each supply over the whole length of every M7 strap read under 1% and hid the block's real drop, which adds to the chip's.
     - lesser
     - The drop is judged with the supply fed only at the north and south ends of the M7 straps, because no chip wire crosses the block on seven metals. M7 takes the kit's widest strap (0.544 um) with pairs 7.68 um apart and M6 its widest strap, so that M5, M6 and M7 carry straps on 17.7%, 17.2% and 18.3% of their tracks on the routed block. The estimate from placement was about 3.3% on ``VDD``, and the sign-off's analysis of the routed block of the RTL of ``979d100`` reads 3.53% (24.7 mV) on ``VDD`` and 3.11% (21.8 mV) on ``VSS`` in route-14, so the block is not signed off on the static drop and the item stands in the list of open items.
     - the sign-off's ``ir`` check with the strap-end feed points
   * - R12 loop budget and band widths
     - The walk loop budget summed to more than the period once the OCV derate was applied to the wire, and the bands overran the core by 4 um with the halos outside the bank channels.
     - lesser
     - The budget was restated with the derate, and the bands are marked as first estimates with the inner halos inside the channels.
     - the sign-off ``slack`` check of the routed block, which met setup at every corner, and the floorplan check in CI
   * - R13 staging depth from the cell estimate
     - The finding held that ``STAGE_DEPTH`` should follow the back-pressure to be absorbed rather than the planned size.
     - not taken
     - Every depth from 8 to 24 meets the requirements and serves the function, so the depth is chosen in that range to come nearest the planned size, and the specification states the back-pressure it absorbs.
     - ``test=backpressure``
   * - R14 cascade into an empty slot
     - With ``K`` = 128 and W in slot 128 of period J-1, level-0 slot 200 was empty, and a record of slot 200 of period J was linked there. The bitmap has no period, so the lane walked the record when slot 200 of period J-1 ended, 16,384 ns early.
     - serious
     - A level-0 slot is free for period J only once the bank's oldest unwalked level-0 slot has passed the same slot of period J-1, empty or not. The RTL already took the free slots from that cursor, and the rule "or empty" was dropped from the specification.
     - ``test=empty_slot_cascade``
   * - R15 insert into a level-1 slot already cascaded
     - Level-1 slot J was empty when period J began, so its cascade counted as done while a lane still walked slot 250 of period J-1. A descriptor for slot 255 of period J was out of level-0 reach and joined slot J, which the cascade would read again 256 periods later, 4.19 ms late.
     - serious
     - The cascade of period J ends only when the bank's oldest unwalked level-0 slot is in period J and the remainder list, slot J and the bank's level-1 inserts are empty. The RTL already ended it so, and the specification states the rule.
     - ``test=stale_level1_slot``
   * - R16 48-bit time wrapped
     - With W at 2^48 - 1,000 ns, a departure at 1,000 ns was at or before W on all 48 bits and left 2 us early, and a W that never decreases stopped at the wrap. The RTL already held W and made its tests modulo 2^48, but tested the level-0 reach at its upper end only. With a lane a full turn behind, a departure nearly 2^47 ns ahead passed for level 0 and left at once.
     - serious
     - W is held modulo 2^48, and every test is a signed difference modulo 2^48, or 2^42 and 2^34 for slot and period numbers. Level 0 takes nothing while every slot within its reach has ended. HORIZON has 32 bits and stays below 2^47 ns.
     - ``test=time_wrap``
   * - R17 crossing reset against the receiving clock
     - The crossing reset asserts at any time against the receiving clock and is taken synchronously, so at its first edge a synchronizer and its edge detector could take it one edge apart. The valid flops of the time and register crossings, under the same reset, stopped the false edge, but a true load or write at that edge could carry a half-cleared time, address or write data. On the acknowledge path the AHB state machine, outside the crossing reset, took the false edge and ended a waiting transfer with OKAY and stale data when the core was reset.
     - serious
     - Each crossing hands its requests on only through a flop under its own reset, with a new acknowledge flop ahead of the AHB state machine, and the held data have no reset. The register file now answers in the cycle of the access, and a transfer takes 6 or 7 wait states.
     - ``test=crossing_reset_race``
   * - R18 remainder list reordered one queue
     - A and B of one queue were in slot 130 of period J, A first. A went to the remainder list because slot 130 of period J-1 had not been walked. B was read after that walk, was linked into level 0 at once and left first, and A was flagged.
     - serious
     - A record whose slot is at or after the lowest slot on the remainder list goes there too. The RTL already kept that lowest slot, and the specification states the rule.
     - ``test=remainder_order``
   * - R19 overflow rescan reordered one queue
     - A went to overflow for 4,300,000 ns after a rescan at W = 0, and B of the same queue and slot went to level 1 at 1 ms. The next rescan linked A behind B, and A was flagged. Entries of one slot also left the table in index order, which after a rescan had freed low indices was not their enqueue order.
     - serious
     - The overflow table is a ring in enqueue order. The rescan links entries at the front of their list, newest first, and moves the entries that stay towards the tail. Entries already due leave in a second pass, oldest first, and no cascade starts during a rescan.
     - ``test=overflow_order``
   * - R20 direct-release room stopped inserts
     - Every insert and cascade link waited for room in the bank's four-entry direct-release queue, which the lane empties only with no ended slot left to walk. With the lane walking a slot of 1,500 records and one enqueue every five cycles to that bank, descriptors at the last ns of W's slot found their slot ended, filled the queue, and ``enq_ready`` stayed low for 1,084 to 1,280 cycles. Crowded paced traffic of one queue with leads up to 15 and 16 us was taken at 0.349 to 0.358 a cycle, against 0.3725 offered.
     - serious
     - Only a direct release needs that room. An insert whose slot has ended and is the one that ended last is linked into that slot while the queue is full, since the lane's cursor never passes it, and the releases already waiting go ahead of that slot's walk. A link into an ended slot still waits, holding up only the cascade.
     - ``test=walk_inserts``, ``test=late_due``, ``test=late_step``, ``test=late_order``, ``test=late_behind``, ``test=late_bound``, ``test=paced_crowded`` (``make bench-crowded``)
