R20 The flow's parasitics against sign-off's: measured, traced and replaced
============================================================================

Release 1.2 (commit 3e81f58, R19) passed the top B0's hold at FF by 0.06 ps,
and a probe of R19 read its worst path at +6.44 ps with the flow's own
extraction and at +0.05 ps on sign-off's parasitics of the same database.
This run measures the gap over whole designs, finds its causes and replaces
what the routed stages and the ECO read. The layouts that the fix gives are
recorded in R21.

How it was measured
-------------------

``make correlate`` (``scripts/correlate.mk``) times one routed database at
one corner in two readings and compares them with
``scripts/correlate_parasitics.py``:

* the reading under test, in the router's timer: what the routed stages and
  the ECO read;
* sign-off's reading: OpenROAD's own timer (``openroad``, the timer that
  sign-off runs) on sign-off's SPEF of the same DEF, from sign-off's run
  folder, one corner a session, with the constraints read after the SPEF.

Each reading gives the clock arrival at every register clock pin (late at
SS, early at FF), setup and hold slack at every timed end, and the largest
slew on every net, in the func mode. The table gives, for each level and
corner, the largest and the mean difference (reading minus sign-off) over
every register, over the 200 ends that sign-off reads worst for hold and for
setup, and over the 200 nets that it reads slowest, nets that the mode holds
constant left out (one timer gives those a transition, the other none). The
script fails the run if a clock arrival differs by more than 2 ps or one of
the 200 hold ends by more than 1 ps (the targets); it was seen to fail, on
the R19 databases, at -3.30 ps (below).

The "before" readings are R19's databases (slice S7, top T11 and their B0)
in R19's build folder of commit 3e81f58, with the scripts of this run. Not
measured: the TT corner, the shift mode (the func mode only), and the
causes of the setup differences on output ports and on the decoders'
``stage2_end`` registers (below), which no target names.

Before: what the routed stages and the ECO read up to release 1.2
-------------------------------------------------------------------

The routed stages and the ECO read the router's own extraction (``router``
below). The tree stage and the global-route stage read the router's
estimate on global routes; ``estimate, wire values`` is that estimate as the
flow set it up to release 1.2 (measured first in this run, with the router's
timer on sign-off's SPEF as the sign-off side), ``estimate, rules`` the same
estimate with the kit's extraction rules, as the flow sets it since (both on
the global-route stage's database, against the finished database's sign-off
reading).

.. list-table:: Largest (mean) difference from sign-off, ps, R19's A0 databases
   :header-rows: 1

   * - Reading
     - Slice SS clock
     - Slice FF clock
     - Slice FF hold
     - Top SS clock
     - Top FF clock
     - Top FF hold
   * - router
     - +1.83 (+0.69)
     - -0.89 (+0.08)
     - +1.86 (+0.63)
     - **-18.16 (-9.80)**
     - **-15.59 (-7.92)**
     - **+6.64 (+1.72)**
   * - estimate, wire values
     - +17.36 (+11.42)
     - +10.88 (+6.22)
     - not kept
     - **+58.71 (+40.07)**
     - **+37.90 (+23.71)**
     - not kept
   * - estimate, rules
     - +4.09 (+0.45)
     - +2.66 (+0.15)
     - -5.51 (+0.07)
     - -22.79 (-10.11)
     - -17.21 (-7.27)
     - +12.02 (+2.26)

The router read the top's clock up to 18 ps early and its hold up to 6.6 ps
better than sign-off; its hold at the slice was within 1.9 ps. The top's
worst clock difference is at the scan lockup latch beside slice 0, at the end
of the longest branch.

Causes, item by item
--------------------

* **Rules and corner.** Both extract with the kit's ``rcx_patterns.rules``,
  of one model (index 0). Not a cause.
* **Via resistance.** Sign-off gives each cut layer the kit's resistance
  (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3), which
  the LEF leaves out. The router's SPEF of S7 also carries 17.2 ohm at each
  V1 end; over the 17,747 two-pin nets of S7 the two resistances differ by a
  median of 2.2 ohm, and total resistance by 2%. Not a cause.
