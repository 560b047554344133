# alf_est

`alf_est` is the region-merge adaptive loop filter estimator of an AVS2/AVS3
encoder pipe. It takes each CTU's reconstructed and original samples, forms
the 54 Wiener correlation terms of the symmetric 9-tap filter on 18
multiply-accumulate lanes, adds them into 16 luma and 2 chroma region
records, and after the frame merges adjacent luma regions by dynamic
programming, solves one filter a group in 48-bit fixed point, and decides
the per-CTU on/off flags. It is one flat block on ASAP7 at 1.1 GHz with 7
SRAM macros.

![routed layout of F9: placement density with the SRAMs](runs/layout.png)

Wires of the same database: `runs/f9_routing.png`.

The specification is in `doc/plan.rst` (function, arithmetic, units,
memories, frame timeline, clocks and test) and `doc/interface.rst` (ports,
beats, registers, resets, frame timing). The plan's review findings and
the runs that cover them are in `doc/design_review.rst`. Run records are in
`runs/`.

## Status

The design is **signed off** at commit 724ffff. Run F9, `make signoff`
from a clean checkout of that commit (`runs/f9_clean_pass.rst`), built the
design to GDS in 2 h 42 min with no global-route overflow and no router
violation, and its complete `signoff run` (both modes, SS, TT and FF) gave

