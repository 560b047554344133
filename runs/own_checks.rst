Own checks, seen to fail
========================

Each check that the project writes was run once on a bad input, to see it
fail.

Scan shift simulation
---------------------

``scripts/scan_shift.sh`` was run on a netlist written from the placed
database of P3 with the chains stitched by location (the C1 stitching), once
as it was and once with the SI pin of one flip-flop in chain 5 tied low
(``make scan-shift-broken`` does the same on the final netlist). Each run
took about 14 minutes in Icarus Verilog.

::

  chain 5: 1260 flip-flops, 203 bits checked, 0 wrong
  SCAN SHIFT PASS

  scan_shift: SI of u_out/coef_store[14][35]$_DFFE_PP_ tied low
  chain 5: 1260 flip-flops, 203 bits checked, 102 wrong
  SCAN SHIFT FAIL

The same script passed on the netlist written from F2's clock tree database,
whose chains were stitched after the tree::

  scan_shift: 19081 scan flip-flops in 16 chains: [1260, 1260, 1261, 1260, 1261, 1260, 1260, 1261, 1260, 1261, 1261, 1260, 1261, 1262, 1261, 172]
  chain 15: 172 flip-flops, 1291 bits checked, 0 wrong
  SCAN SHIFT PASS

Utilization and SLVT share
--------------------------

``scripts/check_targets.tcl`` was run on the C2 database after the clock
tree. With the limit lowered to 0.1%, the SLVT check failed and exited 1::

  check_targets: SLVT 0.42% (477 of 113495 cells), limit 28.0%
  check_targets: PASS slvt
  check_targets: SLVT 0.42% (477 of 113495 cells), limit 0.1%
  check_targets: FAIL slvt

The utilization check, run on the same database after the tree rather than
on the placed one that it is meant for, failed at its own limit::

  check_targets: utilization 56.17% (23683 of 42160 um2), limit 54.5%
  check_targets: FAIL utilization

That run had a limit of 54.5%, half a point over the floorplan's 54%; the
limit is 54.0% since commit 724ffff. F7's placed design measured 53.67%
(``check_targets: PASS utilization`` at 54.5%), under both, and F9's
measures the same at 54.0%.
