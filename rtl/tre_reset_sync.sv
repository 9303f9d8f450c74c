// Reset synchronizer that asserts asynchronously and releases on the clock.
module tre_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_qn;
  logic stage2_qn;
  logic stage1_q;
  logic synced_n;

  // Non-scan cells with an asynchronous clear, because no scan flop of the
  // kit has one. They stay out of the chains.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  assign stage1_q = ~stage1_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_q),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  assign synced_n = ~stage2_qn;

  // Scan test drives the reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
