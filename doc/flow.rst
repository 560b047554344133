ALF estimator flow
==================

``alf_est`` is built by OpenROAD-flow-scripts from ``flow/config.mk``, with
the project's hooks in ``flow/`` and the make targets in ``mk/``. Each make
target runs one stage of the flow in ``build/flow/`` and depends on the
one before, so ``make finish`` takes a clean checkout to GDS.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Target
     - Stage
     - What the project adds
   * - ``synth``
     - Synthesis
     - Keeps every module and the RTL's register names
       (``flow/synth_canonicalize.tcl``), maps to LVT and RVT only, and
       writes the cell count of each unit
       (``synth_cells_by_unit.txt``)
   * - ``floorplan``
     - Floorplan, macros, pins, taps, grid
     - ``flow/floorplan.py`` places the macros and pins from the initial
       floorplan, ``flow/post_floorplan.tcl`` swaps in the scan
       flip-flops and takes unused SRAM outputs off their nets,
       ``flow/pdn.tcl`` builds the grid
   * - ``place``
     - Global placement, resize, legalization
     - ``flow/connect_supplies.tcl`` after each step that adds cells. The
       placement improver after legalization is skipped (DPL-0314,
       DPL-0311, then DPL-0033 on this floorplan).
   * - ``cts``
     - Scan stitching, clock tree, repair
     - ``flow/pre_cts.tcl`` takes the SRAM clock pins off the clock net.
       ``flow/post_cts.tcl`` gives each SRAM a clock buffer of its own,
       stitches the chains by location, hangs the clock gates of late port
       registers higher up the tree and reads the constraints again, so
       that the port budgets follow the built tree
   * - ``grt``
     - Global route and repair
     - ``flow/pre_global_route.tcl``: layer adjustments and a slew margin
       for the repair
   * - ``route``
     - Detailed route
     - Stops after seven iterations, with no antenna repair after it
   * - ``finish``
     - ECO, fill, final report, GDS
     - ``flow/route_eco.tcl`` before the fill cells,
       ``flow/pre_final_report.tcl`` gives M8 and M9 their resistance

``make place-gp`` stops after global placement, and ``make check-place``
then runs the placement and floorplan checks that CI runs. ``make
place-timing`` reports the worst paths of each unit after detailed
placement, and ``make pin-order`` writes the pin order document from the
floorplan.

Threads and memory
------------------

Synthesis, floorplan and placement run on 8 threads. The clock tree, global
route and final stages run on 10, and detailed routing on 12. Each count is
fixed in ``mk/flow.mk``, because the router's result differs with the
thread count. ``signoff run`` takes 12 jobs (``SIGNOFF_JOBS``).

The router keeps the grid graph of every worker in a batch until the
batch ends, and a batch covers the die, so its memory follows the die and
its gcells, not the thread count. With the C library's allocator and the
global router's gcells of 0.57 um, F9's route peaked at 47.5 GB on this
48 GB machine. The route stage now preloads jemalloc (Debian's
``libjemalloc2``, which ``make route`` requires) and widens the gcells to
1.14 um before routing (``flow/pre_detail_route.tcl``). The trials behind
this are in the detailed-route memory record (``d1_route_memory.rst``).
``DETAILED_ROUTE_END_ITERATION`` is 7,
because in F5 the violations stayed at 60 from the seventh iteration on,
each iteration took about 25 minutes on one thread, and the ninth ran the
router out of 48 GB and 16 GB of swap.

ECO stage
---------

The ECO stage (``flow/route_eco.tcl``, run before the fill cells) works on
the routed database. It extracts the wires with the kit's rules in an
``openroad`` process of its own, reads the SPEF for each corner on its own,
and swaps the driver of each net over the slew limit to the next faster
threshold voltage of the same cell. The layout and pins stay the same, so
no wire changes. A swap stays only where it lowers the net's slew and keeps
the driver's hold slack. Nets of the detailed router's last violations and
antenna misses, if any, are listed (FLW-0747) and left for sign-off.
Routing them again (``ROUTE_ECO_REROUTE=1``) takes a detailed route of the
whole die.

