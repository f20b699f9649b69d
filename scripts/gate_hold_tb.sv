`timescale 1ns/1ps

module gate_hold_tb;

  import tsf_pkg::*;

  localparam int HOLD_CYCLES = 32;
  localparam int RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 200;
  localparam int READY_TIMEOUT = 400;
  localparam int RING_TIMEOUT = 400;
  localparam int REPORTED = 10;
  localparam logic [11:0] R_STAGE = 12'h008;
  localparam logic [11:0] R_COMMIT = 12'h010;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5555ns clk = ~clk;

  // The ring clock starts 3.3 ns late so that its edges drift across the core clock's
  initial begin
    #3.3ns;
    forever #5ns ring_clk = ~ring_clk;
  end

  // PORTS
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  wire  [511:0] m_axis_tdata;
  wire  [63:0]  m_axis_tkeep;
  wire  [31:0]  m_axis_tuser;
  wire          m_axis_tlast;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic         ring_in_ack = 1'b0;
  logic [15:0]  ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire          ring_out_write;
  wire          ring_out_ack;
  wire  [15:0]  ring_out_addr;
  wire  [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [4:0]   scan_in = '0;
  wire  [4:0]   scan_out;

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

  // CLOCK CONTROL SIGNALS
  // The enables are read inside the design, because a slice left in reset by
  // a gate that closes early is released by its first gated edge and changes
  // no port.
  wire              core_reset_n = dut.u_clock_control.core_reset_n;
  wire              ring_reset_n = dut.u_clock_control.ring_reset_clk_n;
  wire [SLICES-1:0] gate_enable = dut.u_clock_control.gate_enable;

  // HOLD CHECK
  // Every sample from the first cycle with either synchronized reset low to
  // the 32nd with both high must find all slice gates enabled.
  string phase = "power-up";
  int since_reset = HOLD_CYCLES;
  int checked [string];
  int restarted [string];
  int closed = 0;
  string first_closed = "";

  always @(posedge clk) begin
    if (since_reset < HOLD_CYCLES) begin
      checked[phase]++;
      if (gate_enable !== '1) begin
        if (closed == 0) begin
          first_closed = $sformatf("slice gate enables %b at %0.3f ns, in clk cycle %0d after the resets, in %s",
                                   gate_enable, $realtime, since_reset, phase);
        end
        if (closed < REPORTED) begin
          $display("FAIL slice gate enables %b at %0.3f ns, in clk cycle %0d after the resets, in %s",
                   gate_enable, $realtime, since_reset, phase);
        end
        closed++;
      end
    end
    if (core_reset_n === 1'b0 || ring_reset_n === 1'b0) begin
      if (since_reset > 0 && since_reset < HOLD_CYCLES) begin
        restarted[phase]++;
      end
      since_reset <= 0;
    end else if (since_reset < HOLD_CYCLES) begin
      since_reset <= since_reset + 1;
    end
  end

  // RESET DRIVERS
  task automatic core_reset(input int delay);
    repeat (delay) @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int delay);
    repeat (delay) @(negedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic stop(input string message);
    $display("GATE HOLD FAIL: %s", message);
    $error("gate hold check");
    $finish;
  endtask

  task automatic settle();
    int waited;

    repeat (SETTLE_CYCLES) @(negedge clk);
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1) begin
      stop($sformatf("s_axis_tready not high %0d clk cycles after %s", SETTLE_CYCLES + READY_TIMEOUT, phase));
    end
  endtask

  // TRAFFIC
  logic [259:0] beat_memory [16384];
  logic [191:0] block_memory [2048];
  logic [255:0] query_memory [128];
  bit ring_returned = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_returned = 1'b1;
    end
  end

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    int waited;

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_ack = 1'b0;
    ring_in_addr = address;
    ring_in_data = data;
    ring_returned = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while (!ring_returned && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!ring_returned) begin
      stop($sformatf("ring write %04h did not return within %0d ring cycles", address, RING_TIMEOUT));
    end
  endtask

  // Beats of block 0, repeated, until the core reset cuts the packet
  int beats_taken = 0;

  task automatic send_until_reset();
    int first;
    int beats;

    first = int'(block_memory[0][143:128]);
    beats = int'(block_memory[0][159:144]);
    while (rst_n === 1'b1) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat_memory[first + beats_taken % beats][255:0];
      s_axis_tlast = beat_memory[first + beats_taken % beats][256];
      @(posedge clk);
      if (s_axis_tready === 1'b1) begin
        beats_taken++;
      end
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    string case_name;
    string cases [$];
    string hold_cases [$];
    string short;
    string late;
    int entry;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "tests/cases/idle";
    end
    $readmemh({case_name, ".beats.hex"}, beat_memory);
    $readmemh({case_name, ".blocks.hex"}, block_memory);
    $readmemh({case_name, ".queries.hex"}, query_memory);
    if ($isunknown(block_memory[0]) || $isunknown(beat_memory[block_memory[0][143:128]])) begin
      stop($sformatf("case %s could not be read", case_name));
    end

    cases.push_back(phase);
    // Design assertions wait for both resets, since the state before is unknown
    $assertoff;
    fork
      core_reset(0);
      ring_reset(0);
    join
    @(negedge clk);
    $asserton;
    settle();

    phase = "core reset alone";
    cases.push_back(phase);
    core_reset(0);
    settle();

    phase = "ring reset alone";
    cases.push_back(phase);
    ring_reset(0);
    settle();

    phase = "both resets together";
    cases.push_back(phase);
    fork
      core_reset(0);
      ring_reset(0);
    join
    settle();

    phase = "ring reset inside the core reset";
    cases.push_back(phase);
    fork
      core_reset(0);
      ring_reset(10);
    join
    settle();

    phase = "core reset inside the ring reset";
    cases.push_back(phase);
    fork
      ring_reset(0);
      core_reset(20);
    join
    settle();

    // The synchronized resets trail the pins by about 2 ring and 2 clk cycles
    phase = "ring reset in the core reset's hold";
    cases.push_back(phase);
    hold_cases.push_back(phase);
    core_reset(0);
    ring_reset(0);
    settle();

    phase = "core reset in the ring reset's hold";
    cases.push_back(phase);
    hold_cases.push_back(phase);
    ring_reset(0);
    core_reset(35);
    settle();

    phase = "core reset in mid-traffic";
    cases.push_back(phase);
    entry = int'(beat_memory[block_memory[0][143:128]][37:32]);
    for (int word = 0; word < 8; word++) begin
      ring_write({4'd0, R_STAGE + 12'(word)}, query_memory[entry][32 * word +: 32]);
    end
    ring_write({4'd0, R_COMMIT}, {23'd0, 1'b1, 2'd0, 6'(entry)});
    @(negedge clk);
    fork
      send_until_reset();
      core_reset(40);
    join
    $display("mid-traffic: %0d beats taken before the core reset", beats_taken);
    if (beats_taken == 0) begin
      stop("no beat was taken before the mid-traffic core reset");
    end
    settle();

    // VERDICT
    // Every case must have reached the check for a whole hold
    foreach (cases[index]) begin
      $display("checked %s: %0d samples", cases[index], checked.exists(cases[index]) ? checked[cases[index]] : 0);
      if (!checked.exists(cases[index]) || checked[cases[index]] < HOLD_CYCLES) begin
        short = {short, short == "" ? "" : ", ", cases[index]};
      end
    end
    foreach (hold_cases[index]) begin
      if (!restarted.exists(hold_cases[index])) begin
        late = {late, late == "" ? "" : ", ", hold_cases[index]};
      end
    end
    if (closed != 0) begin
      $display("GATE HOLD FAIL: %0d samples with a slice gate closed within the hold, first %s", closed, first_closed);
      $error("gate hold check");
    end else if (short != "") begin
      $display("GATE HOLD FAIL: fewer than %0d samples in %s", HOLD_CYCLES, short);
      $error("gate hold check");
    end else if (late != "") begin
      $display("GATE HOLD FAIL: the second reset came after the first one's hold in %s", late);
      $error("gate hold check");
    end else begin
      $display("GATE HOLD PASS: %0d slice gates held through %0d reset cases", SLICES, cases.size());
    end
    $finish;
  end

endmodule
