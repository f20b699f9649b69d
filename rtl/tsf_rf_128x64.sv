// Two-port 128x64 register file on one clock.
module tsf_rf_128x64 (
  input  logic        clk,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read),
    .rclk      (clk),
    .waddr_in  (write_address),
    .wen_in    (write),
    .wclk      (clk),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
