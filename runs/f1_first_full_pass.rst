F1 and F2: first full pass, to global routing
=============================================

F1 took the frozen RTL (commit a68e8ca, equal to 3c2bde8's) with the
upright region SRAMs of commit f501c92 through synthesis, placement and the
clock tree. F2 repeated the clock tree stage on F1's placement with the
SRAM clock buffers of post_cts.tcl, and went on into global routing.

Synthesis gave 110,309 cells of 14,832 um2 (P3's synthesis of the same RTL
reported 108,202 and 14,526; the difference was not traced). Global
placement ended at an overflow of 0.0998, with the routability mode short
of its target::

  [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
  [INFO GPL-1005] Routability final weighted congestion: 1.0192

check_place.tcl, check_floorplan.py and the early sign-off passed on the
global placement (``SIGNOFF PARTIAL``, with placement, exceptions,
constrained and sdc passing). The placed utilization is 54.00% (22,764 of
42,160 um2, scripts/check_targets.tcl).

Clock tree
----------

In F1 each SRAM clock pin hung on the net that feeds the nearest leaf
buffer. The nearest such nets are driven 20 to 46 um away, and the branch
to the line buffer slowed one leaf to 92 ps, whose shift paths then kept
72 ps of hold that repair could not mend::

  91.6  302.0 ^ clkbuf_leaf_18_clk_regs/Y (BUFx8_ASAP7_75t_L)
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  worst slack min -71.79

F2 gives each SRAM a BUFx8 of its own, placed at the driver of the nearest
net one level above the leaves, so that the long wire to the SRAM loads no
net of the tree.

.. list-table::
   :header-rows: 1

   * - Figure, after the tree and repair (flow estimate)
     - F1
     - F2
   * - Setup WNS at SS (ps)
     - +9.9
     - +9.8
   * - Hold worst, SS and FF (ps)
     - -71.8
     - +8.0
   * - Hold buffers
     - not counted
     - 7,761
   * - Leaf changes along the chains
     - 2,685
     - 2,685
   * - SLVT share
     -
     - 0.40% (455 of 114,804 cells)

The chains hold 1,260 to 1,262 flip-flops each, and chain 15 holds the
172 ``cfg_clk`` flip-flops. The scan shift simulation passed on the netlist
written from F2's clock tree database, 0 wrong bits in every chain.

Global routing
--------------

A scratch global route of F1's clock tree database (five extra iterations
allowed, ``-allow_congestion``) needed three extra iterations to clear its
overflow, and then ended with none, in 27 minutes with pin access::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              914695        358858           39.23%             0 /  0 /  0
  M3             1033592        368889           35.69%             0 /  0 /  0
  M4              981129        205321           20.93%             0 /  0 /  0
  M5              838481         91206           10.88%             0 /  0 /  0
  M6              803631         89453           11.13%             0 /  0 /  0
  M7              632545          3343            0.53%             0 /  0 /  0
  Total          5204073       1117070           21.47%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 857232 um

The overflow is local, on M2 and M3, while M5 to M7 carry little. F2's own
global route had started its extra iterations when the work stopped, so
detailed routing, GDS and the complete sign-off were not run.
