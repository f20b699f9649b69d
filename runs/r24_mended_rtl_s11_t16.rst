R24 Mended RTL, slice layout S11, top layout T16, a B0 ECO that keeps A0's clock wires, release 1.4
===================================================================================================

Three faults called for a new layout of both levels. A block whose header
waited at the input took a query entry committed after the header was
accepted. A lane decoded below one point a cycle on the widest codes, and
missed the latency bound. The B0 ECO laid clock nets anew, while the clock
tree is to stay frozen. This run mends the RTL and the ECO, adds the tests,
lays out both levels again (slice S11, top T16) with their B0 ECO, runs
one ``make signoff`` with ``--record`` from an empty build folder and one
with ``--release`` on the commit that adds its record (release 1.4).

.. image:: pictures/r24_top_t16.png

The picture is T16's finished DEF (A0) drawn by ``flow/scripts/picture.tcl``
with the slice's abstract.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - b7c1664
     - Query table and dispatcher: a commit reads the old entry, writes the
       new one and passes the old one to the dispatcher, which keeps it for a
       header waiting at the input on that entry.
   * - a6b00c8
     - Prefetch: each decoder asks for word k+2 while the cursor is still in
       the last part of word k, and holds an early word's tail in a stage
       register.
   * - 24f77ec, 9b367d4, f636eab
     - Testbench: commits while a header waits (``+test=query``), lone lanes
       on the widest codes and the latency case (``+test=codes``), wide codes
       back to back on one lane of the slice bench (``+test=stream``), and
       blocks whose words arrive two words early on every lane.
   * - fb13c22, 83b5487
     - B0 ECO: clock sinks frozen with the tree, clock nets held as special
       wires while the router works, ``make check-clock-wires``.
   * - ab6af38
     - Slice floorplan for the larger RTL, B0 sinks locked, A0 clock nets
       mended to B0's limit.

Query entry of a waiting block
------------------------------

The dispatcher read the query table and the valid flag only when the header
left its input register for a lane, and the query table performed a pending
commit whatever header was waiting. With the output stalled, an accepted
header can wait for a lane or for its tag for as long as the stall lasts, so
a commit sent after the header's acceptance changed the block.

Now a set or a clear holds headers back for three cycles after its first.
In them the table reads the old entry, writes the new one and passes the old
entry and flag to the dispatcher, which keeps them (257 flops) when the
waiting header names that entry, and sends the copy in place of the SRAM
read when the header leaves. The commit's ring packet never waits for the
output. A one-beat packet always ends ``LENGTH`` and uses no entry, so of the
two beats that the input can hold at most one is a header that needs a copy.

``+test=query`` now ends with four cases, each with 16 blocks of 3,000
points holding every lane's buffers and the output held, a 5-beat block on
entry 20 accepted behind them, and a commit about 1,900 cycles later: a set
of a pass-nothing entry while the header waits for a lane, a clear, a set
while it waits for its tag (257 blocks open), and a set while the header
waits behind a one-beat packet. Each case then sends a copy of the block,
which must see the new entry.

.. list-table::
   :header-rows: 1

   * - Case
     - Before (d56f1dd)
     - After
   * - Set while waiting for a lane
     - ``OK``, 0 rows
     - ``OK``, 40 rows
   * - Clear while waiting for a lane
     - ``QUERY``, 0 rows
     - ``OK``, 40 rows
   * - Set while waiting for the tag
     - ``OK``, 0 rows
     - ``OK``, 40 rows
   * - Set behind a one-beat packet
     - ``OK``, 0 rows
     - ``OK``, 40 rows

Decode rate on wide codes
-------------------------

Each decoder read its stream through a two-entry prefetch buffer and asked
for the next word only once the cursor had left the older entry. A read is
usable three cycles after its grant, and the port is shared by both decoders
and the query fetch. With 36-bit timestamp codes or 77-bit value codes the
cursor reached the end of what it may read before the word arrived.

Now each buffer asks for word k+2 once the cursor is in the last 36 bits
(timestamps, 128-bit entries) or 128 bits (values, 256-bit entries) of word
k. A word that arrives before the cursor has left word k writes its head at
once and keeps its tail in a stage register, which moves into the entry in
the cycle after the cursor leaves. The cursor loop is unchanged. With both
decoders at their widest codes the timestamp fetch meets its use with no
wait and the value fetch with one cycle of wait, which leaves no spare
cycle in that case.

