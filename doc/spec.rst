Michigan-TSF specification
==========================

Design
------

Michigan-TSF filters compressed time series. A monitoring-database offload
chip carries four of these filters, one per storage channel. Host software
packs each series into independent blocks, in which timestamps and values
travel as two Gorilla-coded bitstreams. The filter decodes every point of a
block, keeps the points that lie in a query's time window and meet its value
predicate, and sends them out as rows of a 64-bit timestamp and a 64-bit
value. Each block ends with a trailer that gives its series, tag, passed-row
count and status.

The block is built in ASAP7 at 900 MHz as a top level (``tsf_top``) and four
identical hardened slices (``tsf_slice``). In normal operation:

* The host writes query table entries over the register ring, eight 32-bit
  words and a commit each.
* The host sends blocks on the 256-bit AXI4-Stream input, back to back.
* The top's dispatcher reads the block header, looks up the query entry,
  takes a tag, picks a free lane and streams the block to it.
* The lane decodes one point per cycle and compares it against the query.
  Passing rows go through the slice's compactor into its row FIFO.
* The top's merger collects rows from the four slices and packs up to four
  rows a beat onto the 512-bit AXI4-Stream output, with a trailer after each
  block's last row.

Everything seen at the ports and registers, with the outcome wherever two
requests meet, is in the interface note (Michigan-TSF interface). This
specification covers how the block meets it.

Block format
------------

A block is one AXI4-Stream packet. Beat 0 is the header (series identifier,
query index, predicate, point count and the two stream lengths in beats). The
timestamp stream starts on beat 1 and the value stream on the beat after it.
Each stream opens with its first sample raw in 64 bits and continues with
Gorilla codes, delta-of-delta for timestamps and XOR with leading-zero and
meaningful-length fields for values. A block has at most 63 payload beats,
because a stream buffer holds 64 words of 256 bits. Every field position, the
first delta, the code tables, the compare rules and the five statuses are in
the interface note, sections Block format, Filtering and Statuses.

"Bits per point" counts every input beat of a block, the header included.

Units and pipeline
------------------

``tsf_pkg::LANES`` sets the lanes per slice. It is 2 in this plan, and 1 to 3
are allowed after the first synthesis. Figures below are for 2 unless a
general form is given.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Memory
   * - ``tsf_dispatcher``
     - registers the input, parses the header, reads the query entry, takes a
       tag, picks a lane by credits (round robin, an idle lane first) and
       streams the block to it; keeps a copy of the old entry for a header
       that waits at the input while a commit changes its entry
     - none
   * - ``tsf_query_table``
     - 64 entries of 256 bits, with 64 valid flags cleared by ``rst_n`` and
       set by a commit; a commit reads the old entry, writes the new one and
       passes the old one to the dispatcher, holding headers back for three
       cycles
     - one 64x256 SRAM
   * - ``tsf_desc_queue``
     - each open block's descriptor by tag, for its trailer
     - one 256x64 SRAM
   * - ``tsf_merger``
     - one input FIFO of 8 rows per slice, packs up to four rows a beat,
       turns each end-of-block marker into a trailer, gives the one trailer
       slot of a beat to the slices in turn
     - none
   * - ``tsf_spine``
     - one pipeline bank per slice column on the dispatch bus and the row
       buses
     - none
   * - ``tsf_clock_control``
     - the four slice clock gates and their enables, the reset synchronizers
     - none
   * - ``tsf_ring_node``
     - ring stop at hop 0, with its crossing into the core domain
     - none

The first dispatch beat of a block carries the query entry on ``disp_data``
and the lane's header fields on ``disp_hdr``, so a block takes exactly as
many dispatch beats as input beats. A lane has two dispatch credits, one per
stream buffer. Tags are handed out in order and the dispatcher stalls while
the next tag is still in use, so at most 256 blocks are open.

Slice units
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Memory
   * - ``tsf_lane`` (one per lane)
     - ping-pong stream buffers (one filled by dispatch while the other is
       decoded), ``tsf_ts_decoder``, ``tsf_value_decoder`` and ``tsf_filter``
     - two 64x256 SRAMs
   * - ``tsf_compactor``
     - a row queue of 12 rows per lane, writes one row a cycle into the row
       FIFO, taking the lanes round robin
     - none
   * - ``tsf_row_fifo``
     - rows split by lane (64 each at 2 lanes, 42 or 43 at 3), one marker
       flag per entry, read round robin between lanes
     - two 128x64 register files (timestamp and value halves)
   * - ``tsf_ring_node``
     - ring stop at hops 1 to 4
     - none

The two decoders share the stream buffer's single port through small
prefetch buffers of two words each (128-bit halves for the timestamp
decoder, 256-bit words for the value decoder). A buffer asks for word k+2
once the cursor is in the last part of word k (36 bits for timestamps, 128
for values). A word that arrives before the cursor has left word k keeps
its last part in a stage register until then, so a lane keeps one point a
cycle on the widest codes. Rows of one lane leave in decode order, and the lane's marker follows
its last row.

