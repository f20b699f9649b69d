R17 Top B0 signed off on T10, B0's own checks and hand-off, release runs
========================================================================

R16 left the top B0 on layout T10 without a verdict: its whole run in
``make signoff`` was stopped. This run finishes it with ``--record``, runs
B0's own checks with sign-off's extraction of both levels, gathers B0's
hand-off views, and runs both top configurations with ``--release``.

.. image:: pictures/r17_top_t10_b0.png

The picture is the top B0's finished DEF (T10's ECO, md5 d8830f0f) drawn by
``flow/scripts/picture.tcl`` at 1.25 um a pixel with the B0 slice's
abstract. It looks the same as T10: the ECO adds and resizes cells in place.

Where it ran
------------

Every run here read the build folder of R16's clean checkout of commit
778082b, which ``make signoff`` had filled from empty. The machine kept that
folder, and its four final DEFs still had R16's digests (md5 b933017e,
7f707171, d48aa514 and d8830f0f), so nothing was rebuilt.

* The top B0's whole run: ``make signoff-tsf_top_b0 THREADS=8
  SIGNOFF_FLAGS=--record`` in that checkout (05:53 to 07:51), alone on the
  machine until the top A0's release run started beside it at 07:05.
* B0's own checks: ``make own-checks-B0 THREADS=4`` in that checkout, after
  the top B0's run, so that both levels read sign-off's parasitics.
* B0's hand-off: ``make handoff-B0-tsf_slice`` and ``make
  handoff-B0-tsf_top`` in that checkout.
