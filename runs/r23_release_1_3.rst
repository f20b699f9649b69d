R23 Slice layout S10, top layouts T14 and T15: the frozen outline, hold sessions that only add cells, release 1.3
=================================================================================================================

R22's slice S9 met the 53% utilization but its die fell 117 um2 under the
outline that the specification's limits freeze (19,850 to 20,450 um2), and
its record run failed sign-off's goal on it. This run widens the slice's
core to meet the outline, builds slice S10 and top T14 with the B0 ECO of
both, mends a slew fault that the first build showed, widens the top's die
to T15 after T14 failed the IR check in a first record call, and runs one
``make signoff`` with ``--record`` from an empty build folder, then
``--release`` on the commit that adds its record.

.. image:: pictures/r23_top_t15.png

The picture is T15's finished DEF (A0, md5 1164f15e) drawn by
``flow/scripts/picture.tcl`` at 1.25 um a pixel with the slice's abstract.

What changed
------------

Commit 859716b:

* ``flow/settings/tsf_slice.tcl`` names the frozen outline's least and
  greatest die area, and ``flow/scripts/floorplan_tsf_slice.tcl`` widens the
  core by whole steps of 0.432 um until the die meets the least, and stops if
  it passes the greatest. S10's core is 157.25 x 118.80 um (S9: 155.95 x
  118.80), its die 161.57 x 123.12 um, 19,892 um2. The top's floorplan is
  the same as T13's (core 552.96 x 276.48 um), and ``make bumps`` wrote the
  same bump positions again.
* ``flow/scripts/close.tcl``: the closing hold session, which reads FF
  alone, holds every cell that stands when it starts at its size, so it
  mends hold by adding cells only.

The first build, and the slew fault
-----------------------------------

The first build with the wider core alone (working checkout, eight threads)
passed sign-off's ``slack`` and ``electrical`` checks on the slice A0 and the
top A0, but the slice B0 failed ``electrical``:

.. code-block:: text

   fail slew/func/SS: 8 pins over; worst rebuffer294/Y 0.1228 ns (at most 0.065),
        u_row_fifo.u_value_half.u_macro/raddr_in[5] 0.09285 ns (at most 0.065)

``rebuffer294`` drives ``raddr_in[5]`` of both register files of the row
FIFO. The ECO's slew session left it a BUFx5; the closing hold session, at
FF alone, put a hold buffer ahead of it and took it down to BUFx2, which FF
reads within the limit and SS does not. Three other buffers were taken down
in the same way (``rebuffer1128`` and ``rebuffer882`` from BUFx5,
``rebuffer1120`` from BUFx3), and the session resized 36 cells in all and
added 34 buffers. Hold repair's option that bars smaller sizes
(``-skip_size_down``) was tried in a build and changed nothing: the session
still resized the same 36 cells. Holding every standing cell at its size
for the session (``setDoNotTouch`` on each, taken off again before the
stage is saved) met the same hold slack in a scratch session, +2.6 ps, with
67 buffers and no resizes. That is what commit 859716b does. The slice A0's
routed hold session had resized nothing, so S10's A0 database is the same
after the change (md5 0b7e196e); the top A0's session had resized one cell
and now adds one buffer in its place.

The first record run, on T14
----------------------------

Built once more and judged by ``signoff run --only slack,electrical`` on
its own ``--out``, S10 and T14 passed all four configurations: slice A0
setup +51.9 ps, hold +5.3 ps; slice B0 +51.4 ps, +2.59 ps, worst transition
64.3 ps; top A0 +95.2 ps, +5.2 ps, 77.5 ps; top B0 +93.3 ps, +2.50 ps,
64.1 ps. One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2
SIGNOFF_THREADS=7 THREADS=8`` then ran in a clean worktree of commit
859716b with ``build/`` linked to an empty folder, from 07:58 to 09:14
(1 h 16 min). It built the four layouts to the digests of the working build
(slice 0b7e196e, slice B0 6a27cb1e, top 6c34f5a3, top B0 8f4b0774) and
ended:

.. code-block:: text

   tsf_slice      SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   tsf_top        SIGNOFF FAIL tsf_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, record
   tsf_slice_b0   SIGNOFF PASS tsf_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   tsf_top_b0     SIGNOFF FAIL tsf_top_b0 (not signed off): 29 passed; failed: ir; not applicable: antenna, rebuilt, faults, record
   own-checks-A0  PASS: check-scan-shift check-four-state check-gate-hold check-reports
   own-checks-B0  PASS: check-scan-shift check-four-state check-gate-hold check-reports

