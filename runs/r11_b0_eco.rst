R11 B0 ECO at both levels
=========================

B0 raises hold uncertainty to 10 ps and cuts the transition limit to 65 ps,
by an ECO on the routed A0 layouts: the slice's S7 and the top's T6. The
stage (``flow/scripts/eco.tcl``, settings in ``flow/settings/eco.tcl``, make
targets ``tsf_slice-b0`` and ``tsf_top-b0``) reads the A0 database under the
B0 constraints by mode, freezes the clock tree's cells and nets, and changes
only buffers and cell sizes. The cells changed are counted by
``scripts/eco_size.py`` from the A0 and B0 DEFs (``make check-eco-size``),
against 3% of A0's standard cells with taps and fill left out. Figures are
the flow's own, from its extraction, at SS for setup and FF for hold.

.. image:: pictures/r11_slice_b0.png

What B0 needs
-------------

With the B0 constraints the slice's A0 layout has 845 nets over the ECO's
aim of 63 ps (65 ps less 3%) and no hold miss; its worst hold is +2.2 ps, on
port paths of the shift mode. The top has 36 pins over 65 ps and no hold
miss. Of the slice's 845 nets, 549 are nets of scan flops that also feed the
next flop's SI: the chain wire adds to the logic loads of an x1 flop.

Four attempts on the slice
--------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What it did
     - Cells changed
     - Result
   * - 1
     - every A0 cell locked, repair_design at A0's 10% margin, hold to 5 ps
     - 2,336 added before routing
     - locked cells could not be resized, so every net was buffered; 6 route
       violations at a register file's pins, since the ECO's route had no pin
       covers
   * - 2
     - drivers upsized first at a 3% margin, pin covers in the route
     - 2,194
     - 854 drivers were upsized, most of them x1 scan flops; their paths got
       faster, and hold repair added 934 buffers
   * - 3
     - chain wires of slow flop nets buffered, other drivers upsized
     - 2,232
     - hold repair padded 1,113 ends that it judged too narrow for coupling,
       with 808 buffers
   * - 4
     - as 3, hold repaired only where under 2 ps, and one slew repair on
       extracted wires after the route
     - 1,199
     - kept: cap 1,227

.. list-table:: B0 ECO, kept run
   :header-rows: 1

   * - Level
     - Added
     - Resized
     - Moved
     - Changed (cap)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Slew over 65 ps
   * - slice
     - 651
     - 548
     - 0
     - 1,199 (1,227)
     - +75.6
     - +2.0
     - 0
   * - top
     - 33
     - 47
     - 18
     - 98 (1,406)
     - +98.4
     - +7.0
     - 0

In the slice the kept run buffered 543 chain wires and resized 569 drivers
in two passes, then repair_design took 25 nets and the repair on extracted
wires 83 more. Hold needed no buffer. The cursor loops keep their A0 slack:
timestamp +120.8 ps, value +97.2 ps. The clock tree is as in A0, insertion
139.7 to 195.7 ps at SS.

At the top the ECO read the B0 slice's views. It buffered 2 chain wires,
resized 50 drivers, and buffered 31 nets in the two slew repairs. An earlier
top run read the flow's own mode, where the test controls are free, from the
start; its setup misses on ``scan_en`` made setup repair rebuild the
design (13,917 cells). The flow's mode now joins only for the last slew
repair, as in A0's routing.

The slice's margin under the cap is 28 cells. The slow nets are mostly the
x1 scan flops' chain wires, which A0's 90 ps limit let stand.

Not run
-------

* The sign-off runs of B0 follow in the run table.