For that reason the repair after global routing works to a slew margin of
10% (``flow/pre_global_route.tcl``). A slew made on the wire can be mended
only before detailed routing, because on this design a detailed route
after an ECO routes the whole die again (F6 ECO trial, F7 record).

The threshold-voltage swap has been exercised on F6's database only (F7
record). F7 and F9 had no slew miss for it to mend.

F7 and F9
---------

F9 (F9 record) is ``make signoff`` from a clean checkout of commit 724ffff.
It built the design to GDS in 2 h 42 min with no global-route overflow and
no router violation, and its complete ``signoff run`` (both modes, SS, TT
and FF) passed. The own checks of ``make signoff`` passed on F9's files: the
scan shift through all 16 chains of the final netlist, utilization and SLVT
share, and the four-state check. ``signoff/pending`` is empty, and
``runs/signoff.csv`` holds the 19 figures that ``--record`` wrote, the same
for F9 as for F7. When F9 was signed off, the commits after 724ffff had
changed records, the README and the ``make handoff`` target only, none of
which the flow or sign-off reads.

F9 repeats F7 (F7 record) stage for stage. F7's sign-off failed
``routing``, ``drc`` and ``lvs``, because the flow's ECO stage extracted the
wires in its own session, which rewrote the router's patch rectangles in the
database. Since a8fe84f the extraction runs in a process of its own, and F9
is the first complete build with that stage.

F10 and F11
-----------

F10 (F10 record) added the SRAM corner derates, the fanout limit, the
route on jemalloc with wide gcells, and a hold repair margin of 20 ps, and
was stopped in global routing when the clock-tree hold repair gave up.
F11 (F11 record) is the same build with the margin back at 15 ps, from a
clean checkout of 0b36c57, and it is release 1.0. Its route peaked at
20.9 GB, and its sign-off failed one item, the port-register skew of
``clk`` at SS.

F12
---

F12 (F12 record) is ``make signoff`` from a clean checkout of ae72cb1,
whose clock-tree stage hangs the late clock gates of port registers higher
up the tree; its sign-off step ran with the checkout at bb0d02b, which only
empties ``signoff/pending``. It gave SIGNOFF PASS, with the port-register
skew at 28.7 ps at SS, and every own check passed. Its route peaked at
32.65 GB, over the 32 GB bar, in the router's stubborn-tiles iteration.
Every figure of the README's table comes from F12's sign-off run or its
own checks, except the frame latencies, which ``make frame-latency`` and
the bench's ``solve`` run print, and the hand-off views, which are F11's.
F12's figures are now superseded by F14 ECO's.

F14
---

F14 (F14 record) is ``make signoff`` from a clean checkout of f2b24b7,
whose stages from the clock tree on estimate clock wires on M5, as
``flow/set_rc.tcl`` meant (``LAYER_PARASITICS_FILE``). Its tree is 36 ps
shorter at SS than F12's, with 1,806 fewer hold buffers, and its route
reached 0 violations after seven iterations with a peak of 23.80 GB by
``time``, under the 32 GB bar. Its sign-off failed one pin's slew at SS
(325.5 ps against 320), on a scan flip-flop's output that the ECO stage
could not swap to SLVT. 213e13b lets it, and ``make signoff`` in F14's
checkout moved to 213e13b re-ran the flow from the ECO stage on F14's
routed database (F14 ECO): SIGNOFF PASS, 28 checks, and every own check passed. Every figure of the README's table
comes from F14 ECO's sign-off run or its own checks, except the frame
latencies and the route's peak and overflow, which are F14's.

F15
---

F15 (F15 record) is ``make signoff`` from a clean checkout of 09c7c58,
which holds every change of F14 ECO. Every stage, the sign-off run and
the own checks ran at that one commit, and gave SIGNOFF PASS with every
own check passed. Its databases, netlist and parasitics are byte for byte
F14 ECO's, so the flow repeats its stages exactly at its pinned thread
counts, and its route peaked at 23.89 GB by ``time``. Every figure of the
README's table now comes from F15's sign-off run or its own checks, except
the frame latencies. F15's database is release 2.0's.

F16
---

