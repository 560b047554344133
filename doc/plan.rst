ALF estimator specification
===========================

``alf_est`` estimates the adaptive loop filter of one AVS2/AVS3 encoder pipe.
It reads each CTU's reconstructed and original samples, forms the Wiener
correlation terms of the symmetric 9-coefficient filter (7x7 cross plus 3x3
square), adds them into 18 region records, and after the frame's last sample
merges adjacent luma regions, solves one filter for each merged group and
decides the per-CTU on/off flags. It is one flat block on ASAP7 with one
1.1 GHz core clock (``clk``), a 200 MHz configuration clock (``cfg_clk``),
about 50,000 standard cells and 7 SRAM macros. The ports, beat formats,
registers and reset rules are in the interface description (ALF estimator
interface). This page gives the function, the arithmetic that the reference
model and the RTL share bit for bit, and the implementation plan.

Filter and terms
----------------

The filter has nine taps. With the sample at the window centre ``p(0, 0)``
and ``p(dy, dx)`` the sample ``dy`` rows below and ``dx`` columns to the
right, the tap sums are:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Tap
     - Sum ``s(k)``
   * - 0
     - ``p(-3, 0) + p(3, 0)``
   * - 1
     - ``p(-2, 0) + p(2, 0)``
   * - 2
     - ``p(-1, -1) + p(1, 1)``
   * - 3
     - ``p(-1, 0) + p(1, 0)``
   * - 4
     - ``p(-1, 1) + p(1, -1)``
   * - 5
     - ``p(0, -3) + p(0, 3)``
   * - 6
     - ``p(0, -2) + p(0, 2)``
   * - 7
     - ``p(0, -1) + p(0, 1)``
   * - 8
     - ``p(0, 0)``

Taps 0 to 7 are 11-bit unsigned and tap 8 is 10-bit. With ``o`` the original
sample at the centre, a window adds ``s(i) s(j)`` to ``E(i, j)`` for
``i <= j`` and ``s(i) o`` to ``y(i)``. The products are exact. The terms are
numbered as on ``sto_``: term ``t`` for ``t < 45`` is ``E(i, j)`` in row order
over the upper triangle, and term ``45 + i`` is ``y(i)``. Every window of
every block is taken, including windows whose neighbourhood reaches into the
border.

A CTU's block sums fit 34 bits. Region records and accumulators are 42 bits.
Luma block sums are added into the record of the block's luma region. Chroma
block sums are shifted right by 2 bits, term by term, before they are added
into record 16 (Cb) or 17 (Cr), because a whole picture of saturated colour
would otherwise overflow 42 bits. A luma region of the largest picture, 4096
x 2176 samples, covers at most 16 x 10 CTUs, and its sums stay below
``2^41.3``.

Regions and their order
-----------------------

With ``W`` and ``H`` the picture's width and height in CTUs, a region column
is ``cw = (W + 1) / 4`` CTUs wide and a region row ``ch = (H + 1) / 4`` CTUs
tall (integer division). The CTU at column ``x`` and row ``y`` is in region
column ``min(x / cw, 3)`` and region row ``min(y / ch, 3)``, where a zero
``cw`` or ``ch`` puts every CTU into column or row 3. The raster region is
``r = 4 * row + column``. The standard numbers the regions along a connected
path, and a merged group is a run of consecutive indices in that order:

.. list-table::
   :header-rows: 1

   * - Raster region
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - Index
     - 0
     - 1
     - 4
     - 5
     - 15
     - 2
     - 3
     - 6
     - 14
     - 11
     - 10
     - 7
     - 13
     - 12
     - 9
     - 8

A region that no CTU falls into has an all-zero record.

Group sums and normalization
----------------------------

The group of indices ``i`` to ``j`` sums the records of those regions term by
term into 46-bit unsigned group sums ``G(t)``. The solver shifts all 54 sums
right by one common amount ``sh = max(0, b - 32)``, where ``b`` is the bit
length of the largest sum, so that ``A(t) = G(t) >> sh`` is below ``2^32``.
Below, ``A(i, j)`` is the normalized ``E(i, j)`` (with ``A(j, i) = A(i, j)``)
and ``Ay(i)`` the normalized ``y(i)``.

Solver arithmetic
-----------------

