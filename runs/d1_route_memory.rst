D1: detailed-route memory
=========================

F9's detailed route ran on 12 threads and peaked at 46,361 MB in the
router's own count, 47,473,656 kB machine-wide, on a machine of 48 GB. A
release run of that size fails as soon as anything runs beside it, so the
route must fit in 32 GB at the thread count that the flow pins. Every
trial here routes F9's global-routed database
(``5_1_grt.odb`` of commit 724ffff) with
``flow/trials/drt_first_iteration.tcl``, which runs the first iteration
only, and reads the router's own memory lines.

What the memory is
------------------

F9's log shows the router at 3,902 MB before its first iteration and
growing in steps with every tenth of the workers, to 39,863 MB at the end
of the iteration and 46,361 MB in the second::

    [INFO DRT-0195] Start 0th optimization iteration.
        elapsed time = 00:00:59, memory = 15083.25 (MB).
        elapsed time = 00:01:39, memory = 23624.99 (MB).
    ...
    [INFO DRT-0267] cpu time = 02:46:48, elapsed time = 00:15:41, memory = 39345.53 (MB), peak = 41909.49 (MB)

The router creates every worker of an iteration up front, in four
checkerboard batches, runs a batch's workers on the threads and ends them
together. A worker covers 7 gcells and a margin of 2 um on each side, and
it keeps its grid graph until its batch ends. With the global router's
gcells of 0.57 um a worker's box is 4 um and its graph 8 um across, so a
batch's graphs cover the die about four times over. The memory is
therefore set by the die and the gcell size, not by the thread count. The
C library's allocator also keeps what the ended workers free, which is
why F9's figure only grows.

.. list-table::
   :header-rows: 1

   * - Trial
     - Threads
     - At 10% (MB)
     - At 20% (MB)
     - Peak of iteration 0 (MB)
     - Violations
     - Time of iteration 0
   * - F9, C library allocator
     - 12
     - 15,083
     - 23,625
     - 41,909
     - 29,909
     - 15 min 41 s
   * - jemalloc
     - 12
     - 12,819
     - 21,562
     - 33,421
     - 29,909
     - 16 min 53 s
   * - jemalloc, no dirty page decay
     - 12
     - 13,036
     - 21,650
     - stopped at 20%
     -
     -
   * - jemalloc
     - 6
     - 12,320
     - stopped at 10%
     -
     -
     -
   * - jemalloc, gcells of 1.14 um
     - 12
     - 9,792
     - 13,741
     - 18,927
     - 31,357
     - 27 min 9 s

A trial with the C library's allocator limited to two arenas
(``MALLOC_ARENA_MAX=2``) spent its pin access at half the CPU rate of the
flow, in lock contention, and was stopped before routing. jemalloc gave
the same 29,909 violations as F9, so it changes nothing that the router
decides. Returning freed pages at once changed nothing, and six threads
held as much as twelve, which confirms that the memory is held by the
batch. Widening the gcells to 1.14 um makes the worker box 8 um and its
graph 12 um, so each point lies in about two graphs, and the peak fell
by 43%. The first iteration left 5% more violations, and it took longer
because a few large workers finished last on one thread while the
machine also ran a flow to global route.

Fix
---

``make route`` preloads jemalloc (``mk/flow.mk``) and stops if Debian's
``libjemalloc2`` is missing, and ``flow/pre_detail_route.tcl``, sourced
before detailed routing, doubles the gcells. The thread count stays at 12.

Where the first iteration's violations lie
------------------------------------------

``flow/trials/drt_bins.py`` bins a router report by rule, layer, place
and unit. On the trial with wide gcells, of 26,560 violation markers:

.. list-table::
   :header-rows: 1

   * - Place
     - Markers
     - Share
   * - Within 0.3 um of an M9 strap (27.4% of the width)
     - 14,889
     - 56.1%
   * - Elsewhere in the core
     - 11,022
     - 41.5%
   * - Within 2 um of an SRAM
     - 493
     - 1.9%
   * - Within 3 um of the die edge, where the pins are
     - 156
     - 0.6%

By layer, 56% lie on M2, 23% on M3 and 14% on M4. The largest rules are
end-of-line keep-out on M2 (7,281), and rechecks on M2 (5,193) and M3
(3,562) at worker boundaries. By unit, u_solver, whose 48 x 48 multiplier
is the densest logic, has 19%, top-level nets (hold and repair buffers)
18% and u_array 14%. The strap zones hold the violations at 3.6 times the
density of the rest of the core. Under each strap the grid drops a via
stack from M9 to every M2 rail, every 0.54 um, with pads on M3 to M8, so
the signal wires that reach cell pins there meet a fence of via pads.
This is the cause that the F5 grid trials found at the end of routing
(F5 record), and the grid's stacks of at most two cuts across a strap came
from them. It is left as it is here: the grid holds the drop to 2.91%
against the 3% limit, and a sparser stack is a grid change that needs its
own drop analysis and a routed pass. The memory fix above does not depend
on it.

Not run
-------

The iteration-0 markers of the trials with the global router's gcells
were not written, because the report is written only when the route ends.
The comparison by place is therefore made on the wide-gcell trial alone.
The effect of the wide gcells on the later iterations and on the final
violation count is measured in F10 only.
