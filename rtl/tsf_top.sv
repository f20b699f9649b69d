// Top of the scan filter: dispatcher, query table, descriptor queue, merger, spine and four slices.
module tsf_top
  import tsf_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic [255:0]  s_axis_tdata,
  input  logic          s_axis_tlast,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic [511:0]  m_axis_tdata,
  output logic [63:0]   m_axis_tkeep,
  output logic [31:0]   m_axis_tuser,
  output logic          m_axis_tlast,
  input  logic          ring_in_valid,
  input  logic          ring_in_write,
  input  logic          ring_in_ack,
  input  logic [15:0]   ring_in_addr,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic          ring_out_write,
  output logic          ring_out_ack,
  output logic [15:0]   ring_out_addr,
  output logic [31:0]   ring_out_data,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [4:0]    scan_in,
  output logic [4:0]    scan_out
);

  localparam int NUMBER_BITS = $clog2(GLOBAL_LANES);
  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int CONTEXT_BITS = $clog2(SLICES) + $clog2(ROW_CREDITS);
  // Ring input registers, equal to the reset's path to the top's stop (synchronizer and stop register)
  localparam int RING_INPUT_STAGES = 3;

  // Clocks and resets
  logic                                 core_reset_n;
  logic [4:0]                           unit_reset_n;
  logic                                 dispatch_reset_n;
  logic                                 queue_reset_n;
  logic                                 merge_reset_n;
  logic                                 register_reset_n;
  logic                                 spine_reset_n;
  logic                                 ring_reset_n;
  logic                                 top_ring_reset_n;
  logic                                 input_enable;
  logic [SLICES-1:0]                    slice_clk;
  logic [SLICES-1:0]                    slice_reset_n;
  logic [SLICES-1:0]                    slice_ring_reset_n;

  // Query table
  logic                                 query_read;
  logic [QUERY_BITS-1:0]                query_index;
  logic                                 query_valid;
  logic [BEAT_BITS-1:0]                 query_entry;
  logic                                 commit_hold;
  logic                                 entry_save;
  logic [QUERY_BITS-1:0]                entry_save_index;
  logic                                 entry_save_valid;

  // Descriptor queue
  logic [TAG_BITS-1:0]                  tag;
  logic                                 tag_free;
  logic                                 tag_issue;
  logic                                 issue_capture;
  logic [31:0]                          issue_series;
  logic [QUERY_BITS-1:0]                issue_query;
  logic [1:0]                           issue_predicate;
  logic [COUNT_BITS-1:0]                issue_count;
  logic [NUMBER_BITS-1:0]               issue_lane;
  logic                                 read_request;
  logic [TAG_BITS-1:0]                  read_tag;
  logic [CONTEXT_BITS-1:0]              read_context;
  logic                                 read_grant;
  logic                                 response_valid;
  logic [CONTEXT_BITS-1:0]              response_context;
  logic [31:0]                          response_series;
  logic [QUERY_BITS-1:0]                response_query;
  logic [1:0]                           response_predicate;
  logic [COUNT_BITS-1:0]                response_count;
  logic [NUMBER_BITS-1:0]               response_lane;
  logic                                 trailer_left;
  logic [TAG_BITS-1:0]                  trailer_tag;

  // Dispatch bus
  logic                                 disp_valid;
  logic [SLICE_BITS-1:0]                disp_slice;
  logic [LANE_BITS-1:0]                 disp_lane;
  logic                                 disp_first;
  logic                                 disp_last;
  logic [HDR_BITS-1:0]                  disp_hdr;
  logic [BEAT_BITS-1:0]                 disp_data;
  logic [GLOBAL_LANES-1:0]              lane_credit;
  logic [SLICES-1:0]                    slice_disp_valid;
  logic [SLICES-1:0][LANE_BITS-1:0]     slice_disp_lane;
  logic [SLICES-1:0]                    slice_disp_first;
  logic [SLICES-1:0]                    slice_disp_last;
  logic [SLICES-1:0][HDR_BITS-1:0]      slice_disp_hdr;
  logic [SLICES-1:0][BEAT_BITS-1:0]     slice_disp_data;
  logic [SLICES-1:0][LANES-1:0]         slice_disp_credit;

  // Row buses
  logic [SLICES-1:0]                    slice_row_valid;
  logic [SLICES-1:0][LANE_BITS-1:0]     slice_row_lane;
  logic [SLICES-1:0]                    slice_row_end;
  logic [SLICES-1:0][ROW_BITS-1:0]      slice_row_data;
  logic [SLICES-1:0]                    slice_row_credit;
  logic [SLICES-1:0]                    row_valid;
  logic [SLICES-1:0][LANE_BITS-1:0]     row_lane;
  logic [SLICES-1:0]                    row_end;
  logic [SLICES-1:0][ROW_BITS-1:0]      row_data;
  logic [SLICES-1:0]                    row_credit;
  logic [SLICES-1:0]                    marker_seen;
  logic [SLICES-1:0]                    credit_owed;
  logic [SLICES-1:0]                    slice_clk_req;

  // Ring
  logic [RING_INPUT_STAGES-1:0]         ring_stage_valid;
  logic [RING_INPUT_STAGES-1:0]         ring_stage_write;
  logic [RING_INPUT_STAGES-1:0]         ring_stage_ack;
  logic [RING_INPUT_STAGES-1:0][15:0]   ring_stage_addr;
  logic [RING_INPUT_STAGES-1:0][31:0]   ring_stage_data;
  logic [SLICES:0]                      stop_valid;
  logic [SLICES:0]                      stop_write;
  logic [SLICES:0]                      stop_ack;
  logic [SLICES:0][15:0]                stop_addr;
  logic [SLICES:0][31:0]                stop_data;
  logic [11:0]                          local_addr;
  logic                                 local_hit;
  logic [31:0]                          local_read_data;
  logic                                 local_write;
  logic [31:0]                          local_write_data;
  logic                                 core_valid;
  logic                                 core_write;
  logic [11:0]                          core_addr;
  logic [31:0]                          core_write_data;
  logic                                 core_done;
  logic [31:0]                          core_read_data;
  logic                                 top_clk_req;
  logic [SLICES:0][4:0]                 scan_chain;

  // CLOCKS AND RESETS
  tsf_clock_control u_clock_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .core_reset_n  (core_reset_n),
    .unit_reset_n  (unit_reset_n),
    .ring_reset_n  (ring_reset_n),
    .input_enable  (input_enable),
    .block_start   (tag_issue),
    .block_slice   (SLICE_BITS'(issue_lane / NUMBER_BITS'(LANES))),
    .marker_seen   (marker_seen),
    .credit_owed   (credit_owed),
    .slice_clk_req (slice_clk_req),
    .slice_clk     (slice_clk)
  );

  // Core reset of each unit
  assign dispatch_reset_n = unit_reset_n[0];
  assign queue_reset_n = unit_reset_n[1];
  assign merge_reset_n = unit_reset_n[2];
  assign register_reset_n = unit_reset_n[3];
  assign spine_reset_n = unit_reset_n[4];

  // DISPATCH
  tsf_dispatcher u_dispatcher (
    .clk             (clk),
    .reset_n         (dispatch_reset_n),
    .test_mode       (test_mode),
    .input_enable    (input_enable),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tlast    (s_axis_tlast),
    .query_read      (query_read),
    .query_index     (query_index),
    .query_valid     (query_valid),
    .query_entry     (query_entry),
    .commit_hold     (commit_hold),
    .entry_save      (entry_save),
    .save_index      (entry_save_index),
    .save_valid      (entry_save_valid),
    .tag             (tag),
    .tag_free        (tag_free),
    .tag_issue       (tag_issue),
    .issue_capture   (issue_capture),
    .issue_series    (issue_series),
    .issue_query     (issue_query),
    .issue_predicate (issue_predicate),
    .issue_count     (issue_count),
    .issue_lane      (issue_lane),
    .lane_credit     (lane_credit),
    .disp_valid      (disp_valid),
    .disp_slice      (disp_slice),
    .disp_lane       (disp_lane),
    .disp_first      (disp_first),
    .disp_last       (disp_last),
    .disp_hdr        (disp_hdr),
    .disp_data       (disp_data)
  );

  tsf_desc_queue u_desc_queue (
    .clk                (clk),
    .reset_n            (queue_reset_n),
    .test_mode          (test_mode),
    .tag                (tag),
    .tag_free           (tag_free),
    .issue              (tag_issue),
    .issue_capture      (issue_capture),
    .issue_series       (issue_series),
    .issue_query        (issue_query),
    .issue_predicate    (issue_predicate),
    .issue_count        (issue_count),
    .issue_lane         (issue_lane),
    .read_request       (read_request),
    .read_tag           (read_tag),
    .read_context       (read_context),
    .read_grant         (read_grant),
    .response_valid     (response_valid),
    .response_context   (response_context),
    .response_series    (response_series),
    .response_query     (response_query),
    .response_predicate (response_predicate),
    .response_count     (response_count),
    .response_lane      (response_lane),
    .free               (trailer_left),
    .free_tag           (trailer_tag)
  );

  // SPINE
  tsf_spine u_spine (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .test_mode          (test_mode),
    .core_reset_n       (spine_reset_n),
    .ring_reset_n       (ring_reset_n),
    .top_ring_reset_n   (top_ring_reset_n),
    .slice_reset_n      (slice_reset_n),
    .slice_ring_reset_n (slice_ring_reset_n),
    .disp_valid         (disp_valid),
    .disp_slice         (disp_slice),
    .disp_lane          (disp_lane),
    .disp_first         (disp_first),
    .disp_last          (disp_last),
    .disp_hdr           (disp_hdr),
    .disp_data          (disp_data),
    .slice_disp_valid   (slice_disp_valid),
    .slice_disp_lane    (slice_disp_lane),
    .slice_disp_first   (slice_disp_first),
    .slice_disp_last    (slice_disp_last),
    .slice_disp_hdr     (slice_disp_hdr),
    .slice_disp_data    (slice_disp_data),
    .slice_disp_credit  (slice_disp_credit),
    .lane_credit        (lane_credit),
    .slice_row_valid    (slice_row_valid),
    .slice_row_lane     (slice_row_lane),
    .slice_row_end      (slice_row_end),
    .slice_row_data     (slice_row_data),
    .row_valid          (row_valid),
    .row_lane           (row_lane),
    .row_end            (row_end),
    .row_data           (row_data),
    .row_credit         (row_credit),
    .slice_row_credit   (slice_row_credit)
  );

  // SLICES
  assign scan_chain[0] = scan_in;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    tsf_slice u_slice (
      .clk            (slice_clk[slice]),
      .rst_n          (slice_reset_n[slice]),
      .ring_clk       (ring_clk),
      .ring_rst_n     (slice_ring_reset_n[slice]),
      .disp_valid     (slice_disp_valid[slice]),
      .disp_lane      (slice_disp_lane[slice]),
      .disp_first     (slice_disp_first[slice]),
      .disp_last      (slice_disp_last[slice]),
      .disp_hdr       (slice_disp_hdr[slice]),
      .disp_data      (slice_disp_data[slice]),
      .disp_credit    (slice_disp_credit[slice]),
      .row_valid      (slice_row_valid[slice]),
      .row_data       (slice_row_data[slice]),
      .row_lane       (slice_row_lane[slice]),
      .row_end        (slice_row_end[slice]),
      .row_credit     (slice_row_credit[slice]),
      .ring_in_valid  (stop_valid[slice]),
      .ring_in_write  (stop_write[slice]),
      .ring_in_ack    (stop_ack[slice]),
      .ring_in_addr   (stop_addr[slice]),
      .ring_in_data   (stop_data[slice]),
      .ring_out_valid (stop_valid[slice + 1]),
      .ring_out_write (stop_write[slice + 1]),
      .ring_out_ack   (stop_ack[slice + 1]),
      .ring_out_addr  (stop_addr[slice + 1]),
      .ring_out_data  (stop_data[slice + 1]),
      .core_clk_req   (slice_clk_req[slice]),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (scan_chain[slice]),
      .scan_out       (scan_chain[slice + 1])
    );
  end

  assign scan_out = scan_chain[SLICES];

  // MERGE
  tsf_merger u_merger (
    .clk                (clk),
    .reset_n            (merge_reset_n),
    .test_mode          (test_mode),
    .row_valid          (row_valid),
    .row_lane           (row_lane),
    .row_end            (row_end),
    .row_data           (row_data),
    .row_credit         (row_credit),
    .marker_seen        (marker_seen),
    .credit_owed        (credit_owed),
    .read_request       (read_request),
    .read_tag           (read_tag),
    .read_context       (read_context),
    .read_grant         (read_grant),
    .response_valid     (response_valid),
    .response_context   (response_context),
    .response_series    (response_series),
    .response_query     (response_query),
    .response_predicate (response_predicate),
    .response_count     (response_count),
    .response_lane      (response_lane),
    .trailer_left       (trailer_left),
    .trailer_tag        (trailer_tag),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tkeep       (m_axis_tkeep),
    .m_axis_tuser       (m_axis_tuser),
    .m_axis_tlast       (m_axis_tlast)
  );

  // RING INPUT
  // Three registers match the reset's three, so the port drops exactly the
  // packets of the first three ring_clk cycles after ring_rst_n rises.
  always_ff @(posedge ring_clk) begin
    if (!top_ring_reset_n) begin
      ring_stage_valid <= '0;
    end else begin
      ring_stage_valid <= {ring_stage_valid[RING_INPUT_STAGES-2:0], ring_in_valid};
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_stage_write <= {ring_stage_write[RING_INPUT_STAGES-2:0], ring_in_write};
    ring_stage_ack <= {ring_stage_ack[RING_INPUT_STAGES-2:0], ring_in_ack};
    ring_stage_addr <= {ring_stage_addr[RING_INPUT_STAGES-2:0], ring_in_addr};
    ring_stage_data <= {ring_stage_data[RING_INPUT_STAGES-2:0], ring_in_data};
  end

  // TOP RING STOP AND REGISTERS
  tsf_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_reset_n     (top_ring_reset_n),
    .ring_in_valid    (ring_stage_valid[RING_INPUT_STAGES-1]),
    .ring_in_write    (ring_stage_write[RING_INPUT_STAGES-1]),
    .ring_in_ack      (ring_stage_ack[RING_INPUT_STAGES-1]),
    .ring_in_addr     (ring_stage_addr[RING_INPUT_STAGES-1]),
    .ring_in_data     (ring_stage_data[RING_INPUT_STAGES-1]),
    .ring_out_valid   (stop_valid[0]),
    .ring_out_write   (stop_write[0]),
    .ring_out_ack     (stop_ack[0]),
    .ring_out_addr    (stop_addr[0]),
    .ring_out_data    (stop_data[0]),
    .local_addr       (local_addr),
    .local_hit        (local_hit),
    .local_read_data  (local_read_data),
    .local_write      (local_write),
    .local_write_data (local_write_data),
    .clk              (clk),
    .reset_n          (register_reset_n),
    .core_valid       (core_valid),
    .core_write       (core_write),
    .core_addr        (core_addr),
    .core_write_data  (core_write_data),
    .core_done        (core_done),
    .core_read_data   (core_read_data),
    .core_clk_req     (top_clk_req)
  );

  tsf_query_table u_query_table (
    .ring_clk         (ring_clk),
    .ring_reset_n     (top_ring_reset_n),
    .local_addr       (local_addr),
    .local_hit        (local_hit),
    .local_read_data  (local_read_data),
    .local_write      (local_write),
    .local_write_data (local_write_data),
    .clk              (clk),
    .reset_n          (register_reset_n),
    .test_mode        (test_mode),
    .core_valid       (core_valid),
    .core_write       (core_write),
    .core_addr        (core_addr),
    .core_write_data  (core_write_data),
    .core_done        (core_done),
    .core_read_data   (core_read_data),
    .read             (query_read),
    .read_wait        (issue_capture),
    .read_index       (query_index),
    .read_valid       (query_valid),
    .entry            (query_entry),
    .commit_hold      (commit_hold),
    .save             (entry_save),
    .save_index       (entry_save_index),
    .save_valid       (entry_save_valid),
    .input_ready      (s_axis_tready),
    .block_in         (tag_issue),
    .trailer_out      (trailer_left)
  );

  // RING OUTPUT
  always_ff @(posedge ring_clk) begin
    if (!top_ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_ack <= 1'b0;
    end else begin
      ring_out_valid <= stop_valid[SLICES];
      ring_out_write <= stop_write[SLICES];
      ring_out_ack <= stop_ack[SLICES];
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_addr <= stop_addr[SLICES];
    ring_out_data <= stop_data[SLICES];
  end

endmodule
