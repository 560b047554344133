F15: the sign-off of one commit
===============================

One point stood open after F14 ECO: its stages up to detailed
routing ran at f2b24b7 and the ECO stage, later stages and sign-off at
213e13b, so no ``make signoff`` of one commit with every change in it had
been run. F15 is that run. This record also gives the release run that was
made on F14 ECO's database while F15 ran.

F15: build to GDS
-----------------

F15 is ``make signoff`` from a clean clone of 09c7c58, with ``build/`` a
link to an empty folder, started at 07:54 on 2026-12-27. Every stage, the
sign-off step and the own checks ran in that checkout, at that commit.
09c7c58 differs from 213e13b only in records and documents.

Each stage's database was compared with F14's (F14 record) as it came:

.. list-table::
   :header-rows: 1

   * - Stage
     - F15
     - Against F14
   * - Detailed placement (``3_5_place_dp``), 08:18
     - sha1 f223c1f744424e80ec7f
     - the same file (F12's and F14's)
   * - Clock tree (``4_1_cts``), 08:28
     - sha1 45aa3373964219af868b
     - the same file
   * - Global route (``5_1_grt``), 08:44
     - DEF and route guides written from the database
     - the same DEF and guides byte for byte, and the same stage metrics;
       the ``.odb`` files themselves differ in bytes
   * - Detailed route (``5_2_route``), 11:37
     - sha1 2a183c7964061d859fb3
     - the same file

Detailed routing, per iteration (``5_2_route.log``, 12 threads)::

  0th optimization iteration      34,053 violations   30.7 min   peak 19,874 MB
  1st optimization iteration       4,241              35.1 min   peak 20,326 MB
  2nd optimization iteration       3,655              33.7 min
  3rd optimization iteration          87              23.5 min
  4th guides tiles iteration          12              17.1 min
  5th guides tiles iteration          12               0.2 min
  6th stubborn tiles iteration         0              27.6 min   peak 23,329 MB
  Elapsed time: 2:52:45[h:]min:sec. CPU time: user 62859.93 sys 1059.78 (616%). Peak memory: 23888416KB.

Every iteration left the same number of violations as F14's, the router's
report after the fifth iteration (``5_route_drc.rpt-5.rpt``) is F14's
file, so the stubborn iteration started from the same 12 violations in
the same four places, and the routed database is F14's file. The peak,
23,888,416 kB by ``time`` (router's count 23,329 MB), lies 84 MB above
F14's and under the 32 GB bar. Why the same work took 84 MB more was not
looked into. The stage took 19 minutes longer than F14's, with the
release run below beside its first 11 minutes.

F15: sign-off
-------------

The fill-cell stage's ECO step swapped the same scan flip-flop as F14
ECO's (``route_eco_vt_swaps.txt``)::

  u_merge/u_group_sum/wm_wdata[44]$_SDFFE_PP0P_/QN SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL 325.5 282.7 53.8 44.0 swapped

and the final files came out as F14 ECO's:

.. list-table::
   :header-rows: 1

   * - File
     - Against F14 ECO
   * - ``5_3_fillcell.odb``, ``6_1_fill.odb``, ``6_final.odb``
     - the same files
   * - ``6_final.def``, ``6_final.v``
     - the same files
   * - ``6_final.spef``
     - the same file apart from its ``*DATE`` line
   * - ``6_final.gds``
     - equal object for object by ``strmcmp``, which fails on F14's
       pre-ECO GDS with the one swapped flip-flop; the bytes differ in the
       header's dates

``signoff run signoff/alf_est.toml -j 12 --out build/signoff/alf_est
--record`` then ran from 11:52 to 12:35, beside ``make handoff`` and
``.ci/run``::

  PASS  bench        16 of 16 items passed, 203 s
  PASS  electrical   19 of 19 items passed, 714 s
  PASS  slack        36 of 36 items passed, 725 s
  PASS  clocks       16 of 16 items passed, 1388 s
  PASS  ir           2 of 2 items passed, 1724 s
  PASS  drc          3 of 3 items passed, 2270 s
  PASS  routing      6 of 6 items passed, 2431 s
  PASS  rtl          7 of 7 items passed, 2551 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS alf_est: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record it wrote, ``runs/signoff.csv``, is F14 ECO's file unchanged.
Every check's items and figures in ``report.json`` equal F14 ECO's except
the bench's run time, 63.0 s here against 66.8 s, over the 40 s that
keeps gate simulation and mutants short in both. So every figure of F14
ECO's table in the F14 record is also F15's: setup +20.2 / +138.8 /
+191.6 ps at SS / TT / FF, hold +16.9 / +10.6 / +3.9 ps, port-register
skew 26.7 / 20.9 / 18.7 ps, worst slew 317.5 ps at SS, drop 2.20% and
2.82%, 87.09 mW at TT, 114,436 placed cells. The worst paths of the F14
record are F15's for the same reason.

Own checks
~~~~~~~~~~

``make signoff`` then ran the own checks on F15's files, and each passed.
The whole ``make signoff`` took 4 h 50 min 51 s by ``time``, with a peak of
23,888,416 kB in the detailed route::

  SCAN SHIFT PASS                       (19,059 flip-flops in 16 chains)
  check_targets: utilization 53.72% (22646 of 42160 um2), limit 54.0%
  check_targets: SLVT 0.55% (634 of 114436 cells), limit 28.0%
  xcheck: PASS, 600 cycles of 7 control outputs with no X or Z
  signoff: every own check passed

``make handoff -o finish`` wrote the views from F15's database beside the
sign-off run (18 min 48 s) and read every view back (``handoff-check:
PASS``), and ``make handoff-check-bad`` failed each faulty copy
(``handoff-check-bad: PASS, every faulty view failed``). Every view equals
F14 ECO's byte for byte, apart from the dates in the GDS and SPEF
headers.

Release run on F14 ECO's database
---------------------------------

``signoff run signoff/alf_est.toml -j 6 --out build/signoff_release
--release`` ran on F14 ECO's database, in F14's checkout at 213e13b with
the record that F14 ECO's sign-off run wrote and an empty
``signoff/pending``, from 07:58 to 08:55 on 2026-12-27, beside F15's
first stages::

  PASS  drc          3 of 3 items passed, 3192 s
  PASS  gatesim      24 of 24 items passed, 3262 s
  PASS  rtl          7 of 7 items passed, 3391 s
  PASS  mutants      2 of 2 items passed, 3431 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS alf_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars nothing was open, and each of the 21 recorded
figures lay within its bar of F14 ECO's record. The bench's runs took 71 s
in this run (note of the ``bench`` check). The run took 57 min 23 s by
``time`` and peaked at 12,835,132 kB.

F15's final database, netlist and parasitics are F14 ECO's (see above),
so the release bars hold for F15's database as well. No release run was
made on F15's own copy, since it would have run beside F15's sign-off and
``.ci/run`` and ended after the landing.

Not checked
-----------

No release run was made on F15's own copy of the database; the release
bars ran on F14 ECO's, which F15 equals byte for byte (the GDS object for
object). The route's peak was measured on F14 and F15 only, and both
started their stubborn iteration from the same 12 violations, so the
bar is met on this database and not shown for a route that leaves more.
The SRAM figures are estimates, the DRC deck ran on 94 of the 468
windows, and the kit has no antenna rules or LVS deck.

Pictures
--------

F15's ``6_final.odb`` is F14 ECO's file byte for byte, so
``runs/f14_units.png`` and ``runs/f14_routing.png`` show F15's layout
too, and no new pictures were drawn.
