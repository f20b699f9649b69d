module tsf_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tsf_pkg::*;

  // LIMITS
  localparam int MAX_BEATS = 8192;
  localparam int MAX_BLOCKS = 512;
  localparam int MAX_ROWS = 32768;
  localparam int RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int READY_CYCLES = 40;      // clk cycles after rst_n rises before the first dispatch beat
  localparam int RING_READY_CYCLES = 4;  // ring_clk cycles after ring_rst_n rises before the first packet
  localparam int RING_TIMEOUT = 200;     // ring_clk cycles
  localparam int DRAIN_TIMEOUT = 20000;  // clk cycles without a marker
  localparam int CREDIT_DELAY = 2;       // merger credit register and spine bank
  localparam int REQUEST_RISE = 4;       // ring_clk cycles from a core access presented to core_clk_req high
  localparam int REQUEST_FALL = 8;       // ring_clk cycles from its return to core_clk_req low
  localparam int ERROR_LIMIT = 20;

  // BLOCK FLAGS
  localparam int WAIT_IDLE = 1;
  localparam int HOLD_CREDITS = 2;
  localparam int STEADY = 4;             // every point passes, so the rows leave one a cycle

  // SLICE REGISTERS
  localparam logic [11:0] R_ID = 12'h000;
  localparam logic [11:0] R_SCRATCH = 12'h001;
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
  logic                 disp_valid = 1'b0;
  logic [LANE_BITS-1:0] disp_lane = '0;
  logic                 disp_first = 1'b0;
  logic                 disp_last = 1'b0;
  logic [HDR_BITS-1:0]  disp_hdr = '0;
  logic [BEAT_BITS-1:0] disp_data = '0;
  logic [LANES-1:0]     disp_credit;
  logic                 row_valid;
  logic [ROW_BITS-1:0]  row_data;
  logic [LANE_BITS-1:0] row_lane;
  logic                 row_end;
  logic                 row_credit = 1'b0;
  logic                 ring_in_valid = 1'b0;
  logic                 ring_in_write = 1'b0;
  logic                 ring_in_ack = 1'b0;
  logic [15:0]          ring_in_addr = '0;
  logic [31:0]          ring_in_data = '0;
  logic                 ring_out_valid;
  logic                 ring_out_write;
  logic                 ring_out_ack;
  logic [15:0]          ring_out_addr;
  logic [31:0]          ring_out_data;
  logic                 core_clk_req;
  logic                 scan_en = 1'b0;
  logic                 test_mode = 1'b0;
  logic [4:0]           scan_in = '0;
  logic [4:0]           scan_out;

  tsf_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .disp_valid     (disp_valid),
    .disp_lane      (disp_lane),
    .disp_first     (disp_first),
    .disp_last      (disp_last),
    .disp_hdr       (disp_hdr),
    .disp_data      (disp_data),
    .disp_credit    (disp_credit),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .row_lane       (row_lane),
    .row_end        (row_end),
    .row_credit     (row_credit),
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
    .core_clk_req   (core_clk_req),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CASE DATA
  logic [307:0] beat_mem [MAX_BEATS];    // last, first, hdr, data
  logic [95:0]  block_mem [MAX_BLOCKS];  // gap, flags, lane, first passes, row offset, beats, first beat, marker
  logic [127:0] row_mem [MAX_ROWS];
  logic [31:0]  info [16];
  string test;
  int errors = 0;
  longint cycle = 0;
  int blocks = 0;

  function automatic logic [23:0] block_marker(int block);
    return block_mem[block][23:0];
  endfunction

  function automatic int block_first(int block);
    return int'(block_mem[block][39:24]);
  endfunction

  function automatic int block_beats(int block);
    return int'(block_mem[block][55:40]);
  endfunction

  function automatic int block_row_offset(int block);
    return int'(block_mem[block][79:56]);
  endfunction

  function automatic bit block_first_passes(int block);
    return block_mem[block][80];
  endfunction

  function automatic int block_lane(int block);
    return int'(block_mem[block][82:81]);
  endfunction

  function automatic int block_flags(int block);
    return int'(block_mem[block][87:84]);
  endfunction

  function automatic int block_gap(int block);
    return int'(block_mem[block][95:88]);
  endfunction

  function automatic int block_passed(int block);
    return int'(block_mem[block][20:8]);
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
  bit     checking = 1'b0;              // both resets have acted
  int     lane_queue [LANES][$];        // blocks dispatched to a lane, oldest first
  int     lane_count [LANES];           // rows of the oldest block seen so far
  longint lane_first_row [LANES];
  int     lane_blocks [LANES];
  int     lane_passed [LANES];
  int     lane_errors [LANES];
  int     lane_credits [LANES];         // dispatch credits held by the bench
  int     lane_credit_returns [LANES];
  int     lane_markers [LANES];
  int     lane_dispatched [LANES];
  longint block_last_cycle [MAX_BLOCKS];
  int     markers_seen = 0;
  int     rows_taken = 0;               // rows and markers in the merger's FIFO
  longint rows_sent = 0;
  longint credits_given = 0;
  logic [CREDIT_DELAY-1:0] credit_pipe = '0;
  int     pop_percent = 100;
  longint hold_until = -1;
  localparam int LATENCY_LIMIT = 12;     // slice-port latency of a block on an idle lane
  int     latency_min = 1 << 30;
  int     latency_max = -1;
  int     latency_blocks = 0;
  longint lane_last_row [LANES];
  int     lane_steady_block [LANES];    // the lane's previous block if it was STEADY, else -1
  longint lane_steady_end [LANES];      // cycle of that block's last row
  int     change_max = -1;
  int     change_blocks = 0;

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      lane_count[lane] = 0;
      lane_blocks[lane] = 0;
      lane_passed[lane] = 0;
      lane_errors[lane] = 0;
      lane_credits[lane] = DISP_CREDITS;
      lane_credit_returns[lane] = 0;
      lane_markers[lane] = 0;
      lane_dispatched[lane] = 0;
      lane_steady_block[lane] = -1;
    end

  // BLOCK CHANGE
  // The next block's last beat must lead the previous block's last row by LATENCY_LIMIT cycles or more,
  // or the lane may have waited for it. No bound is stated for the gap between the blocks' rows, so it is
  // only printed.
  task automatic check_block_change(input int lane, input int previous, input int block);
    longint lead;
    int gap;

    lead = lane_steady_end[lane] - block_last_cycle[block];
    gap = int'(lane_first_row[lane] - lane_steady_end[lane]);
    $display("INFO lane %0d block %0d: first row %0d cycles after the last row of block %0d, last beat %0d cycles before it",
             lane, block, gap, previous, lead);
    if (lead < LATENCY_LIMIT)
      fail($sformatf("lane %0d block %0d: last beat only %0d cycles before the last row of block %0d, which may have waited for it",
                     lane, block, lead, previous));
    change_blocks++;
    if (gap > change_max)
      change_max = gap;
  endtask

  // MARKER CHECK
  task automatic check_marker(input int lane, input logic [127:0] seen);
    int block;
    logic [23:0] expected;

    if (lane_queue[lane].size() == 0) begin
      fail($sformatf("lane %0d marker %06h with no block open", lane, seen[23:0]));
      return;
    end
    block = lane_queue[lane].pop_front();
    expected = block_marker(block);
    if (seen[23:0] !== expected || seen[127:24] !== '0)
      fail($sformatf("lane %0d block %0d marker: expected tag %0d passed %0d status %0d, seen %032h (tag %0d passed %0d status %0d)",
                     lane, block, expected[7:0], expected[20:8], expected[23:21], seen, seen[7:0], seen[20:8], seen[23:21]));
    if (lane_count[lane] != block_passed(block))
      fail($sformatf("lane %0d block %0d: expected %0d rows before its marker, seen %0d",
                     lane, block, block_passed(block), lane_count[lane]));
    lane_markers[lane]++;
    if (lane_credit_returns[lane] < lane_markers[lane])
      fail($sformatf("lane %0d block %0d marker before its dispatch credit: %0d credits for %0d markers",
                     lane, block, lane_credit_returns[lane], lane_markers[lane]));

    // slice-port latency of a block sent to an idle slice
    if ((block_flags(block) & WAIT_IDLE) && block_first_passes(block) && lane_count[lane] > 0) begin
      int latency;

      latency = int'(lane_first_row[lane] - block_last_cycle[block]);
      latency_blocks++;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("lane %0d block %0d: first row %0d cycles after the last dispatch beat, limit %0d",
                       lane, block, latency, LATENCY_LIMIT));
    end

    // rows of consecutive points, one a cycle
    if ((block_flags(block) & STEADY) && lane_count[lane] > 0) begin
      longint span;

      span = lane_last_row[lane] - lane_first_row[lane] + 1;
      $display("INFO lane %0d block %0d: %0d rows in %0d cycles", lane, block, lane_count[lane], span);
      if (span != lane_count[lane])
        fail($sformatf("lane %0d block %0d: %0d rows of consecutive points left over %0d cycles, expected one a cycle",
                       lane, block, lane_count[lane], span));
      if (!(block_flags(block) & WAIT_IDLE) && lane_steady_block[lane] >= 0)
        check_block_change(lane, lane_steady_block[lane], block);
      lane_steady_block[lane] = block;
      lane_steady_end[lane] = lane_last_row[lane];
    end else begin
      lane_steady_block[lane] = -1;
    end

    lane_blocks[lane]++;
    lane_passed[lane] += int'(seen[20:8]);
    if (seen[23:21] != ST_OK)
      lane_errors[lane]++;
    lane_count[lane] = 0;
    markers_seen++;
  endtask

  // ROW PORT
  // A row sampled on an edge can only have used credits sampled on earlier edges.
  always @(posedge clk) begin
    int lane;
    int block;

    if (checking) begin
      if ($isunknown(row_valid) || $isunknown(disp_credit))
        fail("row_valid or disp_credit unknown after reset");

      for (int k = 0; k < LANES; k++)
        if (disp_credit[k] === 1'b1) begin
          lane_credit_returns[k]++;
          lane_credits[k]++;
          if (lane_credit_returns[k] > lane_dispatched[k])
            fail($sformatf("lane %0d returned %0d dispatch credits for %0d blocks",
                           k, lane_credit_returns[k], lane_dispatched[k]));
        end

      if (row_valid === 1'b1) begin
        rows_sent++;
        if (rows_sent > credits_given + ROW_CREDITS)
          fail($sformatf("row sent without a credit: %0d rows and markers sent, %0d credits returned",
                         rows_sent, credits_given));
        rows_taken++;
        lane = int'(row_lane);
        if ($isunknown(row_lane) || $isunknown(row_end) || lane >= LANES) begin
          fail($sformatf("row_lane %0d or row_end %0d not valid", row_lane, row_end));
        end else if (row_end) begin
          check_marker(lane, row_data);
        end else if (lane_queue[lane].size() == 0) begin
          fail($sformatf("lane %0d row %032h with no block open", lane, row_data));
        end else begin
          block = lane_queue[lane][0];
          if (lane_count[lane] == 0)
            lane_first_row[lane] = cycle;
          if (lane_count[lane] >= block_passed(block))
            fail($sformatf("lane %0d block %0d: row %0d beyond the %0d that pass: %032h",
                           lane, block, lane_count[lane], block_passed(block), row_data));
          else if (row_data !== row_mem[block_row_offset(block) + lane_count[lane]])
            fail($sformatf("lane %0d block %0d row %0d: expected ts %016h value %016h, seen ts %016h value %016h",
                           lane, block, lane_count[lane],
                           row_mem[block_row_offset(block) + lane_count[lane]][127:64],
                           row_mem[block_row_offset(block) + lane_count[lane]][63:0],
                           row_data[127:64], row_data[63:0]));
          lane_count[lane]++;
          lane_last_row[lane] = cycle;
        end
      end
    end
  end

  // MERGER
  // Takes at most one row a cycle from its FIFO and returns the credit CREDIT_DELAY cycles later.
  always @(negedge clk) begin
    bit pop;

    pop = checking && rows_taken > 0 && cycle >= hold_until && int'($urandom_range(0, 99)) < pop_percent;
    if (pop)
      rows_taken--;
    row_credit = credit_pipe[CREDIT_DELAY-1];
    if (credit_pipe[CREDIT_DELAY-1])
      credits_given++;
    credit_pipe = {credit_pipe[CREDIT_DELAY-2:0], pop};
  end

  // DISPATCH
  // Inputs change on the falling edge. Idle cycles and beats' unused fields carry random values.
  task automatic idle_dispatch();
    disp_valid = 1'b0;
    disp_lane = LANE_BITS'($urandom);
    disp_first = 1'($urandom);
    disp_last = 1'($urandom);
    disp_hdr = {$urandom, $urandom};
    disp_data = {8{$urandom}};
  endtask

  task automatic wait_idle_slice();
    while (markers_seen < blocks)
      @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  task automatic dispatch_block(input int block, input int gap_percent);
    int lane;
    int first;

    lane = block_lane(block);
    first = block_first(block);
    repeat (block_gap(block)) begin
      idle_dispatch();
      @(negedge clk);
    end
    if (block_flags(block) & WAIT_IDLE) begin
      idle_dispatch();
      wait_idle_slice();
    end
    while (lane_credits[lane] == 0) begin
      idle_dispatch();
      @(negedge clk);
    end
    lane_credits[lane]--;
    lane_dispatched[lane]++;
    lane_queue[lane].push_back(block);
    blocks++;
    if (block_flags(block) & HOLD_CREDITS)
      hold_until = cycle + longint'(info[5]);
    for (int beat = 0; beat < block_beats(block); beat++) begin
      while (beat > 0 && int'($urandom_range(0, 99)) < gap_percent) begin
        idle_dispatch();
        @(negedge clk);
      end
      disp_valid = 1'b1;
      disp_lane = LANE_BITS'(lane);
      disp_first = beat_mem[first + beat][304];
      disp_last = beat_mem[first + beat][305];
      disp_hdr = beat_mem[first + beat][303:256];
      disp_data = beat_mem[first + beat][255:0];
      if (disp_last)
        block_last_cycle[block] = cycle;
      @(negedge clk);
    end
    idle_dispatch();
  endtask

  task automatic dispatch_all();
    @(negedge clk);
    for (int block = 0; block < int'(info[1]); block++)
      dispatch_block(block, int'(info[4]));
  endtask

  task automatic drain(input string where);
    int quiet;
    int last_markers;

    quiet = 0;
    last_markers = markers_seen;
    while (markers_seen < blocks && quiet < DRAIN_TIMEOUT) begin
      @(posedge clk);
      quiet = (markers_seen == last_markers) ? quiet + 1 : 0;
      last_markers = markers_seen;
    end
    if (markers_seen < blocks)
      fail($sformatf("%s: %0d of %0d markers after %0d quiet cycles", where, markers_seen, blocks, DRAIN_TIMEOUT));
    repeat (40) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_count[lane] != 0)
        fail($sformatf("%s: lane %0d sent %0d rows with no marker", where, lane, lane_count[lane]));
      if (lane_credits[lane] != DISP_CREDITS)
        fail($sformatf("%s: lane %0d holds %0d dispatch credits after draining, expected %0d",
                       where, lane, lane_credits[lane], DISP_CREDITS));
    end
    if (rows_taken != 0 || rows_sent != credits_given)
      fail($sformatf("%s: %0d rows sent and %0d credits returned", where, rows_sent, credits_given));
  endtask

  // RING
  // core_clk_req must be high from REQUEST_RISE ring cycles after a core access is presented until the
  // cycle before it returns, may stay high REQUEST_FALL cycles more, and is low at every other time.
  bit          ring_waiting = 1'b0;
  bit          ring_got = 1'b0;
  logic        ring_got_write;
  logic        ring_got_ack;
  logic [15:0] ring_got_addr;
  logic [31:0] ring_got_data;
  bit          ring_checking = 1'b0;
  int          request_allowed = 0;     // ring cycles left in which core_clk_req may be high
  bit          request_needed = 1'b0;
  bit          request_seen = 1'b0;
  int          request_wait = 0;
  int          request_high = 0;        // ring cycles with core_clk_req high, for the figure
  bit          request_free = 1'b0;     // unmapped registers name no domain

  always @(posedge ring_clk) begin
    if (ring_checking) begin
      if ($isunknown(ring_out_valid) || $isunknown(core_clk_req))
        fail("ring_out_valid or core_clk_req unknown after reset");
      if (core_clk_req === 1'b1) begin
        request_high++;
        request_seen = 1'b1;
        if (request_allowed == 0 && !request_free)
          fail("core_clk_req high with no core-register access in the ring");
      end else if (request_needed && request_wait >= REQUEST_RISE && ring_out_valid !== 1'b1) begin
        fail($sformatf("core_clk_req low %0d ring cycles into a core-register access that has not returned", request_wait));
      end
      if (request_needed)
        request_wait++;
      else if (request_allowed > 0)
        request_allowed--;

      if (ring_out_valid === 1'b1) begin
        if (!ring_waiting) begin
          fail($sformatf("ring packet with none outstanding: addr %04h data %08h ack %0d", ring_out_addr, ring_out_data, ring_out_ack));
        end else begin
          ring_got_write = ring_out_write;
          ring_got_ack = ring_out_ack;
          ring_got_addr = ring_out_addr;
          ring_got_data = ring_out_data;
          ring_got = 1'b1;
          ring_waiting = 1'b0;
          if (request_needed && !request_seen)
            fail("core-register access returned with core_clk_req never high");
          request_needed = 1'b0;
        end
      end
    end
  end

  // Presents a packet from the next falling ring_clk edge for one cycle and waits for it.
  task automatic ring_access(input bit write, input bit ack, input logic [15:0] address, input logic [31:0] data,
                             input bit core, output bit returned);
    int waited;

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack = ack;
    ring_in_addr = address;
    ring_in_data = data;
    ring_got = 1'b0;
    ring_waiting = 1'b1;
    if (core) begin
      request_needed = 1'b1;
      request_seen = 1'b0;
      request_wait = 0;
      request_allowed = REQUEST_FALL;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'($urandom);
    ring_in_ack = 1'($urandom);
    ring_in_data = $urandom;
    ring_in_addr = 16'($urandom);
    waited = 0;
    while (!ring_got && ring_waiting && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    returned = ring_got;
    if (!returned) begin
      request_needed = 1'b0;
      ring_waiting = 1'b0;
    end
  endtask

  function automatic bit core_register(input logic [11:0] register);
    return register == R_CORE_SCRATCH || (register >= R_BLOCKS_DONE && register < R_BLOCKS_DONE + LANES)
           || (register >= R_ROWS_PASSED && register < R_ROWS_PASSED + LANES)
           || (register >= R_ERRORS && register < R_ERRORS + LANES);
  endfunction

  task automatic ring_read(input logic [11:0] register, output logic [31:0] data);
    bit returned;

    ring_access(1'b0, 1'b0, {4'd0, register}, $urandom, core_register(register), returned);
    data = ring_got_data;
    if (!returned)
      fail($sformatf("ring read of register %03h did not return", register));
    else if (ring_got_ack !== 1'b1 || ring_got_write !== 1'b0 || ring_got_addr !== {4'd0, register})
      fail($sformatf("ring read of register %03h returned ack %0d write %0d addr %04h",
                     register, ring_got_ack, ring_got_write, ring_got_addr));
  endtask

  task automatic ring_expect(input logic [11:0] register, input logic [31:0] expected, input string what);
    logic [31:0] data;

    ring_read(register, data);
    if (data !== expected)
      fail($sformatf("ring read %s (register %03h): expected %08h seen %08h", what, register, expected, data));
  endtask

  task automatic ring_write(input logic [11:0] register, input logic [31:0] data);
    bit returned;

    ring_access(1'b1, 1'b0, {4'd0, register}, data, core_register(register), returned);
    if (!returned)
      fail($sformatf("ring write of register %03h did not return", register));
    else if (ring_got_ack !== 1'b1 || ring_got_write !== 1'b1 || ring_got_addr !== {4'd0, register} || ring_got_data !== data)
      fail($sformatf("ring write of register %03h data %08h returned ack %0d write %0d addr %04h data %08h",
                     register, data, ring_got_ack, ring_got_write, ring_got_addr, ring_got_data));
  endtask

  // A packet for a later stop, or one already acknowledged, passes the slice without an access.
  task automatic ring_pass(input bit write, input bit ack, input logic [15:0] address, input logic [31:0] data);
    bit returned;
    logic [15:0] expected;

    expected = ack ? address : {address[15:12] - 4'd1, address[11:0]};
    ring_access(write, ack, address, data, 1'b0, returned);
    if (!returned)
      fail($sformatf("ring packet addr %04h ack %0d did not pass the slice", address, ack));
    else if (ring_got_ack !== ack || ring_got_write !== write || ring_got_addr !== expected || ring_got_data !== data)
      fail($sformatf("ring packet addr %04h ack %0d write %0d data %08h came out as ack %0d write %0d addr %04h data %08h",
                     address, ack, write, data, ring_got_ack, ring_got_write, ring_got_addr, ring_got_data));
  endtask

  task automatic ring_spacing();
    repeat ($urandom_range(0, 12)) @(negedge ring_clk);
  endtask

  task automatic check_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      ring_expect(R_BLOCKS_DONE + 12'(lane), 32'(lane_blocks[lane]), $sformatf("lane %0d BLOCKS_DONE", lane));
      ring_expect(R_ROWS_PASSED + 12'(lane), 32'(lane_passed[lane]), $sformatf("lane %0d ROWS_PASSED", lane));
      ring_expect(R_ERRORS + 12'(lane), 32'(lane_errors[lane]), $sformatf("lane %0d ERRORS", lane));
    end
  endtask

  // Every register kind, with core and ring accesses mixed and spaced at random.
  task automatic ring_registers(input bit after_reset);
    logic [31:0] scratch;
    logic [31:0] core_scratch;
    logic [11:0] unmapped [5];

    unmapped = '{12'h003, 12'h00E, 12'h010, 12'h800, 12'hFFF};
    ring_expect(R_ID, SLICE_ID, "ID");
    ring_spacing();
    if (after_reset) begin
      ring_expect(R_SCRATCH, 32'h0, "SCRATCH after ring reset");
      ring_expect(R_CORE_SCRATCH, 32'h0, "CORE_SCRATCH after core reset");
    end
    for (int round = 0; round < 4; round++) begin
      scratch = $urandom;
      core_scratch = $urandom;
      ring_write(R_SCRATCH, scratch);
      ring_spacing();
      ring_write(R_CORE_SCRATCH, core_scratch);
      ring_expect(R_ID, SLICE_ID, "ID right after a core access");
      ring_spacing();
      ring_expect(R_CORE_SCRATCH, core_scratch, "CORE_SCRATCH");
      ring_expect(R_SCRATCH, scratch, "SCRATCH right after a core access");
      ring_spacing();
    end
    foreach (unmapped[k]) begin
      bit returned;

      request_free = 1'b1;
      ring_access(1'b1, 1'b0, {4'd0, unmapped[k]}, $urandom, 1'b0, returned);
      if (!returned || ring_got_ack !== 1'b1)
        fail($sformatf("write of unmapped register %03h returned %0d with ack %0d", unmapped[k], returned, ring_got_ack));
      ring_read(unmapped[k], scratch);
      if (scratch !== 32'h0)
        fail($sformatf("unmapped register %03h reads %08h", unmapped[k], scratch));
      repeat (REQUEST_FALL) @(negedge ring_clk);
      request_free = 1'b0;
    end
    for (int hop = 1; hop < 16; hop += 3) begin
      ring_pass(1'($urandom), 1'b0, {4'(hop), 12'($urandom)}, $urandom);
      ring_spacing();
    end
    for (int hop = 0; hop < 16; hop += 5)
      ring_pass(1'($urandom), 1'b1, {4'(hop), R_CORE_SCRATCH}, $urandom);
  endtask

  // RESETS
  task automatic power_on();
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        repeat (READY_CYCLES) @(negedge clk);
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (RING_READY_CYCLES) @(negedge ring_clk);
      end
    join
    checking = 1'b1;
    ring_checking = 1'b1;
  endtask

  // TESTS
  task automatic run_traffic();
    pop_percent = int'(info[3]);
    dispatch_all();
    drain(test);
    check_counters();
  endtask

  task automatic run_ring();
    pop_percent = int'(info[3]);
    ring_registers(1'b1);
    fork
      dispatch_all();
      repeat (3) ring_registers(1'b0);
    join
    drain(test);
    check_counters();
    ring_registers(1'b0);
  endtask

  // MAIN
  initial begin
    string base;

    if (!$value$plusargs("test=%s", test))
      test = "mix";
    base = {"tests/cases/slice/", test};
    $readmemh({base, ".info.hex"}, info);
    $readmemh({base, ".beats.hex"}, beat_mem);
    $readmemh({base, ".blocks.hex"}, block_mem);
    $readmemh({base, ".rows.hex"}, row_mem);
    if ($isunknown(info[1]) || info[1] == 0) begin
      $display("BENCH FAIL no cases for test %s", test);
      $finish;
    end
    $display("INFO test %s: %0d beats, %0d blocks, %0d rows", test, info[0], info[1], info[2]);

    power_on();
    case (test)
      "mix", "stream", "latency", "full": run_traffic();
      "ring": run_ring();
      default: fail({"unknown test ", test});
    endcase

    if (latency_blocks > 0) begin
      $display("FIGURE slice_latency_min %0d", latency_min);
      $display("FIGURE slice_latency_max %0d", latency_max);
      $display("FIGURE slice_latency_blocks %0d", latency_blocks);
    end
    if (change_blocks > 0) begin
      $display("FIGURE block_change_cycles_max %0d", change_max);
      $display("FIGURE block_changes %0d", change_blocks);
    end
    $display("FIGURE core_clk_req_ring_cycles %0d", request_high);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #1ms;
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