Cursor loop
~~~~~~~~~~~

Each decoder's cursor loop closes in one cycle. Only the 13 bits at the
cursor feed it. From those it decodes the prefix, the field lengths (reusing
the previous leading-zero count and length for a value code ``10``), the
consumed-bit count and the new cursor. The 128-bit field extraction and the
reconstruction of the timestamp and value use the registered cursor one
stage later. The loop is about 25 gate levels deep. It is the slice's
critical path and every timing run reports it by name.

Pipeline stages
~~~~~~~~~~~~~~~

Every port is registered at its own level's boundary, and every path between
the top and a slice passes exactly one spine bank.

.. list-table::
   :header-rows: 1

   * - Path
     - Stages, in order
   * - Dispatch
     - input register, query table read (the SRAM's own cycle), dispatch
       register, spine bank, slice boundary register, stream buffer write
   * - Lane
     - cursor loop, field extraction, reconstruction, FP64 and window
       compares, pass decision, row register
   * - Rows
     - row queue, compactor and FIFO write, FIFO read, slice boundary
       register, spine bank, merger input FIFO, slot packing, output register
   * - Row credit
     - merger credit register, spine bank, slice boundary register, slice
       credit counter
   * - Dispatch credit
     - lane, slice boundary register, spine bank, dispatcher credit counter

Throughput
----------

Peak
~~~~

A lane decodes one point per cycle, so the block peaks at 4 x ``LANES``
points per cycle, which is 8 at ``LANES`` = 2.

Input
~~~~~

The input takes one 256-bit beat per cycle. At 32 bits per point a beat
carries 8 points, so the input keeps all 8 lanes busy. At 28 bits per point
it carries 9.1. In general the input never limits the lanes at or below
256 / (4 x ``LANES``) bits per point.

Output
~~~~~~

The output carries 4 rows per beat, one from each slice. At 50% selectivity
the 8 lanes produce 4 rows per cycle, so the output backpressures only above
50% (above 1 / ``LANES`` in general). Trailers take slots too. A block of 300
to 500 points at 7.6 points per cycle ends every 40 to 66 cycles, which adds
at most 0.03 slots per cycle to the 3.8 rows of the sustained target.

Whole-block limit
~~~~~~~~~~~~~~~~~

A slice writes its row FIFO through one port, one row per cycle. When both
lanes of a slice pass every point, that slice runs at one point per cycle,
and a query that passes whole blocks runs at 4 points per cycle for the
block, half the peak. This is a stated limit of the design, not a fault. The
bench's whole-block run records the rate it sees, counted as for the
sustained target below, and fails under 95% of one point per cycle per
slice.

Sustained target
~~~~~~~~~~~~~~~~

The target is 95% of 4 x ``LANES`` points per cycle, 7.6 at ``LANES`` = 2,
on a workload of blocks of 300 to 500 points at 28 to 32 bits per point and
50% selectivity (1 / ``LANES`` in general). Selectivity is per point and
independent from point to point. The bench's workload run counts the points
that the lanes decode from the cycle in which ``s_axis`` accepts the header
of block 24 (of 128) to the one in which it accepts the header of block 123.
A point counts as decoded in the cycle in which its row, a later row of its
block or its block's trailer leaves on ``m_axis``. The bench prints
``FIGURE points_per_kcycle N`` and ``FIGURE lanes_per_slice L``, and the
top's sign-off goal requires N / (40 x L) to be at least 95.

Points accepted at the input are not the measure. The input takes a little
more than the lanes decode at 28 to 32 bits per point, so the stream buffers
fill during the window, and a count of the blocks accepted in it reads above
the peak.

Why a row queue per lane
~~~~~~~~~~~~~~~~~~~~~~~~

At 50% selectivity the two lanes of a slice make one row per cycle on
average, exactly what the FIFO's write port takes. When both pass a row in
the same cycle one of them must wait. We counted this with a small Markov
chain with these rules:

* each of the two lanes passes a point with probability 0.5,
* each lane has a queue of depth *d*,
* one row is written per cycle, from the fuller queue,
* a lane stops while its queue is full.

.. list-table:: Decode rate against queue depth, 50% selectivity
   :header-rows: 1

   * - Rows per lane
     - Rate of peak
     - Points per cycle (block)
   * - 1 (the lane's output register alone)
     - 83.3%
     - 6.7
   * - 2
     - 92.9%
     - 7.4
   * - 3
     - 95.5%
     - 7.6
   * - 4
     - 96.7%
     - 7.7
   * - 6
     - 97.8%
     - 7.8

Depth 1 has a closed form. A cycle in which both lanes pass leaves one row
held, so the held state is entered with probability 1/4 and kept with 1/2.
It is occupied a third of the time, when only one lane decodes, so the rate
is (2 x 2/3 + 1 x 1/3) / 2 = 5/6. That is short of the 7.6 target, so the
compactor needs a queue of at least 4 rows per lane, which leaves margin for
block changes and trailers.

Row queue depth
~~~~~~~~~~~~~~~

The compactor registers its "nearly full" flag (``row_stall``) together with
the new queue count. A lane stops its cursor loops when it sees the flag but
lets the points already past the loop drain, because holding every stage of
the 128-bit datapath would take a wide enable across the lane. Those points
give at most ``LANE_INFLIGHT`` = 6 rows, markers included, counting the cycle
in which the flag rises (the six stages from the cursor loop to the row
register).

* The flag rises when fewer than ``LANE_INFLIGHT`` + 1 = 7 entries are free.
* While the flag is low the queue holds at most 5 rows, so it holds at most 6
  in the cycle the flag rises. With no row leaving at all, at most 6 more
  arrive, so ``ROW_QUEUE_DEPTH`` = 12 never overflows.
* Below the flag the lane runs free with 6 rows of queue, more than the 4
  that the count above asks for.

A cycle model of this arrangement (stop on the registered flag, six stages in
flight, one write per cycle) gives 97.1% of peak at 50% selectivity, with at
most 9 rows queued. With every point passing it gives exactly one row per
cycle per slice.

Latency
-------

From the cycle that accepts a block's last beat to the cycle that shows its
first row on ``m_axis_tvalid`` is at most 24 cycles, under the conditions of
the interface note (point 0 passes, the lane was idle, ``m_axis_tready``
high). The lane starts decoding before the last beat, because its decoders
capture their first words from the dispatch bus while the buffer is written.

.. list-table:: Latency budget
   :header-rows: 1

   * - Step
     - Cycles
   * - Input register to stream buffer write
     - 5
   * - Lane start to the first filtered row
     - 6
   * - Compactor and row FIFO
     - 3
   * - Slice output to the merger's input FIFO
     - 3
   * - Merger and output register
     - 3
   * - Spare
     - 4
   * - Total
     - 24

The review recounted the path at 19 to 22 cycles. The spare covers one more
spine bank on each bus, should the flat timing ask for it. A testbench
assertion checks the bound on every block that qualifies.

Merger input FIFO
-----------------

The row bus is credit based, because a ready signal that passes registers
lets rows in flight overrun the receiver. A slice starts with
``ROW_CREDITS`` = 8 credits and sends a row or marker only while it holds
one. To sustain one row per cycle the FIFO must hold every row that can be
in flight during one credit round trip.

.. list-table:: Row credit round trip
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - the merger takes a row from the slice's FIFO
   * - 1
     - the credit pulse leaves the merger's credit register
   * - 2
     - spine bank
   * - 3
     - slice boundary register, credit counter updated at the end of the
       cycle
   * - 4
     - the slice uses the credit and launches a row
   * - 5
     - slice boundary register
   * - 6
     - spine bank
   * - 7
     - the row is written into the merger's FIFO, usable from cycle 8

An entry freed in cycle 0 is filled again in cycle 8, so 8 entries sustain
one row per cycle. A second spine bank on the row bus would add two cycles to
the round trip and need 10 credits. At about 130 bits a row the four FIFOs hold
about 4,200 flops, about 1,000 more than the first estimate of the top's
cells allowed for.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Count
     - Wrapper
   * - Query table (top)
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 1
     - ``tsf_sram_64x256``
   * - Descriptor queue (top)
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 1
     - ``tsf_sram_256x64``
   * - Stream buffers (two per lane)
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 4 x 2 x ``LANES``
     - ``tsf_sram_64x256``
   * - Row FIFO (two per slice)
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 8
     - ``tsf_rf_128x64``

At ``LANES`` = 2 this is 26 SRAMs. Each sits behind its wrapper, with a
behavioral model of the project's own in ``tb/models/``. A read returns the
addressed word one cycle later, a read and a write of one address in one
cycle return the old word, and read data is undefined after a cycle without
a read.

The macros' Liberty views are typical only. Every macro timing figure is
therefore an estimate and carries a 10% derate, in the constraints and in
sign-off. The macro's clock-to-output is about 0.22 ns (0.24 ns derated) and
its setup about 0.05 ns, so ``read_data`` is registered before any real
logic, and macro inputs are driven straight from flops. All macro pins are on
the west edge on M4, and each input needs about 50 ps of hold at every
corner, so the placement leaves room for a few hold buffers along each pin
edge.

Clocks and resets
-----------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Feeds
   * - ``clk``
     - 1.111 ns (900 MHz)
     - the top's registers and SRAMs directly, each slice through its own
       clock gate
   * - ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - the ring stops and ring-domain registers at every level, never gated

In the ``shift`` mode both clocks run at 10 ns.

Slice clock gates
~~~~~~~~~~~~~~~~~

Each slice's clock comes from its own ``tsf_clock_gate`` (an
``ICGx2_ASAP7_75t_R``), placed beside that slice's clock pin. The enable is
registered at the top. It is high while any of these holds:

* the slice holds a block (blocks sent to it less markers received from it),
* the dispatcher has chosen one of its lanes for the next block, early enough
  that the clock runs before the first dispatch beat reaches the slice,
* the merger still owes it row credits, and for 8 cycles after the last one
  leaves the merger (the credit needs 4 cycles to reach the slice's counter,
  and the rest covers the enable register and the gate's latch),
* its ``core_clk_req``, synchronized into ``clk`` at the top, is high,
* either reset is asserted, and for 32 ``clk`` cycles after it is released.
  The ring reset reaches this term through a ``clk`` synchronizer of its own
  at the top.

The top tracks blocks sent and markers received per slice, so no busy port
is needed. The credit term exists because credits returned to a gated slice
would be lost and the slice would hang once the merger's output stalls after
its last marker. The reset term exists so that the released core reset
crosses the spine while the slice is clocked, and so that a ring reset alone
can clear the core half of a gated slice's crossing.

The gate closes within two cycles after the last of these terms ends (the
enable register and the gate's latch), and the idle power target rests on
that. A gate that stays open longer changes no port, because an idle slice
holds its state, so only the idle power figure shows it. A gate that closes
at the core reset's release also changes no port in this design. The slice
then holds its boundary reset register at 0 until the start term or
``core_clk_req`` opens the gate. The first edge releases it, and the next
edge takes the first dispatch beat, so the beat is kept with no cycle to
spare. A crossing request passes the stop's two-flop synchronizer first. The
reset term keeps the slice from resting on that margin.

Every clock gate, those that synthesis infers included, has its test enable
(SE) tied to ``test_mode`` of its level.

Reset distribution
~~~~~~~~~~~~~~~~~~

* Each reset has one two-flop synchronizer at the top in its own domain. The
  synchronized ring reset also passes a ``clk`` synchronizer that feeds only
  the gate hold.
* The synchronized core reset reaches the slices through ``clk`` registers in
  the spine, and each slice registers it at its boundary.
* The synchronized ring reset travels with the ring through one ``ring_clk``
  register per stop, placed at the top beside the stop that it feeds, and
  each slice registers it at its boundary.
* Inside both levels every reset is synchronous, so every flop can be a scan
  flop (ASAP7 scan flops have no asynchronous reset).
* Datapath registers whose contents a valid flag guards carry no reset.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes are listed in the interface note, section Resets. They follow
from the structure above.

* A core reset alone clears every block in flight, tags, credits and the
  query valid flags, and cuts the input packet in progress. The ring keeps
  running. A core-register access that the ring holds waits with its request
  raised, and its core half performs it after the reset. ``s_axis_tready``
  stays low until the whole core domain is out of reset and every slice gate
  has run.
* A ring reset alone drops the packet in the ring and clears every stop's
  ring-domain registers except the query staging words. Blocks in flight
  continue. The ring half of a crossing drops its request, and the core half
  (clocked through the gate hold) returns its acknowledge to idle. A commit
  whose request reached the core half before the reset is performed whole,
  and otherwise not at all.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A synchronous reset keeps its length along the registers that carry it, so
the minimum length is set by what must be in reset at the same time and by
the crossings that the reset cuts, not by the length of the path. Each term
below gives the pin length that it needs, one cycle of sampling uncertainty
at the synchronizer included.

.. list-table:: ``rst_n``, in ``clk`` cycles
   :header-rows: 1

   * - Term
     - Needs
   * - The top's first reset register and a slice's last one must be in reset
       in the same cycle, so that no row or credit in flight survives. Between
       them lie the gate enable register and the gate latch (2), and the
       top's reset register, the spine register, the slice boundary register
       and the slice's reset fanout register (4)
     - 8
   * - A crossing cut after its core half raised the acknowledge. The ring
       half may have seen it, and then drops its request within three
       ``ring_clk`` edges (27 ``clk`` cycles). The core half's two-flop
       synchronizer (2) must see the request low before the core half leaves
       reset, or it would repeat the access and raise an acknowledge that
       nobody waits for
     - 30
   * - Minimum length of ``rst_n``
     - 32

The crossing term sets the length, and we round it up to 32 cycles, the same
count as the gate hold after the release.

.. list-table:: ``ring_rst_n``, in ``ring_clk`` cycles
   :header-rows: 1

   * - Term
     - Needs
   * - Every stop must be in reset in the same cycle, or a packet could move
       from a stop not yet in reset into one already out of it. The wave
       from the top's stop to the last slice's ring logic passes one register
       per stop and the slice's boundary register (5)
     - 7
   * - A crossing cut by the reset. The ring half raises a new request only
       after its synchronized acknowledge is low, so this needs no extra
       length
     - 1
   * - Minimum length of ``ring_rst_n``
     - 8

The wave term sets the length, and we round it up to 8 cycles. The core half
of a crossing needs ``clk`` running while its request falls.
The gate hold covers that, because the last stop enters reset at most 8
``ring_clk`` cycles (72 ``clk`` cycles) after the pin falls, while the gate
stays on for the whole reset plus 32 ``clk`` cycles.

Both resets may be asserted together, in any order and overlap.

Ready after reset
~~~~~~~~~~~~~~~~~

``s_axis_tready`` rises within 40 ``clk`` cycles after ``rst_n`` rises. The
synchronizer releases within 3 cycles, the gate hold runs 32 cycles from
there, and the ready register follows, 36 cycles in all. No port accepts a transfer while the
logic behind it is in reset. A ring stop drops packets in the first three
``ring_clk`` cycles after its own reset ends. Because the ring reset moves
with the ring, a packet accepted at the top never overtakes the release.

Crossings
---------

The only clock crossing is between ``ring_clk`` and ``clk``, inside each ring
node and in the clock control.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - ``rst_n``
     - pin
     - ``clk``
     - reset synchronizer
   * - ``ring_rst_n``
     - pin
     - ``ring_clk``
     - reset synchronizer
   * - synchronized ring reset
     - ``ring_clk``
     - ``clk`` (gate hold)
     - synchronizer
   * - ring node request
     - ``ring_clk``
     - ``clk``
     - synchronizer
   * - ring node acknowledge
     - ``clk``
     - ``ring_clk``
     - synchronizer
   * - address, write flag, write data
     - ``ring_clk``
     - ``clk``
     - qualified, held from before the request until the acknowledge returns
   * - read data
     - ``clk``
     - ``ring_clk``
     - qualified, held from the acknowledge until the request falls
   * - ``core_clk_req`` of each slice
     - ``ring_clk``
     - ``clk`` (gate enable)
     - synchronizer at the top

The handshake is four-phase. ``core_clk_req`` is high from the request until
the acknowledge has returned to 0 on the ring side, so the slice's gate stays
on for the whole access. A ring stop holds one packet at a time. An access to
a core register holds the packet at its stop until the crossing completes,
and the returned ``ack`` means that the access took effect. A stop that holds
a packet drops any other that reaches it. The host therefore keeps one packet
in the ring.

Scan
----

* Every flop is a scan flop (``SDFHx1_ASAP7_75t_R``, which has only QN, so
  chains invert).
* A slice has chains 0 to 3 on ``clk`` and chain 4 on ``ring_clk``. The RTL
  ties a slice's ``scan_out`` to 0, and the flow swaps and stitches the flops.
* At the top, chain *c* runs through the top's own segment and then slices 0
  to 3. On chains 0 to 3 a lockup latch (``DLLx1_ASAP7_75t_R``) sits at each
  slice's ``scan_in``, because the clock source changes from the top's tree
  to a slice gate there. Chain 4 stays on the ungated ring tree.
* Ports ``scan_en``, ``test_mode``, ``scan_in[4:0]`` and ``scan_out[4:0]``.
  No chain ends on a synchronizer's first stage.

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

``test_mode`` holds every clock gate open in ``shift``, so all registers shift
on every edge.

Floorplan
---------

Slice size
~~~~~~~~~~

The plan first assumed 24,000 cells at about 0.16 um2 per slice and 14,000
for the top's own logic. The first synthesis (R01) gave about 30,000 and
22,500, since every ASAP7 flop is a DFFHQN with an inverter on its output.
The sizes below follow the synthesis of the current RTL, which adds the
prefetch stage registers and the query entry copy to the frozen RTL of
commit 64f7949.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Area (um2)
   * - Standard cells after synthesis
     - 31,526 cells, 9,143 of them flops
     - 4,758
   * - With scan flops
     - flops swapped for SDFH at the floorplan
     - 5,591
   * - After clock tree, repair and hold buffers
     - about +19% (``area_growth`` 1.19)
     - 6,653
   * - Stream buffers
     - 4 x 33.25 x 46.80
     - 6,224
   * - Row FIFO
     - 2 x 8.36 x 33.60
     - 562
   * - Macros
     - 6,224 + 562
     - 6,786
   * - Core at 53%
     - 6,653 / 0.53 + 6,786, on whole rows at 1.3:1
     - 19,334 (159.84 x 120.96 um)
   * - Outline
     - core, 2.16 um margins south and north, 1.08 um west and east
     - 20,295 (162.00 x 125.28 um)

Utilization is standard-cell area (taps included, fill and decap excluded)
over core area less macro area, measured on the routed database. The
floorplan script sizes the core in the same way from the synthesized cells
with their scan twins: the height on whole rows of 2.16 um, the width from
the area in steps of 0.432 um. Where that die falls under the least area of
the frozen outline (19,850 um2), the core is widened by whole steps until it
meets it, and a die over the greatest (20,450 um2) stops the floorplan. The
routed slice of R24 (layout S11) holds 6,639 um2 of cells at 52.91% (A0) and
53.26% (B0).

Slice placement
~~~~~~~~~~~~~~~

* All slice ports are on the long south edge (162 um), which faces the spine.
* Lane 0's two stream buffers are stacked at the west edge, placed MY with
  their pins facing east. Lane 1's are stacked at the east edge, placed R0
  with their pins facing west. A stack is 93.6 um tall in a 121 um core.
* Each lane's logic fills the middle toward its own buffers, leaving about
  75 um of width between the stacks.
* The compactor and row FIFO sit at the middle of the south edge, beside the
  row pins. The timestamp register file is placed MY west of the compactor
  and the value register file R0 east of it, so both pin edges face it.
* Macros are placed R0 or MY only, each with a halo of about 1 um. The hold
  buffers for a macro's inputs go in the logic beside its pin edge.

.. list-table:: Slice pins, west to east on the south edge
   :header-rows: 1

   * - Group
     - Place
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``core_clk_req``
     - one fifth of the edge from the west corner
   * - ``disp_credit[0]``
     - just west of the dispatch group, on lane 0's side
   * - ``disp_*``, with ``clk`` in the middle of the group
     - centred on the edge, between the two lanes
   * - ``row_*``, ``row_credit``
     - centred on M3, over the channel between the register files
   * - ``disp_credit[1]``
     - just east of the dispatch group, on lane 1's side
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - four fifths of the edge from the west corner

Ports other than the rows are on M5 at 0.144 um, so the dispatch group with
the clock takes about 44 um of the 162 um edge. The 132 row pins on M3 at
0.108 um take about 14 um.

Top size
~~~~~~~~

The top is 2:1 with a horizontal spine. Slices 0 and 1 sit in the north row
(R0, ports facing south), slices 2 and 3 in the south row (MX, ports facing
north). Slice 0 is north-west, 1 north-east, 2 south-east and 3 south-west,
so the ring and the scan chains run in a U and cross the middle of the spine
only twice. The channel between the two slices of a row is at most 12 um.

* Height: 2 x 125.28 um of slice outlines and a spine of 30.24 um give a core
  280.80 um high.
* Width: at 2:1 the core is 561.60 um wide. Two slices of 162.00 um and a
  channel of 10.80 um leave 113.62 um at the west end and 113.18 um at the
  east end for the end blocks.
* The die's east edge must end half a bump pad past an M9 bundle of the
  mesh, and the floorplan script widens the core until it does. With a
  2.16 um margin the outline is 565.92 x 285.12 um, 161,355 um2, which meets
  that already.

The first plan, from the estimated slice of 142 x 109 um, gave about
500 x 250 um.

* The dispatcher, the query table and the top's ring node and core registers
  fill the west end beside the AXI input pins. The query table is placed MY
  with its pins facing east.
* The merger and the descriptor queue fill the east end beside the output
  pins. The descriptor queue is placed R0 with its pins facing west, toward
  the merger.
* The clock control sits at the centre of the spine. Each slice gate sits
  beside its slice's clock pin, in the middle of the slice's edge.

Spine width
~~~~~~~~~~~

The top routes signals on M1 to M7 and can cross a slice only on M7, which
is vertical, so every horizontal bus stays in the spine. We counted the wires
that cross the spine's middle.

.. list-table::
   :header-rows: 1

   * - Wires across the middle
     - Count
   * - Dispatch bus to the east column (256 data, 48 header, first, last,
       lane, two valids)
     - 309
   * - Row buses of the west column (2 x 131)
     - 262
   * - Descriptor writes to the east end (64 data, 8 address, enable)
     - 73
   * - Ring, with its reset, crossing twice (2 x 52)
     - 104
   * - Tag release and trailer count toward the west end
     - 10
   * - Scan chains, crossing twice (2 x 5)
     - 10
   * - Credits, resets, gate enables, ``core_clk_req``, test controls
     - about 14
   * - Total
     - about 780

.. list-table:: Horizontal routing in ASAP7 (technology LEF pitches)
   :header-rows: 1

   * - Layer
     - Pitch (nm)
     - Tracks per um
   * - M2
     - 36
     - 27.8
   * - M4
     - 48
     - 20.8
   * - M6
     - 64
     - 15.6

M3, M5 and M7 are vertical and carry the drops from the spine into the slice
pins. We keep M2 for the spine banks' own wiring and count M4 and M6 for the
through buses, 36.5 tracks per um. At 60% track use a spine of 30 um carries
about 660 wires on M4 and M6. The rest (about 120) take M2 in the middle
stretch between the column banks, where no cell sits, at 16.7 wires per um.
The first estimate of about 620 wires left out the descriptor writes and the
second ring crossing. Should the middle stretch fill with cells, the spine
grows to about 36 um and the top to about 255 um.

The longest register-to-register hop in the spine, from the dispatcher to the
east column's bank or from the west column's bank to the merger, is about
230 um of buffered wire. The flat timing of the first full pass decides
whether a second bank is needed.

Pins and channels
~~~~~~~~~~~~~~~~~

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``s_axis_*`` (259)
   * - East
     - ``m_axis_*`` (611)
   * - South, west end
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``, ``scan_*``,
       ``test_mode``
   * - South, middle
     - ``clk``, ``rst_n``

``clk`` and ``rst_n`` climb the channel between slices 3 and 2 to the clock
control at the centre of the spine, so the top's tree starts from the centre.
That channel carries no other signal. The channel between slices 0 and 1
carries none.

Power
-----

* A slice carries its grid on M5 (vertical) and M6 (horizontal) over the
  standard-cell rails, with its power pins on M6. Its M5 straps cross the
  macros' M4 supply stripes.
* The top has its own rails and M5/M6 straps in the spine and the ends, and a
  mesh on M8 and M9 fed from bump positions given as power sources. It joins
  each slice's M6 pins by M7 pairs every 25 um and M8 straps over the slice.
* The sign-off drop analysis draws a slice's whole current at the middle of
  each of its pin straps. Each pin strap therefore gets its own M7 stub at
  its middle, from the pin to a 2 um M8 strap of its rail beside the pin
  pair, and the M7 pair on the centre line gives way to the stubs. On the
  routed top this took the slices' drop from 18.1 mV to under 11 mV (run
  R15).
* The bumps of each rail lie on a 50 um grid, the rails 25 um apart in both
  directions, with 16 um pads. Each rail's M9 is a bundle of five straps
  under each column of its bumps, placed so that both rails' bumps lie
  within 14.1 um of the slices' centre lines, where the slices draw their
  current. The highest VDD row lies as high as the die allows, which feeds
  the corner cells along the north edge. ``signoff/tsf_top_bumps.toml``
  lists the feed points, and a pad that would overhang the die is left out.
* The 3% static IR budget is split 2% for the top (14 mV at the typical
  0.7 V) and 1% for a slice (7 mV), because the drops of the two levels add.
* The top's IR analysis draws each slice's own full-load power at the slice's
  M6 pins. The sign-off command takes a hardened block's own run's power by
  default, and the top's IR run must show that it did, or the top is checked
  without its main load.

.. list-table:: Macro power for IR (estimates)
   :header-rows: 1

   * - Macro
     - Power
     - Count
     - Total
   * - ``fakeram7_64x256``
     - 4 mW
     - 17
     - 68 mW
   * - ``fakeram_256x64``
     - 4 mW
     - 1
     - 4 mW
   * - ``fakeregfile_128x64``
     - 3 mW
     - 8
     - 24 mW

A slice's macros draw 22 mW, about 31 mA at 0.7 V. The kit has no power
views for these macros, so these figures and every IR result that uses them
are estimates.

Idle standard-cell power, with clocks running and nothing in flight, must
stay under 15% of full load. The slice gates stop about 85% of the cells, and
the top's wide registers (dispatch banks, merger FIFOs, query staging) are
clock gated through their enables. The bench's idle run marks its idle window
with ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``, and a project script
compares the power of that window with the workload's.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - ``clk`` period
     - 1.111 ns
     - 1.111 ns
   * - ``ring_clk`` period, both clocks in ``shift``
     - 10 ns
     - 10 ns
   * - Setup uncertainty
     - 33 ps
     - 33 ps
   * - Hold uncertainty (SS and FF)
     - 5 ps
     - 10 ps
   * - Max transition, all nets
     - 90 ps
     - 65 ps
   * - OCV derate, early and late, cells and nets
     - 5%
     - 5%
   * - Derate on typical-only macros
     - 10%
     - 10%
   * - Skew in the core domain across the hierarchy
     - 100 ps
     - 100 ps
   * - Slice clock insertion delay at SS
     - 250 ps
     - frozen
   * - AXI input delay
     - 500 ps
     - 500 ps
   * - AXI output delay
     - 445 ps
     - 445 ps
   * - Ring port delays, in and out
     - 4.5 ns
     - 4.5 ns

Corners are ASAP7's SS (0.63 V, 100 C), TT and FF. Setup is closed at SS
with OCV, hold at SS and FF.

Clock tree
~~~~~~~~~~

The slice tree's insertion delay is budgeted at 250 ps at SS. The top's tree
reaches each slice clock pin (through its gate) early by that amount, so the
slice's registers see the clock when the top's registers do, within the
100 ps skew budget. The top is balanced to the latency that the slice's
timing views give, whose greatest value is the slice's latest register.
The slice registers that take data from the top and return it lie at the
early end of the slice's tree, so each slice's clock gate is then fed
about 30 ps later at SS through one buffer (layout T10, run R16).

The skew is judged between registers joined by a path, across both levels
of the flat netlist with extracted parasitics, less the clock uncertainty
(the flat timing check). The layout's own report with the views' least and
greatest insertion spans every register, joined or not, and is read as an
estimate only.

Top ports
~~~~~~~~~

An AXI input leaves 1.111 - 0.500 - 0.033 = 0.578 ns to reach its boundary
register. An AXI output leaves 1.111 - 0.445 - 0.033 = 0.633 ns from its
register. The ring ports leave 5.5 ns inside.

Slice ports
~~~~~~~~~~~

Every slice port runs from a register to a register through wire alone, one
side in the spine and the other inside the slice. We start from an even
split and set the final budgets from the flat timing of the spine.

.. list-table:: First slice port budgets (``clk`` ports)
   :header-rows: 1

   * - Ports
     - Max delay outside
     - Min delay outside
   * - Inputs (``disp_*``, ``row_credit``)
     - 0.55 ns
     - 0.03 ns (a spine flop's clock-to-output at FF)
   * - Outputs (``disp_credit``, ``row_*``)
     - 0.55 ns
     - 0.0 ns

The slice's ring ports take the top's 4.5 ns. ``core_clk_req`` is a ring
domain output that the top synchronizes. Flat timing across the hierarchy is
the project's own check, because the sign-off command times the top by the
slice's Liberty alone. Hold inside a slice reads a few ps worse flat than
alone.

Timing exceptions
~~~~~~~~~~~~~~~~~

The only exceptions are on the crossings and the two reset pins. Each gets a
``set_max_delay -ignore_clock_latency`` of one ``clk`` period and a
``set_false_path -hold``. Held data is stable before the request or
acknowledge that qualifies it has passed its two-flop synchronizer, so a
bound of one ``clk`` period keeps it well inside that window. No multicycle
path is planned inside a clock.

Cell mix
~~~~~~~~

* SLVT cells are at most 32% of the cells of each level.
* Hold buffers stay under 10% of cell area at each level, after the ECO too.

B0 ECO plan
-----------

A0 closes with the base margins. B0 raises hold uncertainty to 10 ps and
cuts max transition to 65 ps, on the routed A0 database of the slice master
and of the top, one script each.

* The ECO only adds buffers and resizes cells, adding, resizing or moving at
  most 3% of the routed A0 standard cells per level (1,227 of 40,913 in the
  slice and 1,406 of 46,877 at the top, taps and fill not counted).
* Logic, macros, pins, outline and the clock tree stay frozen, and each level
  is proved equivalent to the frozen RTL. Setup WNS at SS stays at zero.
* Because the ECO may not touch the tree, the A0 clock nets at both levels,
  gate outputs and the nets to the slice clock pins included, are built to
  65 ps with margin. A clock-net slew check against 65 ps runs before A0 is
  frozen.
* The A0 flow repairs with a production flow's ordinary margins, not to B0's
  limits, and keeps whitespace near the boundary registers for hold buffers.
* The first full pass counts, per level, the hold endpoints under 10 ps of
  slack and the nets between 65 and 90 ps of transition. The top has about
  1,770 core-domain endpoints facing the slices, and a quarter of them under
  10 ps would need the top's whole 3%, so the count decides before A0 is
  closed whether more margin is needed there.

RTL freeze
----------

The RTL was frozen at commit 64f7949, after the first full pass to GDS at
both levels and the fixes that the four-state check and the sign-off
command's mutant baseline called for. The RTL of the current layouts (S11 and
T16) adds the mends of two defects to it, the query entry of a waiting
block and the prefetch of wide codes (R24). ``LANES`` stays 2 (the first
synthesis's count and area are in the run records). From the freeze on, an
RTL change needs a reason from a report, a review or a failing test, written
in its commit message, and the B0 ECO changes no RTL.

Estimates
---------

These figures rest on the kit's abstract or typical-only SRAM views, or on
counts made before synthesis, and are estimates until measured:

* every macro timing figure (clock-to-output, setup, hold) and the paths
  through macros,
* macro power and every IR figure that uses it,
* cell area after the clock tree and repair, on which the outlines rest,
* the slice's timing as the top sees it through the slice's Liberty.

Measured results are kept with the runs and in the README, not here.
