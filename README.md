# alf_est

`alf_est` is the region-merge adaptive loop filter estimator of an AVS2/AVS3
encoder pipe. It takes each CTU's reconstructed and original samples, forms
the 54 Wiener correlation terms of the symmetric 9-tap filter on 18
multiply-accumulate lanes, adds them into 16 luma and 2 chroma region
records, and after the frame merges adjacent luma regions by dynamic
programming, solves one filter a group in 48-bit fixed point, and decides
the per-CTU on/off flags. It is one flat block on ASAP7 at 1.1 GHz with 7
SRAM macros.

![routed layout of F7: placement density with the SRAMs](runs/layout.png)

Wires of the same database: `runs/f7_routing.png` (F6's: `runs/f6_routing.png`).

The specification is in `doc/plan.rst` (function, arithmetic, units,
memories, frame timeline, clocks and test) and `doc/interface.rst` (ports,
beats, registers, resets, frame timing). The plan's review findings and
the runs that cover them are in `doc/design_review.rst`. Run records are in
`runs/`.

## Status

The design is **not signed off**. Run F7 is the first `make signoff`
from a clean checkout (`runs/f7_clean_pass.rst`): a clone of 79d76a7,
moved to 3ad158f before global routing and to becb0d8 before the fill
cells, each move changing only files that the later stages read first. It
built the design to GDS with no global-route overflow and no router
violation, and its complete `signoff run` (both modes, SS, TT and FF) gave
SIGNOFF FAIL with four failed checks (24 passed):

- `routing`, `drc` and `lvs`: the final database and the GDS lack the
  router's patches. The router's checker finds 38,753 violations in the
  final database (27,082 of them M2 minimum area) where detailed routing
  ended with 0; the GDS lacks 16 M2 shapes of the database, and the deck
  finds 30,901 V1 enclosure and 1,698 corner-spacing markers in its 94 of
  468 windows. The cause is the flow's ECO stage of 29b6cd5: its
  extraction, run in the stage's own session, rewrote the router's 206,172
  patch rectangles into short path segments in the database itself, which
  the GDS, streamed from the DEF, also draws short. Commit a8fe84f runs that
  extraction in a process of its own. F7's routed database through the
  corrected stage, finished to GDS (flow variant `eco7`), passed
  `routing`, `drc` and `lvs` in `--only` runs of sign-off (record in
  `runs/f7_clean_pass.rst`), so their pending rows are removed; run F8
  repeats the whole build from a clean checkout.
- `electrical`: only because `signoff/pending` still held the slew row,
  under which nothing failed any more: F7 has no slew miss at any corner.
  The row is removed.

Every other check passed, among them `slack` (36 of 36: setup +12.2 ps
at SS, hold +4.5 ps), `clocks`,
`sdc`, `ir`, `power`, `rtl`, `equiv`, `gatesim`, `coverage`, `mutants`
and `lock`. The RTL is frozen (see the plan's RTL freeze section) and the
pin order is frozen in `doc/pin_order.rst`.

Earlier: run F6 (`runs/f6_routed_pass.rst`) was the first routed pass with
a complete sign-off run; F6's slew misses led to the slew margin of the
repair after global routing (3ad158f) and the threshold-voltage swap of
the ECO stage (29b6cd5), whose trial on F6's database is in the F7 record.

- F6 took F5's global-route database (a clean checkout of e4d07e8), put
  the grid of commit 59ac270 on it with `scripts/regrid.tcl` (via stacks
  of at most two cuts under the M9 straps, which free M3 there), routed it
  globally again and in detail with the flow of 2af302d, and finished it.
  Detailed routing reached 0 violations in its seventh iteration
  (28,187 after the first), in 2 h 39 min on 12 threads, with a peak of
  about 47.5 GB.
- The complete run (`signoff run signoff/alf_est.toml -j 12 --record` in
  the F6 checkout, 2,353 s) passed 24 checks, among them `drc`, `lvs`,
  `routing`, `ir`, `power`, `clocks`, `rtl`, `equiv`, `gatesim`,
  `coverage` and `mutants`. `lock` was not applicable in that checkout,
  which has no locked files beside it; it passes in this one.
- `runs/signoff.csv` is written by `signoff run --record`: it holds the
  figures of F7's complete run (commit becb0d8's files in the F7
  checkout). `signoff/pending` lists what still fails.

The figures below come from F7's complete sign-off run (`runs/f7_clean_pass.rst`,
`runs/signoff.csv`) where the row names F7, from the `--only` runs on
F7's routed wires through the corrected ECO stage where it names eco7, and
from F6 (flow of 2af302d
on F5's database, sign-off of 2af302d for every check but the timing
group, which is of 4f094b4) where it names F6; the testbench figures are
those of the complete runs, on the frozen RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, 4 CTUs at 18 lanes | 73,728 cycles for 24,576 samples (54/18 cycles a sample) | 73,728 cycles, shortfall 0 | F6 sign-off `bench` |
| Longest solve over a pass | 1,500 cycles, at least 16 solves | 1,060 cycles over 152 solves | F6 sign-off `bench` |
| Frame latency (4 x 4 CTUs) | 400,000 cycles | 151,136 cycles | bench `solve` (5766fc6) |
| Testbench and gate simulation | every run passes | 16 of 16 bench items, 24 of 24 gatesim items | F6 sign-off |
| Line and branch coverage | 90% | 98.9% lines, 97.7% branches | F6 sign-off `coverage` |
| Mutants | 85%, 70% in control | 29 of 30 (96.7%), 20 of 20 | F6 sign-off `mutants` |
| Setup at SS, 909 ps | 0 ps | +12.2 ps (function mode); +155.7 at TT, +207.9 at FF; shift mode +652.2 at SS (F6: +3.3) | F7 sign-off `slack` |
| Hold at SS, TT, FF | 0 ps | +12.7, +11.0, +4.5 ps, the same in both modes (F6: +15.0, +8.7, +5.6) | F7 sign-off `slack` |
| Max slew | 320 ps | no pin over at SS, TT or FF (F6: 5 at SS, 8 at TT, 20 at FF, worst 344.0 ps) | F7 sign-off `electrical` |
| Clock-pin slew at TT | 60 ps | 47.4 ps | F7 sign-off `clocks` |
| Port-register skew at SS | 45.45 ps (5% of the period) | 41.9 ps (28.6 at TT, 25.4 at FF) | F7 sign-off `clocks` |
| Global-route overflow | 0 | 0 after 2 extra iterations | F7 |
| Detailed-route violations | 0 | 0 after the stubborn-tiles iteration (the eighth); the final database then had 38,753 by sign-off's checker and the deck 4 failed rules, from the ECO stage's extraction; the same wires through the corrected stage: `routing` and `drc` passed (F6: 0 and 0) | F7, sign-off `routing`, `drc`; eco7 `--only` runs |
| LVS | clean | failed: 16 M2 shapes of the database missing from the GDS, same cause; the same wires through the corrected stage: passed (F6 clean) | F7 sign-off `lvs`; eco7 `--only` run |
| Static IR drop | 3% per rail | 2.91% on the worse rail, M9 straps of 0.5 um at 8 um, two-cut stacks (F6: 2.79% VDD, 2.75% VSS) | F7 sign-off `ir` |
| Power at TT on the workload | | 87.40 mW (F6: 87.38 mW, SRAMs 45.0 mW) | F7 sign-off `power` |
| Scan chains | 16, chain 15 on `cfg_clk` | 15 of 1,258 to 1,261 flip-flops, one of 172; shift simulation on the routed netlist: every chain passed (`make scan-shift`) | F6 |
| Standard cells | about 50,000 (estimate); sign-off allows 150,000 | 107,142 synthesized (98,789 without buffers and ties), 116,483 placed | F6 sign-off `size`, `placement` |
| SLVT share of cells | 28% | 0.62% (727 of 116,483 cells) on the routed design | F6 `check_targets.tcl` |
| Utilization | 54% | 53.67% placed (`check_targets.tcl`, F5's placement); 57.36% of the core after routing, SRAMs included | F5, F6 sign-off `placement` |
| Die | 1.5:1, long side south | 256.77 x 171.18 um | F6 sign-off `placement` |
| Sign-off `rtl` | pass | passed on F6's routed netlist (7 of 7 items) | F6 |

The lane count is 18, the low end of the accepted range, because the first
synthesis at 27 lanes gave 137,000 cells. The block is still about twice
the estimate of 50,000 cells, mostly in the solver (26,000 cells, of which
the 48 x 48 multiplier is about 12,000), the correlation array (32,000) and
the window former (13,000). The sign-off size check allows 150,000
synthesized cells.

## Tools

The project needs the `signoff` command of this machine, which is the
project's sign-off, and the installed OpenROAD-flow-scripts, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3
with pytest. `.ci/install` checks for them and installs what comes from a
package registry.

## Test command

```
make ci
```

It runs the reference model's self-tests, checks that the generated cases
match their generator, runs the four-state check, runs `signoff run
--only lock,design,bench,coverage,mutants`, takes the design through global
placement with the placement and floorplan checks, and runs the early
sign-off on the placed database.

`make signoff` builds the design to GDS (`make finish`), runs the complete
`signoff run` with `--record`, the scan shift simulation through every
chain of the final netlist (`make scan-shift`; `make scan-shift-broken`
must fail), the utilization and SLVT checks (`make check-targets`) and the
four-state check. It takes hours and runs outside CI.

`make handoff` writes the views for the top level into `build/handoff/`
from the final database: the GDS, the netlist, the SPEF (the final
report's extraction, one set of RC rules for both corners), an abstract LEF,
the constraints of each mode with the port budgets resolved against this
layout's clock arrivals, and a function-mode timing view for SS and for FF
(`write_timing_model`, one session a corner, inputs without a driving
cell). The timing views include paths through the SRAMs, whose Liberty is
typical only, so those arcs are estimates.

Other targets: `make bench` (the testbench in Verilator), `make synth`,
`make floorplan`, `make place`, `make cts`, `make grt`, `make route`,
`make pin-order`, `make unit-fe`, `make -f mk/be1.mk
unit-be1`, `make -f mk/be2.mk unit-be2`, `make -f mk/solver.mk
unit-solver`, `make model-test`, `make cases`. Scripts run by hand as
their headers say: `scripts/ir_estimate.tcl` (a vectorless drop estimate,
not the sign-off `ir` check), `scripts/grid_trial.tcl` (a trial power
grid, routed globally), `scripts/regrid.tcl` (the flow's grid put on a
global-route database, as F6 was made) and `scripts/layout_image.tcl` (the
pictures in `runs/`).

The flow's ECO stage (`flow/route_eco.tcl`, run before the fill cells)
works on the routed database. It extracts the wires with the kit's rules,
reads the SPEF for each corner on its own, and swaps the driver of each net
over the slew limit to the next faster threshold voltage of the same cell
(same layout and pins, so no wire changes), where that lowers the net's
slew and keeps the driver's hold slack. Nets of the detailed router's last
violations and antenna misses, if any, are listed (FLW-0747) and left for
sign-off; routing them again (`ROUTE_ECO_REROUTE=1`) takes a detailed route
of the whole die. The repair after global routing works to
a slew margin of 10% (`flow/pre_global_route.tcl`), since a slew made on
the wire can be mended only before detailed routing: on this design a
detailed route after an ECO routes the whole die again (F6 ECO trial,
`runs/f7_clean_pass.rst`).

## Open items

Closed: the specification, reference model and generated cases, the RTL
of every unit (frozen), the testbench and four-state check, constraints for
both modes, the frozen pin order, a synthesis whose netlist the sign-off
`rtl` check pairs with the RTL, the flow to GDS with scan chains stitched,
the scan enable buffered, setup and hold repaired, a power grid that
routes clean and meets the drop limit, complete `signoff run`s in both
modes on routed GDS (F6, and F7 from a clean checkout), and the slew
limit at every corner (F7).

Open:

- **Lost router patches** (F7's `routing`, `drc` and `lvs`): caused by
  the ECO stage's in-session extraction (see Status) and fixed in a8fe84f;
  F7's routed wires through the corrected stage passed the three checks in
  `--only` runs. A complete sign-off run on a database built through the
  corrected stage is F8's, not yet recorded.
- **Slew**: F7 has no slew miss at any corner in sign-off. F6's misses
  were of two kinds: two `u_flush` nets driven by an `INVx1_ASAP7_75t_R`
  over wires that detailed routing lengthened (175 ps estimated at global
  route, 331 ps routed), which the ECO stage's threshold-voltage swap
  clears, and `u_out/net8302`, a `BUFx10_ASAP7_75t_L` with 53 loads whose
  slew is made on the wire, which needs the repair before detailed routing
  (3ad158f). A rebuffering trial on the routed database started a
  detailed route of the whole die and was stopped. The flow's final report
  still reads its SPEF once for both corners; the ECO stage reads it for
  each corner.
- **`make signoff` from a clean checkout** ran once (F7), with the two
  checkout moves described under Status; a run from one commit throughout
  has not been made. A clean build to GDS takes about 1 h 15 min to global
  routing, 3 h of detailed routing and 35 min of fill, ECO stage and
  reports on this machine, and the sign-off run about 45 min.
- **Margins**: setup at SS is +3.3 ps and hold at FF +5.6 ps at sign-off;
  the worst setup path runs through the solver's rounding and accumulate
  logic (F6 record). Detailed routing peaks at about 47.5 GB on this
  48 GB machine, with a 16 GB swap file.
- the clock tree needs 8,212 hold buffers (F5), most of them on shift
  paths where neighbouring flip-flops sit on different clock leaves;
- the SDC sets no slew limit on clock paths, so no own clock-slew check
  is needed; clock-pin slew is judged by the sign-off `clocks` check;
- one mutant survives the top-level testbench. It holds bit 4 of the
  region walk's `row_count` (`alf_ctu_region`) at 0, and no legal picture
  reaches that bit: the last region row holds H - 3((H + 1) / 4) CTU rows,
  at most 10 at the largest legal height of 34 CTUs, and bit 4 needs 17;
- the testbench's 12 runs take 81 s in F6's sign-off run, over the 40 s
  that keeps gate simulation and mutants short, because every decision
  pass is about 150,000 cycles;
- the design is about twice its cell estimate (see above);
- the synthesized count of the frozen RTL rose from 108,202 (P3) to
  110,309 (F1, F3) without a traced cause; since e4d07e8 it is 107,142
  cells by the sign-off size check (F6).

Input bits that the interface fixes (44 unread input bits: `smp_data[47:46]`,
the bits of `sti_tdata` above each 34-bit block sum, `reg_wdata[31:16]`;
and the constant outputs `sto_tdata[127:126]`) are listed under
`[[allow]]` in `signoff/alf_est.toml` with their reasons from the interface
specification; the structure check passed with them on F5's global-route
database.