* Release runs: the top A0 in a worktree of commit b9638db, and the top B0 in
  a worktree of commit a11394a, which holds the top B0's new row of
  ``runs/signoff.csv``. Both worktrees' ``build/`` link to the same build
  folder, and each run writes to ``build/signoff-release/NAME``, so that the
  record runs' folders, which the hand-off reads, stay as they were. The
  three commits differ only in ``runs/``, the README, ``doc/`` and
  ``signoff/pending`` (R16's two removed rows).

So the four configurations' sign-off runs came from three calls of make in
one checkout (R16's two ``make signoff`` and this ``make
signoff-tsf_top_b0``), with the builds of the first. No single ``make
signoff`` has run from an empty build folder to its summary on T10.
``make signoff-summary`` in that checkout, which reads the verdicts that
those calls and ``make own-checks-A0`` (R16) and ``make own-checks-B0``
(here) left, then gave:

.. code-block:: text

   tsf_slice      SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   tsf_top        SIGNOFF PASS tsf_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   tsf_slice_b0   SIGNOFF PASS tsf_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   tsf_top_b0     SIGNOFF PASS tsf_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   own-checks-A0  PASS: check-scan-shift check-four-state check-gate-hold check-reports
   own-checks-B0  PASS: check-scan-shift check-four-state check-gate-hold check-reports

Top B0, whole run
-----------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 5053 s
           slew/func/SS: 0 pins over; worst rebuffer5403/A 0.06368 ns (at most 0.065)
   PASS  slack        36 of 36 items passed, 5059 s
   PASS  ir           2 of 2 items passed, 5584 s
           drop/VDD: 1.7367 % (at most 2), 12.2 mV at u_query_table.u_sram.u_macro
           drop/VSS: 1.658 % (at most 2), 11.6 mV at u_desc_queue.u_sram.u_macro
   PASS  clocks       16 of 16 items passed, 6424 s
           port_skew/func/SS/clk: 0.019159 ns (at most 0.05555)
   PASS  routing      6 of 6 items passed, 7059 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS tsf_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Top B0, sign-off, T9's ECO (R15) and T10's ECO (this run)
   :header-rows: 1

   * - Figure
     - T9's ECO
     - T10's ECO
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed
   * - Setup at SS, hold at FF (10 ps hold uncertainty)
     - +109.8 ps, +3.0 ps
     - +110.5 ps, +4.8 ps
   * - Worst transition (limit 65 ps)
     - 63.25 ps
     - 63.68 ps (``rebuffer5403/A``)
   * - IR drop, VDD and VSS
     - 1.74%, 1.66%
     - 1.74%, 1.66%
   * - Cell area, power on the workload
     - 6,965 um2, 179.3 mW
     - 7,189 um2, 179.5 mW

Its figures went to ``runs/signoff.csv`` (commit a11394a).

B0's own checks, sign-off's extraction
--------------------------------------

.. code-block:: text

   NOTE tsf_slice: parasitics of the sign-off run in build/signoff/tsf_slice_b0, which read build/tsf_slice/layout_b0/final.def
   NOTE tsf_top: parasitics of the sign-off run in build/signoff/tsf_top_b0, which read build/tsf_top/layout_b0/final.def
   PASS: check-scan-shift check-four-state check-gate-hold check-reports

.. list-table:: Own checks of B0 on T10, kit's extraction of the top (R16) and sign-off's (this run)
   :header-rows: 1

   * - Figure
     - Kit's extraction (R16)
     - Sign-off's
   * - Flat setup SS, hold SS, hold FF (func)
     - +73.35, +15.29, +4.43 ps
     - +85.99, +15.15, +4.31 ps
   * - Flip-flop skew, setup side, SS (FF)
     - 80.32 ps (54.90 ps)
     - 84.25 ps (60.09 ps)
   * - Flip-flop skew, hold side, SS (FF)
     - 92.58 ps (63.07 ps)
     - **99.89 ps** (69.23 ps)
   * - Spread of every register's arrival, SS (FF)
     - not read
     - 80.1 ps (56.5 ps)
   * - SLVT share of cells (of area), top
     - 2.16% (2.38%)
     - 2.16% (2.38%)
   * - Hold buffers, share of cell area, slice and top
     - 2.56%, 5.14%
     - 2.56%, 5.14%
   * - Idle power against full load, slice and top
     - 1.06%, 11.04%
     - 1.06%, 11.21%
   * - Left after the ECO, with B0's margins: hold ends under 5 ps, nets and clock nets over 65 ps
     - slice 49, 0, 0; top 0, 56, 0 (R16)
     - slice 49, 0, 0; top 1, 0, 0

The hold side of the skew passes with 0.11 ps to spare. Its pair is the
same as A0's: the dispatcher's ``held_data[31]`` (327.51 ps at SS) launches
into the descriptor queue's ``capture_word[31]`` (440.75 ps), less 13.36 ps
of common path. Against A0 (98.90 ps) the arrivals moved by 1 ps; the rest
is B0's larger hold uncertainty, which the check takes off the skew after
the timer has added it, so that the figure is the tree's own.

B0's hand-off
-------------

.. code-block:: text

   PASS signoff_inputs: build/signoff/tsf_slice_b0 read the 6 built files and constraints as they are now, verdict PASS
   PASS tsf_slice func handoff_sdc: 2246 facts as the committed constraints give them, 2 leaf pins
   PASS tsf_slice shift handoff_sdc: 2246 facts as the committed constraints give them, 2 leaf pins
   handoff: build/handoff/B0/tsf_slice, 13 files
   PASS tsf_top shift handoff_sdc: 3915 facts as the committed constraints give them, 2 leaf pins
   handoff: build/handoff/B0/tsf_top, 13 files

A plain ``make handoff`` in the same checkout then found every view of
both revisions up to date, checked each run's record again and gathered
all four levels in 15 s:

.. code-block:: text

   handoff: build/handoff/A0/tsf_slice, 13 files
   handoff: build/handoff/A0/tsf_top, 13 files
   handoff: build/handoff/B0/tsf_slice, 13 files
   handoff: build/handoff/B0/tsf_top, 13 files

Each timing view is written in a session with one corner loaded. As a
check on the views gathered for both revisions, the first clock-to-output
value in each file falls with the corner as it should:

.. list-table:: First rising clock-to-output value in each timing view
   :header-rows: 1

   * - View
     - SS
     - TT
     - FF
   * - Slice A0, B0
     - 154.2, 154.22 ps
     - 106.84, 106.86 ps
     - 80.55, 80.56 ps
   * - Top A0, B0
     - 557.59, 559.07 ps
     - 411.55, 412.71 ps
     - 331.96, 332.96 ps

Release runs
------------

The top A0's release run (``make signoff-tsf_top
SIGNOFF_DIR=build/signoff-release SIGNOFF_FLAGS=--release THREADS=8`` in the
worktree of b9638db, 07:05 to 08:55) passed every release bar, its record
check among them:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 373 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS tsf_top: 31 passed; not applicable: frozen, antenna, rebuilt

Its figures equal the record run's: setup +110.5 ps, hold +10.0 ps, 179.3
mW, cell area 7,179 um2. The five planted faults were each caught, by the
gate hold check, the four-state check (two) and the bench (two).

The top B0's release run (``make signoff-tsf_top_b0
SIGNOFF_DIR=build/signoff-release SIGNOFF_FLAGS=--release THREADS=8`` in the
worktree of a11394a, 07:55 to 09:44) passed too:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 6584 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS tsf_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

Its figures equal its record run's: setup +110.5 ps, hold +4.8 ps, 179.5
mW, cell area 7,189 um2. With the slices' release runs of R16 (30 passed
each, on 778082b), all four configurations have passed the release bars on
T10, and the release is marked in the README as release 1.1.