The solver works on 48-bit two's complement numbers. Each quantity has a
fixed binary point, written as the number of fraction bits. A number is held
as its raw integer, the value times two to the power of its fraction bits.
Two helper functions define every rounding and limit:

* ``rnd(x, s) = (x + 2^(s - 1)) >> s`` for ``s >= 1``, with ``>>`` the
  arithmetic shift, that is floor division by ``2^s``;
* ``sat48(x)`` limits ``x`` to ``-2^47`` to ``2^47 - 1``.

A sum is formed exactly from its terms and limited once, where stated.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Quantity
     - Fraction bits
     - Meaning
   * - ``a(i, j)``, ``w``, ``d(j)``, ``v``, ``z``
     - 15
     - Matrix and right-hand-side scale; ``a(i, j) = A(i, j) * 2^15``
   * - ``l(i, j)``, ``u``, ``x``
     - 31
     - Factor entries and the solution
   * - ``m(j)``
     - see below
     - Reciprocal mantissa of ``d(j)`` with its bit length ``n(j)``

Factorization, for ``j`` = 0 to 8:

1. For ``k < j``: ``v(k) = sat48(rnd(l(j, k) * d(k), 31))``.
2. For ``i = j`` to 8: ``w(i) = sat48(a(i, j) - sum over k < j of
   rnd(l(i, k) * v(k), 31))``.
3. ``d(j) = w(j)``. The pivot fails if ``d(j) <= 0`` or
   ``d(j) < a(j, j) >> 24``. The group then gets the identity filter (see
   below) and the factorization stops.
4. ``n(j)`` is the bit length of ``d(j)`` (1 to 47) and
   ``m(j) = floor(2^(45 + n(j)) / d(j))``, which lies in ``(2^45, 2^46]``.
5. For ``i > j``: ``l(i, j) = sat48(rnd(w(i) * m(j), n(j) + 14))``.

Substitution:

1. Forward, for ``i`` = 0 to 8: ``z(i) = sat48((Ay(i) << 15) - sum over
   k < i of rnd(l(i, k) * z(k), 31))``.
2. Scale: ``u(i) = sat48(rnd(z(i) * m(i), n(i) + 14))``.
3. Backward, for ``i`` = 8 down to 0: ``x(i) = sat48(u(i) - sum over k > i of
   rnd(l(k, i) * x(k), 31))``.

Coefficients:

1. For ``k`` = 0 to 7, ``c(k)`` is ``x(k) * 64`` rounded half away from zero:
   ``q = (|x(k)| + 2^24) >> 25`` and ``c(k) = q`` or ``-q`` by the sign of
   ``x(k)``.
2. Each ``c(k)`` outside -64 to 63 is clipped into that range and sets
   ``clip_outer``.
3. ``c(8) = 64 - 2 * (c(0) + ... + c(7))``, clipped into 0 to 127, which sets
   ``clip_center``. ``x(8)`` is not used.

On a pivot failure the coefficients are the identity filter, ``c(0)`` to
``c(7)`` = 0 and ``c(8)`` = 64, and ``pivot_fail`` is set.

Cost
----

Costs are in one absolute scale for every group, 4096 times the squared
error, less the original samples' energy, which is the same for every choice
and is left out. For a group with coefficients ``c`` that scale gives
``c^T E c - 128 c^T y``, and the normalized terms are shifted back by ``sh``.

For a solved group (no pivot failure) the quadratic term is formed from the
factors. The fraction bits of ``f`` and ``g`` keep the rounding error of ``q``
far below the gain of a filter, because ``d(0)`` carries the whole DC energy
of the group. ``g`` limits ``|f|`` to about 46,000, which only a group that is
close to singular reaches. For ``k`` = 0 to 8 with ``l(k, k) = 2^31``:

1. ``f(k) = sat48((c(k) << 24) + sum over i > k of rnd(l(i, k) * c(i), 7))``,
   with 24 fraction bits;
2. ``g(k) = sat48(rnd(f(k) * f(k), 32))``, with 16 fraction bits;
3. ``q = sum over k of rnd(d(k) * g(k), 31)``, exact;
4. ``p = c(0) Ay(0) + ... + c(8) Ay(8)``, exact;
5. ``D = (q - 128 p) << sh``.

