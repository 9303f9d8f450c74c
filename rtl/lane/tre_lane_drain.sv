// Drain scheduler of the lane, one drained run at a time, round-robin.
module tre_lane_drain (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // context state
  input  logic [7:0][31:0]     head,
  input  logic [7:0][26:0]     head_next,      // row after the head row
  input  logic [7:0]           open,
  input  logic [7:0]           stale,
  input  logic [7:0][63:0]     summary,
  input  logic [7:0][31:0]     head_mask,
  input  logic [7:0][31:0]     next_mask,
  input  logic [7:0]           head_present,   // the byte at the head is held
  input  logic [7:0]           next_start,
  input  logic [7:0]           next_complete,
  input  logic [7:0]           after_complete,
  input  logic [7:0]           head_full,
  input  logic [7:0]           frozen,         // open or close waiting

  // payload bank use by the write pipeline
  input  logic                 merge_busy,
  input  logic                 merge_bank,
  input  logic                 fill_busy,
  input  logic                 fill_bank,
  input  logic                 direct_busy,    // a full new beat writes fill_bank
  input  logic [1:0]           buffer_valid_next,
  input  logic [1:0][8:0]      buffer_tag_next,
  input  logic [1:0][255:0]    buffer_data,
  input  logic [1:0][255:0]    payload_rdata,

  output logic                 drain_read,
  output logic                 drain_bank,
  output logic [7:0]           drain_addr,
  output logic                 drain_wait,     // held off drain_bank in the last cycle

  // head update
  output logic                 take_valid,
  output logic [2:0]           take_ctx,
  output logic [7:0]           take_select,
  output logic [5:0]           take_slot,
  output logic                 take_row,
  output logic [31:0]          take_head,
  output logic [26:0]          take_head_next,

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

  function automatic logic [7:0] lowest_set8(input logic [7:0] bits);
    logic [7:0] below_any;
    below_any[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below_any[i] = below_any[i-1] | bits[i-1];
    end
    return bits & ~below_any;
  endfunction

  function automatic logic [2:0] index8(input logic [7:0] onehot);
    return {|onehot[7:4], |{onehot[7:6], onehot[3:2]}, |{onehot[7], onehot[5], onehot[3], onehot[1]}};
  endfunction

  // RUN STATE
  // The first beat of a run works from a copy of its context's head-row
  // state taken when the run is chosen. Bytes that arrive later wait for
  // the next run, which keeps the per-context muxes out of the take path.
  logic        run_first;
  logic [7:0]  run_select;     // run_ctx, one-hot, zero without a run
  logic [31:0] run_seq;
  logic [26:0] run_next_row;
  logic [5:0]  run_slot;       // row of the next beat
  logic [31:0] run_mask;       // head-row mask when the run was chosen
  logic        run_complete;
  logic        run_next_complete;
  logic [63:0] run_rows;       // complete rows at the first beat
  logic [5:0]  run_base;       // head row at the first beat
  logic        run_last;       // the beat, if not the first, ends the run
  logic [2:0]  last_served;

  // CONTEXT OF THE RUN
  logic [63:0] ctx_summary;
  logic        ctx_next_complete;
  logic        ctx_after_complete;
  logic        ctx_next_start;
  logic [31:0] ctx_next_mask;

  always_comb begin
    ctx_summary        = '0;
    ctx_next_complete  = 1'b0;
    ctx_after_complete = 1'b0;
    ctx_next_start     = 1'b0;
    ctx_next_mask      = '0;
    for (int c = 0; c < 8; c++) begin
      ctx_summary        = ctx_summary | (run_select[c] ? summary[c] : 64'h0);
      ctx_next_complete  = ctx_next_complete | (run_select[c] && next_complete[c]);
      ctx_after_complete = ctx_after_complete | (run_select[c] && after_complete[c]);
      ctx_next_start     = ctx_next_start | (run_select[c] && next_start[c]);
      ctx_next_mask      = ctx_next_mask | (run_select[c] ? next_mask[c] : 32'h0);
    end
  end

  // BEAT OF THE RUN
  logic [4:0]  head_offset;
  logic [4:0]  prefix_end;
  logic [5:0]  next_slot;
  logic [5:0]  after_slot;
  logic [31:0] beat_seq;
  logic [5:0]  beat_count;
  logic        beat_last;
  logic        beat_row;
  logic [5:0]  beat_slot;

  assign head_offset = run_seq[4:0];
  assign prefix_end  = first_zero32(run_mask);
  assign next_slot   = run_next_row[5:0];
  assign after_slot  = next_slot + 6'd1;
  assign beat_seq    = run_seq;
  assign beat_slot   = run_slot;

  // A run covers the rows that were complete at its first beat, so a later
  // beat is the last when the row after it was not, or when the run has
  // gone round the whole window. This is found one beat ahead.
  always_comb begin
    if (run_first) begin
      beat_row   = run_complete;
      beat_count = run_complete ? 6'd32 - {1'b0, head_offset} : {1'b0, prefix_end} - {1'b0, head_offset};
      beat_last  = !run_complete || !run_next_complete;
    end else begin
      beat_row   = 1'b1;
      beat_count = 6'd32;
      beat_last  = run_last;
    end
  end

  // TAKE
  logic hit_new;
  logic hit_old;
  logic take;
  logic block;

  // A read-modify-write owns its bank for both of its cycles, and a full new
  // beat owns it for its write
  assign block = (merge_busy && (merge_bank == beat_slot[0])) ||
                 (fill_busy && (fill_bank == beat_slot[0])) ||
                 (direct_busy && (fill_bank == beat_slot[0]) && !hit_new && !hit_old) ||
                 !room;
  assign take  = run_valid && !block;

  assign drain_read = take && !hit_new && !hit_old;
  assign drain_bank = beat_slot[0];
  assign drain_addr = {run_ctx, beat_slot[5:1]};

  // The beat at L3 yields drain_bank in the cycle after a wait. The beat
  // of a waiting run does not change, so drain_bank is still the bank
  // waited for.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_wait <= 1'b0;
    end else begin
      drain_wait <= run_valid && room && !take;
    end
  end

  logic [26:0] row_after;

  tre_lane_adder #(
    .WIDTH (27)
  ) u_row_after (
    .a        (run_next_row),
    .b        (27'd0),
    .carry_in (1'b1),
    .sum      (row_after)
  );

  assign take_valid     = take;
  assign take_ctx       = run_ctx;
  assign take_select    = run_select;
  assign take_slot      = beat_slot;
  assign take_row       = beat_row;
  assign take_head      = beat_row ? {run_next_row, 5'd0} : {beat_seq[31:5], prefix_end};
  assign take_head_next = row_after;

  // NEXT RUN
  // Other contexts come first after the one just served, so the running
  // context only decides whether it continues.
  logic [7:0]  ready;
  logic [7:0]  others;
  logic [7:0]  others_upper;
  logic [7:0]  pick_select;
  logic [2:0]  pick;
  logic [31:0] pick_head;
  logic [26:0] pick_next_row;
  logic [31:0] pick_mask;
  logic        pick_complete;
  logic        pick_next_complete;
  logic        proceed;
  logic        choose;
  logic        switch;

  assign ready        = open & ~stale & ~frozen & head_present;
  assign others       = ready & ~run_select;
  assign others_upper = others & ~(8'hFF >> (3'd7 - last_served));
  assign pick_select  = (others_upper != 8'h0) ? lowest_set8(others_upper) : lowest_set8(others);
  assign pick         = index8(pick_select);

  always_comb begin
    pick_head          = '0;
    pick_next_row      = '0;
    pick_mask          = '0;
    pick_complete      = 1'b0;
    pick_next_complete = 1'b0;
    for (int c = 0; c < 8; c++) begin
      pick_head          = pick_head | (pick_select[c] ? head[c] : 32'h0);
      pick_next_row      = pick_next_row | (pick_select[c] ? head_next[c] : 27'h0);
      pick_mask          = pick_mask | (pick_select[c] ? head_mask[c] : 32'h0);
      pick_complete      = pick_complete | (pick_select[c] && head_full[c]);
      pick_next_complete = pick_next_complete | (pick_select[c] && next_complete[c]);
    end
  end

  assign proceed = run_valid && beat_row && !frozen[run_ctx] && (ctx_next_complete || ctx_next_start);
  assign choose  = !run_valid || (take && beat_last);
  assign switch  = choose && (others != 8'h0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid   <= 1'b0;
      run_first   <= 1'b0;
      run_ctx     <= '0;
      run_select  <= '0;
      last_served <= 3'd7;
    end else if (choose) begin
      run_first <= 1'b1;
      if (switch) begin
        run_valid   <= 1'b1;
        run_ctx     <= pick;
        run_select  <= pick_select;
        last_served <= pick;
      end else begin
        run_valid  <= proceed;
        run_select <= proceed ? run_select : 8'h0;
      end
    end else if (take) begin
      run_first <= 1'b0;
    end
  end

  // The run registers follow the head row. A run that continues in the same
  // context starts at the next row with that row's mask.
  always_ff @(posedge clk) begin
    if (switch) begin
      run_seq           <= pick_head;
      run_next_row      <= pick_next_row;
      run_slot          <= pick_head[10:5];
      run_mask          <= pick_mask;
      run_complete      <= pick_complete;
      run_next_complete <= pick_next_complete;
    end else if (take) begin
      run_seq           <= take_head;
      run_next_row      <= row_after;
      run_slot          <= next_slot;
      run_mask          <= ctx_next_complete ? 32'hFFFF_FFFF : ctx_next_mask;
      run_complete      <= ctx_next_complete;
      run_next_complete <= ctx_after_complete;
    end
  end

  // WRITE BUFFER HITS
  // The row of the next beat is compared with the tags the write buffer
  // will hold, so the take decision starts from flops. A new run may start
  // in any context, so each context's head row is compared in advance.
  logic [1:0][7:0] pick_hits;
  logic [1:0]      hit_next;
  logic [8:0]      row_next;

  for (genvar k = 0; k < 2; k++) begin : g_pick_hit
    for (genvar c = 0; c < 8; c++) begin : g_ctx
      logic [31:0] context_head;

      assign context_head    = head[c];
      assign pick_hits[k][c] = (buffer_tag_next[k] == {3'(c), context_head[10:5]});
    end
  end

  assign row_next = take ? {run_ctx, next_slot} : {run_ctx, beat_slot};

  for (genvar k = 0; k < 2; k++) begin : g_hit
    assign hit_next[k] = buffer_valid_next[k] &&
                         (switch ? ((pick_hits[k] & pick_select) != 8'h0) : (buffer_tag_next[k] == row_next));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_new <= 1'b0;
      hit_old <= 1'b0;
    end else begin
      hit_new <= hit_next[0];
      hit_old <= hit_next[1];
    end
  end

  always_ff @(posedge clk) begin
    if (take && run_first) begin
      run_rows <= ctx_summary;
      run_base <= beat_slot;
      run_last <= !ctx_summary[after_slot];
    end else if (take) begin
      run_last <= !run_rows[after_slot] || (after_slot == run_base);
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
