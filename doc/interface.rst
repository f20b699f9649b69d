Michigan-TSF interface
======================

This note defines what is seen at the ports of ``tsf_top`` and ``tsf_slice``
and in the ring's registers, fully enough to verify the block from. Bit
numbers count from 0 at the least significant bit. All multi-bit fields are
unsigned unless stated otherwise. ``LANES`` is ``tsf_pkg::LANES`` (2), and
``LANE_BITS`` is ``max(1, clog2(LANES))``.

Block format
------------

A block is one AXI4-Stream packet on ``s_axis_*``. Its first beat is the
header, its last beat carries ``s_axis_tlast``. The timestamp stream occupies
the ``ts_beats`` beats after the header, and the value stream the
``value_beats`` beats after those.

.. list-table:: Header beat (``s_axis_tdata`` of beat 0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``series_id``
     - copied into the trailer
   * - 37:32
     - ``query``
     - query table entry that the block is filtered with
   * - 41:40
     - ``predicate``
     - 0 range, 1 above, 2 below, 3 pass all
   * - 60:48
     - ``point_count``
     - points in the block, the raw first sample included (0 to 8191)
   * - 69:64
     - ``ts_beats``
     - timestamp stream length in beats (1 to 62)
   * - 77:72
     - ``value_beats``
     - value stream length in beats (1 to 62)

All other header bits are reserved, must be written as 0 and are ignored.

A stream is a bit string read MSB first: stream bit 0 is bit 255 of the
stream's first beat, stream bit 255 is bit 0 of that beat, and stream bit 256
is bit 255 of the next beat. Each stream opens with its first sample raw in
64 bits (stream bits 0 to 63, most significant bit first). Point 0 is
``(t0, v0)``. Points 1 to ``point_count - 1`` follow as codes, packed without
gaps. Bits after the last code are ignored.

Timestamp codes
~~~~~~~~~~~~~~~

Point *i* has delta ``d(i) = t(i) - t(i-1)`` and delta-of-delta
``D(i) = d(i) - d(i-1)``, with ``d(0) = 0``, so the first delta is coded
against a previous delta of zero. All timestamp arithmetic is modulo 2^64.

.. list-table::
   :header-rows: 1

   * - Prefix
     - Field
     - ``D``
   * - ``0``
     - none
     - 0
   * - ``10``
     - 7 bits, two's complement
     - -64 to 63
   * - ``110``
     - 9 bits, two's complement
     - -256 to 255
   * - ``1110``
     - 12 bits, two's complement
     - -2048 to 2047
   * - ``1111``
     - 32 bits, two's complement
     - -2^31 to 2^31-1

The field follows its prefix MSB first and is sign-extended to 64 bits.
An encoder may use any code whose range holds ``D``; the decoder accepts all.

Value codes
~~~~~~~~~~~

Point *i* has ``x(i) = v(i) XOR v(i-1)`` on the 64-bit pattern of the double.
The decoder keeps a leading-zero count ``L`` and a meaningful length ``M``,
which start at ``L = 0`` and ``M = 64`` for each block.

.. list-table::
   :header-rows: 1

   * - Prefix
     - Fields
     - ``x``
   * - ``0``
     - none
     - 0 (value repeated)
   * - ``10``
     - ``M`` meaningful bits
     - meaningful bits shifted left by ``64 - L - M``, with the stored ``L`` and ``M``
   * - ``11``
     - 5-bit ``L``, 6-bit ``M`` (0 means 64), then ``M`` meaningful bits
     - as above, after ``L`` and ``M`` are replaced

A ``11`` code with ``L + M > 64`` is a field error.

Filtering
---------

A point passes when its timestamp lies in the query's time window and its
value meets the predicate. The query table entry is 256 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - ``value_low`` (FP64)
   * - 127:64
     - ``value_high`` (FP64)
   * - 191:128
     - ``time_low`` (unsigned)
   * - 255:192
     - ``time_high`` (unsigned)

* Time window: ``time_low <= t <= time_high``, unsigned 64-bit.
* Range: ``value_low <= v <= value_high``. Above: ``v > value_low``.
  Below: ``v < value_high``. Pass all: no value compare, so every point in
  the window passes, NaN included.
* Compares follow IEEE 754: -0 equals +0, infinities order normally, and a
  compare with a NaN (point or bound) is false, so a NaN never passes a range,
  above or below predicate.

Statuses
--------

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
     - Rows
   * - 0
     - ``OK``
     - block decoded whole
     - all passing points
   * - 1
     - ``QUERY``
     - the query entry was not valid when ``s_axis`` accepted the header
     - none
   * - 2
     - ``LENGTH``
     - ``ts_beats`` or ``value_beats`` is 0, or the packet does not have
       exactly ``1 + ts_beats + value_beats`` beats, or has more than 64
     - none
   * - 3
     - ``OVERRUN``
     - a code runs past the end of its stream
     - passing points before the failing one
   * - 4
     - ``FIELD``
     - a value code with ``L + M > 64``
     - passing points before the failing one

``LENGTH`` wins over ``QUERY``, and ``QUERY`` wins over ``OK``, ``OVERRUN``
and ``FIELD``. A block on a valid entry with ``point_count = 0`` and correct
lengths ends with ``OK`` and no rows. In ``OVERRUN`` and ``FIELD`` the point
whose code fails and every later point are dropped; the first of the two
streams to fail, in point order, names the status, and the timestamp stream
wins a tie on one point. A ``11`` value code with ``L + M > 64`` is a field
error when its prefix and both length fields lie inside the stream, and an
overrun otherwise.

AXI input
---------

``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata[255:0]`` and
``s_axis_tlast`` follow AXI4-Stream. ``s_axis_tready`` is low at every rising
``clk`` edge from the eighth after ``rst_n`` falls until the whole core domain,
slices included, is out of reset and every slice clock gate has run (at most
40 ``clk`` cycles after ``rst_n`` rises). With output space and free lanes the
input accepts one beat every cycle, blocks back to back, with no idle cycle
between packets.

A header that waits for a free lane, and at most one beat after it (which can
be the next packet's header), may be accepted and held until a lane is free.
Nothing more is accepted meanwhile. The same holds for a header that waits for
its tag or for a commit (see `Meeting requests`_).

A packet with more than 64 beats is cut: the first 64 beats are dispatched,
the rest are accepted and dropped, and the block ends with ``LENGTH``.

AXI output
----------

``m_axis_tvalid`` is low at every rising ``clk`` edge from the eighth after
``rst_n`` falls until the reset ends. Each beat carries up to four 128-bit
slots. Slot *k* is ``m_axis_tdata[128k+127:128k]``,
``m_axis_tkeep[16k+15:16k]`` (all ones for a used slot, all zeros otherwise)
and ``m_axis_tuser[8k+7:8k]``. Used slots are the lowest ones.
``m_axis_tlast`` is 1 on every beat, so each beat stands alone. A beat holds
at most one entry (row or trailer) from each slice, and at most one trailer.

.. list-table:: Slot user bits
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - 1 for a trailer, 0 for a row
   * - 4:1
     - global lane number, ``slice * LANES + lane``
   * - 7:5
     - 0

A row slot holds the timestamp in bits 127:64 and the value in bits 63:0.

.. list-table:: Trailer slot
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - ``series_id``
   * - 39:32
     - block tag
   * - 45:40
     - ``query``
   * - 47:46
     - ``predicate``
   * - 60:48
     - ``point_count``
   * - 76:64
     - passed rows
   * - 82:80
     - status
   * - other bits
     - 0

Rows of one lane leave in decode order, and the lane's trailer follows its
last row. A lane's blocks leave in the order in which ``s_axis`` accepted them.
The order between lanes is free, for rows and trailers alike, within a slice
and between slices. Tags are issued 0, 1, ... 255, 0, ... in input order.

Output only backpressures when ``m_axis_tready`` is low or a slice has more
than one row a cycle to send. When both lanes of a slice pass every point,
that slice delivers one row per cycle, so a whole-block query runs at one
point per cycle per slice. Markers and block starts take some of those cycles,
and over a run of such blocks of 250 points or more the rate is at least 95% of
one point per cycle per slice.

Latency: from the cycle that accepts a block's last beat to the cycle that
shows its first row on ``m_axis_tvalid`` is at most ``24 + k`` cycles, where
``k`` is the index of the block's first passing point, when its lane was idle
(both buffers free and no decode running) when the header was accepted, no
other block is decoding in the same slice, and ``m_axis_tready`` stays high.

Ring
----

The ring is a chain of stops clocked by ``ring_clk``: the top (hop 0), then
slices 0, 1, 2 and 3 (hops 1 to 4), then ``ring_out_*`` of the top. A packet
is the five signals ``valid``, ``write``, ``ack``, ``addr[15:0]`` and
``data[31:0]``, one ring cycle long.

* ``addr[15:12]`` is the hop count and ``addr[11:0]`` the register number.
* A stop that receives a packet with ``ack = 0`` and a hop count above 0
  passes it on with the count less one. With a count of 0 it performs the
  access and passes the packet on with ``ack = 1``; a read returns the register
  in ``data``, a write returns the written data. A packet with ``ack = 1``
  passes unchanged.
* A packet that returns with ``ack = 0`` named no stop. It returns with its
  hop count reduced by five, one for each stop that it passed.
* Only one packet may be in the ring. The sender waits for its packet to
  return on ``ring_out_*`` before it sends the next. A stop that holds a
  packet drops any other packet that reaches it.
* An access to a register in the core domain holds the packet at its stop
  until the crossing has completed, so the returned ``ack`` means that the
  write took effect. While the core reset is asserted such an access waits,
  and completes after the reset ends.
* An unmapped register reads 0 and ignores writes, with ``ack = 1``.
* A write to an RO register is ignored and returns with ``ack = 1``.
* A packet can still return on ``ring_out_*`` up to five ``ring_clk`` cycles
  after ``ring_rst_n`` falls, and its ``ack`` then means what it always does.
* Packets presented while ``ring_rst_n`` is low, or in the first three
  ``ring_clk`` cycles after it rises, are dropped. From the fourth cycle on,
  every packet is accepted.

Top registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Domain
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - ring
     - 0x74736601
   * - 0x001
     - ``SCRATCH``
     - RW
     - ring
     - 32 bits, 0 after ring reset
   * - 0x002
     - ``STATUS``
     - RO
     - core
     - bit 0: input ready; bits 16:8: ``BLOCKS_IN`` less ``TRAILERS_OUT``,
       up to 2 cycles behind; other bits read 0
   * - 0x003
     - ``BLOCKS_IN``
     - RO
     - core
     - blocks whose header has left the input for a lane, wraps
   * - 0x004
     - ``TRAILERS_OUT``
     - RO
     - core
     - trailers sent, wraps
   * - 0x008 to 0x00F
     - ``QUERY_STAGE0`` to ``7``
     - RW
     - ring
     - staging word *k* is entry bits ``32k+31:32k``; not reset
   * - 0x010
     - ``QUERY_COMMIT``
     - WO
     - core
     - bits 5:0 entry; bit 8 = 1 writes the staged entry and sets it valid,
       bit 8 = 0 clears its valid flag; bits other than 5:0 and 8 are
       ignored; reads 0
   * - 0x011
     - ``QUERY_VALID_LO``
     - RO
     - core
     - valid flags of entries 31 to 0
   * - 0x012
     - ``QUERY_VALID_HI``
     - RO
     - core
     - valid flags of entries 63 to 32

Slice registers (hops 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Domain
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - ring
     - 0x74737301
   * - 0x001
     - ``SCRATCH``
     - RW
     - ring
     - 32 bits, 0 after ring reset
   * - 0x002
     - ``CORE_SCRATCH``
     - RW
     - core
     - 32 bits, 0 after core reset
   * - 0x004 + lane
     - ``BLOCKS_DONE``
     - RO
     - core
     - blocks ended by the lane, wraps
   * - 0x008 + lane
     - ``ROWS_PASSED``
     - RO
     - core
     - rows passed by the lane, wraps
   * - 0x00C + lane
     - ``ERRORS``
     - RO
     - core
     - blocks ended by the lane with a status other than ``OK``, wraps

Meeting requests
~~~~~~~~~~~~~~~~

* A commit and a block header: a block uses the query entry as it was when
  ``s_axis`` accepted its header. A commit whose ``ack`` returned before then
  is seen, and one sent after it is not.
* A descriptor write (new block) and a trailer's descriptor read in one cycle:
  the write goes first and the read follows a cycle later. They never name the
  same tag, so the order is free.
* Tag reuse: a tag is free again in the cycle after its trailer has left on
  ``m_axis``; the input stalls while the next tag in order is still in use.
  The header of the block that needs that tag, and at most one beat after it
  (which can be the next packet's header), may be accepted and held until the
  tag is free. Nothing more is accepted meanwhile.
* A commit or clear holds the next block header at the input for three
  cycles, from the commit's second cycle on.
* A dispatch or row credit returned in the same cycle as one is taken leaves
  the count unchanged. A credit returned in cycle *t* can be used from *t+1*.

Resets
------

Both resets are active low and taken by a two-flop synchronizer at the top.
Inside, both are synchronous. The synchronized ring reset is also taken into
the ``clk`` domain, at the top to hold the slice clock gates on, and at each
ring stop to clear the core half of that stop's crossing. Until both resets
have been applied once after power-up, the state of the block is undefined,
and a stop may start one crossing from its power-up state.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves
   * - ``rst_n``
     - 32 ``clk`` cycles
     - every block in flight, the dispatcher, merger, descriptor queue, tags,
       credits, query valid flags, slice lanes, FIFOs and core registers
     - the ring domain, staged query words and the query table's contents
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - the packet in the ring and every ring stop's ring-domain registers
       except the query staging words
     - the core domain; blocks in flight continue undisturbed

A core reset alone cuts the packet on ``s_axis`` that is in progress. After
``s_axis_tready`` rises again the host must start a new packet. A ring access
to a core register that is waiting when a core reset starts completes after
the reset. A core-register write whose packet returns after ``rst_n`` falls
may have taken effect before the reset, which then clears it, or after it. A
core-register write or commit in flight when a ring reset starts is performed
whole or not at all. Its packet is lost, unless it returns within five
``ring_clk`` cycles after ``ring_rst_n`` falls (see `Ring`_), in which case its
``ack`` means what it always does.
The core reset's minimum length also covers the ring-side handshake, so it
must not be shortened. Both resets may be asserted together, in any order and overlap.
Every slice clock gate is held on while either reset is asserted and for 32
``clk`` cycles after it, so that the slices' halves of every crossing are
cleared.

Slice ports
-----------

Every slice port is registered at the slice boundary. ``clk`` is the slice's
gated clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``disp_valid``
     - in
     - 1
     - a dispatch beat
   * - ``disp_lane``
     - in
     - ``LANE_BITS``
     - lane within the slice
   * - ``disp_first``, ``disp_last``
     - in
     - 1
     - first and last beat of a block (both on a one-beat block)
   * - ``disp_hdr``
     - in
     - 48
     - on the first beat: header fields below; on a last beat that is not the
       first: bit 0 set when the packet was cut at 64 beats
   * - ``disp_data``
     - in
     - 256
     - first beat: the query entry; later beats: payload beats in order
   * - ``disp_credit``
     - out
     - ``LANES``
     - one-cycle pulse when a lane frees a stream buffer
   * - ``row_valid``
     - out
     - 1
     - a row or an end-of-block marker
   * - ``row_data``
     - out
     - 128
     - row: timestamp 127:64, value 63:0; marker: tag 7:0, passed rows 20:8,
       status 23:21, other bits 0
   * - ``row_lane``
     - out
     - ``LANE_BITS``
     - lane within the slice
   * - ``row_end``
     - out
     - 1
     - the beat is an end-of-block marker
   * - ``row_credit``
     - in
     - 1
     - one-cycle pulse per row or marker that the merger has taken from the
       slice's input FIFO; the slice starts with 8 credits
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - 1, 1, 1, 16, 32
     - ring packet
   * - ``core_clk_req``
     - out
     - 1
     - ring domain: a crossing into or out of the core domain is pending
   * - ``clk``, ``rst_n``
     - in
     - 1
     - gated core clock; core reset from the spine
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - ring clock; ring reset from the previous stop's register
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 5, 5
     - scan

Each ``scan_out`` bit is defined only while ``scan_en`` is 1. In function it
follows the last flop of its chain, a data register that a reset may leave
unknown, and the chip must not use it. The same holds for the top's
``scan_out``.

.. list-table:: ``disp_hdr`` on the first beat
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - tag
   * - 20:8
     - ``point_count``
   * - 26:21
     - ``ts_beats``
   * - 32:27
     - ``value_beats``
   * - 34:33
     - ``predicate``
   * - 35
     - query entry valid
   * - 47:36
     - 0

At the slice's ports, from the cycle in which a block's last dispatch beat is
on ``disp_*`` to the cycle in which its first row is on ``row_valid`` is at
most 12 cycles, when its lane was idle at the block's first beat, no other
block is decoding in the slice, point 0 passes and the slice holds a row
credit.

Rows of one lane leave in decode order, and the lane's marker follows its
last row. The order between the lanes of a slice is free.

A block is dispatched to a lane only while the dispatcher holds a credit for
it. Each lane starts with two credits, one per stream buffer. The lane returns
a credit when it has finished with a buffer, no later than the cycle in which
it writes the block's marker into the row FIFO.
