# alf_est

`alf_est` is the region-merge adaptive loop filter estimator of an AVS2/AVS3
encoder pipe. It takes each CTU's reconstructed and original samples, forms
the 54 Wiener correlation terms of the symmetric 9-tap filter on 18
multiply-accumulate lanes, adds them into 16 luma and 2 chroma region
records, and after the frame merges adjacent luma regions by dynamic
programming, solves one filter a group in 48-bit fixed point, and decides
the per-CTU on/off flags. It is one flat block on ASAP7 at 1.1 GHz with 7
SRAM macros.

![routed layout of F6: placement density with the SRAMs](runs/layout.png)

Wires of the same database: `runs/f6_routing.png`.

The specification is in `doc/plan.rst` (function, arithmetic, units,
memories, frame timeline, clocks and test) and `doc/interface.rst` (ports,
beats, registers, resets, frame timing). The plan's review findings and
the runs that cover them are in `doc/design_review.rst`. Run records are in
`runs/`.

## Status

The design is **not signed off**. Run F6 is the first to reach a routed
database with no router violation, fill, GDS and a complete `signoff
run` in both modes at SS, TT and FF (`runs/f6_routed_pass.rst`). Its
verdict was SIGNOFF FAIL with three failed checks, `slack`, `electrical`
and `sdc`. Commit 4f094b4 mends the constraints behind `slack` and `sdc`,
and the timing group, run again on the same database, leaves only the
slew misses of `electrical`, which stand in `signoff/pending`. The RTL is
frozen (see the plan's RTL freeze section) and the pin order is frozen in
`doc/pin_order.rst`.

- Slew (`runs/f7_clean_pass.rst`): commit 29b6cd5's ECO stage, run on
  F6's routed database, cleared the two `u_flush` nets at SS and TT by a
  threshold-voltage swap of their drivers; the timing group then failed
  only on 19 pins of `u_out/net8302` at FF (341.8 ps), whose slew is made
  on the wire. Commit 3ad158f gives the repair after global routing a
  slew margin of 10%, which sees such a net (337 ps estimated for F6's).
- Run F7, `make signoff` from a clean checkout (79d76a7, moved to
  3ad158f before global routing and to becb0d8 before the fill cells, each
  move changing only files that the later stages read first), was in
  detailed routing when these figures were written.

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
  figures of F6's complete run, with the timing group's renewed by its run
  on 4f094b4's constraints. `signoff/pending` lists what still fails.

The figures below come from F6 (flow of 2af302d on F5's database,
sign-off of 2af302d for every check but the timing group, which is of
4f094b4) unless the row says otherwise; the testbench figures are those of
the same complete run, on the frozen RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, 4 CTUs at 18 lanes | 73,728 cycles for 24,576 samples (54/18 cycles a sample) | 73,728 cycles, shortfall 0 | F6 sign-off `bench` |
| Longest solve over a pass | 1,500 cycles, at least 16 solves | 1,060 cycles over 152 solves | F6 sign-off `bench` |
| Frame latency (4 x 4 CTUs) | 400,000 cycles | 151,136 cycles | bench `solve` (5766fc6) |
| Testbench and gate simulation | every run passes | 16 of 16 bench items, 24 of 24 gatesim items | F6 sign-off |
| Line and branch coverage | 90% | 98.9% lines, 97.7% branches | F6 sign-off `coverage` |
| Mutants | 85%, 70% in control | 29 of 30 (96.7%), 20 of 20 | F6 sign-off `mutants` |
| Setup at SS, 909 ps | 0 ps | +3.3 ps (function mode); +142.2 at TT, +185.9 at FF; shift mode +653.5 at SS | F6 sign-off `slack` |
| Hold at SS, TT, FF | 0 ps | +15.0, +8.7, +5.6 ps, the same in both modes (4f094b4's constraints; -292.2 ps in the shift mode before them) | F6 sign-off `slack` |
| Max slew | 320 ps | 5 pins over at SS (331.2 ps), 8 at TT, 20 at FF (344.0 ps); pending | F6 sign-off `electrical` |
| Clock-pin slew at TT | 60 ps | 44.9 ps | F6 sign-off `clocks` |
| Port-register skew at SS | 45.45 ps (5% of the period) | 39.8 ps | F6 sign-off `clocks` |
| Global-route overflow | 0 | 0 after 4 extra iterations | F6 |
| Detailed-route violations | 0 | 0 after the seventh iteration; DRC deck 0 in the 258 rules judged (94 of 468 windows) | F6, sign-off `routing`, `drc` |
| LVS | clean | 0 shorts, 0 opens, 494 ports labelled | F6 sign-off `lvs` |
| Static IR drop | 3% per rail | 2.79% VDD (19.6 mV), 2.75% VSS (19.2 mV), M9 straps of 0.5 um at 8 um, two-cut stacks | F6 sign-off `ir` |
| Power at TT on the workload | | 87.38 mW (SRAMs 45.0 mW) | F6 sign-off `power` |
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
routes clean and meets the drop limit, and one complete `signoff run` in
both modes on a routed GDS (F6).

Open:

- **Slew** (`signoff/pending`, `electrical`): on F6's routed database
  25 pins on three nets were over the 320 ps limit, 5 at SS (worst
  331.2 ps), 8 at TT and 20 at FF (344.0 ps). The ECO stage of 29b6cd5
  swaps the drivers of the two `u_flush` nets (`INVx1_ASAP7_75t_R` on long
  wires) to LVT, which takes them to 271 ps; 19 pins of `u_out/net8302`,
  a `BUFx10_ASAP7_75t_L` with 53 loads behind `flt_ready`, stay at FF
  (341.8 ps), made on the wire. Such a net needs rebuffering before
  detailed routing (commit 3ad158f); a rebuffering trial on the routed
  database started a detailed route of the whole die and was stopped.
  The flow's final report still reads its SPEF once for both corners and
  misses the FF slews; the ECO stage reads it for each corner.
- **`make signoff` from a clean checkout** (F7) was in detailed routing
  when these figures were written; see `runs/f7_clean_pass.rst`. A clean
  build to GDS takes about 1 h 20 min to global routing and 2 h 40 min of
  detailed routing on this machine.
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
