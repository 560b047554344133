# alf_est

`alf_est` is the region-merge adaptive loop filter estimator of an AVS2/AVS3
encoder pipe. It takes each CTU's reconstructed and original samples, forms
the 54 Wiener correlation terms of the symmetric 9-tap filter on 18
multiply-accumulate lanes, adds them into 16 luma and 2 chroma region
records, and after the frame merges adjacent luma regions by dynamic
programming, solves one filter a group in 48-bit fixed point, and decides
the per-CTU on/off flags. It is one flat block on ASAP7 at 1.1 GHz with 7
SRAM macros, and the chip carries two of them, one on each pipe.

![routed layout of F9: placement density with the SRAMs](runs/layout.png)

## Status

The design is **signed off** at commit 724ffff. Run F9, `make signoff` from
a clean checkout of that commit, built it to GDS and gave

```
SIGNOFF PASS alf_est: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

and every own check of `make signoff` passed. The RTL and the pin order are
frozen.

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

## Closed and open

Closed: the specification, reference model and generated cases, the RTL of
every unit (frozen), the testbench and four-state check, constraints for
both modes, the frozen pin order, synthesis, the flow to GDS with scan
chains stitched, the clock tree, setup, hold and slew repaired, a power
grid that routes clean and meets the drop limit, and `make signoff` from a
clean checkout with SIGNOFF PASS and every own check passing (F9).

Open:

- **Hand-off**: `make handoff` writes the views (tried on F9's database
  only, not read back by another tool), and they have not been handed to
  the top level. The SRAMs have no layout (fakeram and fakeregfile macros),
  so the GDS holds their LEF outlines only. The abstract obstructs M8 and
  M9 over the whole block, so the chip cannot route over it yet.
- **Margins**: setup at SS is +12.2 ps and hold at FF +4.5 ps. Detailed
  routing peaks at 47.5 GB on this 48 GB machine.
- **Sign-off coverage**: the deck ran on 94 of the die's 468 windows, the
  kit has no antenna rules and no LVS deck, and every figure that goes
  through an SRAM is an estimate, since their views are typical only.
- **Verification**: one mutant survives, on a bit that no legal picture
  reaches, and the testbench's runs take longer than the time that keeps
  gate simulation and mutants short.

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
`signoff run` and the project's own checks. It takes hours and runs outside
CI. `make handoff` writes the views for the top level into `build/handoff/`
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
