// Lane credit receive buffer, written straight from the input port.
module tre_lane_in_buffer #(
  parameter int WIDTH = 323
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_beat,
  output logic             in_credit,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_beat,
  output logic [7:0]       head_select,    // context of the head entry, one-hot
  input  logic             head_take
);

  localparam int DEPTH = 4;

  logic [1:0]                  read_ptr;
  logic [1:0]                  write_ptr;
  logic [2:0]                  fill;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // ENTRIES
  // Every entry is an input register, so an empty buffer needs no bypass.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    tre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid && (write_ptr == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_beat;
    end

    assign entry[i] = stored;
  end

  // HEAD KEY
  // The fields that the window test reads come from a register that always
  // holds the head entry's copy, so the test starts at a flop.
  localparam int KEY_LOW  = 256;
  localparam int KEY_HIGH = 321;
  localparam int CTX_LOW  = 288;

  logic [KEY_HIGH:KEY_LOW]     head_key;
  logic [WIDTH-1:0]            head_entry;
  logic [WIDTH-1:0]            second_entry;

  assign head_entry   = entry[read_ptr];
  assign second_entry = entry[read_ptr + 2'd1];

  always_ff @(posedge clk) begin
    if (fill == 3'd0 || (head_take && fill == 3'd1)) begin
      head_key    <= in_beat[KEY_HIGH:KEY_LOW];
      head_select <= 8'd1 << in_beat[CTX_LOW +: 3];
    end else if (head_take) begin
      head_key    <= second_entry[KEY_HIGH:KEY_LOW];
      head_select <= 8'd1 << second_entry[CTX_LOW +: 3];
    end
  end

  assign head_valid = (fill != 3'd0);
  assign head_beat  = {head_entry[WIDTH-1:KEY_HIGH+1], head_key, head_entry[KEY_LOW-1:0]};

  // POINTERS AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      fill      <= '0;
      in_credit <= 1'b0;
    end else begin
      if (head_take) begin
        read_ptr <= read_ptr + 2'd1;
      end
      if (in_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      fill      <= fill + {2'b0, in_valid} - {2'b0, head_take};
      in_credit <= head_take;
    end
  end

endmodule
