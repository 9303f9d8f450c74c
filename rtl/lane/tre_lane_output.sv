// Lane output register, loaded with the beat that the top grants.
module tre_lane_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         offered,        // some offer is not yet granted
  input  logic         drain_grant,
  input  logic         spill_grant,
  input  logic [297:0] drain_head,
  input  logic [297:0] spill_head,

  output logic         out_valid,
  output logic         out_spill,
  output logic [255:0] out_data,
  output logic [2:0]   out_ctx,
  output logic [31:0]  out_seq,
  output logic [5:0]   out_count,
  output logic         out_eor
);

  logic         beat_clk;
  logic [297:0] beat;

  // The grants arrive late in the cycle, so they only steer the data. The
  // register loads while any offer is open and holds garbage without
  // out_valid.
  tre_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (offered),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= spill_grant ? spill_head : drain_head;
  end

  // out_spill has the same input as the spill queue's grant flops. It is
  // kept, or synthesis would merge it into one of them, which would then
  // drive the port as well.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_spill <= 1'b0;
    end else begin
      out_valid <= drain_grant || spill_grant;
      out_spill <= spill_grant;
    end
  end

  assign out_data  = beat[255:0];
  assign out_ctx   = beat[258:256];
  assign out_seq   = beat[290:259];
  assign out_count = beat[296:291];
  assign out_eor   = beat[297];

endmodule
