R19 Release 1.2: one make signoff on layout T11, then the release bars
======================================================================

R18 signed off top layout T11 and its B0 ECO, but from two calls of make,
and ran the release bars on no configuration. This run makes the whole
``make signoff`` from an empty build folder on one commit, then the
release call on the same commit and build folder, and reads the top B0's
worst hold paths, which R18 left unread. No design, constraint or flow file
changed: the layouts are R18's, bit for bit.

.. image:: pictures/r19_top_t11_b0.png

The picture is the top B0's finished DEF (T11's ECO, md5 782d321a) drawn by
``flow/scripts/picture.tcl`` at 1.25 um a pixel with the B0 slice's
abstract. It looks the same as T11's A0 (R18): the ECO adds and resizes
cells in place.

The record call
---------------

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2 SIGNOFF_THREADS=7
THREADS=8`` ran in a clean worktree of commit 3e81f58, with ``build/``
linked to an empty folder, from 20:46:52 to 22:25:11 (1 h 38 min, in one
call; largest resident set of one process 21.6 GB, machine memory at most
43.9 GB of 47 GB while the two top runs went side by side). It built all
four layouts to R18's digests (slice b933017e, slice B0 7f707171, top
551fc0f6, top B0 782d321a) and ended:

.. code-block:: text

   tsf_slice      SIGNOFF PASS tsf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   tsf_top        SIGNOFF PASS tsf_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   tsf_slice_b0   SIGNOFF PASS tsf_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   tsf_top_b0     SIGNOFF PASS tsf_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   own-checks-A0  PASS: check-scan-shift check-four-state check-gate-hold check-reports
   own-checks-B0  PASS: check-scan-shift check-four-state check-gate-hold check-reports

The record runs rewrote ``runs/signoff.csv`` with the very figures that
commit 3e81f58 holds (``git diff`` was empty after the call): the rows that
R18 committed are this call's too. So the release call could run on the
same commit, with nothing to commit between the two.

The main figures, each the same as in R18:

.. list-table:: Sign-off figures of the record call (commit 3e81f58)
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Cell area
     - Power
   * - ``tsf_slice``
     - +91.8 ps
     - +7.1 ps
     - 6,343.2 um2
     - 39.06 mW
   * - ``tsf_top``
     - +110.1 ps
     - +5.2 ps
     - 6,909.5 um2
     - 179.11 mW
   * - ``tsf_slice_b0``
     - +90.2 ps
     - +2.1 ps
     - 6,399.9 um2
     - 39.09 mW
   * - ``tsf_top_b0``
     - +109.9 ps
     - +0.06 ps
     - 6,973.8 um2
     - 179.28 mW

Slack is the worst of the func and shift modes; hold uncertainty is 5 ps in
A0 and 10 ps in B0.

The release call
----------------

Then one ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2
SIGNOFF_THREADS=7 THREADS=8`` ran in the same worktree and build folder,
from 22:30:36 to 23:55:21 (1 h 25 min; make found every layout up to date
by content and rebuilt none; machine memory at most 42.2 GB). With
``--release`` nothing may be open, and the ``record`` check compares every
figure with ``runs/signoff.csv`` (within 2%, or the step that the command
gives). It ended:

.. code-block:: text

   tsf_slice      SIGNOFF PASS tsf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   tsf_top        SIGNOFF PASS tsf_top: 31 passed; not applicable: frozen, antenna, rebuilt
   tsf_slice_b0   SIGNOFF PASS tsf_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   tsf_top_b0     SIGNOFF PASS tsf_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   own-checks-A0  PASS: check-scan-shift check-four-state check-gate-hold check-reports
   own-checks-B0  PASS: check-scan-shift check-four-state check-gate-hold check-reports

Excerpts of the top B0's release report (``build/signoff/tsf_top_b0/report.json``):

.. code-block:: text

   slack       setup/func/SS  0.10987 ns (at least 0), g_slice[0].u_slice/scan_out[1] to scan_lockup_1_g_slice[1].u_slice/D
   slack       hold/func/FF   5.8e-05 ns (at least 0), u_dispatcher.stage1_hdr[2]$_DFF_P_/QN to u_spine.column_hdr[37]$_DFF_P_/SI
   slack       output_hold/func/FF 0.040957 ns (at least 0), u_merger.out_beat[293]$_DFF_P_/QN to m_axis_tdata[293]
   electrical  slew/func/SS   0 pins over; worst rebuffer20375/A 0.06121 ns (at most 0.065)
   ir          drop/VDD       1.735 % (at most 2), 12.1 mV at u_query_table.u_sram.u_macro (18.785, 259.632)
   ir          drop/VSS       1.6581 % (at most 2), 11.6 mV at u_desc_queue.u_sram.u_macro (555.4, 261.744)
   record      hold_slack_ns  5.8e-05, recorded as 5.8e-05 (within 0.0222)
   record      power_mw       179.28, recorded as 179.28 (within 3.59)
   goals       sustained_pct  99.763 (at least 95)

