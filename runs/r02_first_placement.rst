R02 First placement of both levels
==================================

Both levels went from floorplan through power grid, scan swap, global
placement, chain stitching by location and detailed placement at full size
(commit 47c4605 for the slice's floorplan, RTL as of 5ad6dcd and 629bf80).
Timing is at SS with placement estimates and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsf_slice``
     - ``tsf_top``
   * - core (um)
     - 157.25 x 120.96 (1.30:1)
     - 561.6 x 280.8 (2:1)
   * - placed cells (taps)
     - 40,646 (2,124)
     - 66,099 (8,705)
   * - utilization
     - 50.4% placed, 52.9% projected when routed
     - 11.1% of the top's own free area
   * - WNS / TNS
     - +18.3 ps / 0
     - -575 ps / -1,766 ns (scan paths included); -297 ps functional
   * - cursor loops
     - timestamp +65.8 ps, value +18.3 ps
     -
   * - scan chains
     - 2139, 2139, 2139, 2136 on ``clk``, 246 on ``ring_clk``
     - 2255, 2255, 2255, 2253, 608, with 16 lockup latches
   * - floorplan check
     - pass
     - pass

.. image:: pictures/r02_slice_placed.png
.. image:: pictures/r02_top_placed.png

Top paths
---------

The worst paths started at ``scan_en``, which the layout SDC timed at the core
period, and at the slices' ``scan_in`` pins. Those are shift-mode paths at
10 ns and were moved into the constraints (commit b91c672). The functional
misses were::

  u_desc_queue write data          -297 ps   dispatcher (west) to SRAM (east)
  u_dispatcher choice              -231 ps

Both come from single-cycle paths that cross about 500 um of the die. R04
records the RTL fix.

What was not run: clock tree, routing, hold, power.
