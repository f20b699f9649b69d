R14 Top B0 slew margin, one make signoff from an empty build folder
===================================================================

The top B0 of R13 failed sign-off on one pin, 0.02 ps over the 65 ps
transition limit. The top's ECO now repairs slew with a larger margin, and
the whole flow then ran as one ``make signoff`` in a clean checkout with an
empty build folder. Three attempts at the core clock's skew across the
hierarchy were made beside it and were not kept.

.. image:: pictures/r14_top_b0.png

The picture is the new top B0's finished DEF drawn by
``flow/scripts/picture.tcl`` at 1.25 um a pixel. It looks the same as T8,
since the ECO adds or resizes 312 cells and moves none of the macros.

Top B0 slew
-----------

The failing pin was the input of a buffer that A0's repair had placed
(load_slew27031/A), on a net driven by another such buffer. The ECO's own
extraction read it at 62.46 ps, under the 63.05 ps at which a 3% margin
stops repairing, where sign-off read 65.02 ps at SS, 4% more. On that
database the flow read no pin over 63.05 ps, 63 pins over 61.75 ps (a 5%
margin) and 214 over 59.8 ps (8%).

The top's ECO now keeps 5% in hand and the slice's keeps 3%
(``flow/settings/eco.tcl``, commit 3c65147). The slice's B0 DEF came out
byte for byte as before (7f707171), so its views and sign-off stand.

.. list-table:: Top B0 ECO on T8 (flow figures, extracted)
   :header-rows: 1

   * - Figure
     - 3% margin (293c289)
     - 5% margin (3c65147)
   * - Setup at SS, hold at FF
     - +87.8 ps, +7.1 ps
     - +87.4 ps, +5.9 ps
   * - Pins over 63.05 ps, over 61.75 ps (flow)
     - 0, 63
     - 0, 2
   * - Cells added, resized, moved (``make check-eco-size``)
     - 98, 89, 23: 210 of 1,392
     - 136, 141, 35: 312 of 1,392

One make signoff
----------------

