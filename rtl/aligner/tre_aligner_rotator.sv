// Five-level byte rotator that moves byte k of a beat to lane k plus amount.
module tre_aligner_rotator (
  input  logic [255:0] data,
  input  logic [4:0]   amount,
  output logic [255:0] rotated
);

  logic [5:0][255:0] level;

  assign level[0] = data;

  for (genvar stage = 0; stage < 5; stage++) begin : g_level
    localparam int SHIFT = 8 << stage;

    assign level[stage + 1] = amount[stage] ? {level[stage][255-SHIFT:0], level[stage][255:256-SHIFT]} : level[stage];
  end

  assign rotated = level[5];

endmodule
