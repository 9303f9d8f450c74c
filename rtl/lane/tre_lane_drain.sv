// Drain scheduler of the lane, one drained run at a time, round-robin.
module tre_lane_drain (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // context state
  input  logic [7:0][31:0]     head,
  input  logic [7:0]           open,
  input  logic [7:0]           stale,
  input  logic [7:0][63:0]     summary,
  input  logic [7:0][63:0]     row_valid,
  input  logic [7:0][31:0]     head_mask,
  input  logic [7:0]           next_start,
  input  logic [7:0]           head_full,
  input  logic [7:0]           frozen,         // open or close waiting

  // payload bank use by the write pipeline
  input  logic                 merge_busy,
  input  logic                 merge_bank,
  input  logic                 fill_busy,
  input  logic                 fill_bank,
  input  logic [1:0]           buffer_valid,
  input  logic [1:0][8:0]      buffer_tag,
  input  logic [1:0][255:0]    buffer_data,
  input  logic [1:0][255:0]    payload_rdata,

  output logic                 drain_read,
  output logic                 drain_bank,
  output logic [7:0]           drain_addr,

  // head update
  output logic                 take_valid,
  output logic [2:0]           take_ctx,
  output logic [5:0]           take_slot,
  output logic                 take_row,
  output logic [31:0]          take_head,
  output logic                 take_next_complete,
  output logic                 take_next_written,
  output logic                 take_after_complete,
  output logic                 take_after_written,

  // output queue
  input  logic                 room,
  output logic                 drain_req,
  output logic                 drain_last,
  output logic                 push,
  output logic [297:0]         push_entry,

  output logic                 run_valid,
  output logic [2:0]           run_ctx
);

  // FUNCTIONS
  // Index of the lowest zero bit, by a tree of pairs. The top bit of the
  // result is set when there is a zero.
  function automatic logic [6:0] first_zero64(input logic [63:0] bits);
    logic [31:0]      found2;
    logic [31:0][0:0] index2;
    logic [15:0]      found4;
    logic [15:0][1:0] index4;
    logic [7:0]       found8;
    logic [7:0][2:0]  index8;
    logic [3:0]       found16;
    logic [3:0][3:0]  index16;
    logic [1:0]       found32;
    logic [1:0][4:0]  index32;
    for (int i = 0; i < 32; i++) begin
      found2[i] = !bits[2*i] || !bits[2*i+1];
      index2[i] = bits[2*i];
    end
    for (int i = 0; i < 16; i++) begin
      found4[i] = found2[2*i] | found2[2*i+1];
      index4[i] = found2[2*i] ? {1'b0, index2[2*i]} : {1'b1, index2[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      found8[i] = found4[2*i] | found4[2*i+1];
      index8[i] = found4[2*i] ? {1'b0, index4[2*i]} : {1'b1, index4[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      found16[i] = found8[2*i] | found8[2*i+1];
      index16[i] = found8[2*i] ? {1'b0, index8[2*i]} : {1'b1, index8[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      found32[i] = found16[2*i] | found16[2*i+1];
      index32[i] = found16[2*i] ? {1'b0, index16[2*i]} : {1'b1, index16[2*i+1]};
    end
    return {found32[0] | found32[1], found32[0] ? {1'b0, index32[0]} : {1'b1, index32[1]}};
  endfunction

  function automatic logic [4:0] first_zero32(input logic [31:0] bits);
    logic [6:0] wide;
    wide = first_zero64({32'hFFFF_FFFF, bits});
    return wide[4:0];
  endfunction

  function automatic logic [2:0] first_set8(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = i[2:0];
      end
    end
    return index;
  endfunction

  // RUN STATE
  logic        run_first;
  logic        run_second;
  logic [6:0]  run_left;
  logic [63:0] run_rows;       // complete rows when the run started
  logic [5:0]  run_base;       // head row when the run started
  logic [31:0] run_seq;
  logic [5:0]  run_slot;       // row of the next beat
  logic [2:0]  last_served;

  // BEAT OF THE RUN
  logic [31:0] ctx_mask;
  logic [63:0] ctx_summary;
  logic [4:0]  head_offset;
  logic [5:0]  head_slot;
  logic        head_complete;
  logic [63:0] head_bit;
  logic [63:0] rows;
  logic [6:0]  zero_upper;
  logic [6:0]  zero_all;
  logic [5:0]  zero_slot;
  logic [6:0]  run_length;
  logic [4:0]  prefix_end;

  assign ctx_mask      = head_mask[run_ctx];
  assign ctx_summary   = summary[run_ctx];
  assign head_offset   = run_seq[4:0];
  assign head_slot     = run_slot;
  assign head_complete = head_full[run_ctx];
  assign head_bit      = 64'd1 << head_slot;

  // The head row counts as complete from its mask copy, where bytes
  // below the head are present. The rows are registered with the first
  // beat and counted in the next cycle.
  assign rows       = (ctx_summary & ~head_bit) | (head_complete ? head_bit : 64'd0);
  assign zero_upper = first_zero64(run_rows | ~({64{1'b1}} << run_base));
  assign zero_all   = first_zero64(run_rows);
  assign zero_slot  = zero_upper[6] ? zero_upper[5:0] : zero_all[5:0];
  assign run_length = zero_all[6] ? {1'b0, zero_slot - run_base} : 7'd64;
  assign prefix_end = first_zero32(ctx_mask);

  logic [31:0] beat_seq;
  logic [5:0]  beat_count;
  logic        beat_last;
  logic        beat_row;
  logic [5:0]  beat_slot;
  logic [5:0]  after_slot;
  logic [5:0]  second_slot;

  assign beat_slot   = run_slot;
  assign after_slot  = run_slot + 6'd1;
  assign second_slot = run_slot + 6'd2;

  always_comb begin
    beat_seq = run_seq;
    if (run_first) begin
      beat_row   = head_complete;
      beat_count = head_complete ? 6'd32 - {1'b0, head_offset} : {1'b0, prefix_end} - {1'b0, head_offset};
      beat_last  = !head_complete || !ctx_summary[after_slot];
    end else begin
      beat_row   = 1'b1;
      beat_count = 6'd32;
      beat_last  = run_second ? (run_length == 7'd2) : (run_left == 7'd1);
    end
  end

  // rows after the taken one, for the new head-row mask
  logic [63:0] ctx_rows_written;

  assign ctx_rows_written    = row_valid[run_ctx];
  assign take_next_complete  = ctx_summary[after_slot];
  assign take_next_written   = ctx_rows_written[after_slot];
  assign take_after_complete = ctx_summary[second_slot];
  assign take_after_written  = ctx_rows_written[second_slot];

  // TAKE
  logic hit_new;
  logic hit_old;
  logic take;
  logic block;

  assign hit_new = buffer_valid[0] && (buffer_tag[0] == {run_ctx, beat_slot});
  assign hit_old = buffer_valid[1] && (buffer_tag[1] == {run_ctx, beat_slot});

  // A read-modify-write owns its bank for both of its cycles
  assign block = (merge_busy && (merge_bank == beat_slot[0])) ||
                 (fill_busy && (fill_bank == beat_slot[0])) ||
                 !room;
  assign take  = run_valid && !block;

  assign drain_read = take && !hit_new && !hit_old;
  assign drain_bank = beat_slot[0];
  assign drain_addr = {run_ctx, beat_slot[5:1]};

  assign take_valid = take;
  assign take_ctx   = run_ctx;
  assign take_slot  = beat_slot;
  assign take_row   = beat_row;

  logic [26:0] next_row;

  tre_lane_adder #(
    .WIDTH (27)
  ) u_next_row (
    .a        (beat_seq[31:5]),
    .b        (27'd0),
    .carry_in (1'b1),
    .sum      (next_row)
  );

  assign take_head = beat_row ? {next_row, 5'd0} : {beat_seq[31:5], prefix_end};

  // NEXT RUN
  // Other contexts come first after the one just served, so the running
  // context only decides whether it continues, late in the cycle.
  logic [7:0]  ready;
  logic [7:0]  head_present;
  logic [7:0]  others;
  logic [7:0]  others_upper;
  logic [2:0]  pick;
  logic [31:0] pick_head;
  logic        proceed;
  logic        choose;

  for (genvar c = 0; c < 8; c++) begin : g_present
    logic [31:0] context_head;
    logic [31:0] context_mask;

    assign context_head    = head[c];
    assign context_mask    = head_mask[c];
    assign head_present[c] = context_mask[context_head[4:0]];
    assign ready[c]        = open[c] && !stale[c] && !frozen[c] && head_present[c];
  end

  assign others       = ready & ~(run_valid ? (8'd1 << run_ctx) : 8'h0);
  assign others_upper = others & ~(8'hFF >> (3'd7 - last_served));
  assign pick         = (others_upper != 8'h0) ? first_set8(others_upper) : first_set8(others);
  assign pick_head    = head[pick];
  assign proceed      = run_valid && beat_row && !frozen[run_ctx] &&
                        (ctx_summary[after_slot] || next_start[run_ctx]);
  assign choose       = !run_valid || (take && beat_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid   <= 1'b0;
      run_first   <= 1'b0;
      run_second  <= 1'b0;
      run_ctx     <= '0;
      run_slot    <= '0;
      last_served <= 3'd7;
    end else if (choose) begin
      run_first  <= 1'b1;
      run_second <= 1'b0;
      if (others != 8'h0) begin
        run_valid   <= 1'b1;
        run_ctx     <= pick;
        run_slot    <= pick_head[10:5];
        last_served <= pick;
      end else begin
        run_valid <= proceed;
        run_slot  <= after_slot;
      end
    end else if (take) begin
      run_first  <= 1'b0;
      run_second <= run_first;
      run_slot   <= after_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (choose && (others != 8'h0)) begin
      run_seq <= pick_head;
    end else if (take) begin
      run_seq <= take_head;
    end
  end

  always_ff @(posedge clk) begin
    if (take && run_first) begin
      run_rows <= rows;
      run_base <= head_slot;
    end
    if (take && !run_first) begin
      run_left <= run_second ? run_length - 7'd2 : run_left - 7'd1;
    end
  end

  // READ DATA
  logic         read_valid;
  logic [2:0]   read_ctx;
  logic [31:0]  read_seq;
  logic [5:0]   read_count;
  logic         read_last;
  logic         read_forward;
  logic         read_bank;
  logic [255:0] read_data;
  logic         forward_clk;

  tre_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (take && (hit_new || hit_old)),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    read_data <= hit_new ? buffer_data[0] : buffer_data[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      drain_req  <= 1'b0;
      drain_last <= 1'b0;
    end else begin
      read_valid <= take;
      drain_req  <= take;
      drain_last <= take && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      read_ctx     <= run_ctx;
      read_seq     <= beat_seq;
      read_count   <= beat_count;
      read_last    <= beat_last;
      read_forward <= hit_new || hit_old;
      read_bank    <= beat_slot[0];
    end
  end

  assign push       = read_valid;
  assign push_entry = {read_last, read_count, read_seq, read_ctx,
                       read_forward ? read_data : payload_rdata[read_bank]};

endmodule