F16 (F16 record) is ``make signoff`` from a clean clone of b1c4373, whose
RTL holds ``reg_ack``, ``sti_tready`` and ``flt_valid`` low while their
domain is in reset. It is the first build since F15 with a new netlist
(107,243 synthesized cells against 107,142). Its detailed route, run again
from its global-route database, left no violation after its eighth
iteration (6 h 19 min, peak 20,694,772 kB by ``time``), and its build
folder was lost before the ECO stage ran, so it has no sign-off figure.

F17
---

F17 (F17 record) is ``make signoff`` from a clean clone of 0a4db06, whose
RTL is b1c4373's. Its routed database is F16's file byte for byte, its
route took 2 h 31 min and peaked at 20,766,100 kB by ``time``, the ECO
stage found no slew miss, and it gave SIGNOFF PASS with every own check
passed. Every figure of the README's table comes from F17's sign-off run
or its own checks, except the frame latencies. Release 2.0 remains on
F15's database, which has the reset fault that b1c4373 mends.

Sign-off and hand-off
---------------------

``make signoff`` builds the design to GDS (``make finish``) and runs the
complete ``signoff run`` with ``--record``, the scan shift simulation through
every chain of the final netlist (``make scan-shift``, and ``make
scan-shift-broken`` must fail), the utilization and SLVT checks (``make
check-targets``) and the four-state check (``make xcheck``). Each runs to
its end, and the target fails if one of them fails. It takes hours and runs
outside CI.

``make release`` applies the command's release bars to the same build.
Under them every main figure must lie within 2% of ``runs/signoff.csv``,
and the command will not write the record in a release run, so the record
comes from ``make signoff`` first. ``make release`` then runs ``make
handoff``, which writes the views for the top level into
``build/handoff/`` from the final database and reads them back (``make
handoff-check``). The ALF estimator integration (Views) describes them.

Scripts run by hand
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Use
   * - ``scripts/ir_estimate.tcl``
     - A vectorless drop estimate at TT, not the sign-off ``ir`` check
   * - ``scripts/grid_trial.tcl``
     - A trial power grid from ``flow/trials/``, routed globally on a
       clock-tree database
   * - ``scripts/regrid.tcl``
     - The flow's grid put on a global-route database, as F6 was made
   * - ``scripts/layout_image.tcl``
     - Pictures of a database: ``density`` (cells with the placement
       density map), ``routing`` (signal and clock wires) or ``units``
       (cells coloured by unit, with the SRAMs and pin groups named, which
       needs ImageMagick)

Each script's header gives its command. The pictures in ``runs/`` are
``density`` and ``routing`` pictures of the final databases. For F9,
``runs/layout.png`` is the density picture (byte for byte the one of F7)
and ``runs/f9_routing.png`` shows the wires.

The unit tests run as ``make unit-fe`` (window former and array), ``make -f
mk/be1.mk unit-be1`` (flush and merge), ``make -f mk/be2.mk unit-be2``
(region walk, registers, CTU pass and output) and ``make -f mk/solver.mk
unit-solver``. ``make bench`` runs the top-level testbench in Verilator,
``make model-test`` the reference model's self-tests, and ``make cases``
checks the generated cases against their generator.

Known limits
------------

* The port-register skew of ``clk`` at SS is 45.0 ps against 45.45 ps
  (``u_flush/entry_data[0][4]``, 44.6 ps before the mean), hold at FF
  +2.2 ps, from ``u_window/beat[45]`` into ``u_window/g_slot[1].comp[1]``,
  and setup at SS +21.6 ps, from ``flt_ready`` into the filter stream's
  data word (F17 record). In F15 the skew was 26.7 ps and hold at FF
  +3.9 ps. Hold inside a block can be 4 to 6 ps worse in flat timing at a
  top than alone, so +2.2 ps may not hold in the chip.
* The detailed router's stubborn-tiles iteration holds up to 45 workers
  for each cluster of the violations left until its batch ends, so the
  route's peak follows how many violations reach it: 32.65 GB for F12's
  16 and 23.80 GB for F14's 12 in four places (F14 record), and 23.89 GB
  for F15's same 12 (F15 record), and 20.77 GB for F17, whose peak came in
  its 1st optimization iteration (F17 record). The flow does
  not bound that number, and every one of those violations lay at an M9
  strap's via-stack pad.
