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

Status: detailed routing was running when this record was written.

Global routing (23 min, 10 threads) had no overflow after 2 extra
iterations (850,723 um; M2 51.8%, M3 40.1% of resource). The repair with the 10% margin found
2 slew violations and inserted 2 buffers; setup repair ended at +4.58 ps
by the global-route estimate (its target is the 10 ps margin), and hold
repair inserted 455 buffers at 418 endpoints. The stage's report gives
setup +3.90 ps and no negative slack (``5_global_route.rpt``).
