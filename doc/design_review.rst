Michigan-TSF design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second review of the plan followed during
the trial netlist. Both worked concrete cases through the plan and reported
the faults they could show. Every fix below is now in the specification or the
interface note.

Bench runs are named by their plusargs (``test=workload`` is the run with
``+test=workload``). Checks that are not bench runs are the project's own
scripts or sign-off groups, named by what they check.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 50% selectivity the two lanes of a slice often pass a row in the
       same cycle, and the row FIFO takes one. With only the lane's output
       register one lane stalls, which counts out at 83% of peak (6.7 points
       per cycle against 7.6).
     - high
     - A row queue per lane ahead of the compactor (12 rows, free-running up
       to 6), counted at about 97%. Selectivity is defined per point and
       independent. Whole-block passing is a stated limit of one point per
       cycle per slice.
     - ``test=workload`` with the top's sustained-throughput goal, and
       ``test=pass_all``, which records the whole-block rate and fails below
       95% of one point per cycle per slice.
   * - R2
     - A ready dropped by the merger crosses the spine bank and the slice
       register, so the slice keeps sending for two or three cycles and rows
       arrive with nowhere to go. A lost marker leaves the slice's gate open
       and its tag in use.
     - high
     - The row bus is credit based, with a merger input FIFO of 8 rows per
       slice, sized to the credit round trip.
     - ``test=backpressure`` (long random ``m_axis_tready`` gaps, checked row
       for row) and an assertion that no merger FIFO overflows. The planted
       fault ``lost_row_credit`` (the slice drops a credit that follows
       another) fails ``test=pass_all``, whose whole-block rate falls to 503
       points per 1000 cycles against 3,800, and the latency bound in
       ``test=backpressure`` (run R08).
   * - R3
     - The slice gate closed when the core reset was released, before the
       release had crossed the spine. The slice stayed in reset, dropped the
       next block's first beat and lost its credit.
     - high
     - The gate stays on for 32 cycles after the release, longer than the
       reset's path, and ``s_axis_tready`` rises only after that.
     - ``test=reset_core`` (reset at its minimum length, then a block in the
       first accepted cycle), on RTL and on the netlists. The planted fault
       ``gate_closes_at_reset_release`` changes no port, since the gate's
       start term releases a slice left in reset on the edge before the one
       that takes its first beat (run R08). The slice gate hold check
       (``make check-gate-hold``) reads the gate enables of the top RTL
       through nine reset cases and catches it (run R15).
   * - R4
     - In ``shift`` the slice gates' enables come from flops that are shifting
       too, so slice segments shift on some edges only and every chain
       through a slice fails.
     - medium
     - Every clock gate, inferred ones included, has SE tied to ``test_mode``.
     - The scan shift simulation through every chain at both levels.
   * - R5
     - A block naming a query entry that was never written compares against
       whatever the SRAM holds. In a four-state run the bounds are X and the
       compactor's enables and FIFO pointers go X.
     - medium
     - 64 valid flags cleared by ``rst_n`` and set by a commit. A block on an
       invalid entry passes no rows and ends with status ``QUERY``.
     - ``test=query`` (unwritten and cleared entries) and the four-state check
       that no control output is unknown after reset.
   * - R6
     - At 3 lanes the peak is 12 points per cycle, and 50% selectivity needs
       6 rows per cycle against 4 at the output. 128 FIFO rows do not split
       evenly three ways.
     - medium
     - The selectivity bound is 1 / ``LANES``, and the FIFO split at 3 lanes
       is 42 or 43 rows.
     - ``test=workload`` at the chosen ``LANES``, with the selectivity that it
       implies.
   * - R7
     - The top has about 1,770 core-domain endpoints facing the slices. If a
       quarter end A0 under 10 ps of hold slack, B0 needs about 440 buffers,
       the top's whole 3%, before any slew fix.
     - medium
     - Trees balanced across the hierarchy, whitespace near the boundary
       registers, and an early count per level of hold endpoints under 10 ps
       and nets between 65 and 90 ps. A0 still repairs with ordinary margins.
     - The count in the first full pass, repeated on the routed A0 database
       of each level.
   * - R8
     - The synchronized ring reset went through ``clk`` spine registers into
       ``ring_clk`` slice registers, two unsynchronized crossings.
     - low
     - The ring reset travels with the ring, one ``ring_clk`` register per
       stop.
     - The sign-off crossings check, and ``test=reset_ring`` (ring reset alone
       in mid-traffic).
   * - R9
     - Four slices from one hardened master cannot tell which of them a ring
       address names.
     - low
     - Hop-relative addresses. Each stop decrements the hop count and acts at
       zero.
     - ``test=ring`` (reads and writes a register at every stop).
   * - R10
     - Dispatch pins cannot all sit under the lane that they feed, because
       every dispatch pin feeds both lanes.
     - low
     - Dispatch pins centred between the lanes, each lane's credit pin on its
       own side.
     - The floorplan check of pin sides in CI.

