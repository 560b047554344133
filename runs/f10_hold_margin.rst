F10: hold margin of 20 ps
=========================

F10 is ``make signoff`` from a clean checkout of commit 210e17f, the first
build with the SRAM corner derates, the fanout limit of 32, the route on
jemalloc with wide gcells, and a hold repair margin of 20 ps instead of
15 ps (F9's routed hold at FF was +4.5 ps). It was stopped during global
routing, 58 minutes in.

Synthesis and placement were byte for byte those of a trial build of the
same constraints without the placement fanout hook (the flow's sha1 of
``3_5_place_dp.odb`` is f223c1f744424e80ec7f in both), so the hook changed
nothing there and utilization stayed at 53.72%.

The clock-tree stage's hold repair then failed::

    [INFO RSZ-0046] Found 16357 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -107.333 | -51460.906 | u_window/g_stream[6].u_stream/g_word[2].word[5]$_DFF_P_/SI
        final |       0 |    5215 |            0 |    +5.7% | -83.691 | -10490.311 | u_window/g_stream[6].u_stream/g_word[2].word[5]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

.. list-table::
   :header-rows: 1

   * - Clock-tree hold repair
     - Margin 15 ps (trial build)
     - Margin 20 ps (F10)
   * - Endpoints below the margin
     - 4,698
     - 16,357
   * - Worst hold at the start
     - -107.3 ps
     - -107.3 ps
   * - Worst hold at the end
     - +15.0 ps
     - -83.7 ps
   * - Hold buffers
     - 3,731
     - 5,215
   * - Area
     - +3.1%
     - +5.7%

With the wider margin the repair worked through 16,357 endpoints, most of
which met hold but not the margin, and stopped with the worst ones not
mended. Why it stopped there was not traced further. The
first flip-flop of scan chain 9 kept -59.9 ps at FF: its input delay of 0
counts from the mean clock arrival (222.4 ps), its clock arrives at
283.8 ps, and only one of the seven hold buffers that the 15 ps repair puts
on ``scan_in[9]`` was there. The global-route repair stalled at -54.5 ps
on the same path, with 1,860 endpoints below the margin against 595 in the
trial build. F10 was stopped, and the margin went back to 15 ps
(94a45cc). F11 repeats F10 with that margin.

F9's +4.5 ps hold path is therefore left to the 15 ps margin, which is
what F9 and the trial build had: its launch flip-flop (the line buffer
wrapper's read-data register) takes its clock 60 ps before the stream
word that captures, and the repair put two hold buffers on it.
