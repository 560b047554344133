F3: first routed pass and complete sign-off
===========================================

F3 took the frozen RTL through the flow of commit b04cdf3 from a clean
checkout with ``make signoff`` (synthesis included), with the sign-off
configuration of commit 0faa264 checked out into it before its sign-off
step. It reached detailed routing, which was stopped in its second
iteration when the work stopped, so F3 has no GDS and no complete sign-off
run. The main build ran the same flow from the floorplan on, with
synthesis kept from F2, up to global routing. Its databases up to the
clock tree were byte for byte the clean checkout's (the same sha1 in the
flow's logs for 2_1_floorplan, 3_5_place_dp and 4_1_cts). Its global-route
database differed in its checksum but in no figure of the log (overflow
iterations, wirelength, buffers, resized cells). Its detailed routing was
stopped so that only one router ran.

Power grid: straps and their via stacks
---------------------------------------

F2's global routing overflowed and had not converged after eight extra
iterations (50 minutes on the last of them). Its congestion report after
five iterations listed 768 gcells, 725 of them vertical, and every one of
the vertical ones lay in the gcell column at the west edge of an M9 strap
(x mod 8 um, from the core's edge, between 1.5 and 1.9 um, and between 5.5
and 5.9 um; the straps start at 2.0 and 6.0 um). Each strap stands on a
via stack at every rail that it crosses, and the stack's pads on M3, M5
and M7 take the vertical tracks under the strap, 2 um of every 8 um with
1 um straps.

Scratch runs rebuilt the grid on F2's clock-tree database and routed it
globally (``pin_access``, then ``global_route -allow_congestion``), each in
one session of four threads:

.. list-table::
   :header-rows: 1

   * - M9 straps
     - M3 resource
     - Extra iterations
     - Overflow after
     - Usage
     - Wirelength (um)
   * - 1.0 um at 8 um (F2)
     - 1,033,592
     - stopped in the 8th after 50 min
     - not reached
     -
     -
   * - 0.5 um at 8 um
     - 1,172,847
     - 5 (4.5 min)
     - 0
     - 19.74%
     - 843,116
   * - 0.3 um at 8 um
     - 1,246,480
     - 5 (4.0 min)
     - 0
     - 19.27%
     - 839,807
   * - 0.5 um at 16 um
     - 1,253,888
     - 4 (3.7 min)
     - 0
     - 19.08%
     - 840,598

The grid now has 0.5 um straps at 8 um. A pitch of 16 um would leave the
8.36 um wide register files under straps of one net only, and 0.3 um gained
nothing over 0.5 um at global routing.

Scan enable
-----------

The scan enable reached all 19,223 scan flip-flops unbuffered in F2: the
repair at placement saw it held at 0 by the func constraints. post_cts.tcl
now runs ``repair_design`` once the case analysis is lifted, which put
1,863 buffers on it::

  [INFO RSZ-0034] Found 1 slew violations.
  [INFO RSZ-0036] Found 1 capacitance violations.
  [INFO RSZ-0038] Inserted 1863 buffers in 1 nets.

Flow figures
------------

Placement reached the routability target this time (final weighted
congestion 0.9824, against 1.0192 in F1), at 54.02% utilization
(``make check-targets``, 22,775 of 42,160 um2).

.. list-table::
   :header-rows: 1

   * - Figure (flow estimate)
     - After the tree and repair
     - After global routing and repair
   * - Setup WNS at SS (ps)
     - +8.89
     - +2.33
   * - TNS setup / hold (ps)
     - 0 / 0
     - 0 / 0
   * - Hold worst, SS and FF (ps)
     - +10.92
     - +9.34
   * - Hold buffers
     - 7,446
     - 635 more
   * - Instances
     - 112,325 before repair
     - 122,388
   * - Leaf changes along the chains
     - 2,715
     -

Global routing cleared its overflow in six extra iterations, then ended
with none::

  Total          5598335       1117186           19.96%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 853699 um

Sign-off checks on the global-route database
--------------------------------------------

While the router ran, ``signoff run --only`` was run on a copy of the
configuration that names 5_1_grt.odb in place of the final database (the
netlist differs from the final one by fill only). These are partial runs,
not the complete sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - structure
     - pass, 7 of 7 items (44 unread input bits and 2 constant output bits
       listed under ``[[allow]]`` with their interface reasons; the same
       check on the clock-tree database first failed on the two constant
       ``sto_tdata`` bits and on the two scan-port entries, which matched
       nothing once the chains were stitched)
   * - crossings
     - failed first on the two shift-mode entries (``other/rst_n``,
       ``other/smp_valid``), since shift mode only shifts the chains and is
       not searched; with them removed, pass, 7 of 7 items
   * - equiv
     - pass, 6 of 6 items, with scan_en = 0 and test_mode = 0
   * - rtl
     - **fail**, 4 of 6 items, 2,574 s (see below)
   * - gatesim
     - pass, 24 of 24 items, 2,967 s (every bench run from four start
       states on the synthesized and on the global-route netlist; a first
       attempt was stopped when the router's memory reached the machine's
       limit, and this run was made after the router was stopped)

The rtl check failed on two items::

  fail registers: 1966 of 18975 registers' next states differ from the RTL:
    u_merge.u_group_sum.queue[1][0], ... and 1961 more
  fail macros: 12 of 921 macro inputs differ from the RTL:
    u_solver.u_work.u_macro/raddr_in[0] ... and 7 more
  note: 277 registers of the RTL have no partner: u_solver.write_addr[9][4], ...
  note: 282 registers of the final netlist have no partner: u_flush._11598_,
    u_merge.state[0], ...

