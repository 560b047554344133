F16: the reset mend, and a layout run that did not finish
=========================================================

Cause and fix
-------------

Each domain's flip-flops take their reset values on the third edge that
samples the reset input low, because the synchronized reset is asserted
in the cycle before it. ``smp_ready`` and ``sto_tvalid`` were already
gated by the synchronized reset, but ``reg_ack`` (``alf_regs``),
``sti_tready`` (``alf_ctu_pass``) and ``flt_valid`` (``alf_out``) were
flip-flop outputs cleared only on that edge. Each could be high in the
cycle before it, so a register request, a statistics beat or a filter
beat completed on the edge at which the logic behind it was reset, and a
``COMMIT`` acknowledged there was lost. In test mode ``flt_valid`` could
be high on the first edge, at which the core is reset there.

b1c4373 gates each of the three ports by its domain's synchronized reset
(``cfg_rst`` or ``rst``, which in test mode is the reset input itself).
The logic inside keeps using the register, so that no timing path through
``flt_ready`` or ``sti_tvalid`` changes. The interface (Resets) now says
that from the reset edge until the reset ends no port behind the domain
takes part in a transfer.

Tests
-----

The ``reset_core`` run of the testbench ends with the ``reset_edge``
sweeps (``+test=reset_edge`` runs them alone). Each reset falls so that
one of the three ports would be high on the reset edge, the register
master holds its ``COMMIT`` request through the reset and the DMA keeps
its beat on offer, and a sweep fails if none of its resets had a transfer
due on that edge. The bench-wide reset check now starts at the reset edge
instead of the edge after it. The sweeps run inside ``reset_core``
because the sign-off command allows the bench twelve runs, and a
thirteenth failed its ``design`` check (``.ci/run`` on a clean clone of
4da3ca4)::

  FAIL  design       13 of 14 items passed, 8 s
          fail bench/runs: 13 runs (at most 12)

With the RTL of 4442d9c in a scratch copy, ``reset_core`` fails on every
port (ee7b4bf, whose message lists the lines)::

  ERROR ... flt_valid high on clk edge 3 of a core reset, flt_ready 1
  ERROR ... flt_valid high on clk edge 1 of a core reset, flt_ready 1
  ERROR ... sti_tready high on clk edge 3 of a core reset, sti_tvalid 1
  ERROR ... reg_ack high on cfg_clk edge 3 of a configuration reset, reg_req 1
  ERROR ... lag 1: COMMIT reads 00000000 right after its acknowledged write, the commit was lost