Both top configurations failed the IR check on VDD alone:

.. code-block:: text

   fail drop/VDD: 2.0221 % (at most 2), 14.2 mV at u_desc_queue.u_sram.u_macro (546.76, 257.808)
   pass drop/VSS: 1.6769 % (at most 2), 11.7 mV at g_slice[2].u_slice (365.04, 68.04)

(B0: 2.022%.) The top's IR had not been run since T12 (1.73% on VDD, R21).
The top's M9 bundles of each rail repeat every 50 um from x = 7.92 um (VDD)
and 32.92 um (VSS), and a bump's 16 um pad must lie inside the die. T12's
die was 565.92 um wide, so the east VDD bundle at 557.92 um had a bump; the
smaller slice of S9 and S10 took the top's die to 557.28 um, the east
bundle lost three of its five straps and its bump, and the nearest VDD bump
to the descriptor queue's memory in the north-east corner stood 39 um west
of it. The slice runs passed, with both revisions' own checks; the record
rewrote the slices' rows of ``runs/signoff.csv`` only, and that file was
not committed.

The top's die, and layout T15
-----------------------------

Commit 8c7849c widens the top's core to the next width at which the die's
east edge ends half a bump pad past a bundle's centre
(``flow/scripts/floorplan_tsf_top.tcl``; the pad size is ``bump_pad`` in
``flow/settings/tsf_top.tcl``). The west end and the slices keep their
places, so the slices' centre lines keep their distances to the bumps, and
the east end takes the added 8.64 um: core 561.60 x 276.48 um, die 565.92 x
280.80 um, 158,910 um2 (the outline allows 163,000). ``make bumps`` wrote
the bump positions again, with the east VDD column back.

Built in the working checkout at eight threads (slice unchanged; top A0
1164f15e, top B0 bdecab86), T15 passed ``signoff run --only
slack,electrical,ir`` (top A0: setup +91.6 ps, hold +5.7 ps, VDD 1.78%, VSS
1.92%) and ``--only slack,electrical`` (top B0: +93.2 ps, +2.63 ps).

The record call
---------------

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2 SIGNOFF_THREADS=7
THREADS=8`` ran in a clean worktree of commit 8c7849c, with ``build/``
linked to an empty folder, from 09:44 to 11:21 (1 h 37 min). It built the
four layouts to the digests of the working build: slice 0b7e196e, slice B0
6a27cb1e, top 1164f15e, top B0 bdecab86. It ended:

.. code-block:: text

   tsf_slice      SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   tsf_top        SIGNOFF PASS tsf_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   tsf_slice_b0   SIGNOFF PASS tsf_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   tsf_top_b0     SIGNOFF PASS tsf_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   own-checks-A0  PASS: check-scan-shift check-four-state check-gate-hold check-reports
   own-checks-B0  PASS: check-scan-shift check-four-state check-gate-hold check-reports

It wrote ``runs/signoff.csv``, committed as 3a9e71c with the slice
utilization row taken out of ``signoff/pending``.

.. list-table:: Sign-off figures of the record call (setup at SS, hold at FF)
   :header-rows: 1

   * - Configuration
     - Setup
     - Hold
     - Worst transition (limit)
     - IR, VDD and VSS
     - Power on the workload
     - Cell area
   * - ``tsf_slice`` (S10)
     - +51.9 ps
     - +5.3 ps
     - 80.8 ps (90)
     - 0.63%, 0.71%
     - 39.18 mW
     - 6,270 um2
   * - ``tsf_top`` (T15)
     - +91.6 ps
     - +5.7 ps
     - 78.2 ps (90)
     - 1.78%, 1.92%
     - 179.42 mW
     - 6,749 um2
   * - ``tsf_slice_b0``
     - +51.4 ps
     - +2.59 ps
     - 64.3 ps (65)
     - 0.63%, 0.71%
     - 39.20 mW
     - 6,300 um2
   * - ``tsf_top_b0``
     - +93.2 ps
     - +2.63 ps
     - 64.1 ps (65)
     - 1.78%, 1.92%
     - 179.53 mW
     - 6,756 um2

