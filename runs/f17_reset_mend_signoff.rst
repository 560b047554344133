F17: the sign-off of the reset mend
===================================

F16's routed database was lost with its build folder before its ECO stage
ran, so the layout of b1c4373's RTL was built again from the start. F17
is ``make signoff SIGNOFF_JOBS=12`` from a clean clone of 0a4db06, with
``build/`` a link to an empty folder, started at 06:58 on 2026-12-29 on a
new machine. 0a4db06 differs from b1c4373 only in the testbench, records,
documents and one RTL comment. Every stage, the sign-off run and the own
checks ran in that one checkout.

Build
-----

F17 repeated F16 wherever F16 had gone. Synthesis gave 107,243 cells, the
global route 840,701 um of wire with no overflow, and the detailed route
the same violation counts, iteration for iteration. Its routed database
``5_2_route.odb`` has F16's sha1, 84acc93527bf7112610a270b46607062426995a1,
so the flow repeats its stages at its pinned thread counts on this
machine as well.

Detailed routing, per iteration (``5_2_route.log``, 12 threads)::

  0th optimization iteration      33,282 violations   21.1 min   peak 19,893 MB
  1st optimization iteration       4,080              29.3 min   peak 20,279 MB
  2nd optimization iteration       3,507              27.3 min
  3rd optimization iteration         157              20.9 min
  4th optimization iteration           9              16.5 min
  5th guides tiles iteration           2               4.6 min
  6th guides tiles iteration           2               2.0 min
  7th stubborn tiles iteration         0              25.8 min
  Elapsed time: 2:30:39[h:]min:sec. CPU time: user 47316.72 sys 759.20 (531%). Peak memory: 20766100KB.

The peak, 20,766,100 kB by ``time``, lies under the 32 GB bar (F16:
20,694,772 kB on the same work, F15: 23,888,416 kB). This machine ran the
route 2.5 times faster than F16's. The ECO stage found no slew miss to
mend (``route_eco_vt_swaps.txt`` lists no swap), and the whole ``make
signoff`` took 3 h 52 min 18 s by ``time``.

Sign-off
--------

``signoff run signoff/alf_est.toml -j 12 --out build/signoff/alf_est
--record`` gave::

  PASS  slack        36 of 36 items passed, 236 s
  PASS  clocks       16 of 16 items passed, 784 s
  PASS  ir           2 of 2 items passed, 1185 s
  PASS  drc          3 of 3 items passed, 1270 s
  PASS  routing      6 of 6 items passed, 1272 s
  PASS  gatesim      24 of 24 items passed, 1279 s
  PASS  mutants      2 of 2 items passed, 1348 s
  PASS  rtl          7 of 7 items passed, 1360 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS alf_est: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lay outside the project's working folder, where the command
finds no lock to compare, so ``lock`` was not applicable there.
``signoff run signoff/alf_est.toml --only lock`` in the project's own
checkout, with the same ``signoff/`` files, passed (2 of 2 items).
``signoff/pending`` was empty, and no limit was changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - F17
     - F15 (RTL before b1c4373)
   * - Setup at SS / TT / FF, function mode (ps)
     - +21.6 / +145.8 / +207.9
     - +20.2 / +138.8 / +191.6
   * - Hold at SS / TT / FF (ps)
     - +16.5 / +13.5 / +2.2
     - +16.9 / +10.6 / +3.9
   * - Port-register skew of ``clk``, SS / TT / FF (ps, limit 45.45)
     - 45.0 / 31.5 / 24.0
     - 26.7 / 20.9 / 18.7
   * - Worst slew at SS (ps, limit 320)
     - 269.1
     - 317.5
   * - Clock-pin slew at TT (ps, limit 60)
     - 47.2
     - 38.8
   * - Static drop, VSS / VDD
     - 2.20% / 2.82%
     - 2.20% / 2.82%
   * - Power at TT on the workload
     - 86.96 mW (45.02 mW in the SRAMs)
     - 87.09 mW
   * - Placed cells, utilization after routing
     - 114,214; 56.21%
     - 114,436; 56.33%
   * - Wire, vias
     - 630,061 um; 1,118,994
     - 644,412 um
   * - Bench runs, coverage, mutants
     - 45.0 s; 98.9% lines, 97.8% branches; 29 of 30, 20 of 20
     - 63.0 s; 98.9%, 97.7%; 29 of 30, 20 of 20

The worst setup path is F15's (``flt_ready`` into ``u_out/flt_data``). The
worst hold path at FF runs from ``u_window/beat[45]`` into
``u_window/g_slot[1].comp[1]``. The worst port-register skew at SS is
``u_flush/entry_data[0][4]``, 44.6 ps before the mean of the 781 port
registers of ``clk``, 0.5 ps inside the limit.

Own checks
~~~~~~~~~~

::

  chain 15: 172 flip-flops, 1290 bits checked, 0 wrong
  SCAN SHIFT PASS
  check_targets: utilization 53.67% (22627 of 42160 um2), limit 54.0%
  check_targets: SLVT 0.47% (532 of 114214 cells), limit 28.0%
  xcheck: PASS, 600 cycles of 7 control outputs with no X or Z
  signoff: every own check passed

The SLVT share is read from the routed design (``6_final.odb``). ``make
handoff -o finish`` then wrote the views from F17's database and read each
back within 0.01 ps of the flat figures (``handoff-check``), and ``make
handoff-check-bad`` failed each faulty copy::

  handoff-check-bad: PASS, every faulty view failed

Not checked
-----------

The port-register skew at SS (45.0 ps of 45.45) and hold at FF (+2.2 ps)
pass with less margin than F15's. Neither was mended, because both meet
their limits and the flow is left as F16 ran it. The
sign-off command's notes on closing report hold inside a block 4 to 6 ps
worse in flat timing at a top than alone, so the +2.2 ps may not hold in
the chip. No release run (``make release``) was made on F17's database.
The SRAM figures are estimates, the DRC deck ran on 94 of the 468
windows, and the kit has no antenna rules or LVS deck.

Picture
-------

``runs/f17_units.png`` is F17's ``6_final.odb`` in the ``units`` view of
``scripts/layout_image.tcl``.
