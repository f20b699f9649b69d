// Reset synchronizers, reset holds and the slice clock gates with their enables.
module tsf_clock_control
  import tsf_pkg::*;
#(
  parameter int UNITS = 5
)
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        test_mode,
  output logic                        core_reset_n,
  output logic [UNITS-1:0]            unit_reset_n,
  output logic                        ring_reset_n,
  output logic                        input_enable,
  input  logic                        block_start,
  input  logic [$clog2(SLICES)-1:0]   block_slice,
  input  logic [SLICES-1:0]           marker_seen,
  input  logic [SLICES-1:0]           credit_owed,
  input  logic [SLICES-1:0]           slice_clk_req,
  output logic [SLICES-1:0]           slice_clk
);

  localparam int HOLD_CYCLES = 32;
  localparam int DRAIN_CYCLES = 8;
  // Finished blocks whose markers still wait in a slice's row FIFO stay open, so the count is as wide as the tags
  localparam int OPEN_BITS = TAG_BITS + 1;

  logic                                 ring_reset_clk_n;
  logic [5:0]                           core_hold;
  logic [5:0]                           ring_hold;
  logic                                 reset_hold;
  logic [SLICES-1:0]                    clk_req;
  logic [SLICES-1:0][OPEN_BITS-1:0]     open_blocks;
  logic [SLICES-1:0][3:0]               drain;
  logic                                 start_seen;
  logic [$clog2(SLICES)-1:0]            start_slice;
  logic [SLICES-1:0]                    started;
  logic [SLICES-1:0]                    gate_enable;

  // RESET SYNCHRONIZERS
  tsf_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  tsf_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_n)
  );

  // The synchronized ring reset only feeds the gate hold in this domain.
  tsf_sync u_ring_reset_crossing (
    .clk (clk),
    .d   (ring_reset_n),
    .q   (ring_reset_clk_n)
  );

  // RESET DISTRIBUTION
  // Each unit takes the core reset from a register of its own, so that the
  // synchronizer drives a few long wires and each copy drives its unit
  // locally. Every unit still leaves the reset in the same cycle.
  always_ff @(posedge clk) begin
    unit_reset_n <= {UNITS{core_reset_n}};
  end

  // RESET HOLDS
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_hold <= 6'(HOLD_CYCLES);
    end else if (core_hold != 6'd0) begin
      core_hold <= core_hold - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!ring_reset_clk_n) begin
      ring_hold <= 6'(HOLD_CYCLES);
    end else if (ring_hold != 6'd0) begin
      ring_hold <= ring_hold - 6'd1;
    end
  end

  assign reset_hold = !core_reset_n || !ring_reset_clk_n || core_hold != 6'd0 || ring_hold != 6'd0;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      input_enable <= 1'b0;
    end else begin
      input_enable <= core_hold == 6'd0;
    end
  end

  // SLICE ACTIVITY
  // A block start is registered here first, because the header decision
  // arrives late in its cycle. The gate still runs a cycle before the
  // block's first beat reaches the slice.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= block_start;
    end
  end

  always_ff @(posedge clk) begin
    start_slice <= block_slice;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    tsf_sync u_clk_req_sync (
      .clk (clk),
      .d   (slice_clk_req[slice]),
      .q   (clk_req[slice])
    );

    assign started[slice] = start_seen && start_slice == $clog2(SLICES)'(slice);

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        open_blocks[slice] <= '0;
      end else begin
        open_blocks[slice] <= open_blocks[slice] + OPEN_BITS'(started[slice]) - OPEN_BITS'(marker_seen[slice]);
      end
    end

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        drain[slice] <= 4'd0;
      end else if (credit_owed[slice]) begin
        drain[slice] <= 4'(DRAIN_CYCLES);
      end else if (drain[slice] != 4'd0) begin
        drain[slice] <= drain[slice] - 4'd1;
      end
    end

    // GATE
    // The enable has no reset, because the reset hold itself sets it.
    always_ff @(posedge clk) begin
      gate_enable[slice] <= reset_hold || started[slice] || open_blocks[slice] != '0 || credit_owed[slice]
                            || drain[slice] != 4'd0 || clk_req[slice];
    end

    tsf_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[slice]),
      .test_enable (test_mode),
      .gated_clk   (slice_clk[slice])
    );

    // CHECKS
    marker_of_open_block: assert property (@(posedge clk) disable iff (!core_reset_n)
      !marker_seen[slice] || open_blocks[slice] != '0);
  end

endmodule