For the identity filter, ``D_id = (4096 A(8, 8) - 8192 Ay(8)) << sh``. This is
computed for every group, from ``A(8, 8)`` and ``Ay(8)`` as they were before
the factorization.

The rate is ``R(c) = 4 + sum over k < 8 of se(c(k))``, where ``se(v)`` is the
length of the signed Exp-Golomb code of ``v``: with ``e = 2v - 1`` for
``v > 0`` and ``e = -2v`` otherwise, ``se(v) = 2 floor(log2(e + 1)) + 1``. The
identity filter has ``R = 12``. With ``lambda`` from the frame's
configuration (Q12.4), the group's cost is
``J = sat64(D + ((lambda * R(c)) << 8))`` and its identity cost
``J_id = sat64(D_id + ((lambda * 12) << 8))``, where ``sat64`` limits to a
signed 64-bit number. A pivot failure gives ``J = J_id``.

Merge search
------------

The decision pass solves every interval ``[i, j]`` of indices, ``0 <= i <=
j <= 15``, 136 groups, and stores ``J`` at address ``16 i + j`` of the cost
table. With ``B(0) = 0``, it then forms ``B(j + 1)`` as the least of
``sat64(B(i) + J(i, j))`` over ``i`` = 0 to ``j``, taking the smallest ``i``
on a tie, and traces the chosen starts back from ``B(16)``. Groups are
numbered 0 to ``G - 1`` in index order. The chosen groups are solved again
for their coefficients. Cb and Cr are solved as groups of one record each;
a component is on when it is enabled and its ``J`` is below its ``J_id``.

CTU decision
------------

For each CTU the pass reads its 54 luma block sums back on ``sti_`` and takes
the coefficients ``c`` of its region's group. With the CTU's own sums ``E``
and ``y``, not normalized, it forms
``Q = c^T E c - 128 c^T y - (4096 E(8, 8) - 8192 y(8))``, exactly, where
``c^T E c`` counts each off-diagonal term twice. The CTU's flag is 1 when
``luma_en`` is set and ``Q < 0``. A group with the identity filter gives
``Q = 0`` and so flag 0.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``alf_window``
     - Input framing, line buffer, original-sample queue, 7x7 window, tap
       sums and the tap-sum queue toward the array
   * - ``alf_corr_array``, ``alf_corr_lane``
     - ``LANES`` multiply-accumulate lanes, one 42-bit accumulator for each
       owned term, lane clock gates and the capture chain
   * - ``alf_flush``
     - Capture read-out, region record read-modify-write, per-CTU stream on
       ``sto_``
   * - ``alf_merge``
     - Decision-pass control, group sums, cost table, dynamic programming
   * - ``alf_solver``
     - Normalization, LDL^T, substitution, rounding, clipping and cost
   * - ``alf_ctu_pass``
     - Per-CTU sums from ``sti_`` and the on/off flags
   * - ``alf_out``
     - Frame header, region map, coefficients and flags on ``flt_``
   * - ``alf_regs``
     - Register port, staged and frozen configuration, both crossings
   * - ``alf_ctu_region``
     - CTU-to-region walk, shared by the flush and the CTU pass

``LANES`` is 18. Lane ``l`` computes term ``p * LANES + l`` in phase ``p``,
so a window takes three cycles and the array takes 367 Msamples/s at
1.1 GHz, against the 311 Msamples/s of 4K25 4:2:0. The plan started from 27
lanes (550 Msamples/s). The first synthesis at 27 lanes gave 137,000 cells
against the estimate of 50,000, and 18 lanes is the lane count of the
accepted range (18 to 36) that comes nearest the estimate. The RTL also
builds at 27 lanes, and both counts pass the front end's unit tests.

Pipeline and throughput
-----------------------

The core pipeline is line-buffer read, window column shift, tap sums,
operand select, multiply, product register and accumulate, each stage
registered. The accumulate stage is a single-cycle loop of the 42-bit add,
the clear multiplexer and the hold. The hold is done by one clock gate for
each lane, so the stall drives 18 gate enables and not 2,268 flip-flop
enables. The clear is replicated, one register for each lane. The nine tap
sums are registered once and copied into one register for each group of at
most nine lanes (two groups at 18 lanes), so no tap sum drives more than nine
lanes. Each lane keeps its three sums in a ring that turns once a product, so
one adder and one clock gate serve the lane.