.. list-table:: Lone lane, output ready, pass-all entry (bench runs on the RTL)
   :header-rows: 1

   * - Case
     - Before (d56f1dd)
     - After
   * - 100 points, 36-bit timestamp codes
     - 100 rows in 110 cycles
     - 100 rows in 100 cycles
   * - 100 points, 77-bit value codes
     - 100 rows in 120 cycles
     - 100 rows in 100 cycles
   * - 100 points, both
     - 100 rows in 130 cycles
     - 100 rows in 100 cycles
   * - 100 points, 66-bit value codes
     - 100 rows in 106 cycles
     - 100 rows in 100 cycles
   * - Latency case, 200 points, k = 150
     - first row 183 cycles after the last beat (bound 174), 50 rows in 55
       cycles
     - first row 169 cycles after the last beat, 50 rows in 50 cycles

The slice bench's ``+test=stream`` sends four blocks of each widest kind back
to back on one lane, so the lane changes between its two buffers: 109 to 130
cycles for 100 rows before, 100 after, with 5 cycles from one block's last row
to the next block's first in both cases. The specification states no figure
for that gap, so the bench prints it and does not judge it.

The whole-block rate of ``+test=pass_all`` reads 3,839 points a kcycle
(96.0% of one point a cycle per slice, at least 95%) against 3,923 before,
and the workload's sustained figure 8,050 against 7,981. Narrow codes take
the same cycles as before in a lone lane; why the pass-all run lost 2.1% was
not traced.

B0 clock wires
--------------

The ECO destroyed the wire of every net on an added, resized or moved cell,
clock nets of resized registers included, and so did the routed rounds of
the ECO and of B0's closing sessions; the router then laid those clock nets
again. On this machine's rebuild of S10 (commit d56f1dd) the ECO left 77 of
the slice's 338 clock nets with other wires. Sign-off's ``[frozen]`` check
compares the tree's cells and connections, not its wires.

``scripts/clock_wires.py`` compares every clock net's wire segments and
routing rule between the A0 and B0 finished DEFs, and ``make
check-clock-wires`` runs it on both levels as one of B0's own checks in
``make signoff``. ``make test-clock-wires`` moves one clock segment in a copy
of the slice's B0 DEF, and the check must fail on it.

.. list-table:: Clock nets with wires other than A0's, after each attempt
   :header-rows: 1

   * - Attempt
     - Slice
     - Top
   * - None (S10 and T15 rebuilt from d56f1dd)
     - 77 of 338
     - not counted
   * - 1: sinks frozen with the tree (dont_touch), so no clock net is on a
       changed cell and none loses its wire (fb13c22)
     - 0 of 338 (S10)
     - 5 of 624 (T15), short pieces near flops' clock pins that the router
       moved for new buffers
   * - 2: while the router works, every frozen clock net is special, its
       shapes copied into special wires (83b5487)
     - 0 of 548 (trial S11)
     - 0 of 624 (T15), 0 of 701 (trial T16)

