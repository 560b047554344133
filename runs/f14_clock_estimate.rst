F14: the clock-wire estimate, and the route's memory
====================================================

Two points stood open after F12: F12's detailed route peaked
at 32.65 GB by ``time``, over the 32 GB bar, and F12's build and sign-off
step did not run from one commit. This record gives the diagnosis of the
route's peak, trial T2 on the flow's clock-wire estimate, the runs F13
(stopped) and F14, and F14 ECO, F14's routed database through the ECO
stage of 213e13b, which gave SIGNOFF PASS.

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

The change is in the flow from f2b24b7, which F14 builds.

F13: a repeat of F12, stopped
------------------------------

F13 was ``make signoff`` from a clean clone of 3f191a4, whose flow files
are F12's, started at 01:41 on 2026-12-27 to give the sign-off of one
commit. Its detailed-placement database matched F12's
(``3_5_place_dp`` f223c1f744424e80ec7f), as F11's had, so the flow
repeats its stages exactly. It was stopped in its clock-tree stage once T2
had shown a better tree: a repeat would have repeated F12's route memory
too, since the route's peak follows from its databases.

F14: build to GDS
-----------------

F14 is ``make signoff`` from a clean clone of f2b24b7, with ``build/`` a
link to an empty folder, started at 02:09 on 2026-12-27. Every stage and the
sign-off step ran in that checkout, at that commit.

