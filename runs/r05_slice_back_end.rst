R05 Slice clock tree, routing and first whole sign-off
======================================================

The slice went through clock tree, global and detailed routing and the finish
stage (fillers, GDS merge) in six runs. Figures are the flow's own, from its
extraction, at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS / TNS (ps)
     - Hold (ps)
     - DRC
     - Cell area (um2)
     - Cells
     - Utilization
     - Insertion at SS (ps)
   * - S1
     - e25ef8b
     - +66.8 / 0
     - +6.5
     - 0
     - 6436
     - 43,470
     - 52.6%
     - 139 to 189
   * - S3
     - 45a9561
     - +58.6 / 0
     - +6.9
     - 0
     - 6437
     - 43,281
     - 52.6%
     - 149 to 199
   * - S5 (RTL after the four-state fixes)
     - bf707ca
     - +78.1 / 0
     - +8.0
     - 0
     - 6405
     - 43,042
     - 52.4%
     - 140 to 194
   * - S6
     - 069a822
     - +77.5 / 0
     - +8.0
     - 0
     - 6405
     - 43,036
     - 52.4%
     - 140 to 196

Cursor loops in S6: timestamp +120.8 ps, value +97.2 ps.

.. image:: pictures/r05_slice_routed.png

What decided the runs
---------------------

* The first detailed route left 171 violations, all at the east register
  file's M4 pin column. M5 covers over the macro pin columns during routing
  and a gap of whole M4 pitches between the stacked stream buffers took it to
  none (commit 99e4335).
* The first whole sign-off run failed IR on VSS (1.086% against the slice's
  1%) at the east register file. Dense M5 straps over both register files
  took it to 0.57% (commit 11cd194).
* The run on the fixed RTL (S5) failed ``electrical`` on twelve clock-gate
  SE pins of the compactor at 97 to 99 ps. Those nets carry ``test_mode``,
  which both sign-off modes hold constant, so no repair after placement saw
  them. S6 repairs with the flow's own mode as well (commit 069a822).

First whole sign-off run (S3, commit 45a9561)
---------------------------------------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       ...   clock_skew_ns 0.0176, clock_latency_ns 0.165
   PASS  ir           ...   ir_drop_pct 0.570
   PASS  drc          ...   drc_violations 0
   PASS  coverage     lines 99.7%, branches 99.3%
   PASS  mutants      90% of all, 90% of control
   OPEN  bench        FIGURE line format of the ring reset run (fixed in 4bf247c)
   OPEN  record       runs/signoff.csv not written yet

Setup slack +85.4 ps at SS, hold slack +6.7 ps at FF, power 39.1 mW at TT
(32.2 mW of it in the macros, an estimate from their typical-only views).

Whole sign-off run of S6 (commit 069a822)
-----------------------------------------

.. code-block:: text

   PASS  every check but record; record open (no runs/signoff.csv row yet)
   setup +91.8 ps at SS, hold +7.1 ps at FF, clock skew 26.2 ps,
   latency 157 ps, clock slew 34.4 ps at TT, worst data slew 77.8 ps at SS
   IR 0.78%, DRC 0, LVS pass, equivalence and RTL proofs of 8803 registers
   coverage lines 99.7%, branches 99.4%; mutants 29 of 30, control 18 of 20

S6 passed sign-off's DRC on 45 of its 221 windows, but most of the top's
M4.W.3 markers (R06) lay inside the slices, on vias of the slice's own grid at
the memories' 96 nm M4 supply pins. S7 (commit fdf293a) takes one row of cuts
on each memory supply pin and trims the grid tool's M4 pad to the cut's
height; its timing is S6's (+77.5 ps, hold +8.0 ps, 43,035 cells). Its whole
run passed every check but ``record``, with the figures above within a few
picoseconds (setup +91.8 ps, hold +7.1 ps).

A second whole run of S7 with ``--record`` wrote the slice's figures to ``runs/signoff.csv`` and ended::

   SIGNOFF PASS tsf_slice: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
