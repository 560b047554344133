F14: the clock-wire estimate, and the route's memory
====================================================

Issue 14 had two parts left open after F12: F12's detailed route peaked
at 32.65 GB by ``time``, over the 32 GB bar, and F12's build and sign-off
step did not run from one commit. This record gives the diagnosis of the
route's peak, trial T2 on the flow's clock-wire estimate, and the runs F13
(stopped) and F14.

Detailed-route memory: the stubborn-tiles iteration
---------------------------------------------------

F12's route stayed under 20.5 GB through its sixth iteration and reached
31.9 GB in the router's count (32,651,920 kB by ``time``) in its seventh,
the first on stubborn tiles. The router's source (``stubbornTilesFlow`` in
OpenROAD's detailed router) and the two runs' logs give the mechanism:

- The iteration groups the standing violations into clusters and builds,
  around each, up to five route boxes of 7 x 7 gcells (centred, and pushed
  east, west, north and south). Each box is routed by nine workers, one for
  each pair of three DRC costs and three marker costs, and the best of the
  nine is kept, so a cluster takes up to 45 workers.
- Clusters whose boxes, with the 2 um margin, do not overlap go into one
  batch. A batch's workers run on the 12 threads, and each keeps its result
  until the whole batch ends, so the memory grows with the number of
  workers in the batch, not with the threads.
- With the gcells of 1.14 um that ``flow/pre_detail_route.tcl`` sets, a box
  is 8 um and a worker's view 12 um across, against 8 um with the global
  router's gcells of 0.57 um: 2.25 times the area.

.. list-table::
   :header-rows: 1

   * - Run
     - Violations entering the iteration
     - Router memory during the iteration (MB)
     - Time
   * - F11
     - 2
     - 6,888 at 10%, rising to 15,778 at 80%, one batch
     - 1 min 10 s
   * - F12
     - 16
     - 12,424 at 10%, rising to 30,069 at 50%, then 9,798 at 60% as the
       first batch ended
     - 41 min 8 s

F11's iteration grew by 8.9 GB for at most 90 workers (two clusters),
about 0.1 GB a worker, and F12's by 18 GB over the first half of its
workers. The peak is therefore set by how many violations the guide-tile
iterations leave, which the flow does not control: 2 in F11 and 16 in F12,
from the same placement database (``3_5_place_dp`` f223c1f744424e80ec7f
in both) and different clock trees. Wider gcells halved the optimization iterations' memory (D1
record) but make each stubborn worker 2.25 times larger, so no gcell size
bounds both: by the area model above, gcells of 0.855 um would put the
optimization iterations near 25 GB and F12's 16 violations near 22 GB,
and 24 violations near 33 GB. This was not run.

Where the 16 violations lay
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's report after the fifth iteration (``5_route_drc.rpt-5.rpt``
of F12) lists 16 markers. Every one is a signal wire against a VDD or VSS
pad of a strap's via stack, the pads that each M9 strap's stack leaves on
M3 to M8 at every rail of its net (``flow/pdn.tcl``):

.. list-table::
   :header-rows: 1

   * - M9 strap (stack centre)
     - Markers
     - Layers and rules
     - Nets
   * - VDD at x = 16.05 um
     - 8
     - M3: 6 spacing, 2 shorts
     - ``u_window/_0262_`` (turn select), ``u_original_queue/_1002_``,
       ``net17416`` and ``net24587`` (hold buffers), ``net14100`` and
       ``net14077`` (scan enable, 33 and 18 loads), and two gated
       clock leaves of ``g_stream[3]`` and ``g_stream[5]``
   * - VDD at x = 32.05 um
     - 5
     - M5 and M6: spacing, end of line, end-of-line keep-out
     - ``u_window/u_original_queue/_1621_`` (16 loads)
   * - VDD at x = 40.05 um
     - 1
     - M3 spacing
     - ``u_window/u_original_queue/net10591``
   * - VSS at x = 44.05 um
     - 2
     - M3 spacing and end-of-line keep-out
     - ``net14137`` (scan enable, 33 loads)

