// Event counter of 32 bits, built from bytes so that no carry ripples far.
module tre_lane_counter #(
  parameter int STEP = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [STEP-1:0] step,
  output logic [31:0]     count
);

  // Each upper byte keeps a flag that it holds 0xFF. A carry out of the low
  // byte passes every full byte through a single AND instead of a chain,
  // which synthesis would otherwise rebuild as a ripple.
  logic [3:0][7:0] count_byte;
  logic [3:1]      byte_full;
  logic [3:1]      carry;
  logic [8:0]      low_sum;

  assign low_sum  = {1'b0, count_byte[0]} + 9'(step);
  assign carry[1] = low_sum[8];
  assign carry[2] = low_sum[8] && byte_full[1];
  assign carry[3] = low_sum[8] && byte_full[1] && byte_full[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_byte <= '0;
      byte_full  <= '0;
    end else begin
      count_byte[0] <= low_sum[7:0];
      for (int i = 1; i < 4; i++) begin
        if (carry[i]) begin
          count_byte[i] <= count_byte[i] + 8'd1;
          byte_full[i]  <= (count_byte[i] == 8'hFE);
        end
      end
    end
  end

  assign count = count_byte;

endmodule
