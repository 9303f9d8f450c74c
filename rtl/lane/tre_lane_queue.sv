// Output queue of offered beats of one kind, shifted after each grant.
module tre_lane_queue #(
  parameter int WIDTH = 298
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             offer,
  output logic             room,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,

  input  logic             grant,
  output logic             waiting,        // an offer is not yet granted
  output logic [WIDTH-1:0] head_entry      // oldest beat not yet granted
);

  localparam int DEPTH = 4;

  logic [2:0]                  outstanding;  // offers not yet granted
  logic [2:0]                  stored;       // entries, the granted one until it shifts out
  logic                        granted;      // a grant in the last cycle
  logic [2:0]                  push_index;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // STORAGE
  // The grant arrives late, so it only steers the output register. The
  // granted entry leaves in the next cycle, and until then the head is the
  // entry behind it. Four entries hold every offer that is not granted.
  assign push_index = stored - {2'b0, granted};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic             load;
    logic [WIDTH-1:0] stored_entry;
    logic [WIDTH-1:0] behind;

    assign load = push && (push_index == 3'(i));

    if (i == DEPTH - 1) begin : g_last
      assign behind = push_entry;
    end else begin : g_shift
      assign behind = entry[i+1];
    end

    tre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load || granted),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_entry <= load ? push_entry : behind;
    end

    assign entry[i] = stored_entry;
  end

  assign head_entry = granted ? entry[1] : entry[0];

  // COUNTS AND OFFER LIMIT
  // Four entries cover the round trip from offer to grant with one cycle
  // to spare, below the limit of eight ungranted offers.
  assign room    = (outstanding != 3'(DEPTH));
  assign waiting = (outstanding != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      stored      <= '0;
      granted     <= 1'b0;
    end else begin
      outstanding <= grant ? outstanding + {2'b0, offer} - 3'd1 : outstanding + {2'b0, offer};
      stored      <= stored + {2'b0, push} - {2'b0, granted};
      granted     <= grant;
    end
  end

endmodule
