// Time window and FP64 value predicate of the block's query entry.
module tsf_filter
  import tsf_pkg::*;
(
  input  logic         clk,
  input  logic         load,
  input  logic [255:0] load_entry,
  input  logic [1:0]   load_predicate,
  input  logic [63:0]  timestamp,
  input  logic [63:0]  value,
  output logic         pass
);

  logic [63:0] value_low;
  logic [63:0] value_high;
  logic [63:0] time_low;
  logic [63:0] time_high;
  logic [1:0]  predicate;

  // QUERY ENTRY
  always_ff @(posedge clk) begin
    if (load) begin
      value_low <= load_entry[63:0];
      value_high <= load_entry[127:64];
      time_low <= load_entry[191:128];
      time_high <= load_entry[255:192];
      predicate <= load_predicate;
    end
  end

  // IEEE 754 LESS THAN, NAN EXCLUDED
  // Both zeros compare equal whatever their signs.
  function automatic logic less_than(input logic [63:0] a, input logic [63:0] b);
    logic both_zero;
    logic magnitude_less;
    logic magnitude_greater;
    both_zero = a[62:0] == 63'd0 && b[62:0] == 63'd0;
    magnitude_less = a[62:0] < b[62:0];
    magnitude_greater = a[62:0] > b[62:0];
    case ({a[63], b[63]})
      2'b00: less_than = magnitude_less;
      2'b01: less_than = 1'b0;
      2'b10: less_than = !both_zero;
      default: less_than = magnitude_greater;
    endcase
  endfunction

  function automatic logic is_nan(input logic [63:0] a);
    is_nan = a[62:52] == 11'h7FF && a[51:0] != 52'd0;
  endfunction

  // VALUE PREDICATE
  logic any_nan_low;
  logic any_nan_high;
  logic below_low;
  logic above_low;
  logic below_high;
  logic above_high;
  logic value_pass;

  assign any_nan_low = is_nan(value) || is_nan(value_low);
  assign any_nan_high = is_nan(value) || is_nan(value_high);
  assign below_low = less_than(value, value_low);
  assign above_low = less_than(value_low, value);
  assign below_high = less_than(value, value_high);
  assign above_high = less_than(value_high, value);

  always_comb begin
    case (predicate)
      PRED_RANGE: value_pass = !any_nan_low && !any_nan_high && !below_low && !above_high;
      PRED_ABOVE: value_pass = !any_nan_low && above_low;
      PRED_BELOW: value_pass = !any_nan_high && below_high;
      default: value_pass = 1'b1;
    endcase
  end

  // TIME WINDOW
  assign pass = value_pass && timestamp >= time_low && timestamp <= time_high;

endmodule
