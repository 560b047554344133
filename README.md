# alf_est

`alf_est` is the region-merge adaptive loop filter estimator of an AVS2/AVS3
encoder pipe. It takes each CTU's reconstructed and original samples, forms
the 54 Wiener correlation terms of the symmetric 9-tap filter on 18
multiply-accumulate lanes, adds them into 16 luma and 2 chroma region
records, and after the frame merges adjacent luma regions by dynamic
programming, solves one filter a group in 48-bit fixed point, and decides
the per-CTU on/off flags. It is one flat block on ASAP7 at 1.1 GHz with 7
SRAM macros.

![layout after the clock tree](runs/layout.png)

The specification is in `doc/plan.rst` (function, arithmetic, units,
memories, frame timeline, clocks and test) and `doc/interface.rst` (ports,
beats, registers, resets, frame timing). The plan's review findings and
the runs that cover them are in `doc/design_review.rst`. Run records are in
`runs/`.

## Status

The first full pass is under way. The RTL is frozen (see the plan's RTL
freeze section) and the pin order is frozen in `doc/pin_order.rst`. The
design is placed, its scan chains are stitched and its clock tree is built
and repaired; global routing was the last stage started. It is **not signed
off**: detailed routing, GDS and the complete sign-off run in both modes
are still open. The testbench figures come from commit 3c2bde8, whose RTL
is the frozen one (runs under `signoff run --only design,bench,coverage,mutants`);
the layout figures come from run F2 (commit de15db6), recorded in
`runs/f1_first_full_pass.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, 4 CTUs at 18 lanes | 73,728 cycles for 24,576 samples (54/18 cycles a sample) | 73,728 cycles, shortfall 0 | bench `workload` |
| Longest solve over a pass | 1,500 cycles, at least 16 solves | 1,060 cycles over 152 solves | bench `solve` |
| Frame latency (4 x 4 CTUs) | 400,000 cycles | 151,136 cycles | bench `solve` |
| Testbench | every run passes | 12 of 12 | sign-off `bench` |
| Line and branch coverage | 90% | passed | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | sign-off `mutants` |
| Setup at SS, 909 ps, after the clock tree | 0 ps | +9.8 ps (flow estimate, placement parasitics) | F2 |
| Hold at FF, after the clock tree and repair | 0 ps | +8.0 ps (flow estimate, SS and FF) | F2 |
| Scan chains | 16, chain 15 on `cfg_clk` | 15 of 1,260 to 1,262 flip-flops, one of 172 | F2 |
| Clock-pin slew at TT | 60 ps | 36.8 ps (C3, placement parasitics) | C3 |
| Standard cells | about 50,000 (estimate) | 110,309 after synthesis, 114,804 after the tree | F2 |
| SLVT share of cells | 28% | 0.40% after the tree | F2 |
| Utilization | 54% | 54.00% placed | F2 |
| Die | 1.5:1, long side south | 256.77 x 171.18 um | F2 |
| Routed timing, static IR drop, DRC, LVS | | not run yet | |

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

`make signoff` builds the design to GDS (`make finish`), runs the complete
`signoff run` with `--record`, the scan shift simulation through every
chain of the final netlist (`make scan-shift`; `make scan-shift-broken`
must fail), the utilization and SLVT checks (`make check-targets`) and the
four-state check. It takes hours and runs outside CI.

Other targets: `make bench` (the testbench in Verilator), `make synth`,
`make floorplan`, `make place`, `make cts`, `make grt`, `make route`,
`make pin-order`, `make unit-fe`, `make -f mk/be1.mk
unit-be1`, `make -f mk/be2.mk unit-be2`, `make -f mk/solver.mk
unit-solver`, `make model-test`, `make cases`.

## Open items

Closed: the specification, reference model and generated cases, the RTL
of every unit (frozen), the testbench and four-state check, constraints for
both modes, the frozen pin order, and the flow through the clock tree with
scan chains stitched and setup and hold repaired.

Open:

- detailed routing, fill, GDS and the complete `signoff run` in both
  modes at SS and FF, with IR drop, DRC and LVS; `make signoff` has not yet
  been run from a clean checkout, and no `signoff/pending` list exists
  until that run gives its failures;
- global routing needed extra iterations to remove overflow in F1; its
  result is recorded in `runs/f1_first_full_pass.rst`;
- gate-level simulation, equivalence and crossing checks, which need the
  final netlist;
- the scan shift simulation has passed on a netlist stitched by location
  and on the netlist after the tree (`runs/own_checks.rst`), not yet on the
  routed one;
- the clock tree needs 7,761 hold buffers, most of them on shift paths
  where neighbouring flip-flops sit on different clock leaves;
- the power grid has M9 straps only (M8 carries via stacks), so the static
  IR drop against 3% is still to be shown;
- four mutants survive the top-level testbench: three change solver costs
  by a few units and are caught only by the solver's unit bench, and one
  counter bit of the region walk is unreachable with legal picture sizes;
- the testbench's 12 runs take about 80 to 120 s, over the 40 s that keeps
  gate simulation and mutants short, because every decision pass is about
  150,000 cycles;
- the design is about twice its cell estimate (see above);
- 28 input bits are read by no cell (`smp_data[47:46]` and 26 bits of
  `sti_tdata`, reported by repair in F2's global routing as one-pin nets);
  the sign-off structure check will judge them, and they need either a
  reason from the interface specification under `[[allow]]` or a change.
