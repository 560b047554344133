Runs
====

Each row is one flow run of the whole design. Slack is at the SS corner
(setup) and the FF corner (hold), from the flow's own timing after the
stage reached, with placement parasitics. A record of each run that decided
something follows the table.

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
