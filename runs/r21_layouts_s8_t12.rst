R21 Slice layout S8 and top layout T12 on correlated parasitics, their B0 ECO, one make signoff
===============================================================================================

R20 replaced what the routed stages and the ECO read with the parasitics of
sign-off's own extractor. This run builds the layouts that the fixed flow
gives: slice S8, whose routed round now mends only the ends under its margin,
and top T12, then the B0 ECO of both on the correlated parasitics with
margins derived from R20's residual, and runs one ``make signoff`` with
``--record`` from an empty build folder.

.. image:: pictures/r21_top_t12.png

The picture is T12's finished DEF (A0, md5 14a95d1d) drawn by
``flow/scripts/picture.tcl`` at 1.25 um a pixel with the slice's abstract.

What changed in the flow
------------------------

Commit 514bee3 (flow) and 473567a (hooks), described in R20:

* routed wires extracted by OpenROAD's own extractor at every routed stage,
  the finished stage, the slice's views and the ECO;
* the routed rounds: the plain round on those parasitics, up to four, hold
  repaired only at ends under the margin, at both levels (the slice's S7
  round padded ends that met its margin);
* two closing sessions at the end of the routed stage and of the ECO: slew
  at SS in the flow's own mode alone, hold at FF alone in sign-off's modes,
  each reading its constraints after the parasitics;
* the router's estimates take the kit's rules;
* the top's tree aims at 40 ps of transition (50 before);
* the ECO sizes slow nets' drivers before it buffers, with 1% of slew and
  2.5 ps of hold in hand at both levels;
* the global-route stage takes the tree stage's congestion markers off.

The trials on the way
---------------------

Each trial was built in the working checkout's build folder at eight
threads (about 20 minutes for both levels and both revisions) and judged by
``signoff run --only slack,electrical`` on its own ``--out``; none of them is
kept. Figures are sign-off's unless marked "flow".

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Trial
     - Change
     - What it gave
   * - a
     - Routed rounds on OpenROAD's extraction, estimates as before, top tree
       at 50 ps, ECO hold margin 3 ps, slew 1%, drivers sized first
     - Slice A0: 1,241 hold buffers, setup +91.8 ps, hold +5.78 ps. Slice
       B0: ECO 924 of 1,201 (77%), hold +2.79 ps, worst slew 64.96 ps. With
       3% of slew and scan branches buffered first, the slice's ECO had
       changed 1,138 cells. Top B0 (flow): 167 of 1,326 cells, but three
       clock pins of the frozen tree over 65 ps (72.1 ps at
       ``u_desc_queue.u_capture_gate``).
   * - b
     - Estimates from the kit's rules
     - Slice A0: 1,116 hold buffers, skew 41.7 ps (a: 55.5 ps, flow). Slice
       B0: ECO 1,101 of 1,190 (93%) at 3 ps of hold, 1,006 at 2.5 ps. Top A0:
       1,936 hold buffers (flow). Top B0: three clock pins over 65 ps again
       (73.8 ps at ``clkbuf_leaf_4__10713_/A``; the tree was built to 50 ps).
   * - c
     - Top tree at 40 ps, up to four rounds, hold margin 2.5 ps
     - Slice A0: setup +105.0 ps, hold +3.37 ps. Slice B0 failed: an input's
       hold in the shift mode at -0.07 ps (flow +1.84 ps) and twelve clock
       gates' SE pins at 66.14 ps (flow 23.96 ps). Top A0 failed: 53 pins over
       90 ps, up to 254.9 ps, all on scan-enable nets. Top B0: hold +2.58 ps,
       234 pins over 65 ps.
   * - d
     - Constraints read again after the parasitics, limits repaired in every
       mode
     - Slice B0: hold +0.21 ps, the SE pins still at 66.14 ps: a session of
       several modes takes the scan enables as constant in all of them, and
       one of two corners takes another port reference than sign-off
       (R20). Re-reading the constraints added a second reference, 3.3 ps
       pessimistic on one top end, and was dropped.
   * - final
     - Closing sessions (slew at SS, flow mode; hold at FF), constraints read
       after the parasitics there, stale congestion markers taken off
     - Below.

The record run
--------------

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2 SIGNOFF_THREADS=7
THREADS=8`` ran in a clean worktree of commit e181024, with ``build/`` linked
to an empty folder, from 03:19 to 04:55 (1 h 36 min; machine memory at most
38.1 GB of 47 GB). It built all four layouts to the digests of the working
build that the trials ended in: slice 8cd18a2d, slice B0 305dcb02, top
14a95d1d, top B0 478450a4. It ended:

.. code-block:: text

   tsf_slice      SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   tsf_top        SIGNOFF PASS tsf_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   tsf_slice_b0   SIGNOFF PASS tsf_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   tsf_top_b0     SIGNOFF PASS tsf_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   own-checks-A0  FAIL: check-reports
   own-checks-B0  FAIL: check-reports

Both revisions' own checks failed on one item, the slice's utilization:

.. code-block:: text

   FIGURE tsf_slice utilization_pct 51.45
     utilization 51.45% is more than 1 point from 53%
   FAIL tsf_slice utilization: 1 faults
   FAIL tsf_slice routed_floorplan: utilization

(B0: 51.73%.) Every other own check passed: scan shift, the four-state
reset checks, the gate hold check, flat timing, skew, SLVT share, hold
buffers, idle power, channels and the B0 count. S8 has 974 fewer hold
buffers than S7 on the same core, which was sized for S7's cells (52.35%).
A smaller slice core is the remedy; it changes the slice's outline and so the
top's floorplan, and it was not built in this run. The item is listed in
``signoff/pending``, so no ``--release`` call was made and release 1.3 is not
marked. The run wrote ``runs/signoff.csv`` with its figures, committed with
this record.

