ALF estimator integration
=========================

``alf_est`` is a hard block of 256.77 um x 171.18 um (43,954 um2) on ASAP7,
and the chip carries two of them, one on each encoder pipe. Its stream
ports face the pipe's loop-filter stage, statistics DMA and ALF filter
stage along the south edge, and its register and test ports are on the west
edge. The ports and their behaviour are specified in the ALF estimator
interface, and the views that you place and time are written by ``make
handoff``.

Every figure below comes from the database of run F14 ECO and its
sign-off report, unless a row says otherwise. That sign-off gave SIGNOFF
PASS (28 checks) with nothing pending, and the release bars passed on the
same database (29 checks, record 21 of 21). Run F15, the clean build of
one commit that release 2.0 carries, rebuilt that database byte for byte
and repeated every figure of its sign-off. A figure marked as an estimate
rests on the SRAM views, which have a typical corner only.

Outline and pins
----------------

The die is 256.77 um wide and 171.18 um tall, with the long side south. The
rows fill a core of 2.052 um to 254.718 um in x and 2.16 um to 169.02 um in
y, so a margin of 38 sites on the west and east and 8 rows on the south and
north holds nothing but the pins. Keep the chip's own cells at least 2 um
from the outline on every side, the same halo as the block keeps around its
own SRAMs.

Every signal pin lies on the outline, on a track of its layer. The order is
frozen with the RTL, and the Pin order document gives the centre of every
pin. In each group the handshake pins come first, then the data bits from
bit 0 up, then ``last``, and the layers alternate pin by pin.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 12 30

   * - Edge
     - Group, in order (west to east, south to north)
     - Pins
     - Layers
     - Span (um)
   * - south
     - ``smp_valid``, ``smp_ready``, ``smp_data``
     - 50
     - M5, M7
     - x 8.124 to 48.400
   * - south
     - ``clk``, ``rst_n``
     - 2
     - M5
     - x 55.212 and 57.756
   * - south
     - ``sto_tvalid``, ``sto_tready``, ``sto_tdata``, ``sto_tlast``
     - 131
     - M5, M7
     - x 61.884 to 133.260
   * - south
     - ``sti_tvalid``, ``sti_tready``, ``sti_tdata``, ``sti_tlast``
     - 131
     - M5, M7
     - x 138.924 to 210.300
   * - south
     - ``flt_valid``, ``flt_ready``, ``flt_data``, ``flt_last``
     - 67
     - M5, M7
     - x 218.508 to 251.388
   * - west
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - M4, M6
     - y 72.348 to 102.252
   * - west
     - ``test_mode``
     - 1
     - M4
     - y 104.412
   * - west
     - ``cfg_clk``, ``cfg_rst_n``
     - 2
     - M4, M6
     - y 108.684 and 110.416
   * - west
     - ``reg_req``, ``reg_we``, ``reg_ack``, ``reg_addr``, ``reg_wdata``,
       ``reg_rdata``
     - 75
     - M4, M6
     - y 115.020 to 165.708
   * - top
     - ``VDD``, ``VSS``
     - 32 shapes each
     - M9
     - see `Supplies`_

A pin is 0.024 um x 0.084 um on M5, 0.032 um x 0.070 um on M7, and the same
turned on M4 and M6. The north and east edges carry no signal pin.

Routing over the block
----------------------

The block routes its signals and clocks on M2 to M7, and its standard-cell
rails are on M1 and M2. M8 and M9 carry only its power grid, so the chip can
run its own wires over the block on those two layers where the grid leaves
room:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Layer
     - What the block puts there
     - What the chip can use
   * - M9 (vertical)
     - The supply straps, 0.5 um wide, alternately VSS and VDD every 4 um
     - The 3.5 um between straps: 2,647 of the 3,158 M9 tracks over the core
   * - M8 (horizontal)
     - Pads of the grid's via stacks, about 0.19 um x 0.04 um and wider at
       the SRAMs, under every strap at every rail of its net, so every
       0.27 um in y across the block
     - M8 tracks clear of every pad: 543 of the 2,086 tracks over the core,
       about one in four
   * - M1 to M7
     - Signal, clock and rails
     - Nothing

