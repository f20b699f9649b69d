R22 Slice layout S9: the core sized for S8's growth (a trial, not yet signed off)
=================================================================================

R21's record run failed the own checks on one item: slice S8's routed
utilization, 51.45% against 53%, on a core sized for S7's cells. This run
sizes the slice's core again and builds slice S9 and the top on it (T13),
with the B0 ECO of both, and judges them with sign-off's ``slack`` and
``electrical`` checks only. No whole sign-off run and no ``make signoff``
was made on them.

The change
----------

``flow/settings/tsf_slice.tcl`` takes the growth from synthesis to the
routed cells at 17%, as S8 showed (5,321 to 6,233 um2), in place of 21%.
``flow/scripts/floorplan_tsf_slice.tcl`` takes the core's width from the
area at the snapped height: the height snaps to whole rows of 2.16 um, a
step of about 2% of the free area, and a first trial at 17% that kept the
width from the aspect ratio gave a core of 154.66 x 118.80 um and 54.4%
(the finish stage's figure), over the 1-point band. With the width from the
area the core is 155.95 x 118.80 um (S8: 157.25 x 120.96 um), and the top's
core 552.96 x 276.48 um (T12: 561.60 x 280.80 um), since the top's
floorplan follows the slice's outline. The top's bump positions were written
again from its routed DEF (``make bumps``), since its M9 mesh moved.

Results
-------

Built in a worktree of commit 5c4335d with the change that commit 4bd4a25
holds, at eight threads
(digests: slice 34396fb6, slice B0 6714c1fc, top bbcc330d, top B0
e2203cea). Sign-off figures from ``signoff run ... --only
slack,electrical``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Utilization (own check)
     - Setup at SS
     - Hold at FF
     - Worst transition
     - ECO cells
   * - slice A0 (S9)
     - 53.47%
     - +67.0 ps
     - +6.6 ps
     - under 90 ps
     - \-
   * - slice B0
     - 53.72%
     - +67.4 ps (the value decoder's cursor loop, ``cursor[7]`` to ``cursor[11]``)
     - +2.51 ps
     - 64.4 ps
     - 1,048 of 1,185 (88.4%)
   * - top A0 (T13)
     - \-
     - 0 (the lockup latch borrows 12.2 ps); flip-flops +89.2 ps
     - +5.2 ps
     - 78.5 ps
     - \-
   * - top B0
     - \-
     - 0 (the latch borrows 10.7 ps); flip-flops +89.2 ps
     - +2.56 ps
     - 64.2 ps
     - 158 of 1,292 (12.2%)

S9 has 1,036 hold buffers (1.4% of cell area, the finish stage's figure)
and its setup margin falls from S8's +105.0 ps to +67.0 ps on the smaller
core.

The record run that failed
--------------------------

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2 SIGNOFF_THREADS=7
THREADS=8`` was started at 05:54 in a clean worktree of commit d6f8318 with
``build/`` linked to an empty folder. It rebuilt the four layouts to the
digests above, and the slice's whole run ended:

.. code-block:: text

   tsf_slice: FAIL  goals        1 of 2 items passed, 0 s
   tsf_slice: SIGNOFF FAIL tsf_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, record
   goals: die_area_um2/min 19733 (at least 19850)

Every other check of the slice passed (the IR among them). The
specification's limits freeze the slice's outline at 19,850 to 20,450 um2
of die; S9's die is 160.27 x 123.12 um, 19,733 um2 (S8: 161.57 x 125.28 um,
20,242 um2). The run was stopped there, before the other three
configurations had ended. A core three steps of 0.432 um wider at S9's
height (die 161.57 x 123.12 um, 19,893 um2) would meet the outline, and by
its area about 52.8% utilization; it has not been built.

Not run
-------

The whole sign-off runs other than the slice A0's, the own checks other
than utilization, the correlation of R20, the top's IR with the new bump
positions, ``--release`` and ``make handoff``.