Two more faults showed on the first trial of T16. dont_touch does not stop
moves: repairs moved two registers on frozen clock nets before the unchanged
cells were locked, and the ECO stopped. The tree's cells and sinks are now
locked before any change and in every B0 round. And T16's tree read 66.7 ps
at SS at the end of a 100 um balancing wire from a BUFx24 behind the
merger's output gate, which B0's frozen tree could not bring under 65 ps
(67.3 ps in the ECO's slew session). A0's routed slew session now mends every
clock net over 58.5 ps; that net got a BUFx12f halfway, and the latest clock
arrival moved from 471.7 to 473.1 ps.

Slice utilization
-----------------

The prefetch stage registers add 340 flops to the slice (synthesized cells
with scan twins 5,321 to 5,591 um2). The first trial, on the core sized for
17% of growth, read 54.00% (A0) and 54.47% (B0) against 53% +-1 point; it
grew 19.2%. The core is now sized for 19%, and the west and east margins,
which carry no ports, are 1.08 um in place of 2.16, so that the core sized
for 53% fits the frozen outline: core 159.84 x 120.96 um, die 162.00 x
125.28 um, 20,295 um2. The top's outline is unchanged (565.92 x 285.12 um).

Record run
----------

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2 SIGNOFF_THREADS=7
THREADS=8`` ran in a clean worktree of commit 0b8dba9 with ``build/`` linked
to an empty folder, from 22:50 to 00:21 (1 h 31 min). Its finished DEFs'
md5 sums are: slice 48d20395, slice B0 f7554461, top 97418ec4, top B0
dff0b3e2. It ended:

.. code-block:: text

   tsf_slice      SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   tsf_top        SIGNOFF PASS tsf_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   tsf_slice_b0   SIGNOFF PASS tsf_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   tsf_top_b0     SIGNOFF PASS tsf_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   own-checks-A0  PASS: check-scan-shift check-four-state check-gate-hold check-reports
   own-checks-B0  PASS: check-scan-shift check-four-state check-gate-hold check-reports check-clock-wires

Lines of the sign-off reports:

.. code-block:: text

   tsf_slice     slew/func/SS 0 pins over; worst load_slew12106/Y 0.0808 ns (at most 0.09)
   tsf_slice_b0  slew/func/SS 0 pins over; worst rebuffer325/Y 0.06437 ns (at most 0.065)
   tsf_top       drop/VDD 1.816 % (at most 2), 12.7 mV at u_query_table.u_sram.u_macro (18.785, 259.632)
   tsf_top       drop/VSS 1.9323 % (at most 2), 13.5 mV at u_desc_queue.u_sram.u_macro (555.4, 261.744)
   tsf_top_b0    slew/func/SS 0 pins over; worst rebuffer12251/A 0.06498 ns (at most 0.065)
   tsf_slice     mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   tsf_top       mutants all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)

And of the own checks:

.. code-block:: text

   PASS tsf_slice clock_wires: all 548 clock nets keep A0's wires and rules
   PASS tsf_top clock_wires: all 702 clock nets keep A0's wires and rules
   FIGURE tsf_slice utilization_pct 52.91      (A0; B0 53.26)
   FIGURE tsf_top clock_skew_setup_ps/func/SS 92.33      (A0; B0 97.93)

``make test-clock-wires`` on the record's layouts moved one segment of the
slice's clock net ``_04687_`` and the check failed on it (1 of 548 clock nets
with other wires).

