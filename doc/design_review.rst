Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. The findings below were then fixed in the
plan, and each one is covered by a bench run (``+test=NAME`` of the top-level
testbench), a flow run or a check. Findings S1 to S4 come from a second
review of the plan, made the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The cross terms need the original sample at the window centre, which
       arrives three rows before the window completes, and the line buffer's
       words leave no room for it.
     - serious
     - Each beat carries the originals of the windows that it completes,
       three rows and three columns behind. A 128-entry queue covers the
       input's run-ahead.
     - Bench runs ``solve`` and ``stall`` (bit-exact ``sto_`` against the
       model)
   * - R2
     - The array idles at every block and row start, so a 40,000-cycle
       window holds about 17,800 samples instead of 20,000.
     - serious
     - Raster-order circular line buffer of 768 samples, input running
       ahead, window former at up to 0.86 windows a cycle, 8-window tap-sum
       queue.
     - Bench run ``workload`` (rate over 4 CTUs, locked rate goal)
   * - R3
     - Merge runs taken in raster order pair regions that are not adjacent,
       and legal runs are never costed.
     - serious
     - A 16-entry table maps the standard's region index to the raster
       record. Merge, region map and CTU pass use index order.
     - Bench run ``solve`` (case with distinct content in all 16 regions,
       region map checked)
   * - R4
     - Frame N's decision pass runs during frame N + 1 and would use frame
       N + 1's lambda and picture size.
     - serious
     - One configuration copy for each bank, taken at its frame's start.
     - Bench run ``config`` (lambda, size and enables change every frame)
   * - R5
     - ``sto_tready`` held low for longer than one block lets the next end of
       block overwrite the unsent capture.
     - serious
     - At an end of block with the capture still busy, the lane gates and
       the input hold until it is free.
     - Bench run ``stall`` (``sto_tready`` low for 10,000 cycles, bit-exact)
   * - R6
     - A frame's last block is never flushed if capture waits for the next
       block. With the lane gates closed in reset, the accumulators keep old
       sums.
     - serious
     - Capture and clear on the end-of-block bit. Lane gates forced open and
       clear forced during reset.
     - Bench runs ``reset_core`` (core reset in mid-block, then a bit-exact
       frame) and ``solve`` (last frame with no frame after it)
   * - R7
     - Eight outer taps of -5 give a centre of 144, which wraps. A tiny
       pivot passes a sign test and gives a centre of -1,968.
     - serious
     - Outer taps clipped to -64..63, centre set for unity gain and clipped
       to 0..127, status bits for both. A pivot below 2^-24 of its diagonal
       gives the identity filter.
     - Bench run ``content`` (saturated, flat, all-zero and sharpening
       content, status bits checked)
   * - R8
     - At 18 lanes a 40,000-cycle window holds 13,333 samples and the goal
       reads +18 with no lost cycle.
     - serious
     - The window is a whole number of CTUs, 49,152 cycles, a multiple of 6.
     - Bench run ``workload`` (window checked to be a multiple of 6)
   * - R9
     - 45 serial divisions of about 50 cycles take 2,250 cycles a solve.
     - serious
     - One reciprocal a pivot, multiplies for the other quotients.
     - Bench run ``solve`` (``SOLVES`` register over 138 or more solves,
       including the 16-region group)
   * - R10
     - The working memory cannot hold E and y beside L and D for the cost.
     - serious
     - Cost from the factors. Group sums formed term by term with 6 adders.
     - Bench run ``solve`` (merge result and coefficients bit-exact)
   * - R11
     - Under unturned region SRAMs the logic band starts at 68% and reaches
       about 90% under all south pins.
     - serious
     - Region SRAMs turned R90 into two rows along the north edge.
     - First placement, density map and floorplan check in CI
   * - R12
     - A chroma record overflows 42 bits for saturated colour.
     - minor
     - Chroma block sums added shifted right by 2 bits. Largest picture
       stated.
     - Bench run ``content`` (saturated colour, bit-exact)
   * - R13
     - Back-to-back small frames queue behind each other's decision passes.
     - minor
     - The interface description states the shortest frame for which the
       bound holds, and ``smp_ready`` holds while a bank is in use.
     - Bench run ``back_to_back``
   * - R14
     - The frame timeline summed to 269,300, not 269,200.
     - minor
     - Corrected. The timeline now also counts the CTU pass at the DMA's
       slowest rate.
     - None needed
   * - S1
     - Group costs of different normalization shifts are added, so two
       identical regions appear to lose by merging.
     - serious
     - One absolute cost scale: every distortion is shifted back by its
       group's shift before the rate is added.
     - Model self-test of equal merged and separate costs. Bench run
       ``solve``
   * - S2
     - Frame N + 2 copies its configuration into the bank that frame N's
       pass still uses, because the input was held only at its first flush.
     - serious
     - ``smp_ready`` is held after frame N + 1's last beat until frame N's
       pass has sent ``flt_last``.
     - Bench runs ``back_to_back`` and ``config``
   * - S3
     - The core samples configuration bits that change on ``cfg_clk`` at a
       frame start long after the request settled.
     - serious
     - COMMIT freezes a snapshot, which crosses at once by a four-phase
       handshake into pending registers. The pending set is applied at frame
       start.
     - Bench runs ``commit_race``, ``reset_commit`` and ``registers``
   * - S4
     - A singular group has no valid cost, and an all-zero group's zero
       pivot is not below a fraction of its zero diagonal.
     - serious
     - Pivots at or below zero also fail. The identity cost comes from
       ``A(8, 8)`` and ``Ay(8)`` saved before the factorization.
     - Bench run ``content`` (flat and all-zero frames); model self-tests
       of stripes and all-zero groups