The track counts were taken from F9's final DEF, whose power grid and
tracks F14 ECO's DEF repeats exactly, with a 0.04 um wire and 0.04 um
spacing on the 0.08 um track grid. A chip supply strap on M8 must
never cross the block, because the pads of both nets lie under it.

The abstract that ``make handoff`` writes (``write_abstract_lef
-bloat_occupied_layers``) obstructs every layer from M1 to M9 from the
origin to 254.718 um x 170.033 um, which leaves strips of 2.05 um along
the east edge and 1.15 um along the north edge open. A router that reads
it therefore routes nothing over the block but those strips.
To use the M8 and M9 tracks above, you need an abstract that obstructs only
the block's own shapes on M8 and M9, which ``make handoff`` does not write
yet.

Placing the two instances
-------------------------

The south pins follow the port order of the pipe's neighbours, from west to
east. Place each instance so that its neighbours meet that order:

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - Orientation
     - Stream pins
     - Order of the stream groups, west to east
     - Register and scan pins
   * - R0 (N)
     - south edge
     - ``smp_``, ``clk`` ``rst_n``, ``sto_``, ``sti_``, ``flt_``
     - west edge, ``reg_`` to the north
   * - MX (FS)
     - north edge
     - as in R0
     - west edge, ``reg_`` to the south
   * - MY (FN)
     - south edge
     - reversed, ``flt_`` to the west
     - east edge
   * - R180 (S)
     - north edge
     - reversed
     - east edge

R0 and MX keep the neighbours' order. MX suits an instance whose neighbours
sit north of it, for example the second pipe mirrored across a channel
that both pipes' neighbours share. MY and R180 reverse the order, so every
bus of that instance would cross its neighbours' on the way in. A rotation
by 90 degrees would turn the block's cells and routing directions across
the chip's, and is not allowed.

In R0 and MX the straps keep their x positions from the instance's west
edge (see `Supplies`_). In MY and R180 their west edges land at
x = 4.468 + 8k um (VSS) and 8.468 + 8k um (VDD) instead, and the chip's
grid must follow.

The block's tracks start at the platform's offsets from its origin, and the
site (0.054 um x 0.27 um) and the track pitches of M4 to M9 (0.036 um to
0.080 um) all divide 8.64 um. An R0 instance whose origin lies on a multiple
of 8.64 um from the chip's origin therefore keeps every pin on the chip's
tracks, provided that the chip's tracks have the platform's offsets too. An
MX instance cannot keep both its M4 and its M6 west pins on the chip's
tracks, because the die height of 171.18 um is no multiple of 16 nm, the
step that the two layers' grids share. The chip's router then reaches the
pins of one of the two layers off its tracks.

Supplies
--------

The supply pins are the block's M9 straps, 0.5 um wide:

.. list-table::
   :header-rows: 1
   :widths: 10 20 40 30

   * - Net
     - Shapes
     - x of the strap's west edge (R0)
     - y
   * - VSS
     - 32
     - 3.802 + 8k um, k = 0 to 31
     - 2.12 to 169.06 um (to 169.029 um on 12 of them)
   * - VDD
     - 31
     - 7.802 + 8k um, k = 0 to 30
     - 2.151 to 169.029 um
   * - VDD
     - 1
     - 233.786 um (a strap of 45.44 um over the channel west of the cost
       table)
     - 122.81 to 168.25 um

The block's static drop adds to the drop of the chip's grid, so the chip
gets what the block leaves of the 3% limit. On the workload at TT (0.7 V)
the block draws 87.09 mW, about 124 mA a rail.

.. list-table::
   :header-rows: 1
   :widths: 10 45 15 30

   * - Rail
     - Block's drop from its pins (F14 ECO sign-off, estimate)
     - Limit
     - Left for the chip's grid
   * - VSS
     - 2.20% (15.4 mV at ``u_solver/u_work/u_macro``, 250.5 um, 106.8 um)
     - 3%
     - 0.80% (5.6 mV)
   * - VDD
     - 2.82% (19.7 mV at ``u_solver/u_work/u_macro``, 250.5 um, 106.8 um)
     - 3%
     - 0.18% (1.3 mV)