Sign-off's excerpts (``report.json`` of each run of the record call):

.. code-block:: text

   tsf_slice    setup/func/SS 0.051861 ns (at least 0), u_row_fifo.g_partition[1].level[3]$_DFF_P_/QN to event_error$_DFF_P_/D
   tsf_slice_b0 hold/func/FF 0.00259 ns (at least 0), u_compactor.g_queue[0].g_entry[2].entry_row[22]$_DFF_P_/QN to u_compactor.g_queue[1].g_entry[6].entry_row[16]$_DFF_P_/SI
   tsf_slice_b0 slew/func/SS 0 pins over; worst disp_data_q[233]$_DFF_P_/SI 0.06432 ns (at most 0.065)
   tsf_top      setup/func/SS 0.091632 ns (at least 0), scan_in[0] to u_merger.g_fifo[3].g_entry[5].entry_data[62]$_DFF_P_/SI
   tsf_top_b0   hold/func/FF 0.002628 ns (at least 0), u_desc_queue.in_use[63]$_DFFE_PP_/QN to u_desc_queue.write_word[14]$_DFF_P_/SI
   tsf_top_b0   slew/func/SS 0 pins over; worst rebuffer9554/A 0.06413 ns (at most 0.065)
   tsf_top      drop/VDD: 1.7773 % (at most 2), 12.4 mV at u_query_table.u_sram.u_macro (18.785, 255.312)
   tsf_top      drop/VSS: 1.9219 % (at most 2), 13.5 mV at u_desc_queue.u_sram.u_macro (555.4, 257.424)
   tsf_slice    goals: die_area_um2 19892 (19850 to 20450)

The top's setup no longer ends at the scan lockup latch (T12 and T13 read 0
there, with the latch borrowing): its worst end is a scan input into the
merger's FIFO at +91.6 ps. Sign-off's own ECO figures for the slice B0 are
279 added, 633 resized and 251 moved: it counts a cell both resized and
moved under each, where ``make check-eco-size`` counts it once (129 moved
and not resized).

The own checks of the same call (``check-reports``, A0 then B0): slice
utilization 53.22% and 53.48%; flat timing at the top, func, setup at SS
+51.64 and +51.19 ps, hold at SS +21.10 and +16.08 ps, hold at FF +5.65 and
+2.59 ps; core-clock skew on the setup side 92.36 and 95.33 ps at SS (limit
100, 90 aimed for); hold buffers 1.28% and 1.52% of the slice's cell area,
2.94% and 3.02% of the top's; idle power 1.04% and 1.05% (slice), 11.99%
(top); SLVT 4.92% and 5.01% of the slice's cells, 1.48% and 1.50% of the
top's; the B0 count 551 of 1,199 (slice) and 218 of 1,281 (top) before the
ECO, and 92 and 164 hold ends under 10 ps and no slow or clock nets after
it.

The release call
----------------

Then one ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2
SIGNOFF_THREADS=7 THREADS=8`` ran in the same worktree and build folder on
commit 3a9e71c, which adds only the record's ``runs/signoff.csv`` and takes
the closed row out of ``signoff/pending``, from 11:21 to 12:52 (1 h 30 min;
make found every layout up to date by content and rebuilt none). With
``--release`` nothing may be open, and the ``record`` check compares every
figure with ``runs/signoff.csv``. It ended:

.. code-block:: text

   tsf_slice      SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   tsf_top        SIGNOFF PASS tsf_top: 31 passed; not applicable: frozen, antenna, rebuilt
   tsf_slice_b0   SIGNOFF PASS tsf_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   tsf_top_b0     SIGNOFF PASS tsf_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   own-checks-A0  PASS: check-scan-shift check-four-state check-gate-hold check-reports
   own-checks-B0  PASS: check-scan-shift check-four-state check-gate-hold check-reports

The ``record`` check passed in each (29 of 29 items for the slices, 30 of
30 for the tops). Release 1.3 is therefore commit 3a9e71c; the commits after
it change only ``runs/``, ``doc/`` and the README.

