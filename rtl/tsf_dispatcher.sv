// Input register, header parse, lane choice and block streaming to the slices.
module tsf_dispatcher
  import tsf_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              test_mode,
  input  logic                              input_enable,
  input  logic                              s_axis_tvalid,
  output logic                              s_axis_tready,
  input  logic [BEAT_BITS-1:0]              s_axis_tdata,
  input  logic                              s_axis_tlast,
  output logic                              query_read,
  output logic [QUERY_BITS-1:0]             query_index,
  input  logic                              query_valid,
  input  logic [BEAT_BITS-1:0]              query_entry,
  input  logic                              commit_hold,
  input  logic                              entry_save,
  input  logic [QUERY_BITS-1:0]             save_index,
  input  logic                              save_valid,
  input  logic [TAG_BITS-1:0]               tag,
  input  logic                              tag_free,
  output logic                              tag_issue,
  output logic                              issue_capture,
  output logic [31:0]                       issue_series,
  output logic [QUERY_BITS-1:0]             issue_query,
  output logic [1:0]                        issue_predicate,
  output logic [COUNT_BITS-1:0]             issue_count,
  output logic [$clog2(GLOBAL_LANES)-1:0]   issue_lane,
  input  logic [GLOBAL_LANES-1:0]           lane_credit,
  output logic                              disp_valid,
  output logic [$clog2(SLICES)-1:0]         disp_slice,
  output logic [LANE_BITS-1:0]              disp_lane,
  output logic                              disp_first,
  output logic                              disp_last,
  output logic [HDR_BITS-1:0]               disp_hdr,
  output logic [BEAT_BITS-1:0]              disp_data
);

  localparam int NUMBER_BITS = $clog2(GLOBAL_LANES);
  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int MAX_BEATS = 64;
  // Header bits above the query's valid flag are always 0 and are not stored
  localparam int FIRST_BITS = D_PRED_LSB + 2;
  localparam int STORED_BITS = D_QVALID_BIT + 1;

  logic                               input_valid;
  logic                               input_load;
  logic                               input_clk;
  logic [BEAT_BITS-1:0]               input_data;
  logic                               input_last;
  logic                               held_valid;
  logic                               held_load;
  logic                               held_clk;
  logic [BEAT_BITS-1:0]               held_data;
  logic                               held_last;
  logic                               input_remains;
  logic [1:0]                         room_estimate;
  logic                               source_valid;
  logic [BEAT_BITS-1:0]               source_data;
  logic                               source_last;
  logic                               expect_header;
  logic                               dropping;
  logic [5:0]                         beat_count;
  logic [NUMBER_BITS-1:0]             block_lane;
  logic                               header_go;
  logic                               take;
  logic                               dispatch;
  logic                               cut;
  logic [FIRST_BITS-1:0]              first_hdr;
  logic [GLOBAL_LANES-1:0][1:0]       credits;
  logic [NUMBER_BITS-1:0]             pointer;
  logic [NUMBER_BITS-1:0]             choice;
  logic                               choice_valid;
  logic [GLOBAL_LANES-1:0][1:0]       credits_returned;
  logic [GLOBAL_LANES-1:0][1:0]       credits_taken;
  logic [NUMBER_BITS-1:0]             keep_choice;
  logic                               keep_valid;
  logic [NUMBER_BITS-1:0]             issue_choice;
  logic                               issue_valid;
  logic                               waiting_behind;
  logic                               waiting_header;
  logic [QUERY_BITS-1:0]              waiting_index;
  logic                               saved;
  logic                               save_now;
  logic                               save_clk;
  logic [BEAT_BITS-1:0]               saved_entry;
  logic                               saved_valid;
  logic                               use_saved;
  logic                               stage1_valid;
  logic                               stage1_clk;
  logic [NUMBER_BITS-1:0]             stage1_lane;
  logic                               stage1_first;
  logic                               stage1_last;
  logic                               stage1_saved;
  logic                               stage1_saved_valid;
  logic [FIRST_BITS-1:0]              stage1_hdr;
  logic [BEAT_BITS-1:0]               stage1_data;
  logic                               stage2_valid;
  logic                               stage2_clk;
  logic [NUMBER_BITS-1:0]             stage2_lane;
  logic                               stage2_first;
  logic                               stage2_last;
  logic                               stage2_saved;
  logic [STORED_BITS-1:0]             stage2_hdr;
  logic [BEAT_BITS-1:0]               stage2_data;

  // INPUT REGISTER
  assign input_load = s_axis_tvalid && s_axis_tready;

  tsf_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (test_mode),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= s_axis_tdata;
    input_last <= s_axis_tlast;
  end

  // HELD BEAT
  // The ready port is a register, so one more beat can arrive after a header
  // stops; the older beat moves here and the input register keeps the newer.
  assign source_valid = held_valid || input_valid;
  assign source_data = held_valid ? held_data : input_data;
  assign source_last = held_valid ? held_last : input_last;

  assign input_remains = input_valid && !(take && !held_valid);
  assign held_load = input_remains && input_load;

  // Counting the ready as an arrival keeps the port's valid out of this path.
  assign room_estimate = 2'(held_valid) + 2'(input_valid) - 2'(take) + 2'(s_axis_tready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      held_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      input_valid <= input_load || (input_remains && !held_load);
      held_valid <= (held_valid && !take) || held_load;
      s_axis_tready <= input_enable && room_estimate <= 2'd1;
    end
  end

  tsf_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= input_data;
    held_last <= input_last;
  end

  // BEAT DECISION
  // Only a header can wait; payload beats always have a stream buffer reserved.
  assign header_go = choice_valid && tag_free && !commit_hold;
  assign take = source_valid && (!expect_header || header_go);
  assign dispatch = take && !dropping;
  assign cut = beat_count == 6'(MAX_BEATS - 1) && !source_last;

  assign query_read = take && expect_header;
  assign query_index = source_data[H_QUERY_LSB +: QUERY_BITS];

  assign tag_issue = query_read;
  assign issue_capture = source_valid && expect_header;
  assign issue_series = source_data[H_SERIES_LSB +: 32];
  assign issue_query = source_data[H_QUERY_LSB +: QUERY_BITS];
  assign issue_predicate = source_data[H_PRED_LSB +: 2];
  assign issue_count = source_data[H_COUNT_LSB +: COUNT_BITS];
  assign issue_lane = choice;

  always_comb begin
    first_hdr = '0;
    first_hdr[D_TAG_LSB +: TAG_BITS] = tag;
    first_hdr[D_COUNT_LSB +: COUNT_BITS] = source_data[H_COUNT_LSB +: COUNT_BITS];
    first_hdr[D_TS_BEATS_LSB +: BEATS_BITS] = source_data[H_TS_BEATS_LSB +: BEATS_BITS];
    first_hdr[D_VALUE_BEATS_LSB +: BEATS_BITS] = source_data[H_VALUE_BEATS_LSB +: BEATS_BITS];
    first_hdr[D_PRED_LSB +: 2] = source_data[H_PRED_LSB +: 2];
  end

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expect_header <= 1'b1;
      dropping <= 1'b0;
      beat_count <= 6'd0;
      block_lane <= '0;
    end else if (take) begin
      if (expect_header) begin
        expect_header <= source_last;
        beat_count <= 6'd1;
        block_lane <= choice;
      end else if (dropping) begin
        expect_header <= source_last;
        dropping <= !source_last;
      end else begin
        expect_header <= source_last;
        dropping <= cut;
        beat_count <= beat_count + 6'd1;
      end
    end
  end

  // LANE CHOICE
  // The choice for the next header is registered. Both outcomes of this cycle's
  // header are searched from flops, and the header only selects between them.
  // Lowest requesting lane at or after start, else the lowest overall
  function automatic logic [NUMBER_BITS:0] first_from(logic [GLOBAL_LANES-1:0] request, logic [NUMBER_BITS-1:0] start);
    logic [GLOBAL_LANES-1:0] upper;
    logic [NUMBER_BITS-1:0] lane;
    upper = request & ~((GLOBAL_LANES'(1) << start) - GLOBAL_LANES'(1));
    lane = '0;
    for (int index = GLOBAL_LANES - 1; index >= 0; index--) begin
      if (request[index]) begin
        lane = NUMBER_BITS'(index);
      end
    end
    for (int index = GLOBAL_LANES - 1; index >= 0; index--) begin
      if (upper[index]) begin
        lane = NUMBER_BITS'(index);
      end
    end
    return {request != '0, lane};
  endfunction

  function automatic logic [NUMBER_BITS:0] pick(logic [GLOBAL_LANES-1:0][1:0] held, logic [NUMBER_BITS-1:0] start);
    logic [GLOBAL_LANES-1:0] idle;
    logic [GLOBAL_LANES-1:0] open;
    logic [NUMBER_BITS:0] idle_pick;
    logic [NUMBER_BITS:0] open_pick;
    for (int lane = 0; lane < GLOBAL_LANES; lane++) begin
      idle[lane] = held[lane] == 2'(DISP_CREDITS);
      open[lane] = held[lane] != 2'd0;
    end
    idle_pick = first_from(idle, start);
    open_pick = first_from(open, start);
    return {open_pick[NUMBER_BITS], idle_pick[NUMBER_BITS] ? idle_pick[NUMBER_BITS-1:0] : open_pick[NUMBER_BITS-1:0]};
  endfunction

  always_comb begin
    for (int lane = 0; lane < GLOBAL_LANES; lane++) begin
      credits_returned[lane] = credits[lane] + 2'(lane_credit[lane]);
      credits_taken[lane] = credits_returned[lane] - 2'(choice == NUMBER_BITS'(lane));
    end
  end

  assign {keep_valid, keep_choice} = pick(credits_returned, pointer);
  assign {issue_valid, issue_choice} = pick(credits_taken, choice + NUMBER_BITS'(1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int lane = 0; lane < GLOBAL_LANES; lane++) begin
        credits[lane] <= 2'(DISP_CREDITS);
      end
      pointer <= '0;
      choice <= '0;
      choice_valid <= 1'b1;
    end else if (tag_issue) begin
      credits <= credits_taken;
      pointer <= choice + NUMBER_BITS'(1);
      choice <= issue_choice;
      choice_valid <= issue_valid;
    end else begin
      credits <= credits_returned;
      choice <= keep_choice;
      choice_valid <= keep_valid;
    end
  end

  // SAVED ENTRY
  // When a commit names the entry of a header that waits at the input, the
  // old entry and flag are kept here and sent in place of the SRAM read, so
  // the block sees its entry as it was when the header was accepted. Only the
  // header of a packet longer than one beat is covered. A one-beat packet
  // always ends LENGTH and uses no entry, and of the two beats the input
  // holds at most one is such a header.
  assign waiting_behind = held_valid && held_last && input_valid && !input_last;
  assign waiting_header = (source_valid && expect_header && !source_last) || waiting_behind;
  assign waiting_index = waiting_behind ? input_data[H_QUERY_LSB +: QUERY_BITS] : source_data[H_QUERY_LSB +: QUERY_BITS];
  assign save_now = entry_save && waiting_header && !saved && waiting_index == save_index;
  assign use_saved = saved && !source_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      saved <= 1'b0;
    end else if (save_now) begin
      saved <= 1'b1;
    end else if (query_read && !source_last) begin
      saved <= 1'b0;
    end
  end

  tsf_clock_gate u_save_gate (
    .clk         (clk),
    .enable      (save_now),
    .test_enable (test_mode),
    .gated_clk   (save_clk)
  );

  always_ff @(posedge save_clk) begin
    saved_entry <= query_entry;
    saved_valid <= save_valid;
  end

  // QUERY READ STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= dispatch;
    end
  end

  tsf_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (dispatch),
    .test_enable (test_mode),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_first <= expect_header;
    stage1_saved <= expect_header && use_saved;
    stage1_saved_valid <= saved_valid;
    if (expect_header) begin
      stage1_lane <= choice;
      stage1_last <= source_last;
      stage1_hdr <= first_hdr;
    end else begin
      stage1_lane <= block_lane;
      stage1_last <= source_last || cut;
      stage1_hdr <= FIRST_BITS'(cut) << D_CUT_BIT;
    end
    stage1_data <= (expect_header && use_saved) ? saved_entry : source_data;
  end

  // DISPATCH REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  tsf_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_mode),
    .gated_clk   (stage2_clk)
  );

  // The query's valid flag is looked up while the header is in the first stage.
  always_ff @(posedge stage2_clk) begin
    stage2_lane <= stage1_lane;
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
    stage2_saved <= stage1_saved;
    stage2_hdr <= STORED_BITS'(stage1_hdr);
    stage2_hdr[D_QVALID_BIT] <= stage1_first && (stage1_saved ? stage1_saved_valid : query_valid);
    stage2_data <= stage1_data;
  end

  // The query entry leaves the SRAM in this cycle and goes straight to the spine bank.
  // A saved entry travels in the data stages instead.
  assign disp_valid = stage2_valid;
  assign disp_slice = SLICE_BITS'(stage2_lane / NUMBER_BITS'(LANES));
  assign disp_lane = LANE_BITS'(stage2_lane % NUMBER_BITS'(LANES));
  assign disp_first = stage2_first;
  assign disp_last = stage2_last;
  assign disp_hdr = HDR_BITS'(stage2_hdr);
  assign disp_data = (stage2_first && !stage2_saved) ? query_entry : stage2_data;

  // CHECKS
  no_input_overrun: assert property (@(posedge clk) disable iff (!reset_n) !(held_valid && !take && held_load));
  credit_taken_only_when_held: assert property (@(posedge clk) disable iff (!reset_n)
    !tag_issue || credits[choice] != 2'd0);

endmodule