Note that sign-off took each strap as an ideal source over its whole
length. A strap fed only at its ends adds its own drop. The kit's M9 has
about 0.4 ohm a square, so a strap of 167 um has about 130 ohm from end to
end, and its share of the current (about 4 mA) would drop some 60 mV at the
middle. That is a hand estimate, not a run, but it is far above the
1.3 mV that VDD leaves. The chip's grid must therefore reach every strap of
both nets along its length, from the Pad layer through V9, at a density
that its own analysis sets against the shares above.

SRAMs and power
---------------

The block holds seven SRAM macros. The power figures that the specification
gives for them are also the figures that sign-off's drop analysis adds to
each macro:

.. list-table::
   :header-rows: 1
   :widths: 24 34 10 14 18

   * - Macro
     - Instances
     - Count
     - Power (mW)
     - Total (mW)
   * - ``fakeram_256x128``
     - ``u_flush/g_sram[0..3].u_sram/u_macro`` (region records)
     - 4
     - 3.0
     - 12.0
   * - ``fakeram_256x64``
     - ``u_merge/u_cost/u_macro`` (group cost table)
     - 1
     - 2.0
     - 2.0
   * - ``fakeregfile_128x64``
     - ``u_window/u_line_buffer/u_macro`` (line buffer)
     - 1
     - 2.0
     - 2.0
   * - ``fakeregfile_64x64``
     - ``u_solver/u_work/u_macro`` (solver working memory)
     - 1
     - 1.5
     - 1.5
   * - Sum
     -
     - 7
     -
     - 17.5

Power of the block on the sustained workload (95.8 us, 8.34 uJ), function
mode at TT, from the sign-off of F14 ECO:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Power (mW)
   * - SRAMs (estimate): their views' own power on the workload, 27.5 mW,
       and the figures above, 17.5 mW
     - 45.02
   * - Sequential cells
     - 20.72
   * - Clock network
     - 13.01
   * - Combinational logic
     - 8.34
   * - Total (estimate), 1.01 mW of it leakage
     - 87.09

The activity comes from a simulation without cell delays, so glitch power
is left out.

The macros are the kit's fakeram and fakeregfile views, so the GDS holds
only their outlines. A real memory that takes the place of one must fit the
same outline and pins, or the block is placed and routed again.

Timing of a real memory
~~~~~~~~~~~~~~~~~~~~~~~

A memory that replaces one of the macros must meet, at its own pins and
at every corner, the limits below. They come from
``scripts/sram_timing_table.tcl`` on F14 ECO's database, at SS
for setup and FF for hold, with the constraints' SRAM derates (1.62 late
and 0.63 early on clock to output, 1.62 on both checks). Each limit is
the view's derated figure moved by the slack that the block leaves, so
it is the largest clock to output, the smallest clock to output, or the
largest setup or hold time that the block still meets. The slack in brackets is
what the fakeram view, derated, leaves.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Clock to output at SS, at most (ps)
     - Clock to output at FF, at least (ps)
     - Setup window at SS, at most (ps), tightest group
     - Hold window at FF, at most (ps), tightest group
   * - ``u_flush/g_sram[0].u_sram``
     - ``fakeram_256x128``
     - 845.9 (slack +492.7)
     - 39.0 (slack +98.4)
     - 222.2, address (slack +141.2)
     - 96.2, chip select (slack +15.2)
   * - ``u_flush/g_sram[1].u_sram``
     - ``fakeram_256x128``
     - 834.8 (slack +481.7)
     - 42.1 (slack +95.3)
     - 172.0, address (slack +91.0)
     - 109.7, address (slack +28.7)
   * - ``u_flush/g_sram[2].u_sram``
     - ``fakeram_256x128``
     - 823.9 (slack +470.8)
     - 30.2 (slack +107.2)
     - 164.3, address (slack +83.3)
     - 91.4, address (slack +10.4)
   * - ``u_flush/g_sram[3].u_sram``
     - ``fakeram_256x128``
     - 831.6 (slack +478.4)
     - 34.4 (slack +103.0)
     - 153.2, address (slack +72.2)
     - 97.9, write enable (slack +16.9)
   * - ``u_merge/u_cost``
     - ``fakeram_256x64``
     - 835.5 (slack +482.3)
     - 7.7 (slack +129.6)
     - 209.7, write data (slack +128.7)
     - 95.7, address (slack +14.7)
   * - ``u_solver/u_work``
     - ``fakeregfile_64x64``
     - 829.9 (slack +476.8)
     - 24.0 (slack +113.3)
     - 121.0, read enable (slack +40.0)
     - 95.6, write data (slack +14.6)
   * - ``u_window/u_line_buffer``
     - ``fakeregfile_128x64``
     - 845.5 (slack +492.3)
     - 10.4 (slack +126.9)
     - 330.5, write data (slack +249.5)
     - 110.9, write enable (slack +29.9)

