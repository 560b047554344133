L1: frame latency at 4096 x 2176
================================

The interface bounds a frame's last parameter beat to 400,000 ``clk``
cycles after its last sample (ALF estimator interface, Frame timing), and
the plan's frame timeline derives at most 389,000 for 64 x 34 CTUs. Until
now the bench measured it on a 4 x 4 CTU frame only (151,136 cycles).

``make frame-latency`` (``mk/latency.mk``) builds the testbench on its own
and runs ``+test=frame_latency``: one frame of 64 x 34 CTUs (4096 x 2176
samples), with content from the bench's own generator (seed 1), the
statistics DMA offering beat k exactly 4k cycles after ``sti_tready``
first rises (one beat every four cycles, the slowest rate that the
interface allows) and ``flt_ready`` held high. It ran on the RTL of
commit 210e17f, outside CI, on one thread::

    [207] frame 0: 64x34 CTUs of generated content, sti_ one beat every 4 cycles, watchdog 42108032 cycles
    [40404860] sti_tready first high 139945 cycles after the last sample, last sti_ beat at 296615, flt_last at 296622
    FIGURE frame_latency_cycles=296622 solves=141 longest_solve=1060
    frame latency PASS: 296622 cycles, bound 400000
    - Verilator: cpu 552.067 s on 1 threads; allocated 33 MB

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Bound
   * - Last sample to ``flt_last``
     - 296,622 cycles
     - 400,000 (plan: at most 389,000)
   * - Solves in the frame
     - 141
     -
   * - Longest solve
     - 1,060 cycles
     - 1,500
   * - Run time
     - 552 s
     -

The frame is 92,378 cycles under the plan's worst case, because no solve
came near the 1,500-cycle limit that the plan assumes for each. The target
fails (exit 2) with a DMA slower than allowed (``+width=8 +height=4
+sti_pace=500`` gave 440,024 cycles and "frame latency FAIL") and when the
frame does not finish (``+watchdog=400000``, "frame did not finish").

One point of the interface is open. Its rate rule counts from the first
rise of ``sti_tready``, and ``sti_tready`` rises only after ``sti_tvalid``
has been high for two cycles, so nothing bounds when the DMA's first beat
arrives. The run offers it at once.