At the end of a block the sums are captured into an 18-word shift chain,
which runs through the lane groups toward the flush, and the accumulators
are cleared in the same cycle. If the chain still holds an unsent block at
the next end of block, the lane gates close and the input stalls until it is
free. During a core reset the lane gates are forced open and the clear is
forced.

The input runs ahead of the array. The line buffer is a circular buffer of
768 reconstructed samples in raster order of the block, so the next block's
first rows are written while the array finishes the current one, and the
originals of the completed windows wait in a 128-entry queue. The window
former can form 0.86 windows a cycle, against the array's 0.5, and an
8-window queue covers the reloads at each row start.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 20 28

   * - Role
     - Macro
     - Count
     - Size (um)
     - Wrapper
   * - Line buffer
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - ``alf_sram_tp_128x64``
   * - Region records
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - ``alf_sram_sp_256x128``
   * - Group cost table
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42.0
     - ``alf_sram_sp_256x64``
   * - Solver working memory
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - ``alf_sram_tp_64x64``

Every wrapper registers the macro's read data, because the clock-to-output
of the views is 218 ps. Read data is therefore valid two cycles after the
access. A region record is 18 words of three 42-bit terms. Words 0 to 8 are
in the first SRAM of the bank and words 9 to 17 in the second, at address
``9r + (w mod 9)``, so a bank uses 162 of 256 words in each. Bank ``b`` holds
the frames of parity ``b``. A record word of 126 bits sits in bits 125:0 of
the macro. The SRAM views have one corner only, so their timing figures are
estimates, and the constraints derate them by the kit's own corner spread
(see Constraints).

Frame timeline
--------------

Frame ``N`` is accumulated into bank ``N mod 2``. After its last sample, the
decision pass runs while frame ``N + 1`` streams into the other bank. Each
bank keeps its own copy of the configuration, taken when its frame's first
beat is accepted. After frame ``N + 1``'s last beat, ``smp_ready`` stays low
until frame ``N``'s pass has sent its last beat, so frame ``N + 2`` never
takes a bank or a configuration that is still in use.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles, worst case at 64 x 34 CTUs
   * - Pipeline drain and last flush
     - 100
   * - 136 intervals, each group sum, solve and cost (1,500 at most)
     - 204,000
   * - Cb and Cr solves
     - 3,000
   * - Dynamic programming over the cost table
     - 1,000
   * - Second solve of the chosen groups (16 at most)
     - 24,000
   * - Header, region map and coefficients on ``flt_``
     - 100
   * - CTU pass, 2,176 CTUs of 18 beats at one beat every 4 cycles
     - 156,700
   * - Total
     - 389,000

The CTU pass runs at the rate of the statistics DMA, which the interface
description requires to be one beat every four cycles on average. The
total stays below the 400,000 cycles that the pipe's CTU hold buffer allows.

Clocks and resets
-----------------

``clk`` clocks every unit but the register file, which is on ``cfg_clk``. The
configuration crosses into ``clk`` as a frozen snapshot by a four-phase
request and acknowledge, and the status crosses back the same way. Each
reset is synchronized in its own domain by two flip-flops and resets the
domain's flip-flops synchronously, because the ASAP7 scan flip-flops have no
asynchronous reset. In test mode the synchronizers are bypassed.

Test
----

The design has full scan with 16 chains. Chain 15 holds the ``cfg_clk``
flip-flops and chains 0 to 14 the ``clk`` flip-flops, so no chain changes
clock and no lockup latch is needed. Flip-flops are swapped to ``SDFH`` cells
after the floorplan (``flow/scan_swap.tcl``) and stitched after the clock
tree (``flow/scan_stitch.tcl``). Each clock chain covers one horizontal band
of the core with an equal share of the flip-flops, runs east along the
band's lower half and back west along its upper half, and so starts and ends
near the scan ports on the west edge. Within a band, the flip-flops of one
clock leaf follow each other, so that most shift paths see no clock skew.
Each synchronizer's first stage is stitched just ahead of its own second
stage. Because ``SDFH`` has only ``QN``, a chain of ``n`` flip-flops returns
its input inverted ``n`` times. ``scripts/scan_shift.sh`` shifts a random
stream through every chain of the final netlist and checks it at
``scan_out``. The clock gates are ``ICG``
cells behind ``alf_clock_gate``, with the test enable on ``scan_en``. In the
``shift`` mode, ``scan_en`` and ``test_mode`` are 1 by case analysis, and every
clock runs at 10 ns.

