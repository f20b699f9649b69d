Michigan-TSF integration notes
==============================

Michigan-TSF is one channel of the scan filter, delivered as a hardened top
(``tsf_top``) that holds four hardened slices. The chip places four copies,
one per storage channel. Each copy needs two clocks, two resets, an
AXI4-Stream source and sink, a host port on its register ring, scan
connections and supply from the chip's bumps. Ports, formats and registers
are defined in the interface note (Michigan-TSF interface). This note covers
what the chip must provide around the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 1.111 ns (900 MHz)
     - core clock, timed at SS with 33 ps of setup uncertainty
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - ring clock, asynchronous to ``clk``, no phase relation needed

* Both clocks must run whenever either reset is asserted, because every reset
  inside the block is synchronous.
* ``clk`` runs continuously in the ``func`` mode. The block gates its slices'
  clocks itself and needs no gate at the chip.
* The Liberty view of the top gives the insertion delay from each clock pin.
  The chip balances its tree to that figure.
* In the ``shift`` mode both clocks run at 10 ns.

Resets
------

Both resets are active low and may be asserted and released at any time
relative to their clocks. Each passes a synchronizer inside.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves
   * - ``rst_n``
     - 32 ``clk`` cycles
     - the core domain, every block in flight and the query valid flags
     - the ring domain, the staged query words and the query table contents
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - the packet in the ring and the ring-domain registers
     - the core domain and the staged query words

* The two resets may be asserted together or apart, in any order and with
  any overlap. Neither needs the other.
* After ``rst_n`` rises, ``s_axis_tready`` rises within 40 ``clk`` cycles.
  Until then the input takes nothing.
* A core reset cuts the input packet in progress. The host starts a new
  packet once ``s_axis_tready`` is high again.
* A packet can still return up to five ``ring_clk`` cycles after
  ``ring_rst_n`` falls, and its ``ack`` then means what it always does.
* After ``ring_rst_n`` rises, packets presented in the first three
  ``ring_clk`` cycles are dropped. From the fourth cycle every packet is
  accepted.
* A core reset never loses a ring access. An access to a core register that
  is waiting when the core reset starts completes after it ends. A
  core-register write whose packet returns after ``rst_n`` falls may have
  taken effect before the reset, which then clears it, or after it.

AXI streams
-----------

The input (``s_axis_*``, 256 bits) and the output (``m_axis_*``, 512 bits)
follow AXI4-Stream on ``clk``.

* The input takes one beat per cycle, blocks back to back, while it has free
  lanes and output space. One packet is one block.
* Every output beat has ``m_axis_tlast`` set and stands alone. Used slots are
  the lowest, marked by ``m_axis_tkeep``, and ``m_axis_tuser`` tells rows
  from trailers.
* Rows of one lane leave in decode order with the lane's trailer after them,
  and a lane's blocks leave in the order in which ``s_axis`` accepted them.
  The order between lanes is free, so the host matches rows to blocks by the
  lane number in ``m_axis_tuser`` and the tag in the trailer.
* The output keeps up with 50% selectivity at full input rate. Above that,
  and for queries that pass whole blocks, it holds the input back through
  ``s_axis_tready``.
* The host logic sits next to the block. The block's constraints allow the
  host 500 ps of the cycle before the input pins and 445 ps after the output
  pins, ``m_axis_tready`` included.

Register ring
-------------

The ring runs on ``ring_clk`` from ``ring_in_*`` through the top (hop 0) and
slices 0 to 3 (hops 1 to 4) to ``ring_out_*``. Register maps are in the
interface note. The host keeps to these rules:

* Keep exactly one packet in the ring. Send the next only after the last has
  returned on ``ring_out_*``. A stop that holds a packet drops any other.
* Put the hop count in ``addr[15:12]`` and the register number in
  ``addr[11:0]``.
* A returned packet with ``ack`` = 1 means the access took effect. A read
  returns the register in ``data``.
