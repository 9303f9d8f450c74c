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
  input  logic [3:0]  write_half,    // write_slot[1:0], one-hot
  input  logic [31:0] write_mask
);

  logic [1:0][63:0] rdata;
  logic [1:0]  read_select;

  // Each half of each register file has its own mask select, which keeps
  // the mask nets short along the macro pins.

  for (genvar p = 0; p < 2; p++) begin : g_parity
    tre_rf_128x64 u_rf (
      .clk   (clk),
      .read  (read && (read_slot[0] == 1'(p))),
      .raddr ({read_ctx, read_slot[5:2]}),
      .rdata (rdata[p]),
      .write (write && (write_slot[0] == 1'(p))),
      .waddr ({write_ctx, write_slot[5:2]}),
      .wdata ({write_mask, write_mask}),
      .wmask ({{32{write_half[2+p]}}, {32{write_half[p]}}})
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