Release 1.2 is therefore commit 3e81f58: the record and release calls both
ran on it, and the commits after it change only ``runs/``, ``doc/`` and the
README.

The top B0's hold at FF, read
-----------------------------

R18 left the top B0's hold path unread. The five worst hold ends of the
release run at FF (func and shift give the same list):

.. list-table::
   :header-rows: 1

   * - Slack
     - Launch
     - Capture
   * - +0.06 ps
     - ``u_dispatcher.stage1_hdr[2]`` (QN)
     - ``u_spine.column_hdr[37]`` (SI)
   * - +0.5 ps
     - ``u_dispatcher.stage2_hdr[26]``
     - ``u_spine.column_hdr[62]`` (D)
   * - +0.7 ps
     - ``u_dispatcher.stage1_hdr[15]``
     - ``u_desc_queue.capture_word[5]`` (SI)
   * - +1.1 ps
     - ``u_dispatcher.held_data[77]``
     - ``u_dispatcher.stage1_data[76]`` (SI)
   * - +1.6 ps
     - ``u_dispatcher.held_data[27]``
     - ``u_dispatcher.stage1_data[52]`` (SI)

All are short paths inside the top, four of them scan wires from one flop's
QN straight to the next flop's SI, from the dispatcher's gated branches into
later branches (the spine's column gates, the descriptor queue's capture
gate). In the worst, the launch clock reaches the flop at 242.9 ps and the
capture clock at 274.6 ps, 31.7 ps later, of which 8.6 ps come back as
clock reconvergence pessimism; the data takes 37.9 ps, and 10 ps of
uncertainty and 4.8 ps of hold time use the rest.

Why the ECO, repairing to 7 ps of margin, left these ends at +0.06 ps: a
read-only session of the router on the top B0's database at FF alone, with
the B0 constraints, read this path at +6.44 ps with the flow's own
extraction, and at +0.05 ps once sign-off's FF parasitics of the same
database were read in its place. The data path is the same within 0.4 ps;
the clock paths are not. With sign-off's extraction each clock buffer
stage on a long routed net is 0.5 to 3 ps slower: the launch clock arrives
7.7 ps later and the capture clock 13.7 ps later, since the capture runs
through more long nets of the spine. The flow's extraction thus reads the
top's clock wires light, and a hold path between branches of unequal wire
length can read some picoseconds better in the flow than at sign-off: this
one by 6.4 ps. The
flow's worst hold end at FF alone is +5.75 ps (``u_spine.column_hdr[28]/D``),
as the ECO's own two-corner session gave it (+5.8 ps), so the gap does not
come from loading two corners in one session.

So the top B0's hold passes on a margin set to that gap, by chance of the
worst end. The remedy, not run here, is for the ECO to time hold on
sign-off's parasitics of the A0 database, as the ECO round in the sign-off
command's closing notes (section "ECOs") does, rather than on its own
extraction. It is listed as a weakness in the README; the release stands on
the sign-off run, which passes.

Hand-off and CI
---------------

``make handoff THREADS=6`` in the same worktree, after the release call,
gathered both revisions of both levels from the release runs in 2.5
minutes, 13 files a level and revision; each run's inputs matched the files
as built, and each level's hand-off constraints gave the committed
constraints' facts (2,246 at the slice, 3,915 at the top). The top's timing
views are written one corner to a session, from constraints without
driving cells, as the sign-off command's closing notes ask: with several
corners loaded, the fast view would get the slow clock-to-output and hide
hold misses at the top. The slice's views for the top's own build are made
the same way (``flow/scripts/abstract.tcl``), so the corrected note in
those closing notes calls for no change to T11.

``bash .ci/run`` in a fresh clone of commit 3e81f58, with an empty HOME and
eight threads (``CI_THREADS=8``), passed in 682 s: 15 passed, 0 failed. It
ran beside the probe and the hand-off above for part of its time.

Not run or not checked
----------------------

* The top B0's hold margin against sign-off's parasitics: the ECO still
  times hold on its own extraction, which reads the top's long clock nets
  lighter (above). No ECO on sign-off's parasitics was tried; B0 passes
  sign-off as it stands.
* The probe above was a read-only session in a scratch folder and is not
  committed; its figures are given here.
* The slice's detailed-route round still pads ends that meet its margin
  (1,023 buffers on S7), and the top B0's ECO uses 87% of its cap (1,147 of
  1,323): both as in R18, since the layouts did not change.
