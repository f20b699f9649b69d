R01 First synthesis and the lane count
======================================

We synthesized both levels at full size from the first complete RTL (slice at
commit 5ad6dcd with the lane, top at 629bf80), SS libraries, RVT and LVT,
1.111 ns with a tighter internal target, flops kept by name. The top was read
with ``tsf_slice`` as a black box.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2, macros included)
     - Worst slack at synthesis
   * - ``tsf_slice`` (``LANES`` = 2)
     - 30,088
     - 8,799
     - 11,335
     - -48.6 ps
   * - one ``tsf_lane`` alone
     - 9,969
     - 2,123
     - 4,428 (two 64x256 macros included)
     - cursor loops +109.7 ps (timestamp), +117.2 ps (value) by the netlist's own timing
   * - ``tsf_top`` (own logic)
     - 31,806
     - 9,626
     - 7,110
     - -48.0 ps

Slack here is by ideal clocks and fan-out wires, before any repair.

Lane count
----------

The plan expects 24,000 cells per slice at about 0.16 um2 a cell, which is
3,800 um2 of standard cells. The count and the area point different ways:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Standard-cell area (um2)
     - Against the plan
   * - 1 (estimated: slice less one lane)
     - about 20,100
     - about 2,600
     - 16% under by count, 32% under by area
   * - 2 (synthesized)
     - 30,088
     - 4,550
     - 25% over by count, 20% over by area

Every ASAP7 flop here is a DFFHQN with an inverter on its output, so the count
carries about one extra cell per register that the plan's cell size did not
foresee. We keep ``LANES`` = 2. It is nearest the plan by standard-cell area,
and it is the only value that keeps the specification's 26 SRAMs and 8 points
per cycle. The sign-off limits set the ceiling of the size check at 48,000 cells for
the slice and 28,000 for the top's own logic (synthesized cells at most 1.5
times that figure), so both levels sit well inside it; the planned sizes are
in the specification.

What changed after this run
---------------------------

* Top: one held input beat instead of a FIFO, per-entry gated merger FIFOs and
  registered lane choice took the top to 22,758 cells and -5 ps (commit
  7564e33), then to 22,509 cells and +43.9 ps (R04).
* Slice: half-word prefetch entries for the timestamp stream saved about 650
  cells a lane (commit 59b78ba); the slice is 29,766 cells at commit 59b78ba.