.. list-table:: Release runs on layout T10 and its B0 ECO
   :header-rows: 1

   * - Configuration
     - Record run
     - Release run
     - Verdict with ``--release``
   * - ``tsf_slice``
     - R16, ``make signoff``
     - R16, checkout of 778082b
     - SIGNOFF PASS, 30 passed
   * - ``tsf_top``
     - R16, ``make signoff``
     - R17, worktree of b9638db
     - SIGNOFF PASS, 31 passed
   * - ``tsf_slice_b0``
     - R16, ``make signoff``
     - R16, checkout of 778082b
     - SIGNOFF PASS, 30 passed
   * - ``tsf_top_b0``
     - R17, ``make signoff-tsf_top_b0``
     - R17, worktree of a11394a
     - SIGNOFF PASS, 31 passed

The thin hold side of the skew
------------------------------

A read-only probe in a place-and-route session on the top A0's finished
database (T10), with sign-off's SS parasitics of the top and the slice's SS
view, reported the clock paths of the pair at SS (late-derated) as follows:

.. code-block:: text

   held_data[31]:    ... clkbuf_leaf_12_clk 261.3  u_held_gate GCLK 277.1
                     clkbuf_0__10661_ 296.8 (fanout 6)  clkbuf_leaf_3__10661_ 325.8 (fanout 50)  CLK 327.4
   capture_word[31]: ... clkbuf_leaf_6_clk 272.1  u_capture_gate GCLK 292.5
                     clkbuf_0__10713_ 312.5 (fanout 2)  clkbuf_2_0__f__10713_ 352.1 (fanout 3)
                     clkbuf_leaf_0__10713_ 383.8 (fanout 21)  CLK 385.6

Both registers sit behind clock gates that the tree builder reaches at
about the same time (277 and 293 ps). Below its gate, the descriptor
queue's capture branch has three levels of buffers where the dispatcher's
held branch has two, and its middle level (BUFx8 at fanout 3) adds about
40 ps. So the skew is the depth of one gated sub-tree. A next layout could
build that branch with one level less (larger leaf buffers, as on the held
branch) or feed its gate earlier in the tree, as ``cts.tcl`` already moves
the slices' gates; either changes the top's layout and needs every top run
again. Neither was tried.

Where T10's added hold buffers went
-----------------------------------

R16 found that T10 has 1,936 more hold buffers than T9, all from the
detailed-route stage's hold repair, which counted 14 endpoints under its
5 ps margin at FF (the worst +0.013 ps, at an AXI input register). The
instance names of the stage's routed database (``9_detail_route.odb``),
against those of the global-route stage, give the 1,936 new ``hold``
buffers; following each one's output through buffers to the first cell
that is not a buffer gives 1,850 different endpoints:

.. list-table:: First endpoint of each of the 1,936 hold buffers that T10's detailed-route stage added
   :header-rows: 1

   * - Endpoint
     - Buffers
   * - Merger FIFO registers (``u_merger.g_fifo``)
     - 940
   * - Dispatcher AXI input registers (``input_data``)
     - 299
   * - Dispatcher second stage (``stage2_data``)
     - 238
   * - Spine column registers (``column_data``, ``column_hdr``)
     - 146
   * - Query table memory's write data
     - 40
   * - Others
     - 273

So the round that 14 endpoints started buffered about 1,850, most of which
its own count had not put under the margin. On T9 the same stage found no
endpoint under the margin and added none. The slices' later clocks moved
the AXI inputs' hold, since their budget counts from the mean clock arrival
(R16); they did not by themselves need buffers on the merger's FIFO. Why
the repair buffered endpoints that it did not count was not traced inside
it. The probe was a pair of read-only scripts on the working build folder's
databases of T10 (md5 d48aa514 at the finish), not committed.

Memory
------

The top A0's release run started at 07:05, while the top B0's record run
was in its last hour, and the top B0's release run at 07:55, during the top
A0's. The machine's used memory, read every 30 s, peaked at 41.8 GB of 47
GB with two top runs at once. A watch would have stopped the later-started
job had available memory fallen under 2.5 GB; it never acted.

CI
--

``bash .ci/run`` in a fresh clone of commit ff6ff77, with an empty build
folder, printed ``15 passed, 0 failed`` in 15 min 52 s at eight threads.

Not run or not checked
----------------------

* One ``make signoff`` from an empty build folder through to its summary
  on T10 (above). The builds, the four record runs and the own checks all
  ran in one checkout with one build folder.
* No layout was tried for the thin hold side of the skew (above).
* Why the detailed-route stage's hold repair buffered about 1,850
  endpoints when it counted 14 under its margin was not traced inside the
  repair, and no layout was tried that holds it to those endpoints.