Not taken from the first review: the claim that the group sum needs a
54-term accumulator (term-by-term summing needs 6), and the advice to ask for
a lower measured rate, since the design was changed to meet it.

Reset cases
-----------

The requirements name the reset cases below. Each one is covered by a run
of the top-level testbench (``+test=NAME``) or by a unit bench (its make
target). The bench runs execute on RTL and, in sign-off, on the synthesized
and final netlists.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Case
     - Covered by
     - What the run does
   * - ``rst_n`` alone in mid-traffic
     - ``reset_core``, ``reset_status``
     - Core resets with ``flt_valid`` held, while ``sti_`` beats are taken,
       with ``sto_tvalid`` held and in mid-block. No core port transfers
       during a reset, and the frame after them is bit-exact.
       ``reset_status`` resets the core while a frame is sent on ``flt_``.
   * - ``cfg_rst_n`` alone in mid-traffic
     - ``reset_cfg``, ``reset_status``
     - Configuration resets with a request raised while a frame streams
       in, with a waiting commit and across a status update. The core keeps
       its pending configuration and its frame count.
   * - Access in the first cycle after ``rst_n`` ends
     - ``reset_core``
     - A sample beat offered from the first cycle after a 16-cycle reset
       must be accepted within 9 edges. The frame that it starts takes the
       reset picture size, so its results are not checked.
   * - Access in the first cycle after ``cfg_rst_n`` ends
     - ``reset_cfg``, ``reset_status``, ``reset_commit``
     - A read raised in the first cycle after a 4-cycle reset must be
       acknowledged within 4 cycles with the reset value.
   * - Each reset alone at its minimum length
     - ``reset_core``, ``reset_cfg``, ``reset_commit``, ``reset_status``,
       ``be2-regs``
     - ``rst_n`` is held low for 16 ``clk`` cycles and ``cfg_rst_n`` for 4
       ``cfg_clk`` cycles.
   * - Both resets together at their minimum lengths
     - ``reset_core``, ``reset_commit``, ``be2-regs``
     - ``reset_core`` leaves its first reset at 16 and 4 cycles after
       random traffic on every input. ``reset_commit`` applies both in each
       cycle of a COMMIT transfer, reads the reset values and commits again.
   * - From a random start state
     - Sign-off gate-level runs, ``be2-regs``
     - Sign-off runs every bench run on both netlists from three random
       states and from all ones. ``be2-regs`` starts each of its 24
       ``cfg_clk`` phases from a random state. The RTL bench runs start from
       zeros and apply random traffic before the first reset.
   * - A handshake due on the edge at which a domain is reset
     - ``reset_core`` (its ``reset_edge`` sweeps)
     - Each reset falls so that ``reg_ack``, ``sti_tready`` or ``flt_valid``
       would be high on its third edge (the first in test mode), swept over
       three or four cycles, in function and in test mode, and both resets
       fall together in three more rounds. The register master holds a
       ``COMMIT`` request through the reset and the DMA keeps its beat on
       offer. No port behind the domain may be high from that edge until
       the reset ends, a commit acknowledged before the reset edge must
       reach the core, and one acknowledged after the reset must show in
       ``COMMIT``. Each sweep fails if none of its resets had a transfer due
       on the reset edge. Every other run checks the same ports from the
       reset edge on.
   * - Each cycle of a configuration transfer
     - ``reset_commit``, ``be2-regs``
     - ``reset_commit`` starts a core reset at each ``clk`` cycle 0 to 40
       after the COMMIT request, a configuration reset at each cycle 0 to 60
       after its acknowledge, and both resets at each cycle 0 to 48 after
       it. At every phase, ``be2-regs`` starts a core reset and both resets
       at each ``clk`` cycle 0 to 47 after a commit, and a configuration
       reset at six ``cfg_clk`` offsets.
   * - Each cycle of a status transfer
     - ``reset_status``, ``be2-regs``
     - ``reset_status`` starts a configuration reset at each ``cfg_clk``
       cycle 0 to 9 after ``flt_last`` and a core reset at every sixth
       ``clk`` cycle 0 to 90 after the first ``flt_`` beat. At every phase,
       ``be2-regs`` starts a core reset at each ``clk`` cycle 0 to 39 and
       both resets at each cycle 0 to 47 after a status update.

Note that the core reset in ``reset_status`` is swept every sixth cycle only,
to keep the run short, so the unit bench is the one that covers every
``clk`` cycle of a status transfer.
