# alf_est

`alf_est` is the region-merge adaptive loop filter estimator of an AVS2/AVS3
encoder pipe. It takes each CTU's reconstructed and original samples, forms
the 54 Wiener correlation terms of the symmetric 9-tap filter on 18
multiply-accumulate lanes, adds them into 16 luma and 2 chroma region
records, and after the frame merges adjacent luma regions by dynamic
programming, solves one filter a group in 48-bit fixed point, and decides
the per-CTU on/off flags. It is one flat block on ASAP7 at 1.1 GHz with 7
SRAM macros, and the chip carries two of them, one on each pipe.

![routed layout of F17, cells coloured by unit, with the SRAMs and pin groups labelled](runs/f17_units.png)

## Status

**Signed off.** The figures below come from run F17
(`runs/f17_reset_mend_signoff.rst`), `make signoff` from a clean clone of
0a4db06, whose RTL is b1c4373's. Since b1c4373 the RTL holds `reg_ack`,
`sti_tready` and `flt_valid` low while their domain is in reset, so that
no transfer completes on the edge at which a domain is reset (the ALF
estimator interface, Resets). F17 built the design to GDS, gave SIGNOFF
PASS with an empty `signoff/pending`, and every own check passed:

```
SIGNOFF PASS alf_est: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
```

