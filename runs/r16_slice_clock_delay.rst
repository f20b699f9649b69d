R16 Slice clocks fed later at the top (layout T10), one make signoff
====================================================================

The project's own flat timing failed on layout T9 on the core clock's
flip-flop skew at SS and on hold at FF at the AXI input registers. Both
came from one cause: the top's tree reaches each slice's clock gate early
by the slice's latest insertion, while the slice registers that exchange
data with the top sit at the early end of the slice's tree. The top now
feeds each slice's clock gate about 30 ps later at SS (layout T10), and the
whole flow ran as one ``make signoff`` from an empty build folder.

.. image:: pictures/r16_top_t10.png

The picture is T10's finished DEF drawn by ``flow/scripts/picture.tcl``,
reduced to 475 pixels wide. It looks like T9: the change is four buffers
beside the slices' clock gates and the repairs that follow them.

T9 rebuilt
----------

On a new machine with an empty build folder, ``make route THREADS=8`` on
commit e5e4e6d rebuilt the slice (final DEF b933017e, as in R13 to R15) and
T9 (final DEF ec1ea34e, as in R15) byte for byte.

Where the skew and the hold miss come from
------------------------------------------

The flat timing check on T9, with the kit's extraction of both levels
(``make check-flat-timing REVISION=A0``, func), gives:

.. code-block:: text

   clk setup skew:  435.56 source latency u_spine.column_hdr[71]$_DFF_P_/CLK
                   -322.20 target latency g_slice[3].u_slice/disp_hdr_q[35]$_DFF_P_/CLK
   skew less uncertainty at SS 98.69 ps, at FF 66.54 ps; hold at FF -5.35 ps

The late end is the spine's column registers, on the top's gated branches.
The early end is a slice's dispatch input register. The slice's view gives
its clock-tree path as 125.1 ps at least and 161.3 ps at most at SS, and the
top's tree balances the slice's clock pin to the latest. The slice's
registers at its ports, which take the top's data, are at the early end.

In a scratch flat timing session (the check's own set-up) we then set the
delay of each slice's clock gate, from its clock to its gated clock, later
by a fixed amount, and read the skew and slack again:

.. list-table:: T9, kit's extraction, each slice's clock later by the amount
   :header-rows: 1

   * - Later by
     - Skew less uncertainty, SS
     - Skew less uncertainty, FF
     - Hold at FF
   * - 0 ps
     - 99.8 ps
     - 67.2 ps
     - -5.96 ps
   * - 10 ps
     - 90.3 ps
     - 57.7 ps
     - +3.54 ps
   * - 20 ps
     - 80.8 ps
     - 50.2 ps
     - +4.34 ps
   * - 30 ps
     - 71.3 ps
     - 59.3 ps
     - +4.34 ps
   * - 40 ps
     - 79.8 ps
     - 69.8 ps
     - +4.34 ps

The same amount acts at both corners in this session, while a real cell's
delay at FF is about 0.6 times that at SS. Past 30 ps at SS the slices'
``disp_credit`` registers launching into the spine's ``lane_credit`` set
the skew. The hold at FF follows the move too: the AXI inputs' budget counts
from the mean clock arrival, and in the flat netlist most registers are the
slices'. At 20 ps and more the worst hold is another endpoint, at +4.34 ps.

Fix
---

``flow/scripts/cts.tcl`` inserts buffers between the tree and each hardened
block's clock gate once the tree is built, one at a time, until the gate's
clock at SS comes later by ``block_clock_delay`` to within half of the last
buffer's delay, and then times and repairs as before. The top asks for 30
ps. One BUFx4 before slice 0's gate on T9's tree added 21.2 ps at SS in
SLVT, 29.6 ps in LVT and 37.9 ps in RVT, so the top uses one LVT BUFx4.

.. list-table:: Trials, each a whole top layout from the same slice
   :header-rows: 1

   * - Trial
     - Cells before each gate
     - Flat skew at SS (FF)
     - Flat hold at FF
   * - T9
     - none
     - 98.69 ps (66.54 ps)
     - -5.35 ps
   * - SLVT BUFx4 until 30 ps was reached
     - two, 46.1 to 48.1 ps
     - 78.30 ps (53.37 ps)
     - +4.10 ps
   * - LVT BUFx4, loop that added none (an error in its first condition)
     - none
     - 94.35 ps (63.67 ps)
     - +0.05 ps
   * - T10: LVT BUFx4, to within half a buffer
     - one, 28.7 to 31.1 ps
     - 79.87 ps (53.68 ps)
     - +9.54 ps

All four read the kit's extraction of both levels, in func. The third trial
changed the layout without a cell, since its extra placement estimate ahead
of timing changed the repairs that follow; it shows that the move, not the
repair, gives T10's hold. T10's flat setup at SS is +75.20 ps, as on T9.

.. list-table:: T9 and T10, flow figures
   :header-rows: 1

   * - Figure
     - T9
     - T10
   * - Setup at SS, hold at FF (finish)
     - +102.0 ps, +5.4 ps
     - +102.5 ps, +9.1 ps
   * - Hold buffers inserted after the tree
     - 2,569
     - 2,629
   * - Skew of clk at SS (FF) with the views' insertion (finish report)
     - 116.2 ps (77.6 ps)
     - 117.5 ps (79.5 ps)
   * - Overflow, routing violations
     - 0, 0
     - 0, 0

The layout's own report takes the earliest and the latest arrival over the
top's registers and over each slice's clock pin plus the view's least and
greatest insertion, whether or not a path joins them; the slices' late end
is now its late end. The flat check measures the skew between registers
joined by a path, across both levels with extracted parasitics, and reads
the arrival at every register of both levels: on T10 all of them lie within
78.5 ps at SS (late-derated), against 71.5 ps on T9.

With the kit's extraction, T10's B0 ECO (``make tsf_top-b0``) gives a flat
flip-flop skew of 80.32 ps at SS (54.90 ps at FF) and hold at FF of +4.43 ps
with B0's 10 ps uncertainty (T9's B0: 102.56 ps and -14.42 ps).

