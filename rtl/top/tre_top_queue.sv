// Output queue and port register that an arbiter grants against.
module tre_top_queue #(
  parameter int WIDTH = 300
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             take,        // grant flop of a beat for this queue
  output logic             space,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             port_valid,
  output logic [WIDTH-1:0] port_data,
  input  logic             port_ready,
  output logic             fire         // transfer at the port, one cycle late
);

  logic [WIDTH-1:0] entry [5];
  logic [4:0]       entry_enable;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [2:0]       fill;
  logic [2:0]       slots;
  logic             valid_q;
  logic             load;
  logic             transfer;
  logic             port_clk;

  // ENTRIES
  assign entry_enable = write ? 5'b00001 << write_pointer : 5'b00000;

  for (genvar i = 0; i < 5; i++) begin : g_entry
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

  // PORT REGISTER
  // Only the load enable and the pointers depend on port_ready, which
  // arrives late in the cycle.
  assign port_valid = valid_q & rst_n;
  assign transfer = port_valid & port_ready;
  assign load = (fill != 3'd0) & (~valid_q | port_ready);

  tre_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= entry[read_pointer];
  end

  // SLOT COUNT
  // Six slots (five entries and the port register) match the six cycles from
  // a grant to the return of its slot, counting the bus register in the
  // merge, which keeps the port at full rate.
  // The grant is counted from its flop, so the space test subtracts it here.
  assign space = (slots > {2'b00, take}) | fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill <= 3'd0;
      valid_q <= 1'b0;
      fire <= 1'b0;
      slots <= 3'd6;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == 3'd4) ? 3'd0 : write_pointer + 3'd1;
      end
      if (load) begin
        read_pointer <= (read_pointer == 3'd4) ? 3'd0 : read_pointer + 3'd1;
      end
      fill <= fill + {2'b00, write} - {2'b00, load};
      valid_q <= load | (valid_q & ~transfer);
      fire <= transfer;
      slots <= slots + {2'b00, fire} - {2'b00, take};
    end
  end

endmodule
