R06 Top clock tree, routing and first whole sign-off
====================================================

The top read the slice's routed views (LEF, and Liberty at SS, TT and FF, each
written in a session of its own from an SDC without a driving cell).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS / TNS (ps)
     - Hold (ps)
     - Overflow
     - Cells
     - Insertion at SS (ps)
     - Skew with the slices' trees (ps)
   * - T1, T2
     - before 45a9561
     - global route
     - -
     - -
     - 1 to 8 gcells in the spine
     - -
     - -
     - -
   * - T3
     - 65aa6e8
     - finish
     - -5.4 / -5.4
     - +10.7
     - 0
     - 54,436
     - 236 to 494
     - 258 (own tree only)
   * - T4
     - bf707ca
     - finish
     - +104.3 / 0
     - +9.5
     - 0
     - 54,590
     - 222 to 471
     - 117

.. image:: pictures/r06_top_routed.png

* T1 and T2 stopped at global route with congested gcells at the east end of
  the spine. Wide routing rules on the clock tree's root nets only, and the
  spine's horizontal layers kept at nearly all their tracks, cleared it
  (commits b73b9c6, 65aa6e8).
* T3 missed by 5.4 ps on slice 3's ``scan_out[3]`` to its port. Moving the
  top's scan outputs under the last slice gave +104 ps (commit bf707ca).

First whole sign-off run (T4)
-----------------------------

.. code-block:: text

   PASS  slack, clocks, routing, lvs, grid, gatesim, placement, macros, corners
         setup +112 ps at SS, hold +9.4 ps at FF
   OPEN  drc         2952 markers in the grid's via stacks: M4.W.3 1813,
                     V6.S.1-2-3 892, M6.W.2 183, M7.W.2 64
   OPEN  ir          VSS 3.08%, VDD 2.22% (limit 2%) at the descriptor queue SRAM
   OPEN  electrical  11 pins on the test-control nets up to 123 ps (limit 90)
   OPEN  structure   13 constant outputs that the interface fixes (now allowed)
   OPEN  equiv, rtl  slices' scan inputs rewired by the scan stitch (now held
                     at 0 in function)
   OPEN  crossings   the top stop's ring reset synchronizer (now listed)
   OPEN  mutants     23 of 30 caught against 26

The skew across the hierarchy at SS (117 ps with the slices' own trees,
derated) is over the 100 ps target; at FF it is 72 ps. The B0 count for the
top is 1 hold endpoint under 10 ps and 49 nets between 65 and 90 ps, against
a 3% cap of 1,376 cells. Hold buffers are 4.9% of the top's cell area.

Rebuilt grid (T5, commits fdf293a and 167edcd)
----------------------------------------------

* The top joins each slice through M7 and M8 straps of its own with cut
  pitches of {0.34 0.08} on M6 to M7 and 0.114 on M8 to M9, in place of direct
  M6 to M9 stacks; its M5 to M8 stacks keep at most six cut rows; memory
  supply pins take one row of cuts with the M4 pad trimmed to the cut.
* Dense M5 straps over the descriptor queue's SRAM.
* After routing, one more slew repair in the flow's own mode, where the test
  controls are free (11 cells resized, 4 buffers).

.. code-block:: text

   run of drc, ir, electrical, slack on T5
   PASS  slack        36 of 36; setup +115.8 ps, hold +7.0 ps
   drc, electrical    every rule and pin passes (worst slew 79.5 ps)
   FAIL  ir           VSS 2.41% (limit 2%) at the query table's SRAM, north-west;
                      VDD 1.72%

T5's flow figures: WNS +106.4 ps, hold +7.6 ps, 54,474 cells, insertion 353 to
472 ps with the slices' trees, skew 118.5 ps at SS and 75.5 ps at FF. No whole
sign-off run of T5 was made; lvs, grid, routing, power, crossings, equiv, rtl,
gatesim, clocks, macros and levels were not run on it.
