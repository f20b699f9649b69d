// Two-word prefetch buffer of one stream, read at the decoder's bit cursor.
module tsf_prefetch #(
  parameter int WORD_BITS = 256,        // bits per entry, a whole or half buffer word
  parameter int WIDTH = 77,             // window bits at the cursor
  parameter int REACH = 77,             // bits a point may need past the cursor
  parameter int STAGE_BITS = 128,       // last bits of a word fetched ahead that may wait for their entry
  localparam int SHIFT = $clog2(WORD_BITS),
  localparam int HEAD = WORD_BITS - STAGE_BITS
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

  logic [WORD_BITS-1:0]  word [2];
  logic [1:0]            loaded;
  logic [1:0]            tag;
  logic [1:0]            pending;
  logic [STAGE_BITS-1:0] stage;                // last bits of a word that arrived early
  logic                  staged;
  logic                  stage_entry;
  logic                  stage_tag;

  // HITS AT THE CURSOR
  logic [7:0] current_word;
  logic [7:0] next_word;
  logic [7:0] ahead_word;
  logic       current_entry;
  logic       current_hit;
  logic       next_hit;
  logic       near_end;
  logic       ahead_zone;

  assign current_word = 8'(cursor[13:SHIFT]);
  assign next_word = current_word + 8'd1;
  assign ahead_word = current_word + 8'd2;
  assign current_entry = current_word[0];
  assign current_hit = loaded[current_entry] && tag[current_entry] == current_word[1];
  assign next_hit = loaded[!current_entry] && tag[!current_entry] == next_word[1];
  assign near_end = cursor[SHIFT-1:0] > SHIFT'(WORD_BITS - REACH);
  assign ready = current_hit && (!near_end || next_hit);
  assign ahead_zone = cursor[SHIFT-1:0] >= SHIFT'(HEAD);

  // ENTRY STATE
  // Word k lives in entry k mod 2, so a move of the cursor never moves data. With half-word entries the first half of a buffer word always goes to entry 0 and the second to entry 1.
  // Word k+2 is fetched as soon as the cursor is in the last STAGE_BITS of word k, where the head of the entry is no longer read. If it arrives before the cursor leaves word k, its head is written at once and its last STAGE_BITS wait in the stage register, and the entry keeps word k's tag until they move in.
  // A half-word fill into an empty buffer, at a block start, writes both halves of the buffer word, which saves the next word's read.
  logic       fill_pair;
  logic [1:0] fill_write;
  logic [1:0] early;
  logic [1:0] unstage;

  assign fill_pair = WORD_BITS < 256 && !fill_entry && !loaded[1] && !pending[1];

  for (genvar entry = 0; entry < 2; entry++) begin : entries
    logic [WORD_BITS-1:0] fill_word;

    assign fill_word = fill_data[255 - entry * (256 - WORD_BITS) -: WORD_BITS];
    assign fill_write[entry] = fill_valid && (fill_entry == 1'(entry) || fill_pair);
    assign early[entry] = loaded[entry] && current_entry == 1'(entry) && fill_tag != current_word[1];
    assign unstage[entry] = staged && stage_entry == 1'(entry) && current_entry != 1'(entry);

    always_ff @(posedge clk) begin
      if (fill_write[entry]) begin
        word[entry][WORD_BITS-1 -: HEAD] <= fill_word[WORD_BITS-1 -: HEAD];
      end
      if (fill_write[entry] && !early[entry]) begin
        word[entry][STAGE_BITS-1:0] <= fill_word[STAGE_BITS-1:0];
        tag[entry] <= fill_tag;
      end else if (unstage[entry]) begin
        word[entry][STAGE_BITS-1:0] <= stage;
        tag[entry] <= stage_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid && early[fill_entry]) begin
      stage <= fill_entry ? entries[1].fill_word[STAGE_BITS-1:0] : entries[0].fill_word[STAGE_BITS-1:0];
      stage_entry <= fill_entry;
      stage_tag <= fill_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      loaded <= '0;
      pending <= '0;
      staged <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (fill_write[entry]) begin
          pending[entry] <= 1'b0;
          if (!early[entry]) begin
            loaded[entry] <= 1'b1;
          end
        end
      end
      if (fill_valid && early[fill_entry]) begin
        staged <= 1'b1;
      end else if (|unstage) begin
        staged <= 1'b0;
      end
      if (fetch_grant) begin
        pending[fetch_word[0]] <= 1'b1;
      end
    end
  end

  // FETCH REQUEST
  // Current word first, then the next, then the one after it.
  logic next_wanted;
  logic ahead_wanted;

  assign fetch_urgent = !current_hit && !pending[current_entry];
  assign next_wanted = !next_hit && !pending[!current_entry] && !staged;
  assign ahead_wanted = current_hit && ahead_zone && (next_hit || pending[!current_entry])
                     && !pending[current_entry] && !staged;
  assign fetch_valid = fetch_urgent || next_wanted || ahead_wanted;

  always_comb begin
    if (fetch_urgent) begin
      fetch_word = current_word;
    end else if (next_wanted) begin
      fetch_word = next_word;
    end else begin
      fetch_word = ahead_word;
    end
  end

  // WINDOW
  tsf_bit_window #(.WORD_BITS(WORD_BITS), .WIDTH(WIDTH)) u_window (
    .even_word (word[0]),
    .odd_word  (word[1]),
    .offset    (cursor[SHIFT:0]),
    .window    (window)
  );

  assign first_bits = word[0][WORD_BITS-1 -: 64];

endmodule