Clock to output is 218 ps in every view, so 353.2 ps late and 137.3 ps
early after the derates. Both check windows of the views are 50 ps, 81 ps
after the derates. The full table, with every pin group and its worst pin,
is printed by ``SRAM_CORNER=SS`` or ``FF`` with ``SRAM_ODB`` and
``SRAM_SPEF`` set to the final database and its SPEF. These limits rest on
the typical-only views and are estimates.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 909 ps
     - Core clock, 1.1 GHz, setup uncertainty 27 ps, hold 8 ps. The
       tree's root buffer sits at the pin on the south edge.
   * - ``cfg_clk``
     - 5 ns
     - Register port and scan chain 15, asynchronous to ``clk``
   * - both
     - 10 ns
     - Scan shift

The block's tree puts the mean clock arrival at its registers at these
insertion delays, and the chip's tree must balance the ``clk`` and
``cfg_clk`` pins against them:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - F14 ECO sign-off
     - SS
     - TT
     - FF
   * - ``clk`` mean arrival
     - 348 ps
     - 261 ps
     - 212 ps
   * - ``clk`` port registers from the mean (limit 45.45 ps)
     - 26.7 ps
     - 20.9 ps
     - 18.7 ps
   * - ``cfg_clk`` mean arrival
     - 99 ps
     - 71 ps
     - 55 ps
   * - ``cfg_clk`` port registers from the mean (limit 250 ps)
     - 2.4 ps
     - 2.5 ps
     - 2.6 ps

Every port register takes its clock within the limit at every corner. The
farthest from the mean at SS is the sample port's ``u_window/beat[0]``,
26.7 ps before it.

The timing views give the same trees as clock-tree paths: at SS,
270 ps to 435 ps for ``clk`` and 72 ps to 87 ps for ``cfg_clk``, at FF
168 ps to 250 ps and 43 ps to 51 ps (F14 ECO, ``make handoff``).

Both resets are asynchronous inputs, active low. Each is synchronized by
two flip-flops of its own clock and resets that domain synchronously, so
the chip needs no recovery timing on them. Both clocks must run during a
reset. The minimum lengths, which the ALF estimator interface (Resets)
derives, are:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - Domain
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every unit on ``clk``
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - the register file (``u_regs`` on ``cfg_clk``)

With ``test_mode`` high the synchronizers are bypassed and the reset pins
act directly, so the tester must hold them steady through a shift.

The block is signed off in two modes. ``scan_en`` and ``test_mode`` are
constant by case analysis in each, so no view times a path from them.

.. list-table::
   :header-rows: 1
   :widths: 12 28 12 14 34

   * - Mode
     - Constraints
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - ``alf_est_func.sdc``
     - 0
     - 0
     - ``clk`` 909 ps, ``cfg_clk`` 5 ns
   * - ``shift``
     - ``alf_est_shift.sdc``
     - 1
     - 1
     - both 10 ns

