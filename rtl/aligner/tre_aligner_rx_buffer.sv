// Ingress landing register and four-entry receive buffer with credit return.
module tre_aligner_rx_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [4:0]   in_ctx,
  input  logic [31:0]  in_seq,
  input  logic [5:0]   in_count,
  input  logic         in_eor,
  output logic         in_credit,

  input  logic [127:0] epochs,

  output logic         head_valid,
  output logic [255:0] head_rotated,
  output logic [4:0]   head_ctx,
  output logic [31:0]  head_seq,
  output logic         head_eor,
  output logic [3:0]   head_epoch,
  output logic         head_count_bad,
  output logic         head_short,
  output logic         head_crossing,
  output logic [12:0]  head_end,
  output logic         head_mismatch,
  input  logic         head_pop
);

  localparam int BEAT_BITS = 315;

  // LANDING REGISTER
  logic         land_valid;
  logic [255:0] land_data;
  logic [4:0]   land_ctx;
  logic [31:0]  land_seq;
  logic [5:0]   land_count;
  logic         land_eor;
  logic [3:0]   land_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= in_valid;
    end
  end

  // Loaded every cycle so that the ports see only flop inputs
  always_ff @(posedge clk) begin
    land_data  <= in_data;
    land_ctx   <= in_ctx;
    land_seq   <= in_seq;
    land_count <= in_count;
    land_eor   <= in_eor;
  end

  // The epoch is stamped here, one cycle after the pins, so a beat that
  // reaches the pins no later than an epoch raise request keeps the old one.
  assign land_epoch = epochs[4*land_ctx +: 4];

  // BEAT CHECKS
  // Checks are made here, in arrival order, so that the packer decides from
  // single-bit flags. The predecessor is the last beat with a legal count.
  logic        land_count_bad;
  logic        land_short;
  logic        land_crossing;
  logic [12:0] land_end;
  logic        land_mismatch;
  logic [31:0] predecessor_next;
  logic [4:0]  predecessor_ctx;

  assign land_count_bad = land_count == 6'd0 || land_count > 6'd32;
  assign land_short = land_count != 6'd32;
  assign land_crossing = {1'b0, land_seq[4:0]} + land_count > 6'd32;
  assign land_end = land_seq[12:0] + {7'd0, land_count} - 13'd1;
  assign land_mismatch = land_seq != predecessor_next || land_ctx != predecessor_ctx;

  // ROTATION
  // Each beat is rotated by its own start lane before it is buffered, which
  // keeps the rotator select off the buffer read path.
  logic [255:0] land_rotated;

  tre_aligner_rotator u_rotator (
    .data    (land_data),
    .amount  (land_seq[4:0]),
    .rotated (land_rotated)
  );

  always_ff @(posedge clk) begin
    if (land_valid && !land_count_bad) begin
      predecessor_next <= {land_seq[31:5] + 27'd1, land_seq[4:0]};
      predecessor_ctx  <= land_ctx;
    end
  end

  // RECEIVE BUFFER
  logic [2:0]                write_ptr;
  logic [2:0]                read_ptr;
  logic                      empty;
  logic                      push;
  logic [BEAT_BITS-1:0]      land_beat;
  wire  [3:0][BEAT_BITS-1:0] entry;
  logic [BEAT_BITS-1:0]      head_beat;

  assign empty = write_ptr == read_ptr;
  assign push = land_valid && !(empty && head_pop);
  assign land_beat = {land_mismatch, land_end, land_crossing, land_short, land_count_bad, land_epoch, land_eor, land_seq, land_ctx, land_rotated};

  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    logic                 entry_enable;
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] entry_value;

    assign entry_enable = push && write_ptr[1:0] == slot;

    tre_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= land_beat;
    end

    assign entry[slot] = entry_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr  <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (head_pop && !empty) begin
        read_ptr <= read_ptr + 3'd1;
      end
    end
  end

  // HEAD SELECT
  assign head_valid = !empty || land_valid;
  assign head_beat = empty ? land_beat : entry[read_ptr[1:0]];
  assign {head_mismatch, head_end, head_crossing, head_short, head_count_bad, head_epoch, head_eor, head_seq, head_ctx, head_rotated} = head_beat;

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= head_pop && head_valid;
    end
  end

endmodule
