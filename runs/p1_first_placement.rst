P1: first placement at 27 lanes
===============================

The first run took the whole design, at 27 lanes, through synthesis,
floorplan, power grid and detailed placement at 909 ps. It used the RTL of
commit 999de3c with the flow of commit 8fa3a58.

Synthesis gave 140,108 cells (18,064 um2) against the plan's estimate of
50,000, with these units over their estimates:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan estimate
   * - ``u_array``
     - 42,842
     - 30,000
   * - ``u_solver``
     - 27,995
     - 6,000
   * - ``u_window``
     - 25,008
     - 5,000
   * - ``u_ctu_pass``
     - 14,715
     - 2,500
   * - ``u_merge``
     - 9,601
     - 3,000
   * - ``u_out``
     - 7,884
     - 500
   * - ``u_flush``
     - 7,659
     - 6,000

With SLVT allowed in synthesis the share was 29.3%, over the limit of 28%,
so synthesis now maps to LVT and RVT only and the repair steps may add
SLVT. The die was sized from this synthesis at 273.78 um x 182.52 um,
54.8% utilization after detailed placement.

Placement ended with these worst paths at SS (no timing repair runs in the
placement stage):

.. list-table::
   :header-rows: 1

   * - From, to
     - Failing endpoints
     - Worst (ps)
     - Path
   * - ``u_ctu_pass``
     - 191
     - -141.1
     - region column through the coefficient read into the product factors
   * - ``u_window``
     - 110
     - -110.8
     - row-stream turn into the reservation logic
   * - ``sti_tvalid`` to ``u_ctu_pass``
     - 25
     - -45.8
     - input budget of 455 ps into the pass control
   * - ``u_flush``
     - 11
     - -45.0
     - record adder into the SRAM write data
   * - ``flt_ready`` to ``u_out``
     - 35
     - -30.0
     - input budget of 409 ps into the status capture
   * - ``u_solver``
     - 4
     - -6.0
     - coefficient rounding

The accumulate loop of the correlation array met timing. Global placement
ended at an overflow of 0.194 and the placement checks passed.

The run decided three changes to the RTL, made before the next run: 18
lanes, clock gates on the window former's storage (24,900 to 10,900 cells in
trial synthesis), and a CTU pass that takes one term a cycle (18,100 to
5,600 cells, with 33.6 ps of slack in trial synthesis).
