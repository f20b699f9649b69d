// Two-word prefetch buffer of one stream, read at the decoder's bit cursor.
module tsf_prefetch #(
  parameter int WORD_BITS = 256,        // bits per entry, a whole or half buffer word
  parameter int WIDTH = 77,             // window bits at the cursor
  parameter int REACH = 77,             // bits a point may need past the cursor
  localparam int SHIFT = $clog2(WORD_BITS)
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 flush,
  input  logic [13:0]          cursor,
  input  logic                 fill_valid,
  input  logic                 fill_entry,
  input  logic                 fill_tag,     // bit 1 of the entry's word number
  input  logic [255:0]         fill_data,
  input  logic                 fetch_grant,
  output logic                 fetch_valid,
  output logic                 fetch_urgent,
  output logic [7:0]           fetch_word,
  output logic                 ready,
  output logic [WIDTH-1:0]     window,
  output logic [63:0]          first_bits    // stream bits 0 to 63 while word 0 is held
);

  logic [WORD_BITS-1:0] word [2];
  logic [1:0]           loaded;
  logic [1:0]           tag;
  logic [1:0]           pending;

  // ENTRY STATE
  // Word k lives in entry k mod 2, so a move of the cursor never moves data. With half-word entries the first half of a buffer word always goes to entry 0 and the second to entry 1.
  for (genvar entry = 0; entry < 2; entry++) begin : entries
    always_ff @(posedge clk) begin
      if (fill_valid && fill_entry == 1'(entry)) begin
        word[entry] <= fill_data[255 - entry * (256 - WORD_BITS) -: WORD_BITS];
        tag[entry] <= fill_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      loaded <= '0;
      pending <= '0;
    end else begin
      if (fill_valid) begin
        loaded[fill_entry] <= 1'b1;
        pending[fill_entry] <= 1'b0;
      end
      if (fetch_grant) begin
        pending[fetch_word[0]] <= 1'b1;
      end
    end
  end

  // HITS AT THE CURSOR
  logic [7:0] current_word;
  logic [7:0] next_word;
  logic       current_entry;
  logic       current_hit;
  logic       next_hit;
  logic       near_end;

  assign current_word = 8'(cursor[13:SHIFT]);
  assign next_word = current_word + 8'd1;
  assign current_entry = current_word[0];
  assign current_hit = loaded[current_entry] && tag[current_entry] == current_word[1];
  assign next_hit = loaded[!current_entry] && tag[!current_entry] == next_word[1];
  assign near_end = cursor[SHIFT-1:0] > SHIFT'(WORD_BITS - REACH);
  assign ready = current_hit && (!near_end || next_hit);

  // FETCH REQUEST
  assign fetch_urgent = !current_hit && !pending[current_entry];
  assign fetch_valid = fetch_urgent || (!next_hit && !pending[!current_entry]);
  assign fetch_word = fetch_urgent ? current_word : next_word;

  // WINDOW
  tsf_bit_window #(.WORD_BITS(WORD_BITS), .WIDTH(WIDTH)) u_window (
    .even_word (word[0]),
    .odd_word  (word[1]),
    .offset    (cursor[SHIFT:0]),
    .window    (window)
  );

  assign first_bits = word[0][WORD_BITS-1 -: 64];

endmodule
