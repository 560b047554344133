F6: first routed pass and complete sign-off run
===============================================

F6 is the first run of the full design to reach a routed database with no
router violation, fill, GDS and a complete ``signoff run`` in both modes.

How it was built
----------------

F6 did not start from a clean checkout. It is a clone of commit 2af302d in
``/var/cache/alf_est/f6``, into which the results, logs, reports and
objects of F5 up to global routing were copied (F5: a clean checkout of
e4d07e8 built with ``make grt``; the F4 and F5 records). Since e4d07e8 no
input of those stages changed except the power grid (``flow/pdn.tcl``,
commit 59ac270). So:

1. ``scripts/regrid.tcl`` took F5's global-route database
   (``5_1_grt.odb``, with its placement, clock tree, scan chains and the
   stage's timing and antenna repairs), removed the grid, built the grid of
   commit 59ac270 (via stacks of at most two cuts under the M9 straps) and
   routed the design globally again with the flow's settings. It found no
   overflow after 4 extra iterations, and M3 had 854,698 units of resource
   against F5's 777,707 (10 minutes on 10 threads).
2. ``make -o grt route`` ran detailed routing (flow of 2af302d, 12
   threads) and the fill-cell stage with the new ECO hook
   (``flow/route_eco.tcl``), which found nothing to mend.
3. ``make -o grt finish`` ran fill, the final report and the GDS; then
   ``make -o grt signoff`` ran the complete sign-off run with ``--record``,
   the scan shift simulation, ``check-targets`` and the four-state check.
4. After two constraint and configuration fixes (commit 4f094b4, below),
   ``signoff run --only timing --record`` ran again on the same database.

The floorplan, placement and tree of F6 were therefore made with F5's
grid of full-width stacks, whose M9 straps lie where the new grid's do. A
clean checkout builds the new grid at the floorplan, so its placement can
differ; ``make signoff`` from a clean checkout has not been run on the new
grid.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it (F5)
     - Time (min)
   * - pin access
     -
     - 6
   * - 0
     - 28,187 (39,608)
     - 31
   * - 1
     - 3,558 (7,143)
     - 38
   * - 2
     - 2,386 (6,223)
     - 28
   * - 3
     - 132 (439)
     - 23
   * - 4
     - 10 (74)
     - 17
   * - 5 (guide tiles)
     - 1 (63)
     - 12
   * - 6 (guide tiles)
     - 0 (60)
     - 2

Detailed routing took 2 h 39 min in all, and its peak memory was
48,639,196 kB by ``time`` (47.5 GB by the router's own count), on a machine
with 48 GB and a 16 GB swap file: nothing large can run beside it. After
the first iteration M3 had 686 shorts, against F5's 6,187. Antenna check
after routing: no violation (``drt_antennas_before_eco.log``), and the ECO
stage printed ``route_eco: 0 signal nets in the router's last violations,
0 nets over the antenna limit``.

Flow's final report (``6_finish.rpt``, SS and FF together, extracted
parasitics): setup +3.28 ps, hold +3.62 ps, 5 max-slew violations (worst
-11.2 ps at SS), no setup or hold violation. The flow's own drop analysis
(its vectorless power, SS supply of 0.63 V) gave 52.1 mV on VDD and 49.0 mV
on VSS; sign-off's, on the workload's power, is the figure of record
(below). Design area 24,184 um2, 57% of the core with the SRAMs.

Complete sign-off run
---------------------

``signoff run signoff/alf_est.toml -j 12 --out build/signoff/alf_est
--record`` in the F6 checkout (commit 2af302d), 2,353 s, verdict
``SIGNOFF FAIL``: 24 checks passed; ``slack``, ``electrical`` and ``sdc``
failed; ``lock`` was not applicable there, since the F6 checkout has no
locked files beside it (``signoff run --only lock`` passes in the
project's own checkout, on commit 4f094b4 with this record's files), and ``frozen``, ``antenna`` (the kit has no
antenna rules), ``rebuilt``, ``levels``, ``faults`` and ``record`` were
not applicable. Figures from its ``report.json``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, func
     - setup +3.28 ps at SS (``u_solver/round_half[16]`` to
       ``u_solver/accumulator[67]``), +142.2 at TT, +185.9 at FF; hold
       +15.0 ps at SS, +8.7 at TT, +5.6 at FF
   * - slack, shift
     - setup +653.5 ps at SS; hold -292.2 ps at SS, -224.7 at TT, -187.5 at
       FF, ``smp_data[40]`` to ``u_window/beat[40]``, 543 to 566 of 39,003
       endpoints (fixed in 4f094b4, see below)
   * - electrical
     - slew: 5 pins over 320 ps at SS (worst 331.2 ps), 8 at TT (322.5 ps),
       20 at FF (344.0 ps), the same in both modes; capacitance passed
       (worst 17.85 fF of 23.04)
   * - sdc
     - the scan ports had no ``[[timing.port]]`` budget (fixed in 4f094b4)
   * - clocks
     - passed: clock-pin slew 44.9 ps at TT (at most 60), port skew
       39.8 ps at SS (at most 45.45), clock skew 109.4 ps, latency 360 ps
       at SS
   * - power
     - 87.38 mW at TT on the workload (macros 45.0 mW, clock 13.0 mW,
       leakage 1.0 mW)
   * - ir
     - passed: 2.79% on VDD (19.6 mV, at ``u_solver/u_work/u_macro``),
       2.75% on VSS (19.2 mV), at most 3%, fed over the 32 M9 pin shapes of
       each net
   * - drc
     - passed: 0 violations in the 258 rules judged; the deck ran on 94 of
       the die's 468 windows; 45,232 markers lie in 19 rules that stock
       blocks break too, which sign-off does not judge
   * - lvs
     - passed: 0 shorts, 0 of 116,797 nets open, all 494 ports labelled
       (the kit has no LVS deck: sign-off traces metal and vias to the
       cells' pins)
   * - routing
     - passed: 642,089 um of wire, 1,178,273 vias, no net above M7
   * - placement
     - passed: 116,483 placed cells, 17,195 um2 of cells, 57.36% of the core
       with the SRAMs
   * - rtl, equiv, structure, crossings
     - passed on the routed netlist (rtl: 46 of 58,519 compare points rest
       on 20,000 random cycles)
   * - bench, gatesim, coverage, mutants
     - passed: lines 98.9%, branches 97.7%; mutants 29 of 30 and 20 of 20
       in control
   * - size
     - passed: 107,142 synthesized cells, 98,789 without buffers and ties
       (at most 150,000)

Worst setup path at SS in the function mode, from sign-off's
``timing/func/SS/setup.rpt`` (its data part; the launch clock path of 12
buffers and 0.391 ns is left out)::

     3    3.1079    0.0465    0.0786    0.4693 v u_solver/round_half[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2    1.1482    0.0128    0.0335    0.5028 v u_solver/rebuffer22332/Y (BUFx2_ASAP7_75t_L)
     3    2.5189    0.0190    0.0321    0.5348 v u_solver/_15829_/Y (OR2x2_ASAP7_75t_L)
     1    0.5265    0.0197    0.0589    0.5937 v u_solver/_16062_/Y (OA211x2_ASAP7_75t_R)
     4    2.6050    0.0318    0.0477    0.6414 v u_solver/_16063_/Y (AO221x1_ASAP7_75t_L)
     1    0.6295    0.0124    0.0334    0.6747 v u_solver/_16067_/Y (AND4x1_ASAP7_75t_R)
     1    0.6221    0.0171    0.0428    0.7176 v u_solver/_16069_/Y (OR4x1_ASAP7_75t_L)
     1    1.7000    0.0211    0.0318    0.7494 v u_solver/_16070_/Y (AO21x1_ASAP7_75t_L)
     3   31.0079    0.0547    0.0307    0.7801 v u_solver/place8418/Y (BUFx6f_ASAP7_75t_L)
     2    3.2498    0.0297    0.1076    0.8877 v u_solver/_16151_/Y (OA221x2_ASAP7_75t_SL)
     1    0.6375    0.0123    0.0330    0.9207 v u_solver/_16166_/Y (OA22x2_ASAP7_75t_L)
     1    8.8382    0.0479    0.0476    0.9682 v u_solver/_16168_/Y (OR3x2_ASAP7_75t_SL)
     2    2.5951    0.0120    0.0350    1.0032 v u_solver/place8244/Y (BUFx6f_ASAP7_75t_L)
     2    1.6232    0.0188    0.0353    1.0385 v u_solver/_16171_/Y (MAJx2_ASAP7_75t_L)
     1    1.2909    0.0207    0.0393    1.0778 v u_solver/_17884_/Y (AO221x1_ASAP7_75t_L)
     1    0.9940    0.0153    0.0346    1.1124 v u_solver/_17885_/Y (MAJx2_ASAP7_75t_L)
     3    2.6943    0.0249    0.0457    1.1581 ^ u_solver/_17886_/Y (XOR2x2_ASAP7_75t_L)
     1    0.7279    0.0212    0.0406    1.1988 ^ u_solver/_17888_/Y (AND3x1_ASAP7_75t_R)
     1    0.5896    0.0130    0.0253    1.2241 ^ u_solver/_17889_/Y (OA21x2_ASAP7_75t_L)
                    0.0130    0.0000    1.2241 ^ u_solver/accumulator[67]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                        1.2241   data arrival time
     ...
    16    7.6693    0.0210    0.0374    1.2461 ^ clkbuf_leaf_264_clk_regs/Y (BUFx8_ASAP7_75t_L)
                    0.0210    0.0004    1.2465 ^ u_solver/accumulator[67]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0270    1.2195   clock uncertainty
                              0.0308    1.2503   clock reconvergence pessimism
                             -0.0229    1.2274   library setup time
                                        0.0033   slack (MET)

It is the solver's rounding and accumulate path, through the 48 x 48
multiplier's last carry stage, with 0.834 ns of data delay.

The slew misses
---------------

The 25 pins over the limit lie on three nets (read on the final database):

- ``u_flush/_02984_`` and ``u_flush/_03391_``, each driven by an
  ``INVx1_ASAP7_75t_R`` with two loads, over at SS and TT: a weak driver
  on a long wire;
- ``u_out/net8302``, driven by a ``BUFx10_ASAP7_75t_L`` with 53 loads,
  over at TT and FF only (344 ps at FF).

The flow's final report, which reads the same Liberty files for its fast
corner but one SPEF of its own extraction for both corners, lists only the
five pins of the first two nets, all at SS. The third net is a branch of
the buffer tree behind the ``flt_ready`` input. Its SPEF entry is the same
in the flow's ``6_final.spef`` and in sign-off's ``parasitics/FF.spef``
(21.7 fF, 205 resistor segments). The flow's final report reads its SPEF
once, with no ``-corner``, while SS and FF are both loaded, so its fast
corner may lack these parasitics; that is the likely cause, and it has not
been checked. No repair after extraction was run in
F6.

A look by hand at sign-off's FF view (OpenSTA with sign-off's FF Liberty
list, its final database and ``parasitics/FF.spef``, and the function
constraints; a diagnosis, not a check) gave 15.9 ps at the output of
``u_out/place8303`` and 344.0 ps at ``u_out/_07211_/A2``: the slew of the
third net is made on its wire, not by its driver, so a stronger driver
cannot mend it, and the far loads need a buffer of their own. At the same
corner the first inverter's output is at 141.5 ps. The next run needs a
repair of the three nets on the routed database, judged against sign-off's
reports: a stronger driver for the two inverters, and the 53 loads of the
third split.

Fixes after the complete run (commit 4f094b4)
---------------------------------------------

- **Shift-mode hold**: the shift constraints gave the functional ports a
  zero delay on the clock pin's ideal edge, while their registers are
  clocked through about 360 ps of tree at SS, so hold missed by up to the
  insertion delay. They now count from the mean clock arrival, as the
  scan ports in both modes and every port in the function mode do.
- **Scan port budgets**: ``signoff/alf_est.toml`` gives the inserted scan
  ports the budgets that the constraints set: 455 ps in the function mode
  (the register port's 2.5 ns on chain 15 lies inside it) and 4 ns in the
  shift mode.

``signoff run signoff/alf_est.toml --only timing -j 8 --out
build/signoff/f6_timing --record`` on the same database with the
constraints and configuration of 4f094b4 (1,213 s): ``slack`` passed 36 of
36 items, ``sdc`` 21 of 21, and ``clocks``, ``corners``, ``parasitics``,
``constrained`` and ``exceptions`` passed; ``electrical`` failed with the
same slew misses (``signoff/pending``). Worst slack, the same in both
modes: setup +3.3 ps at SS; hold +15.0 ps at SS, +8.7 at TT and +5.6 at FF,
the last from ``u_window/u_original_queue/g_pair[45].pair[1]`` to the scan
input of ``g_pair[29].pair[14]``. This run renewed the timing group's
figures in ``runs/signoff.csv``, which the complete run wrote.

Own checks
----------

In ``make -o grt signoff`` after the complete run, on F6's final netlist
and databases: ``make scan-shift`` passed (every chain of 1,258 to 1,261
flip-flops and the chain of 172 shifted with 0 wrong bits, ``SCAN SHIFT
PASS``), ``check-targets`` gave utilization 53.67% on the placed design
(F5's placement, limit 54.5%) and SLVT 0.62% (727 of 116,483 cells, limit
28%) on the routed one, and the four-state check passed. ``make
signoff`` as a whole failed, as the complete run did. ``make
scan-shift-broken``, run after it, ties the scan input of the 600th
flip-flop of chain 5 low, and the shift simulation failed as it must
(``chain 5: 1259 flip-flops, 203 bits checked, 102 wrong``, ``SCAN SHIFT
FAIL``).
