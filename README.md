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

This is the trial netlist: the whole RTL at full size passes its testbench,
and the design goes through placement in the flow. It is **not signed
off**. Scan chains, the clock tree, routing, GDS and the complete sign-off
run are open. Figures below come from the commit named in each row.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, 4 CTUs at 18 lanes | 54/18 cycles a sample: at most 73,728 cycles | 73,728 cycles for 24,576 samples | bench `workload`, FIGURES_COMMIT |
| Longest solve over a pass | 1,500 cycles | 1,060 cycles over 152 solves | bench `solve`, FIGURES_COMMIT |
| Frame latency, 4 x 4 CTUs | 400,000 cycles | 151,126 cycles | bench `solve`, FIGURES_COMMIT |
| Testbench | every run passes | 12 of 12 | `signoff --only bench`, FIGURES_COMMIT |
| Line and branch coverage | 90% | passed | `signoff --only coverage`, FIGURES_COMMIT |
| Setup at SS, 909 ps | 0 ps | see `runs/runs.rst` | placement |
| Standard cells | about 50,000 (estimate) | see `runs/runs.rst` | synthesis |
| SLVT share | 28% | see `runs/runs.rst` | placement |
| Utilization | 54% | see `runs/runs.rst` | placement |
| Hold at FF, static IR drop, DRC, LVS | | not run yet | |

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

OPEN_ITEMS
