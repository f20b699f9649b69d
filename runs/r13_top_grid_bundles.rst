R13 Top grid: M9 bundles under the bumps, and the whole sign-off runs
=====================================================================

The build folder started empty on a new machine and every layout was rebuilt
with eight threads a session: S7, the slice B0, T7 and the top B0 on T7 gave
the DEFs of R12 byte for byte. The slice's two whole runs passed again on
commit 574c0a4. The top's grid was then changed where its IR drop lies, at
the slices' centre lines, and the new top layout is T8 (commit 822ffc1).

.. image:: pictures/r13_top_t8.png

The picture is T8's finished DEF drawn by ``flow/scripts/picture.tcl`` at
1.25 um a pixel.

Where T7 dropped
----------------

Sign-off applies a slice's current at the middle of each of its M6 pin
straps, on the slice's centre line. In T7 the current then rose through the
M7 pair beside that line to the slices' M8 straps and ran along M8 to the M9
straps that carry bumps. Each rail's M9 was one 1.6 um strap every 25 um
with a bump on every other one, so slice 0's centre line (x = 196.99 um) lay
24 and 26 um from the nearest VDD bump columns, and M8 carried the whole
slice current that far sideways. The sign-off extraction gives M8 and M9
0.401 ohm a square, the same as M7.

We read the current files of the trials below at slice 1's worst point. On
trial 4 the largest VDD currents there were 5.2 mA on the M6 pin strap over the 0.47 um from the centre line
to the VDD M7 strap, 4.9 mA through that crossing's V6 array, 4.5 mA on M7
over 0.8 um to the nearest M8 strap, and 5.7 mA on M8 over 2.6 um toward
the M9 straps under the bump's pad.

Changes
-------

Each change was judged by ``signoff run signoff/tsf_top.toml --only ir``
with the slices' own 39.06 mW, the bumps written by ``make bumps``, and the
slice's A0 run of this session.

#. M9 bundles: each rail's M9 became three straps 4 um apart every 25 um,
   each bump feeding every strap under its pad.
#. Bumps over the slices: each rail's bundle moved to a 50 um pitch, the
   rails 25 um apart, with a bump over every bundle. Bundles centred at
   7.92 um plus multiples of 25 um put VDD's bumps 10.9 and 11.4 um from the
   two slice columns' centre lines and VSS's 13.6 and 14.1 um. The centre
   lines lie 172.37 um apart, so on a 50 um grid one rail stays at least
   13.8 um from one of them. The west VDD column's pad would overhang the die by 0.08 um, so
   that column has no bump.
#. V6 arrays: the cut pitch of the slices' M6 to M7 vias went from
   0.34 x 0.08 um to 0.08 x 0.08 um, which keeps the deck's 45 nm cut
   spacing and gives 21 cuts at each pin crossing instead of six.
#. Five straps 3.9 um apart, so that the 16 um pad covers the whole bundle
   and reaches 1.8 um nearer the slices.
#. Slices' M8 realigned: straps every 10.8 um, 1.6 um beyond each pin pair,
   so that no M7 run is longer than 1.6 um (up to 6.2 um at 12.5 um).
#. Slices' M8 1.95 um wide instead of 1.6 um.

.. list-table:: Worst static drop at the slices, top IR runs with the bump sources
   :header-rows: 1

   * - Trial
     - Changes
     - VDD
     - VSS
     - Placement
   * - T7 (R12)
     - none
     - 29.2 mV (4.17%), slice 0
     - 27.5 mV (3.93%), slice 3
     - T7's
   * - 1
     - 1
     - 24.7 mV (3.53%), slice 0
     - 24.1 mV (3.45%), slice 3
     - T7's
   * - 2
     - 2
     - 20.8 mV (2.98%), slice 1
     - 21.7 mV (3.10%), slice 2
     - T7's
   * - 3
     - 2, 3
     - 17.4 mV (2.49%), slice 1
     - 18.5 mV (2.65%), slice 2
     - T7's
   * - 4
     - 2, 3, 5, spliced onto trial 3's routed DEF
     - 15.4 mV (2.20%), slice 1
     - 16.5 mV (2.36%), slice 2
     - not routed
   * - 5
     - 2, 3, 4, 6
     - 16.1 mV (2.31%), slice 1
     - 17.1 mV (2.45%), slice 2
     - moved
   * - T8
     - 2, 3, 4
     - 16.8 mV (2.39%), slice 1
     - 18.1 mV (2.58%), slice 2
     - T7's

