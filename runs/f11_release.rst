F11: release 1.0
================

F11 is a clean clone of main at commit 0b36c57, with ``build/`` a link to
an empty folder, started with ``make signoff`` at 14:49 on 2026-12-26 and
not moved while it ran. It carries everything of F10 with the hold repair
margin back at 15 ps: the SRAM corner derates, the fanout limit of 32, and
detailed routing on jemalloc with gcells of 1.14 um.

Build to GDS
------------

Synthesis, placement, the clock tree and global routing gave databases
identical to the trial build of the same constraints, by the flow's sha1
(``4_1_cts`` ece2ad115eca5f8a2766, ``5_1_grt`` 7fe77b3ad18889a9965f), so
the fanout lines of the placement and global-route hooks changed nothing.
Global routing had no overflow and 861,846 um of wire, and the stage's
report gives setup +8.84 ps on the global-route estimate (F9: +3.90). The
clock-tree repair mended hold at 4,698 endpoints with 3,731 buffers, and
the global-route repair at 595 endpoints with 421 buffers. The flow's
final report gives setup +12.09 ps and TNS 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Peak memory (GB)
   * - synthesis
     - 3.8
     - 1.0
   * - floorplan, macros, taps, grid
     - 4.5
     - 1.3
   * - global placement, resize, legalization
     - 12.3
     - 2.2
   * - clock tree
     - 7.9
     - 2.8
   * - global route and repair
     - 14.3
     - 4.0
   * - detailed route (12 threads)
     - 116.5
     - 20.9
   * - fill cells with the ECO stage
     - 2.4
     - 2.2
   * - fill, merge, final report
     - 8.2
     - 4.2

Detailed routing, per iteration (``5_2_route.log``), against F9:

.. list-table::
   :header-rows: 1

   * - Iteration
     - F11 violations
     - F11 time (min)
     - F11 router peak (MB)
     - F9 violations
   * - 0
     - 34,097
     - 22.7
     - 19,996
     - 29,909
   * - 1
     - 4,144
     - 27.6
     - 20,442
     - 3,462
   * - 2
     - 3,638
     - 27.6
     - 20,442
     - 2,223
   * - 3
     - 165
     - 19.6
     - 20,442
     - 202
   * - 4
     - 4
     - 14.7
     - 20,442
     - 10
   * - 5
     - 2
     - 0.2
     - 20,442
     - 5
   * - 6
     - 2
     - 0.0
     - 20,442
     - 5
   * - 7
     - 0
     - 1.2
     - 20,442
     - 0

::

  Elapsed time: 1:56:29[h:]min:sec. CPU time: user 35522.65 sys 819.07 (519%). Peak memory: 20932252KB.

The route peaked at 20.9 GB by ``time``, against F9's 47.5 GB, at the same
12 threads, and took 3 minutes longer. The wide gcells leave 14% more
violations after the first iteration and converge as F9 did, to 0 after
the eighth. The ECO stage found nothing to mend::

  route_eco: 0 pins over the slew limit (before)
  route_eco: 0 signal nets in the router's last violations, 0 nets over the antenna limit

Own checks
----------

``make signoff`` ran the own checks on F11's files, and each passed::

  SCAN SHIFT PASS                       (19,059 flip-flops in 16 chains, 0 wrong bits)
  check_targets: utilization 53.72% (22646 of 42160 um2), limit 54.0%
  check_targets: SLVT 0.52% (605 of 117453 cells), limit 28.0%
  xcheck: PASS, 600 cycles of 7 control outputs with no X or Z

Its sign-off step stopped at once::

  signoff run signoff/alf_est.toml -j 12 --out build/signoff/alf_est --release --record
  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command will not apply the release bars and write the record in one
run, because the release compares every main figure with
``runs/signoff.csv``. ``make signoff`` therefore ended with "a check
failed". The two steps were run by hand in F11's checkout, on its
database: ``signoff run ... --record`` first, then ``signoff run ...
--release`` against the record that the first wrote. ``mk/signoff.mk``
now records in ``make signoff`` and applies the release bars in ``make
release``.

Sign-off
--------

