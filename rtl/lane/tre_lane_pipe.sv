// Lane write pipeline from window test to payload merge (L1 to L4).
module tre_lane_pipe (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // beat from the receive buffer
  input  logic                 src_valid,
  input  logic [322:0]         src_beat,
  input  logic [7:0]           src_select,     // src_ctx, one-hot
  output logic                 src_take,

  // context state
  input  logic [7:0][31:0]     head,
  input  logic [7:0]           policy,
  input  logic [7:0]           open,
  input  logic [7:0][3:0]      epoch,
  input  logic [7:0][63:0]     row_valid,

  // drain beat taken, which moves its context's head
  input  logic                 take_valid,
  input  logic [2:0]           take_ctx,
  input  logic [5:0]           take_slot,
  input  logic                 take_row,
  input  logic [4:0]           take_offset,

  // head-row refresh and open/close
  input  logic                 probe_request,
  input  logic [2:0]           probe_ctx,
  output logic                 reply_valid,    // head-row probe reply
  output logic [2:0]           reply_ctx,
  output logic [5:0]           reply_slot,
  output logic [31:0]          reply_mask,
  input  logic [7:0]           frozen,         // open or close waiting
  input  logic                 hold,           // open or close waiting for its drained run
  output logic [7:0]           busy,           // contexts with a beat to store in L2 to L4

  // spill
  input  logic                 spill_room,
  output logic                 spill_push,
  output logic [297:0]         spill_entry,

  // drain access to the payload
  input  logic                 drain_read,
  input  logic                 drain_bank,
  input  logic [7:0]           drain_addr,
  input  logic                 drain_wait,
  output logic [1:0][255:0]    payload_rdata,
  output logic                 merge_busy,
  output logic                 merge_bank,
  output logic                 fill_busy,
  output logic                 fill_bank,
  output logic                 direct_busy,
  output logic [1:0]           buffer_valid_next,
  output logic [1:0][8:0]      buffer_tag_next,
  output logic [1:0][255:0]    buffer_data,

  // state updates
  output logic                 vis_valid,
  output logic [2:0]           vis_ctx,
  output logic [5:0]           vis_slot,
  output logic [31:0]          vis_mask,
  output logic                 vis_full,
  output logic                 fill_valid,
  output logic [2:0]           fill_ctx,
  output logic [5:0]           fill_slot,

  // counter events
  output logic                 stale_pulse,
  output logic                 spill_pulse,
  output logic [5:0]           behind_first,
  output logic [5:0]           behind_second,
  output logic                 mismatch_event
);

  // FUNCTIONS
  function automatic logic [5:0] popcount32(input logic [31:0] bits);
    logic [15:0][1:0] sum2;
    logic [7:0][2:0]  sum4;
    logic [3:0][3:0]  sum8;
    logic [1:0][4:0]  sum16;
    for (int i = 0; i < 16; i++) begin
      sum2[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      sum4[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum8[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum16[i] = {1'b0, sum8[2*i]} + {1'b0, sum8[2*i+1]};
    end
    return {1'b0, sum16[0]} + {1'b0, sum16[1]};
  endfunction

  // index of the lowest set bit, by a tree of pairs
  function automatic logic [4:0] first_set32(input logic [31:0] bits);
    logic [15:0]      found2;
    logic [15:0][0:0] index2;
    logic [7:0]       found4;
    logic [7:0][1:0]  index4;
    logic [3:0]       found8;
    logic [3:0][2:0]  index8;
    logic [1:0]       found16;
    logic [1:0][3:0]  index16;
    for (int i = 0; i < 16; i++) begin
      found2[i] = bits[2*i] | bits[2*i+1];
      index2[i] = !bits[2*i];
    end
    for (int i = 0; i < 8; i++) begin
      found4[i] = found2[2*i] | found2[2*i+1];
      index4[i] = found2[2*i] ? {1'b0, index2[2*i]} : {1'b1, index2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      found8[i] = found4[2*i] | found4[2*i+1];
      index8[i] = found4[2*i] ? {1'b0, index4[2*i]} : {1'b1, index4[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      found16[i] = found8[2*i] | found8[2*i+1];
      index16[i] = found8[2*i] ? {1'b0, index8[2*i]} : {1'b1, index8[2*i+1]};
    end
    return found16[0] ? {1'b0, index16[0]} : {1'b1, index16[1]};
  endfunction

  function automatic logic [31:0] below(input logic [4:0] offset);
    return ~(32'hFFFF_FFFF << offset);
  endfunction

  function automatic logic [255:0] bytes_of(input logic [31:0] mask);
    logic [255:0] wide;
    for (int i = 0; i < 32; i++) begin
      wide[8*i +: 8] = {8{mask[i]}};
    end
    return wide;
  endfunction

  // STAGE REGISTERS
  logic         l2_valid;
  logic [255:0] l2_data;
  logic [31:0]  l2_mask;       // kept bytes, or every byte of a spill beat
  logic [2:0]   l2_ctx;
  logic [26:0]  l2_number;
  logic         l2_eor;
  logic         l2_store;
  logic         l2_spill;
  logic         l2_stale;
  logic [31:0]  l2_dropped;    // bytes behind the head at L1
  logic [31:0]  l2_drop;       // byte lanes behind the head
  logic         l2_fresh;      // bitmap data arrives this cycle
  logic [31:0]  l2_held;
  logic         l2_written;    // the row-valid bit of the row read
  logic         l2_last_hit;   // L3 wrote this row in the last cycle

  logic         l3_valid;
  logic [255:0] l3_data;
  logic [31:0]  l3_mask;
  logic [2:0]   l3_ctx;
  logic [7:0]   l3_beat;
  logic         l3_write;      // some byte is kept
  logic         l3_rmw;        // the row may hold bytes, so read it first
  logic         l3_old_any;
  logic [31:0]  l3_old;
  logic [31:0]  l3_drop;       // byte lanes behind the head
  logic [3:0]   l3_half;       // bitmap half written, by beat[1:0]
  logic         l3_last_hit;   // the previous L3 beat wrote this row
  logic         keep_first;

  logic         l4_valid;
  logic [3:0]   l4_valid_data;  // copies for the early select, one per 64 bits
  logic         l4_valid_state; // copy for the state updates
  logic [255:0] l4_data;
  logic [2:0]   l4_ctx;
  logic [5:0]   l4_slot;
  logic [31:0]  l4_take;       // bytes taken from the new beat
  logic [31:0]  l4_compare;    // keep-first overlap bytes
  logic [31:0]  l4_merged;
  logic         l4_full;
  logic [31:0]  l4_buffered;   // old bytes come from the write buffer
  logic [1:0][31:0] l4_stored; // old bytes come from a bank, per bank

  // last bitmap write, for one cycle
  logic         last_valid;
  logic [31:0]  last_mask;

  logic         advance2;
  logic         advance3;
  logic         probe_busy;

  // L1 DECODE AND WINDOW TEST
  // The test result is registered with the beat, so the stall path from
  // L3 back to the receive buffer carries no window arithmetic.
  logic [255:0] src_data;
  logic [31:0]  src_mask;
  logic [2:0]   src_ctx;
  logic [3:0]   src_epoch;
  logic [26:0]  src_number;
  logic         src_eor;
  logic [31:0]  src_head;
  logic         src_open;
  logic         src_frozen;
  logic [3:0]   src_epoch_now;
  logic [26:0]  src_distance;
  logic         src_stale;
  logic         src_behind;
  logic         src_window;
  logic [31:0]  src_drop;
  logic [31:0]  src_keep;
  logic         probe_go;
  logic         probe_waiting;
  logic [2:0]   probe_target;
  logic [5:0]   probe_slot;
  logic [31:0]  probe_head;

  assign src_data   = src_beat[255:0];
  assign src_mask   = src_beat[287:256];
  assign src_ctx    = src_beat[290:288];
  assign src_epoch  = src_beat[294:291];
  assign src_number = src_beat[321:295];
  assign src_eor    = src_beat[322];

  always_comb begin
    src_head  = '0;
    src_open  = 1'b0;
    src_frozen = 1'b0;
    src_epoch_now = '0;
    for (int c = 0; c < 8; c++) begin
      src_head      = src_head | (src_select[c] ? head[c] : 32'h0);
      src_open      = src_open | (src_select[c] && open[c]);
      src_frozen    = src_frozen | (src_select[c] && frozen[c]);
      src_epoch_now = src_epoch_now | (src_select[c] ? epoch[c] : 4'h0);
    end
  end

  tre_lane_adder #(
    .WIDTH (27)
  ) u_src_distance (
    .a        (src_number),
    .b        (~src_head[31:5]),
    .carry_in (1'b1),
    .sum      (src_distance)
  );

  // The window test splits the beat number at bit 6 and compares the upper
  // parts for equality, which is shorter than the subtraction. Only the sign
  // of the subtraction, which separates behind from spill, waits for it.
  logic [20:0] upper_number;
  logic [20:0] upper_head;
  logic [20:0] upper_differ;
  logic        lower_borrow;
  logic        upper_equal;
  logic        upper_next;
  logic [20:0] next_bit_ok;

  assign upper_number = src_number[26:6];
  assign upper_head   = src_head[31:11];
  assign upper_differ = upper_number ^ upper_head;
  assign lower_borrow = (src_number[5:0] < src_head[10:5]);
  assign upper_equal  = (upper_differ == 21'd0);

  // The number equals the head plus one when the differing bits are a run
  // from bit 0 whose top bit is set in the number and the rest in the head.
  for (genvar i = 0; i < 21; i++) begin : g_next
    if (i == 20) begin : g_top
      assign next_bit_ok[i] = !upper_differ[i] || upper_number[i];
    end else begin : g_low
      assign next_bit_ok[i] = upper_differ[i+1] ? (upper_differ[i] && upper_head[i]) :
                              (!upper_differ[i] || upper_number[i]);
    end
  end

  assign upper_next = (upper_differ[0] && (&next_bit_ok)) ||
                      ((&upper_head) && (upper_number == 21'd0));

  // Every beat of a context whose open or close waits is old, so it is
  // dropped as stale at once. Holding it would stop the beats behind it.
  assign src_stale  = !src_open || src_frozen || (src_epoch_now != src_epoch);
  assign src_behind = src_distance[26];
  assign src_window = lower_borrow ? upper_next : upper_equal;
  assign src_drop   = src_behind ? 32'hFFFF_FFFF :
                      (upper_equal && (src_number[5:0] == src_head[10:5])) ? below(src_head[4:0]) : 32'h0;
  assign src_keep     = src_mask & ~src_drop;

  // HEAD MOVES
  // A take moves the head within its row or past it. The drop masks of the
  // beats in flight follow it, so L3 needs no second window test.
  logic [31:0] take_drop;
  logic        take_src;
  logic        take_l2;
  logic        take_l3;

  assign take_drop = take_row ? 32'hFFFF_FFFF : below(take_offset);
  assign take_src  = take_valid && (take_ctx == src_ctx) && (take_slot == src_number[5:0]);
  assign take_l2   = take_valid && (take_ctx == l2_ctx) && (take_slot == l2_number[5:0]);
  assign take_l3   = take_valid && (take_ctx == l3_ctx) && (take_slot == l3_beat[5:0]);

  assign src_take = src_valid && !hold && !probe_go && advance2;

  // L1 BITMAP READ
  logic [31:0] bitmap_old;
  logic [2:0]  read_ctx;
  logic [5:0]  read_slot;
  logic        bitmap_write;
  logic [31:0] l3_merged;

  // The probe target is registered, because a stale head stays where it is
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_waiting <= 1'b0;
    end else begin
      probe_waiting <= probe_request && !probe_go;
    end
  end

  always_ff @(posedge clk) begin
    probe_target <= probe_ctx;
    probe_slot   <= probe_head[10:5];
  end

  assign probe_head = head[probe_ctx];
  // The read address does not wait for the stall decision. A read that is
  // not used is repeated, and a held beat keeps its own copy of the word.
  assign probe_go     = probe_waiting && !probe_busy;
  assign read_ctx     = probe_go ? probe_target : src_ctx;
  assign read_slot    = probe_go ? probe_slot : src_number[5:0];

  // The row-valid bit is looked up with the read. A row retired in the same
  // cycle is behind the head by then, so its bytes are dropped anyway.
  logic [63:0] src_rows;
  logic [63:0] probe_rows;
  logic        src_written;
  logic        probe_written;

  assign src_rows      = row_valid[src_ctx];
  assign probe_rows    = row_valid[probe_target];
  assign src_written   = src_rows[src_number[5:0]];
  assign probe_written = probe_rows[probe_slot];

  tre_lane_bitmap u_bitmap (
    .clk        (clk),
    .read       (probe_go || src_valid),
    .read_ctx   (read_ctx),
    .read_slot  (read_slot),
    .read_mask  (bitmap_old),
    .write      (bitmap_write),
    .write_ctx  (l3_ctx),
    .write_slot (l3_beat[5:0]),
    .write_half (l3_half),
    .write_mask (l3_merged)
  );

  logic l2_clk;

  tre_clock_gate u_l2_gate (
    .clk         (clk),
    .enable      (src_take),
    .test_enable (scan_en),
    .gated_clk   (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_data    <= src_data;
    l2_mask    <= src_window ? src_keep : src_mask;
    l2_ctx     <= src_ctx;
    l2_written <= src_written;
    l2_number  <= src_number;
    l2_eor     <= src_eor;
    l2_store   <= !src_stale && src_window;
    l2_spill   <= !src_stale && !src_behind && !src_window;
    l2_stale   <= src_stale;
    l2_dropped <= (src_stale || (!src_behind && !src_window)) ? 32'h0 : (src_mask & src_drop);
  end

  always_ff @(posedge clk) begin
    if (src_take) begin
      l2_drop <= src_drop | (take_src ? take_drop : 32'h0);
    end else begin
      l2_drop <= l2_drop | (take_l2 ? take_drop : 32'h0);
    end
  end

  // L2 BITMAP MERGE AND SPILL
  logic [31:0] l2_read;
  logic [31:0] l2_old;
  logic        l2_same_row;
  logic        l2_leave;

  always_comb begin
    if (!l2_valid) begin
      advance2 = 1'b1;
    end else if (l2_spill) begin
      advance2 = spill_room;
    end else if (l2_store) begin
      advance2 = advance3;
    end else begin
      advance2 = 1'b1;
    end
  end

  assign l2_leave   = l2_valid && advance2;
  assign spill_push = l2_valid && l2_spill && spill_room;
  assign spill_entry = {l2_eor, popcount32(l2_mask), l2_number, first_set32(l2_mask), l2_ctx, l2_data};

  assign l2_read = l2_written ? bitmap_old : 32'h0;

  // A bitmap write is complete in the word, so it replaces what was read
  always_comb begin
    l2_old = l2_fresh ? l2_read : l2_held;
    if (last_valid && l2_last_hit) begin
      l2_old = last_mask;
    end
  end

  // The L3 beat writes its row at the end of this cycle, so a beat on the
  // same row is sent as a read-modify-write. The type uses the head seen at
  // L1, which can only ask for more reads than needed.
  assign l2_same_row = l3_valid && (l3_ctx == l2_ctx) && (l3_beat[5:0] == l2_number[5:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
      l2_fresh <= 1'b0;
    end else if (advance2) begin
      l2_valid <= src_take;
      l2_fresh <= src_take;
    end else begin
      l2_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance2) begin
      l2_held <= l2_old;
    end
  end

  // The next bitmap write to bypass comes from the beat in L3 now
  logic l3_row_read;

  assign l3_row_read = l3_valid && (l3_ctx == src_ctx) && (l3_beat[5:0] == src_number[5:0]);

  always_ff @(posedge clk) begin
    l2_last_hit <= src_take ? l3_row_read : l2_same_row;
  end

  // L3 FILL
  logic [31:0] l3_old_now;
  logic [31:0] l3_keep;
  logic [31:0] l3_overlap;
  logic        l3_full;
  logic        l3_kept;
  logic        l3_forward;
  logic        l3_forward_data; // copy for the L4 byte selects
  logic        l3_bank;
  logic        l3_act;
  logic        l3_direct;
  logic        l3_yield;

  // Only the beat that left L3 in the last cycle can have written this row
  // since L2 read it.
  assign l3_old_now  = (last_valid && l3_last_hit) ? last_mask : l3_old;
  assign l3_keep     = l3_mask & ~l3_drop;
  assign l3_kept     = (l3_keep != 32'h0);
  assign l3_overlap  = l3_keep & l3_old_now;
  assign l3_merged   = l3_old_now | l3_keep;
  assign l3_full     = &(l3_merged | l3_drop);
  assign l3_bank     = l3_beat[0];

  // Bank use is decided from the type found at L2. A beat that lost its
  // bytes to the drain since then still takes its slot, and writes nothing
  // that the drain can see. A full new beat writes its bank ahead of the
  // drain, which waits instead, so that no stall decision here depends on
  // the drain's take in the same cycle.
  //
  // A beat that would start on the bank the drain waited for in the last
  // cycle holds for one cycle instead. Without it, read-modify-writes that
  // follow each other on one bank keep the drain off it for good.
  assign l3_yield = drain_wait && (drain_bank == l3_bank);

  always_comb begin
    if (!l3_valid) begin
      advance3 = 1'b1;
    end else if (!l3_write) begin
      advance3 = 1'b1;
    end else if (l3_yield) begin
      advance3 = 1'b0;
    end else if (!l3_rmw) begin
      advance3 = !l4_valid;
    end else begin
      advance3 = !(l4_valid && (l4_slot[0] == l3_bank)) || l3_forward;
    end
  end

  assign l3_act       = l3_valid && advance3;
  assign l3_direct    = l3_act && l3_write && !l3_rmw;
  assign bitmap_write = l3_act && l3_write && l3_kept;

  assign fill_busy   = l3_valid && l3_old_any && !l3_yield;
  assign fill_bank   = l3_bank;
  assign direct_busy = l3_direct;

  logic l3_clk;

  tre_clock_gate u_l3_gate (
    .clk         (clk),
    .enable      (advance3 && l2_valid && l2_store),
    .test_enable (scan_en),
    .gated_clk   (l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    l3_data    <= l2_data;
    l3_mask    <= l2_mask;
    l3_ctx     <= l2_ctx;
    l3_beat    <= l2_number[7:0];
    l3_half    <= 4'd1 << l2_number[1:0];
    l3_write   <= (l2_mask != 32'h0);
    l3_rmw     <= ((l2_old & ~l2_drop) != 32'h0) || l2_same_row;
    l3_old_any <= (l2_old != 32'h0) || l2_same_row;
    l3_last_hit <= l2_same_row;
    keep_first <= !policy[l2_ctx];
  end

  always_ff @(posedge clk) begin
    if (advance3) begin
      l3_old  <= l2_old;
      l3_drop <= l2_drop | (take_l2 ? take_drop : 32'h0);
    end else begin
      l3_old  <= l3_old_now;
      l3_drop <= l3_drop | (take_l3 ? take_drop : 32'h0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_valid <= 1'b0;
    end else if (advance3) begin
      l3_valid <= l2_valid && l2_store;
    end
  end

  // L4 PAYLOAD MERGE
  logic [255:0] l4_early;
  logic [255:0] l4_old;
  logic [255:0] write_data;
  logic [31:0]  l4_differ;
  logic [31:0]  l4_take_next;
  logic         l4_load;

  assign l4_load      = l3_act && l3_write && l3_rmw && l3_kept;
  assign l4_take_next = l3_keep & ~(keep_first ? l3_overlap : 32'h0);

  // The old bytes come from a bank late in the cycle, so every byte has its
  // own registered selects and the bank data passes a single mux level.
  for (genvar i = 0; i < 32; i++) begin : g_byte
    logic [7:0] early;
    logic [7:0] old;

    assign early = !l4_valid_data[i / 8] ? l3_data[8*i +: 8] :
                   l4_take[i] ? l4_data[8*i +: 8] : buffer_data[0][8*i +: 8];
    assign old   = l4_buffered[i] ? buffer_data[0][8*i +: 8] :
                   l4_stored[1][i] ? payload_rdata[1][8*i +: 8] : payload_rdata[0][8*i +: 8];

    assign l4_early[8*i +: 8]   = early;
    assign l4_old[8*i +: 8]     = old;
    assign write_data[8*i +: 8] = l4_stored[0][i] ? payload_rdata[0][8*i +: 8] :
                                  l4_stored[1][i] ? payload_rdata[1][8*i +: 8] : early;
    assign l4_differ[i]         = l4_compare[i] && (l4_data[8*i +: 8] != old);
  end

  logic l4_clk;

  tre_clock_gate u_l4_gate (
    .clk         (clk),
    .enable      (l4_load),
    .test_enable (scan_en),
    .gated_clk   (l4_clk)
  );

  always_ff @(posedge l4_clk) begin
    l4_data    <= l3_data;
    l4_ctx     <= l3_ctx;
    l4_slot    <= l3_beat[5:0];
    l4_take     <= l4_take_next;
    l4_compare  <= keep_first ? l3_overlap : 32'h0;
    l4_merged   <= l3_merged;
    l4_full     <= l3_full;
    l4_buffered <= l3_forward_data ? ~l4_take_next : 32'h0;
  end

  // The L4 beat is on this row when the L2 beat was on the row of the L3
  // beat that moved on to L4. A second flop with the same input drives the
  // L4 byte selects, which keeps their load off the stall decision. Both
  // are kept, or synthesis would merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_forward      <= 1'b0;
      l3_forward_data <= 1'b0;
    end else begin
      l3_forward      <= l4_load && l2_same_row;
      l3_forward_data <= l4_load && l2_same_row;
    end
  end

  // The bank selects are cleared when L4 is empty, so the write data of L3
  // passes them.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      l4_stored[b] <= (l4_load && !l3_forward_data && (l3_bank == 1'(b))) ? ~l4_take_next : 32'h0;
    end
  end

  // The keep-first compare is registered per byte before it is reduced
  logic [31:0] mismatch_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_bytes <= '0;
      mismatch_event <= 1'b0;
    end else begin
      mismatch_bytes <= l4_valid ? l4_differ : 32'h0;
      mismatch_event <= (mismatch_bytes != 32'h0);
    end
  end

  // L4 VALID
  // The valid flop is repeated, all copies with the same input, for each
  // group of its loads. l4_valid is the pipeline's own control, l4_valid_data
  // the early select of 64 bits each, l4_valid_state the state updates and
  // merge_busy the drain's bank check. The copies are kept, or synthesis
  // would merge them back into one flop.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l4_valid       <= 1'b0;
      l4_valid_state <= 1'b0;
      merge_busy     <= 1'b0;
    end else begin
      l4_valid       <= l4_load;
      l4_valid_state <= l4_load;
      merge_busy     <= l4_load;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_l4_valid_data
    logic valid_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_copy <= 1'b0;
      end else begin
        valid_copy <= l4_load;
      end
    end

    assign l4_valid_data[k] = valid_copy;
  end

  assign merge_bank = l4_slot[0];

  // PAYLOAD
  tre_lane_payload u_payload (
    .clk         (clk),
    .fill_access (l3_direct || (l3_act && l3_write && l3_rmw && !l3_forward)),
    .fill_write  (l3_direct),
    .fill_bank   (l3_bank),
    .fill_addr   ({l3_ctx, l3_beat[5:1]}),
    .merge_write (l4_valid),
    .merge_bank  (l4_slot[0]),
    .merge_addr  ({l4_ctx, l4_slot[5:1]}),
    .drain_read  (drain_read),
    .drain_bank  (drain_bank),
    .drain_addr  (drain_addr),
    .wdata       (write_data),
    .rdata       (payload_rdata)
  );

  // WRITE BUFFER
  // The buffer holds the last two payload writes. The newest feeds a
  // read-modify-write of the same row, and the drain takes either, which
  // keeps it off the bank that in-order traffic is writing.
  logic         buffer_load;
  logic [1:0]   buffer_valid;
  logic [1:0][8:0] buffer_tag;
  logic         buffer_clk;

  assign buffer_load = l3_direct || l4_valid;

  // The drain compares its next row with the tags the buffer will hold
  assign buffer_tag_next[0]  = buffer_load ? (l4_valid ? {l4_ctx, l4_slot} : {l3_ctx, l3_beat[5:0]}) : buffer_tag[0];
  assign buffer_tag_next[1]  = buffer_load ? buffer_tag[0] : buffer_tag[1];
  assign buffer_valid_next   = buffer_load ? {buffer_valid[0], 1'b1} : buffer_valid;

  tre_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_data[0] <= write_data;
    buffer_data[1] <= buffer_data[0];
    buffer_tag     <= buffer_tag_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= buffer_valid_next;
    end
  end

  // LAST BITMAP WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= bitmap_write;
    end
  end

  always_ff @(posedge clk) begin
    if (bitmap_write) begin
      last_mask <= l3_merged;
    end
  end

  // STATE UPDATES
  assign fill_valid = bitmap_write;
  assign fill_ctx   = l3_ctx;
  assign fill_slot  = l3_beat[5:0];

  always_comb begin
    vis_valid = 1'b0;
    vis_ctx   = l3_ctx;
    vis_slot  = l3_beat[5:0];
    vis_mask  = l3_merged;
    vis_full  = l3_full;
    if (l4_valid_state) begin
      vis_valid = 1'b1;
      vis_ctx   = l4_ctx;
      vis_slot  = l4_slot;
      vis_mask  = l4_merged;
      vis_full  = l4_full;
    end else if (l3_direct && l3_kept) begin
      vis_valid = 1'b1;
    end
  end

  // Spill and stale beats at L2 write no context state, so they leave busy
  // clear and never keep an open or close waiting.
  for (genvar c = 0; c < 8; c++) begin : g_busy
    assign busy[c] = (l2_valid && l2_store && (l2_ctx == 3'(c))) ||
                     (l3_valid && (l3_ctx == 3'(c))) ||
                     (l4_valid_state && (l4_ctx == 3'(c)));
  end

  // HEAD-ROW PROBE
  // The probe reads the bitmap in place of the L1 beat and replies to its
  // context two cycles later, beside the stages, so a spill beat held at L2
  // never holds it up. The word needs no bypass, because every write to
  // the row since the head moved there reaches the context on its own.
  //
  // The next probe starts from flops only and waits for the cycle after the
  // reply, until the stale bit that the reply cleared has reached
  // probe_waiting. A probe of a context that is no longer stale is still
  // possible, and the context drops its reply.
  logic       probe_read;      // the probe's word arrives
  logic       reply_settle;    // a reply in the last cycle
  logic [2:0] probe_read_ctx;
  logic [5:0] probe_read_slot;
  logic       probe_read_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_read   <= 1'b0;
      reply_valid  <= 1'b0;
      reply_settle <= 1'b0;
    end else begin
      probe_read   <= probe_go;
      reply_valid  <= probe_read;
      reply_settle <= reply_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_go) begin
      probe_read_ctx     <= probe_target;
      probe_read_slot    <= probe_slot;
      probe_read_written <= probe_written;
    end
    if (probe_read) begin
      reply_ctx  <= probe_read_ctx;
      reply_slot <= probe_read_slot;
      reply_mask <= probe_read_written ? bitmap_old : 32'h0;
    end
  end

  assign probe_busy = probe_read || reply_valid || reply_settle;

  // COUNTER EVENTS
  logic [31:0] l3_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_pulse   <= 1'b0;
      spill_pulse   <= 1'b0;
      l3_dropped    <= '0;
      behind_first  <= '0;
      behind_second <= '0;
    end else begin
      stale_pulse   <= l2_leave && l2_stale;
      spill_pulse   <= spill_push;
      l3_dropped    <= l3_act ? (l3_mask & l3_drop) : 32'h0;
      behind_first  <= l2_leave ? popcount32(l2_dropped) : 6'd0;
      behind_second <= popcount32(l3_dropped);
    end
  end

endmodule