The registers without a partner are mostly bits of unpacked arrays
(``u_merge.u_group_sum.queue`` 138 bits, declared ``[5]``;
``u_solver.write_addr`` 54, declared ``[1:9]``; ``u_window.center_taps``
30, ``[1:6]``; ``u_window.stream_pointer`` 9, ``[7]``), and
``u_merge.state`` has 4 bits in the RTL and 12 in the netlist (recoded by
synthesis). In the synthesized netlist (1_2_yosys.v) such an array's
flip-flops are named as bits of wider words: ``write_addr[0][0]`` to
``write_addr[0][53]`` for the RTL's ``write_addr[1][0]`` to
``write_addr[9][5]``, and ``queue[0][0]`` to ``queue[0][183]`` and
``queue[1][0]`` to ``queue[1][45]`` for five 46-bit words. The differing
next states, 1,260 of them in ``u_window.g_stream.u_stream.g_word.word``,
read such registers. The equivalence of the routed netlist with the
synthesized one passed, so the difference lies between the RTL and the
synthesized netlist. The naming points to registers that the check could
not pair rather than to a functional difference, and gate-level simulation
of both netlists passed every bench run, but that does not prove it: no
synthesis that keeps each element's name has been run through the check.

Detailed routing
----------------

Detailed routing ran in the clean checkout on 12 threads. The first
iteration took 47 minutes and left 49,782 violations, nearly all on M2 and
M3, while M5 to M7 carried little wire::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0      0    371      0    126      0      9      0     19      0
  EOL                  0      0   2121      0    740      0    180      0     20      0      5      0      2
  Metal Spacing      147      0    884      0   3104      0    395      0    141      0    310      0     14
  Recheck             39      0   8622      0   5003      0    858      0     67      0     16      0      1
  Short                0      1   3525    110   8288     36    238     16     61      2     62      9     23
  eolKeepOut           0      0  12018      0   1269      0    788      0     72      0     66      0      4
  Total wire length on LAYER M2 = 176811 um.
  Total wire length on LAYER M3 = 250039 um.
  Total wire length on LAYER M4 = 135769 um.
  Total wire length on LAYER M5 = 36827 um.
  Total wire length on LAYER M6 = 52239 um.
  Total wire length on LAYER M7 = 1294 um.

The router's memory rose from 28 GB early in the first iteration to 47 GB in
the second, the whole of the machine's memory. The main build's own router
had been stopped before, so that only one router ran, and the sign-off
checks above were stopped to leave it room.

Global-route layer adjustments
------------------------------

With the router's violations on M2 and M3 and little wire above M4, scratch
global routes of F3's clock-tree database (``pin_access``, then
``global_route -allow_congestion``, four threads) compared per-layer
adjustments with the platform's 0.25 on every layer. Demand is in the
router's track units:

.. list-table::
   :header-rows: 1

   * - Adjustment M2 / M3 / M4 / M5 to M7
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Extra iterations
     - Wirelength (um)
   * - 0.25 / 0.25 / 0.25 / 0.25 (F3's flow)
     - 367,996
     - 407,682
     - 181,778
     - 65,642
     - 92,301
     - 1,787
     - 6
     - 853,699
   * - D: 0.5 / 0.4 / 0.15 / 0.15
     - 275,643
     - 344,053
     - 268,407
     - 127,112
     - 97,428
     - 2,832
     - 4
     - 853,964
   * - E: 0.6 / 0.5 / 0.3 / 0.15
     - 224,462
     - 323,908
     - 301,240
     - 154,459
     - 113,768
     - 4,588
     - 4
     - 860,058

Both ended with no overflow. ``flow/pre_global_route.tcl`` now sets E's
values before global routing, where the placer does not read them. Whether
they shorten detailed routing is judged in the next routed run.

F4: global routing with the new adjustments
-------------------------------------------

F4 ran the flow's global-route stage of commit 8fdf762 on the main build's
clock-tree database (the same as F3's), with the repair steps of the
stage. It ended with no overflow after four extra iterations, and better
timing than F3's global route, since more of the long wire now lies on
the upper layers::

  M2              445479        232318           52.15%             0 /  0 /  0
  M3              777707        338634           43.54%             0 /  0 /  0
  M4              881492        294864           33.45%             0 /  0 /  0
  M5             1097778        142106           12.94%             0 /  0 /  0
  M6              906306        111006           12.25%             0 /  0 /  0
  M7              839860          4239            0.50%             0 /  0 /  0
  Total          4948622       1123167           22.70%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 861551 um

.. list-table::
   :header-rows: 1

   * - Figure after global routing and repair (flow estimate)
     - F3
     - F4
   * - Setup WNS at SS (ps)
     - +2.33
     - +9.26
   * - Hold worst, SS and FF (ps)
     - +9.34
     - +14.03
   * - TNS setup / hold (ps)
     - 0 / 0
     - 0 / 0
   * - Buffers added by the stage, setup / hold
     - 67 / 635
     - 59 / 462
   * - Instances
     - 122,388
     - 122,204

F4's detailed routing was not started in this pass. The layout picture
(``layout.png``, placement density with the SRAMs) is of F4's global-route
database, drawn by ``scripts/layout_image.tcl``.