All 16 lie west of x = 45 um, in ``u_window``, beside the line buffer
(x = 2.05 to 10.41 um, y = 28.08 to 61.68 um), whose pins face east; 12 of
them lie on the first two VDD straps east of it. A stack's M3 pad spans
15.981 to 16.123 um at the strap of x = 16.05 um, so, with the M3 tracks
at 9 + 36k nm, six tracks (15.957 to 16.137 um) cannot pass it; F11's two
markers were of the same kind, at VSS straps at x = 52.05 and 196.05 um.
The D1 record found the strap zones holding 56% of the first iteration's
violations; the last ones are of the same cause.

T2: the clock-wire estimate at the clock-tree stage
---------------------------------------------------

``mk/flow.mk`` gives ``flow/set_rc.tcl`` as ``SET_RC_TCL``, which the
installed flow never reads, so the stages from the clock tree on estimate
clock wires at the platform's 51 ohm/um (F12 record). T2 is a scratch
clone of 3f191a4 whose ``mk/flow.mk`` passes the same file as
``LAYER_PARASITICS_FILE``, which the flow's loader does read (its log
shows ``source .../flow/set_rc.tcl``). It ran the clock-tree stage alone,
on 4 threads, from F12's placement databases, beside F13 (10 min 21 s,
2.8 GB). The diagnostic session of the F12 record then read its
``4_1_cts.odb`` with sign-off's SS views and the clock wires on M5.

.. list-table::
   :header-rows: 1

   * - Figure
     - F12 clock tree (platform estimate)
     - T2 clock tree (M5 estimate)
   * - Mean clk arrival at the registers, SS, diagnostic (ps)
     - 414.0
     - 377.9
   * - Port registers against the mean, SS, diagnostic (ps)
     - -27.0 to +27.6
     - -30.9 to +15.7
   * - Clock gates moved by the balance; its own latest gated port register
     - 20; 12.9 ps
     - 8; 11.0 ps
   * - Hold endpoints before repair; worst (ps); total (ns)
     - 5,112; -85.8; -60.6
     - 3,880; -88.3; -35.0
   * - Hold buffers in the stage's database; their area (um2)
     - 5,752; 419.3
     - 3,946; 287.7
   * - Cells in the stage's database, without taps and SRAMs; area (um2)
     - 117,430; 16,945.8
     - 113,824; 16,682.5
   * - Flow's worst setup and hold after the stage (ps)
     - +4.47 and +11.08
     - +10.04 and +12.23

With the estimate corrected, the tree is 36 ps shorter at SS, the
balance moves 8 clock gates instead of 20, and the latest port register
comes 12 ps closer to the mean; the earliest, now ``u_window/beat[*]``,
lies 30.9 ps before it (F12's tree: 27.0 ps, a ``u_array`` ring
register), inside the 45.45 ps. The repair found
fewer hold misses and left 1,806 fewer hold buffers (565 fewer on
``u_window``'s scan shift paths and 134 fewer on its other paths), so the
stage's database has 3,606 fewer cells, and its setup and hold slack are
both better. The buffers were counted in the database by the first cell
that each chain of ``hold*`` buffers drives. The repair's own line
(``RSZ-0032``) gives 3,856 inserted in F12 and 6,822 in T2, which does not
match the database in either run, so its count is not used.

The change is in the flow from the commit that F14 builds.

F13: a repeat of F12, stopped
------------------------------

F13 was ``make signoff`` from a clean clone of 3f191a4, whose flow files
are F12's, started at 01:41 on 2026-12-27 to give the sign-off of one
commit. Its detailed-placement database matched F12's
(``3_5_place_dp`` f223c1f744424e80ec7f), as F11's had, so the flow
repeats its stages exactly. It was stopped in its clock-tree stage once T2
had shown a better tree: a repeat would have repeated F12's route memory
too, since the route's peak follows from its databases.

