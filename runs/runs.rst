Runs
====

Each row is one flow run of the whole design. Slack is at the SS corner
(setup) and the FF corner (hold), from the flow's own timing after the
stage reached, with placement parasitics up to the clock tree and global
routing parasitics after it. A record of each run that decided something
follows the table: ``p1_first_placement.rst``, ``p2_eighteen_lanes.rst``,
``p3_placement_met.rst``, ``c1_clock_tree_and_pin_access.rst``, ``f1_first_full_pass.rst``,
``f3_routed_pass.rst``, ``f4_routed_pass.rst`` (F4, and F5 to global
route), ``f5_routed_pass.rst`` (F5's detailed routing and grid trials) and
``f6_routed_pass.rst`` (F6, the first routed pass, with its complete
sign-off run) and ``f7_clean_pass.rst`` (the ECO trials on F6's routed
database, and F7, the first ``make signoff`` from a clean checkout) and
``f9_clean_pass.rst`` (F9, ``make signoff`` from a clean checkout through
the corrected ECO stage), ``s1_sram_derates.rst`` (the SRAM corner
derates, measured on F9's database), ``d1_route_memory.rst`` (the
detailed-route memory trials on F9's global route), ``f10_hold_margin.rst``
(F10, stopped in global routing), ``l1_frame_latency.rst`` (the frame
latency at 4096 x 2176), ``f11_release.rst`` (F11, release 1.0) and
``f12_release.rst`` (the port-register clock balance, its trials, and F12,
the first pass under the outline goal and the SRAM corner derates) and
``f14_clock_estimate.rst`` (the route-memory diagnosis, trial T2 on the
clock-wire estimate, F13 and F14) and ``f15_one_commit.rst`` (F15, the
sign-off of one commit, and the release run on F14 ECO's database) and
``f16_reset_mend.rst`` (the reset mend of b1c4373 and F16, routed but not
signed off) and ``f17_reset_mend_signoff.rst`` (F17, the sign-off of the
reset mend). From
F6 on, slack is sign-off's flat timing on the routed database.
``own_checks.rst`` shows the project's own checks failing on bad inputs.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 10 12 10 10 8 16

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / area
   * - P1
     - 999de3c RTL, 8fa3a58 flow
     - detailed placement
     - -141.1
     - -19,505
     - -13.8
     - not routed
     - not routed
     - 141,677 / 19,499 um2
   * - P2
     - d691b38
     - detailed placement
     - -125.0
     - -1,531.2
     - -15.5
     - not routed
     - not routed
     - 108,355 / 15,870 um2
   * - P3
     - 3c2bde8
     - detailed placement
     - +0.5
     - 0
     - -15.3
     - not routed
     - not routed
     - 108,561 / 15,938 um2
   * - C1
     - 3c2bde8 RTL, e6ff560 flow (stitch before the tree)
     - global route, stopped at pin access (DRT-0073)
     - +9.0
     - 0
     - -52.2
     - not reached
     - not routed
     - 123,297 instances, 12,038 hold buffers
   * - C2
     - 3c2bde8 RTL, e6ff560 flow
     - clock tree
     - +10.3
     - 0
     - +14.0
     - not reached
     - not routed
     - 6,151 hold buffers
   * - C3
     - 4591339 RTL (reverted), e6ff560 flow
     - clock tree
     - +10.1
     - 0
     - +14.7
     - not reached
     - not routed
     - 5,255 hold buffers
   * - F1
     - a68e8ca RTL, f501c92 flow
     - clock tree; scratch global route
     - +9.9
     - 0
     - -71.8
     - 0 after 3 extra iterations (scratch)
     - not routed
     - 110,309 synthesized cells, 54.00% placed
   * - F2
     - a68e8ca RTL, de15db6 flow
     - clock tree; global route started
     - +9.8
     - 0
     - +8.0
     - not finished
     - not routed
     - 114,804 cells after the tree, 7,761 hold buffers
   * - F3
     - a68e8ca RTL, b04cdf3 flow (clean checkout)
     - global route; detailed route stopped in its second iteration
     - +2.3 (global route)
     - 0
     - +9.3 (global route)
     - 0 after 6 extra iterations
     - 49,782 after the first iteration
     - 122,388 instances after global route, 54.02% placed
   * - F4
     - a68e8ca RTL, 8fdf762 flow (F3's clock-tree database)
     - detailed route, still iterating when the work stopped
     - +9.3 (global route)
     - 0
     - +14.0 (global route)
     - 0 after 4 extra iterations
     - 40,664 after the first iteration, 35 after the ninth
     - 122,204 instances after global route
   * - F5
     - e4d07e8 (clean checkout, ``make grt``), detailed route with 2c52313
     - detailed route, router out of memory in its ninth iteration
     - +1.2 (global route)
     - 0
     - +14.7 (global route)
     - 0 after 5 extra iterations
     - 39,608 after the first iteration, 60 after the seventh and eighth
     - 107,149 after synthesis, 121,734 instances after global route, 53.67% placed
   * - F6
     - 2af302d flow on F5's global-route database, grid rebuilt by ``scripts/regrid.tcl``; constraints of 4f094b4 for the timing group
     - GDS and complete ``signoff run`` (SIGNOFF FAIL: slack, electrical, sdc)
     - +3.3 (sign-off, SS)
     - 0
     - +5.6 (sign-off, FF, function mode)
     - 0 after 4 extra iterations
     - 28,187 after the first iteration, 0 after the seventh
     - 107,142 synthesized cells (sign-off size), 116,483 placed cells, 57.36% of the core
   * - F6 ECO
     - 29b6cd5 ECO stage on F6's routed database
     - GDS and sign-off timing group (electrical failed: 19 pins at FF)
     - +3.3 (sign-off, SS)
     - 0
     - +5.6 (sign-off, FF)
     - as F6
     - as F6 (no wire changed)
     - 3 drivers swapped to a faster threshold voltage
   * - F7
     - 79d76a7 clean checkout, moved to 3ad158f before global routing and to becb0d8 before the fill cells
     - GDS and complete ``signoff run`` (SIGNOFF FAIL: routing, drc, lvs from the ECO stage's extraction; electrical on a stale pending row)
     - +12.2 (sign-off, SS)
     - 0
     - +4.5 (sign-off, FF)
     - 0 after 2 extra iterations
     - 29,909 after the first iteration, 0 after the eighth; 38,753 in the final database by sign-off
     - 107,142 synthesized cells, 116,163 placed cells, 57.30% of the core
   * - F7 eco7
     - F7's ``5_2_route.odb`` through the ECO stage of a8fe84f
     - GDS; sign-off ``routing``, ``drc``, ``lvs`` with ``--only`` (all three passed)
     - as F7
     - as F7
     - as F7
     - as F7
     - 0 by sign-off's ``routing``; the deck clean in its 94 windows
     - as F7; 206,172 patch rectangles kept
   * - F8
     - 421285f clean checkout, moved during global routing to 26adba7 (``signoff/pending`` and records) and during detailed routing to 724ffff (the utilization limit of ``scripts/check_targets.tcl``), none of them read by the flow
     - cut off: the machine was shut down during ``make signoff``'s sign-off run, and the build folder and logs went with it; no figure of F8 is kept, and F9 repeats it
     - 
     - 
     - 
     - 
     - 
     - 
   * - F9
     - 724ffff clean checkout, ``make signoff``
     - GDS, complete ``signoff run`` (SIGNOFF PASS, 28 checks) and every own check passed
     - +12.2 (sign-off, SS)
     - 0
     - +4.5 (sign-off, FF)
     - 0 after 2 extra iterations
     - 29,909 after the first iteration, 0 after the eighth; 0 by sign-off's ``routing``, the deck clean in its 94 windows
     - 107,142 synthesized cells, 116,163 placed cells, 57.30% of the core
   * - F10
     - 210e17f clean checkout, ``make signoff``
     - stopped in the global-route repair: the clock-tree hold repair with a 20 ps margin gave up at -83.7 ps (RSZ-0064)
     - not reached
     - not reached
     - -54.5 (global-route repair, FF, when stopped)
     - 0
     - not routed
     - 53.72% placed utilization; 5,215 hold buffers after the clock tree
   * - F11
     - 0b36c57 clean checkout, ``make signoff``; then ``signoff run --record`` and ``--release`` and ``make handoff`` on its database
     - GDS; sign-off failed one item (port-register skew of clk at SS, 59.4 ps against 45.45, pending); every own check passed; views read back
     - +12.1 (sign-off, SS)
     - 0
     - +3.0 (sign-off, FF)
     - 0
     - 34,097 after the first iteration, 0 after the eighth; 0 by sign-off's ``routing``, the deck clean in its 94 windows
     - 107,142 synthesized cells, 117,453 placed cells, 56.85% of the core
   * - T1 trials
     - ae72cb1's clock-tree stage, from F11's placement
     - clock tree
     - +4.5 (flow)
     - 0
     - +11.1 (flow)
     - not reached
     - not routed
     - 20 clock gate moves; port registers within 27.6 ps of the mean at SS (diagnostic)
   * - F12
     - ae72cb1 clean checkout, ``make signoff``; the sign-off step in the same checkout at bb0d02b (pending row out)
     - GDS; SIGNOFF PASS, 28 checks; every own check passed
     - +23.5 (sign-off, SS)
     - 0
     - +5.8 (sign-off, FF)
     - 0
     - 33,978 after the first iteration, 0 after the seventh; 0 by sign-off's ``routing``, the deck clean in its 94 windows
     - 107,142 synthesized cells, 118,131 placed cells, 56.96% of the core
   * - F13
     - 3f191a4 clean checkout, ``make signoff``
     - stopped in the clock-tree stage once T2 had shown a better tree; its placement matched F12's (``3_5_place_dp`` f223c1f744424e80ec7f)
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - as F12 to placement
   * - T2 trial
     - 3f191a4 with the clock-wire estimate passed as ``LAYER_PARASITICS_FILE``; clock-tree stage from F12's placement, 4 threads
     - clock tree
     - +10.0 (flow)
     - 0
     - +12.2 (flow)
     - not reached
     - not routed
     - 113,824 cells after the stage (F12: 117,430), 3,946 hold buffers (5,752); port registers -30.9 to +15.7 ps of the mean at SS (diagnostic)
   * - F14
     - f2b24b7 clean checkout, ``make signoff``
     - GDS; sign-off stopped after 14 checks had passed and ``electrical`` had failed (one pin's slew at SS, 325.5 ps against 320)
     - +8.8 (global route)
     - 0
     - +15.0 (global route)
     - 0 after 3 extra iterations
     - 34,053 after the first iteration, 0 after the seventh
     - 107,142 synthesized cells; placement as F12's
   * - F14 ECO
     - F14's routed database through the ECO stage of 213e13b (``make signoff`` in F14's checkout moved to 213e13b)
     - GDS; SIGNOFF PASS, 28 checks; every own check passed; hand-off views read back
     - +20.2 (sign-off, SS)
     - 0
     - +3.9 (sign-off, FF)
     - as F14
     - as F14; 0 by sign-off's ``routing``, the deck clean in its 94 windows
     - 107,142 synthesized cells, 114,436 placed cells, 56.33% of the core; 1 flip-flop swapped to SLVT
   * - F15
     - 09c7c58 clean checkout, ``make signoff``
     - GDS; SIGNOFF PASS, 28 checks; every own check passed; hand-off views read back
     - +20.2 (sign-off, SS)
     - 0
     - +3.9 (sign-off, FF)
     - 0 after 3 extra iterations
     - 34,053 after the first iteration, 0 after the seventh; 0 by sign-off's ``routing``, the deck clean in its 94 windows
     - 107,142 synthesized cells, 114,436 placed cells, 56.33% of the core; every database byte for byte F14 ECO's
   * - F16
     - b1c4373 clean checkout, ``make signoff`` (moved to bc52977 during global routing)
     - detailed routing, run again from its global route; routed, ECO stage not run
     - +9.96 (global route)
     - 0
     - +15.0 (global route)
     - 0
     - 0 after the eighth iteration (router)
     - 107,243 synthesized cells; 119,465 instances at global route, 56.2% of the core
   * - F17
     - 0a4db06 clean checkout, ``make signoff`` (the RTL of b1c4373)
     - GDS; SIGNOFF PASS, 27 checks (``lock`` passed in the project's checkout); every own check passed
     - +21.6 (sign-off, SS)
     - 0
     - +2.2 (sign-off, FF)
     - 0
     - 33,282 after the first iteration, 0 after the eighth; 0 by sign-off's ``routing``, the deck clean in its 94 windows
     - 107,243 synthesized cells, 114,214 placed cells, 56.21% of the core; routed database byte for byte F16's

Detailed routing
----------------

Every routed run, on 12 threads unless the row says otherwise. The peak
is the route stage's by ``time`` (the whole process), and the iterations
are those that the router ran before its violations reached 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Allocator, gcells
     - Violations after the first iteration
     - Iterations to 0
     - Time
     - Peak memory
   * - F6
     - C library, 0.57 um
     - 28,187
     - 7
     - 2 h 39 min
     - 48,639,196 kB
   * - F7
     - C library, 0.57 um
     - 29,909
     - 8
     - 3 h 07 min
     - 47,346,648 kB
   * - F9
     - C library, 0.57 um
     - 29,909
     - 8
     - 1 h 53 min
     - 47,473,656 kB
   * - D1 trials (first iteration only, F9's global route)
     - jemalloc, 0.57 um; jemalloc, 1.14 um
     - 29,909; 31,357
     - 
     - 16 min 53 s; 27 min 9 s
     - 33,421 MB; 18,927 MB (router's count)
   * - F11
     - jemalloc, 1.14 um
     - 34,097
     - 8
     - 1 h 56 min
     - 20,932,252 kB
   * - F12
     - jemalloc, 1.14 um
     - 33,978
     - 7
     - 2 h 28 min
     - 32,651,920 kB (over the 32 GB bar, in the stubborn-tiles iteration)
   * - F14
     - jemalloc, 1.14 um
     - 34,053
     - 7
     - 2 h 34 min
     - 23,802,848 kB (router's count 23,245 MB, in the stubborn-tiles iteration on 12 violations)
   * - F15
     - jemalloc, 1.14 um
     - 34,053
     - 7
     - 2 h 53 min
     - 23,888,416 kB (router's count 23,329 MB, in the stubborn-tiles iteration on 12 violations); the same routed database as F14's
   * - F16
     - jemalloc, 1.14 um
     - 33,282
     - 8
     - 6 h 19 min (second attempt; the first stopped in its fifth iteration)
     - 20,694,772 kB (router's count 20,210 MB, in the first iteration; the stubborn-tiles iteration on 2 violations held about 13.8 GB)
   * - F17
     - jemalloc, 1.14 um
     - 33,282
     - 8
     - 2 h 31 min (on a machine 2.5 times faster than F16's)
     - 20,766,100 kB (router's count 20,279 MB, in the 1st optimization iteration); the same routed database as F16's