* **Wire widths of the clock nets.** Both read the routed shapes of the same
  DEF; the top's clock nets' resistance agrees within 2%. Not a cause.
* **Coupling and capacitance.** The two extractors split capacitance
  differently. On S7 the router gave 40.1 pF to ground and 17.2 pF of
  coupling, sign-off 24.5 pF and 28.4 pF, 8% more in all for the router; both
  timers count a coupling as ground. On the top's clock nets that run over
  the slices it is the other way: ``clknet_4_2_0_clk`` has 14.0 fF in the
  router (8.1 fF coupling) and 15.1 fF at sign-off (9.8 fF coupling).
* **Segments.** The router cuts wires into pieces of 50 ohm or less; sign-off
  keeps whole segments (up to 688 ohm on ``clknet_5_3__f_clk``), and the
  timer lumps each segment's capacitance at its ends, which reads a long net
  slower. One stage of the top's tree (``clkbuf_4_2_0_clk`` to
  ``clkbuf_5_3__f_clk``) takes 8.55 ps of wire in the router and 10.88 ps at
  sign-off; over some fifteen stages that is the top's 15 to 18 ps.
* **The router's options.** None of the router's own extraction options
  tried closed the top's clock gap (``tools/README.rst`` lists them). The
  best, pieces of up to 100 kohm, gave -14.90 ps at SS; the others gave
  -15.75 to -18.11 ps, or left the SPEF's totals as they were.
* **The layer values that the earlier stages estimate with.** The router's
  estimates ignore ``set_wire_rc -clock`` (three values gave the same
  reading) and, without a rules file, take capacitance worked out from the
  LEF's layers: the top's clock read 40 ps late on average. For comparison,
  sign-off's extraction of T11's clock nets (28.8 mm of wire) gives 0.145
  fF/um and 38.7 ohm/um with the vias, where ``set_wire_rc -clock -layer M5``
  says 0.172 fF/um and 19.3 ohm/um.
* **When the constraints are read.** The port budgets count from the
  register nearest the mean clock arrival (``at_mean_arrival``), on the
  parasitics at hand when the SDC is read and over every corner of the
  session. The stages read the SDC before any parasitics and with both
  corners; sign-off reads it after the SPEF, at one corner. On a trial slice
  B0 the ECO read an input's hold in the shift mode at +2.6 ps where sign-off
  read +0.21 ps (reference 96.27 ps against 94.64 ps).
* **Modes in one session.** In a session of several modes the router takes
  the test controls' nets as constant in all of them, where sign-off gives
  them their transition: on a trial slice B0, twelve clock gates' SE pins
  read 23.96 ps in the router and 66.14 ps at sign-off, over B0's 65 ps.

The fix
-------

* The routed stages, the finished stage, the slice's views and the ECO read
  the parasitics of OpenROAD's own extractor (``extract_routed`` in
  ``flow/scripts/load.tcl``, which runs ``flow/scripts/extract.tcl`` in
  ``openroad``): the kit's rules, and each cut layer's resistance from the
  platform's own wire values (``setRC.tcl``). On T11 and S7 it wrote a SPEF
  equal to sign-off's line for line (the slice's differs in its hierarchy
  divider alone), in 33 s at the top and 18 s at the slice. The router's
  repair round on its own extraction is replaced by the plain round of
  ``load.tcl``, on these parasitics, with the hold repair held to the ends
  under the margin at both levels (``tools/README.rst``).
* The router's estimates take the kit's rules file (``estimate_from_rules``,
  a hook): the slice's clock on a global route reads within 4.1 ps of
  sign-off, the top's 22.8 ps early at worst (10.1 ps on average) instead of
  58.7 ps late.
* Each routed stage and the ECO end with two closing sessions
  (``flow/scripts/close.tcl``): slew at SS in the flow's own mode alone, and
  hold at FF alone in sign-off's modes, each extracting first and reading the
  constraints after, as sign-off does.
* ``repair_design`` runs in every mode that a session has read.

After: the same readings, with the flow's SPEF
----------------------------------------------