The CTU pass forms ``Q`` one term a cycle on one 34 x 16 product path, so a
CTU takes 54 cycles, one beat every three cycles. That is faster than the one
beat every four cycles that the statistics DMA must sustain.

Clock tree
----------

``clk`` enters on the south edge between the sample input and the
statistics output, where the window former and the array meet, and the
tree's root buffer sits at that pin. The tree is built by
``clock_tree_synthesis`` from LVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` cells,
with leaf clusters of at most 16 sinks within 40 um. The 142 clock gates get
subtrees of their own, and the builder balances their latency against the
free branches. From the clock tree on, the stages estimate clock wires with
the M5 resistance (19 ohm/um) in place of the platform's 51 ohm/um, since
the tree routes on M4 to M7 (``flow/set_rc.tcl``, which ``mk/flow.mk`` passes
as ``LAYER_PARASITICS_FILE``). Up to F12 the file was passed as
``SET_RC_TCL``, which the installed flow never reads, so F11's and F12's
trees were built and repaired on the platform's estimate (F12 record). On
F12's placement the corrected estimate gave a tree 36 ps shorter at SS,
1,806 fewer hold buffers and 8 clock-gate moves instead of 20 (trial T2,
F14 record).

The SRAM clock pins are taken off the clock net before the tree is built,
so that the builder puts them on no macro tree of their own
(``flow/pre_cts.tcl``). After the tree, each SRAM gets a ``BUFx8`` of its own,
placed at the driver of the nearest ungated net one level above the leaves
and fed from that net (``flow/post_cts.tcl``). The SRAM is then clocked about
one buffer ahead of the registers around it, which leaves room for its 50 ps
input hold time, and the wire to its pin loads no net of the tree.

The builder hangs each clock gate on a leaf net, so the registers behind a
gate arrive later than the free leaves by the gate and its own buffers: on
F11's tree, 57 of the 142 gated branches arrived 40 to 57 ps after the mean
at SS, and sign-off failed the port-register skew (59.4 ps against 45.45 ps,
on the sample-port registers behind ``u_window/u_beat_gate``). After the
chains are stitched, ``flow/post_cts.tcl`` therefore times the arrivals of
``clk`` with the tree built, finds the registers on port paths (the fanout
of the data and scan inputs and the fanin of the outputs), and hangs each
clock gate whose port registers arrive more than ``PORT_GATE_LATE_PS``
(15 ps) after the mean at either corner one level higher up the tree, on
the net that feeds the buffer driving it. The arrivals are timed again after
each round, since each move loads the net above, for at most eight rounds.
Clock gates without port registers stay where the builder put them.

The constraints are then read again, so that the port
budgets count from the mean arrival of the built tree, and setup and hold
are repaired with 10 ps and 15 ps of margin at both corners. The flow leaves
``scan_en`` free during repair, so that the shift paths into ``SI`` are
repaired for hold too.

Floorplan
---------

The die is 256.77 um x 171.18 um, 1.5:1 with the long side south, around a
core of 252.67 um x 166.86 um. It is sized from the synthesis at 18 lanes:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - Standard cells after synthesis (108,202 cells)
     - 14,526
   * - Scan flip-flops in place of plain ones (18,851 at 0.073 um2 more)
     - 1,376
   * - SRAM macros
     - 6,835
   * - Sum, at 54% utilization
     - 42,100

The data flows from the south-west corner east through the array, north into
the region SRAMs, east into the solver and south to the output.
``flow/floorplan.py`` finds the macros by master and the ports by prefix and
places them as follows:

* the four region SRAMs upright along the north edge in two pairs, one pair
  a bank, the west SRAM of each pair mirrored (MY), so that each pair's pins
  face each other across a 20 um channel that holds the read registers.
  Turned SRAMs would have their pins off the M4 tracks, and the router finds
  no access point on some of them (DRT-0073);
* the cost table and the working memory on the east edge, upright, pins
  facing west, with an 8 um channel to the region SRAMs;
* the line buffer on the west edge, mirrored so that its pins face east,
  near the sample input;
* the stream ports on the south edge on M5 and M7 in the order ``smp_``,
  ``sto_``, ``sti_``, ``flt_`` from west to east, with ``clk`` and ``rst_n``
  between the sample input and the statistics output;
* ``reg_``, ``cfg_clk``, ``cfg_rst_n``, ``test_mode`` and ``scan_`` on the
  west edge on M4 and M6.

Every macro has a 2 um halo. ``scripts/check_floorplan.py`` holds the placed
design to these rules, to the aspect ratio and utilization, to the routing
and supply layers, and to scan flip-flops only.

Power grid and threshold voltage
--------------------------------

The standard-cell rails are on M1 and M2, and the power straps are on M9,
0.5 um wide at an 8 um pitch, with via stacks down to the rails. Each
stack has at most two cuts across the strap, because the pads of stacks
as wide as the strap closed the M3 tracks under it, and 1 um straps
overflowed global routing along every strap. With two-cut stacks, run F6
routed clean, and sign-off's static drop on the workload was 2.79% on VDD
and 2.75% on VSS, against 3%. Every SRAM
stands upright, so its M4 supply bars run east to west under the M9 straps
and join them by via stacks. Signal and clock routing ends at M7, and the
block's supply pins are the M9 straps.

LVT is the first threshold, so flip-flops, clock buffers and ties are LVT.
Synthesis maps to LVT and RVT only, because the first synthesis with SLVT
allowed gave 29.3% SLVT cells, over the limit of 28%. The repair steps can
swap in SLVT cells on failing paths.

Synthesis keeps the RTL's registers and their names, so that the sign-off
rtl check pairs each flip-flop with its RTL register: register arrays
become flip-flops as soon as the RTL is read, before Yosys can widen their
words, and the window former's two equal registers ``lb_read`` and
``read_valid[0]`` are kept apart (``flow/synth_canonicalize.tcl``).

Constraints
-----------

``constraints/alf_est_func.sdc`` and ``constraints/alf_est_shift.sdc`` are
arranged by clock and interface. Port delays count from the mean clock
arrival at the registers, so they follow the clock tree. Every cell and net
carries a 5% derate. The two clocks are asynchronous, so each crossing is
bounded by a maximum delay of one ``clk`` period that ignores clock
latency, with hold removed. The crossing data is held stable by the
four-phase handshake, so this bound only keeps the data ahead of the
synchronized request.

The SRAM views have one corner only, so the SRAM arcs take the widest
corner spread of the kit's flip-flop and buffer arcs at mid-table, as
``scripts/sram_corner_ratios.py`` reads it from the installed Liberty
files, with the 5% on-chip variation on top:

.. list-table::
   :header-rows: 1

   * - SRAM arc
     - Ratio of the kit
     - Derate
   * - Clock to output, late
     - SS/TT 1.538 (SDFHx1 setup)
     - 1.62
   * - Clock to output, early
     - FF/TT 0.673 (SDFHx1 setup)
     - 0.63
   * - Setup and hold checks
     - SS/TT 1.538
     - 1.62, early and late

The timer scales a hold check by the early check derate, so both windows
grow to 81 ps. One pair of values holds at every corner, because the
constraints are the same at SS, TT and FF. ``scripts/sram_timing_table.tcl``
prints, from a routed database, the clock-to-output and the setup and hold
windows that the block needs of a real memory, with the slack left on each.

Every net is limited to 32 loads (``set_max_fanout``). The flow's own SDC
copies lose this line, so the placement and global-route repair steps set
it again.

RTL freeze
----------

The RTL is frozen as of commit a68e8ca, whose RTL equals that of the trial
netlist (commit 3c2bde8). The pin order in ``doc/pin_order.rst`` is frozen
with it: ``flow/floorplan.py`` places the ports in that order, and
``scripts/check_floorplan.py`` holds each group to its edge and layers.

A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message, and passes the bench, coverage
and mutants before it lands. A change that moves or adds a port also
changes ``doc/pin_order.rst`` and is handed to the top level with it.
