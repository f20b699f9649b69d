R12 Rebuild from an empty build folder, and the top's grid at the slices
========================================================================

The build folder started empty on a new machine. ``make`` rebuilt every
layout from the committed files, and the top's grid was then changed at the
slices, where IR was furthest over its limit. The new top layout is T7.

.. image:: pictures/r12_top_t7.png

Rebuild
-------

Synthesis, both A0 layouts, the slice's views and both B0 ECOs were run from
the empty folder with eight threads a session. Each routed DEF equals the one
of the earlier session byte for byte.

.. list-table::
   :header-rows: 1

   * - Layout
     - MD5 of the routed DEF
     - Same as before
   * - S7 (slice A0)
     - ``b933017e...``
     - yes
   * - T6 (top A0)
     - ``6c67805e...``
     - yes
   * - slice B0
     - ``7f707171...``
     - yes
   * - top B0 on T6
     - 98 cells changed, as R11 gives
     - yes

The first ``make b0`` rebuilt the slice from its floorplan although nothing
had changed. With ``.SECONDARY:`` every target is secondary, and make took
the ECO stage's missing database for an intermediate file and remade its
whole chain of prerequisites ("due to: unknown reasons" in ``make --trace``).
The Makefile now marks every target ``.NOTINTERMEDIATE:``, and ``make b0``
starts at the ECO stage.

Drop at the slices
------------------

On T6 the top's IR run gave VDD 9.73% and VSS 6.61% at the slices' centres
(R10). Sign-off applies a slice's current at the middle of each of its M6 pin
straps, which run the slice's whole width (2.16 to 159.41 um, centre at
80.78 um). The current files of that run showed:

* VDD had no M7 strap within 12 um of the centre, so each strap's current
  ran 12 um along a 0.288 um M6 strap to the nearest VDD M7 strap, and the M6
  straps took 9.6 mW of the 14.5 mW lost in the VDD grid.
* VSS had an M7 strap 0.47 um from the centre, and still dropped 46 mV. Its
  M7 straps met the slices' M8 straps only every 25 um, so the strap at the
  centre carried each pin strap's current up to 12 um along M7.

The change (commit ab7ce84) pairs the slices' M7 straps, one of each rail
0.47 um either side of the centre line and the pair repeated every 25 um,
so that the M7 count over a slice stays as it was, and repeats the slices'
M8 straps every 12.5 um, as the core's M8 mesh does. M8 carries no signals.

.. list-table:: Worst static drop, top IR runs with the bump sources
   :header-rows: 1

   * - Layout
     - VDD at the slices
     - VSS at the slices
     - VDD, top's own cells and memories
     - VSS, top's own
   * - T6 (``--only ir``, R10)
     - 68.1 mV (9.73%)
     - 46.3 mV (6.61%)
     - 28.5 mV (4.07%), descriptor queue memory
     - 11.9 mV
   * - T7 (``--only ir``, trial build)
     - 29.2 mV (4.17%)
     - 27.5 mV (3.93%)
     - 28.5 mV (4.07%), descriptor queue memory
     - 11.7 mV

The trial layout was built with four threads, and T7 with eight, and their
DEFs are equal. In T7's current file the largest currents near slice 0's
centre are 6.2 mA on M6 into the VDD strap beside it, at most 4.3 mA on M7
over runs of at most 2.1 um, and 4.1 mA on M8 toward the M9 straps that
carry bumps, 25 um to either side. The VDD bump columns are 50 um apart
(x = 20.91 + 50k um), so slice 0's centre line (x = 196.99 um) lies 26 um
and 24 um from the two nearest. The rest of the drop lies in those M8 and M9 runs to the bumps,
and at the descriptor queue's memory in the north-east corner, 35 um east of
the last VDD bump column. Both are set by the 50 um bump grid and the M8 and
M9 strap widths, so the IR item stays open (``signoff/pending``).

Timing and the ECO count changed little:

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - T6
     - T7
   * - Setup at SS
     - +98.1 ps
     - +88.2 ps
   * - Hold at FF
     - +12.1 ps
     - +11.9 ps
   * - Skew with the slices' trees, SS and FF
     - 113.4 ps, 73.5 ps
     - 118.1 ps, 70.4 ps
   * - Standard cells, hold buffers' share of cell area
     - 46,877, 5.8%
     - 46,405, 5.1%
   * - B0 ECO, cells changed (``make check-eco-size``)
     - 98 of 1,406
     - 218 of 1,392

The trial layout's finish stage stopped in the count of nets between 65 and
90 ps, because a port (``scan_out[4]``) was in the list of slow pins. The
count now takes a port's net too (commit 9ffc747); S7 is unchanged by it.

Own checks on the routed A0 databases
-------------------------------------

``make own-checks REVISION=A0`` ran on S7 and T7 with two threads a tool
session. The slice's parasitics are those of its sign-off run on this DEF;
the top had no sign-off extraction of T7 yet, so the check extracted it. All
checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Slice (S7)
     - Top (T7)
   * - Utilization, routed
     - 53%
     - 52.35%
     - -
   * - Channels between slices
     - at most 12 um
     - -
     - 10.80 um, both rows
   * - SLVT share of cells (of area)
     - at most 32%
     - 5.37% (4.40%)
     - 2.72% (2.74%)
   * - Hold buffers, share of cell area
     - under 10%
     - 2.58% (2,090 cells)
     - 5.14% (4,702 cells)
   * - Idle standard-cell power against full load
     - at most 15%
     - 1.07% (0.151 of 14.15 mW)
     - 11.24% (2.34 of 20.82 mW)
   * - Flat timing, func, SS: setup, hold
     - at least 0
     - \-
     - +87.6 ps, +20.1 ps
   * - Flat timing, func, FF: setup, hold
     - at least 0
     - \-
     - +272.6 ps, +9.3 ps
   * - Flip-flop skew across the hierarchy, SS and FF
     - 100 ps
     - \-
     - 99.4 ps, 57.5 ps
   * - Scan shift through every chain, routed netlists
     - pass
     - pass
     - pass
   * - Four-state reset check, RTL and finished netlists
     - pass
     - pass
     - pass
   * - B0 count: hold ends under 10 ps, nets 65 to 90 ps, clock nets
     - 3% of standard cells
     - 45, 392, 0: 437 of 1,227 (1.07%)
     - 0, 139, 0: 139 of 1,392 (0.30%)

The flat timing reads both levels' routed netlists together. The same
checks on T6, run before the grid change, gave a flip-flop skew of 86.2 ps
at SS and 58.9 ps at FF. T7 was routed anew, and which clock wires moved was
not traced. The shift mode's figures equal func's for hold and are over 4 ns
for setup.

Not run
-------

* No layout was tried with a bump grid denser than the 50 um that
  ``scripts/bump_sources.py`` writes.
