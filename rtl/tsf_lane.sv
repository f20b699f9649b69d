// Decode lane with ping-pong stream buffers, two decoders, the filter and block markers.
module tsf_lane
  import tsf_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         disp_valid,
  input  logic         disp_first,
  input  logic         disp_last,
  input  logic [47:0]  disp_hdr,
  input  logic [255:0] disp_data,
  output logic         credit,
  output logic         row_valid,
  output logic         row_end,
  output logic [127:0] row_data,
  input  logic         row_stall
);

  localparam logic [5:0] QUERY_ADDRESS = 6'd63;   // payload uses addresses 0 to 62

  localparam logic [1:0] TARGET_TS = 2'd0;
  localparam logic [1:0] TARGET_VALUE = 2'd1;
  localparam logic [1:0] TARGET_QUERY = 2'd2;

  // BLOCK HEADERS PER BUFFER
  logic        fill_buffer;
  logic [5:0]  write_address;
  logic [1:0]  buffer_full;
  logic [7:0]  block_tag [2];
  logic [12:0] block_count [2];
  logic [5:0]  block_ts_beats [2];
  logic [5:0]  block_value_beats [2];
  logic [1:0]  block_predicate [2];
  logic [1:0]  block_query_valid;
  logic [2:0]  block_status [2];
  logic        capture_block;            // the block being filled also fills the decoders

  logic        decode_buffer;
  logic        running;
  logic        marker_pending;
  logic        query_requested;
  logic [2:0]  pipeline_busy;
  logic        capture_idle;
  logic        finish;

  // LENGTH AND QUERY CHECKS
  logic [6:0] declared_beats;
  logic       length_error;
  logic [2:0] last_status;

  assign declared_beats = 7'(block_ts_beats[fill_buffer]) + 7'(block_value_beats[fill_buffer]);
  assign length_error = block_ts_beats[fill_buffer] == 6'd0
                     || block_value_beats[fill_buffer] == 6'd0
                     || 7'(write_address) + 7'd1 != declared_beats
                     || disp_hdr[D_CUT_BIT];

  always_comb begin
    if (disp_first || length_error) begin
      last_status = ST_LENGTH;
    end else if (!block_query_valid[fill_buffer]) begin
      last_status = ST_QUERY;
    end else begin
      last_status = ST_OK;
    end
  end

  // FILL
  assign capture_idle = !running && !marker_pending && buffer_full == 2'b00 && pipeline_busy == 3'b000;

  always_ff @(posedge clk) begin
    if (disp_valid && disp_first) begin
      block_tag[fill_buffer] <= disp_hdr[D_TAG_LSB +: TAG_BITS];
      block_count[fill_buffer] <= disp_hdr[D_COUNT_LSB +: COUNT_BITS];
      block_ts_beats[fill_buffer] <= disp_hdr[D_TS_BEATS_LSB +: BEATS_BITS];
      block_value_beats[fill_buffer] <= disp_hdr[D_VALUE_BEATS_LSB +: BEATS_BITS];
      block_predicate[fill_buffer] <= disp_hdr[D_PRED_LSB +: 2];
      block_query_valid[fill_buffer] <= disp_hdr[D_QVALID_BIT];
    end
    if (disp_valid && disp_last) begin
      block_status[fill_buffer] <= last_status;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_buffer <= 1'b0;
      write_address <= '0;
      capture_block <= 1'b0;
    end else if (disp_valid) begin
      if (disp_first) begin
        write_address <= '0;
        capture_block <= capture_idle;
      end else begin
        write_address <= write_address + 6'd1;
      end
      if (disp_last) begin
        fill_buffer <= !fill_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_full <= '0;
    end else begin
      if (finish) begin
        buffer_full[decode_buffer] <= 1'b0;
      end
      if (disp_valid && disp_last) begin
        buffer_full[fill_buffer] <= 1'b1;
      end
    end
  end

  // CAPTURE FROM THE DISPATCH BUS
  // While the lane is idle the first words of each stream and the query entry go straight into the decoders and the filter, which saves the buffer's write and read time on the first row.
  logic       capture_query;
  logic       capture_ts;
  logic       capture_value;
  logic       capture_entry;
  logic [5:0] fill_ts_beats;
  logic [5:0] fill_value_beats;

  assign fill_ts_beats = block_ts_beats[fill_buffer];
  assign fill_value_beats = block_value_beats[fill_buffer];

  always_comb begin
    capture_query = disp_valid && disp_first && capture_idle;
    capture_ts = 1'b0;
    capture_value = 1'b0;
    capture_entry = 1'b0;
    if (disp_valid && !disp_first && capture_block) begin
      if (write_address == 6'd0) begin
        capture_ts = 1'b1;
      end
      if (write_address == fill_ts_beats) begin
        capture_value = 1'b1;
      end else if (write_address == fill_ts_beats + 6'd1 && fill_value_beats >= 6'd2) begin
        capture_value = 1'b1;
        capture_entry = 1'b1;
      end
    end
  end

  logic       captured_query;
  logic       captured_ts;
  logic       captured_value;
  logic       captured_entry;
  logic [1:0] captured_predicate;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      captured_query <= 1'b0;
      captured_ts <= 1'b0;
      captured_value <= 1'b0;
    end else begin
      captured_query <= capture_query;
      captured_ts <= capture_ts;
      captured_value <= capture_value;
    end
  end

  always_ff @(posedge clk) begin
    captured_entry <= capture_entry;
    captured_predicate <= disp_hdr[D_PRED_LSB +: 2];
  end

  // DECODE CONTROL
  logic        stall;
  logic        advance;
  logic        first_point;
  logic [12:0] points_left;
  logic        ts_ready;
  logic        value_ready;
  logic        ts_fail;
  logic        value_fail;
  logic        value_field;
  logic        stage2_point;
  logic        stage2_buffer;
  logic        stage3_point;
  logic        stage3_buffer;
  logic        stage3_fail;
  logic        fail_end;
  logic        finish_current;
  logic        finish_idle;
  logic        current_startable;
  logic        other_startable;
  logic        start;
  logic        start_next;
  logic        start_buffer;
  logic        marker_issue;
  logic [7:0]  marker_tag;
  logic [2:0]  marker_status;

  always_ff @(posedge clk) begin
    stall <= row_stall;
  end

  assign advance = running && !marker_pending && !stall && ts_ready && value_ready && query_requested;
  // A failure ends its block from the registered flag, one cycle after the check. Points that advance meanwhile are dropped with the rest of the block.
  assign fail_end = stage3_point && stage3_fail && stage3_buffer == decode_buffer;
  assign finish_current = running && ((advance && points_left == 13'd1) || fail_end);

  assign current_startable = buffer_full[decode_buffer]
                          && block_status[decode_buffer] == ST_OK
                          && block_count[decode_buffer] != 13'd0;
  assign other_startable = buffer_full[!decode_buffer]
                        && block_status[!decode_buffer] == ST_OK
                        && block_count[!decode_buffer] != 13'd0;

  assign finish_idle = !running && !marker_pending && buffer_full[decode_buffer] && !current_startable;
  assign start_next = finish_current && other_startable;
  assign start = (!running && current_startable) || start_next;
  assign start_buffer = start_next ? !decode_buffer : decode_buffer;
  assign finish = finish_current || finish_idle;
  assign marker_issue = marker_pending && !stall;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_buffer <= 1'b0;
      running <= 1'b0;
      marker_pending <= 1'b0;
      first_point <= 1'b0;
      points_left <= '0;
      credit <= 1'b0;
    end else begin
      credit <= finish;
      if (finish) begin
        decode_buffer <= !decode_buffer;
        marker_pending <= 1'b1;
      end else if (marker_issue) begin
        marker_pending <= 1'b0;
      end
      if (start) begin
        running <= 1'b1;
        first_point <= 1'b1;
        points_left <= block_count[start_buffer];
      end else begin
        if (finish_current) begin
          running <= 1'b0;
        end
        if (advance) begin
          first_point <= 1'b0;
          points_left <= points_left - 13'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      marker_tag <= block_tag[decode_buffer];
      marker_status <= block_status[decode_buffer];
    end
  end

  // BUFFER READS
  // One read a cycle from the decoded buffer, current words first, then the query entry, then the next words.
  logic       ts_fetch_valid;
  logic       ts_fetch_urgent;
  logic [7:0] ts_fetch_word;            // half-word number
  logic       value_fetch_valid;
  logic       value_fetch_urgent;
  logic [7:0] value_fetch_word;
  logic       query_fetch;
  logic       grant_ts;
  logic       grant_value;
  logic       grant_query;
  logic       read_issue;
  logic       read_zero;
  logic [5:0] read_address;
  logic [1:0] read_target;
  logic [1:0] read_word;
  logic [5:0] run_ts_beats;
  logic [5:0] run_value_beats;

  assign run_ts_beats = block_ts_beats[decode_buffer];
  assign run_value_beats = block_value_beats[decode_buffer];
  assign query_fetch = !query_requested;

  always_comb begin
    grant_ts = 1'b0;
    grant_value = 1'b0;
    grant_query = 1'b0;
    if (running) begin
      if (ts_fetch_urgent) begin
        grant_ts = 1'b1;
      end else if (value_fetch_urgent) begin
        grant_value = 1'b1;
      end else if (query_fetch) begin
        grant_query = 1'b1;
      end else if (ts_fetch_valid) begin
        grant_ts = 1'b1;
      end else if (value_fetch_valid) begin
        grant_value = 1'b1;
      end
    end
  end

  always_comb begin
    if (grant_query) begin
      read_target = TARGET_QUERY;
      read_word = '0;
      read_zero = 1'b0;
      read_address = QUERY_ADDRESS;
    end else if (grant_value) begin
      read_target = TARGET_VALUE;
      read_word = value_fetch_word[1:0];
      read_zero = value_fetch_word >= 8'(run_value_beats);
      read_address = run_ts_beats + value_fetch_word[5:0];
    end else begin
      read_target = TARGET_TS;
      read_word = ts_fetch_word[1:0];
      read_zero = ts_fetch_word >= {1'b0, run_ts_beats, 1'b0};
      read_address = ts_fetch_word[6:1];
    end
  end

  assign read_issue = grant_ts || grant_value || grant_query;

  always_ff @(posedge clk) begin
    if (!reset_n || finish) begin
      query_requested <= 1'b0;
    end else if (capture_query || grant_query) begin
      query_requested <= 1'b1;
    end
  end

  // MEMORY PORTS
  // Macro inputs come straight from these registers, so dispatch writes land one cycle after the beat.
  logic [1:0]   memory_enable;
  logic [1:0]   memory_write;
  logic [5:0]   memory_address [2];
  logic [255:0] write_data;
  logic [255:0] read_data [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      memory_enable <= '0;
      memory_write <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        memory_enable[b] <= (disp_valid && fill_buffer == 1'(b))
                         || (read_issue && !read_zero && decode_buffer == 1'(b));
        memory_write[b] <= disp_valid && fill_buffer == 1'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (disp_valid && fill_buffer == 1'(b)) begin
        memory_address[b] <= disp_first ? QUERY_ADDRESS : write_address;
      end else begin
        memory_address[b] <= read_address;
      end
    end
    write_data <= disp_data;
  end

  tsf_sram_64x256 u_buffer0 (
    .clk        (clk),
    .enable     (memory_enable[0]),
    .write      (memory_write[0]),
    .address    (memory_address[0]),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  tsf_sram_64x256 u_buffer1 (
    .clk        (clk),
    .enable     (memory_enable[1]),
    .write      (memory_write[1]),
    .address    (memory_address[1]),
    .write_data (write_data),
    .read_data  (read_data[1])
  );

  // READ RETURNS
  // A finish drops the words in flight for the decoders, but never the query entry, which a one-point block may still need.
  logic       return1_valid;
  logic [1:0] return1_target;
  logic [1:0] return1_word;
  logic       return1_zero;
  logic       return1_buffer;
  logic [1:0] return1_predicate;
  logic       return2_valid;
  logic [1:0] return2_target;
  logic [1:0] return2_word;
  logic       return2_zero;
  logic       return2_buffer;
  logic [1:0] return2_predicate;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return1_valid <= 1'b0;
      return2_valid <= 1'b0;
    end else begin
      return1_valid <= read_issue && (!finish || grant_query);
      return2_valid <= return1_valid && (!finish || return1_target == TARGET_QUERY);
    end
  end

  always_ff @(posedge clk) begin
    return1_target <= read_target;
    return1_word <= read_word;
    return1_zero <= read_zero;
    return1_buffer <= decode_buffer;
    return1_predicate <= block_predicate[decode_buffer];
    return2_target <= return1_target;
    return2_word <= return1_word;
    return2_zero <= return1_zero;
    return2_buffer <= return1_buffer;
    return2_predicate <= return1_predicate;
  end

  // FILL BUS
  logic         from_write;
  logic         from_buffer0;
  logic         from_buffer1;
  logic [255:0] fill_data;
  logic         fill_entry;
  logic         fill_tag;
  logic         ts_fill;
  logic         value_fill;
  logic         query_fill;
  logic [1:0]   fill_predicate;

  assign from_write = captured_query || captured_ts || captured_value;
  assign from_buffer0 = return2_valid && !return2_zero && !return2_buffer;
  assign from_buffer1 = return2_valid && !return2_zero && return2_buffer;
  assign fill_data = ({256{from_write}} & write_data)
                   | ({256{from_buffer0}} & read_data[0])
                   | ({256{from_buffer1}} & read_data[1]);

  assign ts_fill = captured_ts || (return2_valid && return2_target == TARGET_TS);
  assign value_fill = captured_value || (return2_valid && return2_target == TARGET_VALUE);
  assign query_fill = captured_query || (return2_valid && return2_target == TARGET_QUERY);
  assign fill_entry = from_write ? captured_entry : return2_word[0];
  assign fill_tag = from_write ? 1'b0 : return2_word[1];
  assign fill_predicate = from_write ? captured_predicate : return2_predicate;

  // DECODERS
  logic [63:0] timestamp;
  logic [63:0] value;

  tsf_ts_decoder u_ts_decoder (
    .clk          (clk),
    .reset_n      (reset_n),
    .start        (start),
    .flush        (finish),
    .advance      (advance),
    .first        (first_point),
    .beats        (run_ts_beats),
    .fill_valid   (ts_fill),
    .fill_entry   (fill_entry),
    .fill_tag     (fill_tag),
    .fill_data    (fill_data),
    .fetch_grant  (grant_ts),
    .fetch_valid  (ts_fetch_valid),
    .fetch_urgent (ts_fetch_urgent),
    .fetch_word   (ts_fetch_word),
    .ready        (ts_ready),
    .fail         (ts_fail),
    .timestamp    (timestamp)
  );

  tsf_value_decoder u_value_decoder (
    .clk          (clk),
    .reset_n      (reset_n),
    .start        (start),
    .flush        (finish),
    .advance      (advance),
    .first        (first_point),
    .beats        (run_value_beats),
    .fill_valid   (value_fill),
    .fill_entry   (fill_entry),
    .fill_tag     (fill_tag),
    .fill_data    (fill_data),
    .fetch_grant  (grant_value),
    .fetch_valid  (value_fetch_valid),
    .fetch_urgent (value_fetch_urgent),
    .fetch_word   (value_fetch_word),
    .ready        (value_ready),
    .fail         (value_fail),
    .field        (value_field),
    .value        (value)
  );

  // TOKEN PIPELINE
  logic       stage2_marker;
  logic [7:0] stage2_tag;
  logic [2:0] stage2_status;
  logic       stage3_marker;
  logic [2:0] stage3_fail_status;
  logic [7:0] stage3_tag;
  logic [2:0] stage3_status;
  logic       stage4_point;
  logic       stage4_marker;
  logic       stage4_fail;
  logic [2:0] stage4_fail_status;
  logic [7:0] stage4_tag;
  logic [2:0] stage4_status;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_point <= 1'b0;
      stage2_marker <= 1'b0;
      stage3_point <= 1'b0;
      stage3_marker <= 1'b0;
      stage4_point <= 1'b0;
      stage4_marker <= 1'b0;
    end else begin
      stage2_point <= advance;
      stage2_marker <= marker_issue;
      stage3_point <= stage2_point;
      stage3_marker <= stage2_marker;
      stage4_point <= stage3_point;
      stage4_marker <= stage3_marker;
    end
  end

  assign pipeline_busy = {stage4_point || stage4_marker, stage3_point || stage3_marker, stage2_point || stage2_marker};

  // A timestamp overrun wins over a value failure of the same point.
  always_ff @(posedge clk) begin
    stage2_buffer <= decode_buffer;
    stage2_tag <= marker_tag;
    stage2_status <= marker_status;
    stage3_buffer <= stage2_buffer;
    stage3_fail <= ts_fail || value_fail;
    stage3_fail_status <= (!ts_fail && value_field) ? ST_FIELD : ST_OVERRUN;
    stage3_tag <= stage2_tag;
    stage3_status <= stage2_status;
    stage4_fail <= stage3_fail;
    stage4_fail_status <= stage3_fail_status;
    stage4_tag <= stage3_tag;
    stage4_status <= stage3_status;
  end

  // FILTER
  logic pass;

  tsf_filter u_filter (
    .clk            (clk),
    .load           (query_fill),
    .load_entry     (fill_data),
    .load_predicate (fill_predicate),
    .timestamp      (timestamp),
    .value          (value),
    .pass           (pass)
  );

  // ROWS AND MARKERS
  // After a failing point the rest of the block is dropped until its marker, which then carries the failure.
  logic        dead;
  logic [2:0]  dead_status;
  logic [12:0] passed;
  logic        emit_row;
  logic [2:0]  end_status;

  assign emit_row = stage4_point && !stage4_fail && !dead && pass;
  assign end_status = dead ? dead_status : stage4_status;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dead <= 1'b0;
      passed <= '0;
      row_valid <= 1'b0;
      row_end <= 1'b0;
    end else begin
      row_valid <= emit_row || stage4_marker;
      row_end <= stage4_marker;
      if (stage4_marker) begin
        dead <= 1'b0;
        passed <= '0;
      end else begin
        if (stage4_point && stage4_fail) begin
          dead <= 1'b1;
        end
        if (emit_row) begin
          passed <= passed + 13'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_point && stage4_fail && !dead) begin
      dead_status <= stage4_fail_status;
    end
    if (stage4_marker) begin
      row_data <= {104'd0, end_status, passed, stage4_tag};
    end else begin
      row_data <= {timestamp, value};
    end
  end

endmodule
