R25 Sustained and whole-block rates counted as decoded points
=============================================================

The bench's workload run gave 100.63% of the 8-point peak in R24, which no
decoding can reach. Its ``report_rate`` task summed the points of blocks 24
to 122 over the cycles between the ``s_axis`` headers of blocks 24 and 123.
Those are points accepted at the input. At 28 to 32 bits a point the input
takes a little more than the eight lanes decode, so the stream buffers fill
during the window, and the sum includes points that still wait in them when
the window ends. The sign-off goal ``sustained_pct`` read that figure, so a
design whose lanes sustained several percent under 95% could have passed.

This run changes the measure to the points that the lanes decode, lays out
nothing again, and runs one ``make signoff`` with ``--record`` on release
1.4's layouts with the new bench.

.. image:: pictures/r25_top_t16_b0.png

The picture is T16's B0 finished DEF drawn by ``flow/scripts/picture.tcl``
with the B0 slice's abstract (release 1.4's top B0, which R24 did not show).

What changed
------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 04470d3
     - Case generator: a ``.points.hex`` file for every case, with the index
       of each expected row's point within its block.
   * - 7784b22
     - Testbench: ``report_rate`` counts decoded points. Checks on the count:
       row indices rise within a block and start at its first passing point,
       the decoded total at the end equals the points carried by the
       trailers, and no more points are decoded than accepted at either edge
       of the window. A missing case file fails the run at once.
   * - ec0f5d7
     - Specification, Sustained target and Whole-block limit: the measure in
       words.
   * - 3944760, a22e996
     - ``make test-bench-count`` and its CI step.
   * - 3fde387
     - ``make rate-seeds``: the workload drawn from other seeds.

A point counts as decoded in the cycle in which its row, a later row of its
block or its block's trailer leaves on ``m_axis``. Rows carry no tag, so the
bench learns a row's block and point index only when its lane's trailer
leaves. It keeps the cycle of every row and works the count out after the
drain: for a snapshot cycle, the points of every block whose trailer left
before it, plus, for each open block, the index of its latest row before it
plus one. Both edges of the window count the transfers of the cycles before
them, so the window holds exactly the header-to-header cycles. The window
and the figure names are unchanged, and the old count stays in the log as an
INFO line.

Figures
-------

Bench runs on the RTL (``signoff run signoff/tsf_top.toml --only bench -D
slice_views=rtl``). Release 1.3's row is the RTL of commit 3a9e71c with this
bench and case data, whose ``codes`` and ``query`` runs fail there (the two
faults that release 1.4 mends).

.. list-table::
   :header-rows: 1

   * - RTL
     - Workload, accepted points
     - Workload, decoded points
     - Whole blocks, accepted points
     - Whole blocks, decoded points
   * - Release 1.3 (3a9e71c)
     - 7,981 (99.76%)
     - 7,619 (95.24%)
     - 3,923
     - 3,914
   * - Release 1.4 (089d830)
     - 8,050 (100.63%)
     - 7,615 (95.19%)
     - 3,839
     - 3,914

.. code-block:: text

   INFO points_per_kcycle: 38855 points decoded from the header of block 24 to that of block 123 in 5102 cycles
   INFO points_per_kcycle: 41075 points accepted at the input in the same window, 8050 per 1000 cycles
   INFO pass_all_points_per_kcycle: 12161 points decoded from the header of block 20 to that of block 60 in 3107 cycles
   INFO pass_all_points_per_kcycle: 11928 points accepted at the input in the same window, 3839 per 1000 cycles

The sustained rate is 95.19% of the peak, 0.19 points over the target. The
whole-block rate is 3,914 points a kcycle (97.9% of one point a cycle per
slice) on both RTLs, so the fall from 3,923 to 3,839 that R24 reported and
did not trace was in the accepted count alone: with the mended RTL the
window ended 67 cycles later while the lanes decoded the same points a
cycle. The workload's decoded rate moved by 4 points a kcycle.

The sign-off bench has one workload, drawn from seed 1. ``make
rate-seeds`` (commit 3fde387) draws the same workload from other seeds and
runs the workload test on the RTL. Seed 1 is the lowest of the nine:

.. list-table::
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Points a kcycle
     - 7,615
     - 7,687
     - 7,720
     - 7,655
     - 7,658
     - 7,688
     - 7,687
     - 7,666
     - 7,669
   * - % of peak
     - 95.19
     - 96.09
     - 96.50
     - 95.69
     - 95.72
     - 96.10
     - 96.09
     - 95.83
     - 95.86

Other selectivities and lengths were not run.

Checks on the count
-------------------

``make test-bench-count`` runs the workload test on the RTL in copies of
``tests/cases``:

.. code-block:: text

   unchanged: FIGURE points_per_kcycle 7615, BENCH PASS
   index_back: BENCH FAIL t=9712764 cycle=8734 lane 2 block 2 row 95: point index 0 after 201, first passing point 0, 428 points
   missing_file: BENCH FAIL t=0 cycle=0 missing case file tests/cases/workload.points.hex

The end-total check was seen to fail once by hand, with a scratch copy of the
bench that counted one point too many in every block (``52803 points decoded
at the end, but the trailers that left carry 52675``). That error cancels
out of the window's difference, where the figure still read 7,615, which is
why the total is checked. The scratch copy was not kept.

The mutant runs (``--only bench,coverage,mutants`` at both levels) leave the
survivors of ``signoff/pending`` as they were: top 8, 18, 99, 103, 109 and
slice 29, 96, 105. No mutant moved from survivor to caught or back.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on commit ec0f5d7 in
a clean worktree whose ``build/`` was linked to release 1.4's build folder,
from 03:22 to 06:25 (3 h 3 min, one step at a time). Synthesis ran again and
gave the same netlists, so no layout stage ran, and the slice B0's views
were written again from the same database. It ended:

.. code-block:: text

   tsf_slice      SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   tsf_top        SIGNOFF PASS tsf_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   tsf_slice_b0   SIGNOFF PASS tsf_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   tsf_top_b0     SIGNOFF PASS tsf_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   own-checks-A0  PASS: check-scan-shift check-four-state check-gate-hold check-reports
   own-checks-B0  PASS: check-scan-shift check-four-state check-gate-hold check-reports check-clock-wires

The top's goal, in both revisions:

.. code-block:: text

   tsf_top sustained_pct pass 95.188 (at least 95)
   tsf_top_b0 sustained_pct pass 95.188 (at least 95)

The record it wrote (commit 3552783) differs from R24's only in the bench's
rate figures, at all four configurations:

.. list-table::
   :header-rows: 1

   * - Figure
     - R24
     - R25
   * - ``bench_points_per_kcycle``
     - 8,050
     - 7,615
   * - ``bench_pass_all_points_per_kcycle``
     - 3,839
     - 3,914
   * - ``sustained_pct`` (tops)
     - 100.625
     - 95.1875

Every other figure of the record (slack, hold, power, area, cells) is
R24's to the digit. The top's drop reads 1.73% on VDD and 1.66% on VSS in
both revisions, as in R24's release call on the same bump file. The run did
not use ``--release``, so the release bars were not run again.

CI
--

``HOME=<empty> CI_THREADS=6 bash .ci/run`` in a fresh clone of commit
a22e996, beside the record call: 16 passed, 0 failed, 755 s. With
``CI_THREADS=8`` in a fresh clone of commit 01f973c, alone: 16 passed, 0
failed, 740 s.
