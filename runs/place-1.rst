place-1: placement stopped on a parasitics error
================================================

The first placement of the full RTL stopped after global placement, in the step that estimates parasitics for repair:

::

   [INFO RSZ-0042] Inserted 289 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 21 tie TIEHIx1_ASAP7_75t_L instances.
   [ERROR EST-0104] inconsistent parasitics state
   Error: place.tcl, 29 EST-0104

The error came at the stage's first parasitics estimate after global placement. The stage was reordered into the sequence that ``flow/place.tcl`` now holds (ties and port buffers, a first sizing, timing-driven global placement, then each repair after a fresh ``estimate_parasitics -placement``), and place-2 ran through with it. Which command left the parasitics in that state was not isolated. The run took 18 minutes to the error, most of it in global placement.
