Michigan-TSF hand-off views
===========================

Michigan-TSF goes to chip integration as a hardened top (``tsf_top``) that
places four copies of one hardened slice (``tsf_slice``). Two revisions are
delivered. A0 is the frozen layout with the base margins. B0 is the ECO on
the routed A0 databases of both levels, for 10 ps of hold uncertainty and a
65 ps transition limit, with logic, macros, pins, outline and clock tree
unchanged, the clock nets' wires included. Each revision and level gets the
same set of views, gathered by ``make handoff`` under
``build/handoff/REVISION/LEVEL/``. Release 1.1
(commit a11394a; layout T10 and its B0 ECO) delivers the views that
``make handoff`` gathered from its sign-off runs (R17). Release 1.2
(commit 3e81f58; layout T11 of the top, S7 of the slice, and the B0 ECO of
both) delivers the views that ``make handoff`` gathered from its release
runs (R19), 13 files a level and revision. Release 1.3 (commit 3a9e71c;
layout S10 of the slice, T15 of the top, and the B0 ECO of both) delivers
the views that ``make handoff`` gathered from its release runs (R23), 13
files a level and revision. Release 1.4 (commit 089d830; layout S11 of the
slice, T16 of the top, and the B0 ECO of both, on the mended RTL) delivers
the views that ``make handoff`` gathered from its release runs (R24), 13
files a level and revision.

Views
-----

Every view of a level comes from its routed database, and the top's views
are written from a top that reads the slice views of the same revision.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - File
     - How it is made
   * - Layout
     - ``LEVEL.gds``
     - The finished layout stage merges the routed DEF with the kit's cell
       layouts. The top's GDS contains the slice's.
   * - Abstract
     - ``LEVEL.lef``
     - Written from the routed database in the SS session of the timing
       views. Every layer that the level uses is blocked over its outline,
       so the top crosses a slice on M7 alone.
   * - Timing
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - One place-and-route session per corner on the routed database, with
       the views mode of the constraints (function, without driving cells),
       propagated clocks and the flow's own extraction. The slice's are
       written by the layout flow after its finish stage, the top's by
       ``make handoff``.
   * - Netlist
     - ``LEVEL.v``
     - The sign-off run's netlist of the routed layout, with fill and tap
       cells left out. Scan chains are stitched in it.
   * - Parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - The sign-off run's extraction of the routed layout, one file per
       corner. ASAP7 has a single RC set, so the three files are equal.
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - One per mode, in the plain form described below.
   * - Record
     - ``sources.txt``, ``SHA256SUMS``
     - The file that each view was copied from, the sign-off run's verdict,
       and a checksum of every view.

The modes are those of the integration notes (Michigan-TSF integration
notes, section Test). ``func`` holds ``scan_en`` and ``test_mode`` at 0 with
``clk`` at 1.111 ns. ``shift`` holds both at 1 with both clocks at 10 ns.

Constraints in plain form
-------------------------

The committed constraints set each port budget against the mean clock
arrival at the level's registers. They take that arrival from a helper of the
sign-off installation, which picks the register nearest the mean once the
clock tree is built. The hand-off file must read the same at integration
without that helper, so we write it with the arrival resolved:

#. The mode's committed constraints are read on the routed database in the
   place-and-route tool, as sign-off reads them: tree built, clocks
   propagated, and the sign-off run's parasitics at SS, TT and FF read before
   and again after the constraints.
#. ``write_sdc`` writes them back. Every port budget then names its reference
   register's clock pin (``-reference_pin``), and every other value is a
   number. The driving cell is written without the ``-library`` option, as in
   the committed file, so that a session at any corner finds it.
#. A second session reads the written file alone on the same database. It
   must contain no ``source`` or other file read, no path of this machine and
   no object query other than ports, leaf pins, clocks and library cells, and
   every pin it names must belong to a leaf instance. The clocks, the arrival
   at every input and the required time at every output at each corner, and
   the constant on every port must equal those of the first session.

Because the three corners are read together, one reference register serves
every corner. Sign-off reads one corner per session and may pick a different
register at each, so the hand-off budgets can differ from sign-off's by the
spread of one register's arrival about the mean. We have not measured that
difference.

Note that the written file has no comments. The reason for each exception
is given in the committed constraints. Times are in ps, the unit of the kit's
Liberty files, and the file sets no units of its own.

``make test-handoff-sdc`` runs the check of step 3 on three spoiled copies of
the slice's ``func`` file, each of which must fail on its own fault: one that
still sources the helper, one with a port budget 10 ps larger, and one
without the case analysis on ``scan_en``.

Making the hand-off
-------------------

``make signoff`` rebuilds both levels of A0 to GDS and then the B0 ECO, runs
the sign-off command on the four configurations (two side by side with
``SIGNOFF_JOBS=2``, each top after its slice), runs the project's own checks
on the routed databases of each revision after that revision's runs, and
ends with one line per configuration and per revision. It fails unless every
configuration gives SIGNOFF PASS and both revisions' own checks pass.

