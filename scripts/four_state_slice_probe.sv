// Reports any unknown control output of a slice while the four-state check runs.
module four_state_slice_probe
  import tsf_pkg::*;
(
  input logic                 rst_n,
  input logic                 ring_rst_n,
  input logic [LANES-1:0]     disp_credit,
  input logic                 row_valid,
  input logic                 row_end,
  input logic [LANE_BITS-1:0] row_lane,
  input logic                 ring_out_valid,
  input logic                 ring_out_write,
  input logic                 ring_out_ack,
  input logic                 core_clk_req,
  input logic [4:0]           scan_out
);

  bit core_reset_seen = 1'b0;
  bit ring_reset_seen = 1'b0;
  bit core_released = 1'b0;
  bit ring_released = 1'b0;

  // A slice is judged from the end of its own resets, which reach it later than the top's
  always @(negedge four_state_tb.clk) begin
    core_reset_seen |= (rst_n === 1'b0);
    ring_reset_seen |= (ring_rst_n === 1'b0);
    core_released |= core_reset_seen && (rst_n === 1'b1);
    ring_released |= ring_reset_seen && (ring_rst_n === 1'b1);
    if (four_state_tb.checking && core_released && ring_released) begin
      four_state_tb.judge($sformatf("%m.disp_credit"), $isunknown(disp_credit));
      four_state_tb.judge($sformatf("%m.row_valid"), $isunknown(row_valid));
      four_state_tb.judge($sformatf("%m.row_end"), $isunknown(row_end));
      four_state_tb.judge($sformatf("%m.row_lane"), $isunknown(row_lane));
      four_state_tb.judge($sformatf("%m.ring_out_valid"), $isunknown(ring_out_valid));
      four_state_tb.judge($sformatf("%m.ring_out_write"), $isunknown(ring_out_write));
      four_state_tb.judge($sformatf("%m.ring_out_ack"), $isunknown(ring_out_ack));
      four_state_tb.judge($sformatf("%m.core_clk_req"), $isunknown(core_clk_req));
    end
  end

endmodule
