Runs
====

Each row is one run of the flow on the committed RTL and scripts. Timing is
at the SS corner with 5% OCV and the specification's uncertainties. Before
the clock tree, clocks are ideal. A blank cell means the stage did not reach
that check.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS FULL / HALF (ps)
     - TNS FULL (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - first placement, ``NUM_VC`` = 8 (place_trial_num_vc8)
     - before 7aa7cf0
     - global placement and repair
     - -2.3 / +6.9
     - -2.3
     - -5.2 (no repair)
     -
     -
     - 54,988
     - 21,785
   * - synthesis sizing, ``NUM_VC`` 4 to 8 (num_vc_sizing)
     - 8124f1b
     - synthesis
     -
     -
     -
     -
     -
     - 45,834 to 52,940
     - 19,521 to 20,488
