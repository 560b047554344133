F7: slew repair on the routed database, and ``make signoff`` from a clean checkout
===================================================================================

This record has two parts: the ECO trials on F6's routed database that
led to the slew repair of commits 3ad158f and 29b6cd5, and run F7, the
first ``make signoff`` from a clean checkout.

ECO trials on F6's routed database
----------------------------------

F6's complete sign-off run failed ``electrical`` on 25 pins of three nets
over the 320 ps slew limit (F6 record). Each trial below ran the flow's
fill-cell stage (``make do-5_3_fillcell`` of a flow variant ``eco``, 10
threads) on a copy of F6's ``5_2_route.odb``, with the trial's
``flow/route_eco.tcl`` as its PRE_FILLCELL_TCL.

**Slew as the flow sees it.** Extracted with the kit's rules (the same
extraction as sign-off's: the flow's SPEF and sign-off's gave the same
slews to 0.01 ps on the five pins probed at FF) and read with
``read_spef -corner`` for each of the flow's two corners on its own, the
flow counted 25 slew misses, the pins of sign-off's list at SS and FF.
Sign-off's TT misses lie on the same nets; the flow does not time TT.

**Trial 1, rebuffering (stopped).** ``repair_design -slew_margin 10``
resized 1 cell and inserted 9 buffers in 10 nets, the detailed placer
moved those 10 cells (at most 9.5 um), and 20 nets lost their wires.
Then ``global_route -start_incremental`` / ``-end_incremental`` and
``detailed_route`` ran. The router read guides for every net (1,217,991)
and routed the whole die again over the wires still in place: 30% into
its first pass it stood at 1,142,400 violations and 44.2 GB (F6's
detailed route from scratch: 5,500 at the same point), with the clock-tree
stage of F7 running beside it on a 48 GB machine. It was stopped. A
repair that moves or adds cells therefore has to come before detailed
routing on this design.

**What global routing sees.** A probe (``openroad`` on F6's
``5_1_grt.odb``, global route again with the flow's settings, then
``estimate_parasitics -global_routing``, corners ss and ff) gave these
worst slews:

.. list-table::
   :header-rows: 1

   * - Pin
     - Placement estimate (ps)
     - Global-route estimate (ps)
     - Extracted after routing (ps)
   * - ``u_out/_07211_/A2`` (net8302, far load, FF)
     - 271.2
     - 336.9
     - 344.0
   * - ``u_flush/_10316_/A2`` (SS)
     - 174.5
     - 175.1
     - 331.2
   * - ``u_flush/_08167_/A2`` (SS)
     - 189.8
     - 263.2
     - 325.7

The global-route estimate sees the wire-made slew of net8302 within 7 ps,
so the repair after global routing can catch such a net. F6 missed it
because its global route was rebuilt by ``scripts/regrid.tcl``, which
runs no repair after it. The two ``u_flush`` nets, each driven by an
``INVx1_ASAP7_75t_R``, grew by about 150 ps from the global route to the
detailed one and are not seen by any margin that leaves the rest of the
design alone.

Two changes follow:

- commit 3ad158f sets a slew margin of 10% for the repair after global
  routing (``SLEW_MARGIN`` in ``flow/pre_global_route.tcl``): it works to
  288 ps;
- commit 29b6cd5 makes the ECO stage swap the driver of each net still
  over the limit after routing to the next faster threshold voltage of the
  same cell (R to L to SL). The cells of the three thresholds share one
  layout and pin set, so no wire changes. A swap stays only where it
  lowers the net's worst slew by more than 1 ps and the driver's hold slack
  at both corners stays above 10 ps (or no worse than before); it aims
  below 95% of the limit.

**Trial 2, threshold-voltage swap** (commit 29b6cd5 on F6's routed
database), then fill, the final report, GDS and ``signoff run --only
timing`` (out ``build/signoff/f6eco``, 4 cores, 1,330 s).
``route_eco_vt_swaps.txt``:

