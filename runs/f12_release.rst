F12: port-register clock balance
================================

F11 failed one sign-off item, the port-register skew of ``clk`` at SS
(59.4 ps against 45.45 ps, 55 of 782 registers over). This record gives the
diagnosis on F11's databases, the clock-tree change of ae72cb1, the trials
that judged it at the clock-tree stage, and F12, ``make signoff`` from a
clean checkout of ae72cb1.

Diagnosis
---------

Sign-off holds each register on a port path to within 5% of the period
(45.45 ps) of the mean ``clk`` arrival at all registers, at every corner.
A diagnostic session (not committed) read F11's databases with sign-off's
SS views and the function-mode constraints with the tree built, and listed
each port register's arrival against the mean, using the constraints'
own arrival helper. On F11's routed database with sign-off's SS parasitics
it gave the same figure as sign-off: 59.4 ps at ``u_window/beat[42]``, 55
registers over. On F11's clock-tree database with placement parasitics it
gave 61.9 ps and 52 over, so the miss can be judged at the clock-tree
stage.

Every late port register sits behind a clock gate in ``u_window``:

.. list-table::
   :header-rows: 1

   * - Registers (port registers)
     - F11 clock tree, after the mean at SS (ps)
     - F11 routed, sign-off SS (ps)
   * - ``u_window/beat[*]`` behind ``u_beat_gate`` (46)
     - +46.3 to +61.9
     - +49.4 to +59.4
   * - ``u_window/g_stream[*]`` stream words (10)
     - -9.2 to +57.0
     - -10.9 to +58.9
   * - ``u_window/u_original_queue/g_pair[*]`` (6)
     - +4.2 to +45.6
     - +11.4 to +54.0
   * - ``u_window/lb_write_data[*]`` behind ``u_write_gate`` (2)
     - +34.1 to +35.6
     - +36.8 to +36.9
   * - Every other port register (719)
     - -25.9 to +5.6
     - -25.3 to +0.8

The clock path to ``beat[42]`` at SS runs through 12 tree buffers to the
leaf net ``clknet_leaf_0_clk``, then through the clock gate (18 ps) and the
gate's own two buffer levels (26 and 29 ps) to the register at 421.5 ps,
against a mean of 365.2 ps. The tree builder hangs each clock gate on a
leaf net, like a flip-flop, so a gated register takes the gate and its
subtree on top of a leaf's delay. Of the 142 clock gates of ``clk``, 57
have registers that arrive 40 ps or more after the mean at SS, 30 between
20 and 40 ps, and 55 less than 20 ps; they clock 8,829 of the 18,894
registers. Only the port registers are held to the mean.

Change
------

``flow/post_cts.tcl`` (ae72cb1), after the scan chains are stitched and
before the constraints are read again: the registers on port paths are the
fanout of the data and scan inputs and the fanin of the outputs (893,
``clk`` and ``cfg_clk``). The arrivals of ``clk`` are timed at both corners
with placement parasitics, and each clock gate whose port registers arrive
more than ``PORT_GATE_LATE_PS`` (15 ps, ``flow/config.mk``) after the mean
at a corner is hung one level up the tree, on the net that feeds the
buffer that drives it. The arrivals are timed again after each round, for
at most eight rounds, since each move loads the net above and delays the
branches below it. Clock gates without port registers stay where the
builder put them.

Trials
------

Each trial ran on F11's databases; the figures are the diagnostic's, with
sign-off's SS views and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Moves
     - Latest port register after the mean at SS (ps)
     - Port registers over 45.45 ps
   * - F11's clock tree, as built
     - 0
     - +61.9
     - 52
   * - The balance alone on F11's repaired tree, 20 ps and three rounds, scan ports left out
     - 13
     - +52.4
     - 3
   * - The balance alone on F11's repaired tree, 20 ps and four rounds
     - 22
     - +18.5
     - 0
   * - The balance alone on F11's repaired tree, 15 ps and eight rounds
     - 28
     - +5.4
     - 0
   * - Clock-tree stage from F11's placement, 20 ps and four rounds
     - 19
     - +37.3
     - 0
   * - Clock-tree stage from F11's placement, 15 ps and eight rounds (ae72cb1)
     - 20
     - +27.6
     - 0

The first trial left the scan ports out of the port paths, and three
first or last flip-flops of scan chains stayed over the limit; sign-off
counts them in the function mode too, since the chains' ports carry delays
there. In the first balance trials the port registers behind ``delaynet_18_clk``
came out later after their neighbours' gates moved onto that net: one stream
word went from +34.8 to +50.7 ps. The rounds of timing and the lower
threshold of the committed version bring all back under the threshold by
the flow's own measure.

