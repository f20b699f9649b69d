R18 Top layout T11: the tree evened out on global routes, hold repair held to its misses, one make signoff
==========================================================================================================

T10 left two weaknesses in the top: the flat flip-flop skew's hold side at
98.90 ps (A0) and 99.89 ps (B0) against 100 ps, and 1,936 hold buffers that
the detailed-route stage's round added for 14 ends under its margin. This
run traces both to their causes, builds top layout T11 with both fixed, runs
the B0 ECO on it, and runs one ``make signoff`` with ``--record`` from an
empty build folder. The slice keeps layout S7 and its B0 ECO bit for bit.

.. image:: pictures/r18_top_t11.png

The picture is T11's finished DEF (A0, md5 551fc0f6) drawn by
``flow/scripts/picture.tcl`` at 1.25 um a pixel with the slice's abstract.
The floorplan, grid and placement up to the tree are T10's: the stages before
the tree read the same inputs and gave the same databases.

Where it ran
------------

The machine was new, and the build folder empty. A first rebuild of T10
from commit e0a9c73 gave the recorded digests (slice b933017e, slice B0
7f707171, top d48aa514, top B0 d8830f0f) in about 12 minutes at eight
threads; that folder served the probes below. The trials of T11 were built
in the working checkout's build folder, and judged there.

The record was one ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2
SIGNOFF_THREADS=7 THREADS=8`` in a clean worktree of commit 4929182 (layout
T11 and the first B0 ECO on it), with ``build/`` linked to an empty folder,
from 16:52 to 18:25 (1 h 33 min, peak resident set of one process 20.5 GB,
machine memory at most 40.8 GB of 47 GB). Two earlier calls were stopped
within minutes: in the first, the builds ran side by side and overwrote each
other's content sums (commit 4929182 has them go one after another), and the
second ran on a commit whose tree stage called a command of the router's own
from a layout script, which moved behind a hook (``tools/README.rst``); the
layouts did not change. The call built all four layouts to these digests:
slice b933017e and slice B0 7f707171 (S7 and its ECO, as on T10), top
551fc0f6 and top B0 92aee174. It ended:

.. code-block:: text

   tsf_slice      SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   tsf_top        SIGNOFF PASS tsf_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   tsf_slice_b0   SIGNOFF PASS tsf_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   tsf_top_b0     SIGNOFF FAIL tsf_top_b0 (not signed off): 26 passed; failed: power, ir, electrical, levels; not applicable: antenna, rebuilt, faults, record
   own-checks-A0  PASS: check-scan-shift check-four-state check-gate-hold check-reports
   own-checks-B0  PASS: check-scan-shift check-four-state check-gate-hold check-reports

The top B0 failed for two reasons:

* ``power``, ``ir`` and ``levels`` could not run: they read the slice B0
  run's report, and that run, side by side with the top B0's, had emptied
  its folder when they looked. Commit 7972a29 has each top run wait for its
  slice run.
* ``electrical``: 8 pins over 65 ps at SS, all on one scan enable net
  (``rebuffer16829``, up to 65.78 ps). Commit e3394fd raises the top ECO's
  slew margin and lowers its hold margin to keep under the cap (below).

So no single ``make signoff`` has passed on T11. The top B0 of commit
e3394fd (B0 ECO md5 782d321a) was then built in the same worktree, whose
other three layouts and runs stood, and run alone with ``make
signoff-tsf_top_b0 SIGNOFF_FLAGS=--record SIGNOFF_THREADS=14``, followed by
``make own-checks-B0`` and ``make signoff-summary``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2198 s
   PASS  electrical   13 of 13 items passed, 2195 s
           slew/func/SS 0 pins over; worst rebuffer20375/A 0.06121 ns (at most 0.065)
   PASS  power        4 of 4 items passed, 2766 s
   SIGNOFF PASS tsf_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

   tsf_slice      SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   tsf_top        SIGNOFF PASS tsf_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   tsf_slice_b0   SIGNOFF PASS tsf_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   tsf_top_b0     SIGNOFF PASS tsf_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   own-checks-A0  PASS: check-scan-shift check-four-state check-gate-hold check-reports
   own-checks-B0  PASS: check-scan-shift check-four-state check-gate-hold check-reports

