F9: ``make signoff`` from a clean checkout, through the corrected ECO stage
===========================================================================

F9 is a clean clone of main at commit 724ffff, with ``build/`` a link to
an empty folder, started with ``make signoff`` at 08:11 on 2026-12-26 and
not moved while it ran. It is the first complete build whose ECO stage
extracts the wires in an ``openroad`` process of its own (a8fe84f), so
that the router's patch rectangles stay in the database (F7 record, "The
eco7 database through sign-off's layout checks").

F8, the same build from 421285f (moved by fast-forwards to 724ffff, none
of which changed a file that the flow reads), was cut off when the
machine was shut down during its sign-off run. Its build folder and logs
went with the machine, so no figure of F8 is kept here.

Build to GDS
------------

F9 repeats F7 stage for stage: global routing ended with the same
850,723 um of wire after 2 extra iterations, and the repair after it
inserted the same 2 slew buffers and 455 hold buffers. Detailed routing
gave F7's counts after every iteration and 0 after the eighth, and the
flow's final report gives setup +12.20 ps and TNS 0, as in F7. The machine
of this run is faster than F7's, so every stage took less time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Peak memory (GB)
   * - synthesis
     - 3.5
     - 1.0
   * - floorplan, macros, taps, grid
     - 3.2
     - 1.3
   * - global placement, resize, legalization
     - 10.9
     - 2.2
   * - clock tree
     - 8.2
     - 2.8
   * - global route and repair
     - 12.7
     - 3.9
   * - detailed route (12 threads)
     - 113.3
     - 47.5
   * - fill cells with the ECO stage
     - 2.5
     - 2.5
   * - fill, merge, final report
     - 7.6
     - 4.3

Detailed routing, per iteration (``5_2_route.log``)::

  [INFO DRT-0199]   Number of violations = 29909.
  [INFO DRT-0199]   Number of violations = 3462.
  [INFO DRT-0199]   Number of violations = 2223.
  [INFO DRT-0199]   Number of violations = 202.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.
  Elapsed time: 1:53:20[h:]min:sec. ... Peak memory: 47473656KB.

The peak is within 1 GB of the machine's 48 GB. This machine came without
swap, so a 16 GB swap file was added during the first iteration, and none
of it was used.

The ECO stage extracted the routed wires in its own process and found
nothing to mend (``5_3_fillcell.log``)::

  route_eco: 0 pins over the slew limit (before)
  route_eco: 0 of 0 drivers of slew misses swapped to a faster threshold voltage (route_eco_vt_swaps.txt)
  route_eco: 0 pins over the slew limit (after)
  route_eco: 0 signal nets in the router's last violations, 0 nets over the antenna limit

