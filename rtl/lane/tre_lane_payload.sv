// Payload store, two banks by beat parity of two macros each.
module tre_lane_payload (
  input  logic         clk,

  // read or write from L3
  input  logic         fill_access,
  input  logic         fill_write,
  input  logic         fill_bank,
  input  logic [7:0]   fill_addr,

  // read-modify-write completion from L4
  input  logic         merge_write,
  input  logic         merge_bank,
  input  logic [7:0]   merge_addr,

  // drain read
  input  logic         drain_read,
  input  logic         drain_bank,
  input  logic [7:0]   drain_addr,

  input  logic [255:0] wdata,
  output logic [1:0][255:0] rdata
);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       enable;
    logic       write;
    logic [7:0] addr;

    // The pipeline never gives one bank two accesses in a cycle
    always_comb begin
      enable = 1'b0;
      write  = 1'b0;
      addr   = fill_addr;
      if (merge_write && (merge_bank == b)) begin
        enable = 1'b1;
        write  = 1'b1;
        addr   = merge_addr;
      end else if (drain_read && (drain_bank == b)) begin
        enable = 1'b1;
        addr   = drain_addr;
      end else if (fill_access && (fill_bank == b)) begin
        enable = 1'b1;
        write  = fill_write;
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      tre_sram_256x128 u_sram (
        .clk    (clk),
        .enable (enable),
        .write  (write),
        .addr   (addr),
        .wdata  (wdata[128*h +: 128]),
        .rdata  (rdata[b][128*h +: 128])
      );
    end
  end

endmodule