``make handoff`` in the same worktree then gathered both revisions of both
levels from these runs, 13 files a level, every run's record matching the
files that it read:

.. code-block:: text

   handoff: build/handoff/A0/tsf_slice, 13 files
   handoff: build/handoff/A0/tsf_top, 13 files
   handoff: build/handoff/B0/tsf_slice, 13 files
   handoff: build/handoff/B0/tsf_top, 13 files

The top B0's run took 1 h 6 min at 14 threads, alone on the machine. Its
hold at FF is +0.06 ps with 10 ps of uncertainty, and the flat check's +0.05
ps: both pass, by a hair. The path was not read.

Top A0, whole run (excerpt)
---------------------------

.. code-block:: text

   PASS  power        4 of 4 items passed, 1369 s
   PASS  electrical   13 of 13 items passed, 1888 s
           slew/func/SS 0 pins over; worst ring_out_data[8]$_DFF_P_/SE 0.07693 ns (at most 0.09)
   PASS  slack        36 of 36 items passed, 1890 s
   PASS  lvs          7 of 7 items passed, 2017 s
   PASS  drc          3 of 3 items passed, 2920 s
   PASS  clocks       16 of 16 items passed, 3031 s
   PASS  ir           2 of 2 items passed, 3402 s
           drop/VDD: 1.735 % (at most 2), 12.1 mV at u_query_table.u_sram.u_macro
           drop/VSS: 1.6581 % (at most 2), 11.6 mV at u_desc_queue.u_sram.u_macro
   PASS  routing      6 of 6 items passed, 3891 s
   SIGNOFF PASS tsf_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table:: Top, sign-off, T10 (R16, R17) and T11 (this run)
   :header-rows: 1

   * - Figure
     - T10
     - T11
   * - A0 setup at SS, hold at FF (5 ps hold uncertainty)
     - +110.5 ps, +10.0 ps
     - +110.1 ps, +5.2 ps
   * - A0 worst transition (limit 90 ps)
     - 79.7 ps
     - 76.9 ps (``ring_out_data[8]/SE``)
   * - A0 IR drop, VDD and VSS
     - 1.74%, 1.66%
     - 1.74%, 1.66%
   * - A0 cell area, power on the workload
     - 7,178.6 um2, 179.3 mW
     - 6,909.5 um2, 179.1 mW
   * - B0 setup at SS, hold at FF (10 ps hold uncertainty)
     - +110.5 ps, +4.8 ps
     - +109.9 ps, +0.06 ps
   * - B0 worst transition (limit 65 ps)
     - 63.68 ps
     - 61.21 ps (``rebuffer20375/A``)
   * - B0 IR drop, cell area, power on the workload
     - 1.74%, 7,188.8 um2, 179.5 mW
     - 1.74%, 6,973.8 um2, 179.3 mW

.. list-table:: Own checks with sign-off's extraction of both levels (flat)
   :header-rows: 1

   * - Figure
     - T10 A0 (R16)
     - T11 A0
     - T11 B0
   * - Flip-flop skew at SS, setup side and hold side
     - 83.69, 98.90 ps
     - 75.50, 71.65 ps
     - 75.18, 74.43 ps
   * - Flip-flop skew at FF, setup side and hold side
     - 58.86, 68.78 ps
     - 52.36, 46.59 ps
     - 53.04, 49.20 ps
   * - Flat setup SS, hold SS, hold FF (func)
     - +87.63, +20.05, +9.27 ps
     - +87.63, +20.05, +5.24 ps
     - +85.99, +15.15, +0.05 ps
   * - SLVT share of the top's cells (of area)
     - 2.09% (2.34%)
     - 4.14% (3.48%)
     - 4.17% (3.51%)
   * - Hold buffers, share of the top's cell area
     - 5.15%
     - 3.19% (2,654)
     - 3.71% (3,175)
   * - Idle power against full load, top
     - 11.20%
     - 11.62%
     - 11.62%

The T11 A0 column comes from ``make signoff``'s own checks. The SLVT share
of the top's cells rose from 2.09% to 4.14% against a limit of 32%; which
cells make the difference was not traced (the tree is built of SLVT
buffers, and the tree stage changed).

The flat skew's cause
---------------------

