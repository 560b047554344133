C1 to C3: clock tree, scan chains, SRAM clocks and pin access
==============================================================

C1 and C2 started from the placed database of P3 (commit 3c2bde8) with the
back-end scripts of commit e6ff560 in two forms. C3 ran the whole flow
again on an RTL that moved the region records to SRAM bits 127:2 (commit
4591339, since reverted). All three stopped at or before global routing,
and their databases are not kept.

In C1 the chains were stitched by location before the tree, and each SRAM
clock pin was hung on the nearest ungated leaf net. Hold repair then needed
12,038 buffers, 9,588 of them driving an SI pin, and still left the line
buffer's write data short::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 12038 hold buffers.
  worst slack max 8.97
  worst slack min -52.18

The shift paths failed where two neighbouring flip-flops sat on different
clock leaves. The SRAM inputs need 50 ps of hold, and a leaf clocks the
SRAM as late as its latest flip-flop, so the write data from the window
former's gated registers arrived too early.

C2 moved the stitching after the tree, so that the flip-flops of one leaf
follow each other along a chain (2,590 leaf changes in 19,081 flip-flops),
and hung each SRAM clock pin on the net that feeds the nearest leaf
buffer, one buffer ahead of its registers.

.. list-table::
   :header-rows: 1

   * - Figure, after the tree and repair
     - C1
     - C2
     - C3
   * - Hold buffers
     - 12,038
     - 6,151
     - 5,255
   * - Setup WNS, flow estimate (ps)
     - +9.0
     - +10.3
     - +10.1
   * - Hold worst, flow estimate (ps)
     - -52.2
     - +14.0
     - +14.7
   * - Utilization after the tree
     - 55%
     - 56%
     - 55%

Global routing of C1 stopped at pin access::

  [ERROR DRT-0073] No access point for u_flush/g_sram\[2\].u_sram/u_macro/rd_out[0] (fakeram_256x128).
  [ERROR DRT-0073] No access point for u_flush/g_sram\[0\].u_sram/u_macro/rd_out[0] (fakeram_256x128).

Every pin of a turned 256x128 macro lies off the M4 tracks (DRT-0418), and
the router reaches them through M5. In scratch sessions on the placed
database, pin access failed on the same pins with the power grid removed,
with every standard cell removed, with the SRAMs moved by 12 nm to 4 um in
x or by 18 and 30 nm in y, and in R270, MXR90 and MYR90 in every mix tried.
When the two SRAMs were swapped, the failure followed the instances, not
the places. C3 left rd_out[1:0] unused, and the same error then named
rd_out[2], the first pin still connected::

  [ERROR DRT-0073] No access point for u_flush/g_sram\[0\].u_sram/u_macro/rd_out[2] (fakeram_256x128).

With the four SRAMs upright (R0 and MY), pin access passed. The floorplan
now stands them upright along the north edge in two facing pairs, one pair
a bank, with their pins across a 20 um channel, and the RTL change of C3
was reverted. flow/post_floorplan.tcl still takes unused macro outputs off
their nets (22 of them), so that the router looks for no access point there.
