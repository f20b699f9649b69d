R09 Own checks on the routed databases
======================================

Until this run the project's own target checks read the placed databases,
with ideal clocks and wires estimated from placement. They now read the
routed databases of a revision, their netlists and extracted parasitics. We
ran them on A0 at commit 2c64bcc, on these databases:

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - DEF checksum (sha256, first 12)
     - Parasitics
   * - slice
     - ``build/tsf_slice/layout``, signed-off layout S7
     - c647833dcb74
     - the sign-off run in ``build/signoff/tsf_slice``, whose report lists
       this DEF
   * - top
     - ``build/tsf_top/layout``, finished at 04:49 on the day of the run
     - a39bea8614b8
     - extracted under ``build/checks/A0/parasitics``, since no sign-off run
       had read this DEF

The checksums were taken before and after the run and did not change. The
slice's timing views were those of ``build/tsf_slice/abstract`` (SS view
c0bd91f4a7d6). The top's layout is not final: it is rebuilt with the grid
and clock-tree changes, so every top figure below is to be taken again on
that layout. The slice figures stand.

How the checks choose their inputs
----------------------------------

* ``REVISION=A0`` (the default) reads ``build/LEVEL/layout``,
  ``build/tsf_slice/abstract`` and ``flow/constraints/LEVEL_MODE.sdc``.
  ``REVISION=B0`` reads ``layout_b0``, ``abstract_b0`` and
  ``LEVEL_b0_MODE.sdc``. Results go to ``build/checks/REVISION``.
* A level takes the SPEF of its sign-off run only when that run's report
  lists the checksum of the same DEF among its inputs. The top's sign-off
  folder held an extraction of an older layout, which was refused and
  re-extracted here. The extraction made here reads the kit's rules as the
  finish stage does. On the slice it gives 8.4% more total net capacitance
  than the sign-off extraction (median net 12% more), so figures that rest on
  it are slightly pessimistic.
* The extraction rules hold one RC corner, and sign-off writes the same file
  for SS and FF. TT power reads the SS file.
* Physical-only cells (taps and fill) are left out of every cell count.

Results for A0
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Figure
     - Target
     - Result
   * - Utilization, cells and taps over core less macros
     - slice
     - 52.35%
     - 53%, within 1 point
     - pass
   * - Channel between the slices of a row
     - top
     - 10.80 um (0 to 1), 10.80 um (3 to 2)
     - at most 12 um
     - pass
   * - SLVT share of cells and of cell area
     - slice
     - 5.37%, 4.40% of 40,913 cells
     - 32%
     - pass
   * - SLVT share of cells and of cell area
     - top
     - 2.43%, 2.59% of 46,877 cells
     - 32%
     - pass
   * - Hold buffers, share of cell area
     - slice
     - 2.58% (2,090 cells)
     - under 10%
     - pass
   * - Hold buffers, share of cell area
     - top
     - 5.85% (5,246 cells)
     - under 10%
     - pass
   * - Idle standard-cell power against full load, TT
     - slice
     - 1.07% (0.151 of 14.15 mW)
     - 15%
     - pass
   * - Idle standard-cell power against full load, TT
     - top
     - 11.34% (2.40 of 21.20 mW)
     - 15%
     - pass
   * - Flat setup WNS, func SS / func FF / shift SS / shift FF
     - top with four slices
     - +81.95 / +290.75 / +4421.20 / +4696.17 ps
     - at least 0
     - pass
   * - Flat hold WNS, same order
     - top with four slices
     - +20.05 / +9.27 / +20.05 / +9.27 ps
     - at least 0
     - pass
   * - Core clock skew between flip-flops, setup and hold, SS
     - top with four slices
     - 86.15 and 84.99 ps (func and shift)
     - 100 ps
     - pass
   * - Core clock skew between flip-flops, setup and hold, FF
     - top with four slices
     - 58.91 and 61.69 ps (func), 58.78 and 61.69 ps (shift)
     - 100 ps
     - pass
   * - Scan shift through every chain
     - slice
     - chains of 2,140, 2,140, 2,140, 2,137 and 246 flops, 0 mismatches
     - 0 mismatches
     - pass
   * - Scan shift through every chain
     - top with four slices
     - chains of 10,802, 10,802, 10,802, 10,790 and 1,592 flops, 0
       mismatches
     - 0 mismatches
     - pass
   * - Four-state reset check, RTL and synthesized netlists
     - both
     - no unknown output
     - none
     - pass
   * - Four-state reset check, finished netlists
     - both
     - ``scan_out`` unknown at the top and at every slice
     - none
     - **miss**
   * - B0 count, hold ends under 10 ps and data nets from 65 to 90 ps
     - slice
     - 45 and 392, 437 cells against a cap of 1,227 (3% of 40,913)
     - 3%
     - pass
   * - B0 count, same
     - top
     - 0 and 71, 71 cells against a cap of 1,406 (3% of 46,877)
     - 3%
     - pass

