F4 and F5: detailed routing, and a synthesis that keeps register names
======================================================================

F4 took F3's clock-tree database (frozen RTL, flow of commit b04cdf3 up to
the clock tree) through global routing with the layer adjustments of
commit 8fdf762, and then into detailed routing with the same flow, in the
main build, on 12 threads. It was stopped with the work while still
iterating, so it has no routed database.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time (min)
     - Router memory after it (GB)
   * - 0
     - 40,664 (F3: 49,782)
     - 38
     - 39.8 (peak 42.2)
   * - 1
     - 7,403
     - 40
     - 41.2 (peak 45.8)
   * - 2
     - 6,451
     - 34
     - 40.6
   * - 3
     - 541
     - 31
     - 40.6
   * - 4
     - 165
     - 25
     - 40.0
   * - 5
     - 104
     - 20
     - 40.0
   * - 6
     - 65
     - 22
     - 40.0
   * - 7
     - 39
     - 24
     - 40.0
   * - 8
     - 35
     - 13
     - 40.0

From the fifth iteration on, each took 13 to 25 minutes with little
more than one thread busy (the seventh: 27 minutes of processor time in
24), since only the few regions with violations are routed again. The
router was still iterating when the work stopped (see the end of this
section). After the third iteration the violations lay on M3 (422) and on
M2, M4 and V3 (119), nearly all shorts and spacing::

  Viol/Layer          M1     M2     M3     V3     M4     V4     M5     M6
  CutSpcTbl            0      0      0      2      0      3      0      0
  EOL                  0      4      6      0      3      0      0      0
  Metal Spacing        0      7    136      0     10      0      2      2
  Recheck              1     14      8      0      0      0      0      0
  Short                0      7    258      0      6      0      1      0
  eolKeepOut           0     39     12      0     20      0      0      0

The router's report after the fifth iteration (``5_route_drc.rpt-5.rpt``,
104 violations) puts 71 of them on M3 between a signal net and VDD or VSS
(44 spacing, 25 shorts, one end of line), and 72 within 0.35 um of an M9
strap's centre line: they lie against the pads that the straps' via
stacks leave on M3 at every rail. The other 33 are scattered over M2 to
M5.

When the work stopped, the router was in its tenth iteration (iteration
9) with 35 violations left after the ninth, about 5 h after it started
(pin access included). It was stopped with the work, so F4 has no routed
database, fill, GDS or final report, and no sign-off run on a routed
design. The complete run therefore moves to F5, which carries the
synthesis below: the same flow, the same grid and layer adjustments, so
its detailed routing is expected to behave as F4's.

Memory
------

The router needs about 45 GB of the machine's 48 GB, as in F3. Two
things were tried:

- A first start of F4's detailed routing had glibc's malloc arenas capped
  at four (``MALLOC_ARENA_MAX=4``). Pin access then took 35.5 minutes and
  4 h 41 min of processor time, against 7.7 minutes and 1 h 27 min in F3,
  and its memory after pin access was the same (1.92 GB against 1.92 GB).
  It was stopped, and the cap was not committed.
- For the second start, a 16 GB swap file was added to the machine, so
  that the synthesis experiments and the clean checkout's early stages
  could run beside the router without the kernel ending it. Up to 3.8 GB
  of swap was in use, at 2 to 5 MB/s of paging. A machine without swap
  must run nothing else while the router runs.

Synthesis that keeps register names
-----------------------------------

