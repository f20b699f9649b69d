`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 5;
  localparam int REPORTED_MISMATCHES = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int pattern_bits;
  int cycles;
  bit pattern [];
  logic expected;
  logic [15:0] lfsr;
  bit failed;

  initial begin

    // CHAINS FROM THE NETLIST TRACE
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), invert[chain]) ||
          length[chain] < 1) begin
        $display("FAIL setup: no length or inversion for chain %0d", chain);
        $error("scan shift setup");
        $finish;
      end
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
    if (!$value$plusargs("pattern_bits=%d", pattern_bits)) begin
      pattern_bits = 96;
    end
    cycles += pattern_bits;

    // PATTERN
    // A single one between zeros, then alternating bits, then a
    // pseudo-random tail, so that a chain of any other length shows.
    pattern = new[cycles];
    lfsr = 16'hace1;
    for (int position = 0; position < cycles; position++) begin
      if (position < 16) begin
        pattern[position] = (position == 8);
      end else if (position < 48) begin
        pattern[position] = position[0];
      end else begin
        pattern[position] = lfsr[0];
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end
    end

    // SHIFT
    // Both clocks rise together every 10 ns. Inputs change and outputs are
    // sampled while the clocks are low.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = {CHAINS{pattern[cycle]}};
      #2.5ns;
      clk = 1'b1;
      ring_clk = 1'b1;
      #2.5ns;
      clk = 1'b0;
      ring_clk = 1'b0;
      #2.5ns;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          expected = pattern[cycle - length[chain] + 1] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED_MISMATCHES) begin
              $display("FAIL chain %0d: after edge %0d scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      #2.5ns;
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits checked, %0d mismatches", chain, length[chain],
               invert[chain] ? "inverting" : "non-inverting", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < pattern_bits) begin
        failed = 1;
      end
    end
    if (failed) begin
      $display("SHIFT FAIL");
      $error("scan shift mismatch");
    end else begin
      $display("SHIFT PASS");
    end
    $finish;
  end

endmodule