* The DRC deck ran on 94 of the die's 468 windows. The kit has no antenna
  rules (``antenna`` is not applicable) and no LVS deck, so ``lvs`` traces
  metal and vias to the cells' pins. Every figure that goes through an SRAM
  is an estimate, since their views are typical only.
* The flow's final report reads its SPEF once for both corners, while the
  ECO stage reads it for each corner. The timing of record is sign-off's.
* Up to F12, ``mk/flow.mk`` passed ``flow/set_rc.tcl`` as ``SET_RC_TCL``,
  which the installed flow never reads (its stages source
  ``LAYER_PARASITICS_FILE`` or the platform's ``setRC.tcl``), so F11's and
  F12's clock trees and their repair estimated clock wires at the
  platform's 51 ohm/um, and the clock-gate balance put a gated port
  register 12.9 ps after the mean where the M5 estimate gives 27.6 ps (F12
  record). The file is now passed as ``LAYER_PARASITICS_FILE``; on F12's
  placement that gave a tree 36 ps shorter at SS and 1,806 fewer hold
  buffers (trial T2, F14 record), and F14 is the first build with it.
* The clock tree needs 8,212 hold buffers (F5), most of them on shift paths
  where neighbouring flip-flops sit on different clock leaves.
* The SDC sets no slew limit on clock paths, so no own clock-slew check is
  needed. Clock-pin slew is judged by the sign-off ``clocks`` check.
* One mutant survives the top-level testbench. It holds bit 4 of the region
  walk's ``row_count`` (``alf_ctu_region``) at 0, and no legal picture
  reaches that bit: the last region row holds H - 3((H + 1) / 4) CTU rows,
  at most 10 at the largest legal height of 34 CTUs, and bit 4 needs 17.
* The testbench's 12 runs take 45.0 s in F17's sign-off run (F15: 63.0 s,
  on another machine), over the 40 s that keeps gate simulation and
  mutants short, because every decision pass is about 150,000 cycles.
* The ``reset_edge`` sweeps check a ``COMMIT`` that is acknowledged after
  a configuration reset at the ports only (``COMMIT`` shows it and goes
  idle), because it carries the reset picture of 60 x 34 CTUs, too long a
  frame for the bench. Both resets fall together in function mode only,
  at one phase of ``cfg_clk``, and with no ``sti_`` beat due. ``smp_ready``
  and ``sto_tvalid`` have no sweep of their own and are held to the
  bench-wide check from the reset edge on.
* The testbench runs at the rated clocks only, and two of its checks are
  wrong for a slower ``clk``, which the interface allows. Its
  ``wait_commit_idle`` fails on a ``COMMIT`` read of 0x2, which the
  interface allows for one cycle between two transfers and which its reads
  have not met at 909 ps. Its ``reset_commit`` test checks by default a
  core reset 14 ``clk`` cycles after the commit request (``+core_check``),
  a point chosen for 909 ps, which at 2.5 and 5 ns falls after the transfer
  has ended. A probe simulation of 9a881a3's RTL, with a copy of the
  testbench that is not kept in the repository, ran the testbench's 12 runs
  at 909 ps and at 1.5, 2.5 and 5 ns. 45 of the 48 passed, and
  ``registers`` at 5 ns and ``reset_commit`` at 2.5 and 5 ns failed for
  these two reasons. ``reset_commit`` passed at those periods with its
  check points scaled to the same time.
* The synthesized count of the frozen RTL rose from 108,202 (P3) to 110,309
  (F1, F3) without a traced cause. Since e4d07e8 it is 107,142.
* 44 input bits that the interface fixes (``smp_data[47:46]``, the bits of
  ``sti_tdata`` above each 34-bit block sum, ``reg_wdata[31:16]``) and the
  constant outputs ``sto_tdata[127:126]`` are listed under ``[[allow]]`` in
  ``signoff/alf_est.toml``, with their reasons from the interface
  specification. The structure check passed with them on F5's global-route
  database and in F9's sign-off.