The review also recounted and found sound the 26 SRAMs, the slice macro area
of 6,786 um2, the 142 x 109 um slice at 53%, the top of about 500 x 250 um,
the ``disp_hdr`` widths, the 13-bit cursor window, the query snapshot on the
first dispatch beat, credits and per-slice block counts for gating, in-order
tags without deadlock, the latency at 19 to 22 cycles, the cursor loop at
about 25 gate levels and the IR split of 2% and 1%.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The merger's output stalls while a slice sends its last rows and
       marker. Once the marker is counted the slice's gate closes, the row
       credits that the merger returns later are lost, and the next block to
       that slice hangs.
     - high
     - The gate stays on until the merger has returned all of the slice's row
       credits, and for 8 cycles after the last, which covers the spine and
       the slice's credit register.
     - ``test=backpressure``, with the output stalled while every slice sends
       its last rows and markers on all eight row credits, then idle past the
       gate's hold, then a new block to each lane. The planted fault
       ``gate_before_credits`` (the gate ignores owed credits) fails it, with
       two blocks left without a trailer (run R08).
   * - S2
     - A ring reset alone cannot clear the core half of a gated slice's
       crossing, because nothing turns its clock on.
     - high
     - Every slice gate is held on during either reset and 32 ``clk`` cycles
       after it, with the ring reset synchronized into ``clk`` at the top. The
       handshake is four-phase and its core half returns to idle while
       clocked. The ring reset's minimum length counts this.
     - ``test=reset_ring`` (ring reset alone in each cycle of a core-register
       access, then an access right after). The planted faults
       ``gate_ignores_ring_reset`` (a ring reset alone no longer holds the
       gates on) and ``ring_reset_core_half`` (the ring reset no longer clears
       a stop's core half) are caught by the four-state check of the
       synthesized netlists, which finds ``core_clk_req`` or ``ring_out_*`` of
       a slice unknown (run R08). ``test=reset_ring`` passes with either,
       because in two states the core half returns to idle by itself.
   * - S3
     - Clock nets that end A0 between 65 and 90 ps cannot be repaired in B0,
       because the ECO may not touch the tree.
     - medium
     - The A0 trees at both levels, gate outputs and the nets to the slice
       clock pins included, are built to 65 ps with margin, and clock nets are
       checked against 65 ps before A0 is frozen.
     - Both trees are built to 50 ps in the clock tree stage (R05, R06). The
       ECO count check (``make check-reports REPORT_STAGE=routed``) lists the
       clock nets between 65 and 90 ps apart on the routed, extracted A0
       databases, and finds none at either level (S7 and T7, run R12; S7
       and T8, R13, and with sign-off's extraction in R14; S7 and T10 with
       sign-off's extraction in R16). On the B0 databases of both levels
       (T10's ECO), with sign-off's extraction, it finds no clock net over
       65 ps either (R17), and the top B0's sign-off run reads its worst
       clock transition at TT as 35.0 ps. On T11, whose tree stage evens
       the tree out on global routes, the count finds no clock net between
       65 and 90 ps in the top A0 with sign-off's extraction (R18).
   * - S4
     - The top's IR check has no load for the four slices, so it passes
       without its main current.
     - medium
     - The top's IR analysis draws each slice's own full-load power at its M6
       pins. The sign-off command takes a hardened block's own run's power by
       default, and the top's run must show it.
     - The top's IR runs of R10, R12 and R13 report each slice at its own
       run's 39.06 mW, and the top's total as 179 mW, of which the slices
       draw 156 mW. The top's drop was over its 2% share on T8 (2.58% on
       VSS, R13). With a via stack at the middle of each pin strap it is
       1.74% on VDD and 1.66% on VSS on T9 (R15), the slices at 7.1 to
       10.6 mV, and the same on T10 (R16), on its B0 ECO (R17) and on T11
       (1.735% and 1.658%, R18).
   * - S5
     - The ring has no way to hold off its sender while a crossing is busy,
       so a second packet can overrun a stop.
     - medium
     - One outstanding packet. The addressed stop returns it only after the
       crossing completes, a stop holding a packet drops others, and an
       access during a core reset waits and completes after the reset.
     - ``test=query`` (eight staging words and a commit back to back, as fast
       as the protocol allows, then the entry checked), and ``test=ring``,
       which sends a second packet to each stop while it holds a core-register
       read. The planted fault ``second_ring_packet`` (a busy stop accepts the
       second packet) fails ``test=ring`` (run R08).
