Runs
====

One row per run that decided something. Slack is at SS in ps, from the run's
own timing (placement estimates before routing, extracted parasitics after).
Hold is the worst hold slack at FF where a clock tree exists. Area is
standard-cell area in um2, macros excluded. A dash means the run did not reach
the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - R01 (:doc:`r01_first_synthesis`)
     - 5ad6dcd
     - slice
     - synthesis
     - -48.6
     - -2,126
     - -
     - -
     - -
     - 4,550
   * - R01
     - 629bf80
     - top
     - synthesis
     - -48.0
     - -1,153
     - -
     - -
     - -
     - 7,110
   * - R02 (:doc:`r02_first_placement`)
     - 47c4605
     - slice
     - detailed placement
     - +18.3
     - 0
     - -
     - -
     - -
     - 6,166
   * - R02
     - 47c4605
     - top
     - detailed placement
     - -297 (functional)
     - (scan paths mixed in)
     - -
     - -
     - -
     - -
   * - R03 (:doc:`r03_row_credit_loop`)
     - 5529ae1
     - top, RTL bench
     - simulation
     - -
     - -
     - -
     - -
     - -
     - -
   * - R04 (:doc:`r04_top_retiming`)
     - 91fc54c
     - top
     - detailed placement
     - -0.1 (functional)
     - -0.1
     - -
     - -
     - -
     - -
   * - R05 S1 (:doc:`r05_slice_back_end`)
     - e25ef8b
     - slice
     - finish
     - +66.8
     - 0
     - +6.5
     - 0
     - 0
     - 6,436
   * - R05 S3
     - 45a9561
     - slice
     - whole sign-off, OPEN
     - +85.4
     - 0
     - +6.7
     - 0
     - 0
     - 6,437
   * - R05 S6
     - 069a822
     - slice
     - finish
     - +77.5
     - 0
     - +8.0
     - 0
     - 0
     - 6,405
   * - R06 T1, T2 (:doc:`r06_top_back_end`)
     - before 45a9561
     - top
     - global route
     - -
     - -
     - -
     - 1 to 8 gcells
     - -
     - -
   * - R06 T3
     - 65aa6e8
     - top
     - finish
     - -5.4
     - -5.4
     - +10.7
     - 0
     - 0
     - 7,221
   * - R06 T4
     - bf707ca
     - top
     - whole sign-off, FAIL
     - +112
     - 0
     - +9.4
     - 0
     - 2,952 (grid)
     - 7,277
   * - R07 (:doc:`r07_checks_and_mutants`)
     - 64f7949
     - both, RTL and netlists
     - simulation
     - -
     - -
     - -
     - -
     - -
     - -

The sign-off command keeps its own record of the main figures in
``runs/signoff.csv``, written by ``signoff run --record``.
