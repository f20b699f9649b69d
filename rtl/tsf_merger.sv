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
  localparam int SLOT_FIELDS_LSB = SLOTS * ROW_BITS;
  localparam int SLOT_FIELDS_BITS = SLOTS * (SLOT_USER_BITS + 1);

  logic [SLICES-1:0][POINTER_BITS-1:0]          write_pointer;
  logic [SLICES-1:0][POINTER_BITS-1:0]          read_pointer;
  logic [SLICES-1:0][FILL_BITS-1:0]             count;
  logic [SLICES-1:0][FILL_BITS-1:0]             count_next;
  logic [SLICES-1:0]                            occupied;
  logic [SLICES-1:0]                            several;
  logic [SLICES-1:0]                            fill;
  logic [SLICES-1:0][ROW_BITS-1:0]              head_data;
  logic [SLICES-1:0][LANE_BITS-1:0]             head_lane;
  logic [SLICES-1:0]                            head_ready;
  logic [SLICES-1:0]                            head_trailer;
  logic [SLICES-1:0]                            ready_next;
  logic [SLICES-1:0]                            trailer_next;
  logic [SLICES-1:0]                            request_ready;
  logic [SLICES-1:0][POINTER_BITS-1:0]          marker_entry;
  logic [SLICES-1:0][TAG_BITS-1:0]              marker_tag;
  logic [SLICE_BITS-1:0]                        request_pointer;
  logic                                         request_load;
  logic                                         request_found;
  logic [SLICE_BITS-1:0]                        request_slice;
  logic [SLICE_BITS-1:0]                        trailer_pointer;
  logic [SLICE_BITS-1:0]                        pointer_next;
  logic                                         trailer_found;
  logic [SLICE_BITS-1:0]                        trailer_slice;
  logic [SLICES-1:0]                            eligible;
  logic                                         found_next;
  logic [SLICE_BITS-1:0]                        slice_next;
  logic [SLICES-1:0]                            eligible_next;
  logic                                         fire;
  logic [SLICES-1:0]                            take;
  logic [BEAT_WIDTH-1:0]                        pack_beat;
  logic                                         out_valid;
  logic                                         out_load;
  logic                                         out_enable;
  logic [SLOT_FIELDS_BITS-1:0]                  out_slots;
  logic                                         out_clk;
  logic [BEAT_WIDTH-1:0]                        out_beat;
  logic                                         skid_valid;
  logic                                         skid_clk;
  logic [BEAT_WIDTH-1:0]                        skid_beat;

  // INPUT FIFOS
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_fifo
    typedef enum logic [1:0] {
      EMPTY,
      WAIT,
      READY
    } describe_t;

    logic [ROW_BITS-1:0]              push_data;
    logic [DEPTH-1:0]                 entry_load;
    logic [DEPTH-1:0]                 entry_clk;
    logic [DEPTH-1:0][ROW_BITS-1:0]   data;
    logic [DEPTH-1:0][LANE_BITS-1:0]  lane;
    logic [DEPTH-1:0]                 marker;
    logic                             head_marker;
    logic                             second_marker;
    logic                             marker_one;
    logic                             marker_two;
    logic                             next_marker;
    logic                             next_filled;
    logic                             next_ready;
    logic [ROW_BITS-1:0]              trailer_fields;
    describe_t                        describe;
    logic                             was_empty;
    logic [POINTER_BITS-1:0]          describe_entry;
    logic                             describe_clk;
    logic [31:0]                      series;
    logic [QUERY_BITS-1:0]            query;
    logic [1:0]                       predicate;
    logic [COUNT_BITS-1:0]            point_count;
    logic                             found;
    logic [POINTER_BITS-1:0]          found_entry;
    logic                             marker_found;

    assign marker_seen[slice] = row_valid[slice] && row_end[slice];
    assign fill[slice] = response_valid && response_context[POINTER_BITS +: SLICE_BITS] == SLICE_BITS'(slice);

    // A marker is stored in the trailer's layout; its descriptor joins it at the head.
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

    // The fill level is also kept as two flags, so the head state reads flops.
    assign count_next[slice] = count[slice] + FILL_BITS'(row_valid[slice]) - FILL_BITS'(take[slice]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_pointer[slice] <= '0;
        read_pointer[slice] <= '0;
        count[slice] <= '0;
        occupied[slice] <= 1'b0;
        several[slice] <= 1'b0;
      end else begin
        write_pointer[slice] <= write_pointer[slice] + POINTER_BITS'(row_valid[slice]);
        read_pointer[slice] <= read_pointer[slice] + POINTER_BITS'(take[slice]);
        count[slice] <= count_next[slice];
        occupied[slice] <= count_next[slice] != '0;
        several[slice] <= count_next[slice] > FILL_BITS'(1);
      end
    end

    // ENTRIES
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      logic [ROW_BITS-1:0] entry_data;
      logic [LANE_BITS-1:0] entry_lane;
      logic entry_marker;

      assign entry_load[index] = row_valid[slice] && write_pointer[slice] == POINTER_BITS'(index);

      tsf_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_load[index]),
        .test_enable (test_mode),
        .gated_clk   (entry_clk[index])
      );

      always_ff @(posedge entry_clk[index]) begin
        entry_data <= push_data;
        entry_lane <= row_lane[slice];
        entry_marker <= row_end[slice];
      end

      assign data[index] = entry_data;
      assign lane[index] = entry_lane;
      assign marker[index] = entry_marker;
    end

    // OLDEST MARKER
    // Registered, so the descriptor request starts from flops; a slice asks only
    // after a cycle without a described marker, so the search is never stale.
    always_comb begin
      logic [POINTER_BITS-1:0] index;
      found = 1'b0;
      found_entry = '0;
      for (int step = 0; step < DEPTH; step++) begin
        index = read_pointer[slice] + POINTER_BITS'(step);
        if (!found && FILL_BITS'(step) < count[slice] && marker[index]) begin
          found = 1'b1;
          found_entry = index;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        marker_found <= 1'b0;
        was_empty <= 1'b0;
      end else begin
        marker_found <= found;
        was_empty <= describe == EMPTY;
      end
    end

    always_ff @(posedge clk) begin
      marker_entry[slice] <= found_entry;
    end

    assign marker_tag[slice] = data[marker_entry[slice]][T_TAG_LSB +: TAG_BITS];

    assign request_ready[slice] = describe == EMPTY && was_empty && marker_found;

    // DESCRIPTOR OF THE OLDEST MARKER
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        describe <= EMPTY;
      end else if (request_load && request_slice == SLICE_BITS'(slice)) begin
        describe <= WAIT;
      end else if (fill[slice]) begin
        describe <= READY;
      end else if (take[slice] && head_marker) begin
        describe <= EMPTY;
      end
    end

    always_ff @(posedge clk) begin
      if (request_load && request_slice == SLICE_BITS'(slice)) begin
        describe_entry <= marker_entry[slice];
      end
    end

    tsf_clock_gate u_describe_gate (
      .clk         (clk),
      .enable      (fill[slice]),
      .test_enable (test_mode),
      .gated_clk   (describe_clk)
    );

    always_ff @(posedge describe_clk) begin
      series <= response_series;
      query <= response_query;
      predicate <= response_predicate;
      point_count <= response_count;
    end

    // MARKER AFTER THE HEAD
    // The marker flag of the entry after the next head is registered, so the
    // head state needs no lookup by pointer.
    assign marker_one = row_valid[slice] && write_pointer[slice] == read_pointer[slice] + POINTER_BITS'(1)
                        ? row_end[slice] : marker[read_pointer[slice] + POINTER_BITS'(1)];
    assign marker_two = row_valid[slice] && write_pointer[slice] == read_pointer[slice] + POINTER_BITS'(2)
                        ? row_end[slice] : marker[read_pointer[slice] + POINTER_BITS'(2)];

    always_ff @(posedge clk) begin
      second_marker <= take[slice] ? marker_two : marker_one;
    end

    // HEAD
    // The head's state is registered from both outcomes of this cycle's take,
    // so the packing starts from flops.
    always_comb begin
      if (take[slice]) begin
        next_ready = several[slice] || row_valid[slice];
        next_marker = several[slice] ? second_marker : row_end[slice];
        next_filled = fill[slice] || (describe == READY && !head_marker);
      end else begin
        next_ready = occupied[slice] || row_valid[slice];
        next_marker = occupied[slice] ? head_marker : row_end[slice];
        next_filled = fill[slice] || describe == READY;
      end
    end

    assign ready_next[slice] = next_ready && (!next_marker || next_filled);
    assign trailer_next[slice] = next_marker;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_ready[slice] <= 1'b0;
        head_marker <= 1'b0;
      end else begin
        head_ready[slice] <= ready_next[slice];
        head_marker <= next_marker;
      end
    end

    always_comb begin
      trailer_fields = '0;
      trailer_fields[T_SERIES_LSB +: 32] = series;
      trailer_fields[T_QUERY_LSB +: QUERY_BITS] = query;
      trailer_fields[T_PRED_LSB +: 2] = predicate;
      trailer_fields[T_COUNT_LSB +: COUNT_BITS] = point_count;
    end

    assign head_lane[slice] = lane[read_pointer[slice]];
    assign head_trailer[slice] = head_marker;
    assign head_data[slice] = head_marker ? data[read_pointer[slice]] | trailer_fields : data[read_pointer[slice]];

    // CREDITS
    // The credit leaves with the take and is registered first in the spine bank,
    // because the slice's row path is one cycle longer than eight credits cover.
    assign row_credit[slice] = take[slice];
    assign credit_owed[slice] = occupied[slice];

    // CHECKS
    no_fifo_overflow: assert property (@(posedge clk) disable iff (!reset_n)
      !row_valid[slice] || count[slice] < FILL_BITS'(DEPTH));
    fill_flags: assert property (@(posedge clk) disable iff (!reset_n)
      occupied[slice] == (count[slice] != '0) && several[slice] == (count[slice] > FILL_BITS'(1)));
    marker_after_head: assert property (@(posedge clk) disable iff (!reset_n)
      !several[slice] || second_marker == marker[read_pointer[slice] + POINTER_BITS'(1)]);
    head_state: assert property (@(posedge clk) disable iff (!reset_n)
      head_ready[slice] == (count[slice] != '0 && (!marker[read_pointer[slice]] || describe == READY))
      && (count[slice] == '0 || head_marker == marker[read_pointer[slice]]));
    described_marker_at_head: assert property (@(posedge clk) disable iff (!reset_n)
      !(take[slice] && head_marker) || describe_entry == read_pointer[slice]);
    descriptor_of_this_marker: assert property (@(posedge clk) disable iff (!reset_n)
      !fill[slice] || (response_context[POINTER_BITS-1:0] == describe_entry
                       && response_lane == NUMBER_BITS'(slice * LANES) + NUMBER_BITS'(lane[describe_entry])));
  end

  // DESCRIPTOR REQUEST
  always_comb begin
    logic [SLICE_BITS-1:0] slice;
    request_found = 1'b0;
    request_slice = '0;
    for (int step = 0; step < SLICES; step++) begin
      slice = request_pointer + SLICE_BITS'(step);
      if (!request_found && request_ready[slice]) begin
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
      read_tag <= marker_tag[request_slice];
      read_context <= {request_slice, marker_entry[request_slice]};
    end
  end

  // SLOT PACKING
  // Every ready head leaves in one beat, rows in slice order, with one trailer
  // at most. The choice of heads is registered from the next head state, so
  // the takes and their credits start from flops.
  function automatic logic [SLICE_BITS:0] first_trailer(logic [SLICES-1:0] ready, logic [SLICES-1:0] trailer,
                                                        logic [SLICE_BITS-1:0] start);
    logic [SLICE_BITS-1:0] slice;
    logic found;
    logic [SLICE_BITS-1:0] chosen;
    found = 1'b0;
    chosen = '0;
    for (int step = 0; step < SLICES; step++) begin
      slice = start + SLICE_BITS'(step);
      if (!found && ready[slice] && trailer[slice]) begin
        found = 1'b1;
        chosen = slice;
      end
    end
    return {found, chosen};
  endfunction

  assign pointer_next = fire && trailer_found ? trailer_slice + SLICE_BITS'(1) : trailer_pointer;
  assign {found_next, slice_next} = first_trailer(ready_next, trailer_next, pointer_next);

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      eligible_next[slice] = ready_next[slice] && (!trailer_next[slice] || (found_next && slice_next == SLICE_BITS'(slice)));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eligible <= '0;
      trailer_found <= 1'b0;
      trailer_slice <= '0;
    end else begin
      eligible <= eligible_next;
      trailer_found <= found_next;
      trailer_slice <= slice_next;
    end
  end

  assign fire = !skid_valid && eligible != '0;
  assign take = fire ? eligible : '0;

  // Each slot compares the slot number of every slice, so no field is written at a variable position.
  always_comb begin
    logic [SLICES-1:0][SLOT_BITS-1:0] position;
    logic [SLOT_BITS-1:0] used;
    used = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      position[slice] = used;
      used = used + SLOT_BITS'(eligible[slice]);
    end
    pack_beat = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (eligible[slice] && position[slice] == SLOT_BITS'(slot)) begin
          pack_beat[slot * ROW_BITS +: ROW_BITS] = head_data[slice];
          pack_beat[SLOTS * ROW_BITS + slot * SLOT_USER_BITS +: SLOT_USER_BITS] =
            {4'(NUMBER_BITS'(slice * LANES) + NUMBER_BITS'(head_lane[slice])), head_trailer[slice]};
          pack_beat[SLOTS * (ROW_BITS + SLOT_USER_BITS) + slot] = 1'b1;
        end
      end
    end
    pack_beat[BEAT_WIDTH - 1] = trailer_found;
    pack_beat[BEAT_WIDTH - 2 -: TAG_BITS] = head_data[trailer_slice][T_TAG_LSB +: TAG_BITS];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      trailer_pointer <= '0;
    end else begin
      trailer_pointer <= pointer_next;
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

  assign out_enable = out_load && (skid_valid || fire);

  tsf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= skid_valid ? skid_beat : pack_beat;
  end

  // Slot use and user bits drive tkeep and tuser, so they sit on the free clock with a reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_slots <= '0;
    end else if (out_enable) begin
      out_slots <= skid_valid ? skid_beat[SLOT_FIELDS_LSB +: SLOT_FIELDS_BITS] : pack_beat[SLOT_FIELDS_LSB +: SLOT_FIELDS_BITS];
    end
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

    assign user = out_slots[slot * SLOT_USER_BITS +: SLOT_USER_BITS];
    assign m_axis_tkeep[slot * ROW_BITS / 8 +: ROW_BITS / 8] = {(ROW_BITS / 8){out_slots[SLOTS * SLOT_USER_BITS + slot]}};
    assign m_axis_tuser[slot * 8 +: 8] = {3'd0, user};
  end

  // CHECKS
  registered_choice: assert property (@(posedge clk) disable iff (!reset_n)
    {trailer_found, trailer_slice} == first_trailer(head_ready, head_trailer, trailer_pointer)
    && eligible == (head_ready & ~(head_trailer & ~(SLICES'(trailer_found) << trailer_slice))));

endmodule
