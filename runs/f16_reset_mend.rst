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

Detailed routing, per iteration (``5_2_route.log``, 12 threads)::

  iteration                  F16 violations   F16 time   F15 violations   F15 time
  0th optimization               33,282        47.0 min        34,053        30.7 min
  1st optimization                4,080        55.8 min         4,241        35.1 min
  2nd optimization                3,507        64.4 min         3,655        33.7 min
  3rd optimization                  157        49.8 min            87        23.5 min
  4th guides tiles         121 at 70%, 09:17                       12        17.1 min

The router's own peak stood at 20,249 MB through the third iteration
(F15: 20,326 MB after its first).

F16 was still in detailed routing when this record was written, and the
end of the session stops it, so it gave no routed database and no
sign-off figure. The layout of b1c4373 is therefore not signed off, and
the README's table stays F15's. Its global route had no overflow, and its
router iterations so far left about as many violations as F15's, apart
from the third (157 against 87). The route's last iterations, its peak
memory, the ECO stage and sign-off have not run.

At the speed of this session's machine, F16 reached the fifth of the router's
iterations (its 4th guides tiles iteration) 5 h 04 min after it started, and the rest of ``make signoff``
(two or three more iterations, the fill and ECO stage, about 45 minutes
of sign-off and the own checks) would take about 2.5 hours more. A clean
``make signoff`` of this RTL therefore needs more than the six hours in
which a session must land, on a machine this slow, and about 4 h 50 min
on one as fast as F15's. F16's global-route database (``5_1_grt``, sha1
0e94b1280a6ae954e6c1 in the flow's log) lies only in F16's build folder,
outside the repository.

The picture ``runs/f16_grt_units.png`` is F16's global-route database
(cells coloured by unit, before fill). The floorplan and the units' places
are F15's (``runs/f14_units.png``).
