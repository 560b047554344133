ALF estimator interface
=======================

You connect ``alf_est`` to the loop-filter stage, the statistics DMA, the ALF
filter stage and the register bus. This page gives every port, beat format,
register and reset rule that you need to drive the block or to verify it.
Everything on the stream ports is on ``clk``. The register port is on
``cfg_clk``, which is asynchronous to ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 909 ps or slower (see `Resets`_)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous input
   * - ``cfg_clk``
     - in
     - 1
     - Configuration clock, 5 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - Configuration reset, active low, asynchronous input
   * - ``smp_valid``
     - in
     - 1
     - Sample beat valid
   * - ``smp_ready``
     - out
     - 1
     - Sample beat accepted when high with ``smp_valid``
   * - ``smp_data``
     - in
     - 48
     - Sample beat, see `Sample beat`_
   * - ``sto_tvalid``
     - out
     - 1
     - Per-CTU statistics out, AXI4-Stream
   * - ``sto_tready``
     - in
     - 1
     -
   * - ``sto_tdata``
     - out
     - 128
     - See `Statistics beats`_
   * - ``sto_tlast``
     - out
     - 1
     - High on the 18th beat of each CTU
   * - ``sti_tvalid``
     - in
     - 1
     - Per-CTU statistics back in, AXI4-Stream
   * - ``sti_tready``
     - out
     - 1
     -
   * - ``sti_tdata``
     - in
     - 128
     - Same format as ``sto_tdata``
   * - ``sti_tlast``
     - in
     - 1
     - Expected on the 18th beat of each CTU
   * - ``flt_valid``
     - out
     - 1
     - Filter parameters to the ALF filter stage
   * - ``flt_ready``
     - in
     - 1
     -
   * - ``flt_data``
     - out
     - 64
     - See `Filter stream`_
   * - ``flt_last``
     - out
     - 1
     - High on the last beat of a frame's parameters
   * - ``reg_req``
     - in
     - 1
     - Register request
   * - ``reg_we``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - Byte address, multiple of 4
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - One-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - Test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs

The streams follow the AXI4-Stream handshake. A beat transfers on a rising
edge of ``clk`` at which valid and ready are both high. A source never drops
valid or changes data before its beat transfers. ``alf_est`` never makes a
valid depend on a ready of the same port, and its ready outputs do not depend
combinationally on any input. The one exception is test mode, in which
``rst_n`` gates ``smp_ready``, ``sti_tready``, ``sto_tvalid`` and
``flt_valid`` directly, and ``cfg_rst_n`` gates ``reg_ack``.

Sample beat
-----------

The loop-filter stage sends each CTU as three component blocks, luma, Cb and
Cr, and the CTUs of a frame in raster order. A block is sent with its
three-sample border as a bordered array of ``(w + 6) x (h + 6)`` samples in
raster order, two horizontally adjacent samples a beat. Here ``w`` and ``h``
are the block's width and height without the border: 64 for a full luma
block, and less at the right and bottom edges of the picture. Both ``w`` and
``h`` of a luma block must be multiples of 8, and each chroma block is half
its luma block's width and height (4:2:0). The loop-filter stage fills the
border outside the picture by its own padding rule. The project's test
cases assume that it repeats the nearest picture sample, in each direction.

Each beat also carries the two original samples whose windows it completes.
A window is centred on an inner sample. The window centred on bordered
position (row ``y``, column ``x``) is complete when the sample at
``(y + 3, x + 3)`` arrives. So the beat that holds bordered samples
``(r, c)`` and ``(r, c + 1)``, with ``r >= 6`` and ``c >= 6``, carries the
original samples at inner positions ``(r - 6, c - 6)`` and ``(r - 6, c - 5)``,
that is three rows and three columns behind. Every other beat carries zero in
both original fields.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``rec0``
     - Reconstructed sample at column ``c``
   * - 19:10
     - ``rec1``
     - Reconstructed sample at column ``c + 1``
   * - 29:20
     - ``org0``
     - Original sample of the window that ``rec0`` completes, else 0
   * - 39:30
     - ``org1``
     - Original sample of the window that ``rec1`` completes, else 0
   * - 40
     - ``row_last``
     - Last beat of a bordered row
   * - 41
     - ``block_last``
     - Last beat of the block
   * - 42
     - ``frame_first``
     - First beat of a frame (first beat of its first luma block)
   * - 43
     - ``frame_last``
     - Last beat of a frame (last beat of its last Cr block)
   * - 45:44
     - ``comp``
     - 0 luma, 1 Cb, 2 Cr, constant over a block
   * - 47:46
     - reserved
     - Must be 0

The first beat after a reset, and the first beat after a ``frame_last`` beat,
must have ``frame_first`` set. The number of CTUs in the frame must equal the
picture size in CTUs that is configured for that frame.

