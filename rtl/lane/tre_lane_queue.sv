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

  localparam int DEPTH       = 4;
  localparam int SLICES      = 4;
  localparam int SLICE_WIDTH = (WIDTH + SLICES - 1) / SLICES;

  logic [2:0]                  outstanding;  // offers not yet granted
  logic [2:0]                  stored;       // entries, the granted one until it shifts out
  logic                        granted;      // a grant in the last cycle
  logic [SLICES-1:0]           granted_data; // copies of granted, one per slice of the entries
  logic [2:0]                  push_index;
  logic [SLICES-1:0][2:0]      push_index_data;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // STORAGE
  // The grant arrives late, so it only steers the output register. The
  // granted entry leaves in the next cycle, and until then the head is the
  // entry behind it. Four entries hold every offer that is not granted.
  assign push_index = stored - {2'b0, granted};

  for (genvar k = 0; k < SLICES; k++) begin : g_slice_index
    assign push_index_data[k] = stored - {2'b0, granted_data[k]};
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic              entry_clk;
    logic              load;
    logic [SLICES-1:0] load_data;
    logic [WIDTH-1:0]  stored_entry;
    logic [WIDTH-1:0]  behind;

    assign load = push && (push_index == 3'(i));

    for (genvar k = 0; k < SLICES; k++) begin : g_slice_load
      assign load_data[k] = push && (push_index_data[k] == 3'(i));
    end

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
      for (int j = 0; j < WIDTH; j++) begin
        stored_entry[j] <= load_data[j / SLICE_WIDTH] ? push_entry[j] : behind[j];
      end
    end

    assign entry[i] = stored_entry;
  end

  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      head_entry[j] = granted_data[j / SLICE_WIDTH] ? entry[1][j] : entry[0][j];
    end
  end

  // COUNTS AND OFFER LIMIT
  // Four entries cover the round trip from offer to grant with one cycle
  // to spare, below the limit of eight ungranted offers.
  assign room    = (outstanding != 3'(DEPTH));
  assign waiting = (outstanding != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      stored      <= '0;
    end else begin
      outstanding <= grant ? outstanding + {2'b0, offer} - 3'd1 : outstanding + {2'b0, offer};
      stored      <= stored + {2'b0, push} - {2'b0, granted};
    end
  end

  // GRANT FLOPS
  // The grant flop is repeated, all copies with the same input. The one
  // named granted steers the counts and the clock gates, and each copy in
  // granted_data steers one slice of the head select and of the entry
  // loads. The copies are kept, or synthesis would merge them back into
  // one flop.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
    end else begin
      granted <= grant;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_granted_data
    logic granted_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        granted_copy <= 1'b0;
      end else begin
        granted_copy <= grant;
      end
    end

    assign granted_data[k] = granted_copy;
  end

endmodule