One make signoff
----------------

``make signoff THREADS=8 SIGNOFF_FLAGS="--record --release"`` ran first, in
a clean checkout of commit 778082b with ``build/`` a link to an empty
folder. It built both levels of A0 and the B0 ECO of both in 16 min
(00:54 to 01:10): the slice's DEF
equals S7's (b933017e), its B0 DEF equals 7f707171, and the top's final DEF
equals the one built beside it in the working checkout (d48aa514). All four
sign-off runs then stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off command takes ``--record`` and ``--release`` only in separate
runs. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` then ran in the same
checkout and build folder from 01:24. Make found every build up to date
and ran the four sign-off runs and the own checks:

.. code-block:: text

   SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS tsf_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS tsf_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top B0's run started at 03:58 and was stopped at 05:30 with no
verdict, so that the session could end in time. Its last lines were:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 775 s
   PASS  power        4 of 4 items passed, 4050 s
   PASS  drc          3 of 3 items passed, 4198 s
   PASS  lvs          7 of 7 items passed, 4258 s
   PASS  electrical   13 of 13 items passed, 5372 s
   PASS  slack        36 of 36 items passed, 5378 s

22 checks had passed and none had failed. Its timing reports then on disk
give hold +4.8 ps at FF and the worst transition 63.68 ps at SS
(``rebuffer5403/A``, limit 65 ps). IR, routing, clocks, sdc, exceptions,
constrained, levels, goals and record had not ended, so the top B0 is not
signed off on T10.

The top A0's run took 1 h 56 min, longer than R15's, since the slices'
``--release`` runs below ran beside it until 02:50. Its excerpts:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3578 s
   PASS  ir           2 of 2 items passed, 5938 s
           drop/VDD: 1.7367 % (at most 2), 12.2 mV at u_query_table.u_sram.u_macro
           drop/VSS: 1.658 % (at most 2), 11.6 mV at u_desc_queue.u_sram.u_macro
   PASS  electrical   13 of 13 items passed, 3572 s
           slew/func/SS: 0 pins over; worst scan_out[4] 0.07971 ns (at most 0.09)
   PASS  clocks       port_skew/func/SS/clk: 0.018002 ns (at most 0.05555)
   PASS  faults       5 of 5 items passed, 328 s

.. list-table:: Top A0, sign-off, T9 (R15, commit 6b446dd) and T10 (this run)
   :header-rows: 1

   * - Figure
     - T9
     - T10
   * - Verdict
     - SIGNOFF OPEN, 29 passed (planted fault)
     - SIGNOFF PASS, 30 passed
   * - Setup at SS, hold at FF
     - +109.9 ps, +5.4 ps
     - +110.5 ps, +10.0 ps
   * - Worst transition
     - 80.7 ps (``scan_out[2]``)
     - 79.7 ps (``scan_out[4]``)
   * - IR drop, VDD and VSS
     - 1.74%, 1.66%
     - 1.74%, 1.66%
   * - Cell area, power on the workload
     - 6,953 um2, 179.1 mW
     - 7,179 um2, 179.3 mW

The slices' runs gave R13's figures again (setup +91.8 ps, hold +7.1 ps,
IR 0.78%, 39.06 mW in A0), and the value decoder's cursor path is again at
+109.5 ps in the slice's setup report at SS.

Own checks
~~~~~~~~~~

A0's own checks ran with ``make own-checks-A0 THREADS=2`` in the same
checkout once the top's run had ended, so that each level read sign-off's
own extraction; ``make signoff`` runs them again at its end.

.. list-table:: Own checks of the top A0, sign-off's extraction
   :header-rows: 1

   * - Figure
     - T9 (R15)
     - T10
   * - Flat setup SS, hold SS, hold FF (func)
     - +87.63, +20.05, **-5.57 ps**
     - +87.63, +20.05, +9.27 ps
   * - Flip-flop skew, setup side, SS (FF)
     - **104.50 ps** (71.62 ps)
     - 83.69 ps (58.86 ps)
   * - Flip-flop skew, hold side, SS (FF)
     - not in R15
     - 98.90 ps (68.78 ps)
   * - Spread of every register's arrival, SS (FF)
     - not in R15
     - 78.2 ps (55.0 ps)
   * - SLVT share of cells (of area)
     - 3.23% (3.02%)
     - 2.09% (2.34%)
   * - Hold buffers, share of cell area
     - 3.11%
     - 5.15% (4,708 cells)
   * - B0 count: hold ends, nets, clock nets
     - 153, 19, 0: 172 of 1,329
     - 1, 32, 0: 33 of 1,389
   * - Idle power against full load
     - 11.57%
     - 11.20%

The hold side of the skew, 98.90 ps at SS, is set by the top's own
branches: the dispatcher's ``held_data`` registers (early) launch into the
descriptor queue's ``capture_word`` (late). It passes with 1.1 ps to spare
and did not move with the slices' clocks (91.99 ps with the kit's
extraction). The scan shift, four-state and gate hold checks pass.

B0's own checks with sign-off's extraction were not run, since the top
B0's run did not end. In the first ``make signoff`` they passed with the
kit's extraction of the top: flip-flop skew 80.32 ps at SS (hold side
92.58 ps), hold at FF +4.43 ps with B0's 10 ps uncertainty, hold buffers
5.14%, idle power 11.04%.

Hold buffers
~~~~~~~~~~~~

T10 has 4,708 hold buffers against T9's 2,712 (5.15% of cell area against
3.11%, limit 10%). Following each chain of them to the register it feeds:
the merger's FIFO registers take 1,275 (T9: 298), the dispatcher's AXI
input registers 1,404 (982) and its second stage 487 (280). Of the new
ones, 1,936 came from the detailed-route stage's hold repair, which found
14 endpoints under its 5 ps margin (the worst +0.013 ps at
``u_dispatcher.input_data[6]``) and ended at +9.2 ps. Why the slices'
later clocks moved the merger's FIFO inputs was not traced.

Release runs
~~~~~~~~~~~~

With the slices' rows of ``runs/signoff.csv`` unchanged since R13, both
slice configurations ran with ``--release`` at four threads in a second
checkout of 778082b, with the slice databases of the working build folder
(the same DEFs):

.. code-block:: text

   SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS tsf_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top's configurations need T10's own figures in the record first, since
a release run compares with it (cell area moved 3.3%).

Not run or not checked
----------------------

* The first ``make signoff`` asked for ``--record`` and ``--release``
  together, which the sign-off command refuses; the builds that it made
  were then reused by the second.
* ``make handoff REVISION=A0`` ran in the same checkout after the top's
  run (1 min 55 s): 13 files a level, each sign-off run's record matching
  the files that it read, and every plain SDC passing its read-back check.
  B0's hand-off was not run.
* The top B0's whole run on T10 did not end (above), and no top
  configuration was run with ``--release``.
* The cause of the added hold buffers on the merger's FIFO was not traced.
