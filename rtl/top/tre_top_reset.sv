// Reset synchronizers of both clock domains and the partition reset fan-out.
module tre_top_reset (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       core_rst_n,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  output logic       core_rst_sync_n,
  output logic       ring_rst_sync_n,
  output logic [4:0] partition_rst_n  // aligner, then lanes 0 to 3
);

  logic [4:0] fanout_q;

  // SYNCHRONIZERS
  tre_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  tre_reset_sync u_ring_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // PARTITION FAN-OUT
  // One flop per partition, so that each can be placed next to the
  // partition it drives.
  always_ff @(posedge core_clk) begin
    fanout_q <= {5{core_rst_sync_n}};
  end

  // Scan test takes the partition resets from the pin, like the synchronizer
  assign partition_rst_n = test_mode ? {5{core_rst_sync_n}} : fanout_q;

endmodule
