// Timestamp stream decoder: delta-of-delta prefix codes.
module tsf_ts_decoder (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         start,
  input  logic         flush,
  input  logic         advance,
  input  logic         first,
  input  logic [5:0]   beats,
  input  logic         fill_valid,
  input  logic         fill_entry,
  input  logic         fill_tag,
  input  logic [255:0] fill_data,
  input  logic         fetch_grant,
  output logic         fetch_valid,
  output logic         fetch_urgent,
  output logic [7:0]   fetch_word,      // half-word number
  output logic         ready,
  output logic         fail,            // point in stage 2 runs past the stream
  output logic [63:0]  timestamp        // point in stage 4
);

  localparam int WIDTH = 36;

  logic [13:0]      cursor;
  logic [WIDTH-1:0] window;
  logic [63:0]      first_bits;

  // PREFETCH
  // Half-word entries halve the storage. The stage is one code wide, so the cursor cannot step over the bits where word k+2 is fetched, and that fetch, which wins the read port over the value decoder's, is in place by the time the cursor needs it.
  tsf_prefetch #(.WORD_BITS(128), .WIDTH(WIDTH), .REACH(WIDTH), .STAGE_BITS(36)) u_prefetch (
    .clk          (clk),
    .reset_n      (reset_n),
    .flush        (flush),
    .cursor       (cursor),
    .fill_valid   (fill_valid),
    .fill_entry   (fill_entry),
    .fill_tag     (fill_tag),
    .fill_data    (fill_data),
    .fetch_grant  (fetch_grant),
    .fetch_valid  (fetch_valid),
    .fetch_urgent (fetch_urgent),
    .fetch_word   (fetch_word),
    .ready        (ready),
    .window       (window),
    .first_bits   (first_bits)
  );

  // CURSOR LOOP
  // Every code has a fixed size, so only four prefix bits choose among precomputed sums.
  logic [3:0]  prefix;
  logic [13:0] cursor_next;

  assign prefix = window[WIDTH-1 -: 4];

  always_comb begin
    if (first) begin
      cursor_next = 14'd64;
    end else if (!prefix[3]) begin
      cursor_next = cursor + 14'd1;
    end else if (!prefix[2]) begin
      cursor_next = cursor + 14'd9;
    end else if (!prefix[1]) begin
      cursor_next = cursor + 14'd12;
    end else if (!prefix[0]) begin
      cursor_next = cursor + 14'd16;
    end else begin
      cursor_next = cursor + 14'd36;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      cursor <= '0;
    end else if (advance) begin
      cursor <= cursor_next;
    end
  end

  // STAGE 2 REGISTERS
  logic             stage2_valid;
  logic             stage2_first;
  logic [3:0]       stage2_prefix;
  logic [WIDTH-1:0] stage2_window;
  logic [13:0]      stage2_end;
  logic [5:0]       stage2_beats;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    stage2_first <= first;
    stage2_prefix <= prefix;
    stage2_window <= window;
    stage2_end <= cursor_next;
    stage2_beats <= beats;
  end

  assign fail = stage2_valid && !stage2_first && stage2_end > {stage2_beats, 8'd0};

  // DELTA OF DELTA
  logic [63:0] step;

  always_comb begin
    if (!stage2_prefix[3]) begin
      step = '0;
    end else if (!stage2_prefix[2]) begin
      step = {{57{stage2_window[WIDTH-3]}}, stage2_window[WIDTH-3 -: 7]};
    end else if (!stage2_prefix[1]) begin
      step = {{55{stage2_window[WIDTH-4]}}, stage2_window[WIDTH-4 -: 9]};
    end else if (!stage2_prefix[0]) begin
      step = {{52{stage2_window[WIDTH-5]}}, stage2_window[WIDTH-5 -: 12]};
    end else begin
      step = {{32{stage2_window[WIDTH-5]}}, stage2_window[WIDTH-5 -: 32]};
    end
  end

  // DELTA
  // After the first point the delta register holds the raw timestamp, and the next point starts from a delta of zero.
  logic [63:0] delta;
  logic        delta_raw;

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      if (stage2_first) begin
        delta <= first_bits;
      end else begin
        delta <= (delta_raw ? 64'd0 : delta) + step;
      end
      delta_raw <= stage2_first;
    end
  end

  // STAGE 3 TIMESTAMP
  logic stage3_valid;
  logic stage3_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_first <= stage2_first;
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      timestamp <= stage3_first ? delta : timestamp + delta;
    end
  end

endmodule