.. list-table:: Sign-off figures of the record run (setup at SS, hold at FF)
   :header-rows: 1

   * - Configuration
     - Setup
     - Hold
     - Worst transition (limit)
     - IR, VDD and VSS
     - Power on the workload
     - Cell area
   * - ``tsf_slice`` (S8)
     - +105.0 ps
     - +5.6 ps
     - 80.6 ps (90)
     - 0.68%, 0.53%
     - 39.01 mW
     - 6,233 um2
   * - ``tsf_top`` (T12)
     - 0 (a lockup latch borrows 16.8 ps); flip-flops +53.9 ps
     - +5.2 ps
     - 84.4 ps at ``scan_out[3]`` (90)
     - 1.73%, 1.66%
     - 178.99 mW
     - 6,724 um2
   * - ``tsf_slice_b0``
     - +104.7 ps
     - +2.56 ps
     - 64.3 ps (65)
     - 0.68%, 0.54%
     - 39.04 mW
     - 6,267 um2
   * - ``tsf_top_b0``
     - 0 (the same latch, 16.9 ps borrowed); flip-flops +55.8 ps
     - +2.58 ps
     - 64.2 ps at ``rebuffer5211/A`` (65)
     - 1.73%, 1.66%
     - 179.11 mW
     - 6,750 um2

The top's setup item reads 0 at the scan lockup latch
``scan_lockup_3_g_slice[1]``, whose D comes from slice 0's ``scan_out[3]``
(522 ps from the slice's clock pin in its view) on the falling edge: the
latch borrows 16.8 ps of its 507 ps window, so the path meets timing; the
worst flip-flop end is ``u_merger.g_fifo[3].g_entry[5].entry_data[86]`` at
+53.9 ps. On T11 the worst was +110.1 ps.

Sign-off's excerpts (``report.json`` of each run):

.. code-block:: text

   tsf_slice_b0 hold/shift/FF 0.002561 ns (at least 0), disp_data[6] to disp_data_q[6]$_DFF_P_/D
   tsf_slice_b0 slew/func/SS 0 pins over; worst _10217_/A 0.0643 ns (at most 0.065)
   tsf_top_b0 hold/func/FF 0.002575 ns (at least 0), u_merger.g_fifo[3].g_entry[2].entry_data[107]$_DFF_P_/QN to u_merger.g_fifo[3].g_entry[1].entry_data[93]$_DFF_P_/SI
   tsf_top_b0 slew/func/SS 0 pins over; worst rebuffer5211/A 0.06417 ns (at most 0.065)
   tsf_top setup/func/SS 0 ns (at least 0), g_slice[0].u_slice/scan_out[3] to scan_lockup_3_g_slice[1].u_slice/D

CI: ``HOME=<empty> CI_THREADS=4 bash .ci/run`` in a fresh clone of e181024,
beside the record run: 15 passed, 0 failed, in 1,078 s.

Item by item
------------

* **Item 1, correlation.** Met on S8 and T12 (R20): every register's clock
  arrival within 0.66 ps of sign-off and the 200 worst hold ends within
  0.19 ps, at SS and FF, A0 and B0, at both levels, on what the routed
  stages' closing sessions and the ECO read. The estimates on global routes,
  which the tree balances on, still read the top's clock up to 27.4 ps early
  (R20); no target names them.
* **Item 2, the B0 ECO.** Met at both levels:

  .. list-table::
     :header-rows: 1

     * - Level
       - Sign-off hold at FF (10 ps)
       - Flat check hold at FF
       - Worst transition
       - Setup at SS
       - Cells added, resized, moved
       - Of the 90% cap
     * - slice
       - +2.56 ps
       - \-
       - 64.3 ps
       - +104.7 ps
       - 314, 716, 0: 1,030 of 1,190 (86.6%)
       - 1,071
     * - top
       - +2.58 ps
       - +2.60 ps
       - 64.2 ps
       - 0 (latch), +55.8 ps
       - 357, 106, 12: 475 of 1,288 (36.9%)
       - 1,159

  What the ECO read against what sign-off read: the worst hold end, the
  slice's ``disp_data[6]`` input in the shift mode, +2.5 ps in the ECO's
  closing hold session (margin 2.5 ps) and +2.56 ps at sign-off; the top's
  +2.6 ps and +2.58 ps. The worst slew, under the ECO's 64.35 ps limit in
  the flow, 64.3 ps and 64.2 ps at sign-off. The margins and their reasons
  are in ``flow/settings/eco.tcl``; the slow nets' drivers are sized first
  (the slice's ECO resized 716 cells and added 314).
* **Item 3, S8.** Its routed round mends the ends under its margin alone.
  Hold buffers 2,090 (163.6 um2, 2.6% of cell area, S7's own check 2.58%)
  to 1,116 (91.0 um2, 1.46%); cell area 6,343 to 6,233 um2; workload power
  39.06 to 39.01 mW; sign-off hold at FF in A0 +5.6 ps. Its B0 ECO meets
  item 2, so S8 is kept. It misses the slice's 53% utilization by more than
  the check's 1 point (above).
* **Item 4.** One ``make signoff`` from an empty build folder: SIGNOFF PASS
  for all four, own checks FAIL on the slice's utilization. ``--release``
  not run; release 1.3 not marked.
* **Item 5.** This record, R20, the run table's rows, the README and the
  hand-off note. ``make handoff`` was not run, since the revisions' own
  checks failed.

What was not run
----------------

* ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff``: the own
  checks failed, so neither was run, and release 1.2 stays the released
  state.
* A slice floorplan with a smaller core for S8's cell area.
* The correlation of R20 reads the func mode only, at SS and FF.
* The trials' layouts were not kept; their figures stand as read above.