* A returned packet with ``ack`` = 0 named no stop in this block. Its hop
  count comes back reduced by 5, so the rings of up to three copies can be
  chained on one host port (the hop count ends at 15). The chip's four copies
  need more than one host port, or one each.
* An access to a core register holds the packet until the core domain has
  performed it, through a core reset if one is in progress. A host time-out
  must allow for the longest core reset that the chip applies.
* To write a query entry, write ``QUERY_STAGE0`` to ``QUERY_STAGE7`` and then
  ``QUERY_COMMIT``. A block uses the entry as it was when ``s_axis`` accepted
  its header. A commit whose ``ack`` returned before then is seen, and one
  sent after it is not.
* The ring ports allow 4.5 ns of the 10 ns cycle outside the block, in and
  out.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - shift when 1
   * - ``test_mode``
     - 1
     - holds every clock gate open when 1
   * - ``scan_in``
     - 5
     - chain inputs
   * - ``scan_out``
     - 5
     - chain outputs

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.111 ns, ``ring_clk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns

* Chains 0 to 3 are on ``clk`` and chain 4 on ``ring_clk``. Each runs through
  the top's own flops and then slices 0 to 3.
* Every scan flop drives its successor from an inverting output, so the
  polarity from ``scan_in`` to ``scan_out`` follows the chain's length. The
  stitched netlist gives both.
* In normal operation the chip ties ``scan_en`` and ``test_mode`` to 0.

Power
-----

* Supplies are ``VDD`` and ``VSS``. The top carries its mesh on M8 and M9
  and takes its supply from bumps above the block. The slices' grids join the
  top's inside the block.
* The block's analysis places the bumps of each rail on a 50 um grid with
  16 um pads, the rails 25 um apart in both directions. From the block's
  lower-left corner, VDD bumps sit at x = 57.92 um and y = 26.97 um plus
  multiples of 50 um, VSS bumps at x = 32.92 um and y = 51.97 um plus
  multiples of 50 um (layout T16, on an outline of 565.92 x 285.12 um;
  ``signoff/tsf_top_bumps.toml`` lists every feed point). Release 1.3's T15,
  4.32 um less tall, has its rows 4.32 um lower. Each column lies over a
  bundle of five M9 straps of its rail. The chip's bump map must put
  a bump of the right rail over every bundle, or the block's IR figures do
  not hold.
* Signals stay on M1 to M7. The chip routes nothing over the block.
* The block's share of the static IR budget is 3% of the supply, from the
  bump positions that the top's analysis takes as sources to every cell (2%
  in the top, 1% in a slice). The chip's drop up to the bumps comes on top.
* The top's analysis loads each slice with that slice's own full-load power,
  and counts 4 mW per 64x256 and 256x64 SRAM and 3 mW per 128x64 register
  file.
* With clocks running and no block in flight, the block's standard-cell power
  stays under 15% of its full-load figure.

Hand-off views
--------------

The Makefile builds every view from a clean checkout, for revisions A0 and
B0 and for both levels (``tsf_top`` and ``tsf_slice``). ``make handoff``
writes them to ``build/handoff/REVISION/LEVEL/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``LEVEL.gds``
     - the top's GDS contains the slices
   * - Abstract
     - ``LEVEL.lef``
     - outline, pins and routing obstructions
   * - Timing
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - one per corner, each written alone
   * - Netlist
     - ``LEVEL.v``
     - the final netlist, scan included
   * - Parasitics
     - ``LEVEL.spef``
     - ASAP7 has one RC set, so one file serves every corner
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - one per mode

Estimates
---------

The kit's SRAM views are abstract, with typical-only timing and no power
data. These are therefore estimates:

* timing through the block's SRAMs, which carries a 10% derate in every
  corner's view,
* the block's power and the IR figures that use the SRAMs' power,
* the outline of about 500 x 250 um, until the first layout replaces it.

The README lists the figures measured on each revision and whether each
level passed sign-off.
