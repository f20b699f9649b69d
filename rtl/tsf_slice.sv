// Slice of the scan filter: decode lanes, compactor, row FIFO and ring stop.
module tsf_slice
  import tsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  disp_valid,
  input  logic [LANE_BITS-1:0]  disp_lane,
  input  logic                  disp_first,
  input  logic                  disp_last,
  input  logic [HDR_BITS-1:0]   disp_hdr,
  input  logic [BEAT_BITS-1:0]  disp_data,
  output logic [LANES-1:0]      disp_credit,
  output logic                  row_valid,
  output logic [ROW_BITS-1:0]   row_data,
  output logic [LANE_BITS-1:0]  row_lane,
  output logic                  row_end,
  input  logic                  row_credit,
  input  logic                  ring_in_valid,
  input  logic                  ring_in_write,
  input  logic                  ring_in_ack,
  input  logic [15:0]           ring_in_addr,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic                  ring_out_write,
  output logic                  ring_out_ack,
  output logic [15:0]           ring_out_addr,
  output logic [31:0]           ring_out_data,
  output logic                  core_clk_req,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [4:0]            scan_in,
  output logic [4:0]            scan_out
);

  // Register numbers of the slice
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h001;
  localparam logic [11:0] REG_CORE_SCRATCH = 12'h002;
  localparam logic [11:0] REG_BLOCKS_DONE = 12'h004;
  localparam logic [11:0] REG_ROWS_PASSED = 12'h008;
  localparam logic [11:0] REG_ERRORS = 12'h00C;

  logic                               reset_n;
  logic                               ring_reset_n;
  logic [LANES-1:0]                   lane_disp_valid;
  logic                               disp_first_q;
  logic                               disp_last_q;
  logic [HDR_BITS-1:0]                disp_hdr_q;
  logic [BEAT_BITS-1:0]               disp_data_q;
  logic [LANES-1:0]                   lane_credit;
  logic [LANES-1:0]                   lane_row_valid;
  logic [LANES-1:0]                   lane_row_end;
  logic [LANES-1:0][ROW_BITS-1:0]     lane_row_data;
  logic [LANES-1:0]                   lane_row_stall;
  logic [LANES-1:0]                   fifo_room;
  logic                               push_valid;
  logic [LANE_BITS-1:0]               push_lane;
  logic                               push_end;
  logic [ROW_BITS-1:0]                push_data;
  logic                               row_credit_q;
  logic                               fifo_row_valid;
  logic [LANE_BITS-1:0]               fifo_row_lane;
  logic                               fifo_row_end;
  logic [ROW_BITS-1:0]                fifo_row_data;
  logic                               ring_in_valid_q;
  logic                               ring_in_write_q;
  logic                               ring_in_ack_q;
  logic [15:0]                        ring_in_addr_q;
  logic [31:0]                        ring_in_data_q;
  logic                               node_out_valid;
  logic                               node_out_write;
  logic                               node_out_ack;
  logic [15:0]                        node_out_addr;
  logic [31:0]                        node_out_data;
  logic                               node_clk_req;
  logic [11:0]                        local_addr;
  logic                               local_hit;
  logic [31:0]                        local_read_data;
  logic                               local_write;
  logic [31:0]                        local_write_data;
  logic [31:0]                        scratch;
  logic                               core_valid;
  logic                               core_write;
  logic [11:0]                        core_addr;
  logic [31:0]                        core_write_data;
  logic                               core_done;
  logic [31:0]                        core_read_data;
  logic [31:0]                        core_scratch;
  logic                               event_valid;
  logic [LANE_BITS-1:0]               event_lane;
  logic                               event_end;
  logic                               event_error;
  logic [LANES-1:0][31:0]             blocks_done;
  logic [LANES-1:0][31:0]             rows_passed;
  logic [LANES-1:0][31:0]             errors;

  function automatic logic is_core_register(logic [11:0] number);
    logic hit;
    hit = number == REG_CORE_SCRATCH;
    for (int lane = 0; lane < LANES; lane++) begin
      hit = hit || number == REG_BLOCKS_DONE + 12'(lane);
      hit = hit || number == REG_ROWS_PASSED + 12'(lane);
      hit = hit || number == REG_ERRORS + 12'(lane);
    end
    return hit;
  endfunction

  // RESET REGISTERS
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  // DISPATCH INPUT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_disp_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_disp_valid[lane] <= disp_valid && disp_lane == LANE_BITS'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    disp_first_q <= disp_first;
    disp_last_q <= disp_last;
    disp_hdr_q <= disp_hdr;
    disp_data_q <= disp_data;
  end

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tsf_lane u_lane (
      .clk        (clk),
      .reset_n    (reset_n),
      .disp_valid (lane_disp_valid[lane]),
      .disp_first (disp_first_q),
      .disp_last  (disp_last_q),
      .disp_hdr   (disp_hdr_q),
      .disp_data  (disp_data_q),
      .credit     (lane_credit[lane]),
      .row_valid  (lane_row_valid[lane]),
      .row_end    (lane_row_end[lane]),
      .row_data   (lane_row_data[lane]),
      .row_stall  (lane_row_stall[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      disp_credit <= '0;
    end else begin
      disp_credit <= lane_credit;
    end
  end

  // ROW PATH
  tsf_compactor u_compactor (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .lane_row_valid (lane_row_valid),
    .lane_row_end   (lane_row_end),
    .lane_row_data  (lane_row_data),
    .lane_row_stall (lane_row_stall),
    .fifo_room      (fifo_room),
    .push_valid     (push_valid),
    .push_lane      (push_lane),
    .push_end       (push_end),
    .push_data      (push_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_credit_q <= 1'b0;
    end else begin
      row_credit_q <= row_credit;
    end
  end

  tsf_row_fifo u_row_fifo (
    .clk           (clk),
    .reset_n       (reset_n),
    .push_valid    (push_valid),
    .push_lane     (push_lane),
    .push_end      (push_end),
    .push_data     (push_data),
    .room          (fifo_room),
    .credit_return (row_credit_q),
    .row_valid     (fifo_row_valid),
    .row_lane      (fifo_row_lane),
    .row_end       (fifo_row_end),
    .row_data      (fifo_row_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid <= 1'b0;
      row_end <= 1'b0;
      row_lane <= '0;
    end else begin
      row_valid <= fifo_row_valid;
      row_end <= fifo_row_end;
      row_lane <= fifo_row_lane;
    end
  end

  always_ff @(posedge clk) begin
    row_data <= fifo_row_data;
  end

  // RING
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_in_valid_q <= 1'b0;
    end else begin
      ring_in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_in_write_q <= ring_in_write;
    ring_in_ack_q <= ring_in_ack;
    ring_in_addr_q <= ring_in_addr;
    ring_in_data_q <= ring_in_data;
  end

  tsf_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_reset_n     (ring_reset_n),
    .ring_in_valid    (ring_in_valid_q),
    .ring_in_write    (ring_in_write_q),
    .ring_in_ack      (ring_in_ack_q),
    .ring_in_addr     (ring_in_addr_q),
    .ring_in_data     (ring_in_data_q),
    .ring_out_valid   (node_out_valid),
    .ring_out_write   (node_out_write),
    .ring_out_ack     (node_out_ack),
    .ring_out_addr    (node_out_addr),
    .ring_out_data    (node_out_data),
    .local_addr       (local_addr),
    .local_hit        (local_hit),
    .local_read_data  (local_read_data),
    .local_write      (local_write),
    .local_write_data (local_write_data),
    .clk              (clk),
    .reset_n          (reset_n),
    .core_valid       (core_valid),
    .core_write       (core_write),
    .core_addr        (core_addr),
    .core_write_data  (core_write_data),
    .core_done        (core_done),
    .core_read_data   (core_read_data),
    .core_clk_req     (node_clk_req)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_ack <= 1'b0;
    end else begin
      ring_out_valid <= node_out_valid;
      ring_out_write <= node_out_write;
      ring_out_ack <= node_out_ack;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_addr <= node_out_addr;
    ring_out_data <= node_out_data;
    core_clk_req <= node_clk_req;
  end

  // RING-DOMAIN REGISTERS
  assign local_hit = !is_core_register(local_addr);

  always_comb begin
    local_read_data = 32'd0;
    if (local_addr == REG_ID) begin
      local_read_data = SLICE_ID;
    end else if (local_addr == REG_SCRATCH) begin
      local_read_data = scratch;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      scratch <= 32'd0;
    end else if (local_write && local_addr == REG_SCRATCH) begin
      scratch <= local_write_data;
    end
  end

  // CORE-DOMAIN REGISTERS
  // Address and data come held from the ring domain, and core_valid follows their synchronized request.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_done <= 1'b0;
      core_scratch <= 32'd0;
    end else begin
      core_done <= core_valid;
      if (core_valid && core_write && core_addr == REG_CORE_SCRATCH) begin
        core_scratch <= core_write_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_valid) begin
      core_read_data <= 32'd0;
      if (core_addr == REG_CORE_SCRATCH) begin
        core_read_data <= core_scratch;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (core_addr == REG_BLOCKS_DONE + 12'(lane)) begin
          core_read_data <= blocks_done[lane];
        end
        if (core_addr == REG_ROWS_PASSED + 12'(lane)) begin
          core_read_data <= rows_passed[lane];
        end
        if (core_addr == REG_ERRORS + 12'(lane)) begin
          core_read_data <= errors[lane];
        end
      end
    end
  end

  // LANE COUNTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_lane <= push_lane;
    event_end <= push_end;
    event_error <= push_data[M_STATUS_LSB +: 3] != ST_OK;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_counter
    logic counted;

    assign counted = event_valid && event_lane == LANE_BITS'(lane);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        blocks_done[lane] <= 32'd0;
        rows_passed[lane] <= 32'd0;
        errors[lane] <= 32'd0;
      end else if (counted) begin
        if (event_end) begin
          blocks_done[lane] <= blocks_done[lane] + 32'd1;
        end else begin
          rows_passed[lane] <= rows_passed[lane] + 32'd1;
        end
        if (event_end && event_error) begin
          errors[lane] <= errors[lane] + 32'd1;
        end
      end
    end
  end

  // SCAN
  // The flow stitches the chains and drives scan_out.
  assign scan_out = 5'd0;

endmodule
