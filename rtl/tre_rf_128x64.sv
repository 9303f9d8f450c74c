// Two-port 128 x 64 register file with a bit write mask.
module tre_rf_128x64 (
  input  logic        clk,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
