S1: SRAM corner derates
=======================

The SRAM views are typical only, and up to F9 the constraints derated
their clock-to-output by 0.90 early and 1.10 late. F9's worst hold path at
FF (+4.5 ps) runs near the line buffer, so the question was whether the
margins hold on a real memory at the slow and fast corners.

Corner ratios of the kit
------------------------

``scripts/sram_corner_ratios.py`` reads the installed ASAP7 Liberty files
at the fourth of seven index points on both axes (40 ps input slew, and
the middle of each cell's own load range), for the flip-flop that the
design uses (SDFHx1), two plain flip-flops and three buffers, in LVT and
RVT. Some of its lines::

    SDFHx1_ASAP7_75t_L     CLK->QN  rising_edge    cell_rise           40/5.76      66.289    94.290    48.942   1.422   0.738
    SDFHx1_ASAP7_75t_L     CLK->D   setup_rising   rise_constraint     40/40        18.293    25.000    12.305   1.367   0.673
    SDFHx1_ASAP7_75t_R     CLK->D   setup_rising   fall_constraint     40/40        13.007    20.000    10.000   1.538   0.769
    BUFx2_ASAP7_75t_R      A->Y     combinational  cell_rise           40/11.52     48.677    70.281    35.122   1.444   0.722

    largest SS/TT  1.538  (SDFHx1_ASAP7_75t_R setup_rising fall_constraint)
    smallest FF/TT 0.673  (SDFHx1_ASAP7_75t_L setup_rising rise_constraint)

Clock to output spreads 1.41 to 1.50 at SS and 0.71 to 0.75 at FF, the
buffers 1.34 to 1.44 and 0.72 to 0.78, and the setup checks give the
extremes. Both are far wider than the 10% that the constraints held. Hold
checks are printed but not used: their values are a few ps and change
sign across the table (SDFHx1_R hold fall is 3.1 ps at TT and 5.2 ps at
SS). The script exits 1 on a missing cell, a table that is not 7 x 7 or
a truncated file, each tried once.

How the timer applies a derate
------------------------------

A one-macro trial in ``sta`` (setup and hold of the fakeram both 50 ps)
showed that ``-cell_delay`` derates scale only clock-to-output, never the
checks, and that a hold check is scaled by the early ``-cell_check``
derate: 0.8 shrinks it to 40 ps, 1.2 grows it to 60 ps. F9's SRAM
windows were therefore never derated at all.

Derates
-------

The SRAM arcs now take 1.62 late and 0.63 early on clock-to-output
(1.538 x 1.05 = 1.615 and 0.673 x 0.95 = 0.639), and 1.62 early and late
on the checks, so that both windows grow from 50 to 81 ps. The same pair
holds at every corner, because the constraints are the same at SS, TT and
FF.

On F9's routed database (one corner a session, ``6_final.spef``) the new
derate moves each SRAM pin group as follows:

.. list-table::
   :header-rows: 1

   * - Pin group
     - Old derate (ps)
     - New derate (ps)
   * - Read data, setup at SS
     - +579.7 to +603.1
     - +466.3 to +489.7
   * - Read data, hold at FF
     - +151.8 to +190.6
     - +92.9 to +131.7
   * - Worst input group, setup at SS
     - +122.9
     - +91.9 (u_solver/u_work write data)
   * - Worst input group, hold at FF
     - +12.5
     - -18.5 (u_flush/g_sram[1] write data)

Ten input groups miss hold at FF under the new derate, by 0.7 to 18.5 ps,
on the write data, write enable and address of the region SRAMs, the
cost table and the line buffer's read address. The flow's hold repair
reads the same constraints, so it buffers these pins in the next build
(F10). The old figures agree with F9's sign-off timing of the same pins
to 0.1 ps.

The +4.5 ps hold path of F9 starts at the line buffer wrapper's
flip-flop ``u_window/u_line_buffer/rdata[23]``, which registers the read
data, and ends at a stream word. No SRAM arc lies on it, so the derate
does not move it. Its launch clock arrives 60 ps before its capture
clock at FF.

The STA-1140 warning
--------------------

The flow's stages read each SRAM Liberty file twice, with
``read_liberty -corner ss`` and then ``-corner ff``, and the second read
warns that the library already exists. OpenSTA then makes a second
library of the same name for the FF corner. A trial in which the FF read
took a marked copy (clock-to-output 0.318 ns) changed the FF timing of
the line buffer's read data and left SS as it was, and the flow's
two-corner session gave the same SRAM slacks as one-corner sessions
(+600.42 setup, +190.55 hold). The flow therefore times each corner with
the views that it reads, and ``get_lib_cells */fakeregfile_128x64`` finds
both copies, so the derate reaches both. Sign-off reads one corner a
session and does not meet the warning.

Not checked
-----------

The kit's SRAM threshold-voltage libraries were not measured. The
derate rests on the ratios of logic cells, not of any memory, so the
table of what the block needs of a real memory (see the integration
notes) is the figure to hand over.