``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` ran in
a clean checkout of commit 10cb58e, with ``build/`` a link to an empty
folder. Every DEF that it built before the ECO equals the one of R13 (S7
b933017e, the top's stages 1 to 8 checked one by one and T8's final DEF).

The run took 2 h 19 min, from 14:13 to 16:32, and ended:

.. code-block:: text

   tsf_slice      SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   tsf_top        SIGNOFF OPEN tsf_top (not signed off): 28 passed; open: ir, faults; not applicable: frozen, antenna, rebuilt, record
   tsf_slice_b0   SIGNOFF PASS tsf_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   tsf_top_b0     SIGNOFF FAIL tsf_top_b0 (not signed off): 28 passed; failed: electrical; open: ir; not applicable: antenna, rebuilt, faults, record
   own-checks-A0  PASS: check-scan-shift check-four-state check-reports
   own-checks-B0  FAIL: check-reports

The slice's two runs and the top's gave the figures of R13 again, and left
their rows of ``runs/signoff.csv`` unchanged. The top B0's electrical check
failed on the pending file alone:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 2615 s
           fail pending/*: nothing fails under the pending row tsf_top_b0:electrical: remove the row

That row went (commit e593868), and the top B0's whole run was made again
with ``--record`` in the same checkout and build folder:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1548 s
   OPEN  ir           0 of 2 items passed, 2876 s
           fail drop/VDD: 2.3951 % (at most 2), 16.8 mV at g_slice[1].u_slice (369.36, 220.992)
           fail drop/VSS: 2.5811 % (at most 2), 18.1 mV at g_slice[2].u_slice (369.36, 64.8)
   SIGNOFF OPEN tsf_top_b0 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Its worst transition is 63.16 ps at SS (rebuffer3479/A), setup +92.6 ps and
hold +4.9 ps (+6.0 ps with the 3% margin), and power 179.3 mW.

Own checks
~~~~~~~~~~

In ``make signoff`` the own checks ran after the whole runs, so each level
read sign-off's own extraction. R13's A0 checks had run before the top's
whole run and read the kit's extraction of the top, which explains the
changed A0 figures below.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - A0, R13
     - A0, R14
     - B0, R13
     - B0, R14
   * - Flip-flop skew at SS (FF)
     - 99.67 ps (57.67 ps)
     - 98.14 ps (56.31 ps)
     - **101.68 ps** (57.84 ps)
     - **100.82 ps** (56.80 ps)
   * - Flat setup SS, hold SS, hold FF
     - +87.6, +20.1, +9.3 ps
     - +87.63, +20.05, +9.27 ps
     - +86.0, +15.2, +4.3 ps
     - +86.00, +15.15, +4.31 ps
   * - B0 count: hold ends, nets, clock nets
     - 0, 138, 0
     - 0, 31, 0
     - 0, 69, 0 left
     - 1, 0, 0 left
   * - Idle power against full load
     - 11.24%
     - 11.41%
     - 11.24%
     - 11.41%

Every other own check gave R13's figures. B0 fails on the flip-flop skew
alone, in both modes at SS, and it stays in ``signoff/pending``.

``make handoff`` then ran in the same checkout on the runs above and wrote
13 files for each level and revision. Each run's record matched the files
that it had read, and each plain SDC passed its read-back check.

Skew across the hierarchy
-------------------------

On the routed T8 (flow extraction, SS) the top's registers arrive from
382.8 ps (the scan lockup latches and the query table's capture registers)
to 449.2 ps, and the slices' registers from 385.6 to 422 ps, their clock
pins at 243 to 251 ps plus 142.6 to 171.0 ps inside. The late end is the
top's own: the spine's column gates (424.7 to 449.2 ps), its row gates
(424.3 to 437.9 ps), the descriptor queue's write and capture gates (421.3
to 442.8 ps) and the dispatcher's two stage gates (404.0 to 438.0 ps). At
the tree stage, with placement estimates, the same registers lay within 30
ps of each other (445 to 475 ps). Routing took 25 to 33 ps off the spine's
and the descriptor queue's branches but 45 to 64 ps off the merger's, the
dispatcher's and the query table's, so the tree builder balanced to an
estimate that routing does not keep. The routed clock trunks lie 65% on M6
and 15% on M7, and the leaf nets 44% on M2 and M3 (their pin stubs).

Each attempt below was run from T8's placed database through routing, with
four threads, and judged by the layout's report with the slices' trees.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change after the tree is built
     - Result
   * - 1
     - The seven latest gates hung one level up the tree, on the input of
       the buffer that drove them
     - Routed: skew 124.3 ps at SS (T8 118.3), setup +14.3 ps (T8 +88.0).
       The gates came no earlier (the column gates' clock at 315.7 against
       312.2 ps), since the nets that took them were longer and more loaded
   * - 2
     - The tree's wire estimate on M6, where most trunks are routed
     - No change: the tree, routes and figures equal T8's. The estimator
       prices clock trunks by the layers that they will be routed on, not
       by the clock's wire values
   * - 3
     - The five weakest of those gates (ICGx1 and ICGx2) resized to ICGx5
     - Tree stage: 119.5 ps against 114.3 ps, the larger gates loading
       their drivers. The second global route left one gcell one track
       over its capacity, so the flow stopped there

None was kept, and ``hierarchy_skew`` stays in ``signoff/pending``.

Why B0 adds to the skew
~~~~~~~~~~~~~~~~~~~~~~~

The B0 ECO keeps every clock cell and connection, which sign-off's
``frozen`` check confirms, but its routing steps lay some clock wires anew.
Against A0, 60 of the slice's 357 clock nets and 17 of the top's 722 have
different wires in the final B0 DEFs. The ECO resized 284 of the slice's
flip-flops and 9 of the top's, and the incremental global route takes the
wires off every net whose pins changed, the clock nets of those flip-flops
among them; the detailed router also moves existing wires to make way (on
the top, the spine's gated root net ``clknet_0__10656_`` gained a 1 um jog
on M7). The flow's latest register arrival at SS goes from 474.1 to 477.2
ps, and the flat check's flip-flop skew from 98.14 to 100.82 ps, at the
spine's column registers.

A trial of the top's ECO that resized no register and kept the clock nets
out of its own rip-up still left 20 clock nets with new wires (476.6 ps);
routing the clock nets first (``-first_nets``) changed nothing. It was not
kept. A B0 that keeps A0's clock wires needs the router to leave those nets
alone, which we did not find a way to ask for.

Placement and the grid over the slices
--------------------------------------

R13 found that any change of M7 or M8 over the slices moved the top's
global placement, and did not find why. The placer's log gives the cause:
without being asked, it makes room for wires by a routing estimate (GPL-0047,
top 1% of gcells at 1.28 to 1.40 of the target horizontally on T8), and
M8 straps bring V7 pads onto M7, the one signal layer over the slices, so
that estimate changes with the grid. A grid change over the slices can only
leave the placement as it is if the placer stops making that room or the
straps come in after placement. Neither was tried.

Timing views
------------

The slice's views are written one corner to a session, from constraints
without driving cells (``flow/scripts/abstract.tcl``). The first register
arc of each view gives a clock-to-output of 154.2, 106.8 and 80.6 ps at
the smallest load for SS, TT and FF, so the fast view does not carry slow
delays.

Not run or not checked
----------------------

* No ``--release`` run was made, since the top has open items.
* CI ran in a fresh clone of commit e593868 beside the top B0's run and
  passed in 1,019 s at four threads (13 passed).
* The three skew attempts were not run through sign-off.
* No IR trial was run in this record.