Read-only probes in place-and-route sessions on T10's databases (the working
build folder's rebuild of commit e0a9c73, whose four final DEFs had the
recorded digests) measured, for each clock gate of the top, the SS arrival at
the registers below it. The probes were not committed; their figures are:

.. list-table:: Arrival at SS at the registers below some of T10's gates (ps), the layout's own wires at each stage
   :header-rows: 1

   * - Gate
     - Tree stage, placement estimate
     - Global route of the same database
     - Routed, the layout's extraction
   * - Descriptor queue, capture
     - 426.8 to 437.3
     - 466.5 to 485.6
     - 412.0 to 427.3
   * - Spine column 0
     - 426.4 to 437.0
     - 470.9 to 481.4
     - 414.1 to 429.1
   * - Spine column 1
     - 427.7 to 443.4
     - 462.5 to 482.5
     - 412.1 to 428.1
   * - Dispatcher, held
     - 423.1 to 436.6
     - 406.6 to 420.1
     - 373.4 to 382.4
   * - Dispatcher, stage 2
     - 417.3 to 431.5
     - 417.7 to 447.9
     - 379.7 to 399.2
   * - Query table, capture
     - 415.8 to 431.9
     - 390.0 to 410.6
     - 358.7 to 379.3

The tree builder balanced the gated branches on the placement's wire
estimate, where they lie within about 15 ps. Once routed, the spine's column
branches and the descriptor queue's came 30 to 50 ps after the dispatcher's
and the query table's, and a global route of the tree stage's own database
already showed the same order. So the cause is not the depth of one branch
alone (R17 named the capture branch's extra buffer level): the estimate the
tree was balanced on does not bear out the routed wires of the branches along
the spine and at the east end, which are the ones that route through the
top's busiest region. With sign-off's extraction of both levels (a run of
the sign-off command's slack group on T10 alone, for its parasitics), a
read-only flat probe ranked the register pairs joined by a path, by the
capture register's leaf net, before any change:

* hold side: the descriptor queue's ``capture_word`` from the dispatcher's
  ``held_data`` (112.5 ps before common path), then the spine's
  ``column_data`` and ``column_hdr`` from the query table's memory clock
  (106.0 to 102.9 ps), then the descriptor queue's ``in_use`` from the
  query table's ``waited`` (95.2 ps);
* setup side: the descriptor queue's ``sram_address`` from its ``write_tag``
  (100.7 ps before common path, 83.69 ps in the check), then the query
  table's counters into the descriptor queue (93.0 ps).

So a fix of the capture branch alone would have handed the hold side to the
spine's column branches at about the same figure.

The fix in the tree stage (T11)
-------------------------------

``cts.tcl`` now, where the settings set ``cts_route_balance`` (the top):

#. routes the new tree's database globally and evens the tree out on those
   wires (``even_out_clock_tree``, whose command is the router's own, judged
   by skew with the tree's 30 ps bound; ``tools/README.rst``). The blocks' clock gates, the cells that delay them and every cell
   below them are held as built (``set_dont_touch`` for the call): in the
   first build, evened out with the rest, the scan chains' lockup latches
   below the slice gates came 38 ps later and a latch launching into slice
   3's first scan register set the skew's setup side at 105.46 ps;
#. then, in up to three rounds, measures each gated branch's mean arrival at
   SS on a fresh global route, and feeds every gate whose registers come more
   than 8 ps (``cts_gate_lead``) after the middle of all gated branches from
   one level higher in the tree: from the net that feeds the buffer that fed
   it. The gates are found by query, not by name.

In T11's build the rounds moved the descriptor queue's two gates, the
merger's FIFO 1 describe gate and spine column 0's gate (round 1), three of
FIFO 0's entry gates, spine column 1's gate and the spine's row gate of slice
3 (round 2), and FIFO 0's entry 0 gate, which round 2's moves had made late
(round 3). The registers below the top's gates on ``clk`` then span 352.6 to
409.3 ps at SS once routed (the layout's extraction), against 358.7 to 429.1
ps on T10.

Each idea was judged by the project's flat check on the layout's own
extraction of both levels (``make check-flat-timing REPORT_STAGE=routed``):

.. list-table:: Flat flip-flop skew at SS, setup side and hold side, less uncertainty (ps), the layout's extraction
   :header-rows: 1

   * - Build
     - A0
     - B0
   * - T10
     - 79.87, 91.99
     - not read
   * - Evened out on global routes, every branch
     - 105.46, 81.07
     - not read
   * - The same, the blocks' branches held
     - 75.34, 82.26
     - 77.21, 82.40
   * - And one round of feeding late gates earlier
     - 71.99, 80.40
     - 72.68, 80.50
   * - And up to three rounds (T11)
     - 72.05, 74.05
     - 72.21, 74.59 (ECO at 5 ps); 72.45, 74.48 (ECO at 8 ps)

At FF, T11 reads 47.40 and 48.86 ps in A0 (T10: 53.68, 62.93).

The layout's own view-based figure, from the top's routed database alone
with the slices' SS or FF views (their internal latency included), the ICGs'
enable checks left out and the uncertainty taken off as the flat check does
(a read-only probe, not committed):

.. list-table:: Skew from the top's database and the slice views, setup side and hold side (ps)
   :header-rows: 1

   * - Corner
     - T10
     - T11
   * - SS
     - 79.40, 87.99
     - 81.01, 78.08
   * - FF
     - 49.04, 58.94
     - 49.90, 54.22

The old pair's clock paths at SS with sign-off's extraction of both levels
(T10: R17's parasitics of the same layout, from the slack group run above;
T11: this run's), from a read-only flat probe: the launch is early-derated,
the capture late-derated, as the check reads them.

.. code-block:: text

   T10 held_data[31]:    u_held_gate GCLK 277.1  clkbuf_0__10661_ 296.8 (fanout 6)  clkbuf_leaf_3__10661_ 325.8 (50)  CLK 327.4
   T10 capture_word[31]: u_capture_gate GCLK 333.2  clkbuf_0__10713_ 355.9 (2)  clkbuf_2_0__f__10713_ 400.3 (3)
                         clkbuf_leaf_0__10713_ 437.2 (21)  CLK 439.7;  common path 13.4, skew less uncertainty 98.9
   T11 held_data[31]:    u_held_gate GCLK 281.0  clkbuf_0__10661_ 300.7 (6)  clkbuf_leaf_3__10661_ 329.6 (50)  CLK 331.3
   T11 capture_word[31]: u_capture_gate GCLK 297.8  clkbuf_0__10713_ 320.1 (2)  clkbuf_2_0__f__10713_ 365.5 (3)
                         clkbuf_leaf_0__10713_ 403.8 (21)  CLK 405.9;  common path 13.4, skew less uncertainty 61.2

The capture branch below its gate is unchanged, three levels; its gate now
takes its clock 35 ps earlier, from one level higher. With sign-off's
extraction the flat check's pairs on T11 A0 at SS are the merger's
``out_beat`` into its ``trailer_tag`` on the hold side (71.65 ps) and a
lockup latch below slice 1's gate into slice 1's first scan register on the
setup side (75.50 ps).

The routed round's hold repair
------------------------------

The detailed-route stage hands its round of repair on extracted wires to the
router's own command (``tools/README.rst``), with the setup and hold margins
and no options for the hold repair, where the global-route stage and the ECO
call hold repair with an option that mends only the ends under the margin,
and with a cap. On T10 that round read
14 ends under its 5 ps margin at FF (the worst +0.013 ps, on an AXI input
register) and inserted 1,936 hold buffers, +0.2% of area; its result was
+9.23 ps. The router's own description of its hold repair says that,
without that option, it keeps slack in hand at ends that meet the margin,
that is, pads ends that meet it narrowly, once it repairs at all. On T9 the
same round found no end under the margin, made no hold repair, and added
nothing. So the 1,850 or so buffered ends were the padding of ends that met
the margin, in the round that 14 misses started. The margin and corner (5 ps
at both corners), the modes (func and shift; the flow's own constraints,
with ``scan_en`` free, are read only for slew afterwards) and the stage's
inputs were as in the global-route stage; the cap was the default 20%.

The fix gives the round the global-route stage's hold options, the 10% cap
and no cell moves (``routed_hold_options`` in the top's settings), through a
``-hold_args`` option of ``repair_on_extraction``. The same stage
script rerun with the fix on T10's own global-route database (a scratch
folder, not committed) found the same 14 ends and inserted 9 hold buffers in
place of 1,936, and the round ended at +5.27 ps. On T11 the round found no
end under the margin and added none.

The slice's detailed-route round pads the same way (on S7 it read 8 ends
under its margin and inserted 1,023 buffers). The slice keeps the default,
since S7 and its B0 ECO stay as they are; the slice's settings do not set
``routed_hold_options``, and its layouts rebuilt to the same digests.

.. list-table:: Hold buffers of the top's A0 by the first register or memory pin that each one's output reaches through buffers
   :header-rows: 1

   * - Endpoint class
     - T10
     - T11
   * - Dispatcher AXI input registers (``input_data``)
     - 1,407
     - 1,007
   * - Merger FIFO entries (``u_merger.g_fifo``)
     - 1,275
     - 483
   * - Query table memory's write data (``wd_in``)
     - 494
     - 465
   * - Dispatcher second stage (``stage2_data``, ``stage2_hdr``)
     - 475
     - 63
   * - Dispatcher first stage (``stage1_data``, ``stage1_hdr``)
     - 69
     - 94
   * - Spine (``column_data``, ``column_hdr``, bank data)
     - 265
     - 83
   * - Others
     - 723
     - 459
   * - Total (own check: share of cell area)
     - 4,708 (5.15%)
     - 2,654 (3.19%)

The top A0's cell area by sign-off went from 7,178.6 um2 on T10 (R16) to
6,909.5 um2 on T11 (-3.7%), and its power on the workload at TT from 179.3
to 179.1 mW; the slices' 156 mW of it are unchanged.

The B0 ECO on T11
-----------------

The ECO script is unchanged but for the top's two margins, each changed
where T11's figures called for it:

* Hold, 5 to 8 to 7 ps. T11's A0 no longer pads ends that meet its 5 ps
  margin, so the ECO found 181 hold ends under B0's margin where T10's found
  1. At 5 ps the flow read +4.0 ps at FF after the ECO and the project's
  flat check +1.51 ps in B0 (the dispatcher's ``stage2_hdr`` into the
  spine's ``column_hdr``), where on T9 the flow had read 2.5 ps more than
  sign-off. At 8 ps the flow read +6.5 ps and the flat check +4.17 ps, but
  the ECO changed 1,246 of its 1,323 cells, which left no room for the slew
  margin below; 7 ps is the layout that was signed off.
* Slew, 5% to 8%. The top B0's whole run in the ``make signoff`` above read
  65.78 ps at SS on one scan enable net of the dispatcher
  (``rebuffer16829``, seven loads), 8 pins over the 65 ps limit, 6% over
  what the ECO at 5% (61.75 ps) had let stand. At 8% the flow's worst is
  59.8 ps.

``make check-eco-size`` on the signed-off B0 (md5 782d321a) counts 785 cells
added, 303 resized and 59 moved: 1,147 of the cap of 1,323 (3% of 44,104
standard cells), 87% of it, against 25% on T10's ECO (351 of 1,389). The
flow reads setup +95.3 ps at SS and hold +5.8 ps at FF after it.


Not run or not checked
----------------------

* No single ``make signoff`` has passed on T11: R18's call failed the top
  B0 (above), and the passing top B0 came from a second call of make in
  the same worktree. A whole call on commit e3394fd or later has not run.
* The release bars (``--release``) ran on no configuration of T11, so
  release 1.2 is not marked; release 1.1 (T10) stays the signed-off
  release.
* The three probes (gated branches by stage, register pairs by skew, hold
  buffers by endpoint) and the rerun of T10's detailed-route stage with the
  fix were read-only or in scratch folders, and are not committed; their
  figures are given here.
* The trials of T11 before the signed-off layout were judged on the
  layout's own extraction, not sign-off's.
* The slice's detailed-route round still pads ends that meet its margin
  (1,023 buffers on S7); it was left, since S7 stays as it is.
* The top B0's ECO uses 87% of its cap of changed cells (1,147 of 1,323),
  and its hold at FF passes by 0.06 ps (sign-off) and 0.05 ps (flat); the
  path was not read and no further ECO was tried.
* CI was not run on these commits.