The flow's measure and the diagnostic's differ. In the clock-tree stage the
flow reported the latest gated port register 12.9 ps after the mean,
while the diagnostic gave 27.6 ps on the database written at that point
(``u_window/g_slot[0].g_start[5]``, the last flip-flop of scan chain 10,
which drives ``scan_out[10]``). The diagnostic gave 12.9 ps too once it
read the platform's wire estimate in place of ``flow/set_rc.tcl``: the
installed flow's stages source ``LAYER_PARASITICS_FILE`` or the platform's
``setRC.tcl``, never ``SET_RC_TCL``, which ``mk/flow.mk`` sets, so the
flow estimates clock wires at the platform's 51 ohm/um, not M5's
19 ohm/um (the placement, clock-tree and global-route logs of F11 and F12
show ``source /opt/orfs/flow/platforms/asap7/setRC.tcl`` and no
``set_rc.tcl``). Correcting that
changes the tree that the builder makes, so it was left for a later
rebuild; F12's balance works on the platform's estimate, and its margin is
judged by sign-off.

Build to GDS
------------

F12 is a clean clone of main at ae72cb1, with ``build/`` a link to an empty
folder, started with ``make signoff`` at 20:15 on 2026-12-26. Before its
sign-off step began, the checkout was moved forward to bb0d02b, which only
empties ``signoff/pending``: the command fails a pending row under which
nothing fails, and the flow reads no file that the commit changes.

Synthesis to detailed placement gave F11's databases (``3_5_place_dp``
f223c1f744424e80ec7f in both), and the clock-tree stage gave the trial's
(``4_1_cts`` 28063f98afd39a432ba3), so the trial figures above are F12's.
The clock-tree stage moved 20 clock gates and reported the latest gated
port register 12.9 ps after the mean on the flow's own estimate; its repair
mended hold at 5,112 endpoints with 3,856 buffers (F11: 4,698 and 3,731),
and the global-route repair at 574 endpoints with 442 buffers. Global
routing had no overflow and 863,366 um of wire, with setup +9.28 ps on the
global-route estimate (F11: +8.84). The ECO stage found nothing to mend,
and the flow's final report gives setup +23.51 ps and TNS 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Peak memory (GB)
   * - synthesis
     - 2.7
     - 0.6
   * - floorplan
     - 2.6
     - 1.3
   * - global placement
     - 5.4
     - 2.2
   * - clock tree
     - 8.3
     - 2.9
   * - global route and repair
     - 12.8
     - 4.1
   * - detailed route (12 threads)
     - 148.5
     - 32.7
   * - fill cells with the ECO stage
     - 2.3
     - 2.2
   * - final report
     - 8.1
     - 4.2

Detailed routing, per iteration (``5_2_route.log``)::

  0th optimization iteration      33,978 violations   23.0 min   peak 20,051 MB
  1st optimization iteration       4,182              29.1 min   peak 20,499 MB
  2nd optimization iteration       3,542              25.6 min
  3rd optimization iteration          99              19.4 min
  4th guides tiles iteration          16               6.6 min
  5th guides tiles iteration          16               0.6 min
  6th stubborn tiles iteration         0              41.1 min   peak 31,887 MB
  Elapsed time: 2:28:27[h:]min:sec. CPU time: user 59169.57 sys 928.38 (674%). Peak memory: 32651920KB.

The route reached 0 violations after the seventh iteration (F11: the
eighth), but its stubborn-tiles iteration, which F11 passed in 1.2 minutes
on 2 violations, took 41 minutes on 16 and raised the router's peak from
20.5 GB to 31.9 GB; by ``time`` the stage peaked at 32.65 GB, over the
32 GB bar of the route-memory deliverable. ``.ci/run`` ran beside the route for its last
11 minutes and beside the final stages. Which nets the 16 violations were on was
not traced.

Own checks
----------

``make signoff`` ran the own checks on F12's files, and each passed::

  SCAN SHIFT PASS                       (19,059 flip-flops in 16 chains, 0 wrong bits)
  check_targets: utilization 53.72% (22646 of 42160 um2), limit 54.0%
  check_targets: SLVT 0.53% (630 of 118131 cells), limit 28.0%
  xcheck: PASS, 600 cycles of 7 control outputs with no X or Z
  signoff: every own check passed

Sign-off
--------