The final DEF keeps the router's 206,168 patch rectangles in the nets'
routing (F7's own final DEF had lost them). The build from the first step
to GDS took 2 h 42 min.

Layout pictures of F9's ``6_final.odb`` (``scripts/layout_image.tcl``):
``runs/layout.png`` (density, byte for byte the picture of F7) and
``runs/f9_routing.png`` (wires).

Complete sign-off run
---------------------

``make signoff`` ran ``signoff run signoff/alf_est.toml -j 12 --out
build/signoff/alf_est --record`` in the F9 checkout, from 10:54 to 11:23
(1,744 s), and the verdict is::

  SIGNOFF PASS alf_est: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv``, which ``--record`` wrote again, is unchanged: every
one of its 19 figures equals F7's.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack`` (36 items)
     - setup +12.2 ps at SS, +155.7 at TT, +207.9 at FF in the function
       mode, +652.2 at SS in the shift mode; hold +12.7, +11.0 and +4.5 ps
       at SS, TT and FF in both modes
   * - ``clocks`` (16)
     - clock-pin slew 47.4 ps at TT (limit 60); port-register skew 41.9 ps
       at SS (limit 45.45), 28.6 at TT, 25.4 at FF; ``cfg_clk`` 3.8 ps
   * - ``electrical`` (13)
     - no pin over the slew or capacitance limit; worst slew 309.5 ps at
       SS (limit 320)
   * - ``ir`` (2)
     - 2.91% on VSS, 2.82% on VDD (limit 3%)
   * - ``power`` (4)
     - 87.40 mW at TT on the workload, 45.0 mW of it in the SRAMs
   * - ``routing`` (6), ``drc`` (3), ``lvs`` (7)
     - 0 router violations, 0 opens, 0 shorts, no net above M7; no shape
       of the database missing from the GDS; the deck clean in its 94 of
       468 windows
   * - ``bench`` (16), ``gatesim`` (24)
     - every run passed; the bench's runs took 64 s
   * - ``coverage`` (3), ``mutants`` (2)
     - 98.9% lines, 97.7% branches; 29 of 30 mutants, 20 of 20 in control
   * - ``rtl`` (7), ``equiv`` (6), ``size`` (2), ``structure`` (7),
       ``crossings`` (7), ``placement`` (4), ``grid`` (7), ``macros`` (19),
       ``corners`` (11), ``parasitics`` (3), ``sdc`` (21),
       ``constrained`` (19), ``exceptions`` (3), ``design`` (14),
       ``lock`` (2), ``goals`` (6)
     - every item passed; 107,142 synthesized cells, 116,163 placed,
       57.30% of the core after routing

What the run left out, by its own notes: ``antenna`` has nothing to judge
(the kit has no antenna rules); the deck ran on 94 of the die's 468
windows; LVS traced metal and vias to the cells' pins, since the kit has
no LVS deck, and took the SRAMs as their LEF pins; paths through the SRAMs
and their power are estimates, because their views are typical only; the
activity for power has no glitches; one mutant survives (bit 4 of
``row_count`` in ``alf_ctu_region``, see the README).

Worst setup path at SS in the function mode (``timing/func/SS/setup.rpt``,
data path only)::

  Startpoint: u_ctu_pass/u_region/region_column[0]$_SDFFE_PP0P_
  Endpoint: u_out/flt_data[37]$_DFFE_PP_
       2    2.4075    0.0430    0.0745    0.4382 ^ u_ctu_pass/u_region/region_column[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
      51   38.8707    0.0609    0.0343    0.4915 v u_ctu_pass/place10618/Y (BUFx6f_ASAP7_75t_SL)
       1    0.8565    0.0205    0.0464    0.5861 ^ u_ctu_pass/_08291_/Y (OA211x2_ASAP7_75t_R)
       1    0.6749    0.0169    0.0189    0.6748 v u_ctu_pass/_08301_/Y (NOR2x1_ASAP7_75t_R)
      16   18.8962    0.0476    0.0398    0.7480 v u_out/_06889_/Y (AND2x4_ASAP7_75t_SL)
      85   76.9301    0.0600    0.0385    0.8382 v u_out/place8375/Y (BUFx10_ASAP7_75t_SL)
       1    0.5957    0.0247    0.1552    0.9934 v u_out/_07752_/Y (OR3x1_ASAP7_75t_SL)
       1    0.6185    0.0123    0.0312    1.1953 v u_out/_09201_/Y (AO22x2_ASAP7_75t_L)
                                         1.1954   data arrival time
                                         1.2076   data required time
                                         0.0122   slack (MET)

The path runs from the region walk of the decision pass through the
CTU-flag logic into the output word's select, whose 85 loads hang on one
buffer. Worst hold path at FF: ``u_window/u_line_buffer/rdata[23]`` into
``u_window/g_stream[1].u_stream/g_word[1].word[23]``, +4.5 ps.

Own checks
----------

``make signoff`` then ran its own checks on F9's files, from 11:23 to
11:30, and every one passed (``signoff: every own check passed``)::

  scan_shift: 19059 scan flip-flops in 16 chains: [1258, 1259, 1259, 1259, 1259, 1259, 1259, 1259, 1259, 1259, 1259, 1260, 1259, 1261, 1259, 172]
  chain 0: 1258 flip-flops, 204 bits checked, 0 wrong
  ...
  chain 15: 172 flip-flops, 1290 bits checked, 0 wrong
  SCAN SHIFT PASS
  check_targets: utilization 53.67% (22629 of 42160 um2), limit 54.0%
  check_targets: PASS utilization
  check_targets: SLVT 0.60% (696 of 116163 cells), limit 28.0%
  check_targets: PASS slvt
  xcheck: PASS, 600 cycles of 7 control outputs with no X or Z

``make signoff`` took 3 h 19 min from the first step to this line.

Hand-off views
--------------

``make handoff`` (commit 7e5ecb3) was run from the main checkout on F9's
final database, beside the sign-off run, and wrote the GDS, netlist and
SPEF copies, the abstract LEF, the constraints of both modes and the SS and
FF timing views in 6 minutes. The views were not read back by another
tool.
