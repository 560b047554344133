P2: 18 lanes and the first timing fixes
=======================================

The second run took commit d691b38 through detailed placement: 18 lanes,
clock-gated storage in the window former, the CTU pass at one term a
cycle, and the RTL fixes for the worst paths of P1. The die shrank to
256.77 um x 171.18 um for the smaller design.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - Cells after synthesis
     - 140,108
     - 108,202
   * - Cells after detailed placement
     - 141,677
     - 108,355
   * - Setup WNS at SS (ps)
     - -141.1
     - -125.0
   * - Setup TNS at SS (ps)
     - -19,505
     - -1,531.2
   * - Failing setup endpoints
     - 376
     - 17
   * - Worst hold at FF (ps)
     - -13.8
     - -15.5
   * - SLVT share
     - 0.4%
     - 0.1%
   * - Utilization
     - 54.8%
     - 54%

Every failing endpoint is now in the CTU pass, on one path:

::

  u_ctu_pass -> u_ctu_pass (clk), slack -125.0 ps, depth 23
    from u_ctu_pass/u_region/region_column[0]$_SDFFE_PP0P_/QN
    to   u_ctu_pass/issue_factor_b[3]$_DFF_P_/D
       63.4 ps  u_out/place7630/Y (BUFx3_ASAP7_75t_L)
       63.2 ps  u_ctu_pass/_08038_/Y (AND3x1_ASAP7_75t_R)
       60.7 ps  u_ctu_pass/_06374_/Y (OA211x2_ASAP7_75t_R)

The region of the CTU selects its group in the region map, the group
selects a 64-bit word of the output unit's coefficient store, and the word
selects the two taps of the term, all in one cycle. The fix registers the
issued term with its group's coefficient word and forms the taps' product
factors in the next stage, one cycle later. Hold at FF is repaired after the
clock tree, which this stage does not reach. Global placement reached its
density overflow target of 0.10.

``runs/layout.png`` shows this run's placement density, written by
``scripts/layout_image.tcl``.