On R19's databases the flow's reading (its SPEF in the router's timer, the
constraints read after it) against sign-off's:

.. list-table:: Largest (mean) difference from sign-off, ps, R19's databases
   :header-rows: 1

   * - Database
     - SS clock
     - FF clock
     - FF hold
     - SS slew
   * - slice A0 (S7)
     - -0.70 (-0.03)
     - -0.58 (-0.02)
     - -0.06 (-0.00)
     - +0.29 (+0.02)
   * - slice B0
     - -0.70 (-0.03)
     - -0.58 (-0.02)
     - -0.06 (-0.00)
     - -0.19 (+0.01)
   * - top A0 (T11)
     - -0.15 (-0.05)
     - +0.07 (+0.01)
     - **-3.30** (-0.01)
     - +0.33 (-0.02)
   * - top B0
     - -0.14 (-0.05)
     - +0.06 (+0.01)
     - **-3.30** (-0.04)
     - +0.49 (-0.04)

On R19's top one of the 200 worst hold ends stayed outside 1 ps, on the
safe side: ``u_merger.out_slots[10]`` (A0) and ``out_slots[8]`` (B0), reached
from the input ``m_axis_tready``. The parasitics are the same in both
readings; the timers differ by 3.2 ps in one cell's delay on that path
(``_28419_``, an ``AO332x1``: 14.48 ps in the router, 17.64 ps at sign-off),
and by about 1 ps in the port's own driving cell. All other ends are within
0.2 ps.

On the layouts that the fixed flow built (slice S8, top T12 and their B0,
R21), read the same way against sign-off's SPEF of runs with ``--only
slack,electrical`` on the same DEFs, in the build folder of commit 514bee3
(``make correlate CORRELATE_SIGNOFF=<their run folders>``); R21's record run
rebuilt the same DEFs:

.. list-table:: Largest (mean) difference from sign-off, ps, S8 and T12
   :header-rows: 1

   * - Database
     - SS clock
     - FF clock
     - SS hold
     - FF hold
     - SS slew
   * - slice A0 (S8)
     - -0.66 (-0.04)
     - -0.55 (+0.01)
     - +0.19 (+0.03)
     - +0.11 (+0.00)
     - -0.22 (+0.01)
   * - slice B0
     - -0.66 (-0.04)
     - -0.55 (+0.01)
     - +0.19 (+0.03)
     - +0.10 (-0.00)
     - +0.33 (+0.01)
   * - top A0 (T12)
     - -0.43 (-0.03)
     - -0.32 (-0.02)
     - -0.15 (-0.02)
     - -0.13 (+0.01)
     - +0.56 (-0.02)
   * - top B0
     - -0.43 (-0.02)
     - -0.32 (-0.03)
     - -0.16 (-0.03)
     - -0.09 (+0.00)
     - +0.56 (-0.04)

``correlation: PASS (clock within 2 ps, hold within 1 ps)``: every
register's clock arrival within 0.66 ps and every one of the 200 worst hold
ends within 0.19 ps, at both levels, both corners and both revisions. The
ends from ``m_axis_tready`` are not among T12's 200 worst through that cell,
so the 3.3 ps of the timers seen on T11 does not show there.

On T12 the router's own extraction still reads the top's clock 19.83 ps
early at SS (12.07 ps on average) and its hold 10.75 ps better at FF, and
the estimate on a global route, with the rules, reads the clock 27.41 ps
early at SS (14.70 ps on average): the tree is still balanced on an
estimate that reads the top's long clock wires light. At the slice the
estimate is within 4.26 ps. No stage's target names the estimate, and it
is listed as a weakness in the README.

Setup differs more, which no target names: up to 41 ps at the top's output
port ``scan_out[0]`` and 17 ps at the slice decoders' ``stage2_end[12]``, the
router's timer reading them worse; their causes were not traced.

The tables are ``build/correlation/table.md`` and ``others.md`` of
``make correlate BUILD_DIR=<R19's build folder>``; the estimate with wire
values was read before the rules were set, with the same script.
