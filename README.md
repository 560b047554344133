# alf_est

`alf_est` is the region-merge adaptive loop filter estimator of an AVS2/AVS3
encoder pipe. It takes each CTU's reconstructed and original samples, forms
the 54 Wiener correlation terms of the symmetric 9-tap filter on 18
multiply-accumulate lanes, adds them into 16 luma and 2 chroma region
records, and after the frame merges adjacent luma regions by dynamic
programming, solves one filter a group in 48-bit fixed point, and decides
the per-CTU on/off flags. It is one flat block on ASAP7 at 1.1 GHz with 7
SRAM macros, and the chip carries two of them, one on each pipe.

![routed layout of F15, the same database as F14 ECO, cells coloured by unit, with the SRAMs and pin groups labelled](runs/f14_units.png)

## Status

**Not signed off at this commit.** Since b1c4373 the RTL holds `reg_ack`,
`sti_tready` and `flt_valid` low while their domain is in reset, so that no
transfer completes on the edge at which a domain is reset (the ALF
estimator interface, Resets), and the testbench's `reset_core` run
covers it with its `reset_edge` sweeps. That change needs a new layout.
Run F16 (`runs/f16_reset_mend.rst`), `make signoff` from a clean clone of
b1c4373, had no global-route overflow and setup +9.96 ps and hold +15.0 ps
on the global-route estimate. Its detailed route, run again from that
global-route database, left no violation after its eighth iteration
(6 h 19 min, peak 20,694,772 kB by `time`, under the 32 GB bar). The ECO
stage, the fill and the sign-off run have not run on it, so the layout of
the present RTL is not signed off.

The figures below come from run F15 (`runs/f15_one_commit.rst`), `make
signoff` from a clean checkout of 09c7c58, which is the RTL before
b1c4373. F15 built the design to GDS, gave SIGNOFF PASS with an empty
`signoff/pending`, and every own check passed:

```
SIGNOFF PASS alf_est: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

Its detailed route peaked at 23.89 GB by `time`, under the 32 GB bar.
Release 2.0 is commit 9a881a3 on F15's database (`doc/release.rst`), and it
has the fault that b1c4373 mends. The pin order is frozen.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, 4 CTUs at 18 lanes | 73,728 cycles for 24,576 samples (54/18 cycles a sample) | 73,728 cycles, shortfall 0 | F15 sign-off `bench` |
| Longest solve over a pass | 1,500 cycles, at least 16 solves | 1,060 cycles over 152 solves | F15 sign-off `bench` |
| Frame latency, 4096 x 2176 (64 x 34 CTUs), slowest DMA | 400,000 cycles | 296,622 cycles, 141 solves, longest 1,060 | `make frame-latency` (210e17f) |
| Frame latency, 4 x 4 CTUs | 400,000 cycles | 151,136 cycles | bench `solve` (5766fc6) |
| Testbench and gate simulation | every run passes | 16 of 16 bench items, 24 of 24 gatesim items | F15 sign-off |
| Line and branch coverage | 90% | 98.9% lines, 97.7% branches | F15 sign-off `coverage` |
| Mutants | 85%, 70% in control | 29 of 30 (96.7%), 20 of 20 | F15 sign-off `mutants` |
| Setup at SS, 909 ps, SRAM arcs derated 1.62 | 0 ps | +20.2 ps (function mode); +138.8 at TT, +191.6 at FF; shift mode +652.7 at SS | F15 sign-off `slack` |
| Hold at SS, TT, FF, SRAM arcs derated 0.63 and checks 1.62 | 0 ps | +16.9, +10.6, +3.9 ps (shift mode at FF +3.9) | F15 sign-off `slack` |
| Max slew | 320 ps | no pin over at any corner; worst 317.5 ps at SS | F15 sign-off `electrical` |
| Max fanout | 32 (the constraints) | no pin over; largest 32 | F15 sign-off `electrical` |
| Clock-pin slew at TT | 60 ps | 38.8 ps (F12: 51.9) | F15 sign-off `clocks` |
| Port-register skew, SS / TT / FF | 45.45 ps (5% of the period) | 26.7 / 20.9 / 18.7 ps (F12: 28.7 / 21.2 / 18.5) | F15 sign-off `clocks` |
| Global-route overflow | 0 | 0 | F15 |
| Detailed-route violations | 0 | 0 after the seventh iteration; 0 by sign-off's checker; the deck clean in its 94 of 468 windows | F15, F15 sign-off `routing`, `drc` |
| Detailed-route peak memory, 12 threads | 32 GB | 23,888,416 kB by `time` (router's own peak 23,329 MB; F14: 23,802,848 kB; F12: 32,651,920 kB) | F15 |
| LVS | clean | passed (7 of 7; metal and vias traced to the cells' pins, the kit has no LVS deck) | F15 sign-off `lvs` |
| Static IR drop | 3% per rail | 2.20% VSS, 2.82% VDD (estimate: SRAM power from the specification) | F15 sign-off `ir` |
| Power at TT on the workload | | 87.09 mW, 45.0 mW of it in the SRAMs (estimate: typical-only SRAM views) | F15 sign-off `power` |
| Scan chains | 16, chain 15 on `cfg_clk` | 15 of 1,258 to 1,261 flip-flops, one of 172; shift simulation on the final netlist: every chain passed | F15 `make scan-shift` |
| Standard cells | about 50,000 (estimate) | 107,142 synthesized (98,789 without buffers and ties), 114,436 placed | F15 sign-off `size`, `placement` |
| SLVT share of cells | 28% | 0.55% (634 of 114,436 cells) on the routed design | F15 `make check-targets` |
| Utilization | 54% | 53.72% placed; 56.33% of the core after routing, SRAMs included | F15 `make check-targets`, sign-off `placement` |
| Die | 1.5:1, long side south, at most 44,000 um2 | 256.77 x 171.18 um, 43,954 um2 | F15 sign-off `placement`, `goals` |
| Hand-off views | built and read back | every view read back within 0.01 ps of the flat figures; each faulty copy failed | F15 `make handoff`, `make handoff-check-bad` |
| Sign-off `rtl` | pass | 7 of 7 items on the routed netlist | F15 |

The lane count is 18, the low end of the accepted range, because the first
synthesis at 27 lanes gave 137,000 cells. The block is still about twice
the estimate of 50,000 cells, mostly in the solver (26,000 cells, of which
the 48 x 48 multiplier is about 12,000), the correlation array (32,000) and
the window former (13,000). The sign-off size check allows 150,000
synthesized cells.

## Closed and open

Closed: the specification, reference model and generated cases, the RTL of
every unit, the testbench and four-state check, constraints for
both modes with the SRAM arcs derated by the kit's corner spread, the
frozen pin order, synthesis, the flow to GDS with scan chains stitched,
the clock tree with the port registers within the skew limit and its clock
wires estimated on M5, setup, hold, slew and fanout repaired, a power grid
that routes clean and meets the drop limit, a detailed route under the
32 GB bar, the complete sign-off of one commit (F15, SIGNOFF PASS, of the
RTL before b1c4373), the
release bars on the same database, the frame latency at the largest
picture (296,622 cycles), the reset cases of the requirements (the design
review's Reset cases), the integration notes (`doc/integration.rst`), and
the hand-off views, built from F15's database and read back.

Open:

- **Layout of the reset mend**: the RTL of b1c4373 has no signed-off
  layout yet. The machine that runs F16 takes each stage 1.5 to 2.2 times
  as long as F15's did: F16's detailed route alone took 6 h 19 min, against
  2 h 53 min for F15, so that a clean `make signoff` there takes about
  9 hours. F16's databases, up to the routed `5_2_route.odb`, lie in its
  build folder, outside the repository, and the ECO stage, fill, sign-off
  run and own checks remain to run from them. The testbench's 12 runs pass on its RTL
  (`make bench` at f0af4ad, 64.0 s), and the new `reset_edge` sweeps in
  the `reset_core` run and the tightened reset check fail on the RTL
  before b1c4373 (the commit messages of 4e6fa86, ee7b4bf and f0af4ad give
  the lines).
- **Route memory**: F15's detailed route peaked at 23.89 GB by `time`
  (router's own peak 23,329 MB), under the 32 GB bar; F12's, on the same
  placement with the old clock-wire estimate, peaked at 32.65 GB. The peak
  comes in the router's stubborn-tiles iteration, which tries each cluster
  of the violations left with up to 45 workers and holds a batch's workers
  until the batch ends, so it follows the number of violations that reach
  it (F11: 2, F12: 16, F14 and F15: 12 in four places), which the flow
  does not bound. Every one of those last violations was a signal wire
  against a pad of an M9 strap's via stack, most of them in `u_window`
  beside the line buffer (`runs/f14_clock_estimate.rst`).
- **Margins**: setup at SS is +20.2 ps (`flt_ready` into the filter
  stream's data word), hold at FF +3.9 ps (`smp_data[41]` into
  `u_window/beat[41]`, whose clock now comes before the mean), and the
  worst slew 317.5 ps at SS against 320 ps (in `u_merge`'s group sum).
  The sign-off command's notes on closing report hold inside a block 4 to
  6 ps worse in flat timing at a top than alone, so the +3.9 ps at FF may
  not hold once the block is timed flat in the chip.
- **Route**: 56% of the first iteration's violations lie at the M9 straps'
  via stacks (`runs/d1_route_memory.rst`), and so do the last ones; they
  are left as they are, since a sparser stack needs a new drop analysis.
- **Hand-off**: the views have not been handed to the top level. The SRAMs
  have no layout (fakeram and fakeregfile macros), so the GDS holds their
  outlines only. The abstract obstructs M1 to M9 over all of the block but
  strips of 2.05 um on the east and 1.15 um on the north, so the chip
  cannot route over it. The timing views are moved onto the flat
  figures, so their read-back checks the files, not a second model.
- **Sign-off coverage**: the deck ran on 94 of the die's 468 windows, the
  kit has no antenna rules and no LVS deck, and every figure that goes
  through an SRAM is an estimate, since their views are typical only.
- **Verification**: one mutant survives, on a bit that no legal picture
  reaches, and the testbench's runs took 63.0 s in F15's sign-off run,
  beside the hand-off views and `.ci/run` (F14 ECO: 66.8 s), against the 40 s that keeps
  gate simulation and mutants short. The testbench is written for the
  rated clocks, and two of its checks fail at a slower `clk`, which the
  interface allows (the ALF estimator flow, Known limits).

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