```
SIGNOFF PASS alf_est: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

The own checks of `make signoff` passed on F9's files: the scan shift
through all 16 chains of the final netlist, utilization and SLVT share,
and the four-state check. `signoff/pending` is empty. `runs/signoff.csv`
holds the 19 figures that `--record` wrote, the same for F9 as for F7.
Commits after 724ffff change records, the README and the `make handoff`
target only, and none of them is read by the flow or by sign-off.

F9 repeats F7 (`runs/f7_clean_pass.rst`) stage for stage. F7's sign-off
failed `routing`, `drc` and `lvs` because the flow's ECO stage extracted
the wires in its own session, which rewrote the router's patch rectangles
in the database. Since a8fe84f the extraction runs in a process of its
own, and F9 is the first complete build with that stage. The RTL is frozen
(see the plan's RTL freeze section) and the pin order is frozen in
`doc/pin_order.rst`.

Every figure below comes from F9's sign-off run (`report.json`, the items
quoted in `runs/f9_clean_pass.rst`) or its own checks, except the frame
latency, which the bench's `solve` run prints.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, 4 CTUs at 18 lanes | 73,728 cycles for 24,576 samples (54/18 cycles a sample) | 73,728 cycles, shortfall 0 | F9 sign-off `bench` |
| Longest solve over a pass | 1,500 cycles, at least 16 solves | 1,060 cycles over 152 solves | F9 sign-off `bench` |
| Frame latency (4 x 4 CTUs) | 400,000 cycles | 151,136 cycles | bench `solve` (5766fc6) |
| Testbench and gate simulation | every run passes | 16 of 16 bench items, 24 of 24 gatesim items | F9 sign-off |
| Line and branch coverage | 90% | 98.9% lines, 97.7% branches | F9 sign-off `coverage` |
| Mutants | 85%, 70% in control | 29 of 30 (96.7%), 20 of 20 | F9 sign-off `mutants` |
| Setup at SS, 909 ps | 0 ps | +12.2 ps (function mode); +155.7 at TT, +207.9 at FF; shift mode +652.2 at SS | F9 sign-off `slack` |
| Hold at SS, TT, FF | 0 ps | +12.7, +11.0, +4.5 ps, the same in both modes | F9 sign-off `slack` |
| Max slew | 320 ps | no pin over at any corner; worst 309.5 ps at SS | F9 sign-off `electrical` |
| Clock-pin slew at TT | 60 ps | 47.4 ps | F9 sign-off `clocks` |
| Port-register skew at SS | 45.45 ps (5% of the period) | 41.9 ps (28.6 at TT, 25.4 at FF) | F9 sign-off `clocks` |
| Global-route overflow | 0 | 0 after 2 extra iterations | F9 |
| Detailed-route violations | 0 | 0 after the eighth iteration; 0 by sign-off's checker; the deck clean in its 94 of 468 windows | F9, sign-off `routing`, `drc` |
| LVS | clean | passed (7 of 7; metal and vias traced to the cells' pins, the kit has no LVS deck) | F9 sign-off `lvs` |
| Static IR drop | 3% per rail | 2.91% VSS, 2.82% VDD, M9 straps of 0.5 um at 8 um, fed at the 32 M9 pin shapes of each rail | F9 sign-off `ir` |
| Power at TT on the workload | | 87.40 mW, 45.0 mW of it in the SRAMs (estimate: typical-only SRAM views) | F9 sign-off `power` |
| Scan chains | 16, chain 15 on `cfg_clk` | 15 of 1,258 to 1,261 flip-flops, one of 172; shift simulation on the final netlist: every chain passed | F9 `make scan-shift` |
| Standard cells | about 50,000 (estimate) | 107,142 synthesized (98,789 without buffers and ties), 116,163 placed | F9 sign-off `size`, `placement` |
| SLVT share of cells | 28% | 0.60% (696 of 116,163 cells) on the routed design | F9 `make check-targets` |
| Utilization | 54% | 53.67% placed; 57.30% of the core after routing, SRAMs included | F9 `make check-targets`, sign-off `placement` |
| Die | 1.5:1, long side south | 256.77 x 171.18 um | F9 sign-off `placement` |
| Sign-off `rtl` | pass | 7 of 7 items on the routed netlist | F9 |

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
both modes, the frozen pin order, synthesis, the flow to GDS with scan
chains stitched, the clock tree, setup, hold and slew repaired, a power
grid that routes clean and meets the drop limit, and `make signoff` from a
clean checkout with SIGNOFF PASS and every own check passing (F9).

Open:

- **Hand-off**: `make handoff` writes the views (tried on F9's database
  only, not read back by another tool), and they have not been handed to
  the top level. The SRAMs have no layout (fakeram and fakeregfile
  macros), so the GDS holds their LEF outlines only.
- **Margins**: setup at SS is +12.2 ps, on a path from the decision
  pass's region walk into the output word's select (F9 record), and hold at
  FF +4.5 ps. Detailed routing peaks at 47.5 GB on this 48 GB machine.
- **Sign-off coverage**: the deck ran on 94 of the die's 468 windows,
  the kit has no antenna rules (`antenna` not applicable) and no LVS deck
  (`lvs` traces metal and vias to the cells' pins), and every figure that
  goes through an SRAM is an estimate, since their views are typical only.
- The flow's final report reads its SPEF once for both corners (the ECO
  stage reads it for each corner); the timing of record is sign-off's.
- The threshold-voltage swap of the ECO stage has been exercised only on
  F6's database (F7 record); F7 and F9 had no slew miss for it to mend.
- The clock tree needs 8,212 hold buffers (F5), most of them on
  shift paths where neighbouring flip-flops sit on different clock leaves.
- The SDC sets no slew limit on clock paths, so no own clock-slew check is
  needed; clock-pin slew is judged by the sign-off `clocks` check.
- One mutant survives the top-level testbench. It holds bit 4 of the
  region walk's `row_count` (`alf_ctu_region`) at 0, and no legal picture
  reaches that bit: the last region row holds H - 3((H + 1) / 4) CTU rows,
  at most 10 at the largest legal height of 34 CTUs, and bit 4 needs 17.
- The testbench's 12 runs take 64 s in F9's sign-off run (102 s on F7's
  machine), over the 40 s that keeps gate simulation and mutants short,
  because every decision pass is about 150,000 cycles.
- The design is about twice its cell estimate (see above), and the
  synthesized count of the frozen RTL rose from 108,202 (P3) to 110,309
  (F1, F3) without a traced cause; since e4d07e8 it is 107,142.

Input bits that the interface fixes (44 unread input bits: `smp_data[47:46]`,
the bits of `sti_tdata` above each 34-bit block sum, `reg_wdata[31:16]`;
and the constant outputs `sto_tdata[127:126]`) are listed under
`[[allow]]` in `signoff/alf_est.toml` with their reasons from the interface
specification; the structure check passed with them on F5's global-route
database.
