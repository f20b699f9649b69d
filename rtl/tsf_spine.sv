// Pipeline banks between the top's units and the slices, one per slice column.
module tsf_spine
  import tsf_pkg::*;
(
  input  logic                                clk,
  input  logic                                ring_clk,
  input  logic                                test_mode,
  input  logic                                core_reset_n,
  input  logic                                ring_reset_n,
  output logic                                top_ring_reset_n,
  output logic [SLICES-1:0]                   slice_reset_n,
  output logic [SLICES-1:0]                   slice_ring_reset_n,
  input  logic                                disp_valid,
  input  logic [$clog2(SLICES)-1:0]           disp_slice,
  input  logic [LANE_BITS-1:0]                disp_lane,
  input  logic                                disp_first,
  input  logic                                disp_last,
  input  logic [HDR_BITS-1:0]                 disp_hdr,
  input  logic [BEAT_BITS-1:0]                disp_data,
  output logic [SLICES-1:0]                   slice_disp_valid,
  output logic [SLICES-1:0][LANE_BITS-1:0]    slice_disp_lane,
  output logic [SLICES-1:0]                   slice_disp_first,
  output logic [SLICES-1:0]                   slice_disp_last,
  output logic [SLICES-1:0][HDR_BITS-1:0]     slice_disp_hdr,
  output logic [SLICES-1:0][BEAT_BITS-1:0]    slice_disp_data,
  input  logic [SLICES-1:0][LANES-1:0]        slice_disp_credit,
  output logic [GLOBAL_LANES-1:0]             lane_credit,
  input  logic [SLICES-1:0]                   slice_row_valid,
  input  logic [SLICES-1:0][LANE_BITS-1:0]    slice_row_lane,
  input  logic [SLICES-1:0]                   slice_row_end,
  input  logic [SLICES-1:0][ROW_BITS-1:0]     slice_row_data,
  output logic [SLICES-1:0]                   row_valid,
  output logic [SLICES-1:0][LANE_BITS-1:0]    row_lane,
  output logic [SLICES-1:0]                   row_end,
  output logic [SLICES-1:0][ROW_BITS-1:0]     row_data,
  input  logic [SLICES-1:0]                   row_credit,
  output logic [SLICES-1:0]                   slice_row_credit
);

  // Slices 0 and 2 form the west column, 1 and 3 the east one.
  localparam int COLUMNS = 2;
  // Dispatch header bits above the query's valid flag are always 0 and are not stored
  localparam int STORED_BITS = D_QVALID_BIT + 1;

  logic [COLUMNS-1:0]                   column_reset_n;
  logic [COLUMNS-1:0]                   column_load;
  logic [COLUMNS-1:0]                   column_clk;
  logic [COLUMNS-1:0][LANE_BITS-1:0]    column_lane;
  logic [COLUMNS-1:0]                   column_first;
  logic [COLUMNS-1:0]                   column_last;
  logic [COLUMNS-1:0][STORED_BITS-1:0]  column_hdr;
  logic [COLUMNS-1:0][BEAT_BITS-1:0]    column_data;
  logic [SLICES-1:0]                    ring_stop_reset_n;
  logic [SLICES-1:0]                    row_clk;

  // CORE RESET
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    always_ff @(posedge clk) begin
      column_reset_n[column] <= core_reset_n;
    end

    // DISPATCH BANK
    assign column_load[column] = disp_valid && disp_slice[0] == 1'(column);

    tsf_clock_gate u_dispatch_gate (
      .clk         (clk),
      .enable      (column_load[column]),
      .test_enable (test_mode),
      .gated_clk   (column_clk[column])
    );

    always_ff @(posedge column_clk[column]) begin
      column_lane[column] <= disp_lane;
      column_first[column] <= disp_first;
      column_last[column] <= disp_last;
      column_hdr[column] <= disp_hdr[STORED_BITS-1:0];
      column_data[column] <= disp_data;
    end
  end

  // RING RESET
  // One register per ring stop, in ring order, so that the release travels with the packets.
  always_ff @(posedge ring_clk) begin
    top_ring_reset_n <= ring_reset_n;
    ring_stop_reset_n[0] <= top_ring_reset_n;
    for (int slice = 1; slice < SLICES; slice++) begin
      ring_stop_reset_n[slice] <= ring_stop_reset_n[slice - 1];
    end
  end

  assign slice_ring_reset_n = ring_stop_reset_n;

  // SLICE BANKS
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int COLUMN = slice % COLUMNS;

    assign slice_reset_n[slice] = column_reset_n[COLUMN];
    assign slice_disp_lane[slice] = column_lane[COLUMN];
    assign slice_disp_first[slice] = column_first[COLUMN];
    assign slice_disp_last[slice] = column_last[COLUMN];
    assign slice_disp_hdr[slice] = HDR_BITS'(column_hdr[COLUMN]);
    assign slice_disp_data[slice] = column_data[COLUMN];

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        slice_disp_valid[slice] <= 1'b0;
        lane_credit[slice * LANES +: LANES] <= '0;
        row_valid[slice] <= 1'b0;
        slice_row_credit[slice] <= 1'b0;
      end else begin
        slice_disp_valid[slice] <= disp_valid && disp_slice == $clog2(SLICES)'(slice);
        lane_credit[slice * LANES +: LANES] <= slice_disp_credit[slice];
        row_valid[slice] <= slice_row_valid[slice];
        slice_row_credit[slice] <= row_credit[slice];
      end
    end

    // ROW BANK
    logic [LANE_BITS-1:0] bank_lane;
    logic bank_end;
    logic [ROW_BITS-1:0] bank_data;

    tsf_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (slice_row_valid[slice]),
      .test_enable (test_mode),
      .gated_clk   (row_clk[slice])
    );

    always_ff @(posedge row_clk[slice]) begin
      bank_lane <= slice_row_lane[slice];
      bank_end <= slice_row_end[slice];
      bank_data <= slice_row_data[slice];
    end

    assign row_lane[slice] = bank_lane;
    assign row_end[slice] = bank_end;
    assign row_data[slice] = bank_data;
  end

endmodule