Statistics beats
----------------

For every luma block, ``sto_`` carries the block's 54 sums as 18 beats, in
term order. Beat ``w`` (0 to 17) holds terms ``3w``, ``3w + 1`` and
``3w + 2``. Terms 0 to 44 are the autocorrelation sums ``E(i, j)``,
``i <= j``, numbered row by row over the upper triangle, so that term 0 is
``E(0, 0)``, term 8 is ``E(0, 8)``, term 9 is ``E(1, 1)`` and term 44 is
``E(8, 8)``. Terms 45 to 53 are the cross sums ``y(0)`` to ``y(8)``.
``sto_tlast`` is high on beat 17. Chroma blocks are not streamed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 41:0
     - Term ``3w``, unsigned
   * - 83:42
     - Term ``3w + 1``, unsigned
   * - 125:84
     - Term ``3w + 2``, unsigned
   * - 127:126
     - 0

The statistics DMA stores the stream and returns the same beats on ``sti_``
in the same order for the decision pass of that frame. It must offer them
without waiting for ``sti_tready``, as AXI4-Stream requires, because
``alf_est`` raises ``sti_tready`` only while ``sti_tvalid`` is high and a
decision pass needs statistics. ``alf_est`` reads a beat in the two cycles
before it transfers and raises ``sti_tready`` at most once in any three
consecutive cycles, so the DMA must hold ``sti_tdata`` stable while
``sti_tvalid`` is high. ``alf_est`` counts 18 beats a CTU and takes
``sti_tlast`` only as a check, and reads every CTU of the frame, also while
``luma_en`` is 0. A
``sti_tlast`` that is missing on beat 17, or present on another
beat, sets the ``sti_error`` status bit, and the pass goes on by the count.

Filter stream
-------------

After a frame's decision pass, ``flt_`` carries the frame's parameters, one
beat after the other:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Beat
     - Content
   * - 0
     - Header
   * - 1
     - Region map
   * - 2 to ``1 + G``
     - Luma coefficients of groups 0 to ``G - 1``, ``G`` the number of groups
   * - ``2 + G``
     - Cb coefficients
   * - ``3 + G``
     - Cr coefficients
   * - ``4 + G`` on
     - CTU flags, ``ceil(N / 64)`` beats for ``N`` CTUs; ``flt_last`` on the last

Header beat:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 7:0
     - Frame number, counted from 0 after a core reset, modulo 256
   * - 8
     - ``luma_on``: ``luma_en`` of the frame's configuration
   * - 9
     - ``cb_on``: ``cb_en``, and the Cb filter cost below the identity cost
   * - 10
     - ``cr_on``: ``cr_en``, and the Cr filter cost below the identity cost
   * - 15:11
     - ``G``, number of luma groups, 1 to 16
   * - 23:16
     - Picture width in CTUs
   * - 31:24
     - Picture height in CTUs
   * - 32
     - ``clip_outer``: an outer tap of a sent filter was clipped
   * - 33
     - ``clip_center``: a centre tap of a sent filter was clipped
   * - 34
     - ``pivot_fail``: a sent filter is the identity after a pivot failure
   * - 63:35
     - 0

The three status bits cover every filter that has a coefficient beat, that
is the ``G`` luma groups and the Cb and Cr filters, whether or not ``cb_on``
and ``cr_on`` are set. The Cb and Cr beats carry the solved filter in either
case, and the identity filter after a pivot failure. While ``luma_en`` is 0
the merge search still runs, and ``G``, the region map and the group
coefficients are sent as usual. Every pass therefore makes ``136 + 2 + G``
solves.

Region map beat: bits ``4r + 3 : 4r`` hold the group number (0 to ``G - 1``)
of luma region ``r`` in raster order, ``r`` = 0 to 15.

Coefficient beat: bits ``7k + 6 : 7k`` hold tap ``c(k)`` for ``k`` = 0 to 7 as
a 7-bit two's complement number (-64 to 63), and bits 63:56 hold the centre
tap ``c(8)``, 0 to 127. The taps are Q6, so a filter with all outer taps 0 and
a centre of 64 passes its input unchanged.

CTU flag beats: bit ``n mod 64`` of flag beat ``n / 64`` is the luma on/off
flag of CTU ``n`` in raster order. Unused bits of the last beat are 0. While
``luma_en`` is 0, every flag is 0.

Registers
---------