The clone lay outside the project's working folder, where the command
finds no lock, and `signoff run --only lock` in the project's checkout
passed. Its detailed route peaked at 20.77 GB by `time`, under the 32 GB
bar. No release has been made from F17's database. Release 2.0 is commit
9a881a3 on run F15's database (`doc/release.rst`), whose RTL is the one
before b1c4373 and has the reset fault that b1c4373 mends. The pin order
is frozen.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, 4 CTUs at 18 lanes | 73,728 cycles for 24,576 samples (54/18 cycles a sample) | 73,728 cycles, shortfall 0 | F17 sign-off `bench` |
| Longest solve over a pass | 1,500 cycles, at least 16 solves | 1,060 cycles over 152 solves | F17 sign-off `bench` |
| Frame latency, 4096 x 2176 (64 x 34 CTUs), slowest DMA | 400,000 cycles | 296,622 cycles, 141 solves, longest 1,060 | `make frame-latency` (210e17f) |
| Frame latency, 4 x 4 CTUs | 400,000 cycles | 151,136 cycles | bench `solve` (5766fc6) |
| Testbench and gate simulation | every run passes | 16 of 16 bench items, 24 of 24 gatesim items | F17 sign-off |
| Line and branch coverage | 90% | 98.9% lines, 97.8% branches | F17 sign-off `coverage` |
| Mutants | 85%, 70% in control | 29 of 30 (96.7%), 20 of 20 | F17 sign-off `mutants` |
| Setup at SS, 909 ps, SRAM arcs derated 1.62 | 0 ps | +21.6 ps (function mode); +145.8 at TT, +207.9 at FF; shift mode +657.7 at SS | F17 sign-off `slack` |
| Hold at SS, TT, FF, SRAM arcs derated 0.63 and checks 1.62 | 0 ps | +16.5, +13.5, +2.2 ps (shift mode at FF +2.2) | F17 sign-off `slack` |
| Max slew | 320 ps | no pin over at any corner; worst 269.1 ps at SS | F17 sign-off `electrical` |
| Max fanout | 32 (the constraints) | no pin over; largest 32 | F17 sign-off `electrical` |
| Clock-pin slew at TT | 60 ps | 47.2 ps (F15: 38.8) | F17 sign-off `clocks` |
| Port-register skew, SS / TT / FF | 45.45 ps (5% of the period) | 45.0 / 31.5 / 24.0 ps (F15: 26.7 / 20.9 / 18.7) | F17 sign-off `clocks` |
| Global-route overflow | 0 | 0 | F17 |
| Detailed-route violations | 0 | 0 after the eighth iteration; 0 by sign-off's checker; the deck clean in its 94 of 468 windows | F17, F17 sign-off `routing`, `drc` |
| Detailed-route peak memory, 12 threads | 32 GB | 20,766,100 kB by `time` (router's own peak 20,279 MB; F15: 23,888,416 kB; F12: 32,651,920 kB) | F17 |
| LVS | clean | passed (7 of 7; metal and vias traced to the cells' pins, the kit has no LVS deck) | F17 sign-off `lvs` |
| Static IR drop | 3% per rail | 2.20% VSS, 2.82% VDD (estimate: SRAM power from the specification) | F17 sign-off `ir` |
| Power at TT on the workload | | 86.96 mW, 45.0 mW of it in the SRAMs (estimate: typical-only SRAM views) | F17 sign-off `power` |
| Scan chains | 16, chain 15 on `cfg_clk` | 15 of 1,258 to 1,261 flip-flops, one of 172; shift simulation on the final netlist: every chain passed | F17 `make scan-shift` |
| Standard cells | about 50,000 (estimate) | 107,243 synthesized (98,850 without buffers and ties), 114,214 placed | F17 sign-off `size`, `placement` |
| SLVT share of cells | 28% | 0.47% (532 of 114,214 cells) on the routed design | F17 `make check-targets` |
| Utilization | 54% | 53.67% placed; 56.21% of the core after routing, SRAMs included | F17 `make check-targets`, sign-off `placement` |
| Die | 1.5:1, long side south, at most 44,000 um2 | 256.77 x 171.18 um, 43,954 um2 | F17 sign-off `placement`, `goals` |
| Hand-off views | built and read back | every view read back within 0.01 ps of the flat figures; each faulty copy failed | F17 `make handoff`, `make handoff-check-bad` |
| Sign-off `rtl` | pass | 7 of 7 items on the routed netlist | F17 |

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
32 GB bar, the complete sign-off of the present RTL (F17, SIGNOFF PASS,
at 0a4db06), the release bars on release 2.0's database (F15, the RTL
before b1c4373), the frame latency at the largest picture (296,622
cycles), the reset cases of the requirements (the design review's Reset
cases) with the reset mend of b1c4373, the integration notes
(`doc/integration.rst`), and the hand-off views, built from F17's
database and read back.

Open:

- **Route memory**: F17's detailed route peaked at 20.77 GB by `time`
  (router's own peak 20,279 MB), and F15's at 23.89 GB, under the 32 GB
  bar; F12's, on F15's placement with the old clock-wire estimate, peaked
  at 32.65 GB. The peak comes in the router's first iterations or in its
  stubborn-tiles iteration, which tries each cluster of the violations
  left with up to 45 workers and holds a batch's workers until the batch
  ends, so it follows the number of violations that reach it (F12: 16,
  F15: 12 in four places, F17: 2), which the flow does not bound. Every
  one of F14's and F15's last violations was a signal wire against a pad
  of an M9 strap's via stack, most of them in `u_window` beside the line
  buffer (`runs/f14_clock_estimate.rst`).
- **Margins**: the port-register skew of `clk` at SS is 45.0 ps against
  45.45 ps (`u_flush/entry_data[0][4]`, 44.6 ps before the mean), hold at
  FF +2.2 ps (`u_window/beat[45]` into `u_window/g_slot[1].comp[1]`), and
  setup at SS +21.6 ps (`flt_ready` into the filter stream's data word).
  The sign-off command's notes on closing report hold inside a block 4 to
  6 ps worse in flat timing at a top than alone, so the +2.2 ps at FF may
  not hold once the block is timed flat in the chip.
- **Release**: no release has been made from F17's database, and release
  2.0 (F15) has the reset fault that b1c4373 mends (`doc/release.rst`).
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
  reaches, and the testbench's runs took 45.0 s in F17's sign-off run
  (F15: 63.0 s, on another machine), against the 40 s that keeps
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
