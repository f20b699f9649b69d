R10 Top grid, bump sources and clock skew
=========================================

The top's layout T5 failed IR on VSS at the query table's memory and had no
whole sign-off run. This record covers the grid fix, the first IR run with
the slices' own power and the bumps as sources, and four clock trees tried
against the skew target. The layout kept is T6 (commits 81871bd and
047e87b): T5 with the M8 mesh at 12.5 um and dense M5 straps over both
memories.

.. image:: pictures/r10_top_t6.png

The picture is T6's finished DEF drawn by ``flow/scripts/picture.tcl`` and
reduced to 900 pixels; the M9 and M8 straps show over the slices.

Drop at the query table's memory
--------------------------------

The memory (fakeram7_64x256, 33.25 x 46.80 um, north-west corner) lay under
two M8 straps of VDD and one of VSS at the 25 um mesh pitch. Its VSS current
went up its M4 pins through the core's M5 straps, three a rail over its
width, and then through the single M8 strap at y = 258.2 um: the highest VSS
currents near it in T5 (1.6 to 2.7 mA) run on that strap and on the via
stacks at x = 3.2, 14.0 and 24.8 um. VDD had two straps, so it dropped less.
T6 gives each rail an M8 strap every 12.5 um and lays dense M5 straps
(2.16 um) over both memories.

.. list-table:: Worst drop at the query table's memory
   :header-rows: 1

   * - Layout, run
     - Sources
     - Slices' power
     - VSS
     - VDD
   * - T5, ``top_quick`` (drc, ir, electrical, slack)
     - every M9 strap
     - 0 (left out by that run)
     - 16.9 mV (2.41%)
     - 12.1 mV (1.72%)
   * - T6, ``top_ir`` (``--only ir``)
     - bumps, 50 um grid
     - 39.06 mW each
     - 5.8 mV (0.83%)
     - 12.2 mV (1.74%)

Drop with the bumps as sources
------------------------------

The plan feeds the top from bump positions. ``scripts/bump_sources.py`` writes
``signoff/tsf_top_bumps.toml`` from the routed DEF: each rail's bumps lie
every 50 um in both directions, the rails staggered by 25 um, each fed at
three points 6 um apart along the M9 strap under a 16 um pad (165 VDD and
180 VSS points). The run on T6 also counted, for the first time, each
slice's own power from its sign-off run, 39.06 mW. The top's total became
179 mW, of which the slices draw 156 mW.

.. code-block:: text

   OPEN  ir   0 of 2 items passed, 1054 s
     fail drop/VDD: 9.729 % (at most 2), 68.1 mV at g_slice[0].u_slice (196.992, 220.992)
     fail drop/VSS: 6.6073 % (at most 2), 46.3 mV at g_slice[1].u_slice (369.36, 220.32)

The worst points are the slices' centres. Of the power lost in the VDD grid,
the slices' M6 pin straps take 9.6 mW, M8 2.6 mW, M7 1.4 mW and M9 0.9 mW
(from ``ir/VDD.current.csv``, with each segment's resistance from its
layer's sheet resistance and the strap's width). The highest M6 currents,
2.6 to 3.0 mA, run along each pin strap toward x = 196.99 um, the slice's
centre line, from the M7 straps 12.5 um to either side: the run applies a
slice's current at the middle of each of its 13 pin straps, and the top's M7
straps, 25 um apart a rail, are the only way into them. Away from the
slices, the top's own worst points are 28.5 mV on VDD at the descriptor
queue's memory in the north-east corner, 25 um beyond the last VDD bump
column, and 11.9 mV on VSS.

One attempt to shorten the pin straps' run, the top's M7 straps over the
slices at 12.5 um, left one congested gcell in the spine after the global
route's repairs (capacity 22, usage 23 at x = 229.7, y = 149.9 um), and was
not carried on. The IR item stays open (``signoff/pending``).

Skew across the hierarchy
-------------------------

The layout's report gives the core clock's latency with the slices' trees
from their views: the latest late-derated arrival less the earliest
early-derated one, over the top's registers and the slices' registers. A
flat timing run on T6 (both netlists, the top's extraction from the flow and
the slice's from its sign-off run, SS) names the sinks at each end:

* early: slice 3's registers, from 385.2 ps (late-derated), with the rest of
  slices 0 and 3 within 2 ps;
* late: the descriptor queue's write registers, to 443.3 ps, behind its
  write gate (an ICGx1) and three levels of BUFx8 and BUFx4 with 37 ps
  edges at the leaves, and the spine's column registers, 412 to 435 ps.

The spread of late-derated arrivals is 58.4 ps; with the early derate on
the early end it is 110.9 ps.

.. list-table:: Trees tried (SS and FF, the layout's figure with the slices' trees)
   :header-rows: 1

   * - Tree
     - Change
     - SS (ps)
     - FF (ps)
     - Result
   * - T5
     - none
     - 118.5
     - 75.5
     - routed
   * - T6
     - grid only
     - 113.4
     - 73.5
     - routed, kept
   * - T6, clock pin
     - ``clk`` in the middle of the south edge
     - 130.1
     - 64.7
     - routed; scan lockup latches came 16 ps earlier
   * - T6, no BUFx4
     - tree from BUFx8 and larger
     - 126.0 at the tree
     - 94.0 at the tree
     - global route congested
   * - T6, 35 ps edges
     - ``cts_max_slew`` 35
     - 120.0 at the tree
     - 80.0 at the tree
     - insertion 437 to 557 ps, global route congested

The tree builder balances the gated branches to its own estimate (29.6 ps
of skew by its own count on T6), and the routed, extracted wires add to the
far gated branches: with the clock pin in the middle, the figure went from
98.3 ps at the tree stage to 130.1 ps routed. About 40 ps of the 113.4 ps is the 5% early and
late derate on about 400 ps of insertion. The figure stays open
(``hierarchy_skew`` in ``signoff/pending``).

Not run
-------

* No whole sign-off run of T6 is in this record; it follows in the run table.
* The drop at the slices was not run with every M9 strap as a source.
