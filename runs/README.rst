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
   * - R05 S7
     - fdf293a
     - slice
     - whole sign-off, PASS
     - +91.8
     - 0
     - +7.1
     - 0
     - 0
     - 6,405
   * - R06 T5
     - 167edcd
     - top
     - drc, ir, electrical, slack
     - +115.8
     - 0
     - +7.0
     - 0
     - 0
     - 7,300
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
   * - R08 (:doc:`r08_mutants_and_faults`)
     - 4ca8bf1
     - both, RTL and synthesized netlists
     - simulation
     - -
     - -
     - -
     - -
     - -
     - -
   * - R09 (:doc:`r09_routed_checks`)
     - 6b567f1
     - both, routed A0
     - own checks
     - -
     - -
     - -
     - -
     - -
     - -
   * - R10 T6 (:doc:`r10_top_grid_and_skew`)
     - 81871bd
     - top
     - routed; ir alone, OPEN
     - +98.1
     - 0
     - +12.1
     - 0
     - 0
     - 7,425
   * - R11 (:doc:`r11_b0_eco`)
     - 8ce353a
     - slice B0
     - ECO, routed
     - +75.6
     - 0
     - +2.0
     - 0
     - 0
     - 6,462
   * - R11
     - 8ce353a
     - top B0 on T6
     - ECO, routed
     - +98.4
     - 0
     - +7.0
     - 0
     - 0
     - -
   * - R12 T7 (:doc:`r12_rebuild_and_top_grid`)
     - ab7ce84
     - top
     - routed; ir alone, OPEN
     - +88.2
     - 0
     - +11.9
     - 0
     - 0
     - 7,294
   * - R12
     - ab7ce84
     - top B0 on T7
     - ECO, routed
     - +88.0
     - 0
     - +6.8
     - 0
     - 0
     - 7,304
   * - R13 T8 (:doc:`r13_top_grid_bundles`)
     - 822ffc1
     - top
     - routed; ir alone, OPEN
     - +88.0
     - 0
     - +11.9
     - 0
     - 0
     - 7,295
   * - R13
     - 822ffc1
     - top B0 on T8
     - ECO, routed
     - +87.8
     - 0
     - +7.1
     - 0
     - 0
     - -
   * - R14 (:doc:`r14_clean_signoff`)
     - 3c65147
     - top B0 on T8
     - ECO with 5% slew margin, routed
     - +87.4
     - 0
     - +5.9
     - 0
     - 0
     - -
   * - R14
     - 10cb58e
     - both, A0 and B0
     - ``make signoff`` from an empty build folder
     - +92.8 (top, sign-off)
     - 0
     - +11.0 (top, sign-off)
     - 0
     - 0
     - -
   * - R14, skew attempt 1
     - (trial)
     - top
     - routed, not kept
     - +14.3
     - -
     - +13.4
     - 0
     - 0
     - -
   * - R14, skew attempt 3
     - (trial)
     - top
     - global route, stopped on 1 gcell
     - -
     - -
     - -
     - 1
     - -
     - -
   * - R15 grid trial (:doc:`r15_top_pin_stubs`)
     - (trial)
     - top
     - global route, stopped on 1 gcell
     - -
     - -
     - -
     - 1
     - -
     - -
   * - R15 T9
     - cab2773
     - top
     - routed
     - +102.0
     - 0
     - +5.4
     - 0
     - 0
     - 7,206
   * - R15
     - 6b446dd
     - top
     - sign-off, OPEN on faults alone
     - +109.9 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0
     - 6,953
   * - R15
     - 6488828
     - top B0 on T9
     - ECO, routed; sign-off hold -0.33 ps at FF
     - +102.0
     - 0
     - +2.2
     - 0
     - 0
     - -
   * - R15
     - 3de93e7
     - top B0 on T9
     - ECO with 5 ps hold margin, routed; sign-off PASS
     - +102.0
     - 0
     - +4.7
     - 0
     - 0
     - -
   * - R16 T10 (:doc:`r16_slice_clock_delay`)
     - 778082b
     - top
     - routed
     - +102.5
     - 0
     - +9.1
     - 0
     - 0
     - 7,432
   * - R16
     - 778082b
     - top
     - ``make signoff``, sign-off PASS
     - +110.5 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 7,179
   * - R16
     - 778082b
     - top B0 on T10
     - ECO, routed
     - +102.3
     - 0
     - +8.6
     - 0
     - 0
     - -
   * - R17 (:doc:`r17_top_b0_and_release`)
     - 778082b
     - top B0 on T10
     - sign-off PASS, ``--record``
     - +110.5 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 7,189
   * - R18 (:doc:`r18_top_t11`)
     - 4929182
     - top A0 on T11
     - sign-off PASS, ``--record``, in one ``make signoff``
     - +110.1 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 6,909
   * - R18
     - 4929182
     - top B0 on T11's first ECO
     - sign-off FAIL, ``--record``, in the same ``make signoff``
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
   * - R18
     - e3394fd
     - top B0 on T11's ECO
     - sign-off PASS, ``--record``, ``make signoff-tsf_top_b0``
     - +109.9 (sign-off)
     - 0
     - +0.06 (sign-off)
     - 0
     - 0
     - 6,974
   * - R19 (:doc:`r19_release_1_2`)
     - 3e81f58
     - slice A0 (S7)
     - sign-off PASS with ``--record``, then with ``--release``, one ``make signoff`` each
     - +91.8 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 6,343
   * - R19
     - 3e81f58
     - top A0 on T11
     - sign-off PASS with ``--record``, then with ``--release``, one ``make signoff`` each
     - +110.1 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 6,909
   * - R19
     - 3e81f58
     - slice B0 (S7's ECO)
     - sign-off PASS with ``--record``, then with ``--release``, one ``make signoff`` each
     - +90.2 (sign-off)
     - 0
     - +2.1 (sign-off)
     - 0
     - 0
     - 6,400
   * - R19
     - 3e81f58
     - top B0 on T11's ECO
     - sign-off PASS with ``--record``, then with ``--release``, one ``make signoff`` each
     - +109.9 (sign-off)
     - 0
     - +0.06 (sign-off)
     - 0
     - 0
     - 6,974
   * - R20 (:doc:`r20_parasitics_correlation`)
     - e181024
     - both levels, R19's layouts and S8, T12
     - parasitics correlation (``make correlate``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R21 (:doc:`r21_layouts_s8_t12`)
     - e181024
     - slice A0 (S8)
     - sign-off PASS with ``--record``, one ``make signoff``; own checks FAIL (utilization 51.45%)
     - +105.0 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 0
     - 6,233
   * - R21
     - e181024
     - top A0 on T12
     - sign-off PASS with ``--record``, same ``make signoff``
     - 0, latch borrowing; flip-flops +53.9 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 6,724
   * - R21
     - e181024
     - slice B0 (S8's ECO)
     - sign-off PASS with ``--record``, same ``make signoff``; own checks FAIL (utilization 51.73%)
     - +104.7 (sign-off)
     - 0
     - +2.56 (sign-off)
     - 0
     - 0
     - 6,267
   * - R21
     - e181024
     - top B0 on T12's ECO
     - sign-off PASS with ``--record``, same ``make signoff``
     - 0, latch borrowing; flip-flops +55.8 (sign-off)
     - 0
     - +2.58 (sign-off)
     - 0
     - 0
     - 6,750
   * - R22 (:doc:`r22_slice_s9`)
     - 4bd4a25
     - slice A0 (S9), trial
     - sign-off slack and electrical only, PASS; utilization 53.47%
     - +67.0 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0
     - \-
   * - R22
     - d6f8318
     - slice A0 (S9)
     - ``make signoff --record``: sign-off FAIL on the die-area goal (19,733 um2, at least 19,850); run stopped
     - +67.0 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0
     - \-
   * - R22
     - 4bd4a25
     - top A0 on T13, trial
     - sign-off slack and electrical only, PASS
     - 0, latch borrowing; flip-flops +89.2 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - \-
   * - R23 (:doc:`r23_release_1_3`)
     - 859716b
     - top A0 on T14
     - ``make signoff --record``: sign-off FAIL on IR (VDD 2.02%, at most 2%); slices PASS, own checks PASS
     - +95.2 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 6,671
   * - R23
     - 8c7849c
     - slice A0 (S10)
     - sign-off PASS with ``--record``, one ``make signoff``; own checks PASS (utilization 53.22%)
     - +51.9 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 6,270
   * - R23
     - 8c7849c
     - top A0 on T15
     - sign-off PASS with ``--record``, same ``make signoff``
     - +91.6 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 6,749
   * - R23
     - 8c7849c
     - slice B0 (S10's ECO)
     - sign-off PASS with ``--record``, same ``make signoff``; own checks PASS (utilization 53.48%)
     - +51.4 (sign-off)
     - 0
     - +2.59 (sign-off)
     - 0
     - 0
     - 6,300
   * - R23
     - 8c7849c
     - top B0 on T15's ECO
     - sign-off PASS with ``--record``, same ``make signoff``
     - +93.2 (sign-off)
     - 0
     - +2.63 (sign-off)
     - 0
     - 0
     - 6,756
   * - R24 (:doc:`r24_mended_rtl_s11_t16`)
     - 6929041
     - slice A0, first build of the mended RTL
     - routed (working build); own utilization 54.00% (A0), 54.47% (B0), over 53% +-1
     - +59.2 (flow)
     - 0
     - +5.1 (flow)
     - 0
     - 0
     - 6,663
   * - R24
     - f8c0a9a and the floorplan of ab6af38, uncommitted
     - top B0, first build on T16
     - ECO stopped: two frozen registers moved by repair before the lock
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R24
     - 0b8dba9
     - slice A0 (S11)
     - sign-off PASS with ``--record``, one ``make signoff``; own checks PASS (utilization 52.91%)
     - +40.4 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 6,578
   * - R24
     - 0b8dba9
     - top A0 on T16
     - sign-off PASS with ``--record``, same ``make signoff``
     - +67.6 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 6,853
   * - R24
     - 0b8dba9
     - slice B0 (S11's ECO)
     - sign-off PASS with ``--record``, same ``make signoff``; own checks PASS (utilization 53.26%, 0 of 548 clock nets rewired)
     - +40.5 (sign-off)
     - 0
     - +2.66 (sign-off)
     - 0
     - 0
     - 6,621
   * - R24
     - 0b8dba9
     - top B0 on T16's ECO
     - sign-off PASS with ``--record``, same ``make signoff``; 0 of 702 clock nets rewired
     - +62.8 (sign-off)
     - 0
     - +2.56 (sign-off)
     - 0
     - 0
     - 6,865
   * - R25 (:doc:`r25_decoded_rate`)
     - ec0f5d7
     - slice A0 (S11)
     - sign-off PASS with ``--record``, one ``make signoff`` on release 1.4's layouts with the bench counting decoded points; own checks PASS
     - +40.4 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 6,578
   * - R25
     - ec0f5d7
     - top A0 on T16
     - sign-off PASS with ``--record``, same ``make signoff``; sustained 95.19%
     - +67.6 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 6,853
   * - R25
     - ec0f5d7
     - slice B0 (S11's ECO)
     - sign-off PASS with ``--record``, same ``make signoff``; own checks PASS
     - +40.5 (sign-off)
     - 0
     - +2.66 (sign-off)
     - 0
     - 0
     - 6,621
   * - R25
     - ec0f5d7
     - top B0 on T16's ECO
     - sign-off PASS with ``--record``, same ``make signoff``; sustained 95.19%
     - +62.8 (sign-off)
     - 0
     - +2.56 (sign-off)
     - 0
     - 0
     - 6,865

The sign-off command keeps its own record of the main figures in
``runs/signoff.csv``. That file is generated by ``signoff run
signoff/LEVEL.toml --record`` and is not edited by hand; its rows come from
the whole runs of R13 (both slice configurations on commit 574c0a4 and the
top on 822ffc1, whose figures R14's ``make signoff`` gave again), of R14
(the top B0 on e593868), of R15 (the top on 6b446dd and the top B0 on
layout T9), of R16's ``make signoff`` on 778082b (layout T10), of R17
(the top B0 on T10's ECO, in the same checkout), and of R18 (the slices and
the top on 4929182, layout T11, and the top B0 on T11's ECO of e3394fd).
R19's ``make signoff`` with ``--record`` on 3e81f58 wrote the same rows
again, unchanged. R21's ``make signoff`` with ``--record`` on e181024
(layouts S8 and T12 and their ECO) rewrote the rows of all four
configurations; release 1.2's figures are in the file at commit 3e81f58.
R23's ``make signoff`` with ``--record`` on 8c7849c (layouts S10 and T15
and their ECO) rewrote them again, committed as 3a9e71c; that call's first
try on 859716b (T14) rewrote only the slices' rows before the tops failed,
and was not committed. R24's ``make signoff`` with ``--record`` on 0b8dba9
(layouts S11 and T16 and their ECO) rewrote all four, committed as
089d830; release 1.3's figures are in the file at commit 3a9e71c. R25's
``make signoff`` with ``--record`` on ec0f5d7 (the same layouts, the bench
counting decoded points) rewrote only the bench's rate figures, committed
as 3552783; release 1.4's figures are in the file at commit 089d830.
