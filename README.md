# alf_est

`alf_est` is the region-merge adaptive loop filter estimator of an AVS2/AVS3
encoder pipe. It takes each CTU's reconstructed and original samples, forms
the 54 Wiener correlation terms of the symmetric 9-tap filter on 18
multiply-accumulate lanes, adds them into 16 luma and 2 chroma region
records, and after the frame merges adjacent luma regions by dynamic
programming, solves one filter a group in 48-bit fixed point, and decides
the per-CTU on/off flags. It is one flat block on ASAP7 at 1.1 GHz with 7
SRAM macros, and the chip carries two of them, one on each pipe.

![routed layout of F12, cells coloured by unit, with the SRAMs and pin groups labelled](runs/f12_units.png)

## Status

**Signed off.** Run F12 (`runs/f12_release.rst`), `make signoff` from a
clean checkout of ae72cb1, gave SIGNOFF PASS with an empty
`signoff/pending`; its sign-off step ran in the same checkout moved on to
bb0d02b, which takes the port-skew row out of `signoff/pending` and
changes no file that the flow reads (a row under which nothing fails
fails the run):

```
SIGNOFF PASS alf_est: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

F12 closes F11's one miss, the port-register skew of `clk` at SS (59.4 ps
against 45.45 ps in F11, 28.7 ps in F12): the clock tree now hangs the
late clock gates of port registers higher up (ae72cb1). Its figures are
recorded in `runs/signoff.csv`. The release bars passed too: `signoff run
--release` on F12's database, in its checkout at 0fb8334, gave `SIGNOFF
PASS alf_est: 29 passed` (record 21 of 21). Release 1.0
(`doc/release.rst`) is still F11's; no `make handoff` or `make release`
has been made on F12's database, so the hand-off views of record are
F11's. The RTL and
the pin order are frozen.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, 4 CTUs at 18 lanes | 73,728 cycles for 24,576 samples (54/18 cycles a sample) | 73,728 cycles, shortfall 0 | F12 sign-off `bench` |
| Longest solve over a pass | 1,500 cycles, at least 16 solves | 1,060 cycles over 152 solves | F12 sign-off `bench` |
| Frame latency, 4096 x 2176 (64 x 34 CTUs), slowest DMA | 400,000 cycles | 296,622 cycles, 141 solves, longest 1,060 | `make frame-latency` (210e17f) |
| Frame latency, 4 x 4 CTUs | 400,000 cycles | 151,136 cycles | bench `solve` (5766fc6) |
| Testbench and gate simulation | every run passes | 16 of 16 bench items, 24 of 24 gatesim items | F12 sign-off |
| Line and branch coverage | 90% | 98.9% lines, 97.7% branches | F12 sign-off `coverage` |
| Mutants | 85%, 70% in control | 29 of 30 (96.7%), 20 of 20 | F12 sign-off `mutants` |
| Setup at SS, 909 ps, SRAM arcs derated 1.62 | 0 ps | +23.5 ps (function mode); +153.1 at TT, +203.4 at FF; shift mode +657.4 at SS | F12 sign-off `slack` |
| Hold at SS, TT, FF, SRAM arcs derated 0.63 and checks 1.62 | 0 ps | +13.8, +9.6, +5.8 ps, the same in both modes | F12 sign-off `slack` |
| Max slew | 320 ps | no pin over at any corner; worst 279.6 ps at SS | F12 sign-off `electrical` |
| Max fanout | 32 (the constraints) | no pin over; largest 32 | F12 sign-off `electrical` |
| Clock-pin slew at TT | 60 ps | 51.9 ps (F11: 41.8) | F12 sign-off `clocks` |
| Port-register skew, SS / TT / FF | 45.45 ps (5% of the period) | 28.7 / 21.2 / 18.5 ps, 0 of 782 registers over (F11: 59.4 ps at SS, 55 over) | F12 sign-off `clocks` |
| Global-route overflow | 0 | 0 | F12 |
| Detailed-route violations | 0 | 0 after the seventh iteration; 0 by sign-off's checker; the deck clean in its 94 of 468 windows | F12, sign-off `routing`, `drc` |
| Detailed-route peak memory, 12 threads | 32 GB | **32.65 GB by `time`, over the bar** (router's own peak 31,887 MB; F11: 20.9 GB) | F12 |
| LVS | clean | passed (7 of 7; metal and vias traced to the cells' pins, the kit has no LVS deck) | F12 sign-off `lvs` |
| Static IR drop | 3% per rail | 2.20% VSS, 2.82% VDD (estimate: SRAM power from the specification) | F12 sign-off `ir` |
| Power at TT on the workload | | 87.60 mW, 45.0 mW of it in the SRAMs (estimate: typical-only SRAM views) | F12 sign-off `power` |
| Scan chains | 16, chain 15 on `cfg_clk` | 15 of 1,258 to 1,261 flip-flops, one of 172; shift simulation on the final netlist: every chain passed | F12 `make scan-shift` |
| Standard cells | about 50,000 (estimate) | 107,142 synthesized (98,789 without buffers and ties), 118,131 placed | F12 sign-off `size`, `placement` |
| SLVT share of cells | 28% | 0.53% (630 of 118,131 cells) on the routed design | F12 `make check-targets` |
| Utilization | 54% | 53.72% placed; 56.96% of the core after routing, SRAMs included | F12 `make check-targets`, sign-off `placement` |
| Die | 1.5:1, long side south, at most 44,000 um2 | 256.77 x 171.18 um, 43,954 um2 | F12 sign-off `placement`, `goals` |
| Hand-off views | built and read back | every view read back within 0.01 ps of the flat figures; each faulty copy failed | F11 `make handoff`, `make handoff-check-bad` (not made on F12) |
| Sign-off `rtl` | pass | 7 of 7 items on the routed netlist | F12 |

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
the clock tree with the port registers within the skew limit, setup, hold,
slew and fanout repaired, a power grid that routes clean and meets the
drop limit, the complete sign-off (F12, SIGNOFF PASS), the frame latency
at the largest picture (296,622 cycles), the reset cases of the
requirements (the design review's Reset cases), the integration notes
(`doc/integration.rst`), and the hand-off views, built and read back from
release 1.0's database (F11).

Open:

- **Route memory**: F12's detailed route peaked at 32.65 GB by `time`
  (the router's own peak 31,887 MB), over the 32 GB bar, against F11's
  20.9 GB. Through its sixth iteration the router stayed under 20.5 GB,
  as F11's did; the peak came in the seventh, the router's stubborn-tiles
  iteration, which took 41 minutes and 31.9 GB to clear the 16 violations
  that two guide-tile iterations had left (F11's took 1.2 minutes for 2).
  That iteration tries each cluster of violations with up to 45 workers
  and holds a batch's workers until the batch ends, so its memory follows
  the number of violations left, which the flow does not bound. All 16
  were signal wires against the pads of the M9 straps' via stacks in
  `u_window`, beside the line buffer (`runs/f14_clock_estimate.rst`).
- **Clock-wire estimate**: up to F12 the flow passed `flow/set_rc.tcl` as
  `SET_RC_TCL`, which the installed flow never reads, so F12's clock tree
  and its repair estimated clock wires at the platform's 51 ohm/um, not
  M5's 19 ohm/um. The flow now passes it as `LAYER_PARASITICS_FILE`; on
  F12's placement that gave a tree 36 ps shorter and 1,806 fewer hold
  buffers (trial T2, `runs/f14_clock_estimate.rst`). The figures above are
  F12's, built before the change. The clock-pin slew at TT rose from
  41.8 ps in F11 to 51.9 ps in F12, since the moved clock gates load nets
  higher up.
- **Release**: F12's database passed the release bars but has no hand-off
  views yet (`make handoff`); release 1.0 and its views are F11's.
- **Margins**: setup at SS is +23.5 ps (the solver's multiplier into its
  rounding) and hold at FF +5.8 ps (a scan shift path in `u_array`).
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
  reaches, and the testbench's runs took 50 s in F12's sign-off run
  against the 40 s that keeps gate simulation and mutants short. The
  interface does not bound when the first statistics beat arrives.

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
