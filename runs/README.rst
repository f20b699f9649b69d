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
     - -10,623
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

The sign-off command keeps its own record of the main figures in
``runs/signoff.csv``, written by ``signoff run --record``.
