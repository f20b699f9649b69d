`timescale 1ns/1ps

module four_state_tb;

  import tsf_pkg::*;

  localparam int RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int BLOCK_TIMEOUT = 4000;
  localparam int TAIL_CYCLES = 400;
  localparam int RING_TIMEOUT = 400;
  localparam int REPORTED = 20;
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
  // Data that no valid qualifies is driven unknown, so that it shows if it reaches a control output.
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic [255:0] s_axis_tdata = 'x;
  logic         s_axis_tlast = 1'bx;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  wire  [511:0] m_axis_tdata;
  wire  [63:0]  m_axis_tkeep;
  wire  [31:0]  m_axis_tuser;
  wire          m_axis_tlast;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'bx;
  logic         ring_in_ack = 1'bx;
  logic [15:0]  ring_in_addr = 'x;
  logic [31:0]  ring_in_data = 'x;
  wire          ring_out_valid;
  wire          ring_out_write;
  wire          ring_out_ack;
  wire  [15:0]  ring_out_addr;
  wire  [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [4:0]   scan_in = 'x;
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

  bind tsf_slice four_state_slice_probe probe (.*);

  // JUDGEMENT
  bit checking = 1'b0;
  string phase = "reset";
  int unknowns = 0;
  int samples = 0;
  int seen [string];

  function automatic void judge(input string name, input bit unknown);
    samples++;
    if (unknown) begin
      unknowns++;
      if (!seen.exists(name)) begin
        seen[name] = 0;
        $display("FAIL %s is unknown at %0.3f ns, %s", name, $realtime, phase);
      end
      seen[name]++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      judge("s_axis_tready", $isunknown(s_axis_tready));
      judge("m_axis_tvalid", $isunknown(m_axis_tvalid));
      judge("m_axis_tkeep", $isunknown(m_axis_tkeep));
      judge("m_axis_tuser", $isunknown(m_axis_tuser));
      judge("m_axis_tlast", $isunknown(m_axis_tlast));
      judge("ring_out_valid", $isunknown(ring_out_valid));
      judge("ring_out_write", $isunknown(ring_out_write));
      judge("ring_out_ack", $isunknown(ring_out_ack));
    end
  end

  // CASE DATA
  logic [259:0] beat_memory [16384];
  logic [191:0] block_memory [2048];
  logic [255:0] query_memory [128];
  logic [31:0]  info [64];
  string case_name;

  // OUTPUT WATCH
  bit trailer_seen = 1'b0;
  bit ring_returned = 1'b0;
  int rows_seen = 0;

  always @(posedge clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (m_axis_tkeep[16 * slot] === 1'b1) begin
          if (m_axis_tuser[8 * slot] === 1'b1) begin
            trailer_seen = 1'b1;
          end else begin
            rows_seen++;
          end
        end
      end
    end
  end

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
    ring_in_write = 1'bx;
    ring_in_ack = 1'bx;
    ring_in_addr = 'x;
    ring_in_data = 'x;
    waited = 0;
    while (!ring_returned && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!ring_returned) begin
      stop($sformatf("ring write %04h did not return within %0d ring cycles", address, RING_TIMEOUT));
    end
  endtask

  task automatic stop(input string message);
    $display("FAIL %s", message);
    $display("FOUR STATE FAIL");
    $error("four-state check");
    $finish;
  endtask

  task automatic send_block(input int block);
    int first;
    int beats;
    int waited;

    first = int'(block_memory[block][143:128]);
    beats = int'(block_memory[block][159:144]);
    for (int beat = 0; beat < beats; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat_memory[first + beat][255:0];
      s_axis_tlast = beat_memory[first + beat][256];
      @(posedge clk);
      waited = 0;
      while (s_axis_tready !== 1'b1) begin
        if (waited++ > BLOCK_TIMEOUT) begin
          stop($sformatf("beat %0d of block %0d not taken within %0d cycles", beat, block, BLOCK_TIMEOUT));
        end
        @(posedge clk);
      end
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tlast = 1'bx;
  endtask

  // SEQUENCE
  initial begin
    int entry;
    int waited;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "tests/cases/idle";
    end
    $readmemh({case_name, ".beats.hex"}, beat_memory);
    $readmemh({case_name, ".blocks.hex"}, block_memory);
    $readmemh({case_name, ".queries.hex"}, query_memory);
    $readmemh({case_name, ".info.hex"}, info);
    if ($isunknown(info[1]) || $isunknown(block_memory[0])) begin
      stop($sformatf("case %s could not be read", case_name));
    end

    // Both resets from an all-unknown start, at their minimum lengths.
    // Design assertions wait for them, since the state before is unknown.
    $assertoff;
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    @(negedge clk);
    $asserton;
    checking = 1'b1;

    phase = "idle after reset";
    repeat (IDLE_CYCLES) @(negedge clk);

    phase = "query write on the ring";
    entry = int'(beat_memory[block_memory[0][143:128]][37:32]);
    for (int word = 0; word < 8; word++) begin
      ring_write({4'd0, R_STAGE + 12'(word)}, query_memory[entry][32 * word +: 32]);
    end
    ring_write({4'd0, R_COMMIT}, {23'd0, 1'b1, 2'd0, 6'(entry)});

    phase = "one block";
    @(negedge clk);
    send_block(0);
    waited = 0;
    while (!trailer_seen && waited < BLOCK_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (!trailer_seen) begin
      $display("FAIL block 0 of %s: no trailer within %0d cycles", case_name, BLOCK_TIMEOUT);
      unknowns++;
    end

    phase = "idle after the block";
    repeat (TAIL_CYCLES) @(negedge clk);
    checking = 1'b0;

    // VERDICT
    foreach (seen[name]) begin
      $display("unknown %s in %0d samples", name, seen[name]);
    end
    $display("samples %0d, rows %0d, trailer %0d", samples, rows_seen, trailer_seen);
    if (unknowns != 0) begin
      $display("FOUR STATE FAIL");
      $error("four-state check");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