With b1c4373's RTL it passes, and so does every other run. f0af4ad adds
the same sweeps in test mode for ``COMMIT`` and ``sti_`` and three rounds
of both resets together, each of which fails on one of the old files (its
message lists the lines). ``.ci/run`` on a clean clone of 41a0c4a with an
empty HOME (and ``SIGNOFF_JOBS=4``, under ``nice``, beside F16's route)
passed in 47 min 53 s::

  PASS  design       14 of 14 items passed, 7 s
  PASS  bench        16 of 16 items passed, 193 s
  PASS  coverage     3 of 3 items passed, 200 s
  PASS  mutants      2 of 2 items passed, 1068 s
  ci: every check passed

Its figures: bench runs 65.8 s in all, 98.9% of lines and 97.8% of
branches, mutants 29 of 30 (96.7%) and 20 of 20 in control. The survivor
is the same unreachable bit of ``row_count`` as before.

The acknowledge that comes after a configuration reset is checked at the
ports only (``COMMIT`` reads 0x2 and then 0): the commit it sends carries
the reset picture of 60 x 34 CTUs, and a frame of that size is too long
for the bench. The commit acknowledged on the second edge of a reset is
checked by the next frame's header.

F16: build
----------

F16 is ``make signoff`` from a clean clone of b1c4373, with ``build/`` an
empty folder, started at 03:51 on 2026-12-28. Its checkout was moved to
bc52977 at about 05:00, during global routing, after synthesis had
written its netlist. The commits between change the testbench, documents
and one RTL comment, none of which the flow reads, and the flow's later
stages take the synthesized netlist as it is (``FLOW_KEEP_SYNTH``).

.. list-table::
   :header-rows: 1

   * - Stage
     - F16
     - F15
   * - Synthesized cells (sign-off ``size``)
     - 107,243
     - 107,142
   * - Global placement, worst setup (flow, ps)
     - -9.5
     - -48.8
   * - Clock tree, worst setup and hold (flow, ps)
     - +9.9 and +12.4
     - +10.0 and +12.2
   * - Global route: overflow, wire, setup and hold (flow)
     - 0; 840,701 um; +9.96 ps and +15.0 ps
     - 0; 856,300 um; +8.76 ps and +15.0 ps
   * - Global route: cells, utilization
     - 119,465 instances; 56.2%
     -
   * - Synthesis to detailed placement; clock tree; global route
     - 38 min; 16 min; 24 min
     - 24 min; 10 min; 16 min

F15's global-placement figure is CI's on 4442d9c, whose flow and RTL are
F15's. This machine ran every stage about 1.5 times slower than F15's, on
the same thread counts.

Detailed routing
----------------

The first attempt at detailed routing stopped in its fifth iteration when
the session that started it ended. The route was then run again in the
same clone, moved to c364524 (no file that the flow reads differs from
b1c4373's but one RTL comment), by ``make signoff SIGNOFF_JOBS=12`` at
15:00 on 2026-12-28. Every earlier stage was up to date, and the route
started from the same global-route database (``5_1_grt.odb``, sha1
0e94b1280a6ae954e6c177fba03bd88d7635c167). The second attempt repeated
the first one's violation counts exactly, iteration for iteration, as far
as the first had gone.

Per iteration (``5_2_route.log``, 12 threads), F16 and F15::

  F16 iteration          violations   time       F15 iteration          violations   time
  0th optimization           33,282   55.1 min   0th optimization           34,053   30.7 min
  1st optimization            4,080   69.3 min   1st optimization            4,241   35.1 min
  2nd optimization            3,507   74.4 min   2nd optimization            3,655   33.7 min
  3rd optimization              157   48.8 min   3rd optimization               87   23.5 min
  4th optimization                9   37.8 min   4th guides tiles               12   17.1 min
  5th guides tiles                2   13.9 min   5th guides tiles               12    0.2 min
  6th guides tiles                2    5.6 min   6th stubborn tiles              0   27.6 min
  7th stubborn tiles              0   67.7 min

The route left no violation after its eighth iteration. By ``time`` the
stage took 6 h 19 min 11 s (CPU 543%) and peaked at 20,694,772 kB, under
the 32 GB bar and below F15's 23,888,416 kB (router's own peak
20,210 MB); the stubborn-tiles iteration held about 13.8 GB on its two
violations. Its wire is 630,060 um with 1,118,994 vias. The routed database
``5_2_route.odb`` (sha1 84acc93527bf7112610a270b46607062426995a1) was
written at 21:20, and the run was stopped in the ECO stage that followed,
since the session had to end. The ECO stage, the fill,
the final report and GDS, the sign-off run and the own checks have not
run, and the layout of b1c4373 is not signed off. The routed database
lies only in F16's build folder, outside the repository; ``make signoff``
in that clone goes on from it.

A clean ``make signoff`` of this RTL on this machine takes about 9 hours
(38 min to detailed placement, 16 for the tree, 24 for global routing,
6 h 19 min for detailed routing, and about 75 min for the rest at
F15's ratio), more than the six in which a session must land.

The picture ``runs/f16_grt_units.png`` is F16's global-route database
(cells coloured by unit, before fill). The floorplan and the units' places
are F15's (``runs/f14_units.png``).