.. code-block:: text

   T8, --only ir:
   OPEN  ir           0 of 2 items passed, 970 s
         fail drop/VDD: 2.393 % (at most 2), 16.8 mV at g_slice[1].u_slice (369.36, 220.992)
         fail drop/VSS: 2.5789 % (at most 2), 18.1 mV at g_slice[2].u_slice (369.36, 64.8)
         note: static, with ideal supplies: VDD at the 810 points of power.sources; VSS at the 825 points of power.sources

On T8 the top's own cells drop at most 15.0 mV on VDD, in the north-west
corner that the missing west bump column leaves further from a bump, and
11.7 mV on VSS at the descriptor queue's memory. On T7 the top's own worst
was 28.5 mV on VDD at that memory.

Why T8 stops short of changes 5 and 6
-------------------------------------

Changes 1 to 4 touch only M9 and the V6 and V8 cuts, and the top's placement, tree
and routing stay exactly T7's (the same placed components, skew 118.3 ps at
SS with the slices' trees against T7's 118.1 ps). Any change of M7 or M8 over
the slices moved the top's global placement. We did not find why; the
timing-driven placement estimates wires on M2 to M7, and the slices' V7 via
pads change with the M8 straps. The moved placements did worse elsewhere:

* With change 5 (and again with change 5 and a second M7 pair at the centre
  line, VSS at 0.47 um and VDD at 1.41 um), the second global route after
  the repairs left one gcell under slice 0 (x = 230 um, y = 152 um) one
  track over its adjusted capacity. Doubling the router's rounds on the
  second did not clear it, and the flow stops there, so neither was routed. Trial 4's
  figure comes from its grid spliced into trial 3's routed DEF, for IR alone.
* With change 6 the layout routed clean, but the clock skew with the slices'
  trees rose from 117.9 to 136.2 ps at SS, further over the 100 ps target.

T8 is kept, and the IR item stays open at 2.39% and 2.58%
(``signoff/pending``).

Timing and the ECO on T8
------------------------

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - T7
     - T8
   * - Setup at SS, hold at FF
     - +88.2 ps, +11.9 ps
     - +88.0 ps, +11.9 ps
   * - Skew with the slices' trees, SS and FF
     - 118.1 ps, 70.4 ps
     - 118.3 ps, 70.6 ps
   * - Nets between 65 and 90 ps, hold ends under 10 ps
     - 62, 0
     - 61, 0
   * - B0 ECO: setup at SS, hold at FF
     - +88.0 ps, +6.8 ps
     - +87.8 ps, +7.1 ps
   * - B0 ECO, cells added, resized, moved (``make check-eco-size``)
     - 102, 91, 25: 218 of 1,392
     - 106, 89, 23: 218 of 1,392 (first ECO); 98, 89, 23: 210 of 1,392
       (with the wide scan outputs, commit 293c289)

Whole sign-off runs
-------------------

Each run is ``signoff run signoff/NAME.toml -j 8 --record`` in a clean
checkout of the commit named, reading the build folder of this session. The
figures went into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Commit, layout
     - Verdict
     - Not passed
   * - ``tsf_slice``
     - 574c0a4, S7
     - SIGNOFF PASS, 29 passed
     - \-
   * - ``tsf_slice_b0``
     - 574c0a4, slice B0
     - SIGNOFF PASS, 29 passed
     - \-
   * - ``tsf_top``
     - 822ffc1, T8
     - SIGNOFF OPEN, 28 passed
     - ir and faults, both pending
   * - ``tsf_top_b0``, first
     - 822ffc1, top B0 on T8
     - SIGNOFF FAIL, 28 passed
     - electrical (failed), ir (pending)
   * - ``tsf_top_b0``
     - 293c289, top B0 on T8 with wide scan outputs
     - SIGNOFF FAIL, 28 passed
     - electrical (failed), ir (pending)