``make handoff`` gathers both revisions and ``make handoff REVISION=A0`` one.
The parasitics and the netlist are the sign-off run's own, so before it takes
them the hand-off checks the run's record: every built file and constraint
that the run read must be unchanged, and the run must have read the level's
DEF and GDS (for the top also the slice's GDS and views). The record is
taken again after the copy. A level whose layout changed after its sign-off
run, or while it was gathered, is not handed off until it has a new run.

Results for the hand-off note
-----------------------------

The figures below are release 1.4's, slice S11 and top T16 with the B0 ECO
of both, from R24's ``make signoff`` with ``--record``.

Sign-off's setup report at SS lists the five worst paths of each path group.
In the slice's ``clk`` group all five run from lane 0's timestamp decoder's
``stage2_prefix[0]`` to its ``delta`` register, the worst at +40.4 ps (A0)
and +40.5 ps (B0) and the fifth at +59.2 ps in both. No cursor-to-cursor path
is among them, so both cursor loops have at least +59.2 ps at sign-off. The
layout flow's own figures, from its extraction of the same routed database,
are given beside them. Both loops are inside the slice, so the top's layout
does not change them.

.. list-table:: Cursor loop slack at SS with extracted parasitics
   :header-rows: 1

   * - Path
     - A0, sign-off
     - B0, sign-off
     - A0, flow
     - B0, flow
   * - Timestamp decoder cursor loop
     - at least +59.2 ps
     - at least +59.2 ps
     - +110.7 ps
     - +110.7 ps
   * - Value decoder cursor loop
     - at least +59.2 ps
     - at least +59.2 ps
     - +108.8 ps
     - +108.8 ps

The ECO's size is counted by ``make check-eco-size`` from the routed A0 and
B0 DEFs. Taps, fill and decap cells are not counted, and a moved cell is one
whose origin changed.

.. list-table:: Cells that the B0 ECO changed, against 3% of each level's standard cells
   :header-rows: 1

   * - Level
     - Added
     - Resized
     - Moved
     - Total
     - 3% cap
   * - ``tsf_slice``
     - 517
     - 364
     - 0
     - 881
     - 1,266 (of 42,206)
   * - ``tsf_top``
     - 181
     - 151
     - 16
     - 348
     - 1,311 (of 43,722)

The B0 clock tree is A0's: the ECO neither resizes nor moves a cell of the
tree or a register, clock gate or memory that it clocks, mends their slow
nets with buffers, and lets the router work around the clock nets' wires
without laying them again. ``make check-clock-wires`` compares every clock
net's wire segments and routing rule between the A0 and B0 finished DEFs,
and it runs among B0's own checks in ``make signoff``. In R24 all 548 clock
nets of the slice and all 702 of the top keep A0's wires.

Not run or estimated
--------------------

* The memories' Liberty views are typical only and serve every corner. The
  constraints derate their delays by 10%, so every timing figure through a
  memory, in the SDC, the timing views and sign-off, is an estimate.
* The memories' power (4 mW per 64x256 and 256x64 memory, 3 mW per 128x64
  register file) is an estimate, and so is every power and IR figure that
  uses it.
* The kit has no layout for the memories. They stay black boxes of their LEF
  size in the GDS, so DRC and LVS at integration see their pins and outline
  only.
* Up to release 1.2 the timing views used the router's own extraction,
  which read the top's long clock nets lighter than sign-off's (R19, R20).
  Since release 1.3 the views are written on the parasitics of the
  extractor that sign-off runs (``extract_routed``), whose SPEF of the same
  database equals sign-off's line for line (R20); the views themselves were
  not compared with the SPEF arc by arc.
* The read-back check compares clocks, port arrival and required times and
  port constants. Exceptions, derates, loads and limits are written by the
  same command but are not compared one by one.
* Both top configurations of release 1.2 are signed off on layout T11 in
  R19's ``make signoff`` with ``--record`` on commit 3e81f58, from an empty
  build folder, and passed ``--release`` in a second call on the same
  build folder. ``make handoff`` then gathered both revisions' views from
  the release runs in the same worktree: 13 files a level, each sign-off
  run's record matching the files that it read, and every plain SDC file
  passing its read-back check. The views of T10 (R16, R17) are release
  1.1's, and those of R14 (T8) are replaced. The IR figures assume the bump
  positions of the integration notes.
* Both configurations of each level of release 1.3 are signed off on
  layouts S10 and T15 in R23's ``make signoff`` with ``--record`` on commit
  8c7849c, from an empty build folder, and passed ``--release`` in a second
  call on commit 3a9e71c in the same build folder. ``make handoff`` then
  gathered both revisions' views from the release runs in the same
  worktree: 13 files a level, each sign-off run's record matching the files
  that it read, and every plain SDC file passing its read-back check. In
  release 1.3's twelve views the first rising clock-to-output value falls
  from SS to TT to FF (the slice's 150.0, 104.1 and 78.9 ps in both
  revisions; the top's 540.7, 403.5 and 329.4 ps in A0, R23).
* Both configurations of each level of release 1.4 are signed off on
  layouts S11 and T16 in R24's ``make signoff`` with ``--record`` on commit
  0b8dba9, from an empty build folder, and passed ``--release`` in a second
  call on commit 089d830 in the same build folder. ``make handoff`` then
  gathered both revisions' views from the release runs in the same
  worktree: 13 files a level, each sign-off run's record matching the files
  that it read, and every plain SDC file passing its read-back check. In
  release 1.4's twelve views the first rising clock-to-output value falls
  from SS to TT to FF (the slice's 147.7, 102.5 and 77.6 ps in both
  revisions; the top's 607.0, 451.4 and 366.3 ps in A0 and 612.3, 455.9
  and 370.4 ps in B0, R24).
* Each timing view is written in a session with one corner loaded. In all
  twelve views the first rising clock-to-output value falls from SS to TT to
  FF (the slice's 154.2, 106.8 and 80.6 ps; the top's 557.6, 411.6 and 332.0
  ps in A0, R17), so no fast view carries the slow corner's delays. The
  values were read, not every arc.
