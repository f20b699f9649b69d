// Bits of a stream at a bit offset into two alternating 256-bit words.
module tsf_bit_window #(
  parameter int WIDTH = 77
) (
  input  logic [255:0]     even_word,
  input  logic [255:0]     odd_word,
  input  logic [8:0]       offset,
  output logic [WIDTH-1:0] window      // bit WIDTH-1 is the stream bit at the offset
);

  // RING OF BOTH WORDS
  logic [1023:0] ring;
  assign ring = {even_word, odd_word, even_word, odd_word};

  // SHIFT STAGES, LARGEST FIRST
  // Each stage keeps only the bits that the smaller shifts after it can still reach.
  logic [WIDTH+254:0] shift_256;
  logic [WIDTH+126:0] shift_128;
  logic [WIDTH+62:0]  shift_64;
  logic [WIDTH+30:0]  shift_32;
  logic [WIDTH+14:0]  shift_16;
  logic [WIDTH+6:0]   shift_8;
  logic [WIDTH+2:0]   shift_4;
  logic [WIDTH:0]     shift_2;

  assign shift_256 = offset[8] ? ring[767 -: WIDTH+255] : ring[1023 -: WIDTH+255];
  assign shift_128 = offset[7] ? shift_256[WIDTH+126 -: WIDTH+127] : shift_256[WIDTH+254 -: WIDTH+127];
  assign shift_64 = offset[6] ? shift_128[WIDTH+62 -: WIDTH+63] : shift_128[WIDTH+126 -: WIDTH+63];
  assign shift_32 = offset[5] ? shift_64[WIDTH+30 -: WIDTH+31] : shift_64[WIDTH+62 -: WIDTH+31];
  assign shift_16 = offset[4] ? shift_32[WIDTH+14 -: WIDTH+15] : shift_32[WIDTH+30 -: WIDTH+15];
  assign shift_8 = offset[3] ? shift_16[WIDTH+6 -: WIDTH+7] : shift_16[WIDTH+14 -: WIDTH+7];
  assign shift_4 = offset[2] ? shift_8[WIDTH+2 -: WIDTH+3] : shift_8[WIDTH+6 -: WIDTH+3];
  assign shift_2 = offset[1] ? shift_4[WIDTH:0] : shift_4[WIDTH+2 -: WIDTH+1];
  assign window = offset[0] ? shift_2[WIDTH-1:0] : shift_2[WIDTH -: WIDTH];

endmodule
