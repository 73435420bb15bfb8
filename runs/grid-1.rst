grid-1: grid for the drop with the supply at the M7 strap ends
================================================================

The specification analyses the static drop with the supply fed only at the north and south ends of the M7 straps, because no chip wire crosses the block on seven metals. Route-5's run of the sign-off's ``ir`` check with those feed points read 4.23% (29.6 mV) on ``VDD`` and 3.38% (23.6 mV) on ``VSS``, both worst at the register file ``u_order_check0.u_last1`` in the east band, against 3%. Its grid had M5 and M7 straps near the 20% track limit and M6 at 10.9%.

Grid variants were compared on one placed database (``4_place.odb`` of the 1.1 RTL, built on this machine) with OpenROAD's ``analyze_power_grid``, feed points at both ends of every M7 strap, each macro at its Liberty power plus 0.6 mW plus the specification's 3.0 or 1.0 mW, and the cells at the flow's default activity, 46.5 mW in all at SS. Each variant removed the grid and the supply pins of that database and rebuilt them with the changed ``flow/pdn.tcl``. OpenROAD's layer resistances are the platform's ``set_layer_rc`` figures, higher than the sign-off's, so only the ratio between variants is read. The scripts ran outside the repository and are not kept.

.. list-table::
   :header-rows: 1

   * - Variant
     - VDD
     - VSS
   * - route-5's grid rebuilt (M5 0.600 um / 8.0 um, M6 0.288 / 8.0, M7 0.544 / 8.064, macro M5 0.120 / 3.024)
     - 11.48%
     - 10.19%
   * - M6 0.544 um, M7 pairs 7.68 um apart, macro M5 0.216 um
     - 8.91%
     - 7.93%
   * - the same with macro M5 0.312 um
     - 8.79%
     - 7.82%

With the Liberty power of the macros at the flow's default activity in place of the fixed 0.6 mW (75.5 mW in all), the first row read 17.06% on ``VDD``, widening M6 alone 14.77%, adding the macro straps 13.76%, and M5 straps of 0.984 um, or core-like 0.6 um straps over the macros, changed the figure by less than 1%. M7 is at the widest strap in the kit's width table (0.544 um), so only its pitch can change. The east band is worst in every variant: its register files break the M5 straps, and its load is carried north and south by M7 alone.

The second row was taken into ``flow/pdn.tcl``. ``scripts/check_grid.tcl`` read 17.3%, 17.3% and 18.3% of the M5, M6 and M7 tracks on it, against 15.1%, 10.9% and 17.3%. Scaled by the ratio of the two rows, route-5's 4.23% becomes about 3.3% on ``VDD`` and 2.6% on ``VSS``, so ``edt_wheel:ir`` went into ``signoff/pending`` before the routed block was run. A global route of the 1.1 RTL on this grid ended with no overflow, at -16.6 ps of setup at SS and +2.8 ps of hold at FF.

The macro M5 straps at 0.312 um would take M5 to about 19% for a further 1.3%, and were not taken.
