# alf_est

`alf_est` is the region-merge adaptive loop filter estimator of an AVS2/AVS3
encoder pipe. It takes each CTU's reconstructed and original samples, forms
the 54 Wiener correlation terms of the symmetric 9-tap filter on 18
multiply-accumulate lanes, adds them into 16 luma and 2 chroma region
records, and after the frame merges adjacent luma regions by dynamic
programming, solves one filter a group in 48-bit fixed point, and decides
the per-CTU on/off flags. It is one flat block on ASAP7 at 1.1 GHz with 7
SRAM macros, and the chip carries two of them, one on each pipe.

![routed layout of F11, cells coloured by unit, with the SRAMs and pin groups labelled](runs/f11_units.png)

## Status

**Release 1.0** is commit d2c7711 (`doc/release.rst`), built by run F11
(`runs/f11_release.rst`). The design is **not signed off**:
F11's `signoff run` passed 27 checks and failed one item, the port-register
skew of `clk` at SS, which stands in `signoff/pending`:

```
SIGNOFF FAIL alf_est (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
  fail port_skew/func/SS/clk: 0.059398 ns (at most 0.04545), u_window/beat[42]$_DFF_P_/CLK at 0.4246, mean 0.3652; 55 of 782 port registers over
```

The release run (`signoff run --release` on the same database, with the
row pending) marked the item open, and under the release bars an open item
fails: it gave `SIGNOFF FAIL alf_est (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults` (the record check passed, 21 of 21 figures within 2%). F9 (commit 724ffff) was
signed off under the SRAM derate of 10%; under the kit's corner spread its
database misses hold at ten SRAM input groups by up to 18.5 ps, so F11 is
the best routed database. F11 was `make signoff` from a clean checkout of
0b36c57; later commits change records, documents, `signoff/pending`,
`runs/signoff.csv` and the `make signoff` and `make release` targets,
none of which the flow reads. The RTL and the pin order are frozen.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, 4 CTUs at 18 lanes | 73,728 cycles for 24,576 samples (54/18 cycles a sample) | 73,728 cycles, shortfall 0 | F11 sign-off `bench` |
| Longest solve over a pass | 1,500 cycles, at least 16 solves | 1,060 cycles over 152 solves | F11 sign-off `bench` |
| Frame latency, 4096 x 2176 (64 x 34 CTUs), slowest DMA | 400,000 cycles | 296,622 cycles, 141 solves, longest 1,060 | `make frame-latency` (210e17f) |
| Frame latency, 4 x 4 CTUs | 400,000 cycles | 151,136 cycles | bench `solve` (5766fc6) |
| Testbench and gate simulation | every run passes | 16 of 16 bench items, 24 of 24 gatesim items | F11 sign-off |
| Line and branch coverage | 90% | 98.9% lines, 97.7% branches | F11 sign-off `coverage` |
| Mutants | 85%, 70% in control | 29 of 30 (96.7%), 20 of 20 | F11 sign-off `mutants` |
| Setup at SS, 909 ps, SRAM arcs derated 1.62 | 0 ps | +12.1 ps (function mode); +149.7 at TT, +202.9 at FF; shift mode +652.8 at SS | F11 sign-off `slack` |
| Hold at SS, TT, FF, SRAM arcs derated 0.63 and checks 1.62 | 0 ps | +13.5, +9.5, +3.0 ps, the same in both modes | F11 sign-off `slack` |
| Max slew | 320 ps | no pin over at any corner; worst 275.5 ps at SS | F11 sign-off `electrical` |
| Max fanout | 32 (the constraints) | no pin over; largest 32 | F11 sign-off `electrical` |
| Clock-pin slew at TT | 60 ps | 41.8 ps | F11 sign-off `clocks` |
| Port-register skew at SS | 45.45 ps (5% of the period) | **59.4 ps, 55 of 782 registers over** (41.9 at TT, 32.5 at FF) | F11 sign-off `clocks`, pending |
| Global-route overflow | 0 | 0 | F11 |
| Detailed-route violations | 0 | 0 after the eighth iteration; 0 by sign-off's checker; the deck clean in its 94 of 468 windows | F11, sign-off `routing`, `drc` |
| Detailed-route peak memory, 12 threads | 32 GB | 20.9 GB (F9: 47.5 GB) | F11 |
| LVS | clean | passed (7 of 7; metal and vias traced to the cells' pins, the kit has no LVS deck) | F11 sign-off `lvs` |
| Static IR drop | 3% per rail | 2.20% VSS, 2.82% VDD (estimate: SRAM power from the specification) | F11 sign-off `ir` |
| Power at TT on the workload | | 87.54 mW, 45.0 mW of it in the SRAMs (estimate: typical-only SRAM views) | F11 sign-off `power` |
| Scan chains | 16, chain 15 on `cfg_clk` | 15 of 1,258 to 1,261 flip-flops, one of 172; shift simulation on the final netlist: every chain passed | F11 `make scan-shift` |
| Standard cells | about 50,000 (estimate) | 107,142 synthesized (98,789 without buffers and ties), 117,453 placed | F11 sign-off `size`, `placement` |
| SLVT share of cells | 28% | 0.52% (605 of 117,453 cells) on the routed design | F11 `make check-targets` |
| Utilization | 54% | 53.72% placed; 56.85% of the core after routing, SRAMs included | F11 `make check-targets`, sign-off `placement` |
| Die | 1.5:1, long side south, at most 44,000 um2 | 256.77 x 171.18 um, 43,954 um2 | F11 sign-off `placement`, `goals` |
| Hand-off views | built and read back | every view read back within 0.01 ps of the flat figures; each faulty copy failed | F11 `make handoff`, `make handoff-check-bad` |
| Sign-off `rtl` | pass | 7 of 7 items on the routed netlist | F11 |

The lane count is 18, the low end of the accepted range, because the first
synthesis at 27 lanes gave 137,000 cells. The block is still about twice
the estimate of 50,000 cells, mostly in the solver (26,000 cells, of which
the 48 x 48 multiplier is about 12,000), the correlation array (32,000) and
the window former (13,000). The sign-off size check allows 150,000
synthesized cells.

## Closed and open

Closed: the specification, reference model and generated cases, the RTL of
every unit (frozen), the testbench and four-state check, constraints for
both modes with the SRAM arcs derated by the kit's corner spread, the
frozen pin order, synthesis, the flow to GDS with scan chains stitched,
the clock tree, setup, hold, slew and fanout repaired, a power grid that
routes clean and meets the drop limit, detailed routing in 20.9 GB, the
frame latency at the largest picture (296,622 cycles), the reset cases of
the requirements (the design review's Reset cases), the integration notes
(`doc/integration.rst`), and the hand-off views, built and read back from
the release database (F11).

Open:

- **Port-register skew**: 59.4 ps at SS against 45.45 ps in F11, on the
  sample port's registers (`signoff/pending`), so the design is not
  signed off. It needs a clock-tree change and a rebuild.
- **Margins**: setup at SS is +12.1 ps (into the solver's working memory,
  whose setup check is derated) and hold at FF +3.0 ps (from `scan_in[1]`).
- **Route**: 56% of the first iteration's violations lie at the M9 straps'
  via stacks (`runs/d1_route_memory.rst`), left as they are, since a
  sparser stack needs a new drop analysis.
- **Hand-off**: the views have not been handed to the top level. The SRAMs
  have no layout (fakeram and fakeregfile macros), so the GDS holds their
  outlines only. The abstract obstructs M1 to M9 over the whole block, so
  the chip cannot route over it. The timing views are moved onto the flat
  figures, so their read-back checks the files, not a second model.
- **Sign-off coverage**: the deck ran on 94 of the die's 468 windows, the
  kit has no antenna rules and no LVS deck, and every figure that goes
  through an SRAM is an estimate, since their views are typical only.
- **Verification**: one mutant survives, on a bit that no legal picture
  reaches, and the testbench's runs take 43 s against the 40 s that keeps
  gate simulation and mutants short. The interface does not bound when the
  first statistics beat arrives.

The ALF estimator flow (Known limits) gives these and the smaller limits
with their figures.

## Tools

The project needs the `signoff` command of this machine, which is the
project's sign-off, and the installed OpenROAD-flow-scripts, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3
with pytest. `.ci/install` checks for them and installs what comes from a
package registry. The `units` picture of `scripts/layout_image.tcl` also
needs ImageMagick (`magick`).

## Test command

```
make ci
```

It runs the reference model's self-tests, checks that the generated cases
match their generator, runs the four-state check, runs `signoff run
--only lock,design,bench,coverage,mutants`, takes the design through global
placement with the placement and floorplan checks, and runs the early
sign-off on the placed database.

## Build

`make finish` builds the design from a clean checkout to GDS in
`build/flow/`, and `make signoff` does the same and then runs the complete
`signoff run --record` and the project's own checks. It takes hours and
runs outside CI. `make release` applies the command's release bars to the
same build, which compares every main figure with `runs/signoff.csv`, and
then runs `make handoff`. Detailed routing preloads jemalloc (Debian's
`libjemalloc2`). `make handoff` writes the views for the top level into `build/handoff/`
from the final database. The ALF estimator flow gives every target and
stage, and the ALF estimator integration describes the views.

## Documents

The documents are in `doc/`: the ALF estimator specification (function,
arithmetic, units, memories, frame timeline, clocks and test), the ALF
estimator interface (ports, beats, registers, resets, frame timing), the
design review (the plan's review findings and the runs that cover them),
the pin order, the ALF estimator integration (placement, supplies,
boundary timing and the hand-off views) and the ALF estimator flow
(stages, ECO stage, run history and known limits). Run records are in
`runs/`.
