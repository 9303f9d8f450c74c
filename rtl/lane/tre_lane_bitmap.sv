// Byte bitmap of the lane, one register file per beat parity.
module tre_lane_bitmap (
  input  logic        clk,

  input  logic        read,
  input  logic [2:0]  read_ctx,
  input  logic [5:0]  read_slot,
  output logic [31:0] read_mask,     // cycle after the read

  input  logic        write,
  input  logic [2:0]  write_ctx,
  input  logic [5:0]  write_slot,
  input  logic [31:0] write_mask
);

  logic [1:0][63:0] rdata;
  logic [1:0]  read_select;
  logic [63:0] wmask;

  assign wmask = write_slot[1] ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};

  for (genvar p = 0; p < 2; p++) begin : g_parity
    tre_rf_128x64 u_rf (
      .clk   (clk),
      .read  (read && (read_slot[0] == 1'(p))),
      .raddr ({read_ctx, read_slot[5:2]}),
      .rdata (rdata[p]),
      .write (write && (write_slot[0] == 1'(p))),
      .waddr ({write_ctx, write_slot[5:2]}),
      .wdata ({write_mask, write_mask}),
      .wmask (wmask)
    );
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_select <= read_slot[1:0];
    end
  end

  always_comb begin
    case (read_select)
      2'd0:    read_mask = rdata[0][31:0];
      2'd1:    read_mask = rdata[1][31:0];
      2'd2:    read_mask = rdata[0][63:32];
      default: read_mask = rdata[1][63:32];
    endcase
  end

endmodule
