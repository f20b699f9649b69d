module tsf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tsf_pkg::*;

  // LIMITS
  localparam int MAX_BEATS = 16384;
  localparam int MAX_BLOCKS = 2048;
  localparam int MAX_ROWS = 65536;
  localparam int LANE_ROWS = 8192;
  localparam int LATENCY_LIMIT = 24;     // plus the index of the block's first passing point
  localparam int NO_PASS = 16'hFFFF;
  localparam int READY_LIMIT = 40;       // clk cycles from rst_n rising to s_axis_tready
  localparam int RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RESET_SETTLE = 8;       // cycles the reset synchronizer may take to act
  localparam int RING_TIMEOUT = 400;     // ring_clk cycles
  localparam int DRAIN_TIMEOUT = 40000;  // clk cycles without a trailer
  localparam int ERROR_LIMIT = 30;
  localparam int STALL_CYCLES = 200;     // long enough for eight short blocks to send their markers
  localparam int FULL_CYCLES = 600;      // more than a lane takes to fill its queue and FIFO share at a point a cycle
  localparam int GATE_IDLE = 200;        // well beyond the slice gate's hold after its last credit
  localparam int TAG_HOLD = 3000;        // more than 256 short blocks take to enter at a beat a cycle
  localparam int TAGS = 256;
  localparam int TRAILER_PERIOD = 10;    // output cycles per ready cycle while trailers of every slice wait
  localparam int PASS_ALL_RATE = 950;    // points per 1000 cycles per slice on whole blocks

  // TOP REGISTERS
  localparam logic [11:0] R_ID = 12'h000;
  localparam logic [11:0] R_SCRATCH = 12'h001;
  localparam logic [11:0] R_STATUS = 12'h002;
  localparam logic [11:0] R_BLOCKS_IN = 12'h003;
  localparam logic [11:0] R_TRAILERS_OUT = 12'h004;
  localparam logic [11:0] R_STAGE = 12'h008;
  localparam logic [11:0] R_COMMIT = 12'h010;
  localparam logic [11:0] R_VALID_LO = 12'h011;
  localparam logic [11:0] R_VALID_HI = 12'h012;

  // SLICE REGISTERS
  localparam logic [11:0] R_CORE_SCRATCH = 12'h002;
  localparam logic [11:0] R_BLOCKS_DONE = 12'h004;
  localparam logic [11:0] R_ROWS_PASSED = 12'h008;
  localparam logic [11:0] R_ERRORS = 12'h00C;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real period_ns = 1.111;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts 3.3 ns late so that its edges drift across the core clock's.
  initial begin
    #3.3;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // DUT PORTS
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic [31:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic         ring_in_ack = 1'b0;
  logic [15:0]  ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_ack;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [4:0]   scan_in = '0;
  logic [4:0]   scan_out;

  tsf_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CASE DATA
  localparam string CASE_FILES [6] = '{".info.hex", ".beats.hex", ".blocks.hex", ".rows.hex", ".points.hex", ".queries.hex"};
  logic [259:0] beat_mem [MAX_BEATS];    // tlast, data
  logic [191:0] block_mem [MAX_BLOCKS];  // first passing point, row offset, beats, first beat, trailer
  logic [127:0] row_mem [MAX_ROWS];
  logic [15:0]  point_mem [MAX_ROWS];    // index of each row's point in its block
  logic [255:0] query_mem [128];         // entries, then their alternates
  logic [31:0]  info [64];
  string test;
  int errors = 0;
  longint cycle = 0;

  function automatic logic [127:0] block_trailer(int block);
    return block_mem[block][127:0];
  endfunction

  function automatic int block_first(int block);
    return int'(block_mem[block][143:128]);
  endfunction

  function automatic int block_beats(int block);
    return int'(block_mem[block][159:144]);
  endfunction

  function automatic int block_row_offset(int block);
    return int'(block_mem[block][175:160]);
  endfunction

  function automatic int block_passed(int block);
    return int'(block_mem[block][76:64]);
  endfunction

  function automatic int block_points(int block);
    return int'(block_mem[block][60:48]);
  endfunction

  // index of the block's first passing point, NO_PASS when it passes none
  function automatic int block_first_pass(int block);
    return int'(block_mem[block][191:176]);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL t=%0t cycle=%0d %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL error limit reached");
      $finish;
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // SCOREBOARD STATE
  // Open blocks are kept by tag and generation, because the input may take the
  // header of a block whose tag is still in use and hold it until the tag is free.
  bit          tag_open [2 * TAGS];
  int          tag_block [2 * TAGS];       // expected block
  longint      tag_serial [2 * TAGS];
  longint      tag_header_cycle [2 * TAGS];
  longint      tag_last_cycle [2 * TAGS];
  bit          tag_complete [2 * TAGS];
  int          issued = 0;            // headers accepted since core reset
  longint      serial = 0;
  int          outstanding = 0;
  logic [127:0] lane_rows [GLOBAL_LANES][LANE_ROWS];
  longint      lane_row_cycles [GLOBAL_LANES][LANE_ROWS];
  int          lane_count [GLOBAL_LANES];
  longint      lane_first_row_cycle [GLOBAL_LANES];
  longint      lane_last_row_cycle [GLOBAL_LANES];
  longint      lane_ready_low_at_first [GLOBAL_LANES];
  longint      lane_last_trailer_cycle [GLOBAL_LANES];
  longint      lane_last_serial [GLOBAL_LANES];
  int          lane_blocks [GLOBAL_LANES];
  int          lane_passed [GLOBAL_LANES];
  int          lane_errors [GLOBAL_LANES];
  int          blocks_in = 0;
  int          trailers_out = 0;
  longint      rows_seen = 0;
  longint      accepted_beats = 0;
  longint      ready_low_cycle = -1;
  longint      block_header_cycle [MAX_BLOCKS];
  longint      block_trailer_cycle [MAX_BLOCKS];
  int          block_rows_timed [MAX_BLOCKS];
  longint      row_cycle [MAX_ROWS];  // cycle in which each expected row left
  longint      trailer_points = 0;    // header counts of the trailers seen
  realtime     block_header_time [MAX_BLOCKS];
  int          block_lane [MAX_BLOCKS];
  int          latency_max = 0;
  int          latency_blocks = 0;
  bit          in_reset = 1'b0;
  int          current_tag = 0;
  longint      reset_start_cycle = 0;
  int          steady_first = 0;      // blocks whose rows are consecutive points, so they leave one a cycle
  int          steady_end = 0;

  // ROUND ROBIN STATE
  // Rows of each slice from the release of a held output, up to its first trailer.
  localparam int TURN_ROWS = 64;         // rows checked past the ones sent before the release
  localparam int TURN_LEAD = ROW_CREDITS + 2;  // merger FIFO, output register and skid register
  bit          turn_record = 1'b0;
  int          turn_count [SLICES];
  int          turn_lane [SLICES][TURN_LEAD + TURN_ROWS];
  bit          turn_closed [SLICES];
  bit          trailer_record = 1'b0;
  int          trailer_count = 0;
  int          trailer_slice [MAX_BLOCKS];

  // DRIVER STATE
  bit          drive_first = 1'b0;
  bit          drive_last = 1'b0;
  int          drive_block = 0;
  int          drive_expect = 0;
  bit          stop_input = 1'b0;
  int          input_gap_percent = 0;
  int          ready_mode = 0;        // 0 high, 1 random long gaps, 2 low, 3 random short gaps, 4 one cycle a period
  int          ready_count = 0;

  task automatic clear_scoreboard();
    for (int tag = 0; tag < 2 * TAGS; tag++) begin
      tag_open[tag] = 1'b0;
      tag_complete[tag] = 1'b0;
    end
    for (int lane = 0; lane < GLOBAL_LANES; lane++) begin
      lane_count[lane] = 0;
      lane_last_trailer_cycle[lane] = -1;
      lane_blocks[lane] = 0;
      lane_passed[lane] = 0;
      lane_errors[lane] = 0;
    end
    for (int block = 0; block < MAX_BLOCKS; block++) begin
      block_trailer_cycle[block] = -1;
      block_rows_timed[block] = 0;
    end
    issued = 0;
    outstanding = 0;
    blocks_in = 0;
    trailers_out = 0;
    trailer_points = 0;
  endtask

  initial begin
    clear_scoreboard();
    for (int lane = 0; lane < GLOBAL_LANES; lane++)
      lane_last_serial[lane] = -1;
    for (int block = 0; block < MAX_BLOCKS; block++) begin
      block_lane[block] = -1;
      block_header_cycle[block] = -1;
    end
  end

  // TRAILER CHECK
  task automatic check_trailer(input int lane, input logic [127:0] seen);
    int tag;
    int block;
    int expected_rows;
    int offset;
    int shown;
    int index;
    int previous;
    int timed;
    logic [127:0] expected;
    longint latency;
    longint span;

    tag = int'(seen[39:32]);
    if (!tag_open[tag] || (tag_open[tag + TAGS] && tag_serial[tag + TAGS] < tag_serial[tag]))
      tag += TAGS;
    if (!tag_open[tag]) begin
      fail($sformatf("lane %0d trailer with tag %0d that is not open: %032h", lane, tag, seen));
      return;
    end
    block = tag_block[tag];
    expected = block_trailer(block);
    expected[39:32] = 8'(tag);
    if (seen !== expected)
      fail($sformatf("lane %0d block %0d tag %0d trailer: expected %032h (status %0d passed %0d) seen %032h (status %0d passed %0d)",
                     lane, block, tag, expected, expected[82:80], expected[76:64], seen, seen[82:80], seen[76:64]));
    // A packet cut at 64 beats may end its block while the rest of it is still being dropped.
    if (!tag_complete[tag] && block_beats(block) <= 64)
      fail($sformatf("lane %0d block %0d tag %0d trailer before its last input beat", lane, block, tag));
    if (tag_serial[tag] <= lane_last_serial[lane])
      fail($sformatf("lane %0d block %0d tag %0d trailer after a later block's trailer on the lane", lane, block, tag));
    lane_last_serial[lane] = tag_serial[tag];

    // rows of the block
    expected_rows = block_passed(block);
    offset = block_row_offset(block);
    if (lane_count[lane] != expected_rows)
      fail($sformatf("lane %0d block %0d tag %0d: expected %0d rows, seen %0d", lane, block, tag, expected_rows, lane_count[lane]));
    shown = 0;
    for (int row = 0; row < lane_count[lane] && row < expected_rows; row++) begin
      if (lane_rows[lane][row] !== row_mem[offset + row] && shown < 3) begin
        fail($sformatf("lane %0d block %0d row %0d: expected ts %016h value %016h, seen ts %016h value %016h",
                       lane, block, row, row_mem[offset + row][127:64], row_mem[offset + row][63:0],
                       lane_rows[lane][row][127:64], lane_rows[lane][row][63:0]));
        shown++;
      end
    end

    // point of each row
    previous = -1;
    timed = 0;
    while (timed < lane_count[lane] && timed < expected_rows) begin
      index = int'(point_mem[offset + timed]);
      if ($isunknown(point_mem[offset + timed]) || index <= previous || index >= block_points(block)
          || (timed == 0 && index != block_first_pass(block))) begin
        fail($sformatf("lane %0d block %0d row %0d: point index %0d after %0d, first passing point %0d, %0d points",
                       lane, block, timed, point_mem[offset + timed], previous, block_first_pass(block), block_points(block)));
        break;
      end
      previous = index;
      row_cycle[offset + timed] = lane_row_cycles[lane][timed];
      timed++;
    end
    block_rows_timed[block] = timed;
    block_trailer_cycle[block] = cycle;
    trailer_points += longint'(seen[60:48]);

    // latency of a block that qualifies, less the points decoded before its first row
    if (expected_rows > 0 && lane_count[lane] > 0 && block_first_pass(block) != NO_PASS
        && lane_last_trailer_cycle[lane] < tag_header_cycle[tag]
        && lane_ready_low_at_first[lane] < tag_last_cycle[tag]) begin
      latency = lane_first_row_cycle[lane] - tag_last_cycle[tag] - block_first_pass(block);
      latency_blocks++;
      if (latency > latency_max)
        latency_max = int'(latency);
      latency_check: assert (latency <= LATENCY_LIMIT)
        else fail($sformatf("lane %0d block %0d: first row %0d cycles after the last input beat, limit %0d + %0d",
                            lane, block, latency + block_first_pass(block), LATENCY_LIMIT, block_first_pass(block)));
    end

    // rows of consecutive points, one a cycle
    if (block >= steady_first && block < steady_end && lane_count[lane] > 1) begin
      span = lane_last_row_cycle[lane] - lane_first_row_cycle[lane] + 1;
      $display("INFO lane %0d block %0d: %0d rows in %0d cycles", lane, block, lane_count[lane], span);
      if (span != lane_count[lane])
        fail($sformatf("lane %0d block %0d: %0d rows of consecutive points left over %0d cycles, expected one a cycle",
                       lane, block, lane_count[lane], span));
    end

    // counters
    lane_blocks[lane]++;
    lane_passed[lane] += int'(seen[76:64]);
    if (seen[82:80] != ST_OK)
      lane_errors[lane]++;
    block_lane[block] = lane;
    lane_count[lane] = 0;
    lane_last_trailer_cycle[lane] = cycle;
    tag_open[tag] = 1'b0;
    outstanding--;
    trailers_out++;
  endtask

  // MONITORS
  always @(posedge clk) begin
    int used;
    bit gap;
    int trailers;
    logic [SLICES-1:0] slice_rows;
    logic [15:0] keep;
    logic [7:0] user;
    logic [127:0] slot;
    int lane;
    int tag;

    if (!m_axis_tready)
      ready_low_cycle = cycle;
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
      accepted_beats++;

    if (!rst_n) begin
      if (!in_reset) begin
        clear_scoreboard();
        in_reset = 1'b1;
        reset_start_cycle = cycle;
      end
      if (cycle - reset_start_cycle >= RESET_SETTLE) begin
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready not low during the core reset");
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid not low during the core reset");
      end
    end else begin
      in_reset = 1'b0;
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
        fail("s_axis_tready or m_axis_tvalid unknown after reset");

      // input handshakes
      if (s_axis_tvalid && s_axis_tready) begin
        if (drive_first) begin
          tag = issued % (2 * TAGS);
          if (tag_open[tag] || outstanding > TAGS)
            fail($sformatf("header accepted while tag %0d is in use and another header waits for its tag", tag % TAGS));
          else
            outstanding++;
          tag_open[tag] = 1'b1;
          tag_block[tag] = drive_expect;
          tag_serial[tag] = serial;
          tag_header_cycle[tag] = cycle;
          tag_complete[tag] = 1'b0;
          current_tag = tag;
          block_header_cycle[drive_block] = cycle;
          block_header_time[drive_block] = $realtime;
          serial++;
          issued++;
          blocks_in++;
        end
        if (drive_last) begin
          tag_last_cycle[current_tag] = cycle;
          tag_complete[current_tag] = 1'b1;
        end
      end

      // output beats
      if (m_axis_tvalid && m_axis_tready) begin
        if ($isunknown(m_axis_tkeep) || $isunknown(m_axis_tuser) || $isunknown(m_axis_tlast))
          fail("m_axis_tkeep, tuser or tlast unknown on a valid beat");
        if (m_axis_tlast !== 1'b1)
          fail("m_axis_tlast low on a beat");
        used = 0;
        gap = 1'b0;
        trailers = 0;
        slice_rows = '0;
        for (int k = 0; k < 4; k++) begin
          keep = m_axis_tkeep[16 * k +: 16];
          user = m_axis_tuser[8 * k +: 8];
          slot = m_axis_tdata[128 * k +: 128];
          if (keep == 16'h0000) begin
            gap = 1'b1;
          end else if (keep != 16'hFFFF) begin
            fail($sformatf("slot %0d has tkeep %04h", k, keep));
          end else begin
            used++;
            if (gap)
              fail($sformatf("slot %0d used above an empty slot", k));
            if (user[7:5] != 3'd0)
              fail($sformatf("slot %0d tuser %02h has bits 7:5 set", k, user));
            if ($isunknown(slot))
              fail($sformatf("slot %0d data unknown", k));
            lane = int'(user[4:1]);
            if (lane >= GLOBAL_LANES) begin
              fail($sformatf("slot %0d names lane %0d", k, lane));
            end else if (user[0]) begin
              trailers++;
              check_trailer(lane, slot);
              if (trailer_record) begin
                trailer_slice[trailer_count] = lane / LANES;
                trailer_count++;
              end
              if (turn_record)
                turn_closed[lane / LANES] = 1'b1;
            end else begin
              if (turn_record && !turn_closed[lane / LANES] && turn_count[lane / LANES] < TURN_LEAD + TURN_ROWS) begin
                turn_lane[lane / LANES][turn_count[lane / LANES]] = lane % LANES;
                turn_count[lane / LANES]++;
              end
              if (slice_rows[lane / LANES])
                fail($sformatf("two rows of slice %0d in one beat", lane / LANES));
              slice_rows[lane / LANES] = 1'b1;
              if (lane_count[lane] >= LANE_ROWS) begin
                fail($sformatf("lane %0d has more than %0d rows without a trailer", lane, LANE_ROWS));
              end else begin
                if (lane_count[lane] == 0) begin
                  lane_first_row_cycle[lane] = cycle;
                  lane_ready_low_at_first[lane] = ready_low_cycle;
                end
                lane_rows[lane][lane_count[lane]] = slot;
                lane_row_cycles[lane][lane_count[lane]] = cycle;
                lane_last_row_cycle[lane] = cycle;
                lane_count[lane]++;
              end
              rows_seen++;
            end
          end
        end
        if (used == 0)
          fail("valid output beat with no slot used");
        if (trailers > 1)
          fail("two trailers in one beat");
      end
    end
  end

  // OUTPUT READY
  // Every input of the design changes on the falling edge, half a cycle away from its sampling edge.
  always @(negedge clk) begin
    if (ready_mode == 0) begin
      m_axis_tready = 1'b1;
    end else if (ready_mode == 2) begin
      m_axis_tready = 1'b0;
    end else if (ready_mode == 4) begin
      ready_count = (ready_count + 1) % TRAILER_PERIOD;
      m_axis_tready = ready_count == 0;
    end else if (ready_count > 0) begin
      ready_count--;
    end else begin
      m_axis_tready = ~m_axis_tready;
      if (ready_mode == 3)
        ready_count = int'($urandom_range(0, 3));
      else
        ready_count = m_axis_tready ? int'($urandom_range(1, 300)) : int'($urandom_range(1, 120));
    end
  end

  // INPUT DRIVER
  // Called just after a falling edge; the first beat is driven at once so that packets go back to back.
  task automatic send_packet(input int block, input int expect_block);
    int first;
    int beats;
    longint taken_before;
    int trailers_before;
    longint quiet;

    first = block_first(block);
    beats = block_beats(block);
    for (int beat = 0; beat < beats; beat++) begin
      if (stop_input) begin
        s_axis_tvalid = 1'b0;
        return;
      end
      while (input_gap_percent > 0 && int'($urandom_range(0, 99)) < input_gap_percent) begin
        s_axis_tvalid = 1'b0;
        @(negedge clk);
        if (stop_input)
          return;
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat_mem[first + beat][255:0];
      s_axis_tlast = beat_mem[first + beat][256];
      drive_first = (beat == 0);
      drive_last = (beat == beats - 1);
      drive_block = block;
      drive_expect = expect_block;
      taken_before = accepted_beats;
      trailers_before = trailers_out;
      quiet = 0;
      @(negedge clk);
      while (accepted_beats == taken_before) begin
        if (stop_input) begin
          s_axis_tvalid = 1'b0;
          return;
        end
        quiet = (trailers_out == trailers_before) ? quiet + 1 : 0;
        trailers_before = trailers_out;
        // A stalled input with no trailer leaving ends the sending, so the run fails instead of hanging.
        if (quiet >= DRAIN_TIMEOUT) begin
          fail($sformatf("block %0d beat %0d not taken in %0d cycles without a trailer", block, beat, DRAIN_TIMEOUT));
          stop_input = 1'b1;
          s_axis_tvalid = 1'b0;
          return;
        end
        @(negedge clk);
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = {8{$urandom}};
  endtask

  task automatic send_range(input int first, input int last);
    @(negedge clk);
    for (int block = first; block <= last && !stop_input; block++)
      send_packet(block, block);
  endtask

  task automatic drain(input string where);
    longint quiet;
    int last_trailers;

    quiet = 0;
    last_trailers = trailers_out;
    while (outstanding > 0 && quiet < DRAIN_TIMEOUT) begin
      @(posedge clk);
      quiet = (trailers_out == last_trailers) ? quiet + 1 : 0;
      last_trailers = trailers_out;
    end
    if (outstanding > 0) begin
      fail($sformatf("%s: %0d blocks have no trailer after %0d quiet cycles", where, outstanding, DRAIN_TIMEOUT));
      for (int tag = 0; tag < 2 * TAGS; tag++)
        if (tag_open[tag])
          $display("BENCH FAIL   open tag %0d block %0d (expected status %0d, %0d rows)",
                   tag % TAGS, tag_block[tag], block_mem[tag_block[tag]][82:80], block_passed(tag_block[tag]));
    end
    repeat (8) @(posedge clk);
    for (int lane = 0; lane < GLOBAL_LANES; lane++)
      if (lane_count[lane] != 0) begin
        fail($sformatf("%s: lane %0d sent %0d rows with no trailer", where, lane, lane_count[lane]));
        lane_count[lane] = 0;
      end
  endtask

  // RING
  bit          ring_waiting = 1'b0;
  bit          ring_got = 1'b0;
  bit          ring_check = 1'b0;
  logic        ring_got_write;
  logic        ring_got_ack;
  logic [15:0] ring_got_addr;
  logic [31:0] ring_got_data;
  longint      ring_got_cycle;

  always @(posedge ring_clk) begin
    if (ring_check && ring_rst_n) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      else if (ring_out_valid) begin
        if (!ring_waiting) begin
          fail($sformatf("ring packet with none outstanding: addr %04h data %08h ack %0d", ring_out_addr, ring_out_data, ring_out_ack));
        end else begin
          ring_got_write = ring_out_write;
          ring_got_ack = ring_out_ack;
          ring_got_addr = ring_out_addr;
          ring_got_data = ring_out_data;
          ring_got_cycle = cycle;
          ring_got = 1'b1;
          ring_waiting = 1'b0;
        end
      end
    end
  end

  // Presents a packet from the next falling ring_clk edge for one cycle and waits for it.
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data, output bit returned);
    int waited;

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack = 1'b0;
    ring_in_addr = address;
    ring_in_data = data;
    ring_got = 1'b0;
    ring_waiting = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
    ring_in_addr = 16'($urandom);
    waited = 0;
    while (!ring_got && ring_waiting && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    returned = ring_got;
    ring_waiting = 1'b0;
  endtask

  task automatic ring_read(input int hop, input logic [11:0] register, output logic [31:0] data);
    bit returned;

    ring_access(1'b0, {4'(hop), register}, 32'($urandom), returned);
    data = ring_got_data;
    if (!returned)
      fail($sformatf("ring read hop %0d register %03h did not return", hop, register));
    else if (ring_got_ack !== 1'b1 || ring_got_write !== 1'b0 || ring_got_addr !== {4'h0, register})
      fail($sformatf("ring read hop %0d register %03h returned ack %0d write %0d addr %04h",
                     hop, register, ring_got_ack, ring_got_write, ring_got_addr));
  endtask

  task automatic ring_expect(input int hop, input logic [11:0] register, input logic [31:0] expected, input string what);
    logic [31:0] data;

    ring_read(hop, register, data);
    if (data !== expected)
      fail($sformatf("ring read %s (hop %0d register %03h): expected %08h seen %08h", what, hop, register, expected, data));
  endtask

  task automatic ring_write(input int hop, input logic [11:0] register, input logic [31:0] data);
    bit returned;

    ring_access(1'b1, {4'(hop), register}, data, returned);
    if (!returned)
      fail($sformatf("ring write hop %0d register %03h did not return", hop, register));
    else if (ring_got_ack !== 1'b1 || ring_got_write !== 1'b1 || ring_got_addr !== {4'h0, register} || ring_got_data !== data)
      fail($sformatf("ring write hop %0d register %03h data %08h returned ack %0d write %0d addr %04h data %08h",
                     hop, register, data, ring_got_ack, ring_got_write, ring_got_addr, ring_got_data));
  endtask

  // Eight staging writes and a commit, each presented in the ring cycle after the previous one returned.
  task automatic ring_burst_query(input int entry);
    logic [11:0] register;
    logic [31:0] data;
    int waited;
    int cycles;

    @(negedge ring_clk);
    cycles = 0;
    for (int packet = 0; packet < 9; packet++) begin
      register = (packet < 8) ? R_STAGE + 12'(packet) : R_COMMIT;
      data = (packet < 8) ? query_mem[entry][32 * packet +: 32] : {23'd0, 1'b1, 2'd0, 6'(entry)};
      ring_in_valid = 1'b1;
      ring_in_write = 1'b1;
      ring_in_ack = 1'b0;
      ring_in_addr = {4'd0, register};
      ring_in_data = data;
      ring_got = 1'b0;
      ring_waiting = 1'b1;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = $urandom;
      ring_in_addr = 16'($urandom);
      waited = 1;
      while (!ring_got && ring_waiting && waited < RING_TIMEOUT) begin
        @(negedge ring_clk);
        waited++;
      end
      ring_waiting = 1'b0;
      cycles += waited;
      if (!ring_got)
        fail($sformatf("burst packet %0d (register %03h) did not return", packet, register));
      else if (ring_got_ack !== 1'b1 || ring_got_write !== 1'b1 || ring_got_addr !== {4'h0, register} || ring_got_data !== data)
        fail($sformatf("burst packet %0d (register %03h data %08h) returned ack %0d write %0d addr %04h data %08h",
                       packet, register, data, ring_got_ack, ring_got_write, ring_got_addr, ring_got_data));
    end
    $display("INFO ring burst of nine packets in %0d ring cycles", cycles);
  endtask

  // A core-register read, then a SCRATCH write to the same stop two ring cycles later. The stop still
  // holds the read, so it must drop the write: only the read returns and SCRATCH keeps its value.
  task automatic ring_overlap(input int hop, input logic [11:0] register, input logic [31:0] expected,
                              input logic [31:0] scratch);
    int waited;

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_addr = {4'(hop), register};
    ring_in_data = $urandom;
    ring_got = 1'b0;
    ring_waiting = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_addr = {4'(hop), R_SCRATCH};
    ring_in_data = ~scratch;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
    ring_in_addr = 16'($urandom);
    waited = 0;
    while (!ring_got && ring_waiting && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    ring_waiting = 1'b0;
    if (!ring_got)
      fail($sformatf("hop %0d: read of register %03h with a second packet behind it did not return", hop, register));
    else if (ring_got_ack !== 1'b1 || ring_got_write !== 1'b0 || ring_got_addr !== {4'h0, register} || ring_got_data !== expected)
      fail($sformatf("hop %0d: read of register %03h with a second packet behind it returned ack %0d write %0d addr %04h data %08h, expected data %08h",
                     hop, register, ring_got_ack, ring_got_write, ring_got_addr, ring_got_data, expected));

    // the monitor fails any packet that returns now
    repeat (2 * SLICES + 20) @(negedge ring_clk);
    ring_expect(hop, R_SCRATCH, scratch, $sformatf("hop %0d SCRATCH after a packet that its stop should have dropped", hop));
  endtask

  task automatic stage_query(input int index);
    for (int word = 0; word < 8; word++)
      ring_write(0, R_STAGE + 12'(word), query_mem[index][32 * word +: 32]);
  endtask

  task automatic commit_query(input int entry, input bit valid);
    ring_write(0, R_COMMIT, {23'd0, valid, 2'd0, 6'(entry)});
  endtask

  task automatic write_query(input int entry);
    stage_query(entry);
    commit_query(entry, 1'b1);
  endtask

  // RESETS
  task automatic core_reset(input int after_block);
    stop_input = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    stop_input = 1'b0;
    if (after_block >= 0)
      send_first_after_reset(after_block);
  endtask

  // The header is presented from the release on, so it must be taken in the first cycle tready is high.
  task automatic send_first_after_reset(input int block);
    longint taken_before;
    int waited;

    taken_before = accepted_beats;
    fork
      send_packet(block, block);
    join_none
    waited = 0;
    while (accepted_beats == taken_before && waited <= READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (accepted_beats == taken_before)
      fail($sformatf("first beat after the core reset not taken within %0d cycles of rst_n rising", READY_LIMIT));
    wait fork;
  endtask

  task automatic ring_reset_sync();
    ring_check = 1'b0;
    ring_waiting = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_check = 1'b1;
  endtask

  // Starts the ring reset at any time and releases it after eight rising edges have seen it low.
  task automatic ring_reset_at(input realtime delay);
    #(delay);
    ring_check = 1'b0;
    ring_waiting = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_check = 1'b1;
  endtask

  // Both resets from time zero, at their minimum lengths.
  // Design assertions stay off until the first resets have acted, since the
  // state before them is random.
  task automatic power_on();
    $assertoff;
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_check = 1'b1;
        repeat (2) @(negedge ring_clk);
      end
    join
    $asserton;
    while (!s_axis_tready && cycle < 200)
      @(negedge clk);
    if (!s_axis_tready)
      fail("s_axis_tready not high after the first reset");
  endtask

  task automatic write_initial_queries();
    logic [63:0] mask;

    mask = {info[4], info[3]};
    for (int entry = 63; entry >= 0; entry--)
      if (mask[entry])
        write_query(entry);
  endtask

  // MEASUREMENT
  // Rows carry no tag, so a row's block and point index are known only once its lane's trailer has
  // left. The decoded count of a cycle is worked out after the run from the cycle kept for each row.
  // Both counts take the transfers of the cycles before the given one.
  function automatic longint decoded_before(longint snapshot);
    longint points;
    int latest;
    int offset;

    points = 0;
    for (int block = 0; block < int'(info[1]); block++) begin
      if (block_trailer_cycle[block] < 0)
        continue;
      if (block_trailer_cycle[block] < snapshot) begin
        points += block_points(block);
        continue;
      end
      latest = -1;
      offset = block_row_offset(block);
      for (int row = 0; row < block_rows_timed[block]; row++)
        if (row_cycle[offset + row] < snapshot)
          latest = int'(point_mem[offset + row]);
      points += latest + 1;
    end
    return points;
  endfunction

  function automatic longint accepted_before(longint snapshot);
    longint points;

    points = 0;
    for (int block = 0; block < int'(info[1]); block++)
      if (block_header_cycle[block] >= 0 && block_header_cycle[block] < snapshot)
        points += block_points(block);
    return points;
  endfunction

  task automatic report_rate(input string name, input int first, input int last, output longint rate);
    longint start;
    longint finish;
    longint cycles;
    longint decoded;
    longint accepted;
    longint total;

    start = block_header_cycle[first];
    finish = block_header_cycle[last];
    cycles = finish - start;
    rate = 0;
    if (start < 0 || cycles <= 0) begin
      fail($sformatf("%s window has no length", name));
      return;
    end

    // count checks
    total = decoded_before(cycle + 1);
    if (total != trailer_points)
      fail($sformatf("%s: %0d points decoded at the end, but the trailers that left carry %0d", name, total, trailer_points));
    if (decoded_before(start) > accepted_before(start) || decoded_before(finish) > accepted_before(finish))
      fail($sformatf("%s: more points decoded than accepted at the input (%0d of %0d at the start, %0d of %0d at the end)",
                     name, decoded_before(start), accepted_before(start), decoded_before(finish), accepted_before(finish)));

    decoded = decoded_before(finish) - decoded_before(start);
    accepted = accepted_before(finish) - accepted_before(start);
    rate = decoded * 1000 / cycles;
    $display("FIGURE %s %0d", name, rate);
    $display("FIGURE %s_window_start_ns %0.1f", name, block_header_time[first]);
    $display("FIGURE %s_window_end_ns %0.1f", name, block_header_time[last]);
    $display("INFO %s: %0d points decoded from the header of block %0d to that of block %0d in %0d cycles",
             name, decoded, first, last, cycles);
    $display("INFO %s: %0d points accepted at the input in the same window, %0d per 1000 cycles",
             name, accepted, accepted * 1000 / cycles);
  endtask

  task automatic check_lane_counters();
    for (int slice = 0; slice < SLICES; slice++)
      for (int lane = 0; lane < LANES; lane++) begin
        ring_expect(slice + 1, R_BLOCKS_DONE + 12'(lane), 32'(lane_blocks[slice * LANES + lane]),
                    $sformatf("slice %0d lane %0d BLOCKS_DONE", slice, lane));
        ring_expect(slice + 1, R_ROWS_PASSED + 12'(lane), 32'(lane_passed[slice * LANES + lane]),
                    $sformatf("slice %0d lane %0d ROWS_PASSED", slice, lane));
        ring_expect(slice + 1, R_ERRORS + 12'(lane), 32'(lane_errors[slice * LANES + lane]),
                    $sformatf("slice %0d lane %0d ERRORS", slice, lane));
      end
    ring_expect(0, R_BLOCKS_IN, 32'(blocks_in), "BLOCKS_IN");
    ring_expect(0, R_TRAILERS_OUT, 32'(trailers_out), "TRAILERS_OUT");
  endtask

  // TESTS
  task automatic run_workload();
    longint rate;

    write_initial_queries();
    send_range(0, int'(info[1]) - 1);
    drain("workload");
    report_rate("points_per_kcycle", int'(info[5]), int'(info[6]), rate);
    $display("FIGURE lanes_per_slice %0d", LANES);
  endtask

  task automatic run_idle();
    logic [31:0] status;
    longint idle_cycles;

    write_initial_queries();
    send_range(0, int'(info[1]) - 1);
    drain("idle traffic");
    idle_cycles = longint'(info[5]);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    repeat (idle_cycles) begin
      @(negedge clk);
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid while idle");
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    ring_read(0, R_STATUS, status);
    if (status[16:8] != 9'd0 || status[0] != 1'b1)
      fail($sformatf("STATUS when idle: expected open 0 and ready 1, seen %08h", status));
  endtask

  task automatic run_sequence(input int blocks);
    write_initial_queries();
    send_range(0, blocks - 1);
    drain(test);
  endtask

  // The second part starts from a drained design, so that each lane gets one long block and a block
  // with a length error behind it, which must end with no rows. Short gaps in m_axis_tready let the
  // long blocks' markers wait while the error blocks are already buffered.
  task automatic run_malformed();
    int behind;

    behind = int'(info[5]);
    write_initial_queries();
    send_range(0, behind - 1);
    drain("malformed");
    ready_mode = 3;
    send_range(behind, int'(info[1]) - 1);
    drain("length errors behind long blocks");
    ready_mode = 0;
    check_lanes_used(behind, int'(info[1]), 2, "length errors behind long blocks");
  endtask

  task automatic run_codes();
    run_sequence(int'(info[7]));
    check_lanes_used(int'(info[5]), int'(info[6]), 2, "long timestamp streams");

    // widest codes, a lone lane at a time
    write_query(int'(info[9]));
    lone_blocks(int'(info[7]), int'(info[8]));
  endtask

  task automatic run_pass_all();
    longint rate;

    write_initial_queries();
    send_range(0, int'(info[1]) - 1);
    drain("pass_all");
    report_rate("pass_all_points_per_kcycle", int'(info[5]), int'(info[6]), rate);
    if (rate < PASS_ALL_RATE * SLICES)
      fail($sformatf("whole blocks ran at %0d points per 1000 cycles, below %0d per slice", rate, PASS_ALL_RATE));
  endtask

  task automatic run_backpressure();
    int stalled;
    int after;
    int full;
    int finish;
    int wrap;
    int empty;
    int trailers_before;
    int open_most;

    stalled = int'(info[5]);
    after = int'(info[6]);
    full = int'(info[7]);
    finish = int'(info[8]);
    wrap = int'(info[9]);
    empty = int'(info[10]);
    ready_mode = 1;
    input_gap_percent = 20;
    write_initial_queries();
    send_range(0, stalled - 1);
    drain("backpressure");
    ready_mode = 0;
    input_gap_percent = 0;

    // output stalled while the slices send their last rows and markers
    repeat (GATE_IDLE) @(negedge clk);
    ready_mode = 2;
    trailers_before = trailers_out;
    send_range(stalled, after - 1);
    repeat (STALL_CYCLES + GATE_IDLE) @(negedge clk);
    if (trailers_out != trailers_before)
      fail("a trailer left while m_axis_tready was low");
    ready_mode = 0;
    drain("blocks held behind the stalled output");
    check_slices_used(stalled, after, 2, "stalled output");

    // every lane again once the gates have closed
    repeat (GATE_IDLE) @(negedge clk);
    send_range(after, full - 1);
    drain("blocks after the stalled output");
    check_slices_used(after, full, 1, "blocks after the stalled output");

    // output stalled until every lane's row FIFO is full and its lane stopped
    ready_mode = 2;
    trailers_before = trailers_out;
    send_range(full, finish - 1);
    repeat (FULL_CYCLES) @(negedge clk);
    if (trailers_out != trailers_before)
      fail("a trailer left while m_axis_tready was low");
    for (int slice = 0; slice < SLICES; slice++) begin
      turn_count[slice] = 0;
      turn_closed[slice] = 1'b0;
    end
    turn_record = 1'b1;
    ready_mode = 0;
    drain("blocks behind full row FIFOs");
    turn_record = 1'b0;
    check_slices_used(full, finish, 2, "full row FIFOs");
    check_turns(full, finish);

    // output held while more blocks than tags arrive, then released in short random gaps
    ready_mode = 2;
    trailers_before = trailers_out;
    open_most = 0;
    fork
      send_range(finish, wrap - 1);
      begin
        for (int held = 0; held < TAG_HOLD; held++) begin
          @(negedge clk);
          if (outstanding > open_most)
            open_most = outstanding;
        end
        if (trailers_out != trailers_before)
          fail("a trailer left while m_axis_tready was low");
        if (open_most < TAGS)
          fail($sformatf("only %0d blocks open while the output was held, the case needs every tag in use", open_most));
        $display("INFO %0d blocks open while the output was held", open_most);
        ready_mode = 3;
      end
    join
    drain("blocks past every tag");
    ready_mode = 0;
    check_slices_used(finish, wrap, 8, "blocks past every tag");

    // output held while every lane ends blocks without rows, then taking a beat every few cycles
    ready_mode = 2;
    trailers_before = trailers_out;
    send_range(wrap, empty - 1);
    repeat (FULL_CYCLES) @(negedge clk);
    if (trailers_out != trailers_before)
      fail("a trailer left while m_axis_tready was low");
    trailer_count = 0;
    trailer_record = 1'b1;
    ready_mode = 4;
    drain("trailers of every slice waiting");
    ready_mode = 0;
    trailer_record = 1'b0;
    check_slices_used(wrap, empty, 8, "trailers of every slice waiting");
    check_trailer_turns();
  endtask

  // While every slice still has trailers waiting, the merger must take them from the slices in turn.
  task automatic check_trailer_turns();
    int left [SLICES];
    bit all_waiting;
    int checked;

    for (int slice = 0; slice < SLICES; slice++)
      left[slice] = 0;
    for (int index = 0; index < trailer_count; index++)
      left[trailer_slice[index]]++;
    checked = 0;
    for (int index = 0; index + 1 < trailer_count; index++) begin
      left[trailer_slice[index]]--;
      all_waiting = 1'b1;
      for (int slice = 0; slice < SLICES; slice++)
        if (left[slice] == 0)
          all_waiting = 1'b0;
      if (!all_waiting)
        break;
      if (trailer_slice[index + 1] != (trailer_slice[index] + 1) % SLICES) begin
        fail($sformatf("trailer %0d from slice %0d follows one from slice %0d, while every slice had trailers waiting",
                       index + 1, trailer_slice[index + 1], trailer_slice[index]));
        break;
      end
      checked++;
    end
    if (checked < 4 * SLICES)
      fail($sformatf("only %0d trailers left while every slice had trailers waiting, the case needs %0d", checked, 4 * SLICES));
    $display("INFO %0d of %0d trailers checked for their slice's turn", checked, trailer_count);
  endtask

  // Every lane's share of its row FIFO was full at the release. The rows that the slice sent before it
  // may all come from one lane, but from the first row of another lane on, the slice must send its
  // lanes' rows in turn.
  task automatic check_turns(input int first, input int last);
    int blocks [GLOBAL_LANES];

    for (int lane = 0; lane < GLOBAL_LANES; lane++)
      blocks[lane] = 0;
    for (int block = first; block < last; block++)
      if (block_lane[block] >= 0)
        blocks[block_lane[block]]++;
    for (int slice = 0; slice < SLICES; slice++) begin
      bit lanes_used;
      int lead;

      lanes_used = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (blocks[slice * LANES + lane] == 0) begin
          fail($sformatf("round robin: lane %0d of slice %0d took no block, the case needs every lane", lane, slice));
          lanes_used = 1'b0;
        end
      if (!lanes_used)
        continue;
      lead = 1;
      while (lead < turn_count[slice] && turn_lane[slice][lead] == turn_lane[slice][0])
        lead++;
      if (lead > TURN_LEAD) begin
        fail($sformatf("round robin: slice %0d sent %0d rows of lane %0d after the release before one of another lane",
                       slice, lead - TURN_LEAD, turn_lane[slice][0]));
        continue;
      end
      if (turn_count[slice] < lead + TURN_ROWS) begin
        fail($sformatf("round robin: slice %0d sent %0d rows before its first trailer, the check needs %0d",
                       slice, turn_count[slice], lead + TURN_ROWS));
        continue;
      end
      for (int row = lead + 1; row < lead + TURN_ROWS; row++)
        if (turn_lane[slice][row] != (turn_lane[slice][row - 1] + 1) % LANES) begin
          fail($sformatf("round robin: slice %0d row %0d after the release is from lane %0d after one from lane %0d, while every lane had rows waiting",
                         slice, row, turn_lane[slice][row], turn_lane[slice][row - 1]));
          break;
        end
    end
  endtask

  // A slice with fewer blocks than asked for did not have the case exercised.
  task automatic check_slices_used(input int first, input int last, input int least, input string what);
    int blocks [SLICES];

    for (int slice = 0; slice < SLICES; slice++)
      blocks[slice] = 0;
    for (int block = first; block < last; block++)
      if (block_lane[block] >= 0)
        blocks[block_lane[block] / LANES]++;
    for (int slice = 0; slice < SLICES; slice++)
      if (blocks[slice] < least)
        fail($sformatf("%s: slice %0d took %0d blocks, the case needs %0d", what, slice, blocks[slice], least));
  endtask

  // A lane with fewer blocks than asked for did not decode the case.
  task automatic check_lanes_used(input int first, input int last, input int least, input string what);
    int blocks [GLOBAL_LANES];

    for (int lane = 0; lane < GLOBAL_LANES; lane++)
      blocks[lane] = 0;
    for (int block = first; block < last; block++)
      if (block_lane[block] >= 0)
        blocks[block_lane[block]]++;
    for (int lane = 0; lane < GLOBAL_LANES; lane++)
      if (blocks[lane] < least)
        fail($sformatf("%s: lane %0d took %0d blocks, the case needs %0d", what, lane, blocks[lane], least));
  endtask

  task automatic run_query();
    logic [31:0] data;
    longint waited;

    write_initial_queries();
    stage_query(64 + 5);
    for (int word = 0; word < 8; word++)
      ring_expect(0, R_STAGE + 12'(word), query_mem[64 + 5][32 * word +: 32], $sformatf("QUERY_STAGE%0d", word));
    ring_expect(0, R_VALID_LO, 32'h0000_0020, "QUERY_VALID_LO");

    // rewrite while the long block is decoded
    send_range(0, 0);
    waited = 0;
    while (rows_seen == 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (rows_seen == 0)
      fail("no row of the long block");
    commit_query(5, 1'b1);
    if (outstanding == 0)
      fail("the commit did not overlap the long block, the rewrite case was not exercised");
    drain("long block");
    send_range(1, 1);
    drain("block after the rewrite");

    // unwritten and cleared entries
    send_range(2, 2);
    drain("unwritten entry");
    commit_query(5, 1'b0);
    ring_expect(0, R_VALID_LO, 32'h0000_0000, "QUERY_VALID_LO after clearing entry 5");
    send_range(3, 3);
    drain("cleared entry");
    commit_query(5, 1'b1);
    send_range(4, 4);
    drain("entry committed again");

    // entries at the edges of both valid registers
    write_query(0);
    write_query(31);
    write_query(32);
    write_query(63);
    ring_expect(0, R_VALID_LO, 32'h8000_0021, "QUERY_VALID_LO");
    ring_expect(0, R_VALID_HI, 32'h8000_0001, "QUERY_VALID_HI");
    ring_expect(0, R_COMMIT, 32'h0, "QUERY_COMMIT");
    send_range(5, int'(info[5]) - 1);
    drain("edge entries");
    ring_read(0, R_STATUS, data);
    if (data[16:8] != 9'd0)
      fail($sformatf("STATUS open blocks %0d after draining", data[16:8]));

    // staging words and commit back to back, then a block on the entry
    ring_burst_query(40);
    ring_expect(0, R_VALID_HI, 32'h8000_0101, "QUERY_VALID_HI after the burst");
    for (int word = 0; word < 8; word++)
      ring_expect(0, R_STAGE + 12'(word), query_mem[40][32 * word +: 32], $sformatf("QUERY_STAGE%0d after the burst", word));
    send_range(int'(info[5]), int'(info[5]));
    drain("block on the entry written by the burst");

    // commits while a header waits at the input
    write_query(int'(info[14]));
    query_wait(6, 1'b0, 1'b0, 1'b1);
    query_wait(6, 1'b0, 1'b0, 1'b0);
    query_wait(6, 1'b1, 1'b0, 1'b1);
    query_wait(6, 1'b0, 1'b1, 1'b1);
  endtask

  // The output is held until every lane's two buffers hold a block, or until every tag is in use, so the
  // next header is accepted and waits at the input, or is taken behind a one-beat packet that waits
  // there. Its entry is set or cleared while it waits, and the block must keep the entry of its
  // acceptance. A copy of it sent afterwards must see the commit. The case's blocks and entries are
  // listed from info[base] on.
  task automatic query_wait(input int base, input bit tag_wait, input bit behind, input bit valid);
    int first;
    int last;
    int waiting;
    int after;
    int header_only;
    int entry;
    logic [31:0] valid_lo;
    longint beats_before;
    longint filler_beats;
    longint header_cycle;
    longint taken;
    longint waited;
    int open_blocks;
    string what;

    first = tag_wait ? int'(info[base + 4]) : int'(info[base]);
    last = tag_wait ? int'(info[base + 5]) - 1 : int'(info[base + 1]) - 1;
    waiting = int'(info[base + 1]);
    after = valid ? int'(info[base + 2]) : int'(info[base + 3]);
    header_only = int'(info[base + 6]);
    entry = int'(info[base + 7]);
    if (tag_wait)
      what = "its tag";
    else if (behind)
      what = "a lane behind another";
    else
      what = "a lane";
    if (valid)
      what = $sformatf("entry %0d set while a header waits for %s", entry, what);
    else
      what = $sformatf("entry %0d cleared while a header waits for %s", entry, what);
    write_query(entry);
    ring_read(0, R_VALID_LO, valid_lo);
    if (!valid)
      valid_lo[entry] = 1'b0;
    filler_beats = 0;
    for (int block = first; block <= last; block++)
      filler_beats += block_beats(block);
    if (behind)
      filler_beats += block_beats(header_only);
    beats_before = accepted_beats;
    ready_mode = 2;
    fork
      begin
        send_range(first, last);
        if (behind)
          send_packet(header_only, header_only);
        send_packet(waiting, waiting);
      end
      begin
        header_cycle = -1;
        waited = 0;
        while (header_cycle < 0 && waited < DRAIN_TIMEOUT) begin
          @(negedge clk);
          waited++;
          if (accepted_beats - beats_before > filler_beats) begin
            header_cycle = cycle;
            open_blocks = outstanding;
          end
        end
        if (header_cycle < 0)
          fail($sformatf("%s: header of block %0d not accepted behind the held output", what, waiting));
        repeat (int'(info[base + 9])) @(negedge clk);
        stage_query(64 + entry);
        commit_query(entry, valid);
        taken = accepted_beats - beats_before - filler_beats;
        $display("INFO %s: header of block %0d accepted with %0d blocks open, commit returned %0d cycles later with %0d of its %0d beats taken",
                 what, waiting, open_blocks, cycle - header_cycle, taken, block_beats(waiting));
        if (taken < 1 || taken >= block_beats(waiting) || outstanding < open_blocks)
          fail($sformatf("%s: the block did not wait at the input across the commit, the case was not exercised", what));
        if (tag_wait && open_blocks != TAGS + 1)
          fail($sformatf("%s: %0d blocks open when the header was accepted, the case needs every tag in use", what, open_blocks - 1));
        ready_mode = 0;
      end
    join
    drain(what);
    ring_expect(0, R_VALID_LO, valid_lo, $sformatf("QUERY_VALID_LO after %s", what));
    @(negedge clk);
    send_packet(waiting, after);
    drain($sformatf("block after %s", what));
  endtask

  // Blocks one at a time, each on an idle design, from block first to block last - 1.
  task automatic lone_blocks(input int first, input int last);
    int passing;
    int checked;

    steady_first = first;
    steady_end = last;
    passing = 0;
    checked = latency_blocks;
    for (int block = first; block < last; block++) begin
      send_range(block, block);
      drain($sformatf("lone block %0d", block));
      if (block_first_pass(block) != NO_PASS)
        passing++;
    end
    if (latency_blocks - checked != passing)
      fail($sformatf("latency checked on %0d of %0d lone blocks", latency_blocks - checked, passing));
  endtask

  task automatic run_ring();
    logic [31:0] scratch [5];
    logic [31:0] core_scratch [5];
    logic [11:0] unmapped_top [5];
    logic [11:0] unmapped_slice [7];
    logic [31:0] data;
    bit returned;

    unmapped_top = '{12'h005, 12'h007, 12'h013, 12'h0FF, 12'hFFF};
    unmapped_slice = '{12'h003, 12'h006, 12'h00A, 12'h00E, 12'h010, 12'h800, 12'hFFF};
    write_initial_queries();

    // identity and scratch at every stop
    ring_expect(0, R_ID, TOP_ID, "top ID");
    for (int hop = 1; hop <= SLICES; hop++)
      ring_expect(hop, R_ID, SLICE_ID, $sformatf("slice %0d ID", hop - 1));
    for (int hop = 0; hop <= SLICES; hop++) begin
      ring_expect(hop, R_SCRATCH, 32'h0, $sformatf("hop %0d SCRATCH after ring reset", hop));
      scratch[hop] = $urandom;
      ring_write(hop, R_SCRATCH, scratch[hop]);
      if (hop > 0) begin
        ring_expect(hop, R_CORE_SCRATCH, 32'h0, $sformatf("hop %0d CORE_SCRATCH after core reset", hop));
        core_scratch[hop] = $urandom;
        ring_write(hop, R_CORE_SCRATCH, core_scratch[hop]);
      end
    end
    for (int hop = 0; hop <= SLICES; hop++) begin
      ring_expect(hop, R_SCRATCH, scratch[hop], $sformatf("hop %0d SCRATCH", hop));
      if (hop > 0)
        ring_expect(hop, R_CORE_SCRATCH, core_scratch[hop], $sformatf("hop %0d CORE_SCRATCH", hop));
    end

    // a second packet while a stop holds one
    ring_overlap(0, R_BLOCKS_IN, 32'(blocks_in), scratch[0]);
    for (int hop = 1; hop <= SLICES; hop++)
      ring_overlap(hop, R_CORE_SCRATCH, core_scratch[hop], scratch[hop]);

    // unmapped registers
    foreach (unmapped_top[k]) begin
      ring_write(0, unmapped_top[k], $urandom);
      ring_expect(0, unmapped_top[k], 32'h0, $sformatf("top unmapped %03h", unmapped_top[k]));
    end
    for (int hop = 1; hop <= SLICES; hop++)
      foreach (unmapped_slice[k]) begin
        ring_write(hop, unmapped_slice[k], $urandom);
        ring_expect(hop, unmapped_slice[k], 32'h0, $sformatf("hop %0d unmapped %03h", hop, unmapped_slice[k]));
      end

    // hop counts past the last stop
    for (int hop = SLICES + 1; hop < 16; hop++)
      for (int write = 0; write < 2; write++) begin
        logic [31:0] sent;
        logic [11:0] register;

        sent = $urandom;
        register = 12'($urandom);
        ring_access(write[0], {4'(hop), register}, sent, returned);
        if (!returned)
          fail($sformatf("ring packet with hop count %0d did not return", hop));
        else if (ring_got_ack !== 1'b0 || ring_got_addr !== {4'(hop - SLICES - 1), register}
                 || ring_got_data !== sent || ring_got_write !== write[0])
          fail($sformatf("ring packet with hop count %0d returned ack %0d write %0d addr %04h data %08h, expected ack 0 addr %04h data %08h",
                         hop, ring_got_ack, ring_got_write, ring_got_addr, ring_got_data,
                         {4'(hop - SLICES - 1), register}, sent));
      end

    // counters after traffic, with status reads meanwhile
    fork
      send_range(0, int'(info[1]) - 1);
      repeat (4) ring_read(0, R_STATUS, data);
    join
    drain("ring traffic");
    check_lane_counters();
    ring_read(0, R_STATUS, data);
    if (data[16:8] != 9'd0 || data[0] != 1'b1)
      fail($sformatf("STATUS after traffic: expected open 0 and ready 1, seen %08h", data));
  endtask

  // Core reset in mid-traffic, with a core-register write waiting through it.
  task automatic run_reset_core(input bit with_ring);
    int phases;
    logic [31:0] top_scratch;

    write_initial_queries();
    phases = int'(info[5]);
    top_scratch = $urandom;
    ring_write(0, R_SCRATCH, top_scratch);
    for (int phase = 0; phase < phases; phase++) begin
      int first;
      int last;
      int after;
      int order;

      first = int'(info[6 + 3 * phase]);
      last = int'(info[7 + 3 * phase]);
      after = int'(info[8 + 3 * phase]);
      if (phase == phases - 1) begin
        send_range(first, last);
        drain("last phase");
        break;
      end
      order = phase % 4;
      fork
        send_range(first, last);
        begin
          repeat ($urandom_range(100, 500)) @(posedge clk);
          if (!with_ring) begin
            fork
              core_reset(after);
              begin
                logic [31:0] value;
                int hop;

                hop = 1 + phase % SLICES;
                value = $urandom;
                repeat (8) @(posedge clk);
                ring_write(hop, R_CORE_SCRATCH, value);
                if (rst_n !== 1'b1)
                  fail("core-register write returned while the core reset was asserted");
                ring_expect(hop, R_CORE_SCRATCH, value, "CORE_SCRATCH written during the core reset");
              end
            join
          end else begin
            both_resets(order, after);
          end
        end
      join
      drain("after-reset block");
      ring_expect(0, R_VALID_LO, 32'h0, "QUERY_VALID_LO after core reset");
      ring_expect(0, R_BLOCKS_IN, 32'd1, "BLOCKS_IN after core reset");
      if (with_ring) begin
        for (int hop = 0; hop <= SLICES; hop++)
          ring_expect(hop, R_SCRATCH, 32'h0, $sformatf("hop %0d SCRATCH after both resets", hop));
        for (int hop = 1; hop <= SLICES; hop++)
          ring_expect(hop, R_CORE_SCRATCH, 32'h0, $sformatf("hop %0d CORE_SCRATCH after both resets", hop));
      end else begin
        ring_expect(0, R_SCRATCH, top_scratch, "top SCRATCH across a core reset");
      end
      commit_query(0, 1'b1);
    end
  endtask

  // Both resets in one of four orders; the first beat and the first ring packet go in the first cycles allowed.
  task automatic both_resets(input int order, input int after);
    fork
      begin
        case (order)
          1: #20;
          2: #100;
          default: ;
        endcase
        core_reset(after);
      end
      begin
        case (order)
          0: ;
          1: #0;
          2: #0;
          3: #(RESET_CYCLES * period_ns + 15.0);
          default: ;
        endcase
        ring_reset_sync();
        repeat (2) @(negedge ring_clk);
        ring_expect(0, R_ID, TOP_ID, "top ID in the fourth ring cycle after the ring reset");
      end
    join
  endtask

  // Ring reset alone in mid-traffic, then swept across a commit.
  task automatic run_reset_ring();
    int first;
    int last;
    int iterations;
    int block;
    realtime step;
    logic [31:0] core_scratch [5];
    logic [31:0] data;
    int performed;

    first = int'(info[5]);
    last = int'(info[6]);
    iterations = int'(info[7]);
    block = int'(info[8]);
    step = real'(info[9]) / 1000.0;
    write_initial_queries();
    for (int hop = 1; hop <= SLICES; hop++) begin
      core_scratch[hop] = $urandom;
      ring_write(hop, R_CORE_SCRATCH, core_scratch[hop]);
    end

    fork
      send_range(first, last);
      begin
        for (int hop = 0; hop <= SLICES; hop++)
          ring_write(hop, R_SCRATCH, $urandom);
        repeat ($urandom_range(100, 400)) @(posedge clk);
        fork
          begin
            bit returned;
            ring_access(1'b1, {4'd3, R_CORE_SCRATCH}, 32'hDEAD_0003, returned);
          end
          begin
            repeat ($urandom_range(0, 3)) @(posedge ring_clk);
            ring_reset_sync();
          end
        join
        repeat (2) @(negedge ring_clk);
        ring_expect(0, R_ID, TOP_ID, "top ID in the fourth ring cycle after the ring reset");
        for (int hop = 0; hop <= SLICES; hop++)
          ring_expect(hop, R_SCRATCH, 32'h0, $sformatf("hop %0d SCRATCH after ring reset", hop));
        for (int word = 0; word < 8; word++)
          ring_expect(0, R_STAGE + 12'(word), query_mem[0][32 * word +: 32], $sformatf("QUERY_STAGE%0d after ring reset", word));
        for (int hop = 1; hop <= SLICES; hop++)
          if (hop != 3)
            ring_expect(hop, R_CORE_SCRATCH, core_scratch[hop], $sformatf("hop %0d CORE_SCRATCH after ring reset", hop));
        ring_read(3, R_CORE_SCRATCH, data);
        if (data !== core_scratch[3] && data !== 32'hDEAD_0003)
          fail($sformatf("slice 2 CORE_SCRATCH after a ring reset during its write: %08h, neither old %08h nor new", data, core_scratch[3]));
        ring_expect(0, R_VALID_LO, 32'h1, "QUERY_VALID_LO after ring reset");
      end
    join
    drain("traffic across the ring reset");

    // commit swept across the crossing
    stage_query(64 + 2);
    commit_query(2, 1'b1);
    stage_query(2);
    performed = 0;
    for (int k = 0; k < iterations; k++) begin
      bit returned;
      bit acked;
      bit valid;

      commit_query(2, 1'b0);
      acked = 1'b0;
      @(negedge ring_clk);
      fork
        begin
          ring_access(1'b1, {4'd0, R_COMMIT}, 32'h0000_0102, returned);
          acked = returned && ring_got_ack;
        end
        ring_reset_at(10.0 + step * k);
      join
      repeat (2) @(negedge ring_clk);
      ring_read(0, R_VALID_LO, data);
      valid = data[2];
      if (acked && !valid)
        fail($sformatf("sweep %0d: commit acknowledged but entry 2 not valid", k));
      if (data[0] !== 1'b1)
        fail($sformatf("sweep %0d: QUERY_VALID_LO %08h lost entry 0", k, data));
      performed += valid;
      @(negedge clk);
      send_packet(block, valid ? block : block + 1);
      drain($sformatf("sweep %0d block", k));
    end
    $display("FIGURE ring_reset_sweep_commits %0d", performed);
    $display("FIGURE ring_reset_sweep_tries %0d", iterations);
  endtask

  // Core reset swept across a core-register write on the ring.
  task automatic run_reset_sweep();
    int iterations;
    int after;
    logic [31:0] data;

    iterations = int'(info[5]);
    after = int'(info[6]);
    write_initial_queries();
    for (int k = 0; k < iterations; k++) begin
      logic [31:0] value;
      bit returned;

      ring_write(1, R_CORE_SCRATCH, 32'h5555_0000 + k);
      value = $urandom;
      fork
        begin
          ring_access(1'b1, {4'd1, R_CORE_SCRATCH}, value, returned);
          if (!returned || ring_got_ack !== 1'b1 || ring_got_data !== value)
            fail($sformatf("sweep %0d: write across the core reset returned %0d ack %0d data %08h", k, returned, ring_got_ack, ring_got_data));
        end
        begin
          @(negedge ring_clk);
          repeat (k) @(negedge clk);
          core_reset(after);
        end
      join
      ring_read(1, R_CORE_SCRATCH, data);
      if (data !== value && data !== 32'h0)
        fail($sformatf("sweep %0d: CORE_SCRATCH %08h after the reset, expected %08h or 0", k, data, value));
      drain($sformatf("sweep %0d block", k));
    end
  endtask

  // MAIN
  initial begin
    string base;
    int file;
    realtime watchdog_ns;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    base = {"tests/cases/", test};
    foreach (CASE_FILES[k]) begin
      file = $fopen({base, CASE_FILES[k]}, "r");
      if (file == 0)
        fail({"missing case file ", base, CASE_FILES[k]});
      else
        $fclose(file);
    end
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
    $readmemh({base, ".info.hex"}, info);
    $readmemh({base, ".beats.hex"}, beat_mem);
    $readmemh({base, ".blocks.hex"}, block_mem);
    $readmemh({base, ".rows.hex"}, row_mem);
    $readmemh({base, ".points.hex"}, point_mem);
    $readmemh({base, ".queries.hex"}, query_mem);
    if ($isunknown(info[1]) || info[1] == 0) begin
      $display("BENCH FAIL no cases for test %s", test);
      $finish;
    end
    $display("INFO test %s: %0d beats, %0d blocks, %0d rows", test, info[0], info[1], info[2]);

    power_on();
    case (test)
      "workload": run_workload();
      "idle": run_idle();
      "codes": run_codes();
      "malformed": run_malformed();
      "pass_all": run_pass_all();
      "backpressure": run_backpressure();
      "query": run_query();
      "ring": run_ring();
      "reset_core": run_reset_core(1'b0);
      "reset_both": run_reset_core(1'b1);
      "reset_ring": run_reset_ring();
      "reset_sweep": run_reset_sweep();
      default: fail({"unknown test ", test});
    endcase

    $display("FIGURE latency_max %0d", latency_max);
    $display("FIGURE latency_blocks %0d", latency_blocks);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
