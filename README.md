# alf_est

`alf_est` is the region-merge adaptive loop filter estimator of an AVS2/AVS3
encoder pipe. It takes each CTU's reconstructed and original samples, forms
the 54 Wiener correlation terms of the symmetric 9-tap filter on 18
multiply-accumulate lanes, adds them into 16 luma and 2 chroma region
records, and after the frame merges adjacent luma regions by dynamic
programming, solves one filter a group in 48-bit fixed point, and decides
the per-CTU on/off flags. It is one flat block on ASAP7 at 1.1 GHz with 7
SRAM macros.

![layout after global routing (F4)](runs/layout.png)

The specification is in `doc/plan.rst` (function, arithmetic, units,
memories, frame timeline, clocks and test) and `doc/interface.rst` (ports,
beats, registers, resets, frame timing). The plan's review findings and
the runs that cover them are in `doc/design_review.rst`. Run records are in
`runs/`.

## Status

The first full pass is under way and the design is **not signed off**:
no run has yet reached a routed GDS with a complete `signoff run`. The
RTL is frozen (see the plan's RTL freeze section) and the pin order is
frozen in `doc/pin_order.rst`.

- Run F4 (flow of 8fdf762 on F3's clock-tree database, main build) is the
  first to route in detail: its violations fell from 40,664 after the
  first iteration to 104 after the sixth and 35 after the ninth
  (`runs/f4_routed_pass.rst`), and it was stopped with the work while
  still iterating, so it left no routed database. 71 of the 104 lie on M3
  under the M9 straps, against the via stacks' pads.
- Commit e4d07e8 changed synthesis so that every flip-flop keeps its RTL
  register and name (arrays mapped as read, and the equal registers
  `lb_read` and `read_valid[0]` kept apart). On the synthesized netlist
  and on the global-route database of run F5, a clean checkout of
  e4d07e8 built with `make grt`, the sign-off `rtl` check passed, with
  `structure`, `equiv` and `crossings`. F4's netlist predates the change.
- F5 stands at global routing; its detailed routing, final database and
  complete `signoff run` are the next steps (`make signoff` in the same
  checkout).

The testbench figures come from commit 3c2bde8, whose RTL is the frozen
one (runs under `signoff run --only design,bench,coverage,mutants`); the
layout figures come from F3 to F5, recorded in `runs/f3_routed_pass.rst`
and `runs/f4_routed_pass.rst`, with every run in `runs/runs.rst`. Flow
timing figures are the flow's own estimates, with the SRAMs' typical views
only at every corner.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, 4 CTUs at 18 lanes | 73,728 cycles for 24,576 samples (54/18 cycles a sample) | 73,728 cycles, shortfall 0 | bench `workload` |
| Longest solve over a pass | 1,500 cycles, at least 16 solves | 1,060 cycles over 152 solves | bench `solve` |
| Frame latency (4 x 4 CTUs) | 400,000 cycles | 151,136 cycles | bench `solve` |
| Testbench | every run passes | 12 of 12 | sign-off `bench` |
| Line and branch coverage | 90% | passed | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | sign-off `mutants` |
| Setup at SS, 909 ps | 0 ps | F4: +9.3 ps after global routing; F5: -13.4 ps after the tree, +1.2 ps after global routing; flow estimates | F4, F5 |
| Hold at FF | 0 ps | F4: +14.0 ps after global routing; F5: +5.3 ps after the tree, +14.7 ps after global routing; flow estimates, SS and FF | F4, F5 |
| Global-route overflow | 0 | 0, after 4 (F4) and 5 (F5) extra iterations | F4, F5 |
| Scan chains | 16, chain 15 on `cfg_clk` | 15 of 1,258 to 1,261 flip-flops, one of 172 | F5 |
| Clock-pin slew at TT | 60 ps | 36.8 ps (C3, placement parasitics); not measured on F3 | C3 |
| Standard cells | about 50,000 (estimate); sign-off allows 150,000 synthesized | 107,149 instances after synthesis (flow report, macros included), 121,727 standard cells after global routing | F5 |
| SLVT share of cells | 28% | 0.62% after global routing (`check_targets.tcl`); routed design not reached | F5 |
| Utilization | 54% | 53.67% placed (`check_targets.tcl`) | F5 |
| Die | 1.5:1, long side south | 256.77 x 171.18 um | F3 |
| Static IR drop | 3% per rail | not run by sign-off; own vectorless estimate 5.67% on VDD and 6.62% on VSS at 0.26 W, a hot spot over the multiplier (`scripts/ir_estimate.tcl`, see the F4 record) | F5 |
| Detailed-route violations | 0 | 40,664 after the first iteration, 35 after the ninth; stopped while still iterating | F4 |
| Routed timing, LVS, antenna, sign-off rtl on a routed netlist | | not run (no final database yet) | |
| Sign-off `rtl` | pass | passed on F5's synthesized netlist and global-route database (7 of 7 items, 620 s) | F5 |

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
unit-solver`, `make model-test`, `make cases`. Two trial scripts, run by hand as their headers say:
`scripts/ir_estimate.tcl` (a vectorless drop estimate, not the sign-off
`ir` check) and `scripts/grid_trial.tcl` (a trial power grid, routed
globally).

## Open items

Closed: the specification, reference model and generated cases, the RTL
of every unit (frozen), the testbench and four-state check, constraints for
both modes, the frozen pin order, a synthesis whose netlist the sign-off
`rtl` check pairs with the RTL, and the flow through global routing with
scan chains stitched, the scan enable buffered, and setup and hold
repaired.

Open:

- detailed routing to no violation, fill, GDS and the complete `signoff
  run` in both modes at SS and FF, with IR drop, DRC and LVS, and `make
  signoff` from a clean checkout to its end. F5 (clean checkout of
  e4d07e8) stands at global routing, and `make signoff` in that checkout
  goes on from there. F4's detailed routing took nine iterations and
  about five hours to reach 35 violations, the last ones each 13 to 25
  minutes on little more than one thread. The router needs about 45 GB of the
  machine's 48 GB: nothing else that is large may run beside it, or the
  machine needs swap (F4 ran with a 16 GB swap file);
- the M9 straps' via stacks leave a 0.5 um pad on M3 at every rail they
  cross, and most of F4's last violations are M3 shorts and spacing
  against them. A trial grid with the platform's M5 and M6 straps between
  the rails and M9 (`flow/trials/pdn_m5_m6.tcl`) raised the M3
  global-route resource by 9% (`scripts/grid_trial.tcl`); it is not in
  the flow, since F4's violations kept falling without it;
- static IR drop: the sign-off `ir` check has not run. An own vectorless
  estimate on F5's global-route database (input activity 0.1, 275 mW at
  TT, the SRAMs at their locked powers, fed over the M9 straps) gave
  5.67% on VDD and 6.62% on VSS, over the 3% limit, in a hot spot over
  the solver's multiplier, with an average drop of 0.25%. The trial grid
  above lowered it by a tenth of a point only. The workload, whose power
  the sign-off check uses, drives the multiplier only while the solver
  runs; if the drop stays over the limit, the multiplier needs more
  metal above it;
- no `signoff/pending` list exists until the complete run gives its
  failures;
- the sign-off `rtl` check: passed on F5's synthesized netlist and
  global-route database after the synthesis change of e4d07e8; F3's and
  F4's netlists come from the synthesis before it, on which it failed. It
  has not yet run on a routed netlist;
- the scan shift simulation has passed on a netlist stitched by location
  and on the netlist after F2's tree (`runs/own_checks.rst`), not yet on a
  routed one;
- the clock tree needs 8,212 hold buffers (F5), most of them on shift
  paths where neighbouring flip-flops sit on different clock leaves;
- F5's setup after the tree was -13.4 ps (flow estimate) and its repair
  after global routing left +1.2 ps, against +9.3 ps in F4 on the older
  netlist; the margin for the change to extracted wires is thin;
- the SDC sets no slew limit on clock paths, so no own clock-slew check
  is needed; clock-pin slew is judged by the sign-off `clocks` check;
- four mutants survive the top-level testbench: three change solver costs
  by a few units and are caught only by the solver's unit bench, and one
  counter bit of the region walk is unreachable with legal picture sizes;
- the testbench's 12 runs take about 80 to 120 s, over the 40 s that keeps
  gate simulation and mutants short, because every decision pass is about
  150,000 cycles;
- the design is about twice its cell estimate (see above);
- the synthesized count of the frozen RTL rose from 108,202 (P3) to
  110,309 (F1, F3) without a traced cause; since e4d07e8 it is 107,149
  instances (F5).

Input bits that the interface fixes (44 unread input bits: `smp_data[47:46]`,
the bits of `sti_tdata` above each 34-bit block sum, `reg_wdata[31:16]`;
and the constant outputs `sto_tdata[127:126]`) are listed under
`[[allow]]` in `signoff/alf_est.toml` with their reasons from the interface
specification; the structure check passed with them on F5's global-route
database.
