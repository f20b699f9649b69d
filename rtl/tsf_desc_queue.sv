// Block tags in order and each open block's descriptor, by tag.
module tsf_desc_queue
  import tsf_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              reset_n,
  input  logic                                              test_mode,
  output logic [TAG_BITS-1:0]                               tag,
  output logic                                              tag_free,
  input  logic                                              issue,
  input  logic                                              issue_capture,
  input  logic [31:0]                                       issue_series,
  input  logic [QUERY_BITS-1:0]                             issue_query,
  input  logic [1:0]                                        issue_predicate,
  input  logic [COUNT_BITS-1:0]                             issue_count,
  input  logic [$clog2(GLOBAL_LANES)-1:0]                   issue_lane,
  input  logic                                              read_request,
  input  logic [TAG_BITS-1:0]                               read_tag,
  input  logic [$clog2(SLICES)+$clog2(ROW_CREDITS)-1:0]     read_context,
  output logic                                              read_grant,
  output logic                                              response_valid,
  output logic [$clog2(SLICES)+$clog2(ROW_CREDITS)-1:0]     response_context,
  output logic [31:0]                                       response_series,
  output logic [QUERY_BITS-1:0]                             response_query,
  output logic [1:0]                                        response_predicate,
  output logic [COUNT_BITS-1:0]                             response_count,
  output logic [$clog2(GLOBAL_LANES)-1:0]                   response_lane,
  input  logic                                              free,
  input  logic [TAG_BITS-1:0]                               free_tag
);

  localparam int TAGS = 1 << TAG_BITS;
  localparam int CONTEXT_BITS = $clog2(SLICES) + $clog2(ROW_CREDITS);
  localparam int NUMBER_BITS = $clog2(GLOBAL_LANES);

  // Descriptor word
  localparam int W_SERIES_LSB = 0;
  localparam int W_QUERY_LSB = 32;
  localparam int W_PRED_LSB = 38;
  localparam int W_COUNT_LSB = 40;
  localparam int W_LANE_LSB = 53;
  localparam int WORD_BITS = W_LANE_LSB + NUMBER_BITS;

  logic [TAGS-1:0]            in_use;
  logic [TAG_BITS-1:0]        tag_after;
  logic                       after_free;
  logic                       released;
  logic [TAG_BITS-1:0]        released_tag;
  logic                       capture_clk;
  logic [TAG_BITS-1:0]        capture_tag;
  logic [WORD_BITS-1:0]       capture_word;
  logic                       issued;
  logic                       write_valid;
  logic                       write_clk;
  logic [TAG_BITS-1:0]        write_tag;
  logic [WORD_BITS-1:0]       write_word;
  logic                       sram_enable;
  logic                       sram_write;
  logic [TAG_BITS-1:0]        sram_address;
  logic [WORD_BITS-1:0]       sram_word;
  logic [63:0]                sram_write_data;
  logic [63:0]                sram_read_data;
  logic                       read_stage_valid;
  logic [CONTEXT_BITS-1:0]    read_stage_context;
  logic                       data_stage_valid;
  logic [CONTEXT_BITS-1:0]    data_stage_context;
  logic [WORD_BITS-1:0]       response_word;

  // TAGS
  // A tag's release comes from the merger at the east end and is registered
  // here first. Whether the tag after this one is free is looked up from
  // flops, and an issue only selects it, so the lookup never waits for the
  // header decision.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      released <= 1'b0;
    end else begin
      released <= free;
    end
  end

  always_ff @(posedge clk) begin
    released_tag <= free_tag;
  end

  assign tag_after = tag + TAG_BITS'(1);
  assign after_free = !in_use[tag_after] || (released && released_tag == tag_after);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag <= '0;
      tag_free <= 1'b1;
      in_use <= '0;
    end else begin
      if (issue) begin
        tag <= tag_after;
        tag_free <= after_free;
      end else begin
        tag_free <= tag_free || (released && released_tag == tag);
      end
      for (int index = 0; index < TAGS; index++) begin
        if (issue && tag == TAG_BITS'(index)) begin
          in_use[index] <= 1'b1;
        end else if (released && released_tag == TAG_BITS'(index)) begin
          in_use[index] <= 1'b0;
        end
      end
    end
  end

  // WRITE PIPELINE
  // The descriptor is taken in every cycle that a header waits, so the late
  // header decision only sets a valid bit. It then moves east through one more
  // register to the SRAM port, because the dispatcher and the SRAM sit at
  // opposite ends of the die. Its block's marker, which reads it, comes many
  // cycles later.
  tsf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (issue_capture),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_tag <= tag;
    capture_word[W_SERIES_LSB +: 32] <= issue_series;
    capture_word[W_QUERY_LSB +: QUERY_BITS] <= issue_query;
    capture_word[W_PRED_LSB +: 2] <= issue_predicate;
    capture_word[W_COUNT_LSB +: COUNT_BITS] <= issue_count;
    capture_word[W_LANE_LSB +: NUMBER_BITS] <= issue_lane;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      issued <= issue;
      write_valid <= issued;
    end
  end

  tsf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (issued),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_tag <= capture_tag;
    write_word <= capture_word;
  end

  // SRAM PORT
  // A descriptor write wins the port; a read waits in the merger's request register.
  assign read_grant = read_request && !write_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= write_valid || read_request;
      sram_write <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      sram_address <= write_tag;
      sram_word <= write_word;
    end else if (read_request) begin
      sram_address <= read_tag;
    end
  end

  assign sram_write_data = 64'(sram_word);

  tsf_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // READ RESPONSE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_stage_valid <= 1'b0;
      data_stage_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      read_stage_valid <= read_grant;
      data_stage_valid <= read_stage_valid;
      response_valid <= data_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_context <= read_context;
    data_stage_context <= read_stage_context;
    response_context <= data_stage_context;
  end

  always_ff @(posedge clk) begin
    if (data_stage_valid) begin
      response_word <= sram_read_data[WORD_BITS-1:0];
    end
  end

  assign response_series = response_word[W_SERIES_LSB +: 32];
  assign response_query = response_word[W_QUERY_LSB +: QUERY_BITS];
  assign response_predicate = response_word[W_PRED_LSB +: 2];
  assign response_count = response_word[W_COUNT_LSB +: COUNT_BITS];
  assign response_lane = response_word[W_LANE_LSB +: NUMBER_BITS];

  // CHECKS
  free_flag_matches: assert property (@(posedge clk) disable iff (!reset_n) tag_free == !in_use[tag]);
  issue_only_free_tag: assert property (@(posedge clk) disable iff (!reset_n) !issue || !in_use[tag]);
  free_only_used_tag: assert property (@(posedge clk) disable iff (!reset_n) !released || in_use[released_tag]);

endmodule
