R07 Four-state check, mutant baseline and survivors
===================================================

Four-state reset check
----------------------

The project's four-state check (``make check-four-state``) failed on the RTL
and on the synthesized netlists of commit 82ab144:

.. code-block:: text

   FAIL row_lane is unknown after reset          (every slice, RTL and netlist)
   FAIL m_axis_tkeep is unknown after reset      (netlist)
   FAIL ring_out_valid is unknown ...            (netlist, at the QUERY_COMMIT write)

* ``row_lane`` had no reset in the row FIFO and the slice's boundary
  register (fixed in 7478526).
* ``tkeep`` and ``tuser`` came from the merger's output register behind its
  clock gate, which has no reset; the RTL run passed only because the clock
  gate model let an unknown edge load it. The slot-use and user fields moved
  to a reset register on the free clock (9e16bbb).
* The core reset ended before the ring reset had reached the ring stops, so
  the core half of each stop's crossing read an undefined request and the
  unknown stayed in its hold loops. The interface allows that reset order.
  Each ring stop now takes its ring reset into ``clk`` and clears the core
  half with it (c1ff99f).

After the fixes the check passes on the RTL and on both netlists.

Mutant baseline
---------------

With no mutant on, the sign-off command's mutant check failed the workload run
on the RTL as Yosys reads it::

  BENCH FAIL t=9204580 cycle=8277 two rows of slice 0 in one beat

The same flow with Yosys's own Verilog writer reproduced it in two-state
simulation with random initial values, while the RTL passed in every
simulator. The merger wrote each slot's fields at a position taken from a
slot count that ran inside its loop; the two readings differ there. Every slot
now compares every slice's slot number, so each field is written at a fixed
position (64f7949). The baseline then passed every run.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
     - What was added
   * - slice
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20 (93% and 85% with the slice bench)
     - a slice-level bench that checks ``core_clk_req`` against every ring
       access and the slice-port latency of 12 cycles
   * - top
     - 23 of 30, 14 of 20
     - 26 of 30, 14 of 20
     - blocks with 16 to 62 timestamp beats on every lane, 300 short blocks
       with the output held so that every tag is in use

Survivors that no port check reaches, by reading only (none was proved):

* top 8, a merger look-ahead value that is never used in the cycle after it
  is wrong;
* top 18 and 106, a slice clock gate held on, which only raises idle power;
* top 4 and 23, a repeated timestamp prefetch, which the shared read port
  absorbs;
* slice 96, the lanes' round robin stuck, which only changes the order between
  lanes that the interface leaves free;
* slice 103, a register file write enable stuck on while idle, with no effect
  found at the ports;
* the control survivors 91, 95, 96, 98 and 100 of the top's draw, within the
  bar.