No clock net is above 65 ps and no data net above 90 ps at either level. The
flat timing annotated every loaded driver. The 260 drivers without parasitics
drive nets with no load (242 adder carry outputs, 11 open read bits of the
descriptor queue's memory and 7 buffers) and are counted apart. Insertion delay from each slice's clock
pin to its registers is 142.6 to 174.9 ps at SS against the 250 ps budget.

Skew across the hierarchy
-------------------------

The skew report's worst pair at SS is a clock gate, not a flip-flop:

.. code-block:: text

   429.34 source latency u_clock_control.gate_enable[0]$_DFF_P_/CLK ^
  -188.73 target latency u_clock_control.g_slice[0].u_gate.u_gate/CLK ^
   257.95 setup skew

The top's tree reaches each slice's gate early by the slice's insertion delay,
as the plan's Clock tree section asks, so the gate's enable check always shows
that difference. The check now judges the skew between flip-flops, with the
gates' enable checks disabled for that figure alone, and prints the skew with
the gates beside it (224.95 ps setup and 166.37 ps hold at SS, 149.02 and
106.67 ps at FF). The gates' enable paths are still timed by the slack check.

The previous top layout T5 gave 118.5 ps at SS in the flow's own figures
(run R06), with the gates not set apart. On this layout the flat skew
between flip-flops is 86.15 ps at SS and 61.69 ps at FF, inside the 100 ps
target.

Four-state miss on the finished netlists
----------------------------------------

In the RTL a slice ties ``scan_out`` to 0, and the synthesized netlists keep
that. After stitching, each ``scan_out`` is driven by the last flop of its
chain, which in the function mode is a data register without reset (slice
chain 0 ends on ``u_compactor.g_queue[0].g_entry[5].entry_row[126]``).

.. code-block:: text

   FAIL scan_out is unknown at 83.400 ns, idle after reset
   FAIL four_state_tb.dut.g_slice[0].u_slice.probe.scan_out is unknown at 118.984 ns, idle after reset

No other output of either level was unknown. The check is left as it is and
the miss stays listed. Whether ``scan_out`` counts as a control output in the
function mode is for the interface to settle. The check has not been changed
to pass.

Bad inputs
----------

Every check was seen to fail on its bad case on the routed databases:

.. code-block:: text

   flat_skew.tcl (gate of slice 0 300 ps slow)  clk setup skew 365.04 ps, above 100 ps
   truncated.spef                               syntax error at the end of the file
   slvt_share.tcl                               FAIL tsf_slice slvt_share: 2 faults
   hold_buffer_share.tcl                        FAIL tsf_slice hold_buffer_share: 1 faults
   truncated.def                                DEF parser returns an error
   eco_count.tcl                                ECO needs at least 13673 cells, above the cap of 1406
   utilization.tcl                              FAIL tsf_slice utilization: 1 faults
   channels.tcl                                 FAIL tsf_top channels: 1 faults
   idle_power.tcl                               idle standard-cell power is 62.48% of full load
   scan_bad/shift_gate_test_enable.sed          chain 0: after edge 2139 scan_out is x
   scan_bad/trace_cut_si.sed                    chain 1 breaks after 113 flops
   four_state_bad/m_axis_tvalid.sed             FAIL m_axis_tvalid is unknown at 83.400 ns

The parasitics guard refused the top's sign-off extraction of the older
layout, as described above.

Commands
--------

The checks of one revision::

   make check-reports REPORT_STAGE=routed [REVISION=B0]
   make check-scan-shift SCAN_STAGE=10_finish [REVISION=B0]
   make check-four-state [REVISION=B0]

and their bad cases::

   make test-reports REPORT_STAGE=routed
   make test-scan-shift SCAN_STAGE=10_finish
   make test-four-state-final

We ran them with two threads for each tool session and the simulator held to
one simulation thread.

B0
--

At the time of the run only the slice had a B0 layout, an interim one. On it
the slice's checks gave utilization 52.82%, SLVT 5.31% of cells, hold buffers
2.56% of cell area and a B0 count of 44 hold ends under 5 ps of B0 slack and
13 nets from 65 to 90 ps (parasitics extracted here), and its scan shift
passed. Every check that needs the top failed because
``build/tsf_top/layout_b0`` did not exist, as it must. B0 is to be run on its
final layouts.

Not run
-------

* The sign-off command, in any form.
* ``make own-checks``: its three steps were run directly, as listed above.
* The top's figures on its final layout with the grid and clock-tree
  changes, and with a sign-off extraction of the top.
* Power rests on RTL activity mapped onto the routed registers by name. At
  the slice 80.6% of the registers matched (100% at the top), and the rest
  take the timer's default activity.
* The placed stage (``REPORT_STAGE=placed``) was run again to see that it
  still works. Its misses (ideal clocks, no tree) are as before and are not
  figures of the design.