The register port is a request/acknowledge port on ``cfg_clk``. You raise
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and hold them until
``reg_ack`` is high. The block raises ``reg_ack`` for one cycle after each
``cfg_clk`` edge that samples ``reg_req`` high while ``reg_ack`` is low, so a
new request is acknowledged in the cycle after it is raised, unless a
configuration reset meets it (see `Resets`_). A write takes
effect on the edge at which ``reg_ack`` is high, and read data is valid on
``reg_rdata`` during that cycle. You can drop ``reg_req`` in the next cycle,
or keep it high with new fields to start the next request, which is then
acknowledged exactly two cycles after the previous ``reg_ack``.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 20 48

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0xA1F0_0112
     - [7:0] lane count, the build's ``LANES`` (18), [15:8] version (1),
       [31:16] 0xA1F0
   * - 0x04
     - ``CTRL``
     - RW
     - 0x0000_0007
     - [0] ``luma_en``, [1] ``cb_en``, [2] ``cr_en``
   * - 0x08
     - ``PICTURE``
     - RW
     - 0x0000_223C
     - [7:0] width in CTUs, 1 to 64; [15:8] height in CTUs, 1 to 34
   * - 0x0C
     - ``LAMBDA``
     - RW
     - 0x0000_0100
     - [15:0] rate weight, Q12.4 in squared-error units a bit
   * - 0x10
     - ``COMMIT``
     - W, R
     - 0
     - Write: send the configuration to the core. Read: [0] transfer busy,
       [1] commit waiting. Bit 1 can be set while bit 0 is clear. Once
       ``COMMIT`` reads 0, the core holds the snapshot of the last ``COMMIT``
       write, unless a reset of either domain has fallen since that write
       (see `Resets`_ for both).
   * - 0x14
     - ``STATUS``
     - RO
     - 0
     - Last decided frame: [7:0] frames decided, modulo 256. A read that
       is acknowledged 6 or more ``cfg_clk`` cycles after frame ``N``'s
       ``flt_last`` transfer returns ``(N + 1) mod 256``, and none that is
       acknowledged before that transfer does; [8] ``clip_outer``;
       [9] ``clip_center``; [10] ``pivot_fail``; [11] ``sti_error``;
       [12] ``luma_on``; [13] ``cb_on``; [14] ``cr_on``; [19:15] ``G``
   * - 0x18
     - ``SOLVES``
     - RO
     - 0
     - Last decided frame: [15:0] longest solve in ``clk`` cycles; [31:16] number of solves

Reads of other addresses return 0, and writes to them are ignored. Reserved
bits read 0 and ignore writes. Reads of ``CTRL``, ``PICTURE`` and ``LAMBDA``
return the written fields, which are the staged configuration and not
necessarily the one in use.

Writes to ``CTRL``, ``PICTURE`` and ``LAMBDA`` only change the staged
configuration. A write to ``COMMIT`` copies the staged registers into a frozen
snapshot and sends it to ``clk`` by a four-phase request and acknowledge.
The transfer starts in the cycle after the ``reg_ack`` of its ``COMMIT``
write, or, for a commit that waits, in the cycle after the previous
transfer ends. At the rated clocks it keeps ``COMMIT`` bit 0 set for at most
8 ``cfg_clk`` cycles, unless a core reset falls in it. The core stores the
snapshot as its pending configuration as soon as it arrives.
The pending configuration is copied into the configuration of a frame when
that frame's first beat is accepted on ``smp_``, and that frame's decision
pass uses this copy throughout.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A write to a staged register while a transfer is under way
     - The staged register changes. The transfer carries the snapshot that
       was frozen at its commit.
   * - A write to ``COMMIT`` while a transfer is under way
     - The commit waits (``COMMIT`` bit 1) and a new snapshot of the staged
       registers is frozen and sent as soon as the transfer ends. Several
       waiting commits count as one.
   * - A write to ``COMMIT`` still waiting for ``reg_ack`` when
       ``cfg_rst_n`` rises, or requested before the third ``cfg_clk`` edge
       after that
     - The write is acknowledged in the first cycle that can carry
       ``reg_ack``. The commit waits (``COMMIT`` bit 1) for one cycle while
       the crossings settle and is then sent with the staged values of the
       time of the write.
   * - A snapshot arriving in the core in the cycle in which a frame's first
       beat is accepted
     - The frame takes the pending configuration as it was before that cycle.
       The new snapshot applies from the next frame.
   * - A read of ``STATUS`` or ``SOLVES`` in the cycle in which the core's
       status arrives
     - The read returns the previous value. Both registers change together,
       so two reads in a row never mix two frames once the second read
       returns the new frame number.
   * - Frame ``N + 2`` offered while frame ``N``'s decision pass is still
       running
     - ``smp_ready`` stays low after frame ``N + 1``'s last beat until frame
       ``N``'s pass has sent ``flt_last``, and rises within 4 ``clk`` cycles
       after that transfer. Frame ``N + 2``'s configuration is therefore never
       taken while frame ``N`` uses that bank.

Resets
------

