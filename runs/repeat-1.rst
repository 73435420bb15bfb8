repeat-1: where two runs of the same inputs part
================================================

Route-3 and route-4 took the same inputs with 8 threads and differed from global route on, by one slew buffer and 57 hold buffers. Both builds were kept, so the stages could be run again on their own databases and compared by DEF, written with ``read_db`` and ``write_def``.

Where they first differ
-----------------------

.. list-table::
   :header-rows: 1

   * - Database
     - Route-3 against route-4
   * - ``4_place.odb``
     - one cell flipped: ``_062460_`` FN against N
   * - ``5_1_tree.odb``
     - equal (the tree stage's detailed placement evened the flip out)
   * - ``5_cts.odb``
     - one flop flipped, ``u_cascade.pending_fifo[0][10]_reg`` S against FS, and five nets made by repair with their pins in another order
   * - ``6_1_grt.odb``
     - 50 against 51 setup-repair buffers, 1,251 against 1,194 hold buffers

The global-route stage itself repeats. Run twice side by side from route-4's ``5_cts.odb`` at 4 threads, with a DEF, the guides and both corners' parasitics written after every step, every dump was equal, and the final DEF was byte-equal to route-4's own at 8 threads. Run again from route-3's and route-4's ``5_cts.odb``, it gave back each run's own DEF and guides byte for byte (51 and 1,194 buffers from route-4's input, 50 and 1,251 from route-3's). The first line of the two stage logs that differs is the M2 capacity before routing (``1525414 728184`` against ``728183``), which follows from the flipped flop.

The tree stage's repair also repeats up to its last step. Run twice from route-4's ``5_1_tree.odb`` at 2 threads, once with glibc's allocator cache turned off (``GLIBC_TUNABLES=glibc.malloc.tcache_count=0``), every step up to ``detailed_placement`` gave equal DEFs, and only ``optimize_mirroring`` differed, in the same flop as route-3 and route-4 (``Mirrored 29070`` against ``29069``).

Cause
-----

``optimize_mirroring`` gave equal results at 1, 2 and 4 threads in new sessions on one database (``Mirrored 28776`` each time), but another result as soon as the allocator's layout changed, and each layout repeated: ``tcache_count=0`` flipped the pending-FIFO flop in three runs of three, and ``mmap_threshold=4096`` flipped ``_062460_`` on the placement stage's database, the cell that differs between route-3's and route-4's placements. A new session on a saved database also mirrored one cell fewer than the stage's own session (29070 against 29071). The binary's ``OptimizeMirroring::run`` fills its list of nets from a hash map keyed by net address and sorts it by half-perimeter alone with no tie-break, so nets of equal extent are taken in the order of their addresses, and the greedy mirroring that follows can flip other cells.

Fix
---

``optimize_mirroring`` is left out of the placement and tree stages. It had shortened the half-perimeter wire by 1.4% at placement (430,750 to 424,873 um in route-4) and 1.6% at the tree stage (485,191 to 477,561 um). With it left out, two runs of the tree stage's repair from one database, one of them with the allocator's cache turned off, wrote byte-equal databases and DEFs, and the end of the placement stage (repair and legalization from route-4's global placement) gave equal DEFs in two runs. The whole placement stage was not run twice, and the effect on routed wire and timing was not measured apart from the other changes of this release.

Not settled: the five nets whose pins route-3 listed in another order came out in route-4's order in every new run, at 2 and 4 threads, and were not reproduced.

On this release's flow
----------------------

The global-route stage of this release (``flow/global_route.tcl`` with its 9 ps hold margin) was run twice side by side at 3 threads from one database of the tree stage, the one written in the second trial of hold-1. The two written databases gave byte-equal DEFs (md5 ``51eb6965``) and byte-equal guides (``7a9267b5``), with setup -11.3 ps at SS, hold +9.0 ps at FF and 3,137 hold buffers in both.