``signoff run signoff/alf_est.toml -j 12 --record`` on F11's database, in
F11's checkout, from 17:41 to 18:09::

  FAIL  clocks       15 of 16 items passed, 958 s
          fail port_skew/func/SS/clk: 0.059398 ns (at most 0.04545), u_window/beat[42]$_DFF_P_/CLK at 0.4246, mean 0.3652; 55 of 782 port registers over
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL alf_est (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. The port-register skew at SS is the one miss:
the 782 registers of the ``clk`` ports must take their clock within 5% of
the period (45.45 ps) of the mean arrival, and 55 of them, the sample
port's ``u_window/beat[*]``, take it up to 59.4 ps late. At TT and FF the
same registers stay within the limit (41.9 and 32.5 ps). The clock-tree
stage is unchanged since F9, whose skew was 41.9 ps, but it built the tree
for F11's placement, which differs from F9's since the constraints
changed. Closing it needs a clock-tree change (for example a branch of its
own for the port registers) and a rebuild, so it stands in
``signoff/pending``, and the design is not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - F9
     - F11
   * - Setup, SS, function mode (ps)
     - +12.2
     - +12.1
   * - Setup, TT / FF, function mode (ps)
     - +155.7 / +207.9
     - +149.7 / +202.9
   * - Setup, SS, shift mode (ps)
     - +652.1
     - +652.8
   * - Hold, SS / TT / FF (ps)
     - +12.7 / +11.0 / +4.5
     - +13.5 / +9.5 / +3.0
   * - Port-register skew, SS / TT / FF (ps, limit 45.45)
     - 41.9 / 28.6 / 25.4
     - 59.4 / 41.9 / 32.5
   * - Clock-pin slew at TT (ps, limit 60)
     - 47.4
     - 41.8
   * - Worst slew (ps, limit 320)
     - 309.5
     - 275.5
   * - Largest fanout (limit 32)
     - no limit
     - 32
   * - Static drop, VSS / VDD (limit 3%)
     - 2.91% / 2.82%
     - 2.20% / 2.82%
   * - Power at TT on the workload (mW), SRAMs (estimate)
     - 87.40, 45.02
     - 87.54, 45.02
   * - Synthesized / placed cells
     - 107,142 / 116,163
     - 107,142 / 117,453
   * - Utilization of the core after routing
     - 57.30%
     - 56.85%
   * - Wire (um) and vias
     - 638,414 and 1,160,631
     - 647,537 and 1,139,169
   * - Die (um2, goal at most 44,000)
     - 43,954
     - 43,954
   * - Bench, gatesim, coverage, mutants
     - 16/16, 24/24, 98.9/97.7%, 29/30 and 20/20
     - 16/16, 24/24, 98.9/97.7%, 29/30 and 20/20

The bench's runs took 43 s (F9: 64 s), against the 40 s that keeps gate
simulation and mutants short.

Worst paths
-----------

Setup at SS and hold at FF by group of start and end unit, from a
one-corner session on F11's ``6_final.odb`` and ``6_final.spef`` with
``flow/report_timing.tcl``'s grouping (3,000 worst endpoints):

.. list-table::
   :header-rows: 1

   * - Group
     - F11 worst (ps)
     - Structure, and what changed for it
   * - SS setup, u_solver to u_solver
     - +12.1
     - ``u_solver/valid[6]`` to the working memory's read enable. The SRAM
       setup check is now derated to 81 ps, which made this the worst
       path; nothing else was changed for it.
   * - SS setup, u_merge to u_merge
     - +25.8
     - The cost table's read-data register into the merge candidate
       compare; unchanged.
   * - SS setup, ports to u_out and u_ctu_pass
     - +27.6, +29.4
     - ``flt_ready`` into the filter stream's pointer and flag beat;
       unchanged.
   * - SS setup, u_array to u_array
     - +30.7
     - The lanes' multiplier operands into the partial products (F9:
       +20.7); unchanged.
   * - SS setup, u_ctu_pass to u_out
     - +45.9
     - F9's worst path (+12.2): the region walk's column into the output
       word select, whose 85-load buffer took 155 ps to its far load. The
       fanout limit of 32 splits that select, and the group gains 33.7 ps.
   * - FF hold, port to u_window
     - +3.0
     - ``scan_in[1]`` to the first flip-flop of chain 1: the port's input
       delay of 0 counts from the mean clock arrival and the flip-flop's
       clock arrives later, so hold buffers carry the path. Unchanged.
   * - FF hold, u_flush to u_flush
     - +5.4
     - The write-enable register into ``g_sram[2]``'s write enable, with
       the SRAM hold check derated to 81 ps. On F9's database the new
       derate left it at -13.1 ps, and F11's hold repair mended it.
   * - FF hold, u_array, u_window
     - +6.0, +6.8
     - Scan shift paths between neighbouring flip-flops (SI); unchanged.

Sign-off's own worst hold at FF is the same +3.0 ps. F9's +4.5 ps path
(the line buffer's read-data register into a stream word) is no longer
among the worst.

Hand-off
--------

``make handoff -o finish`` in F11's checkout, beside the sign-off run,
wrote the views from F11's database in 15 minutes and read them back::

  handoff_liberty: late   490 values moved by   -15.48 to   +20.79 ps     (func_ss)
  handoff_liberty: early  490 values moved by  -265.49 to   -40.96 ps     (func_ss)
  handoff-check: abstract PASS
  handoff-check: gds PASS
  handoff-check: func_ss PASS
  handoff-check: func_ff PASS
  handoff-check: shift_ss PASS
  handoff-check: shift_ff PASS
  handoff-check: PASS

``make handoff-check-bad`` on the same views ended in "every faulty view
failed".

Release run
-----------

``signoff run signoff/alf_est.toml -j 12 --out build/signoff/release
--release`` on the same database, in F11's checkout with the pending row
and the record of the run above, from 18:10 to 18:37::

  FAIL  clocks       15 of 16 items passed, 752 s
          fail port_skew/func/SS/clk: 0.059398 ns (at most 0.04545), u_window/beat[42]$_DFF_P_/CLK at 0.4246, mean 0.3652; 55 of 782 port registers over [open: ...]
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL alf_est (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure lay within 2% of the record. The one failure is the open
item, which the release bars do not allow.

Not checked
-----------

F11's database was built from 0b36c57. The release commit adds the
record, the pending row, the documents and the split of ``make signoff``
and ``make release``, none of which the flow reads, so it was not rebuilt
from that commit. The SRAM figures are estimates, the DRC deck ran on 94
of the 468 windows, and the kit has no antenna rules or LVS deck.