The sign-off rtl check failed on F3's global-route database (the F3
record). Three syntheses of the frozen RTL, each checked with
``signoff run --only rtl`` on its synthesized netlist, found the cause:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Registers failed
     - RTL / netlist registers without partner
     - Result
   * - flow of 8fdf762 (F3, F4; on F3's global-route database)
     - 110,316
     - 1,966, and 12 SRAM address inputs
     - 277 / 282
     - fail
   * - register arrays mapped to flip-flops as read
     - 107,190
     - 1,315; 5 SRAM address inputs undecided
     - 24 / 12
     - fail, 632 s
   * - the same, with ``lb_read`` and ``read_valid[0]`` kept apart
       (commit e4d07e8)
     - 107,149
     - 0
     - none reported
     - pass, 7 of 7 items, 725 s

Yosys kept each unpacked array as a memory through its coarse passes,
which widened the words that one clock edge writes together: the group-sum
queue's five 46-bit words came out as ``queue[0][0..183]`` and
``queue[1][0..45]``. Mapped to flip-flops as soon as the RTL is read, each
word keeps its RTL name. The remaining 1,315 registers were the window
former's ``read_valid`` and the row streams' registers that it feeds:
``lb_read`` and ``read_valid[0]`` both take the line-buffer request
(``alf_window``, "Read the line buffer and tag the word with its stream"),
and synthesis merged them into one flip-flop named ``lb_read``. Kept apart,
the check passed::

  PASS  rtl          7 of 7 items passed, 725 s
        note: compared only with scan_en = 0, test_mode = 0
        note: not a full proof: 46 of 58525 compare points rest on 20000
              random cycles (u_solver.center[0], u_solver.center[1],
              u_solver.center[2] and 43 more)

F4's netlist comes from the synthesis before that commit, so its rtl check
fails as F3's did. Run F5 carries the new synthesis (below).

F5: clean checkout of commit e4d07e8
------------------------------------

F5 is a clean clone of commit e4d07e8, built with ``make grt`` while F4's
router ran (at the lowest priority, so that it took only idle cores). Its
synthesized netlist equals the one that passed the rtl check above, but for
the source paths in its attributes. Its detailed routing, which needs the
machine's whole memory, was left for the next run of ``make signoff`` in
the same checkout.

.. list-table::
   :header-rows: 1

   * - Figure (flow estimate unless named)
     - F5
   * - Utilization, placed (``check_targets.tcl``)
     - 53.67% (22,628 of 42,160 um2)
   * - Scan chains
     - 15 of 1,258 to 1,261 flip-flops, one of 172 (19,059)
   * - Setup WNS at SS after the tree and repair
     - -13.38 ps (551 endpoints failed before repair)
   * - Hold worst after the tree
     - +5.25 ps, 8,212 hold buffers
   * - Global route
     - no overflow after 5 extra iterations, 864,454 um
   * - Setup WNS / TNS after global routing and repair
     - +1.19 ps / 0
   * - Hold worst after global routing
     - +14.71 ps
   * - Instances after global routing
     - 121,734 (159 setup and 506 hold buffers added there)
   * - SLVT share after global routing (``check_targets.tcl``)
     - 0.62% (727 of 116,483 cells)

``make check-place ci-early`` passed in the F5 checkout (floorplan and
placement checks, and the early sign-off: placement, exceptions,
constrained and sdc; the lock is not compared in such a copy). ``signoff run --only structure,crossings,equiv,rtl``
on a copy of the configuration that names F5's 5_1_grt.odb as the final
database::

  PASS  structure    7 of 7 items passed, 51 s
  PASS  equiv        6 of 6 items passed, 80 s
  PASS  crossings    7 of 7 items passed, 108 s
  PASS  rtl          7 of 7 items passed, 620 s
        note: not a full proof: 46 of 58519 compare points rest on 20000
              random cycles (u_solver.center[0], u_solver.center[1],
              u_solver.center[2] and 43 more)

F5's setup margin after global routing (+1.2 ps) is thinner than F4's
(+9.3 ps on the older netlist); its repair after the tree left -13.4 ps,
against +8.9 ps in F3. The cause was not traced.

A power grid with M5 and M6 straps
----------------------------------

F3's and F4's violations lie mostly on M3, where each M9 strap's via
stacks down to the M2 rails leave a 0.5 um pad at every rail that it
crosses. A scratch run rebuilt the grid on F4's clock-tree database with
the platform's M5 and M6 straps (0.12 um at 5.4 um, and 0.288 um at
5.4 um) between the rails and the same M9 straps, and routed it globally
with the same adjustments (``pin_access``, then ``global_route``, four
threads):

.. list-table::
   :header-rows: 1

   * - Grid
     - M3 resource
     - M3 usage
     - M6 resource
     - Extra iterations
     - Wirelength (um)
   * - M9 straps stacked to the rails (F4)
     - 777,707
     - 43.5%
     - 906,306
     - 4
     - 861,551
   * - M5 and M6 straps under the M9 straps
     - 850,816
     - 39.5%
     - 840,867
     - 3
     - 855,086

Both ended with no overflow. The trial grid is in
``flow/trials/pdn_m5_m6.tcl`` and the run in ``scripts/grid_trial.tcl``;
the figures above are from that script on F4's clock-tree database (its
first run, in a scratch folder with the same commands, gave the same
figures).

Static drop estimate
--------------------

The sign-off ir check has not run, since there is no final database yet.
``scripts/ir_estimate.tcl`` gives an own estimate: vectorless power at TT
with an input activity of 0.1, the SRAMs at their locked powers, the grid
fed over its M9 straps (the block's supply pins), placement parasitics.
It is not the sign-off figure, which takes its power from the workload.

.. list-table::
   :header-rows: 1

   * - Database
     - Grid
     - Power (W)
     - VDD worst drop
     - VSS worst drop
   * - F4 clock tree
     - flow (M9 straps stacked to the rails)
     - 0.27
     - 4.22%
     - 4.64%
   * - F4 clock tree
     - trial (M5 and M6 straps under M9)
     - 0.27
     - 4.19%
     - 4.52%
   * - F5 global route
     - flow
     - 0.26
     - 5.67% (39.7 mV)
     - 6.62% (46.3 mV)

Both grids are over the 3% limit at this power, and the trial grid barely
lowers the worst drop. The average drop is about 1.7 mV (0.25%): the worst
lies in a hot spot over the solver's 48 x 48 multiplier (``u_solver/u_mult``
cells around x = 219 um, y = 66 um in F5), which a vectorless activity of
0.1 drives on every cycle. In the workload the multiplier works only while
the solver runs. Whether the grid meets the limit is decided by the
sign-off ir check at the workload's power; if it does not, the answer is
more metal over the multiplier, not the trial grid.
