P3: setup met after placement
=============================

The third run took commit 3c2bde8 through detailed placement. It differs
from P2 only in the CTU pass, which now registers the issued term with its
group's coefficient word before it forms the product factors.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3
   * - Setup WNS at SS (ps)
     - -125.0
     - +0.5
   * - Setup TNS at SS (ps)
     - -1,531.2
     - 0
   * - Failing setup endpoints
     - 17
     - 0
   * - Worst hold at FF (ps)
     - -15.5
     - -15.3
   * - Cells after detailed placement
     - 108,355
     - 108,561
   * - SLVT share
     - 0.1%
     - 0.2%
   * - Utilization
     - 54%
     - 54%
   * - Global placement overflow
     - 0.10
     - 0.099

From ``place_timing_by_unit.txt``, written by ``flow/report_timing.tcl``
with placement parasitics, scan flip-flops, clock gates, 5% derates and
27 ps of setup uncertainty, and ideal clocks:

::

  Setup at SS: WNS 0.5 ps, TNS 0.0 ps
  Hold at FF: worst -15.3 ps, TNS -1134.4 ps
  Failing setup endpoints at SS, up to 5000: 0

Setup is met with no margin, and the clock tree, routing and
extraction are still to come, so the first full pass will show new misses.
Hold is repaired after the clock tree. Cells by unit after placement:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - ``u_array``
     - 32,376
     - 6,257
   * - ``u_solver``
     - 26,184
     - 2,962
   * - ``u_window``
     - 13,319
     - 4,718
   * - ``u_merge``
     - 8,989
     - 1,282
   * - ``u_flush``
     - 8,436
     - 1,584
   * - ``u_out``
     - 6,862
     - 1,300
   * - ``u_ctu_pass``
     - 6,319
     - 637
   * - ``u_regs``
     - 1,400
     - 337
   * - Total
     - 108,561
     - 19,081

``runs/layout.png`` shows this run's placement density with the seven
macros, written by ``scripts/layout_image.tcl``. Not checked in this run:
global routing, the clock tree, hold repair, IR drop, DRC and LVS.
