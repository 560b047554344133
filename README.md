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

The first full pass is under way and the design is **not signed off**. The
RTL is frozen (see the plan's RTL freeze section) and the pin order is
frozen in `doc/pin_order.rst`. Run F3 (flow of commit b04cdf3, built from
a clean checkout with `make signoff`) placed the design, stitched its scan
chains, built and repaired the clock tree and routed it globally with no
overflow; its detailed routing left 49,782 violations on M2 and M3 after
its first iteration and was stopped in its second, so there is no GDS and
no complete `signoff run` yet. Run F4 (commit 8fdf762) then routed F3's
clock-tree database globally again with M2 and M3 derated more, which moved
wire to M4 to M7; its detailed routing is the next step. The
testbench figures come from commit 3c2bde8, whose RTL is the frozen one
(runs under `signoff run --only design,bench,coverage,mutants`); the
layout figures come from F3 and F4, recorded in `runs/f3_routed_pass.rst`, with
earlier runs in `runs/runs.rst`. Flow timing figures are the flow's own
estimates, with the SRAMs' typical views only at every corner.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, 4 CTUs at 18 lanes | 73,728 cycles for 24,576 samples (54/18 cycles a sample) | 73,728 cycles, shortfall 0 | bench `workload` |
| Longest solve over a pass | 1,500 cycles, at least 16 solves | 1,060 cycles over 152 solves | bench `solve` |
| Frame latency (4 x 4 CTUs) | 400,000 cycles | 151,136 cycles | bench `solve` |
| Testbench | every run passes | 12 of 12 | sign-off `bench` |
| Line and branch coverage | 90% | passed | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | sign-off `mutants` |
| Setup at SS, 909 ps | 0 ps | +8.9 ps after the tree (F3), +9.3 ps after global routing (F4); flow estimates | F3, F4 |
| Hold at FF | 0 ps | +10.9 ps after the tree (F3), +14.0 ps after global routing (F4); flow estimates, SS and FF | F3, F4 |
| Global-route overflow | 0 | 0, after 4 extra iterations | F4 |
| Scan chains | 16, chain 15 on `cfg_clk` | 15 of 1,260 to 1,262 flip-flops, one of 172 | F3 |
| Clock-pin slew at TT | 60 ps | 36.8 ps (C3, placement parasitics); not measured on F3 | C3 |
| Standard cells | about 50,000 (estimate); sign-off allows 150,000 synthesized | 110,309 after synthesis (sign-off `size` passed), 122,197 after global routing | F3, F4 |
| SLVT share of cells | 28% | 0.40% after the tree (F2); routed design not reached | F2 |
| Utilization | 54% | 54.02% placed (`make check-targets`) | F3 |
| Die | 1.5:1, long side south | 256.77 x 171.18 um | F3 |
| Static IR drop | 3% per rail | not run (needs the routed design) | |
| Routed timing, DRC, LVS, antenna | | not run (detailed routing not finished) | |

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
unit-solver`, `make model-test`, `make cases`.

## Open items

Closed: the specification, reference model and generated cases, the RTL
of every unit (frozen), the testbench and four-state check, constraints for
both modes, the frozen pin order, and the flow through global routing with
scan chains stitched, the scan enable buffered, and setup and hold
repaired.

Open:

- detailed routing, fill, GDS and the complete `signoff run` in both
  modes at SS and FF, with IR drop, DRC and LVS, and `make signoff` from a
  clean checkout to its end. F3's detailed routing left 49,782 violations
  after its first iteration (47 minutes), nearly all on M2 and M3, while
  M5 to M7 carried little wire, and took all 47 GB of the machine's memory
  in its second. F4's layer adjustments cut the global-route demand on M2
  by 37% and on M3 by 17%; whether that shortens detailed routing and
  lowers its memory is not yet known;
- no `signoff/pending` list exists until the complete run gives its
  failures;
- the sign-off `rtl` check, run on F3's global-route database, failed:
  1,966 of 18,975 registers' next states and 12 SRAM address inputs differ
  from the RTL, with 277 RTL and 282 netlist registers left without a
  partner, mostly bits of unpacked arrays that carry the same names on
  both sides (`u_merge.u_group_sum.queue`, `u_solver.write_addr`,
  `u_window.center_taps`, `u_window.stream_pointer`) and the recoded
  `u_merge.state`. Synthesis names such an array's flip-flops as bits of
  wider words (`write_addr[0][0]` to `[0][53]` for the RTL's
  `write_addr[1][0]` to `[9][5]`), which points to registers that the
  check could not pair; `equiv` (routed netlist against the synthesized
  one) passed, and gate simulation of the synthesized and global-route
  netlists passed every bench run (sign-off `gatesim`, 24 of 24). A
  functional difference is not ruled out until a synthesis that keeps
  each element's name passes the check;
- the scan shift simulation has passed on a netlist stitched by location
  and on the netlist after F2's tree (`runs/own_checks.rst`), not yet on a
  routed one;
- the clock tree needs 7,446 hold buffers (F3), most of them on shift
  paths where neighbouring flip-flops sit on different clock leaves;
- the scan enable takes 1,863 buffers (F3);
- the SDC sets no slew limit on clock paths, so no own clock-slew check
  is needed; clock-pin slew is judged by the sign-off `clocks` check;
- four mutants survive the top-level testbench: three change solver costs
  by a few units and are caught only by the solver's unit bench, and one
  counter bit of the region walk is unreachable with legal picture sizes;
- the testbench's 12 runs take about 80 to 120 s, over the 40 s that keeps
  gate simulation and mutants short, because every decision pass is about
  150,000 cycles;
- the design is about twice its cell estimate (see above);
- the synthesized cell count of the same RTL rose from 108,202 (P3) to
  110,309 (F1 and F3); the cause was not traced.

Input bits that the interface fixes (44 unread input bits: `smp_data[47:46]`,
the bits of `sti_tdata` above each 34-bit block sum, `reg_wdata[31:16]`;
and the constant outputs `sto_tdata[127:126]`) are listed under
`[[allow]]` in `signoff/alf_est.toml` with their reasons from the interface
specification; the structure check passed with them on F3's global-route
database.
