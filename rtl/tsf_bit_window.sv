// Bits of a stream at a bit offset into two alternating words.
module tsf_bit_window #(
  parameter int WORD_BITS = 256,
  parameter int WIDTH = 77,
  localparam int OFFSET_BITS = $clog2(WORD_BITS) + 1
) (
  input  logic [WORD_BITS-1:0]   even_word,
  input  logic [WORD_BITS-1:0]   odd_word,
  input  logic [OFFSET_BITS-1:0] offset,
  output logic [WIDTH-1:0]       window      // bit WIDTH-1 is the stream bit at the offset
);

  // RING OF BOTH WORDS
  logic [3*WORD_BITS-1:0] ring;
  assign ring = {even_word, odd_word, even_word};

  // SHIFT STAGES, LARGEST FIRST
  // Each stage keeps only the bits that the smaller shifts after it can still reach.
  for (genvar level = OFFSET_BITS - 1; level >= 0; level--) begin : stage
    localparam int STEP = 2 ** level;
    localparam int KEPT = WIDTH + STEP - 1;
    logic [KEPT-1:0] bits;
    if (level == OFFSET_BITS - 1) begin : from_ring
      assign bits = offset[level] ? ring[3*WORD_BITS-1-STEP -: KEPT] : ring[3*WORD_BITS-1 -: KEPT];
    end else begin : from_stage
      assign bits = offset[level] ? stage[level+1].bits[KEPT-1:0] : stage[level+1].bits[KEPT+STEP-1 -: KEPT];
    end
  end

  assign window = stage[0].bits;

endmodule
