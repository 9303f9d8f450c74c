// Parallel-prefix adder, for wide sums that must not ripple.
module tre_lane_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Six levels cover up to 64 bits
  localparam int LEVELS = 6;

  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS:0][WIDTH-1:0] propagate_bits;
  logic [WIDTH-1:0]           carry;

  assign generate_bits[0]  = a & b;
  assign propagate_bits[0] = a ^ b;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_combine
        assign generate_bits[level][i]  = generate_bits[level-1][i] |
                                          (propagate_bits[level-1][i] & generate_bits[level-1][i-SPAN]);
        assign propagate_bits[level][i] = propagate_bits[level-1][i] & propagate_bits[level-1][i-SPAN];
      end else begin : g_pass
        assign generate_bits[level][i]  = generate_bits[level-1][i];
        assign propagate_bits[level][i] = propagate_bits[level-1][i];
      end
    end
  end

  assign carry[0] = carry_in;

  for (genvar i = 1; i < WIDTH; i++) begin : g_carry
    assign carry[i] = generate_bits[LEVELS][i-1] | (propagate_bits[LEVELS][i-1] & carry_in);
  end

  assign sum = propagate_bits[0] ^ carry;

endmodule