.. code-block:: text

   tsf_top on T8:
   PASS  drc          3 of 3 items passed, 1659 s
   PASS  lvs          7 of 7 items passed, 993 s
   PASS  slack        36 of 36 items passed, 1790 s
   PASS  electrical   13 of 13 items passed, 1790 s
   OPEN  ir           0 of 2 items passed, 2414 s
   OPEN  faults       4 of 5 items passed, 160 s
           fail gate_closes_at_reset_release: no item of bench:run/test=reset_core went from pass to fail
   SIGNOFF OPEN tsf_top (not signed off): 28 passed; open: ir, faults; not applicable: frozen, antenna, rebuilt, record

   tsf_top_b0, first run:
   FAIL  electrical   7 of 13 items passed, 2344 s
           fail slew/func/SS: 3 pins over; worst scan_out[2] 0.07918 ns (at most 0.065), scan_out[4] 0.07076 ns (at most 0.065)

   tsf_top_b0, on 293c289:
   FAIL  electrical   11 of 13 items passed, 1818 s
           fail slew/func/SS: 1 pins over; worst load_slew27031/A 0.06502 ns (at most 0.065)
   PASS  drc          3 of 3 items passed, 1690 s
   PASS  slack        36 of 36 items passed, 1819 s
   SIGNOFF FAIL tsf_top_b0 (not signed off): 28 passed; failed: electrical; open: ir; not applicable: antenna, rebuilt, faults, record

The first B0 run failed on the top's scan outputs. Their pins lie on the
south edge under slice 3, and their drivers in the spine, so each net runs
127 um on M7 over the slice, where no buffer can stand. The ECO's own
extraction read scan_out[4] at 68.3 ps before and within the limit after its
repair, and the others below it, where sign-off read 79.2 ps on scan_out[2],
70.8 ps on scan_out[4] and 67.4 ps on scan_out[1]. In A0, with its 90 ps
limit, scan_out[4] was the worst pin at 89.6 ps. The ECO now routes these
five nets anew on M7 at 0.16 um, the layer's next allowed width, for a fifth
of the wire's resistance (commit 293c289). The slice's B0 layout is
unchanged by it. In the second B0 run the scan outputs pass, and one
other pin fails: the input of an ECO buffer, load_slew27031/A, at 65.02 ps
at SS against 65 ps. There was no time for another ECO and whole run in this
session, so it is listed in ``signoff/pending`` after the run.

Own checks
----------

``make own-checks REVISION=A0`` ran on S7 and T8 with four threads a tool
session, and passed. ``make own-checks REVISION=B0`` on the first top B0
failed in its flat timing, whose flip-flop skew at SS is 100.47 ps against
100 ps, and the rest of its report checks were run with ``make -k``; they
passed. On the final top B0, with the wide scan outputs, the same checks were
run again with ``make -k``: scan shift and four-state pass, the flip-flop
skew at SS is 101.68 ps and fails, and every other report check passes. The
figures are in the README's table, and the skew
is in ``signoff/pending``.

Hand-off
--------

``make handoff REVISION=A0`` and ``make handoff REVISION=B0`` ran after the
whole runs and wrote 13 files for each level and revision under
``build/handoff/``, each plain SDC passing its read-back check.

Not run or not checked
----------------------

* ``make signoff`` was not run as one command. Its steps were run one by one:
  the layouts from an empty build folder, each configuration's whole run and
  each revision's own checks.
* The slice configurations were not run again with ``--release``, and the
  top's were not, since the top has open items.

* The grid generator drops an M9 strap that lies within about 2.2 um of
  another, though the LEF asks 1.0 um. We found this by its output and did
  not trace the rule it applies.
* The grid generator puts a 0.1 um VDD strap on M9 over the channel between
  the slices, where the VSS bundle leaves no room (0.8 um on T7). The deck's
  width rules for M9 pass it; it carries little current.
* No trial changed the bump pitch or pad size, or the slices' own grid.