No mode has ``scan_en`` low with ``test_mode`` high, the state of a capture
cycle. Its paths differ from those of the ``func`` mode only where the
resets bypass their synchronizers, and those are not timed.

Scan chains
-----------

The block has full scan in 16 chains. ``scan_en`` also drives the clock
gates' test enable, so it opens every gate during a shift. No chain changes
clock, so the two shift clocks need no fixed phase.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chain
     - Clock
     - Flip-flops
     - Output
   * - 0
     - ``clk``
     - 1,258
     - true
   * - 1 to 9
     - ``clk``
     - 1,259 each
     - inverted
   * - 10
     - ``clk``
     - 1,260
     - true
   * - 11 and 12
     - ``clk``
     - 1,259 each
     - inverted
   * - 13
     - ``clk``
     - 1,261
     - inverted
   * - 14
     - ``clk``
     - 1,259
     - inverted
   * - 15
     - ``cfg_clk``
     - 172
     - true

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The scan
flip-flops (``SDFH``) have only an inverting output, so a chain returns its
input inverted once for each flip-flop, and a chain of odd length returns
it inverted. The order of each chain is written by ``flow/scan_stitch.tcl``
to ``scan_chains.txt`` in the flow's reports, and ``make scan-shift``
shifted a random stream through every chain of F14 ECO's final netlist. The
chain order is not among the views yet.

Port budgets
------------

Each port delay counts from the mean clock arrival at the block's
registers, so a budget is the part of the period that the chip's side of
the path may take, as seen by the block's registers. Every minimum delay is
0. Sign-off drove every input with a ``BUFx2_ASAP7_75t_R`` and loaded every
output with 10 fF, and every port meets a buffer of the block first.

.. list-table::
   :header-rows: 1
   :widths: 20 40 12 14 14

   * - Interface (``func``)
     - Ports
     - Clock
     - Input max (ps)
     - Output max (ps)
   * - Loop-filter stage
     - ``smp_valid``, ``smp_data`` in, ``smp_ready`` out
     - ``clk``
     - 364
     - 364
   * - Statistics out
     - ``sto_tready`` in, ``sto_tvalid``, ``sto_tdata``, ``sto_tlast`` out
     - ``clk``
     - 455
     - 455
   * - Statistics in
     - ``sti_tvalid``, ``sti_tdata``, ``sti_tlast`` in, ``sti_tready`` out
     - ``clk``
     - 455
     - 455
   * - ALF filter stage
     - ``flt_ready`` in, ``flt_valid``, ``flt_data``, ``flt_last`` out
     - ``clk``
     - 409
     - 409
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in,
       ``reg_ack``, ``reg_rdata`` out
     - ``cfg_clk``
     - 2,500
     - 2,500
   * - Scan chains 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 455
     - 455
   * - Scan chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``cfg_clk``
     - 2,500
     - 2,500

In the ``shift`` mode the scan ports have 4,000 ps each way at 10 ns. The
functional ports carry no transfer during a shift, so they get a zero delay
and a bound of one shift period. ``rst_n`` and ``cfg_rst_n`` are bounded to
one period of their own clock in ``func`` (909 ps and 5 ns) and to 10 ns in
``shift``, with no hold check.

At the boundary you must time the following:

* Setup and hold of every path between the block's pins and the
  neighbours' registers, at SS and FF, with the block's timing views or its
  netlist and SPEF.
* The skew between the neighbours' clocks and the block's insertion delay.
  Any difference from the mean arrival above comes out of the budgets for
  setup and must be covered for hold.
* The wire and load on every output, if they exceed 10 fF, and the
  transition at every input, if it is slower than a ``BUFx2`` would give.
* The reset wires, which must arrive glitch-free within one period of
  their clock.

Paths between ``clk`` and ``cfg_clk`` need no timing at the chip, because
every crossing inside the block is synchronized or held by a handshake.

