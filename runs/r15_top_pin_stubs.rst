R15 Top grid at the slices' pin straps (layout T9)
==================================================

The top's static IR drop was over its 2% share on T8 (2.39% on VDD, 2.58%
on VSS). We read where the drop lies from the solver's own branch currents,
changed the grid over the slices and the bump rows at that cause, and
rebuilt the top as layout T9. Its whole sign-off run passes IR. The same
stop added an own check that catches the planted fault of review finding
R3, and found that the B0 ECO could move a clock buffer.

.. image:: pictures/r15_top_t9.png

The picture is T9's finished DEF drawn by ``flow/scripts/picture.tcl``,
reduced to 475 pixels wide.

Where the drop was
------------------

Sign-off's IR run of the top B0 on T8 (R14) writes the current of every
resistor of its network. We read those currents back with the network's
resistances (the solver's own netlist of the same run) and summed the
voltage along the path that the current takes from each node to the bumps.
That gives the solver's 18.07 mV at slice 2 to within 0.01 mV.

The solver joins a slice's supply pins to one node at the middle of each
pin strap and draws the slice's 55.8 mA there. On T8 the path from that
node on VSS ran:

.. list-table:: VSS at slice 2 on T8, along the most loaded path
   :header-rows: 1

   * - Part
     - Drop
   * - 0.47 um of the 0.29 um pin strap to the M7 strap beside the centre line
     - 4.4 mV
   * - V6, 21 cuts at 6.6 mA
     - 2.6 mV
   * - M7 run and V7 to the nearest M8 strap (12.5 um pitch)
     - 2.1 mV
   * - M8 run of about 6 um to the bumped M9 bundle, V8 and M9
     - 9.0 mV

The top's own worst cell on VDD (15.0 mV, north-west corner) lay 53 um
below the highest VDD bump row, since the row at 277.15 um would have put
its pad 0.03 um over the die's edge.

Fix
---

* Each slice pin strap gets an M7 stub at its middle, with a V6 array of 21
  cuts on the pin and a V7 array on the M8 strap of its rail, and the M7
  pair on the centre line gives way to the stubs.
* Over each slice each rail has a 2 um M8 strap beside every pin pair, on
  its own pin's side, 1 um from the other rail's. The pattern is taken from
  the slice's pins in each orientation.
* The bump rows are counted down from the die's top edge, as high as the pad
  stays inside the die and the feed points stay on the straps. VDD gains a
  row at 276.97 um, and every row moves down 0.18 um.

We tried the steps first on T8's placement with the grid rebuilt in a
scratch copy, with sign-off's own IR script and loads (the slices at their
own run's 39.06 mW):

.. list-table:: Drop on T8's placement, by grid (scratch copies)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - T8 as built
     - 2.39%
     - 2.58%
   * - 2 um M8 beside each pin pair
     - 2.14%
     - 1.91%
   * - and the VDD row at the top edge
     - 1.74%
     - 1.90%
   * - and the stubs (T9's grid)
     - 1.74%
     - 1.67%

With the stubs the slices drop 7.3 mV on VDD and 10.3 mV on VSS at most,
and the worst points are the top's memories.

Layout T9
---------

The new M8 pattern moved the top's placement, because the placer's routing
estimate sees it. On the new placement the stage's second global route left
one gcell one track over its adjusted capacity, with tracks free, where the
spine's horizontal wires cross the core M5 strap at 230.5 um. Each M5 strap
drops a via stack to the rails in every row, and its M4 pads take a track.
M4 and M6 now keep all their tracks (``route_adjustments``), and both
routes of the stage end with no overflow. T9 rebuilt byte for byte at four
and at eight threads (final DEF ec1ea34e).

.. list-table:: T8 and T9, flow figures at the finish stage
   :header-rows: 1

   * - Figure
     - T8
     - T9
   * - Setup at SS
     - +88.0 ps
     - +102.0 ps
   * - Hold at FF
     - +11.9 ps
     - +5.4 ps
   * - Skew of clk at SS with the slices' trees (flow report)
     - 118.3 ps
     - 116.2 ps
   * - Hold buffers, share of cell area
     - 5.2%
     - 3.1%
   * - Overflow, routing violations
     - 0, 0
     - 0, 0

Sign-off of the top A0
----------------------

The whole run of ``signoff/tsf_top.toml`` with ``--record`` on commit
6b446dd ended:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3863 s
   PASS  slack ...    setup_slack_ns=0.10988 hold_slack_ns=0.005374 power_mw=179.14
   OPEN  faults       4 of 5 items passed, 207 s
   SIGNOFF OPEN tsf_top (not signed off): 29 passed; open: faults

Its IR figures are 1.74% on VDD (query table memory, 12.15 mV) and 1.66% on
VSS (descriptor queue memory, 11.61 mV). The slices drop 7.1 to 7.8 mV on
VDD and 8.7 to 10.6 mV on VSS.

A first ``signoff run --only ir`` on the layout of commit cab2773 ran in a
scratch build folder without the slice's sign-off report, so the slices drew no power in it. It
also gave 1.74% and 1.66%, since the worst points are the top's memories,
and the commit message of 6b446dd quotes it. The whole run above is the one
with the slices' load, and its figures stand. A whole run that was started
before the slice's report was in place was stopped.

Planted fault of R3
-------------------

The fault that closes the slice gates at the core reset's release changes no
port (R08). A bench that reads the clock control's enables breaks sign-off's
rule that the bench stays outside the design, so the rule of the
specification (every slice gate on while either reset is asserted and for
32 cycles after) is checked by an own simulation of the top RTL,
``make check-gate-hold``, through nine reset cases. It passes on the design
and fails on the fault with 109 closed samples. The fault's entry now runs
that check. ``signoff run --only faults`` on commit 71c9040 reports the
fault caught, and the pending row is gone. The A0 whole run above predates
that commit, so its faults item stays open in this record.

Mutant 106 of the top (``core_hold`` stuck at 0 in ``reset_hold``) is the
same change as the planted fault. The gate hold check catches it too, but
sign-off's mutant check runs the bench alone, so it still survives there.

B0 ECO on T9
------------

The first top B0 run on T9 failed its frozen clock tree item:

.. code-block:: text

   FAIL  frozen       3 of 4 items passed, 290 s
   fail clock_tree: 1 changes: clkbuf_leaf_1__10653_ (... at 178.308 150.93 MX,
        is ... at 178.416 150.93 MX)

A buffer that the ECO inserted beside a scan driver pushed a leaf clock
buffer aside before the script locked A0's cells. The ECO now locks the
tree's cells before any change (commit 6488828). The top's ECO then moved
26 cells, none of the tree, and the slice's B0 DEF came out as before
(7f707171), so its views and sign-off stand.

The second top B0 run, on commit 6488828, passed the frozen check and
failed hold by 0.33 ps on one endpoint:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 1953 s
   fail hold/func/FF: -0.000328 ns (at least 0), u_spine.g_slice[2].bank_data[28]$_DFF_P_/QN
        to u_spine.g_slice[3].bank_data[14]$_DFF_P_/SI; 1 of 20712 endpoints miss

The flow's extraction read that path at +2.2 ps, within the ECO's hold
margin of 2 ps. The top's ECO now repairs hold to 5 ps past B0's
uncertainty, and the slice keeps 2 ps (commit 3de93e7). The run was stopped
after its slack item. The whole run of the new ECO with ``--record`` on
commit 3de93e7 ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1933 s
   PASS  slack        36 of 36 items passed, 1934 s
   PASS  ir           (VDD 1.74%, VSS 1.66%)
   SIGNOFF PASS tsf_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Its setup slack is +109.8 ps, hold +3.0 ps at FF, the worst transition
63.25 ps (``load_slew21846/A``) and the power 179.3 mW. B0's own checks ran
before it ended and read the kit's extraction of the top: flat timing
fails there too, on the flip-flop skew (102.56 ps at SS) and on hold at FF
(-14.4 ps at the AXI inputs, with B0's 10 ps uncertainty).

.. list-table:: Top B0 ECO on T9 (flow figures, and ``make check-eco-size``)
   :header-rows: 1

   * - Figure
     - hold margin 2 ps (6488828)
     - hold margin 5 ps (3de93e7)
   * - Setup at SS, hold at FF (flow)
     - +102.0 ps, +2.2 ps
     - +102.0 ps, +4.7 ps
   * - Cells added, resized, moved
     - 62, 96, 26
     - 156, 96, 26
   * - Changed cells against the 3% cap
     - 184 of 1,329
     - 278 of 1,329

Own checks on T9
----------------

With sign-off's extraction of both levels, the flat timing check of A0
fails on two figures:

.. list-table:: Flat timing, func (A0)
   :header-rows: 1

   * - Figure
     - T8 (R14)
     - T9
   * - Setup at SS, hold at SS
     - +87.63 ps, +20.05 ps
     - +87.63 ps, +20.05 ps
   * - Hold at FF
     - +9.27 ps
     - **-5.57 ps**
   * - Flip-flop skew at SS (FF)
     - 98.14 ps (56.31 ps)
     - **104.50 ps (71.62 ps)**

The hold misses are AXI input registers of the dispatcher. In a first
flat run with the kit's extraction the worst was ``s_axis_tdata[6]`` to
``u_dispatcher.input_data[6]`` at -5.35 ps, with two more under 0. The
ports' budgets refer to the mean clock arrival, which in the flat netlist
takes in the slices' registers, and there the input registers' gated branch
arrived 36 ps after the point that the input delay counts from. Sign-off, which reads the slices
by their views, passes hold at +5.4 ps. The scan shift, four-state and gate
hold checks pass. Both misses are listed in ``signoff/pending``.

Not run
-------

* No ``make signoff`` from an empty build folder on T9, and no run with
  ``--release``.
* No whole run of the top A0 after commit 71c9040, which only changes the
  fault's entry and the pending file. Its faults item is shown by the
  ``--only faults`` run.