Synthesis to detailed placement gave F12's databases (``3_5_place_dp``
f223c1f744424e80ec7f), and the clock-tree stage gave T2's
(``4_1_cts`` 45aa3373964219af868b, on 10 threads against T2's 4), so T2's
figures above are F14's. Global routing had no overflow after three extra
iterations and 856,300 um of wire (F12: 863,366), with setup +8.76 ps on
the global-route estimate (F12: +9.28); its hold repair mended 357
endpoints (F12: 574).

Detailed routing, per iteration (``5_2_route.log``, 12 threads)::

  0th optimization iteration      34,053 violations   27.6 min   peak 19,881 MB
  1st optimization iteration       4,241              33.6 min   peak 20,302 MB
  2nd optimization iteration       3,655              32.7 min
  3rd optimization iteration          87              19.3 min
  4th guides tiles iteration          12              13.8 min
  5th guides tiles iteration          12               0.2 min
  6th stubborn tiles iteration         0              22.9 min   peak 23,245 MB
  Elapsed time: 2:33:47[h:]min:sec. CPU time: user 56330.73 sys 980.18 (621%). Peak memory: 23802848KB.

The route reached 0 violations after seven iterations, as F12's did, and
peaked at 23,802,848 kB by ``time``, under the 32 GB bar (F12:
32,651,920 kB). The stage took 5 minutes longer than F12's; ``.ci/run``
ran beside the first 10 minutes of its first iteration. Its stubborn-tiles iteration
started from 12 violations in four places, against F12's 16 in about ten:

.. list-table::
   :header-rows: 1

   * - M9 strap (stack centre)
     - Markers
     - Net
   * - VDD at x = 32.05 um, y = 18.1 um
     - 9 (M3, V3 and M4: shorts and end-of-line keep-out)
     - ``u_window/u_original_queue/_1107_``
   * - VDD at x = 16.05 um
     - 1 (M3 spacing)
     - ``u_window/beat[10]``
   * - VSS at x = 28.05 um
     - 1 (M3 spacing)
     - ``net14395``
   * - VSS at x = 52.05 um
     - 1 (M3 spacing)
     - ``net14237``

Every one is again a signal wire against a strap's via-stack pad, and
three of the four places lie in ``u_window``'s corner. The router held
11.5 GB at 10% of the iteration's workers and 22.2 GB at 70%, and dropped
to 7.7 GB at 80% as its first batch ended. The bar is met here because
fewer violations reached the iteration, which the flow does not bound:
the cause, the stacks' pads, is unchanged, and a run that leaves as many
as F12 did would again come near 32 GB.

F14's sign-off and the ECO stage
--------------------------------

F14's ECO stage found one slew miss on the extracted wires and left it
(``route_eco_vt_swaps.txt``)::

  u_merge/u_group_sum/wm_wdata[44]$_SDFFE_PP0P_/QN SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L 325.5 325.5 53.8 53.8 left

and F14's sign-off step (``signoff run ... --record``, started at 05:39)
failed on it::

  FAIL  electrical   17 of 19 items passed, 403 s
          fail slew/func/SS: 1 pins over; worst u_merge/u_group_sum/_4195_/A 0.3255 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst u_merge/u_group_sum/_4195_/A 0.3255 ns (at most 0.32)

The net is the QN output of a scan flip-flop in ``u_merge``'s group sum,
with four loads (a scan input, two AND-OR gates and an ``INVx1``); the
flip-flop's own output slew is 319.4 ps, so the weak driver, not the
wire, makes it. The ECO stage swaps such a driver to the next faster
threshold voltage of the same cell, but it refused every cell that a
dont-use pattern matches, and ``SDF*`` stands in the list only to keep the
repair steps from putting scan flip-flops in. In a session on F14's
``6_final.odb`` and ``6_final.spef`` with the SS views, the SLVT cell of
the same footprint gave 282.7 ps at the inverter's input and left the
flip-flop's QN 110 ps of hold slack at SS. 213e13b lets a pattern that the
present cell matches too stand aside for its threshold-voltage swap. The
sign-off step was stopped at 05:50, with 14 checks passed and that one
failed, before the rest ended; the hand-off views that had started beside
it were stopped too.

F14 ECO: sign-off
-----------------

``git pull`` moved F14's checkout to 213e13b, the fill-cell stage and all
after it were moved out of the build folder (kept aside, not deleted), and
``make signoff`` ran again at 05:50. The flow found every stage up to
detailed routing up to date and ran from the fill-cell stage, whose ECO
stage swapped the flip-flop (``route_eco_vt_swaps.txt``)::

  u_merge/u_group_sum/wm_wdata[44]$_SDFFE_PP0P_/QN SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL 325.5 282.7 53.8 44.0 swapped

No wire changed. ``signoff run signoff/alf_est.toml -j 12 --out
build/signoff/alf_est --record`` then ran from 06:04 to 06:42, beside
``make handoff`` and the pictures::

  PASS  electrical   19 of 19 items passed, 464 s
  PASS  slack        36 of 36 items passed, 473 s
  PASS  clocks       16 of 16 items passed, 1349 s
  PASS  ir           2 of 2 items passed, 1879 s
  PASS  routing      6 of 6 items passed, 2041 s
  PASS  drc          3 of 3 items passed, 2061 s
  PASS  rtl          7 of 7 items passed, 2285 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS alf_est: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - F12
     - F14 ECO
   * - Port-register skew, SS / TT / FF (ps, limit 45.45)
     - 28.7 / 21.2 / 18.5
     - 26.7 / 20.9 / 18.7
   * - Farthest port register at SS
     - ``u_window/g_slot[0].g_start[5].start_position[6]``, after the mean
     - ``u_window/beat[0]``, before the mean
   * - Mean clk arrival, SS / TT / FF (ps)
     - 367.7 / 271.3 / 216.8
     - 347.6 / 261.2 / 212.3
   * - Clock-pin slew at TT (ps, limit 60)
     - 51.9
     - 38.8
   * - Setup, SS / TT / FF, function mode (ps)
     - +23.5 / +153.1 / +203.4
     - +20.2 / +138.8 / +191.6
   * - Setup, SS, shift mode (ps)
     - +657.4
     - +652.7
   * - Hold, SS / TT / FF (ps)
     - +13.8 / +9.6 / +5.8
     - +16.9 / +10.6 / +3.9
   * - Worst slew (ps, limit 320)
     - 279.6
     - 317.5 (``u_merge/u_group_sum/_4153_/A`` at SS)
   * - Static drop, VSS / VDD (limit 3%)
     - 2.20% / 2.82%
     - 2.20% / 2.82%
   * - Power at TT on the workload (mW), SRAMs (estimate)
     - 87.60, 45.02
     - 87.09, 45.02
   * - Synthesized / placed cells
     - 107,142 / 118,131
     - 107,142 / 114,436
   * - Utilization of the core after routing
     - 56.96%
     - 56.33%
   * - Wire (um) and vias
     - 648,861 and 1,142,293
     - 644,412 and 1,124,014
   * - Detailed-route peak by ``time``
     - 32,651,920 kB
     - 23,802,848 kB

The corrected estimate gave the shorter tree that T2 showed, and the
clock-pin slew at TT fell by 13 ps, since eight clock gates were moved
instead of twenty. Hold at FF came 1.9 ps closer to its limit, on the
input ``smp_data[41]`` into ``u_window/beat[41]``: the beat registers now
take their clock before the mean (``beat[0]`` 26.7 ps before it at SS),
and an input's hold counts from the mean. The worst slew, 317.5 ps at SS, lies 2.5 ps under its limit, on
another input of the same group-sum logic in ``u_merge``; the ECO stage
aims under 95% of the limit only for pins over it. The bench's runs took
66.8 s, beside the hand-off views and pictures (F12: 50 s).

Worst paths
~~~~~~~~~~~

Setup at SS and hold at FF by group of start and end unit, from a
one-corner session on F14 ECO's ``6_final.odb`` and ``6_final.spef`` with
the grouping of ``flow/report_timing.tcl`` (3,000 worst endpoints):

.. list-table::
   :header-rows: 1

   * - Group
     - Worst (ps)
     - Path
   * - SS setup, port to u_out
     - +20.2
     - ``flt_ready`` into the filter stream's data word ``u_out/flt_data[23]``
   * - SS setup, u_ctu_pass to u_ctu_pass
     - +27.6
     - ``u_region/region_column[0]`` into ``pick_coef[32]``
   * - SS setup, port to u_ctu_pass
     - +28.7
     - ``sti_tvalid`` into ``term[5]``
   * - SS setup, u_merge to u_merge
     - +29.7
     - ``candidate[35]`` into ``best[37]``
   * - FF hold, port to u_window
     - +3.9
     - ``smp_data[41]`` into ``u_window/beat[41]``
   * - FF hold, u_array to u_window
     - +5.6
     - A scan shift path from ``u_array`` into ``u_original_queue`` (SI)
   * - FF hold, u_window to u_window
     - +7.4
     - ``beat[34]`` into ``u_original_queue/g_pair[22]``

Nothing was changed for these paths in F14.

Own checks
~~~~~~~~~~

``make signoff`` then ran the own checks on F14 ECO's files, and each
passed (the whole ``make signoff`` of F14 ECO took 1 h 0 min 30 s)::

  SCAN SHIFT PASS                       (19,059 flip-flops in 16 chains, 0 wrong bits)
  check_targets: utilization 53.72% (22646 of 42160 um2), limit 54.0%
  check_targets: SLVT 0.55% (634 of 114436 cells), limit 28.0%
  xcheck: PASS, 600 cycles of 7 control outputs with no X or Z
  signoff: every own check passed

``make handoff -o finish`` wrote the views from F14 ECO's database beside
the sign-off run (18 min 27 s) and read every view back (``handoff-check:
PASS``), and ``make handoff-check-bad`` failed each faulty copy
(``handoff-check-bad: PASS, every faulty view failed``).

Not checked
-----------

No clean build of 213e13b has been made: F14 ECO's stages up to detailed
routing are F14's, from f2b24b7, and 213e13b changes only the ECO stage
(``flow/route_eco.tcl``), ``.ci/install`` and documents, none of which
those stages read. No ``signoff run --release`` had been made on F14
ECO's database when this record was written; the F15 record gives the
release run made on it later, and F15, the clean build of one commit. The route's peak was measured
on F14 alone; the model of the stubborn iteration's memory (about 0.1 GB
a worker, 45 workers a cluster) comes from F11's, F12's and F14's logs
and was not run at other gcell sizes. The SRAM figures are estimates, the
DRC deck ran on 94 of the 468 windows, and the kit has no antenna rules or
LVS deck.

Pictures
--------

``runs/f14_units.png`` (cells by unit, the README's picture) and
``runs/f14_routing.png`` (routing) were drawn from F14 ECO's
``6_final.odb`` with ``scripts/layout_image.tcl``.
