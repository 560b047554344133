# alf_est

`alf_est` is the region-merge adaptive loop filter estimator of an AVS2/AVS3
encoder pipe. It takes each CTU's reconstructed and original samples, forms
the 54 Wiener correlation terms of the symmetric 9-tap filter on 18
multiply-accumulate lanes, adds them into 16 luma and 2 chroma region
records, and after the frame merges adjacent luma regions by dynamic
programming, solves one filter a group in 48-bit fixed point, and decides
the per-CTU on/off flags. It is one flat block on ASAP7 at 1.1 GHz with 7
SRAM macros.

![placed layout](runs/layout.png)

The specification is in `doc/plan.rst` (function, arithmetic, units,
memories, frame timeline, clocks and test) and `doc/interface.rst` (ports,
beats, registers, resets, frame timing). The plan's review findings and
the runs that cover them are in `doc/design_review.rst`. Run records are in
`runs/`.

## Status

This is the trial netlist. The whole RTL at full size passes its testbench
and the sign-off command's function checks, and the design is placed with
setup met at the SS corner. It is **not signed off**: scan chains, the
clock tree, hold repair, routing, GDS and the complete sign-off run are
still open. Unless a row says otherwise, the figures come from commit
3c2bde8 (testbench runs under `signoff run --only design,bench,coverage,mutants`
and placement run P3 in `runs/runs.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, 4 CTUs at 18 lanes | 73,728 cycles for 24,576 samples (54/18 cycles a sample) | 73,728 cycles, shortfall 0 | bench `workload` |
| Longest solve over a pass | 1,500 cycles, at least 16 solves | 1,060 cycles over 152 solves | bench `solve` |
| Frame latency (4 x 4 CTUs) | 400,000 cycles | 151,136 cycles | bench `solve` |
| Testbench | every run passes | 12 of 12 | sign-off `bench` |
| Line and branch coverage | 90% | passed | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | sign-off `mutants` |
| Setup at SS, 909 ps, after placement | 0 ps | +0.5 ps | P3 |
| Hold at FF, after placement | 0 ps | -15.3 ps (no hold repair before the clock tree) | P3 |
| Standard cells | about 50,000 (estimate) | 108,202 after synthesis, 108,561 placed | P3 |
| SLVT share of cells | 28% | 0.2% after placement | P3 |
| Utilization | 54% | 54% | P3 |
| Die | 1.5:1, long side south | 256.77 x 171.18 um | P3 |
| Static IR drop, DRC, LVS, routed timing | | not run yet | |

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
--only lock,design,bench,mutants`, takes the design through global
placement with the placement and floorplan checks, and runs the early
sign-off on the placed database.

Other targets: `make bench` (the testbench in Verilator), `make synth`,
`make floorplan`, `make place`, `make unit-fe`, `make -f mk/be1.mk
unit-be1`, `make -f mk/be2.mk unit-be2`, `make -f mk/solver.mk
unit-solver`, `make model-test`, `make cases`.

## Open items

Closed: the specification, reference model and generated cases, the RTL
of every unit, the testbench and four-state check, constraints for both
modes, and the flow through detailed placement with setup met at SS.

Open:

- scan chains are not stitched (the flip-flops are scan flip-flops with
  their scan input tied), and the scan shift simulation is not written;
- clock tree, hold repair, routing, GDS and the complete sign-off run in
  both modes at SS and FF, with IR drop, DRC and LVS;
- gate-level simulation, equivalence and crossing checks, which need the
  final netlist;
- four mutants survive the top-level testbench: three change solver costs
  by a few units and are caught only by the solver's unit bench, and one
  counter bit of the region walk is unreachable with legal picture sizes;
- the testbench's 12 runs take about 80 s, over the 40 s that keeps gate
  simulation and mutants short, because every decision pass is about
  150,000 cycles;
- the design is about twice its cell estimate (see above);
- the pin order is not frozen yet; it is frozen at RTL freeze.