F14 ECO's boundary paths met these budgets. At SS the smallest setup
slack was +20.2 ps on an input path (``flt_ready`` into
``u_out/flt_data[23]``) and +52.3 ps on an output path
(``u_flush/read_select[0]`` to ``sto_tvalid``). At FF the smallest hold
slack was +3.9 ps on an input path (``smp_data[41]`` into
``u_window/beat[41]``) and +40.3 ps on an output path (into
``scan_out[9]``).

Views
-----

``make handoff`` builds the block to GDS if needed and writes the views
into ``build/handoff/`` from the final database, one ``openroad`` session a
step:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``alf_est.gds``
     - Layout, a copy of the flow's ``6_final.gds``. The SRAMs are outlines
       only.
   * - ``alf_est.v``
     - Flat netlist of the routed block, without fill and tap cells
   * - ``alf_est.spef``
     - Parasitics of the final report's extraction, one set of RC rules for
       both corners
   * - ``alf_est.lef``
     - Abstract: outline, signal pins, the M9 supply pins, and obstructions
       of M1 to M9 over all but the east and north strips (``write_abstract_lef
       -bloat_occupied_layers``)
   * - ``alf_est_func.sdc``, ``alf_est_shift.sdc``
     - Constraints of each mode, with every port budget resolved against a
       register whose clock arrives at this layout's mean
   * - ``alf_est_<mode>_<corner>_late.lib``,
       ``alf_est_<mode>_<corner>_early.lib``
     - Timing views of each mode (``func``, ``shift``) at SS and at FF, a
       late and an early file each. Read the late file with
       ``read_liberty -max`` and the early one with ``-min``. The values
       already carry the block's 5% OCV, so do not derate the block's arcs
       again. Inputs have no driving cell, outputs were measured at
       10 fF. Arcs through the SRAMs are estimates.

``write_timing_model`` alone gives views that leave out the derates and
carry the late clock-to-output delay only, and in the shift mode the kit's
clock-gate conditions stop the gated clocks, so that most scan ports had
no arc. Each view is written in a session that loads the libraries of its
own corner only: with several corners loaded, the timer gives the fast view
the slow corner's clock-to-output delays, which would hide hold misses at
the top. Each view session also reads the flip-flop libraries without
those conditions (as sign-off does), measures the flat boundary figures of
the routed database with OCV (input setup and hold, late and early clock
to output, feedthroughs), and ``scripts/handoff_liberty.py`` moves the
model's values onto them. In the shift mode the combinational paths from
``rst_n`` to ``smp_ready`` and ``sto_tvalid`` have no early figure, since
the mode removes hold on ``rst_n``, and the early file keeps the late
delay there.

``make handoff`` ends with ``make handoff-check``, which loads only the
views, each in a session of its own:

- the abstract against the pin order (edge, layer, first and last pin
  centre, bit order, no extra pin), the outline of 256.77 x 171.18 um and
  the 32 M9 straps of each supply;
- the GDS top cell's extent against the abstract;
- the Liberty pins against the abstract, in name and direction;
- each view, read through the timer into a wrapper, against the flat
  figures, within 0.01 ps, which covers the rounding of the written
  numbers.

Because the views are moved onto the flat figures, the last step shows
that the files carry those figures and that the timer reads them as
intended (late and early, every port group), not that the model is right
by a second method. ``make handoff-check-bad`` runs the same steps on
copies with a pin moved 1 um, an outline 1 um short and one setup arc
scaled by 1.05, and each fails. The clock-tree insertion figures in the
views are the model's own, without derates, and are not checked. The
inputs' figures assume an ideal edge at the port, so the slew of your
driver is not in them.

The resolved SDC files still refer port budgets to internal register pins
(``-reference_pin``), which you can't see through the views; use them with
the netlist and SPEF, and the clocks and exceptions alone with the views.

These figures rest on the SRAMs' typical-only views and are estimates: the
SRAM power of 45.0 mW and the block's 87.09 mW, the static drops of 2.20%
and 2.82% and so the chip's shares, the timing of every path through an
SRAM in the constraints and the timing views, and the SRAM timing table
above.
