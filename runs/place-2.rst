place-2 and place-3: first placed timing
========================================

place-2 placed the first full RTL on the designed floorplan: core 255.3 x 212.8 um, bands of 53.1, 64.7, 37.6, 64.7 and 35.4 um from west to east, 2048x39 macros upright against the north edge, the four table macros in the centre column and the register files on the east edge.

::

   slow   setup WNS     0.2 ps  TNS       0.0 ps  hold WNS    11.2 ps
   fast   setup WNS   207.7 ps  TNS       0.0 ps  hold WNS   -13.0 ps
   cells 66455  taps 9360  macros 13  flops 12863  SLVT share 5.0 %
   utilization 52.0 % (cells, taps and macros over the core)

place-3 repeated it on the RTL after the bench fixes of the free list, the slot end and the lane's clean state, and with ``STAGE_DEPTH`` 8. The slot index taken from W+1 added 42 flops and a path through the 256-bit map. Setup fell to WNS -10.5 ps and TNS -19.8 ps, within the 62 ps (5%) allowed at this stage, so no RTL change followed. Fast-corner hold misses of about 13 ps are left to repair after the clock tree.

The layout picture was first drawn as a GDS of all cells, which came out black at any size, so it is now drawn from a list of cell, macro, strap and pin rectangles (``flow/picture.py``).