.. list-table::
   :header-rows: 1

   * - Driver
     - Swap
     - Worst slew on the net (ps)
     - Driver hold slack (ps)
   * - ``u_flush/_07707_/Y``
     - INVx1 R to L
     - 331.2 to 271.3
     - 137.3 to 128.9
   * - ``u_flush/_08165_/Y``
     - INVx1 R to L
     - 325.7 to 269.9
     - 125.7 to 118.1
   * - ``u_out/place8303/Y``
     - BUFx10 L to SL
     - 344.0 to 341.8
     - 149.5 to 147.2

Sign-off's timing group on the result: ``slack`` 36 of 36 (setup
+3.279 ps, hold +5.647 ps, as before the swap), ``clocks``, ``sdc``,
``constrained``, ``corners``, ``parasitics`` passed; ``electrical``
failed on 19 pins at FF in both modes (worst ``u_out/_07211_/A2``,
341.8 ps), all on net8302. SS and TT have no slew miss. The wire-made
net stays for the repair before detailed routing, which F6's database
cannot get without a new detailed route.

F7: ``make signoff`` from a clean checkout
------------------------------------------

F7 is a clean clone of main at commit 79d76a7 in ``/work/f7``, with
``build/`` a link to an empty folder, started with ``make signoff`` at
20:35. After its clock-tree stage, and before global routing began, the
checkout was moved to commit 3ad158f, which changes only
``flow/pre_global_route.tcl``, a file that global routing is the first
stage to read; ``make signoff`` then went on from global routing, the
stages before it being up to date. During global routing the checkout
was moved to 29b6cd5, and during detailed routing to becb0d8; both change
only ``flow/route_eco.tcl``, read first by the fill-cell stage, and the
records. Every stage of F7 therefore read the content of becb0d8 for
every file it read.

Global routing (23 min, 10 threads) had no overflow after 2 extra
iterations (850,723 um; M2 51.8%, M3 40.1% of resource). The repair with the 10% margin found
2 slew violations and inserted 2 buffers; setup repair ended at +4.58 ps
by the global-route estimate (its target is the 10 ps margin), and hold
repair inserted 455 buffers at 418 endpoints. The stage's report gives
setup +3.90 ps and no negative slack (``5_global_route.rpt``).

Detailed routing (12 threads) took 2 h 59 min by the router's count
(3 h 07 min for the stage), with a peak of 47,346,648 kB by ``time``:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it (F6)
     - Time (min)
   * - pin access
     -
     - 6
   * - 0
     - 29,909 (28,187)
     - 28
   * - 1
     - 3,462 (3,558)
     - 34
   * - 2
     - 2,223 (2,386)
     - 27
   * - 3
     - 202 (132)
     - 26
   * - 4
     - 10 (10)
     - 17
   * - 5 (guide tiles)
     - 5 (1)
     - 14
   * - 6 (guide tiles)
     - 5 (0)
     - 12
   * - 7 (stubborn tiles)
     - 0 (not run)
     - 21

The ECO stage (4 min) found no slew miss at either corner on the
extracted wires, so it swapped no cell, and no router or antenna
violation (``route_eco: 0 pins over the slew limit (before)``). The
flow's final report gives setup +12.2 ps and no slew miss (slew slack
10.5 ps), with its SPEF read once. Layout pictures: ``runs/layout.png``
(density) and ``runs/f7_routing.png`` (wires), drawn by
``scripts/layout_image.tcl`` from F7's ``6_final.odb``.

Stage times: synthesis 6 min, floorplan 5, global placement 11, clock
tree 15, global routing 23, detailed routing 187, fill-cell stage with
the ECO 4, final report 13.

Complete sign-off run
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran ``signoff run signoff/alf_est.toml -j 12 --record``
in the F7 checkout (3,017 s; its figures are in ``runs/signoff.csv``):
SIGNOFF FAIL, 24 checks passed, and ``routing``, ``drc``, ``lvs`` and
``electrical`` failed.