.. list-table:: Before (release 1.3, S10 and T15, R23) and after (S11 and T16)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - R24
   * - Slice setup at SS, A0 and B0 (sign-off)
     - +51.9, +51.4 ps
     - +40.4, +40.5 ps
   * - Top setup at SS, A0 and B0 (sign-off)
     - +91.6, +93.2 ps
     - +67.6, +62.8 ps
   * - Hold at FF, slice and top, B0 (sign-off)
     - +2.59, +2.63 ps
     - +2.66, +2.56 ps
   * - Worst transition in B0, slice and top
     - 64.3, 64.1 ps
     - 64.4, 64.98 ps
   * - Top IR drop, VDD and VSS
     - 1.78%, 1.92%
     - 1.82%, 1.93%
   * - Slice utilization, A0 and B0
     - 53.22%, 53.48%
     - 52.91%, 53.26%
   * - Slice die
     - 19,892 um2
     - 20,295 um2
   * - ECO cells, slice and top
     - 1,041 of 1,199, 150 of 1,281
     - 881 of 1,266, 348 of 1,311
   * - B0 clock nets with other wires, slice and top
     - not checked (77 of 338 on the slice's rebuild)
     - 0 of 548, 0 of 702
   * - Top skew, setup side at SS, A0 and B0
     - 92.36, 95.33 ps
     - 92.33, 97.93 ps
   * - Sustained rate, latency
     - 99.76%, 20 cycles
     - 100.63%, 19 cycles

Release call
------------

Commit 089d830 adds the record's ``runs/signoff.csv`` and the bump file of
T16's mesh (``make bumps``' generator on T16's routed DEF): T16's die is
4.32 um taller than T15's, so its top rows of bumps sit 4.32 um higher, and
the record call had read T15's file. ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=2 SIGNOFF_THREADS=7 THREADS=8`` then ran on 089d830 in the same
worktree and build folder, from 00:28 to 01:51 (1 h 23 min). It rebuilt
nothing and ended:

.. code-block:: text

   tsf_slice      SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   tsf_top        SIGNOFF PASS tsf_top: 31 passed; not applicable: frozen, antenna, rebuilt
   tsf_slice_b0   SIGNOFF PASS tsf_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   tsf_top_b0     SIGNOFF PASS tsf_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   own-checks-A0  PASS: check-scan-shift check-four-state check-gate-hold check-reports
   own-checks-B0  PASS: check-scan-shift check-four-state check-gate-hold check-reports check-clock-wires

On T16's bumps the top's drop reads 1.73% on VDD and 1.66% on VSS (1.82% and
1.93% on T15's), in both revisions:

.. code-block:: text

   tsf_top   drop/VDD 1.7324 % (at most 2), 12.1 mV at u_query_table.u_sram.u_macro (18.785, 259.632)
   tsf_top   drop/VSS 1.658 % (at most 2), 11.6 mV at u_desc_queue.u_sram.u_macro (555.4, 261.744)

Release 1.4 is commit 089d830. ``make handoff THREADS=6`` then gathered both
revisions from the release runs in the same worktree in 2 min: 13 files a
level and revision, every run's record matching the files that it read
(``PASS signoff_inputs``) and every plain SDC file passing its read-back
check. The first rising clock-to-output value of the views falls from SS
to TT to FF at both levels (slice 147.7, 102.5, 77.6 ps; top A0 607.0,
451.4, 366.3 ps).

B0 skew
-------

B0 keeps every clock wire of A0, yet the own flat timing reads the top's
setup-side skew at 97.93 ps in B0 against 92.33 ps in A0. The worst pair
launches at the lockup latch ``scan_lockup_0_g_slice[0].u_slice``, clocked
at the falling edge through the merger's output gate. A report of that
clock path on both finished databases with the flow's extraction (which
equals sign-off's) shows the same cells with more load on three clock nets
in B0: 24.19 to 26.91 fF behind ``clkbuf_4_0_0_clk``, 18.98 to 21.03 fF
behind ``clkbuf_5_2__f_clk`` and 14.50 to 15.55 fF behind
``clkbuf_leaf_0__10976_``, so the latch's clock arrives 6.9 ps later. The
wires and pins are A0's, so the added load is coupling to the ECO's new
wires, which the router lays beside the held clock wires. A keep-out of a
track around the held wires during the ECO's routes would cut it; it was not
tried. The skew is within the 100 ps limit in both revisions and over the
90 ps aimed for in both.

Mutants
-------

With the new tests, ``make ci-bench-LEVEL`` leaves top 8, 18, 99, 103 and
109 and slice 29, 96 and 105. Top 97 (the timestamp stage never used in
slice 3, lane 0) and slice 6 (the value stage cleared every cycle in lane
1) were killed by blocks whose words arrive two words early, sent to every
lane (f636eab). The reasons for the rest are in ``signoff/pending``; none
was proved. For slice 96 a probe (a patched copy of the RTL, not committed)
printed every use of the timestamp decoder's next-word fetch on all 17
bench runs and found none, against 9 to 396 a run for the value decoders.

Correlation
-----------

``make correlate THREADS=2 CORRELATE_JOBS=4`` on the release's build folder
(3 min 47 s) ended ``correlation: PASS (clock within 2 ps, hold within 1
ps)``:

.. code-block:: text

   | tsf_top a0 SS flow | clock | 9864 | 0 | -0.49 | +0.03 | u_query_table.u_sram.u_macro/clk | 416.75 |
   | tsf_slice a0 FF flow | hold | 200 | 0 | +0.43 | -0.01 | u_row_fifo.u_value_half.u_macro/wdata_in[21] | 6.82 |
   | tsf_top a0 SS flow | setup | 200 | 0 | -39.55 | -1.56 | s_axis_tready | 127.88 |
   | tsf_top a0 SS estimate | clock | 9864 | 0 | -37.34 | -12.90 | scan_lockup_0_g_slice[0].u_slice/CLK | 445.99 |

The top's estimate on a global route, on which the tree stage balances the
tree, reads the clock up to 37.3 ps early (T15: 26.1 ps), at the lockup
latch that launches the worst skew pair. That was not traced.

CI
--

``HOME=<empty> CI_THREADS=4 bash .ci/run`` in a fresh clone of commit
0b8dba9, beside the record call: 15 passed, 0 failed, 996 s. The same with
``CI_THREADS=6`` in a fresh clone of commit 696488b, which adds the record,
the bump file and documents: 15 passed, 0 failed, 672 s.

Not run
-------

* A keep-out around the held clock wires (see B0 skew).
* A bound on the gap between two blocks of one lane: the bench prints it (5
  cycles), since the specification states none.
