// Value stream decoder: XOR codes with reused leading-zero count and length.
module tsf_value_decoder (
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
  output logic [7:0]   fetch_word,
  output logic         ready,
  output logic         fail,            // point in stage 2 fails
  output logic         field,           // the failure is a field error
  output logic [63:0]  value            // point in stage 4
);

  localparam int WIDTH = 77;

  logic [13:0]      cursor;
  logic [4:0]       leading;
  logic [6:0]       length;             // 1 to 64
  logic [WIDTH-1:0] window;

  // PREFETCH
  // The fetch of word k+2 may wait one cycle for the timestamp decoder's, so the stage is half an entry.
  tsf_prefetch #(.WORD_BITS(256), .WIDTH(WIDTH), .REACH(WIDTH), .STAGE_BITS(128)) u_prefetch (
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
    .first_bits   ()
  );

  // CURSOR LOOP
  logic [12:0] peek;
  logic        zero_code;
  logic        reuse_code;
  logic        new_code;
  logic [4:0]  new_leading;
  logic [6:0]  new_length;
  logic [13:0] after_zero;
  logic [13:0] after_reuse;
  logic [13:0] header_end;
  logic [13:0] after_new;
  logic [13:0] cursor_next;
  logic        header_inside;

  assign peek = window[WIDTH-1 -: 13];
  assign zero_code = !peek[12];
  assign reuse_code = peek[12] && !peek[11];
  assign new_code = peek[12] && peek[11];
  assign new_leading = peek[10:6];
  assign new_length = {peek[5:0] == 6'd0, peek[5:0]};

  assign after_zero = cursor + 14'd1;
  assign after_reuse = cursor + 14'(length) + 14'd2;
  assign header_end = cursor + 14'd13;
  assign after_new = header_end + 14'(new_length);
  assign header_inside = {1'b0, header_end} <= {1'b0, beats, 8'd0};

  always_comb begin
    if (first) begin
      cursor_next = 14'd64;
    end else if (zero_code) begin
      cursor_next = after_zero;
    end else if (reuse_code) begin
      cursor_next = after_reuse;
    end else begin
      cursor_next = after_new;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      cursor <= '0;
      leading <= '0;
      length <= 7'd64;
    end else if (advance) begin
      cursor <= cursor_next;
      if (!first && new_code) begin
        leading <= new_leading;
        length <= new_length;
      end
    end
  end

  // STAGE 2 REGISTERS
  logic             stage2_valid;
  logic             stage2_first;
  logic             stage2_zero;
  logic             stage2_reuse;
  logic             stage2_new;
  logic [WIDTH-1:0] stage2_window;
  logic [4:0]       stage2_leading;
  logic [6:0]       stage2_length;
  logic [13:0]      stage2_end;
  logic [5:0]       stage2_beats;
  logic             stage2_header_inside;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    stage2_first <= first;
    stage2_zero <= zero_code;
    stage2_reuse <= reuse_code;
    stage2_new <= new_code;
    stage2_window <= window;
    stage2_leading <= new_code ? new_leading : leading;
    stage2_length <= new_code ? new_length : length;
    stage2_end <= cursor_next;
    stage2_beats <= beats;
    stage2_header_inside <= header_inside;
  end

  // ERRORS
  logic [6:0] kept_bits;
  logic       field_error;
  logic       overrun;

  assign kept_bits = 7'(stage2_leading) + stage2_length;
  assign field_error = stage2_new && stage2_header_inside && kept_bits > 7'd64;
  assign overrun = stage2_end > {stage2_beats, 8'd0};
  assign fail = stage2_valid && !stage2_first && (field_error || overrun);
  assign field = field_error;

  // XOR WORD
  logic [63:0] meaningful;
  logic [63:0] keep_mask;
  logic [63:0] change;
  logic [63:0] current;

  assign meaningful = stage2_reuse ? stage2_window[WIDTH-3 -: 64] : stage2_window[WIDTH-14 -: 64];
  assign keep_mask = ~(64'hFFFF_FFFF_FFFF_FFFF >> kept_bits);
  assign change = (meaningful >> stage2_leading) & keep_mask;

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      if (stage2_first) begin
        current <= stage2_window[WIDTH-1 -: 64];
      end else if (!stage2_zero) begin
        current <= current ^ change;
      end
    end
  end

  // STAGE 3 DELAY
  always_ff @(posedge clk) begin
    value <= current;
  end

endmodule