- ``slack`` 36 of 36: setup +12.2 ps at SS in the function mode (+155.7
  at TT, +207.9 at FF; +652.2 at SS in the shift mode); hold +12.7, +11.0
  and +4.5 ps at SS, TT and FF, the same in both modes (worst at FF:
  ``u_window/u_line_buffer/rdata[23]`` into ``u_window/g_stream[1]``).
- ``clocks``: clock-pin slew 47.4 ps at TT; port-register skew 41.9 ps at
  SS against 45.45 ps.
- ``ir`` 2.91% on the worse rail; ``power`` 87.40 mW at TT; ``sdc``,
  ``constrained``, ``exceptions``, ``crossings``, ``rtl``, ``equiv``,
  ``gatesim`` (24 of 24), ``bench`` (16 of 16, 102 s of runs),
  ``coverage`` (98.9% lines, 97.7% branches) and ``mutants`` (29 of 30,
  20 of 20) passed.
- ``electrical`` failed only on the pending slew row, under which nothing
  failed: no pin is over the slew limit at any corner.
- ``routing``: the router's checker found 38,753 violations in the final
  database (Min_Area 27,082 on M2; Corner_Spacing 5,797 on M3), where
  detailed routing had ended with 0. ``drc``: 16 M2 shapes of the database
  missing from the GDS, and V1.M2.EN.2 (30,901), M3.S.6 (1,466), M2.S.6
  (228) and V1.S.3 (4) in the deck's 94 of 468 windows. ``lvs``: the same
  16 missing shapes.

Cause of the last three: the ECO stage ran ``extract_parasitics`` in its
own session, and extraction rewrote the wires of the database it ran on.
A DEF written from F7's ``5_2_route.odb`` holds 206,172 patch rectangles
(``RECT`` in the nets' routing); F7's ``6_final.def`` holds none, and at
the first missing shape (net12264, 194.376 3.195 um) it has an M2 segment
3 nm long with a zero end extension inside the previous segment's 9 nm
extension, which the GDS, streamed from the DEF, ends short. F6's
database, made before the stage extracted, passed all three checks.
Commit a8fe84f runs the extraction in an ``openroad`` process of its own
on the stage's input database; the fill-cell stage so run on F7's
``5_2_route.odb`` (flow variant ``eco7``) wrote a database whose DEF holds
all 206,172 patch rectangles.

The own checks of ``make signoff`` (scan shift through every chain,
``check-targets``, the four-state check) were still running on F7's
netlist when that session ended, which stopped them; they are not
recorded for F7.

The eco7 database through sign-off's layout checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``eco7`` fill-cell database (F7's ``5_2_route.odb`` through the ECO
stage of a8fe84f) was finished in the F7 checkout with the flow's own
targets (``do-5_route do-5_route.sdc do-finish``, then ``do-gds-merged``,
whose ``6_1_merged.gds`` is the final GDS). Its ``6_final.def`` holds all
206,172 patch rectangles (F7's own ``6_final.def``: 4). Sign-off's three
failed layout checks were then run on it, each with ``--only`` and a
folder of its own, from a configuration that differs from
``signoff/alf_est.toml`` only in the database and GDS paths:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``routing``
     - PASS, 6 of 6 items (F7's own database: 5 of 22, 38,753 violations)
     - 941 s
   * - ``drc``
     - PASS, 3 of 3 items, in the deck's 94 of 468 windows
     - 1,457 s
   * - ``lvs``
     - PASS, 7 of 7 items
     - 216 s

This confirms the cause of F7's three failures and the fix of a8fe84f on
the same routed wires. These are ``--only`` runs (SIGNOFF PARTIAL), not a
sign-off; the three rows of ``signoff/pending`` are removed on their
evidence, since a row under which nothing fails must go. Run F9
(``runs/f9_clean_pass.rst``) repeats the whole build from a clean
checkout with the corrected stage.