Each reset is synchronized in its own clock domain by two flip-flops and
resets that domain's flip-flops synchronously. Counted from the first edge
of its clock that samples the reset input low, the domain works as usual on
the first two edges and is reset from the third. From the third edge until
the reset ends, no port behind the domain takes part in a transfer, because
``smp_ready``, ``sti_tready``, ``sto_tvalid`` and ``flt_valid`` go low after
the second edge of a core reset, and ``reg_ack`` after the second edge of a
configuration reset. A register request that is still raised then is
acknowledged after the reset. In test mode the domain is reset from the
first edge, and these outputs are low while its reset input is low.

Both clocks must run during a reset. ``cfg_clk`` may stop while neither
reset is asserted. The core then goes on deciding frames. Once the clock
runs again, ``STATUS`` can first show an earlier frame of those and shows
the last one within 16 ``cfg_clk`` cycles. ``clk`` may run slower than
909 ps, down to the period of ``cfg_clk``. Bounds that count cycles of both
clocks are given at the rated clocks of 909 ps and 5 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Clears every core control flip-flop and every accumulator: queue
       and capture state, both banks' record state, the decision pass, the
       frame number and the pending configuration. Data registers that are
       read only under a valid flag keep their contents. The pending
       configuration returns to the reset values of the table
       above. Transfers under way on ``smp_``, ``sto_``, ``sti_`` and ``flt_``
       are abandoned, and the next frame starts in bank 0. SRAM contents are
       not cleared and are never read before they are written again. The
       configuration domain keeps its registers and its ``STATUS``. A
       status update that the configuration side has not taken when the
       reset starts can be lost, and ``STATUS`` then keeps the previous
       frame. A configuration transfer that the configuration side still
       shows as busy is sent again after the reset, and the core then
       holds its snapshot. If the reset falls after the core took the
       snapshot but before the configuration side saw the transfer end,
       the core holds either the snapshot or the reset values, so you must
       then write ``COMMIT`` again. Otherwise you must write ``COMMIT``
       again for the staged configuration to apply.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - Returns the registers to their reset values and cancels a waiting
       commit. The core keeps its pending and frame configurations and goes
       on working. A status update that is under way when the reset starts,
       or that arrives during it, is lost. One that the configuration side
       has taken is cleared with ``STATUS``, and one still waiting is
       acknowledged without being taken. At the rated clocks a configuration
       transfer under way still reaches the core, which then holds its
       snapshot, because the request stays high for at least one
       ``cfg_clk`` cycle.
   * - Both
     - Both lengths
     - Both effects.

The 16 cycles of ``rst_n`` cover the two synchronizer stages and the clear
of every pipeline stage. The configuration side's status acknowledge can
still be high when the reset ends. It drops long before the core has a
status to send, because the core sends none before it decides a frame. The
4 cycles of ``cfg_rst_n`` cover its two synchronizer stages and, at the
rated clocks, the core's drop of its acknowledge, which takes under 3 ns.

``smp_ready`` rises within 8 ``clk`` cycles of the first ``clk`` edge that
samples ``rst_n`` high, and a beat that is offered from the first cycle on
is accepted then. ``sti_tready`` stays low until a decision pass needs
statistics. After ``cfg_rst_n`` rises, a request that is raised in the
first cycle is acknowledged within 4 ``cfg_clk`` cycles.

``test_mode`` only bypasses the two reset synchronizers, so that the reset
inputs act directly. With ``scan_en`` low the block then works as in
function mode.

Frame timing
------------

A frame's last parameter beat (``flt_last``) is sent within 400,000 ``clk``
cycles of the frame's last sample beat, provided that:

* ``flt_ready`` is high, and the statistics DMA returns the frame on ``sti_``
  at an average of at least one beat every four cycles from the time that
  ``sti_tready`` first rises for it;
* the DMA offers the frame's first beat on ``sti_`` no later than when the
  frame's last beat has left on ``sto_``;
* ``sto_tready`` is high from the frame's last sample beat until the
  frame's last ``sto_`` beat;
* the picture is at most 4096 x 2176 samples (64 x 34 CTUs);
* every frame takes at least 74,000 cycles at the input, as a frame of 4 full
  CTUs does.

A decision pass takes at most ``P = 232,200 + 72 n`` cycles for ``n`` CTUs,
with every solve at its 1,500-cycle limit and the DMA at its slowest. A
frame's pass waits for the previous frame's pass, and the frame after next is
held off by ``smp_ready``, so the latency is at most ``P`` when a frame takes
at least ``P`` cycles at the input and at most ``2P - T`` when it takes ``T <
P``. A frame takes ``T = 18,432 n`` cycles at the array's rate of one window
every three cycles for ``n`` full CTUs, which gives the bound of 4 CTUs. Shorter frames are
processed correctly, but their latency can exceed 400,000 cycles.
