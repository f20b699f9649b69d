// Row FIFOs per slice, trailer assembly and slot packing onto the AXI output.
module tsf_merger
  import tsf_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              reset_n,
  input  logic                                              test_mode,
  input  logic [SLICES-1:0]                                 row_valid,
  input  logic [SLICES-1:0][LANE_BITS-1:0]                  row_lane,
  input  logic [SLICES-1:0]                                 row_end,
  input  logic [SLICES-1:0][ROW_BITS-1:0]                   row_data,
  output logic [SLICES-1:0]                                 row_credit,
  output logic [SLICES-1:0]                                 marker_seen,
  output logic [SLICES-1:0]                                 credit_owed,
  output logic                                              read_request,
  output logic [TAG_BITS-1:0]                               read_tag,
  output logic [$clog2(SLICES)+$clog2(ROW_CREDITS)-1:0]     read_context,
  input  logic                                              read_grant,
  input  logic                                              response_valid,
  input  logic [$clog2(SLICES)+$clog2(ROW_CREDITS)-1:0]     response_context,
  input  logic [31:0]                                       response_series,
  input  logic [QUERY_BITS-1:0]                             response_query,
  input  logic [1:0]                                        response_predicate,
  input  logic [COUNT_BITS-1:0]                             response_count,
  input  logic [$clog2(GLOBAL_LANES)-1:0]                   response_lane,
  output logic                                              trailer_left,
  output logic [TAG_BITS-1:0]                               trailer_tag,
  output logic                                              m_axis_tvalid,
  input  logic                                              m_axis_tready,
  output logic [4*ROW_BITS-1:0]                             m_axis_tdata,
  output logic [4*ROW_BITS/8-1:0]                           m_axis_tkeep,
  output logic [31:0]                                       m_axis_tuser,
  output logic                                              m_axis_tlast
);

  localparam int SLOTS = 4;
  localparam int DEPTH = ROW_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int FILL_BITS = $clog2(DEPTH + 1);
  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int SLOT_BITS = $clog2(SLOTS + 1);
  localparam int NUMBER_BITS = $clog2(GLOBAL_LANES);

  // Trailer slot fields
  localparam int T_SERIES_LSB = 0;
  localparam int T_TAG_LSB = 32;
  localparam int T_QUERY_LSB = 40;
  localparam int T_PRED_LSB = 46;
  localparam int T_COUNT_LSB = 48;
  localparam int T_PASSED_LSB = 64;
  localparam int T_STATUS_LSB = 80;

  // Output beat: trailer flag and tag, then per slot its use, trailer flag and lane, then the data
  localparam int SLOT_USER_BITS = 5;
  localparam int BEAT_WIDTH = 1 + TAG_BITS + SLOTS + SLOTS * SLOT_USER_BITS + SLOTS * ROW_BITS;

  logic [SLICES-1:0][DEPTH-1:0][ROW_BITS-1:0]   entry_data;
  logic [SLICES-1:0][DEPTH-1:0][LANE_BITS-1:0]  entry_lane;
  logic [SLICES-1:0][DEPTH-1:0]                 entry_marker;
  logic [SLICES-1:0][DEPTH-1:0]                 entry_filled;
  logic [SLICES-1:0][DEPTH-1:0]                 entry_requested;
  logic [SLICES-1:0][POINTER_BITS-1:0]          write_pointer;
  logic [SLICES-1:0][POINTER_BITS-1:0]          read_pointer;
  logic [SLICES-1:0][FILL_BITS-1:0]             count;
  logic [SLICES-1:0]                            fill;
  logic [POINTER_BITS-1:0]                      fill_entry;
  logic [SLICES-1:0]                            fifo_clk;
  logic [SLICES-1:0][ROW_BITS-1:0]              head_data;
  logic [SLICES-1:0][LANE_BITS-1:0]             head_lane;
  logic [SLICES-1:0]                            head_ready;
  logic [SLICES-1:0]                            head_trailer;
  logic [SLICES-1:0]                            need_found;
  logic [SLICES-1:0][POINTER_BITS-1:0]          need_entry;
  logic [SLICE_BITS-1:0]                        request_pointer;
  logic                                         request_load;
  logic                                         request_found;
  logic [SLICE_BITS-1:0]                        request_slice;
  logic [SLICE_BITS-1:0]                        trailer_pointer;
  logic                                         trailer_found;
  logic [SLICE_BITS-1:0]                        trailer_slice;
  logic [SLICES-1:0]                            eligible;
  logic                                         fire;
  logic [SLICES-1:0]                            take;
  logic [BEAT_WIDTH-1:0]                        pack_beat;
  logic                                         out_valid;
  logic                                         out_load;
  logic                                         out_clk;
  logic [BEAT_WIDTH-1:0]                        out_beat;
  logic                                         skid_valid;
  logic                                         skid_clk;
  logic [BEAT_WIDTH-1:0]                        skid_beat;

  // INPUT FIFOS
  assign fill_entry = response_context[POINTER_BITS-1:0];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_fifo
    logic [ROW_BITS-1:0] push_data;
    logic [DEPTH-1:0][ROW_BITS-1:0] data;
    logic [DEPTH-1:0][LANE_BITS-1:0] lane;
    logic [DEPTH-1:0] marker;
    logic [DEPTH-1:0] filled;
    logic [DEPTH-1:0] requested;

    assign marker_seen[slice] = row_valid[slice] && row_end[slice];
    assign fill[slice] = response_valid && response_context[POINTER_BITS +: SLICE_BITS] == SLICE_BITS'(slice);

    // A marker is stored in the trailer's layout, and its descriptor fields are filled in later.
    always_comb begin
      if (row_end[slice]) begin
        push_data = '0;
        push_data[T_TAG_LSB +: TAG_BITS] = row_data[slice][M_TAG_LSB +: TAG_BITS];
        push_data[T_PASSED_LSB +: COUNT_BITS] = row_data[slice][M_PASSED_LSB +: COUNT_BITS];
        push_data[T_STATUS_LSB +: 3] = row_data[slice][M_STATUS_LSB +: 3];
      end else begin
        push_data = row_data[slice];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_pointer[slice] <= '0;
        read_pointer[slice] <= '0;
        count[slice] <= '0;
      end else begin
        write_pointer[slice] <= write_pointer[slice] + POINTER_BITS'(row_valid[slice]);
        read_pointer[slice] <= read_pointer[slice] + POINTER_BITS'(take[slice]);
        count[slice] <= count[slice] + FILL_BITS'(row_valid[slice]) - FILL_BITS'(take[slice]);
      end
    end

    tsf_clock_gate u_fifo_gate (
      .clk         (clk),
      .enable      (row_valid[slice] || fill[slice]),
      .test_enable (test_mode),
      .gated_clk   (fifo_clk[slice])
    );

    always_ff @(posedge fifo_clk[slice]) begin
      for (int index = 0; index < DEPTH; index++) begin
        if (row_valid[slice] && write_pointer[slice] == POINTER_BITS'(index)) begin
          data[index] <= push_data;
          lane[index] <= row_lane[slice];
          marker[index] <= row_end[slice];
          filled[index] <= 1'b0;
        end else if (fill[slice] && fill_entry == POINTER_BITS'(index)) begin
          data[index][T_SERIES_LSB +: 32] <= response_series;
          data[index][T_QUERY_LSB +: QUERY_BITS] <= response_query;
          data[index][T_PRED_LSB +: 2] <= response_predicate;
          data[index][T_COUNT_LSB +: COUNT_BITS] <= response_count;
          filled[index] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int index = 0; index < DEPTH; index++) begin
        if (row_valid[slice] && write_pointer[slice] == POINTER_BITS'(index)) begin
          requested[index] <= 1'b0;
        end else if (request_load && request_slice == SLICE_BITS'(slice) && need_entry[slice] == POINTER_BITS'(index)) begin
          requested[index] <= 1'b1;
        end
      end
    end

    assign entry_data[slice] = data;
    assign entry_lane[slice] = lane;
    assign entry_marker[slice] = marker;
    assign entry_filled[slice] = filled;
    assign entry_requested[slice] = requested;

    // HEAD
    assign head_data[slice] = entry_data[slice][read_pointer[slice]];
    assign head_lane[slice] = entry_lane[slice][read_pointer[slice]];
    assign head_trailer[slice] = entry_marker[slice][read_pointer[slice]];
    assign head_ready[slice] = count[slice] != '0 && (!head_trailer[slice] || entry_filled[slice][read_pointer[slice]]);

    // OLDEST MARKER WITHOUT DESCRIPTOR
    always_comb begin
      logic [POINTER_BITS-1:0] index;
      need_found[slice] = 1'b0;
      need_entry[slice] = '0;
      for (int step = 0; step < DEPTH; step++) begin
        index = read_pointer[slice] + POINTER_BITS'(step);
        if (!need_found[slice] && FILL_BITS'(step) < count[slice] && entry_marker[slice][index]
            && !entry_requested[slice][index]) begin
          need_found[slice] = 1'b1;
          need_entry[slice] = index;
        end
      end
    end

    // CREDITS
    // The credit leaves with the take and is registered first in the spine bank,
    // because the slice's row path is one cycle longer than eight credits cover.
    assign row_credit[slice] = take[slice];
    assign credit_owed[slice] = count[slice] != '0;

    // CHECKS
    no_fifo_overflow: assert property (@(posedge clk) disable iff (!reset_n)
      !row_valid[slice] || count[slice] < FILL_BITS'(DEPTH));
    descriptor_of_this_lane: assert property (@(posedge clk) disable iff (!reset_n)
      !fill[slice] || response_lane == NUMBER_BITS'(slice * LANES) + NUMBER_BITS'(entry_lane[slice][fill_entry]));
  end

  // DESCRIPTOR REQUEST
  always_comb begin
    logic [SLICE_BITS-1:0] slice;
    request_found = 1'b0;
    request_slice = '0;
    for (int step = 0; step < SLICES; step++) begin
      slice = request_pointer + SLICE_BITS'(step);
      if (!request_found && need_found[slice]) begin
        request_found = 1'b1;
        request_slice = slice;
      end
    end
  end

  assign request_load = request_found && (!read_request || read_grant);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_request <= 1'b0;
      request_pointer <= '0;
    end else begin
      if (request_load) begin
        read_request <= 1'b1;
        request_pointer <= request_slice + SLICE_BITS'(1);
      end else if (read_grant) begin
        read_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      read_tag <= entry_data[request_slice][need_entry[request_slice]][T_TAG_LSB +: TAG_BITS];
      read_context <= {request_slice, need_entry[request_slice]};
    end
  end

  // SLOT PACKING
  // Every ready head leaves in one beat, rows in slice order, with one trailer at most.
  always_comb begin
    logic [SLICE_BITS-1:0] slice;
    trailer_found = 1'b0;
    trailer_slice = '0;
    for (int step = 0; step < SLICES; step++) begin
      slice = trailer_pointer + SLICE_BITS'(step);
      if (!trailer_found && head_ready[slice] && head_trailer[slice]) begin
        trailer_found = 1'b1;
        trailer_slice = slice;
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      eligible[slice] = head_ready[slice] && (!head_trailer[slice] || (trailer_found && trailer_slice == SLICE_BITS'(slice)));
    end
  end

  assign fire = !skid_valid && eligible != '0;
  assign take = fire ? eligible : '0;

  always_comb begin
    logic [SLOT_BITS-1:0] slot;
    pack_beat = '0;
    slot = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (eligible[slice]) begin
        pack_beat[int'(slot) * ROW_BITS +: ROW_BITS] = head_data[slice];
        pack_beat[SLOTS * ROW_BITS + int'(slot) * SLOT_USER_BITS +: SLOT_USER_BITS] =
          {4'(NUMBER_BITS'(slice * LANES) + NUMBER_BITS'(head_lane[slice])), head_trailer[slice]};
        pack_beat[SLOTS * (ROW_BITS + SLOT_USER_BITS) + int'(slot)] = 1'b1;
      end
      slot = slot + SLOT_BITS'(eligible[slice]);
    end
    pack_beat[BEAT_WIDTH - 1] = trailer_found;
    pack_beat[BEAT_WIDTH - 2 -: TAG_BITS] = head_data[trailer_slice][T_TAG_LSB +: TAG_BITS];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      trailer_pointer <= '0;
    end else if (fire && trailer_found) begin
      trailer_pointer <= trailer_slice + SLICE_BITS'(1);
    end
  end

  // OUTPUT REGISTER AND SKID
  // The ready port only steers these two registers, so the packing never sees it.
  assign out_load = !out_valid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      trailer_left <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid || fire;
        skid_valid <= 1'b0;
      end else if (fire) begin
        skid_valid <= 1'b1;
      end
      trailer_left <= out_valid && m_axis_tready && out_beat[BEAT_WIDTH - 1];
    end
  end

  tsf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load && (skid_valid || fire)),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= skid_valid ? skid_beat : pack_beat;
  end

  tsf_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (fire && !out_load),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= pack_beat;
  end

  always_ff @(posedge clk) begin
    trailer_tag <= out_beat[BEAT_WIDTH - 2 -: TAG_BITS];
  end

  // AXI OUTPUT
  assign m_axis_tvalid = out_valid;
  assign m_axis_tdata = out_beat[0 +: SLOTS * ROW_BITS];
  assign m_axis_tlast = 1'b1;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [SLOT_USER_BITS-1:0] user;

    assign user = out_beat[SLOTS * ROW_BITS + slot * SLOT_USER_BITS +: SLOT_USER_BITS];
    assign m_axis_tkeep[slot * ROW_BITS / 8 +: ROW_BITS / 8] = {(ROW_BITS / 8){out_beat[SLOTS * (ROW_BITS + SLOT_USER_BITS) + slot]}};
    assign m_axis_tuser[slot * 8 +: 8] = {3'd0, user};
  end

endmodule
