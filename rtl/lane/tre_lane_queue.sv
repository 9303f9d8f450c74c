// Output queue of offered beats of one kind, popped by the grant.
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
  output logic [WIDTH-1:0] head_entry
);

  localparam int DEPTH = 4;
  localparam int PW    = 2;

  logic [PW-1:0]    read_ptr;
  logic [PW-1:0]    write_ptr;
  logic [PW:0]      outstanding;   // offers not yet granted
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    tre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_ptr == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_entry;
    end

    assign entry[i] = stored;
  end

  assign head_entry = entry[read_ptr];

  // POINTERS AND OFFER LIMIT
  // Four entries cover the round trip from offer to grant with one cycle
  // to spare, below the limit of eight ungranted offers.
  assign room    = (outstanding != DEPTH[PW:0]);
  assign waiting = (outstanding != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr    <= '0;
      write_ptr   <= '0;
      outstanding <= '0;
    end else begin
      if (grant) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      outstanding <= grant ? outstanding + {{PW{1'b0}}, offer} - 1'b1 : outstanding + {{PW{1'b0}}, offer};
    end
  end

endmodule