``signoff run signoff/alf_est.toml -j 12 --out build/signoff/alf_est
--record`` (``make signoff``'s sign-off step), from 23:31 to 00:05::

  PASS  clocks       16 of 16 items passed, 937 s
  PASS  slack        36 of 36 items passed, 402 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS alf_est: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - F11
     - F12
   * - Port-register skew, SS / TT / FF (ps, limit 45.45)
     - 59.4 / 41.9 / 32.5
     - 28.7 / 21.2 / 18.5
   * - Latest port register at SS
     - ``u_window/beat[42]``
     - ``u_window/g_slot[0].g_start[5].start_position[6]`` (the last flip-flop of scan chain 10)
   * - Mean clk arrival, SS / TT / FF (ps)
     - 365.2 / 269.5 / 215.3
     - 367.7 / 271.3 / 216.8
   * - Clock-pin slew at TT (ps, limit 60)
     - 41.8
     - 51.9
   * - Setup, SS, function mode (ps)
     - +12.1
     - +23.5
   * - Setup, TT / FF, function mode (ps)
     - +149.7 / +202.9
     - +153.1 / +203.4
   * - Setup, SS, shift mode (ps)
     - +652.8
     - +657.4
   * - Hold, SS / TT / FF (ps)
     - +13.5 / +9.5 / +3.0
     - +13.8 / +9.6 / +5.8
   * - Worst slew (ps, limit 320)
     - 275.5
     - 279.6
   * - Largest fanout (limit 32)
     - 32
     - 32
   * - Static drop, VSS / VDD (limit 3%)
     - 2.20% / 2.82%
     - 2.20% / 2.82%
   * - Power at TT on the workload (mW), SRAMs (estimate)
     - 87.54, 45.02
     - 87.60, 45.02
   * - Synthesized / placed cells
     - 107,142 / 117,453
     - 107,142 / 118,131
   * - Utilization of the core after routing
     - 56.85%
     - 56.96%
   * - Wire (um) and vias
     - 647,537 and 1,139,169
     - 648,861 and 1,142,293
   * - Die (um2, goal at most 44,000)
     - 43,954
     - 43,954
   * - Bench, gatesim, coverage, mutants
     - 16/16, 24/24, 98.9/97.7%, 29/30 and 20/20
     - 16/16, 24/24, 98.9/97.7%, 29/30 and 20/20

The port registers now lie between 21 ps before and 29 ps after the mean
at SS. The clock-pin slew at TT rose by 10.1 ps, since the moved clock
gates hang on nets higher up, with longer wires; it stays under its limit.
The bench's runs took 50 s (F11: 43 s) against the 40 s guide; the
layout pictures and path reports of the next section ran beside the
sign-off run.

The diagnostic on F12's routed database with sign-off's SS parasitics
gives the same 28.7 ps, and by group, against F11's routed figures above:
``beat[*]`` -7.5 to +2.8 ps (F11: +49.4 to +59.4), the stream words -11.1
to +19.6 (-10.9 to +58.9), ``g_pair[*]`` -6.3 to -0.9 (+11.4 to +54.0),
``lb_write_data[*]`` +23.1 to +24.2 (+36.8 to +36.9), and the
``g_slot[*]`` scan-chain ends +7.4 to +28.7; the two late ``g_slot``
gates were not moved, since the flow's estimate put them under 15 ps.

Worst paths
-----------

Setup at SS and hold at FF by group of start and end unit, from a
one-corner session on F12's ``6_final.odb`` and ``6_final.spef`` with the
grouping of ``flow/report_timing.tcl`` (3,000 worst endpoints):

.. list-table::
   :header-rows: 1

   * - Group
     - F12 worst (ps)
     - Structure, and what changed for it
   * - SS setup, u_solver to u_solver
     - +23.5
     - The 48 x 48 multiplier's product register into the rounding
       register. F11's worst path (+12.1, ``u_solver/valid[6]`` to the
       working memory's read enable) is no longer the group's worst;
       nothing was changed for it, and the repair came out differently on
       the new tree.
   * - SS setup, u_merge to u_merge
     - +24.6
     - The cost table's read-data register into the merge candidate
       compare; unchanged.
   * - SS setup, u_array to u_array
     - +25.2
     - A lane's ring register into the correlation chain; unchanged.
   * - SS setup, ports to u_ctu_pass and u_out
     - +30.1, +32.4
     - ``flt_ready`` into the flag beat and the filter stream's data word;
       unchanged.
   * - FF hold, u_array and u_window
     - +5.8, +6.3
     - Scan shift paths between neighbouring flip-flops (SI); unchanged.
   * - FF hold, port to u_window
     - +7.1
     - ``smp_data[40]`` into ``u_window/beat[40]``. The beat registers now
       take their clock about 55 ps earlier against the mean, so the
       input's hold, which counts from the mean, has less room; hold
       repair holds it. F11's
       worst hold (``scan_in[1]``, +3.0) is no longer among the worst.
   * - FF hold, u_flush to u_flush
     - +8.7
     - The write-data register into ``g_sram[1]``'s write data, with the
       SRAM hold check derated; unchanged.

Release run
-----------

``signoff run signoff/alf_est.toml -j 6 --out build/signoff/release
--release`` on F12's database, in F12's checkout at 0fb8334 with the
record of the run above and an empty ``signoff/pending``, from 00:17 to
01:10, beside ``.ci/run`` for its first 27 minutes::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS alf_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

No ``make handoff`` or ``make release`` was made on F12's database, so
release 1.0 and its views stay F11's. The SRAM figures are estimates, the DRC deck ran on 94 of the 468
windows, and the kit has no antenna rules or LVS deck.

Pictures
--------

``runs/f12_units.png`` (cells by unit, the README's picture) and
``runs/f12_routing.png`` (routing) were drawn from F12's ``6_final.odb``
with ``scripts/layout_image.tcl``.
