clock-rule-1: the clock nets' non-default spacing
=================================================

A detailed route of route-4's final database in a new session reported 95 spacing markers beside clock nets with the tree's non-default rule, which neither the route stage nor the ECO stage had reported.

What each session reads
-----------------------

Route-4's routed, ECO and final databases hold the same six block rules, ``CTS_NDR_0`` to ``CTS_NDR_5``, which the tree builder wrote (``-apply_ndr full``): the LEF's width on every layer and double spacing (36 nm on M1 to M3, 48 nm on M4 and M5, 64 nm on M6 and M7). The same 73 nets carry a rule in all three databases, the upper levels of the trees; the other 2,523 clock nets carry none. The route stage, the ECO stage and a new session all read these rules from the database.

The 95 markers (83 on M2, 11 on M1, 1 on M3, all metal spacing, on 58 nets) each lie on a pin of a tree buffer: ``BUFx12f`` output 47 and input 9, ``BUFx24`` input 33 and output 6. The other side is a rail in 63, a signal net in 31 and the clock net itself in one. None lies on M4 to M7. Every marker touches clock shapes that were written without the rule's spacing: ``VIA12`` and ``VIA23`` vias, patches and short M2 stubs near the pins. The router narrows a wire with a rule to the LEF's rule near a pin (``FlexDRWorker::isInsideTaperBox`` and ``addNonTaperedPatches`` in the binary), and the stage's own count leaves those shapes out, while a router in a later session takes them as the net's and holds them to the rule. The source was not read, so this rests on the markers and the symbol names. The ECO stage, itself a new session, reported 56 M1 and 118 M2 spacing markers in its first iteration and none at its end; the route stage had ended with 7 M3 markers, none on a net with a rule. The sign-off holds every net to the LEF's spacing, so it passed.

The check
---------

``scripts/check_clock_rule.tcl`` runs the detailed router's first iteration (``detailed_route -droute_end_iter 0``) on a database in a new session, with the stages' layer settings, and fails on any marker beside a net with a rule, and wherever it cannot decide (no database, no net with a rule, a line of the report that it cannot read, or a marker count that differs from the router's). Markers between other nets are listed but do not fail it. ``drt::check_drc`` could not serve: on route-4's final database it found 236 markers, none beside a net with a rule, in 3 minutes 55 seconds.

.. list-table:: 3 threads
   :header-rows: 1

   * - Database
     - Result
     - Time
     - Memory
   * - route-4 final
     - ``FAIL 95 misses of the clock rule (M2 83, M1 11, M3 1)``
     - 12 min 19 s
     - 13.3 GB
   * - route-4 final, rule with the LEF's spacing on M1 to M3
     - ``PASS 0 misses of the clock rule on 73 nets``
     - 10 min 44 s
     - 13.2 GB
   * - the same with one M5 clock wire moved a track towards its neighbour (``tests/cases/clock_rule_moved.tcl``)
     - ``FAIL 1 misses of the clock rule (M5 1)``
     - 11 min 23 s
     - 13.3 GB

The router's first iteration moved no wire: the wire length and via count stayed as written (559,219 um, 769,315 vias).

The rule that the flow now gives
--------------------------------

The tree stage keeps ``-apply_ndr full`` to choose the nets and then gives them the rule ``CLOCK_TREE``, with the LEF's width everywhere, double spacing on M4 to M7 and the LEF's spacing on M1 to M3 (``create_ndr``, ``assign_ndr -net``). The installed ``assign_ndr`` takes only ``-net`` or ``-all_clocks``; every clock net would be about 2,600 nets, and all the nets of the tree's buffers 771, against the builder's 73, which would load M5 and M6 much more. A trial on a copy of route-4's routed database, with the 73 nets' wires removed, given ``CLOCK_TREE`` and routed again, ended with 5 M3 markers between a signal net and ``VSS`` and none on a tree net, and the check passed on it (``PASS 0 misses of the clock rule on 73 nets``, 11 min 36 s, 12.5 GB). That route ran all 64 iterations because of the 5 markers and took 57 minutes.

``make clock-rule`` runs the check on the final database and ``make cases-clock-rule`` runs the moved-wire case on it, both within ``make signoff``.
