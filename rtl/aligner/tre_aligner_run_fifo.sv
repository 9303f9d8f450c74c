// Thirty-two entry FIFO of run descriptors that carries the sideband of the beat buffer.
module tre_aligner_run_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [4:0]  push_ctx,
  input  logic [3:0]  push_epoch,
  input  logic [31:0] push_start,
  input  logic        close,
  input  logic [12:0] close_end,
  input  logic        close_eor,

  input  logic        pop,
  output logic [5:0]  count,
  output logic [4:0]  head_ctx,
  output logic [3:0]  head_epoch,
  output logic [31:0] head_start,
  output logic        head_closed,
  output logic [12:0] head_end,
  output logic        head_eor
);

  // POINTERS
  logic [5:0] write_ptr;
  logic [5:0] read_ptr;
  logic [4:0] next_slot;   // read_ptr plus one, kept in flops
  logic [4:0] close_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 6'd0;
      read_ptr  <= 6'd0;
      next_slot <= 5'd1;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (pop) begin
        read_ptr  <= read_ptr + 6'd1;
        next_slot <= next_slot + 5'd1;
      end
    end
  end

  assign count = write_ptr - read_ptr;

  // A close without a push ends the newest run, which is one slot back
  assign close_slot = push ? write_ptr[4:0] : write_ptr[4:0] - 5'd1;

  // ENTRIES
  wire  [31:0][40:0] start_field;   // ctx, epoch, start sequence
  wire  [31:0][13:0] end_field;     // eor, sequence of the last byte bits 12:0
  logic [31:0]       closed;
  logic [13:0]       close_value;

  assign close_value = {close_eor, close_end};

  for (genvar slot = 0; slot < 32; slot++) begin : g_entry
    logic        start_enable;
    logic        end_enable;
    logic        start_clk;
    logic        end_clk;
    logic [40:0] start_value;
    logic [13:0] end_value;

    assign start_enable = push && write_ptr[4:0] == slot;
    assign end_enable = close && close_slot == slot;

    tre_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (start_enable),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    tre_clock_gate u_end_gate (
      .clk         (clk),
      .enable      (end_enable),
      .test_enable (scan_en),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge start_clk) begin
      start_value <= {push_ctx, push_epoch, push_start};
    end

    always_ff @(posedge end_clk) begin
      end_value <= close_value;
    end

    assign start_field[slot] = start_value;
    assign end_field[slot] = end_value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        closed[slot] <= 1'b0;
      end else if (start_enable || end_enable) begin
        closed[slot] <= end_enable;
      end
    end
  end

  // HEAD REGISTERS
  // Two registers take turns as the head. The spare one is reloaded with the
  // following entry at every edge, and the head one takes the writes to its
  // own slot, so neither load waits for the pop decision.
  logic        current;
  logic [4:0]  head_slot;
  logic [40:0] next_start;
  logic        next_closed;
  logic [13:0] next_end;
  logic [40:0] hold_start [2];
  logic [13:0] hold_end [2];
  logic [1:0]  hold_closed;

  assign head_slot = read_ptr[4:0];
  assign next_start = (push && write_ptr[4:0] == next_slot) ? {push_ctx, push_epoch, push_start} : start_field[next_slot];
  assign next_end = (close && close_slot == next_slot) ? close_value : end_field[next_slot];
  assign next_closed = (close && close_slot == next_slot) || (!(push && write_ptr[4:0] == next_slot) && closed[next_slot]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= 1'b0;
    end else if (pop) begin
      current <= !current;
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_hold
    always_ff @(posedge clk) begin
      if (current != side) begin
        hold_start[side] <= next_start;
        hold_end[side]   <= next_end;
      end else begin
        if (push && write_ptr[4:0] == head_slot) begin
          hold_start[side] <= {push_ctx, push_epoch, push_start};
        end
        if (close && close_slot == head_slot) begin
          hold_end[side] <= close_value;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_closed[side] <= 1'b0;
      end else if (current != side) begin
        hold_closed[side] <= next_closed;
      end else if (close && close_slot == head_slot) begin
        hold_closed[side] <= 1'b1;
      end else if (push && write_ptr[4:0] == head_slot) begin
        hold_closed[side] <= 1'b0;
      end
    end
  end

  assign {head_ctx, head_epoch, head_start} = hold_start[current];
  assign {head_eor, head_end} = hold_end[current];
  assign head_closed = hold_closed[current];

endmodule