``make handoff THREADS=6`` in the same worktree, after the release call,
gathered both revisions of both levels from the release runs in 1 min 45 s:
13 files a level and revision, each sign-off run's record matching the files
that it read, and every plain SDC file passing its read-back check. Each
timing view was written with one corner loaded; the first rising
clock-to-output value falls from SS to TT to FF in all twelve (the slice's
150.0, 104.1 and 78.9 ps in both revisions; the top's 540.7, 403.5 and
329.4 ps in A0 and 543.7, 406.1 and 331.7 ps in B0), so no fast view carries
the slow corner's delays.

Correlation on S10 and T15
--------------------------

``make correlate CORRELATE_SIGNOFF=build/quick CORRELATE_JOBS=4 THREADS=2``
in the working checkout read the four layouts against sign-off's SPEF from
the ``--only`` runs above (the same DEFs as the record call's). It passed
(limits 2 ps on clock arrival, 1 ps on the 200 worst hold ends). Worst
differences over SS and FF, A0 and B0:

.. list-table::
   :header-rows: 1

   * - Reading against sign-off
     - Clock arrival, slice
     - Clock arrival, top
     - 200 worst hold ends, slice
     - 200 worst hold ends, top
   * - flow (the routed stages and the ECO)
     - -0.16 ps
     - -0.57 ps
     - +0.12 ps
     - +0.32 ps
   * - router's own extraction (A0, no limit)
     - +1.55 ps
     - -17.79 ps
     - +3.28 ps
     - +7.65 ps
   * - estimate on a global route (A0, no limit)
     - +4.76 ps
     - -26.07 ps
     - +4.81 ps
     - +19.22 ps

The flow's reading of the 200 worst setup ends differs from sign-off's by
up to -17.4 ps in the slice (``stage2_end[6]`` of lane 0's timestamp
decoder) and -35.3 ps at the top (``scan_out[3]``), on the same SPEF.

Item by item
------------

* **Item 1, correlation.** Met on S10 and T15: every register's clock
  arrival within 0.57 ps of sign-off, the 200 worst hold ends within
  0.32 ps, at SS and FF, in A0 and B0, at both levels, on what the routed
  stages' closing sessions and the ECO read. Before the fix, on release
  1.2's layouts, the router's own extraction read the top's clock up to
  18.16 ps early and one of its worst hold ends 6.64 ps better (R20). The
  estimate on a global route, which the tree balances on, still reads the
  top's clock up to 26.1 ps early; no target names it.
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
       - +2.59 ps
       - \-
       - 64.3 ps
       - +51.4 ps
       - 279, 633, 129: 1,041 of 1,199 (86.8%)
       - 1,079
     * - top
       - +2.63 ps
       - +2.59 ps
       - 64.1 ps
       - +93.2 ps
       - 81, 68, 1: 150 of 1,281 (11.7%)
       - 1,152

  What the ECO read against what sign-off read: the slice's worst hold end
  read +2.6 ps in the ECO's closing hold session (margin 2.5 ps) and +2.59
  ps at sign-off; the top's +2.7 ps and +2.63 ps. The worst slew, under the
  ECO's 64.35 ps limit in the flow, read 64.3 and 64.1 ps at sign-off. The
  margins and their reasons are in ``flow/settings/eco.tcl``; the slow nets'
  drivers are sized first (the slice's ECO resized 633 cells and added 279).
* **Item 3, the slice's routed round.** S8 kept (R21); S10 is S8's flow on
  the core that the specification's utilization and outline ask for: 995
  hold buffers, 1.28% of cell area, against S7's 2.58%; cell area 6,270 um2
  (S7 6,343); workload power 39.18 mW (S7 39.06); sign-off hold at FF in A0
  +5.3 ps.
* **Item 4.** One ``make signoff`` from an empty build folder on 8c7849c:
  SIGNOFF PASS for all four, own checks PASS for both revisions.
  A ``--release`` call on 3a9e71c in the same build folder: SIGNOFF PASS
  for all four, own checks PASS. Release 1.3 is marked in the README;
  releases 1.1 and 1.2 stay described as they were.
* **Item 5.** This record, R20, R21 and R22, the run table's rows, the
  README's status and targets, the hand-off note, and ``make handoff``
  for both revisions (13 files a level and revision).

What was not run
----------------

* The correlation read func mode only, and read sign-off's SPEF from the
  ``--only`` runs rather than from the record call's runs; the DEFs are the
  same.
* T14's layouts were not kept; their figures stand as read above.
* The router's setup readings that differ from sign-off's were not traced.
