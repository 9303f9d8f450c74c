// Receive buffer for aligned beats and the broadcast bus to the four lanes.
module tre_top_steer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         aligned_valid,
  input  logic [255:0] aligned_data,
  input  logic [31:0]  aligned_mask,
  input  logic [4:0]   aligned_ctx,
  input  logic [3:0]   aligned_epoch,
  input  logic [26:0]  aligned_beat,
  input  logic         aligned_eor,
  output logic         aligned_credit,
  output logic [3:0]   lane_valid,
  output logic [255:0] lane_data,
  output logic [31:0]  lane_mask,
  output logic [2:0]   lane_ctx,
  output logic [3:0]   lane_epoch,
  output logic [26:0]  lane_beat,
  output logic         lane_eor,
  input  logic [3:0]   lane_credit
);

  localparam int WIDTH = 325;
  localparam int DEPTH = 6;
  localparam int COPIES = 5;              // read select copies
  localparam int SLICE = WIDTH / COPIES;  // head bits a copy selects

  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] head;
  logic [322:0]     bus_q;
  logic [DEPTH-1:0] entry_enable;
  logic [2:0]       write_pointer;
  logic [DEPTH-1:0] read_select [COPIES];
  logic [2:0]       write_next;
  logic [2:0]       fill;
  logic [1:0]       head_lane;
  logic [3:0]       head_select;
  logic [3:0]       lane_open;
  logic             send;
  logic             bus_clk;
  logic [2:0]       lane_credits [4];
  logic [3:0]       credit_return_q;

  // RECEIVE BUFFER
  assign write_data = {aligned_eor, aligned_beat, aligned_epoch, aligned_ctx, aligned_mask, aligned_data};
  assign entry_enable = aligned_valid ? DEPTH'(1) << write_pointer : '0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    tre_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[i] = stored;
  end

  assign write_next = (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;

  // READ SELECT
  // The head is read with a one-hot select held in five copies, each for
  // 65 bits. A binary read pointer fanned out to all 325 bits of the mux
  // through four levels of buffers, 450 ps of an 800 ps path into the
  // broadcast register (route-top-2 sign-off, setup -102 ps at SS).
  for (genvar c = 0; c < COPIES; c++) begin : g_select
    (* keep *) logic [DEPTH-1:0] select_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_q <= DEPTH'(1);
      end else if (send) begin
        select_q <= {select_q[DEPTH-2:0], select_q[DEPTH-1]};
      end
    end

    assign read_select[c] = select_q;
  end

  always_comb begin
    head = '0;
    for (int c = 0; c < COPIES; c++) begin
      for (int b = c * SLICE; b < (c + 1) * SLICE; b++) begin
        for (int i = 0; i < DEPTH; i++) begin
          head[b] = head[b] | (read_select[c][i] & entry[i][b]);
        end
      end
    end
  end
  assign head_lane = head[289:288];
  assign head_select = 4'b0001 << head_lane;

  // LANE CREDITS
  // A credit returned in the previous cycle can be spent at once.
  for (genvar i = 0; i < 4; i++) begin : g_credit
    assign lane_open[i] = (lane_credits[i] != 3'd0) | credit_return_q[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_credits[i] <= 3'd4;
      end else begin
        lane_credits[i] <= lane_credits[i] + {2'b00, credit_return_q[i]} - {2'b00, send & head_select[i]};
      end
    end
  end

  // In-order send, a lane without credit holds the stream
  assign send = (fill != 3'd0) & ((lane_open & head_select) != 4'b0000);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      fill <= 3'd0;
      credit_return_q <= 4'b0000;
      aligned_credit <= 1'b0;
      lane_valid <= 4'b0000;
    end else begin
      write_pointer <= aligned_valid ? write_next : write_pointer;
      fill <= fill + {2'b00, aligned_valid} - {2'b00, send};
      credit_return_q <= lane_credit;
      aligned_credit <= send;
      lane_valid <= send ? head_select : 4'b0000;
    end
  end

  // BROADCAST REGISTER
  tre_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_q <= {head[324:290], head[287:0]};
  end

  assign lane_data = bus_q[255:0];
  assign lane_mask = bus_q[287:256];
  assign lane_ctx = bus_q[290:288];
  assign lane_epoch = bus_q[294:291];
  assign lane_beat = bus_q[321:295];
  assign lane_eor = bus_q[322];

endmodule
