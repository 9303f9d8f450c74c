module tre_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tre_tb_pkg::*;

  // CLOCKS AND RESETS
  real    period_ns;
  string  test_name;
  string  run_names[$];
  logic   core_clk;
  logic   ring_clk;
  logic   core_rst_n;
  logic   ring_rst_n;
  longint cycle;                  // core_clk rising edges
  longint ring_edge;              // ring_clk rising edges
  bit     failed;

  // INGRESS
  logic         ing_valid;
  logic [255:0] ing_data;
  logic [4:0]   ing_ctx;
  logic [31:0]  ing_seq;
  logic [5:0]   ing_count;
  logic         ing_eor;
  logic         ing_ready;
  logic         ing_fill_warn;

  // EGRESS AND SPILL
  logic         egr_valid;
  logic [255:0] egr_data;
  logic [4:0]   egr_ctx;
  logic [31:0]  egr_seq;
  logic [5:0]   egr_count;
  logic         egr_eor;
  logic         egr_ready;
  logic         spl_valid;
  logic [255:0] spl_data;
  logic [4:0]   spl_ctx;
  logic [31:0]  spl_seq;
  logic [5:0]   spl_count;
  logic         spl_eor;
  logic         spl_ready;

  // RING AND TEST
  logic         ring_in_valid;
  logic [63:0]  ring_in_flit;
  logic         ring_out_valid;
  logic [63:0]  ring_out_flit;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  tre_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ing_valid      (ing_valid),
    .ing_data       (ing_data),
    .ing_ctx        (ing_ctx),
    .ing_seq        (ing_seq),
    .ing_count      (ing_count),
    .ing_eor        (ing_eor),
    .ing_ready      (ing_ready),
    .ing_fill_warn  (ing_fill_warn),
    .egr_valid      (egr_valid),
    .egr_data       (egr_data),
    .egr_ctx        (egr_ctx),
    .egr_seq        (egr_seq),
    .egr_count      (egr_count),
    .egr_eor        (egr_eor),
    .egr_ready      (egr_ready),
    .spl_valid      (spl_valid),
    .spl_data       (spl_data),
    .spl_ctx        (spl_ctx),
    .spl_seq        (spl_seq),
    .spl_count      (spl_count),
    .spl_eor        (spl_eor),
    .spl_ready      (spl_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_flit   (ring_in_flit),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (ring_out_flit)
  );

  // FAILURE REPORTING
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, reason, cycle, $time);
      $finish;
    end
  endfunction

  // REFERENCE MODEL STATE

  typedef struct packed {
    bit [255:0] value;
    bit [255:0] alt;              // other possible value after a racing overwrite
    bit [31:0]  present;
    bit [31:0]  amb;
    bit [63:0]  stamp;            // ingress cycle of the newest byte
  } row_t;

  typedef struct packed {
    bit [4:0]   ctx;
    bit [31:0]  seq;
    bit [5:0]   count;
    bit [255:0] data;
    bit         eor;
    bit         optional;         // may have been dropped by a re-open
    bit         either;           // may have been stored instead
  } spill_t;

  typedef struct packed {
    bit [255:0] data;
    bit [4:0]   ctx;
    bit [31:0]  seq;
    bit [5:0]   count;
    bit         eor;
    int         idle;             // idle cycles instead of a beat
  } ing_item_t;

  row_t      rows[bit [31:0]];
  row_t      old_rows[bit [31:0]];
  spill_t    spill_expect[$];

  bit        ctx_open[32];
  bit [31:0] ctx_head[32];
  bit        ctx_policy[32];
  bit [3:0]  ctx_epoch[32];
  int        ctx_run_beats[32];
  int        run_expect[32];      // beats of the next drained run, 0 if unknown
  int        since_change[32];
  bit        old_valid[32];
  bit [31:0] old_head[32];
  bit        lane_in_run[4];
  int        lane_run_ctx[4];

  longint    behind_lo[4];
  longint    behind_hi[4];
  longint    mismatch_lo[4];
  longint    mismatch_hi[4];
  longint    stale_lo[4];
  longint    stale_hi[4];
  longint    spill_seen[4];
  longint    malformed_total;
  longint    egress_beats_total;
  longint    egress_bytes_total;
  longint    spill_beats_total;
  bit        spill_either;        // a beat beyond the delivered window may be stored or spilled

  // aligner run tracker
  bit         run_active;
  bit [4:0]   run_ctx;
  bit [31:0]  run_next;
  bit         piece_valid;
  bit [26:0]  piece_beat;
  bit [31:0]  piece_mask;
  bit [255:0] piece_data;

  // traffic generation
  bit [31:0] ctx_salt[32];
  bit [31:0] gen_seq[32];
  bit        traffic_enable[32];
  bit        traffic_run;

  // egress log of one context
  int        log_ctx;
  bit [31:0] log_seq[$];
  bit        log_eor[$];

  // latency probe
  int        probe_ctx;
  bit        probe_seen;
  longint    probe_latency;
  longint    max_latency;

  // REFERENCE MODEL

  function automatic bit [31:0] row_key(int ctx, bit [26:0] beat);
    return {5'(ctx), beat};
  endfunction

  function automatic bit byte_present(int ctx, bit [31:0] seq);
    bit [31:0] key;
    key = row_key(ctx, seq[31:5]);
    if (!rows.exists(key)) begin
      return 1'b0;
    end
    return rows[key].present[seq[4:0]];
  endfunction

  // First byte at or after the delivered head that is not held, an upper
  // bound for the engine's own head.
  function automatic bit [31:0] frontier(int ctx);
    bit [31:0] seq;
    bit [31:0] key;
    seq = ctx_head[ctx];
    for (int n = 0; n < 2200; n++) begin
      key = row_key(ctx, seq[31:5]);
      if (!rows.exists(key)) begin
        return seq;
      end
      if (seq[4:0] == 5'd0 && rows[key].present == '1) begin
        seq = seq + 32;
      end else if (rows[key].present[seq[4:0]]) begin
        seq = seq + 1;
      end else begin
        return seq;
      end
    end
    return seq;
  endfunction

  function automatic int complete_rows(int ctx);
    int n;
    n = 0;
    foreach (rows[key]) begin
      if (key[31:27] == 5'(ctx) && rows[key].present == '1) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic void model_reset();
    rows.delete();
    old_rows.delete();
    spill_expect.delete();
    for (int c = 0; c < 32; c++) begin
      ctx_open[c] = 1'b0;
      ctx_head[c] = '0;
      ctx_policy[c] = 1'b0;
      ctx_epoch[c] = '0;
      ctx_run_beats[c] = 0;
      run_expect[c] = 0;
      since_change[c] = 0;
      old_valid[c] = 1'b0;
      old_head[c] = '0;
    end
    for (int l = 0; l < 4; l++) begin
      lane_in_run[l] = 1'b0;
      lane_run_ctx[l] = 0;
      behind_lo[l] = 0;
      behind_hi[l] = 0;
      mismatch_lo[l] = 0;
      mismatch_hi[l] = 0;
      stale_lo[l] = 0;
      stale_hi[l] = 0;
      spill_seen[l] = 0;
    end
    malformed_total = 0;
    egress_beats_total = 0;
    egress_bytes_total = 0;
    spill_beats_total = 0;
    run_active = 1'b0;
    run_ctx = '0;
    run_next = '0;
    piece_valid = 1'b0;
    piece_beat = '0;
    piece_mask = '0;
    piece_data = '0;
  endfunction

  // Aligned beat as the lane receives it, tested against both bounds of the
  // head. Traffic is generated so that the two bounds agree on the class.
  function automatic void model_aligned(int ctx, bit [26:0] beat, bit [31:0] mask,
                                        bit [255:0] data, bit eor, longint stamp);
    int        lane;
    bit [31:0] head_min;
    bit [31:0] head_max;
    int        class_min;
    int        class_max;
    bit [31:0] key;
    bit [31:0] seq;
    bit [7:0]  value;
    row_t      row;
    bit        sure_mismatch;
    bit        maybe_mismatch;
    int        first;
    spill_t    entry;

    lane = ctx % 4;
    if (!ctx_open[ctx]) begin
      stale_lo[lane]++;
      stale_hi[lane]++;
      return;
    end
    since_change[ctx]++;

    head_min = ctx_head[ctx];
    head_max = frontier(ctx);
    class_min = window_class(beat, head_min[31:5]);
    class_max = window_class(beat, head_max[31:5]);

    // spill
    if (class_min == CLASS_SPILL && class_max == CLASS_SPILL) begin
      first = 0;
      while (!mask[first]) begin
        first++;
      end
      entry.ctx = 5'(ctx);
      entry.seq = {beat, 5'(first)};
      entry.count = 6'($countones(mask));
      entry.data = data;
      entry.eor = eor;
      entry.optional = 1'b0;
      entry.either = 1'b0;
      spill_expect.push_back(entry);
      return;
    end

    // behind
    if (class_min == CLASS_BEHIND && class_max == CLASS_BEHIND) begin
      behind_lo[lane] += $countones(mask);
      behind_hi[lane] += $countones(mask);
      return;
    end

    // With egress held low, the two bounds can be more than a window apart.
    // A beat between them is stored in the model and may leave on spill
    // instead, which then takes its bytes out again.
    if (class_min != CLASS_WINDOW) begin
      if (!(spill_either && class_min == CLASS_SPILL && class_max == CLASS_WINDOW)) begin
        fail($sformatf("ctx %0d beat %07h: egress lags by a whole window, delivered to %08h, held to %08h",
                       ctx, beat, head_min, head_max));
        return;
      end
      first = 0;
      while (!mask[first]) begin
        first++;
      end
      entry.ctx = 5'(ctx);
      entry.seq = {beat, 5'(first)};
      entry.count = 6'($countones(mask));
      entry.data = data;
      entry.eor = eor;
      entry.optional = 1'b1;
      entry.either = 1'b1;
      spill_expect.push_back(entry);
    end

    // window, byte by byte
    key = row_key(ctx, beat);
    if (rows.exists(key)) begin
      row = rows[key];
    end else begin
      row = '0;
    end
    sure_mismatch = 1'b0;
    maybe_mismatch = 1'b0;
    for (int i = 0; i < 32; i++) begin
      if (mask[i]) begin
        seq = {beat, 5'(i)};
        value = data[8*i +: 8];
        if (seq_before(seq, head_min)) begin
          behind_lo[lane]++;
          behind_hi[lane]++;
        end else if (seq_before(seq, head_max)) begin
          behind_hi[lane]++;
          if (row.value[8*i +: 8] != value) begin
            if (ctx_policy[ctx]) begin
              row.alt[8*i +: 8] = value;
              row.amb[i] = 1'b1;
            end else begin
              maybe_mismatch = 1'b1;
            end
          end
        end else if (row.present[i]) begin
          if (row.value[8*i +: 8] != value) begin
            if (ctx_policy[ctx]) begin
              row.value[8*i +: 8] = value;
              row.amb[i] = 1'b0;
            end else begin
              sure_mismatch = 1'b1;
            end
          end
        end else begin
          row.present[i] = 1'b1;
          row.value[8*i +: 8] = value;
          row.amb[i] = 1'b0;
          row.stamp = 64'(stamp);
        end
      end
    end
    if (row.present != '0) begin
      rows[key] = row;
    end
    if (!ctx_policy[ctx]) begin
      if (sure_mismatch) begin
        mismatch_lo[lane]++;
        mismatch_hi[lane]++;
      end else if (maybe_mismatch) begin
        mismatch_hi[lane]++;
      end
    end
  endfunction

  function automatic void flush_piece(bit eor, longint stamp);
    if (piece_valid) begin
      model_aligned(int'(run_ctx), piece_beat, piece_mask, piece_data, eor, stamp);
      piece_valid = 1'b0;
    end
  endfunction

  // Run rules and malformed beats, as the aligner applies them
  function automatic void model_ingress(ing_item_t beat, longint stamp);
    bit        malformed;
    bit        last;
    bit [31:0] seq;

    if (beat.count == 0 || beat.count > 32) begin
      malformed_total++;
      return;
    end
    malformed = 1'b0;
    if (run_active && (beat.ctx != run_ctx || beat.seq != run_next)) begin
      malformed = 1'b1;
      // a run cut by a gap or another context carries no eor
      flush_piece(1'b0, stamp);
      run_active = 1'b0;
    end
    if (!run_active) begin
      run_active = 1'b1;
      run_ctx = beat.ctx;
    end
    last = beat.eor;
    if (beat.count < 32 && !beat.eor) begin
      malformed = 1'b1;
      last = 1'b1;
    end
    if (malformed) begin
      malformed_total++;
    end

    for (int i = 0; i < int'(beat.count); i++) begin
      seq = beat.seq + 32'(i);
      if (piece_valid && piece_beat != seq[31:5]) begin
        flush_piece(1'b0, stamp);
      end
      if (!piece_valid) begin
        piece_valid = 1'b1;
        piece_beat = seq[31:5];
        piece_mask = '0;
        piece_data = '0;
      end
      piece_mask[seq[4:0]] = 1'b1;
      piece_data[8*seq[4:0] +: 8] = beat.data[8*i +: 8];
      if (seq[4:0] == 5'd31) begin
        flush_piece(last && i == int'(beat.count) - 1, stamp);
      end
    end
    run_next = beat.seq + 32'(beat.count);
    if (last) begin
      flush_piece(1'b1, stamp);
      run_active = 1'b0;
    end
  endfunction

  function automatic bit old_flow_matches(int ctx, bit [31:0] seq, int count, bit [255:0] data);
    bit [31:0] key;
    bit [31:0] s;
    int        lane_index;
    for (int i = 0; i < count; i++) begin
      s = seq + 32'(i);
      key = row_key(ctx, s[31:5]);
      lane_index = int'(s[4:0]);
      if (!old_rows.exists(key)) begin
        return 1'b0;
      end
      if (!old_rows[key].present[lane_index]) begin
        return 1'b0;
      end
      if (old_rows[key].value[8*lane_index +: 8] != data[8*lane_index +: 8] &&
          !(old_rows[key].amb[lane_index] && old_rows[key].alt[8*lane_index +: 8] == data[8*lane_index +: 8])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void model_egress(int ctx, bit [31:0] seq, int count, bit [255:0] data, bit eor);
    int        lane;
    bit [31:0] key;
    bit [31:0] s;
    int        index;
    longint    stamp;
    bit [7:0]  got;
    row_t      row;

    lane = ctx % 4;
    egress_beats_total++;
    egress_bytes_total += count;
    if (count < 1 || count > 32) begin
      fail($sformatf("egress ctx %0d seq %08h: egr_count %0d", ctx, seq, count));
      return;
    end
    if (int'(seq[4:0]) + count > 32) begin
      fail($sformatf("egress ctx %0d seq %08h count %0d wraps past lane 31", ctx, seq, count));
      return;
    end

    // old flow after a re-open
    if (old_valid[ctx] && seq == old_head[ctx] && old_flow_matches(ctx, seq, count, data)) begin
      old_head[ctx] = seq + 32'(count);
      return;
    end

    if (!ctx_open[ctx]) begin
      fail($sformatf("egress beat for closed ctx %0d seq %08h", ctx, seq));
      return;
    end
    if (seq != ctx_head[ctx]) begin
      fail($sformatf("egress ctx %0d: seq %08h count %0d, expected seq %08h", ctx, seq, count, ctx_head[ctx]));
      return;
    end

    // bytes in order, each present once
    stamp = 0;
    key = row_key(ctx, seq[31:5]);
    if (!rows.exists(key)) begin
      fail($sformatf("egress ctx %0d seq %08h: byte was never received or already delivered", ctx, seq));
      return;
    end
    row = rows[key];
    for (int i = 0; i < count; i++) begin
      s = seq + 32'(i);
      index = int'(s[4:0]);
      got = data[8*index +: 8];
      if (!row.present[index]) begin
        fail($sformatf("egress ctx %0d seq %08h: byte %08h was never received or already delivered", ctx, seq, s));
        return;
      end
      if (got != row.value[8*index +: 8] && !(row.amb[index] && got == row.alt[8*index +: 8])) begin
        fail($sformatf("egress ctx %0d seq %08h: byte %08h is %02h, expected %02h", ctx, seq, s, got,
                       row.value[8*index +: 8]));
        return;
      end
      row.present[index] = 1'b0;
    end
    stamp = longint'(row.stamp);
    if (row.present == '0) begin
      rows.delete(key);
    end else begin
      rows[key] = row;
    end
    old_valid[ctx] = 1'b0;
    ctx_head[ctx] = seq + 32'(count);

    // drained runs
    if (lane_in_run[lane] && lane_run_ctx[lane] != ctx) begin
      fail($sformatf("egress ctx %0d seq %08h starts inside a drained run of ctx %0d in lane %0d",
                     ctx, seq, lane_run_ctx[lane], lane));
      return;
    end
    ctx_run_beats[ctx]++;
    if (ctx_run_beats[ctx] > 64) begin
      fail($sformatf("egress ctx %0d: drained run longer than 64 beats", ctx));
      return;
    end
    if (!eor && int'(seq[4:0]) + count != 32) begin
      fail($sformatf("egress ctx %0d seq %08h count %0d ends inside a beat without egr_eor", ctx, seq, count));
      return;
    end
    if (run_expect[ctx] > 0 && eor && ctx_run_beats[ctx] != run_expect[ctx]) begin
      fail($sformatf("egress ctx %0d seq %08h: drained run of %0d beats, expected %0d", ctx, seq, ctx_run_beats[ctx],
                     run_expect[ctx]));
      return;
    end
    if (run_expect[ctx] > 0 && !eor && ctx_run_beats[ctx] >= run_expect[ctx]) begin
      fail($sformatf("egress ctx %0d seq %08h: no egr_eor on beat %0d of a drained run", ctx, seq, ctx_run_beats[ctx]));
      return;
    end
    if (eor) begin
      run_expect[ctx] = 0;
      lane_in_run[lane] = 1'b0;
      ctx_run_beats[ctx] = 0;
    end else begin
      lane_in_run[lane] = 1'b1;
      lane_run_ctx[lane] = ctx;
    end

    // latency
    if (cycle - stamp > max_latency) begin
      max_latency = cycle - stamp;
    end
    if (ctx == probe_ctx && !probe_seen) begin
      probe_seen = 1'b1;
      probe_latency = cycle - stamp;
    end
  endfunction

  function automatic bit spill_matches(spill_t entry, int ctx, bit [31:0] seq, int count, bit [255:0] data, bit eor);
    int index;
    if (int'(entry.ctx) != ctx || entry.seq != seq || int'(entry.count) != count || entry.eor != eor) begin
      return 1'b0;
    end
    for (int i = 0; i < count; i++) begin
      index = int'(seq[4:0]) + i;
      if (entry.data[8*index +: 8] != data[8*index +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A beat the model stored left on spill, so none of its bytes may have
  // left on egress
  function automatic void take_back(int ctx, bit [31:0] seq, int count);
    bit [31:0] key;
    bit [31:0] mask;
    key = row_key(ctx, seq[31:5]);
    mask = 32'(((64'd1 << count) - 64'd1) << seq[4:0]);
    if (!rows.exists(key) || (rows[key].present & mask) != mask) begin
      fail($sformatf("ctx %0d seq %08h count %0d left on spill and on egress", ctx, seq, count));
      return;
    end
    rows[key].present = rows[key].present & ~mask;
    if (rows[key].present == '0) begin
      rows.delete(key);
    end
  endfunction

  function automatic void model_spill(int ctx, bit [31:0] seq, int count, bit [255:0] data, bit eor);
    int     lane;
    int     index;
    spill_t entry;

    lane = ctx % 4;
    spill_beats_total++;
    spill_seen[lane]++;
    forever begin
      index = -1;
      for (int i = 0; i < spill_expect.size(); i++) begin
        if (int'(spill_expect[i].ctx) % 4 == lane) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        fail($sformatf("unexpected spill beat ctx %0d seq %08h count %0d", ctx, seq, count));
        return;
      end
      entry = spill_expect[index];
      if (spill_matches(entry, ctx, seq, count, data, eor)) begin
        if (entry.either) begin
          take_back(ctx, seq, count);
        end
        spill_expect.delete(index);
        return;
      end
      if (!entry.optional) begin
        fail($sformatf("spill ctx %0d seq %08h count %0d eor %0d, expected ctx %0d seq %08h count %0d eor %0d",
                       ctx, seq, count, eor, entry.ctx, entry.seq, entry.count, entry.eor));
        return;
      end
      spill_expect.delete(index);
    end
  endfunction

  // Open or close: the old flow's drained beats may still leave
  function automatic void model_change(int ctx, bit open, bit [31:0] head);
    bit [31:0] keys[$];
    int        lane;

    lane = ctx % 4;
    foreach (old_rows[key]) begin
      if (key[31:27] == 5'(ctx)) begin
        keys.push_back(key);
      end
    end
    foreach (keys[i]) begin
      old_rows.delete(keys[i]);
    end
    keys.delete();
    foreach (rows[key]) begin
      if (key[31:27] == 5'(ctx)) begin
        keys.push_back(key);
      end
    end
    foreach (keys[i]) begin
      old_rows[keys[i]] = rows[keys[i]];
      rows.delete(keys[i]);
    end
    old_valid[ctx] = ctx_open[ctx];
    old_head[ctx] = ctx_head[ctx];

    ctx_open[ctx] = open;
    ctx_head[ctx] = open ? head : '0;
    ctx_epoch[ctx] = ctx_epoch[ctx] + 4'd1;
    stale_hi[lane] += since_change[ctx];
    since_change[ctx] = 0;
    ctx_run_beats[ctx] = 0;
    run_expect[ctx] = 0;
    if (lane_in_run[lane] && lane_run_ctx[lane] == ctx) begin
      lane_in_run[lane] = 1'b0;
    end
    foreach (spill_expect[i]) begin
      if (int'(spill_expect[i].ctx) == ctx) begin
        spill_expect[i].optional = 1'b1;
      end
    end
  endfunction

  // CORE SIDE DRIVER AND MONITORS

  ing_item_t ing_queue[$];
  ing_item_t ing_current;
  bit        ing_have;
  bit        ing_flush;
  int        ing_idle_left;
  longint    ing_accepted;
  longint    last_activity_cycle; // last transfer or offered output

  int        egr_mode;            // 0 ready, 1 held low, 2 random
  int        egr_percent;
  int        spl_mode;
  int        spl_percent;

  bit        ready_watch;         // ing_ready must stay high while there is room
  int        ready_low_cycles;
  bit        hang_watch;          // ing_ready may not stay low for long
  int        hang_cycles;
  int        hang_longest;
  bit        release_watch;
  int        release_edges;
  int        first_ready_edge;
  bit        first_ready_valid;

  bit         egr_hold;
  bit [4:0]   egr_hold_ctx;
  bit [31:0]  egr_hold_seq;
  bit [5:0]   egr_hold_count;
  bit         egr_hold_eor;
  bit [255:0] egr_hold_data;
  bit         spl_hold;
  bit [4:0]   spl_hold_ctx;
  bit [31:0]  spl_hold_seq;
  bit [5:0]   spl_hold_count;
  bit         spl_hold_eor;
  bit [255:0] spl_hold_data;

  function automatic bit ready_draw(int mode, int percent);
    if (mode == 0) begin
      return 1'b1;
    end
    if (mode == 1) begin
      return 1'b0;
    end
    return $urandom_range(99) < percent;
  endfunction

  // Payload must hold while valid is high and ready low
  function automatic void hold_checks();
    if (egr_hold && core_rst_n) begin
      if (!egr_valid || egr_ctx != egr_hold_ctx || egr_seq != egr_hold_seq || egr_count != egr_hold_count ||
          egr_eor != egr_hold_eor || valid_bytes(egr_data, egr_seq, egr_count) != egr_hold_data) begin
        fail("egress beat changed or withdrawn while egr_ready was low");
      end
    end
    if (spl_hold && core_rst_n) begin
      if (!spl_valid || spl_ctx != spl_hold_ctx || spl_seq != spl_hold_seq || spl_count != spl_hold_count ||
          spl_eor != spl_hold_eor || valid_bytes(spl_data, spl_seq, spl_count) != spl_hold_data) begin
        fail("spill beat changed or withdrawn while spl_ready was low");
      end
    end
    egr_hold = core_rst_n && egr_valid && !egr_ready;
    egr_hold_ctx = egr_ctx;
    egr_hold_seq = egr_seq;
    egr_hold_count = egr_count;
    egr_hold_eor = egr_eor;
    egr_hold_data = valid_bytes(egr_data, egr_seq, egr_count);
    spl_hold = core_rst_n && spl_valid && !spl_ready;
    spl_hold_ctx = spl_ctx;
    spl_hold_seq = spl_seq;
    spl_hold_count = spl_count;
    spl_hold_eor = spl_eor;
    spl_hold_data = valid_bytes(spl_data, spl_seq, spl_count);
  endfunction

  function automatic void ingress_step();
    if (ing_valid && ing_ready) begin
      if (!core_rst_n) begin
        fail("ing_ready high during core reset");
      end
      ing_accepted++;
      model_ingress(ing_current, cycle);
      ing_have = 1'b0;
    end
    if (ing_flush) begin
      ing_have = 1'b0;
      ing_idle_left = 0;
      ing_flush = 1'b0;
    end
    if (!ing_have) begin
      if (ing_idle_left > 0) begin
        ing_idle_left--;
      end else if (ing_queue.size() > 0) begin
        if (ing_queue[0].idle > 0) begin
          ing_idle_left = ing_queue[0].idle - 1;
        end else begin
          ing_current = ing_queue[0];
          ing_have = 1'b1;
        end
        void'(ing_queue.pop_front());
      end
    end
  endfunction

  always @(posedge core_clk) begin : core_edge
    cycle = cycle + 1;

    // reset gating and release
    if (!core_rst_n && cycle > 3 && $time > core_rst_fall && (ing_ready || egr_valid || spl_valid)) begin
      fail("ing_ready, egr_valid or spl_valid high during core reset");
    end
    if (release_watch && core_rst_n) begin
      release_edges++;
      if (ing_ready) begin
        release_watch = 1'b0;
        first_ready_edge = release_edges;
        first_ready_valid = ing_valid;
      end else if (release_edges > 9) begin
        fail("ing_ready still low 9 cycles after core reset");
      end
    end
    if (!core_rst_n && ing_valid && ing_ready) begin
      fail("ingress transfer during core reset");
    end
    if (ready_watch && core_rst_n && !ing_ready && !ing_fill_warn) begin
      fail("ing_ready fell during ring reset with room in the ingress buffer");
    end

    // ing_ready falls for lack of room only after ing_fill_warn
    if (core_rst_n && !release_watch && !ing_ready && !ing_fill_warn) begin
      ready_low_cycles++;
      if (ready_low_cycles >= 4) begin
        fail("ing_ready low for 4 cycles without ing_fill_warn");
      end
    end else begin
      ready_low_cycles = 0;
    end

    // ingress hang
    if (hang_watch && core_rst_n && !ing_ready) begin
      hang_cycles++;
      if (hang_cycles > hang_longest) begin
        hang_longest = hang_cycles;
      end
      if (hang_cycles >= 200) begin
        fail("ingress hang, ing_ready low for 200 cycles");
      end
    end else begin
      hang_cycles = 0;
    end

    // outputs
    hold_checks();
    if (egr_valid || spl_valid || (ing_valid && ing_ready)) begin
      last_activity_cycle = cycle;
    end
    if (core_rst_n && egr_valid && egr_ready) begin
      if (int'(egr_ctx) == log_ctx) begin
        log_seq.push_back(egr_seq);
        log_eor.push_back(egr_eor);
      end
      model_egress(int'(egr_ctx), egr_seq, int'(egr_count), egr_data, egr_eor);
    end
    if (core_rst_n && spl_valid && spl_ready) begin
      model_spill(int'(spl_ctx), spl_seq, int'(spl_count), spl_data, spl_eor);
    end

    // ingress
    ingress_step();
    ing_valid <= ing_have;
    ing_data <= ing_current.data;
    ing_ctx <= ing_current.ctx;
    ing_seq <= ing_current.seq;
    ing_count <= ing_current.count;
    ing_eor <= ing_current.eor;
    egr_ready <= ready_draw(egr_mode, egr_percent);
    spl_ready <= ready_draw(spl_mode, spl_percent);
  end

  // A reset that falls in the same time step as a clock edge is not yet
  // seen by the design when the edge's checks run
  time core_rst_fall;

  always @(negedge core_rst_n) begin
    core_rst_fall = $time;
    model_reset();
    #0.01;
    if (ing_ready || egr_valid || spl_valid) begin
      fail("ing_ready, egr_valid or spl_valid high just after core_rst_n fell");
    end
  end

  always @(posedge core_rst_n) begin
    release_watch = 1'b1;
    release_edges = 0;
    first_ready_edge = 0;
  end

  // RING DRIVER AND MONITOR

  typedef struct packed {
    bit [63:0] edge_number;
    bit [63:0] flit;
  } pass_t;

  bit [63:0] ring_tx[$];
  pass_t     pass_expect[$];
  longint    ring_sent_edge;      // edge at which the last flit is sampled
  longint    ring_sent_count;
  longint    ring_handled_edge;   // first edge that must handle flits
  bit        tag_wait[256];
  bit        resp_have[256];
  bit [63:0] resp_flit[256];
  longint    resp_edge[256];
  longint    request_edge[256];   // edge at which the request was sampled
  int        next_tag;

  always @(negedge ring_clk) begin : ring_drive
    bit [63:0] flit;
    bit [63:0] passed;
    if (ring_tx.size() > 0) begin
      flit = ring_tx.pop_front();
      ring_in_valid = 1'b1;
      ring_in_flit = flit;
      ring_sent_edge = ring_edge + 1;
      ring_sent_count++;
      if (!flit[63]) begin
        request_edge[flit[55:48]] = ring_sent_edge;
      end
      if (ring_rst_n && ring_sent_edge >= ring_handled_edge && (flit[63] || flit[60:56] != 5'd0)) begin
        passed = flit;
        if (!flit[63]) begin
          passed[60:56] = flit[60:56] - 5'd1;
        end
        pass_expect.push_back('{64'(ring_sent_edge + 2), passed});
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_flit = {$urandom, $urandom};
    end
  end

  always @(posedge ring_clk) begin : ring_monitor
    bit [63:0] flit;
    bit [7:0]  tag;
    ring_edge = ring_edge + 1;
    if (!ring_rst_n) begin
      if (ring_out_valid) begin
        fail("ring_out_valid high during ring reset");
      end
    end else if (pass_expect.size() > 0 && longint'(pass_expect[0].edge_number) == ring_edge) begin
      if (!ring_out_valid || ring_out_flit != pass_expect[0].flit) begin
        fail($sformatf("ring: flit %016h should have been passed on as %016h", ring_out_flit, pass_expect[0].flit));
      end
      void'(pass_expect.pop_front());
    end else if (ring_out_valid) begin
      flit = ring_out_flit;
      tag = flit[55:48];
      if (!flit[63]) begin
        fail($sformatf("ring: unexpected request flit %016h on ring_out", flit));
      end else if (flit[60:56] != 5'd0) begin
        fail($sformatf("ring: response flit %016h with hops not zero", flit));
      end else if (!tag_wait[tag] || resp_have[tag]) begin
        fail($sformatf("ring: response flit %016h with no request waiting for it", flit));
      end else begin
        resp_have[tag] = 1'b1;
        resp_flit[tag] = flit;
        resp_edge[tag] = ring_edge;
      end
    end
  end

  always @(negedge ring_rst_n) begin
    pass_expect.delete();
    for (int t = 0; t < 256; t++) begin
      tag_wait[t] = 1'b0;
    end
    #0.01;
    if (ring_out_valid) begin
      fail("ring_out_valid high just after ring_rst_n fell");
    end
  end

  always @(posedge ring_rst_n) begin
    ring_handled_edge = ring_edge + 4;
  end

  // RING ACCESSES

  function automatic int claim_tag();
    int tag;
    tag = next_tag;
    next_tag = (next_tag + 1) % 128;
    tag_wait[tag] = 1'b1;
    resp_have[tag] = 1'b0;
    return tag;
  endfunction

  function automatic void send_request(int tag, bit write, bit [15:0] addr, bit [31:0] data, bit [4:0] hops = 5'd0);
    ring_tx.push_back(make_flit(1'b0, write, 1'b0, hops, 8'(tag), addr, data));
  endfunction

  task automatic wait_response(int tag, int limit = 400);
    int n;
    n = 0;
    while (!resp_have[tag]) begin
      @(posedge ring_clk);
      n++;
      if (n > limit) begin
        fail($sformatf("ring: no response for tag %0d in %0d ring cycles", tag, limit));
        return;
      end
    end
  endtask

  function automatic void check_response(int tag, bit write, bit [15:0] addr);
    bit [63:0] flit;
    flit = resp_flit[tag];
    if (flit[62] != write || flit[47:32] != addr) begin
      fail($sformatf("ring: response %016h does not echo write %0d address %04h", flit, write, addr));
    end
    if (flit[61] && (flit[31:0] < 1 || flit[31:0] > 3)) begin
      fail($sformatf("ring: error response %016h with unknown code", flit));
    end
    if (!flit[61] && write && flit[31:0] != 0) begin
      fail($sformatf("ring: write response %016h carries data", flit));
    end
  endfunction

  // Every access goes through one process, because Verilator copies a task
  // into each of its callers and the bench would grow to tens of megabytes
  // of C++.
  bit        access_pending;
  bit        access_write;
  bit [15:0] access_addr;
  bit [31:0] access_wdata;
  bit [31:0] access_rdata;
  int        access_code;

  initial begin : ring_server
    int tag;
    access_pending = 1'b0;
    forever begin
      @(negedge ring_clk);
      if (access_pending) begin
        for (int attempt = 0; attempt < 200; attempt++) begin
          tag = claim_tag();
          send_request(tag, access_write, access_addr, access_wdata);
          wait_response(tag);
          tag_wait[tag] = 1'b0;
          check_response(tag, access_write, access_addr);
          access_rdata = resp_flit[tag][31:0];
          access_code = resp_flit[tag][61] ? int'(resp_flit[tag][31:0]) : ERR_NONE;
          if (access_code != ERR_BUSY) begin
            break;
          end
          repeat (3) @(posedge ring_clk);
        end
        if (access_code == ERR_BUSY) begin
          fail($sformatf("ring: access to %04h still BUSY after 200 attempts", access_addr));
        end
        access_pending = 1'b0;
      end
    end
  end

  task automatic ring_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                             output bit [31:0] rdata, output int code);
    while (access_pending) begin
      @(negedge ring_clk);
    end
    access_write = write;
    access_addr = addr;
    access_wdata = wdata;
    access_pending = 1'b1;
    while (access_pending) begin
      @(negedge ring_clk);
    end
    rdata = access_rdata;
    code = access_code;
  endtask

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] value);
    int code;
    ring_access(1'b0, addr, '0, value, code);
    if (code != ERR_NONE) begin
      fail($sformatf("read of %04h gave error %0d", addr, code));
    end
  endtask

  task automatic reg_write(input bit [15:0] addr, input bit [31:0] value);
    bit [31:0] data;
    int        code;
    ring_access(1'b1, addr, value, data, code);
    if (code != ERR_NONE) begin
      fail($sformatf("write of %04h gave error %0d", addr, code));
    end
  endtask

  task automatic expect_reg(input bit [15:0] addr, input bit [31:0] value, input string name);
    bit [31:0] data;
    reg_read(addr, data);
    if (data != value) begin
      fail($sformatf("%s (%04h) reads %08h, expected %08h", name, addr, data, value));
    end
  endtask

  task automatic expect_error(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input int code,
                              input string name);
    bit [31:0] data;
    int        got;
    ring_access(write, addr, wdata, data, got);
    if (got != code) begin
      fail($sformatf("%s of %s (%04h) gave code %0d, expected %0d", write ? "write" : "read", name, addr, got, code));
    end
  endtask

  // TRAFFIC

  function automatic void push_beat(int ctx, bit [31:0] seq, int count, bit eor, bit [31:0] salt);
    ing_item_t item;
    item.data = beat_data(ctx, seq, count, salt);
    item.ctx = 5'(ctx);
    item.seq = seq;
    item.count = 6'(count);
    item.eor = eor;
    item.idle = 0;
    ing_queue.push_back(item);
  endfunction

  function automatic void push_run(int ctx, bit [31:0] seq, int bytes, bit [31:0] salt);
    int n;
    while (bytes > 0) begin
      n = (bytes > 32) ? 32 : bytes;
      push_beat(ctx, seq, n, bytes == n, salt);
      seq = seq + 32'(n);
      bytes = bytes - n;
    end
  endfunction

  function automatic void push_idle(int cycles);
    ing_item_t item;
    item = '0;
    item.idle = cycles;
    ing_queue.push_back(item);
  endfunction

  // In-order runs of whole beats from the context's next sequence number
  function automatic void push_next(int ctx, int beats);
    push_run(ctx, gen_seq[ctx], 32 * beats, ctx_salt[ctx]);
    gen_seq[ctx] = gen_seq[ctx] + 32'(32 * beats);
  endfunction

  function automatic int ahead_beats(int ctx);
    bit [31:0] d;
    d = gen_seq[ctx] - ctx_head[ctx];
    return int'(d[31:5]);
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic wait_ingress_sent(int limit = 100000);
    int n;
    n = 0;
    @(negedge core_clk);
    while (ing_queue.size() > 0 || ing_have || ing_idle_left > 0) begin
      @(negedge core_clk);
      n++;
      if (n > limit) begin
        fail($sformatf("ingress stalled with %0d beats queued (ing_ready %0d)", ing_queue.size(), ing_ready));
        return;
      end
    end
  endtask

  function automatic bit ctx_queued(int ctx);
    if (ing_have && int'(ing_current.ctx) == ctx) begin
      return 1'b1;
    end
    foreach (ing_queue[i]) begin
      if (ing_queue[i].idle == 0 && int'(ing_queue[i].ctx) == ctx) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_ctx_sent(int ctx);
    int n;
    n = 0;
    while (ctx_queued(ctx)) begin
      @(negedge core_clk);
      n++;
      if (n > 100000) begin
        fail($sformatf("beats of ctx %0d never left the ingress queue", ctx));
        return;
      end
    end
  endtask

  task automatic wait_delivered(int ctx, bit [31:0] seq, int limit, string what);
    int n;
    n = 0;
    while (seq_before(ctx_head[ctx], seq)) begin
      @(negedge core_clk);
      n++;
      if (n > limit) begin
        fail($sformatf("%s: ctx %0d delivered up to %08h, not %08h, within %0d cycles", what, ctx, ctx_head[ctx],
                       seq, limit));
        return;
      end
    end
  endtask

  // Keeps the enabled contexts fed with in-order runs, at most max_ahead
  // beats beyond what egress delivered.
  task automatic traffic_loop(int max_ahead, int run_max);
    int ctx;
    int n;
    ctx = 0;
    while (traffic_run) begin
      @(negedge core_clk);
      if (ing_queue.size() > 8) begin
        continue;
      end
      for (int k = 0; k < 32; k++) begin
        ctx = (ctx + 1) % 32;
        if (traffic_enable[ctx] && ahead_beats(ctx) + run_max <= max_ahead) begin
          break;
        end
      end
      if (!traffic_enable[ctx] || ahead_beats(ctx) + run_max > max_ahead) begin
        continue;
      end
      n = $urandom_range(run_max, 1);
      push_next(ctx, n);
    end
  endtask

  // CONTEXT CONTROL AND CHECKS

  task automatic open_ctx(int ctx, bit [31:0] head);
    wait_ctx_sent(ctx);
    model_change(ctx, 1'b1, head);
    ctx_salt[ctx] = $urandom;
    gen_seq[ctx] = head;
    reg_write(ADDR_OPEN + 16'(4 * ctx), head);
  endtask

  task automatic close_ctx(int ctx);
    wait_ctx_sent(ctx);
    model_change(ctx, 1'b0, '0);
    reg_write(ADDR_CLOSE + 16'(4 * ctx), '0);
  endtask

  task automatic set_policy(int ctx, bit overwrite);
    ctx_policy[ctx] = overwrite;
    reg_write(context_addr(ctx, LANE_CTRL), {31'd0, overwrite});
  endtask

  function automatic bit [31:0] random_head(bit aligned);
    bit [31:0] head;
    head = $urandom;
    if (aligned) begin
      head[4:0] = '0;
    end
    return head;
  endfunction

  task automatic wait_outputs_idle(int idle_cycles, int limit, string what);
    int n;
    n = 0;
    while (cycle - last_activity_cycle < idle_cycles) begin
      @(negedge core_clk);
      n++;
      if (n > limit) begin
        fail($sformatf("%s: outputs never went idle", what));
        return;
      end
    end
  endtask

  // Everything sent has left: no stored byte at any head, no spill owed
  task automatic quiesce_job();
    egr_mode = 0;
    spl_mode = 0;
    wait_ingress_sent();
    wait_outputs_idle(80, 50000, "quiesce");
    for (int c = 0; c < 32; c++) begin
      if (ctx_open[c] && byte_present(c, ctx_head[c])) begin
        fail($sformatf("ctx %0d: stored bytes from seq %08h never left on egress", c, ctx_head[c]));
      end
    end
    foreach (spill_expect[i]) begin
      if (!spill_expect[i].optional) begin
        fail($sformatf("spill beat ctx %0d seq %08h count %0d never left", spill_expect[i].ctx, spill_expect[i].seq,
                       spill_expect[i].count));
      end
    end
    spill_expect.delete();
    old_rows.delete();
    for (int c = 0; c < 32; c++) begin
      old_valid[c] = 1'b0;
      since_change[c] = 0;
    end
  endtask

  task automatic check_bounds(input bit [15:0] addr, inout longint low, inout longint high, input string name);
    bit [31:0] value;
    reg_read(addr, value);
    if (longint'(value) < low || longint'(value) > high) begin
      if (low == high) begin
        fail($sformatf("%s (%04h) reads %0d, expected %0d", name, addr, value, low));
      end else begin
        fail($sformatf("%s (%04h) reads %0d, expected %0d to %0d", name, addr, value, low, high));
      end
    end
    low = longint'(value);
    high = longint'(value);
  endtask

  // Counters and per-context registers against the model, after quiesce
  task automatic check_registers_job(bit [31:0] contexts);
    longint spill_count;
    expect_reg(ADDR_EGRESS_BEATS, 32'(egress_beats_total), "EGRESS_BEATS");
    expect_reg(ADDR_SPILL_BEATS, 32'(spill_beats_total), "SPILL_BEATS");
    expect_reg(ADDR_MALFORMED, 32'(malformed_total), "MALFORMED");
    expect_reg(ADDR_FILL_LEVEL, 32'd0, "FILL_LEVEL");
    for (int l = 0; l < 4; l++) begin
      check_bounds(lane_addr(l, LANE_BEHIND_BYTES), behind_lo[l], behind_hi[l], $sformatf("lane %0d BEHIND_BYTES", l));
      spill_count = spill_seen[l];
      check_bounds(lane_addr(l, LANE_SPILL_BEATS), spill_count, spill_seen[l], $sformatf("lane %0d SPILL_BEATS", l));
      check_bounds(lane_addr(l, LANE_MISMATCH_BEATS), mismatch_lo[l], mismatch_hi[l],
                   $sformatf("lane %0d MISMATCH_BEATS", l));
      check_bounds(lane_addr(l, LANE_STALE_BEATS), stale_lo[l], stale_hi[l], $sformatf("lane %0d STALE_BEATS", l));
      expect_reg(lane_addr(l, LANE_STATUS), 32'd0, $sformatf("lane %0d STATUS", l));
    end
    for (int c = 0; c < 32; c++) begin
      if (contexts[c]) begin
        expect_reg(context_addr(c, LANE_CTRL), {30'd0, ctx_open[c], ctx_policy[c]}, $sformatf("CTRL of ctx %0d", c));
        expect_reg(ADDR_EPOCH + 16'(4 * c), {28'd0, ctx_epoch[c]}, $sformatf("EPOCH[%0d]", c));
        if (ctx_open[c]) begin
          expect_reg(context_addr(c, LANE_HEAD), ctx_head[c], $sformatf("HEAD of ctx %0d", c));
          expect_reg(context_addr(c, LANE_BEATS), 32'(complete_rows(c)), $sformatf("BEATS of ctx %0d", c));
        end
      end
    end
  endtask

  // Quiesce and the register check run in one process for the same reason.
  int        job_kind;            // 0 none, 1 quiesce, 2 register check
  bit [31:0] job_contexts;

  initial begin : check_server
    job_kind = 0;
    forever begin
      @(negedge core_clk);
      if (job_kind == 1) begin
        quiesce_job();
        job_kind = 0;
      end else if (job_kind == 2) begin
        check_registers_job(job_contexts);
        job_kind = 0;
      end
    end
  end

  task automatic quiesce();
    job_kind = 1;
    while (job_kind != 0) begin
      @(negedge core_clk);
    end
  endtask

  task automatic check_registers(bit [31:0] contexts);
    job_contexts = contexts;
    job_kind = 2;
    while (job_kind != 0) begin
      @(negedge core_clk);
    end
  endtask

  task automatic bench_defaults();
    egr_percent = 100;
    spl_percent = 100;
    egr_hold = 1'b0;
    spl_hold = 1'b0;
    ready_watch = 1'b0;
    ready_low_cycles = 0;
    hang_watch = 1'b0;
    hang_cycles = 0;
    spill_either = 1'b0;
    release_watch = 1'b0;
    probe_ctx = -1;
    probe_seen = 1'b0;
    log_ctx = -1;
  endtask

  task automatic bench_reset();
    @(negedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ing_queue.delete();
    ing_flush = 1'b1;
    traffic_run = 1'b0;
    for (int c = 0; c < 32; c++) begin
      traffic_enable[c] = 1'b0;
    end
    egr_mode = 0;
    spl_mode = 0;
    #60;
    ring_rst_n = 1'b1;
    #7.3;
    core_rst_n = 1'b1;
    wait_core(12);
    wait_ring(5);
  endtask

  task automatic measure(int cycles, output longint egress_beats, output longint egress_bytes,
                         output longint ingress_beats);
    longint beats0;
    longint bytes0;
    longint accepted0;
    @(negedge core_clk);
    beats0 = egress_beats_total;
    bytes0 = egress_bytes_total;
    accepted0 = ing_accepted;
    wait_core(cycles);
    egress_beats = egress_beats_total - beats0;
    egress_bytes = egress_bytes_total - bytes0;
    ingress_beats = ing_accepted - accepted0;
  endtask

  task automatic wait_accepted(longint beats);
    int n;
    n = 0;
    while (ing_accepted < beats) begin
      @(negedge core_clk);
      n++;
      if (n > 100000) begin
        fail("ingress never took the expected beats");
        return;
      end
    end
  endtask

  // TESTS

  // Full aligned in-order beats over all 32 contexts
  task automatic test_workload();
    int     ctx;
    int     total;
    int     n;
    longint egress_beats;
    longint egress_bytes;
    longint ingress_beats;
    longint start;
    real    gbps;

    bench_reset();
    for (int c = 0; c < 32; c++) begin
      open_ctx(c, random_head(1'b1));
    end

    @(negedge core_clk);
    start = ing_accepted;
    ctx = 0;
    total = 0;
    while (total < 3800) begin
      n = $urandom_range(6, 1);
      push_next(ctx, n);
      total += n;
      ctx = (ctx + 1) % 32;
    end

    wait_accepted(start + 400);
    measure(3000, egress_beats, egress_bytes, ingress_beats);
    gbps = real'(egress_bytes) * 8.0 / (3000.0 * period_ns);
    $display("FIGURE throughput_gbps %.2f", gbps);
    $display("workload: %0d egress beats, %0d ingress beats in 3000 cycles, latency up to %0d cycles",
             egress_beats, ingress_beats, max_latency);
    if (egress_beats < 3000 || ingress_beats < 3000) begin
      fail($sformatf("%0d egress and %0d ingress beats in 3000 cycles, expected one per cycle",
                     egress_beats, ingress_beats));
    end

    quiesce();
    check_registers('1);
  endtask

  // One run of 200 full beats into an idle context, which fits its window
  // only if the lane drains while the run arrives. With egress held low in
  // its middle, every beat must leave on egress or on spill.
  task automatic jumbo_run(int ctx, int stall_at, int stall_cycles);
    bit [31:0] start;
    longint    accepted_start;
    longint    first_cycle;
    longint    last_cycle;
    longint    egress_start;
    longint    spill_start;
    bit [31:0] delivered;
    longint    spilled;

    start = gen_seq[ctx];
    accepted_start = ing_accepted;
    egress_start = egress_beats_total;
    spill_start = spill_beats_total;
    hang_longest = 0;
    hang_watch = 1'b1;
    spill_either = (stall_cycles > 0);
    push_next(ctx, 200);
    wait_accepted(accepted_start + 1);
    first_cycle = cycle;
    fork
      if (stall_cycles > 0) begin
        wait_accepted(accepted_start + stall_at);
        egr_mode = 1;
        wait_core(stall_cycles);
        egr_mode = 0;
      end
      begin
        wait_accepted(accepted_start + 200);
        last_cycle = cycle;
      end
    join
    $display("jumbo run: 200 beats accepted in %0d cycles, ing_ready low for at most %0d cycles in a row",
             last_cycle - first_cycle + 1, hang_longest);
    quiesce();
    hang_watch = 1'b0;
    spill_either = 1'b0;

    delivered = ctx_head[ctx] - start;
    spilled = spill_beats_total - spill_start;
    $display("jumbo run: egress held low for %0d cycles, %0d bytes in %0d egress beats, %0d spill beats",
             stall_cycles, delivered, egress_beats_total - egress_start, spilled);
    if (stall_cycles == 0 && (delivered != 32'd6400 || spilled != 0)) begin
      fail($sformatf("jumbo run: %0d of 6400 bytes delivered and %0d beats spilled", delivered, spilled));
    end
    if (stall_cycles > 0 && (spilled == 0 || longint'(delivered) + 32 * spilled != 6400)) begin
      fail($sformatf("jumbo run with egress held low: %0d bytes delivered and %0d beats spilled", delivered,
                     spilled));
    end
  endtask

  // One context at full rate, then one lane, then backpressure
  task automatic test_one_context();
    longint egress_beats;
    longint egress_bytes;
    longint ingress_beats;
    longint start;
    int     total;
    int     n;
    int     ctx;
    bit [31:0] lane2;

    bench_reset();
    open_ctx(6, random_head(1'b1));
    jumbo_run(6, 60, 300);
    open_ctx(6, random_head(1'b1));
    jumbo_run(6, 0, 0);

    open_ctx(6, random_head(1'b1));
    @(negedge core_clk);
    start = ing_accepted;
    total = 0;
    while (total < 2500) begin
      n = $urandom_range(64, 1);
      push_next(6, n);
      total += n;
    end
    wait_accepted(start + 300);
    measure(2000, egress_beats, egress_bytes, ingress_beats);
    $display("one context: %0d egress beats, %0d ingress beats in 2000 cycles (%.2f Gb/s)", egress_beats,
             ingress_beats, real'(egress_bytes) * 8.0 / (2000.0 * period_ns));
    if (egress_beats < 2000 || ingress_beats < 2000) begin
      fail($sformatf("one context, %0d egress and %0d ingress beats in 2000 cycles, expected one per cycle",
                     egress_beats, ingress_beats));
    end
    quiesce();

    // all eight contexts of lane 2
    lane2 = '0;
    for (int c = 2; c < 32; c += 4) begin
      lane2[c] = 1'b1;
      if (c != 6) begin
        open_ctx(c, random_head(1'b1));
      end
    end
    @(negedge core_clk);
    start = ing_accepted;
    total = 0;
    ctx = 2;
    while (total < 2300) begin
      n = $urandom_range(4, 1);
      push_next(ctx, n);
      total += n;
      ctx = (ctx + 4) % 32;
    end
    wait_accepted(start + 200);
    measure(2000, egress_beats, egress_bytes, ingress_beats);
    $display("one lane: %0d egress beats, %0d ingress beats in 2000 cycles", egress_beats, ingress_beats);
    if (egress_beats < 2000 || ingress_beats < 2000) begin
      fail($sformatf("one lane, %0d egress and %0d ingress beats in 2000 cycles, expected one per cycle",
                     egress_beats, ingress_beats));
    end
    quiesce();

    // random backpressure on egress
    egr_mode = 2;
    egr_percent = 50;
    traffic_enable[6] = 1'b1;
    traffic_enable[10] = 1'b1;
    traffic_run = 1'b1;
    fork
      traffic_loop(40, 8);
      begin
        wait_core(2500);
        traffic_run = 1'b0;
      end
    join
    for (int c = 0; c < 32; c++) begin
      traffic_enable[c] = 1'b0;
    end
    quiesce();
    check_registers(lane2);
  endtask

  // Random pieces of an in-order region, sent in a random order
  function automatic void push_region_pieces(int ctx, bit [31:0] base, int bytes, bit [31:0] salt, int order,
                                             int max_piece);
    bit [31:0] starts[$];
    int        sizes[$];
    int        offset;
    int        n;
    int        j;
    bit [31:0] seq_swap;
    int        size_swap;

    offset = 0;
    while (offset < bytes) begin
      n = $urandom_range(max_piece, 1);
      if (n > bytes - offset) begin
        n = bytes - offset;
      end
      starts.push_back(base + 32'(offset));
      sizes.push_back(n);
      offset += n;
    end
    if (order == 1) begin
      for (int i = starts.size() - 1; i > 0; i--) begin
        j = $urandom_range(i, 0);
        seq_swap = starts[i];
        starts[i] = starts[j];
        starts[j] = seq_swap;
        size_swap = sizes[i];
        sizes[i] = sizes[j];
        sizes[j] = size_swap;
      end
    end
    if (order == 2) begin
      for (int i = starts.size() - 1; i >= 0; i--) begin
        push_run(ctx, starts[i], sizes[i], salt);
      end
    end else begin
      foreach (starts[i]) begin
        push_run(ctx, starts[i], sizes[i], salt);
      end
    end
  endfunction

  // Gap fills by partial beats, partial beats during a long drain, random mix
  task automatic test_gaps();
    bit [31:0] base;
    bit [31:0] seq;
    longint    latency;
    int        ctx;
    int        pieces;
    int        kind;
    int        n;

    bench_reset();
    for (int c = 0; c < 8; c++) begin
      open_ctx(c, random_head(c < 4));
    end

    // use every payload slot once so that stale rows hold other data
    for (int i = 0; i < 70; i++) begin
      for (int c = 0; c < 8; c++) begin
        push_next(c, 1);
      end
    end
    quiesce();

    // beats beyond a gap, then the gap filled in partial pieces
    for (int round = 0; round < 6; round++) begin
      for (int c = 0; c < 8; c++) begin
        base = gen_seq[c];
        push_region_pieces(c, base + 4 * 32, 8 * 32, ctx_salt[c], 0, 64);
      end
      for (int c = 0; c < 8; c++) begin
        base = gen_seq[c];
        push_region_pieces(c, base, 4 * 32, ctx_salt[c], round % 3, 31);
        gen_seq[c] = base + 12 * 32;
      end
      if (round % 2 == 1) begin
        quiesce();
      end
    end
    quiesce();
    check_registers(32'h0000_00FF);

    // partial beats into lane 1 while it drains 64 beats of ctx 1
    base = gen_seq[1];
    push_run(1, base + 32, 63 * 32, ctx_salt[1]);
    quiesce();
    @(negedge core_clk);
    run_expect[1] = 64;
    push_run(1, base, 32, ctx_salt[1]);
    gen_seq[1] = base + 64 * 32;
    for (int i = 0; i < 6; i++) begin
      n = $urandom_range(24, 8);
      push_run(5, gen_seq[5], n, ctx_salt[5]);
      gen_seq[5] = gen_seq[5] + 32'(n);
    end
    probe_ctx = 2;
    probe_seen = 1'b0;
    push_next(2, 8);
    wait_delivered(2, gen_seq[2], 400, "beats of lane 2 behind partial beats of lane 1");
    latency = probe_latency;
    probe_ctx = -1;
    $display("gaps: lane 2 beat behind 6 partial beats of draining lane 1 left after %0d cycles", latency);
    if (latency > 40) begin
      fail($sformatf("partial beats into draining lane 1 held up lane 2 for %0d cycles (limit 40)", latency));
    end
    quiesce();

    // random mix with backpressure
    for (int c = 0; c < 8; c++) begin
      set_policy(c, $urandom_range(1, 0));
    end
    egr_mode = 2;
    egr_percent = 70;
    spl_mode = 2;
    spl_percent = 60;
    pieces = 0;
    while (pieces < 1500) begin
      @(negedge core_clk);
      if (ing_queue.size() > 12) begin
        continue;
      end
      if (pieces % 300 == 150) begin
        egr_mode = 1;
        wait_core(150);
        egr_mode = 2;
      end
      ctx = $urandom_range(7, 0);
      kind = $urandom_range(99, 0);
      if (kind < 4) begin
        // spill, far beyond anything sent
        seq = {gen_seq[ctx][31:5] + 27'(66 + $urandom_range(20, 0)), 5'($urandom)};
        push_run(ctx, seq, $urandom_range(64, 1), ctx_salt[ctx]);
      end else if (kind < 8) begin
        // behind, already delivered
        n = $urandom_range(40, 1);
        seq = ctx_head[ctx] - 32'($urandom_range(200, n));
        push_run(ctx, seq, n, ctx_salt[ctx]);
      end else if (ahead_beats(ctx) < 40) begin
        n = $urandom_range(300, 1);
        push_region_pieces(ctx, gen_seq[ctx], n, ctx_salt[ctx], $urandom_range(2, 0), 70);
        if (kind < 20) begin
          // identical retransmission of part of the region
          push_region_pieces(ctx, gen_seq[ctx], n, ctx_salt[ctx], 1, 40);
        end
        gen_seq[ctx] = gen_seq[ctx] + 32'(n);
      end
      pieces++;
    end
    quiesce();
    check_registers(32'h0000_00FF);
  endtask

  // A beat stored behind a gap at the head is sent again with other bytes,
  // then with the bytes it holds. Only the first resend under keep-first
  // counts in MISMATCH_BEATS.
  task automatic mismatch_alert(int ctx);
    int        lane;
    bit [31:0] target;
    bit [31:0] salt;
    bit [31:0] count_before;
    bit [31:0] count_after;
    int        rise;
    string     policy_name;

    lane = ctx % 4;
    target = {ctx_head[ctx][31:5] + 27'd2, 5'd0};
    salt = ctx_salt[ctx] ^ 32'h5A5A_0101;
    reg_read(lane_addr(lane, LANE_MISMATCH_BEATS), count_before);
    push_run(ctx, target, 32, ctx_salt[ctx]);
    wait_ingress_sent();
    wait_core(40);
    expect_reg(context_addr(ctx, LANE_BEATS), 32'd1, $sformatf("BEATS of ctx %0d with one row stored", ctx));

    // other bytes
    push_run(ctx, target, 32, salt);
    wait_ingress_sent();
    wait_core(40);
    reg_read(lane_addr(lane, LANE_MISMATCH_BEATS), count_after);
    rise = ctx_policy[ctx] ? 0 : 1;
    policy_name = ctx_policy[ctx] ? "overwrite" : "keep-first";
    $display("mismatch alert: ctx %0d (%s), MISMATCH_BEATS of lane %0d went from %0d to %0d on other bytes",
             ctx, policy_name, lane, count_before, count_after);
    if (count_after - count_before != 32'(rise)) begin
      fail($sformatf("ctx %0d: a resend with other bytes raised MISMATCH_BEATS of lane %0d by %0d, expected %0d",
                     ctx, lane, count_after - count_before, rise));
    end

    // the bytes held
    count_before = count_after;
    push_run(ctx, target, 32, ctx_policy[ctx] ? salt : ctx_salt[ctx]);
    wait_ingress_sent();
    wait_core(40);
    reg_read(lane_addr(lane, LANE_MISMATCH_BEATS), count_after);
    if (count_after != count_before) begin
      fail($sformatf("ctx %0d: a resend with equal bytes raised MISMATCH_BEATS of lane %0d by %0d", ctx, lane,
                     count_after - count_before));
    end

    // the gap, so that the row leaves
    push_run(ctx, ctx_head[ctx], int'(target - ctx_head[ctx]), ctx_salt[ctx]);
    gen_seq[ctx] = target + 32;
    quiesce();
  endtask

  // Keep-first and overwrite on stored bytes behind a gap at the head
  task automatic test_overlap();
    bit [31:0] head;
    bit [31:0] row;
    bit [31:0] salt_b;
    bit [31:0] salt_c;
    bit [31:0] contexts;
    bit [255:0] data;
    ing_item_t item;

    bench_reset();
    contexts = 32'h0000_00FF;
    for (int c = 0; c < 8; c++) begin
      set_policy(c, ((c / 4) + c) % 2);
      open_ctx(c, random_head(c < 4));
    end
    mismatch_alert(0);
    mismatch_alert(1);

    for (int c = 0; c < 8; c++) begin
      head = gen_seq[c];
      row = {head[31:5], 5'd0};
      salt_b = ctx_salt[c] ^ 32'h0F0F_1234;
      salt_c = ctx_salt[c] ^ 32'h7777_0001;

      // rows 2 to 9 stored, row 0 missing
      push_run(c, row + 2 * 32, 8 * 32, ctx_salt[c]);
      // whole row, other data
      push_run(c, row + 3 * 32, 32, salt_b);
      // whole row, same data
      push_run(c, row + 4 * 32, 32, ctx_salt[c]);
      // half old and two new rows
      push_run(c, row + 9 * 32 + 16, 64, salt_b);
      // one byte differs
      item.data = beat_data(c, row + 5 * 32, 32, ctx_salt[c]);
      item.data[8*7 +: 8] = ~item.data[8*7 +: 8];
      item.ctx = 5'(c);
      item.seq = row + 5 * 32;
      item.count = 6'd32;
      item.eor = 1'b1;
      item.idle = 0;
      ing_queue.push_back(item);
      // two overwrites in a row
      push_run(c, row + 6 * 32, 32, salt_b);
      push_run(c, row + 6 * 32, 32, salt_c);
      // middle of a row
      push_run(c, row + 7 * 32 + 10, 11, salt_b);
      // unaligned run over stored and new bytes
      push_run(c, row + 8 * 32 + 20, 100, salt_c);
      gen_seq[c] = row + 12 * 32;
    end
    wait_ingress_sent();
    wait_outputs_idle(60, 5000, "overlap");
    check_registers(contexts);

    // fill the gaps in rows 0, 1 and 11
    for (int c = 0; c < 8; c++) begin
      head = ctx_head[c];
      row = {head[31:5], 5'd0};
      push_run(c, head, int'(row + 2 * 32 - head), ctx_salt[c]);
      push_run(c, row + 11 * 32 + 20, 12, ctx_salt[c]);
    end
    quiesce();
    check_registers(contexts);
  endtask

  // Window edges, behind and spill, across the sequence wrap
  task automatic test_window();
    bit [31:0] heads[8];
    bit [31:0] head;
    bit [26:0] beat;
    bit [31:0] window_end;

    heads[0] = 32'h0000_1000;
    heads[1] = 32'h0000_2013;
    heads[2] = 32'hFFFF_FF00;
    heads[3] = 32'hFFFF_FFF7;
    heads[4] = 32'h7FFF_FFE0;
    heads[5] = 32'h8000_0010;
    heads[6] = 32'h0000_0000;
    heads[7] = 32'hFFFF_F80A;

    bench_reset();
    for (int c = 0; c < 8; c++) begin
      open_ctx(c, heads[c]);
    end

    for (int c = 0; c < 8; c++) begin
      head = heads[c];
      beat = head[31:5];
      // behind
      push_run(c, {beat - 27'd1, 5'd0}, 32, ctx_salt[c]);
      if (head[4:0] >= 5) begin
        push_run(c, head - 5, 5, ctx_salt[c]);
      end
      push_run(c, {beat + 27'h400_0000, 5'd0}, 32, ctx_salt[c]);
      push_run(c, {beat - 27'd64, 5'd0}, 32, ctx_salt[c]);
      // last beat of the window, then a run across its end
      push_run(c, {beat + 27'd63, 5'd0}, 16, ctx_salt[c]);
      push_run(c, {beat + 27'd63, 5'd16}, 32, ctx_salt[c]);
      push_run(c, {beat + 27'd64, 5'd0}, 32, ctx_salt[c]);
      push_run(c, {beat + 27'd62, 5'd0}, 96, ctx_salt[c]);
      // spill far out
      push_run(c, {beat + 27'd65, 5'd3}, 29, ctx_salt[c]);
      push_run(c, {beat + 27'd1000, 5'd0}, 32, ctx_salt[c]);
      push_run(c, {beat + 27'h3FF_FFFF, 5'd0}, 32, ctx_salt[c]);
    end
    wait_ingress_sent();
    wait_outputs_idle(60, 5000, "window edges");
    check_registers(32'h0000_00FF);

    // fill the window, which drains to its end
    for (int c = 0; c < 8; c++) begin
      head = heads[c];
      beat = head[31:5];
      window_end = {beat + 27'd64, 5'd0};
      push_run(c, head, int'({beat + 27'd62, 5'd0} - head), ctx_salt[c]);
      gen_seq[c] = window_end;
    end
    quiesce();
    for (int c = 0; c < 8; c++) begin
      if (ctx_head[c] != gen_seq[c]) begin
        fail($sformatf("ctx %0d drained to %08h, expected the window end %08h", c, ctx_head[c], gen_seq[c]));
      end
    end
    check_registers(32'h0000_00FF);

    // the beats that spilled are now inside the window
    for (int c = 0; c < 8; c++) begin
      push_next(c, 8);
    end
    quiesce();
    for (int c = 0; c < 8; c++) begin
      beat = gen_seq[c][31:5];
      push_run(c, {beat + 27'd63, 5'd0}, 32, ctx_salt[c]);
      push_run(c, {beat + 27'd64, 5'd0}, 32, ctx_salt[c]);
    end
    wait_ingress_sent();
    wait_outputs_idle(60, 5000, "window edges after the head moved");
    check_registers(32'h0000_00FF);
    for (int c = 0; c < 8; c++) begin
      push_next(c, 63);
    end
    quiesce();
    check_registers(32'h0000_00FF);

    // heads in the upper half of the sequence space, beats at 0 to 2047 beyond their window
    for (int c = 0; c < 8; c++) begin
      open_ctx(c, 32'h8000_07E0 + 32'(c) * 32'h0F00_0000);
    end
    for (int c = 0; c < 8; c++) begin
      push_run(c, 32'h0000_0000, 32, ctx_salt[c]);
      push_run(c, 32'h0000_03F0, 40, ctx_salt[c]);
      push_run(c, 32'h0000_07C5, 27, ctx_salt[c]);
    end
    quiesce();
    check_registers(32'h0000_00FF);
  endtask

  // Every malformed case, then minimum-size runs
  task automatic test_malformed();
    bit [31:0] s;
    bit [31:0] s8;
    bit [31:0] s13;
    longint    accepted;

    bench_reset();
    open_ctx(3, random_head(1'b0));
    open_ctx(8, random_head(1'b1));
    open_ctx(13, random_head(1'b0));
    s = gen_seq[3];
    s8 = gen_seq[8];
    s13 = gen_seq[13];

    // count 0 and count 40 inside a run
    push_beat(3, s, 32, 0, ctx_salt[3]);
    push_beat(3, s + 32, 0, 0, ctx_salt[3]);
    push_beat(3, s + 32, 32, 0, ctx_salt[3]);
    push_beat(3, s + 64, 40, 0, ctx_salt[3]);
    push_beat(3, s + 64, 20, 1, ctx_salt[3]);
    s += 84;
    // short beat without eor
    push_beat(3, s, 10, 0, ctx_salt[3]);
    push_beat(3, s + 10, 32, 0, ctx_salt[3]);
    push_beat(3, s + 42, 32, 1, ctx_salt[3]);
    s += 74;
    // sequence gap, then the gap filled
    push_beat(3, s, 32, 0, ctx_salt[3]);
    push_beat(3, s + 32, 32, 0, ctx_salt[3]);
    push_beat(3, s + 100, 32, 1, ctx_salt[3]);
    push_run(3, s + 64, 36, ctx_salt[3]);
    s += 132;
    // context change
    push_beat(3, s, 32, 0, ctx_salt[3]);
    push_beat(8, s8, 32, 1, ctx_salt[8]);
    push_beat(3, s + 32, 16, 1, ctx_salt[3]);
    s += 48;
    s8 += 32;
    // gap and short beat at once
    push_beat(3, s, 32, 0, ctx_salt[3]);
    push_beat(3, s + 40, 12, 0, ctx_salt[3]);
    push_beat(3, s + 32, 8, 1, ctx_salt[3]);
    s += 52;
    // count 0 with eor
    push_beat(3, s, 32, 0, ctx_salt[3]);
    push_beat(3, s + 32, 0, 1, ctx_salt[3]);
    push_beat(3, s + 32, 32, 1, ctx_salt[3]);
    s += 64;
    // counts 33 and 63 outside a run
    push_beat(13, s13, 33, 1, ctx_salt[13]);
    push_beat(13, s13, 63, 0, ctx_salt[13]);
    push_run(13, s13, 50, ctx_salt[13]);
    s13 += 50;
    // short beat without eor, alone
    push_beat(8, s8, 5, 0, ctx_salt[8]);
    s8 += 5;
    // context change onto a short beat without eor
    push_beat(13, s13, 32, 0, ctx_salt[13]);
    push_beat(3, s, 7, 0, ctx_salt[3]);
    s13 += 32;
    s += 7;
    // count 0 with a wrong sequence number inside a run
    push_beat(3, s, 32, 0, ctx_salt[3]);
    push_beat(3, s + 999, 0, 0, ctx_salt[3]);
    push_beat(3, s + 32, 32, 1, ctx_salt[3]);
    s += 64;
    // a dropped beat between a beat of a run and a sequence gap
    push_beat(3, s, 32, 0, ctx_salt[3]);
    push_beat(3, s + 32, 40, 0, ctx_salt[3]);
    push_beat(3, s + 70, 32, 1, ctx_salt[3]);
    push_run(3, s + 32, 38, ctx_salt[3]);
    s += 102;
    push_run(13, s13, 1, ctx_salt[13]);
    s13 += 1;
    quiesce();
    if (malformed_total != 14) begin
      fail($sformatf("bench: %0d malformed beats counted by the model, 14 sent", malformed_total));
    end
    if (ctx_head[3] != s || ctx_head[8] != s8 || ctx_head[13] != s13) begin
      fail("malformed: not every byte of the well-formed runs was delivered");
    end
    check_registers(32'h0000_2108);

    // Single-byte runs of one context, each of which may cost two extra
    // cycles in the lane, for the partial beat and for the bank the drain
    // reads.
    for (int i = 0; i < 700; i++) begin
      push_run(13, s13, 1, ctx_salt[13]);
      s13 += 1;
    end
    wait_core(300);
    accepted = ing_accepted;
    wait_core(400);
    $display("malformed: %0d single-byte runs of one context accepted in 400 cycles", ing_accepted - accepted);
    if (ing_accepted - accepted < 133) begin
      fail($sformatf("%0d single-byte runs accepted in 400 cycles, expected one in three cycles at least",
                     ing_accepted - accepted));
    end
    quiesce();

    // minimum-size runs, then 31-byte runs across beat edges
    for (int i = 0; i < 240; i++) begin
      push_run(13, s13, 1, ctx_salt[13]);
      s13 += 1;
      if (i % 3 == 0) begin
        push_run(8, s8, 1, ctx_salt[8]);
        s8 += 1;
      end
    end
    for (int i = 0; i < 60; i++) begin
      push_run(3, s, 31, ctx_salt[3]);
      s += 31;
    end
    quiesce();
    if (ctx_head[3] != s || ctx_head[8] != s8 || ctx_head[13] != s13) begin
      fail("minimum-size runs: not every byte was delivered");
    end
    check_registers(32'h0000_2108);
  endtask

  // Spill held off while egress streams, egress held off while spill
  // streams, and a full ingress buffer
  task automatic test_stalls();
    longint    egress_beats;
    longint    egress_bytes;
    longint    ingress_beats;
    longint    spilled;
    bit [31:0] level;
    bit [31:0] stale_before[4];
    bit [26:0] beat;
    int        n;

    bench_reset();
    for (int c = 0; c < 12; c++) begin
      if (c < 6 || c >= 8) begin
        open_ctx(c, random_head(1'b1));
      end
    end

    // spill held low with four beats waiting
    spl_mode = 1;
    beat = gen_seq[1][31:5];
    for (int i = 0; i < 4; i++) begin
      push_run(1, {beat + 27'(70 + i), 5'd0}, 32, ctx_salt[1]);
    end
    wait_core(50);
    for (int i = 0; i < 300; i++) begin
      push_next(0, 1);
      push_next(2, 1);
      push_next(3, 1);
      push_next(5, 1);
    end
    wait_core(100);
    measure(1000, egress_beats, egress_bytes, ingress_beats);
    $display("stalls: %0d egress beats in 1000 cycles with spl_ready low", egress_beats);
    if (egress_beats < 900) begin
      fail($sformatf("egress carried %0d beats in 1000 cycles while spl_ready was low", egress_beats));
    end
    wait_ingress_sent();
    for (int c = 0; c < 6; c++) begin
      if (c != 1) begin
        wait_delivered(c, gen_seq[c], 300, "egress with spl_ready low");
      end
    end
    wait_core(200);
    if (spill_beats_total != 0) begin
      fail("spill transfer while spl_ready was low");
    end
    quiesce();

    // egress held low while 200 beats spill
    egr_mode = 1;
    push_next(2, 40);
    beat = gen_seq[3][31:5];
    push_run(3, {beat + 27'd70, 5'd0}, 200 * 32, ctx_salt[3]);
    wait_ingress_sent();
    n = 0;
    while (spill_beats_total < 204) begin
      @(negedge core_clk);
      n++;
      if (n > 600) begin
        fail($sformatf("spill carried %0d of 200 beats in 600 cycles while egr_ready was low",
                       spill_beats_total - 4));
      end
    end
    wait_core(1000 - n);
    quiesce();
    check_registers(32'h0000_0F3F);

    // ingress buffer backed up behind spill beats of lane 1
    reg_write(ADDR_FILL_THRESHOLD, 32'd16);
    expect_reg(ADDR_FILL_THRESHOLD, 32'd16, "FILL_THRESHOLD");
    spl_mode = 1;
    beat = gen_seq[1][31:5];
    push_run(1, {beat + 27'd70, 5'd0}, 100 * 32, ctx_salt[1]);
    wait_ingress_sent();
    wait_core(100);
    reg_read(ADDR_FILL_LEVEL, level);
    $display("stalls: FILL_LEVEL %0d with 100 spill beats held", level);
    if (level < 16 || !ing_fill_warn) begin
      fail($sformatf("FILL_LEVEL %0d, ing_fill_warn %0d with threshold 16", level, ing_fill_warn));
    end
    if (level < 110) begin
      reg_write(ADDR_FILL_THRESHOLD, level + 1);
      wait_core(10);
      if (ing_fill_warn) begin
        fail($sformatf("ing_fill_warn high with FILL_LEVEL %0d below the threshold %0d", level, level + 1));
      end
      reg_write(ADDR_FILL_THRESHOLD, level);
      wait_core(10);
      if (!ing_fill_warn) begin
        fail($sformatf("ing_fill_warn low with FILL_LEVEL %0d at the threshold", level));
      end
    end

    // beats of lanes 0, 2 and 3 wait behind them, then their contexts are re-opened
    for (int l = 0; l < 4; l++) begin
      reg_read(lane_addr(l, LANE_STALE_BEATS), stale_before[l]);
    end
    push_next(8, 6);
    push_next(10, 10);
    push_next(11, 6);
    wait_ingress_sent();
    wait_core(20);
    expect_reg(ADDR_FILL_LEVEL, level + 22, "FILL_LEVEL");
    for (int c = 8; c < 12; c++) begin
      if (c != 9) begin
        open_ctx(c, gen_seq[c] + 32'h0001_0000);
        push_next(c, 5);
      end
    end
    wait_ingress_sent();
    spl_mode = 0;
    quiesce();
    expect_reg(lane_addr(0, LANE_STALE_BEATS), stale_before[0] + 6, "lane 0 STALE_BEATS");
    expect_reg(lane_addr(2, LANE_STALE_BEATS), stale_before[2] + 10, "lane 2 STALE_BEATS");
    expect_reg(lane_addr(3, LANE_STALE_BEATS), stale_before[3] + 6, "lane 3 STALE_BEATS");
    if (ing_fill_warn) begin
      fail("ing_fill_warn still high with the ingress buffer empty");
    end

    // beats of lane 1 behind spill beats of lane 3
    spl_mode = 1;
    beat = gen_seq[3][31:5];
    push_run(3, {beat + 27'd70, 5'd0}, 60 * 32, ctx_salt[3]);
    wait_ingress_sent();
    wait_core(100);
    reg_read(ADDR_FILL_LEVEL, level);
    push_next(9, 6);
    wait_ingress_sent();
    wait_core(20);
    expect_reg(ADDR_FILL_LEVEL, level + 6, "FILL_LEVEL");
    open_ctx(9, gen_seq[9] + 32'h0001_0000);
    push_next(9, 5);
    wait_ingress_sent();
    spl_mode = 0;
    quiesce();
    expect_reg(lane_addr(1, LANE_STALE_BEATS), stale_before[1] + 6, "lane 1 STALE_BEATS");

    // 32 runs held, the one-beat runs spaced by idle cycles
    spl_mode = 1;
    beat = gen_seq[3][31:5];
    push_run(3, {beat + 27'd200, 5'd0}, 60 * 32, ctx_salt[3]);
    wait_ingress_sent();
    wait_core(100);
    reg_read(ADDR_FILL_LEVEL, level);
    if (level == 0) begin
      fail("bench: no spill beat held in the ingress buffer");
    end
    for (int i = 0; i < 31; i++) begin
      push_next(0, 1);
      push_idle(3);
    end
    wait_ingress_sent();
    wait_core(20);
    expect_reg(ADDR_FILL_LEVEL, level + 31, "FILL_LEVEL with 32 runs held");
    spl_mode = 0;
    quiesce();
    reg_write(ADDR_FILL_THRESHOLD, FILL_THRESHOLD_RESET);
    check_registers(32'h0000_0F3F);
  endtask

  // A run within one aligned beat on an idle engine leaves as one beat
  task automatic send_alone(int ctx, bit [31:0] seq, int bytes);
    longint beats_start;
    beats_start = egress_beats_total;
    push_run(ctx, seq, bytes, ctx_salt[ctx]);
    gen_seq[ctx] = seq + 32'(bytes);
    wait_ingress_sent();
    wait_delivered(ctx, gen_seq[ctx], 100, "run on an idle engine");
    wait_core(4);
    if (egress_beats_total - beats_start != 1) begin
      fail($sformatf("ctx %0d: %0d bytes from %08h left in %0d egress beats, expected one", ctx, bytes, seq,
                     egress_beats_total - beats_start));
    end
  endtask

  // Latency on an idle engine, 1460-byte segments and tails
  task automatic test_latency();
    longint    latencies[$];
    longint    reference;
    bit [31:0] start;
    int        ctx;

    bench_reset();
    for (int c = 0; c < 32; c++) begin
      open_ctx(c, random_head(1'b1));
    end

    // single full beats, with and without eor
    for (int c = 0; c < 40; c++) begin
      ctx = c % 32;
      wait_core(30);
      probe_ctx = ctx;
      probe_seen = 1'b0;
      if (c < 32) begin
        push_next(ctx, 1);
      end else begin
        push_beat(ctx, gen_seq[ctx], 32, 1'b0, ctx_salt[ctx]);
      end
      wait_delivered(ctx, gen_seq[ctx] + (c < 32 ? 0 : 32), 100, "single full beat");
      latencies.push_back(probe_latency);
      if (c >= 32) begin
        push_run(ctx, gen_seq[ctx] + 32, 64, ctx_salt[ctx]);
        gen_seq[ctx] = gen_seq[ctx] + 96;
        wait_delivered(ctx, gen_seq[ctx], 100, "rest of run");
      end
    end
    reference = latencies[0];
    foreach (latencies[i]) begin
      if (latencies[i] != reference) begin
        fail($sformatf("latency of a full beat on an idle engine was %0d cycles, earlier %0d", latencies[i],
                       reference));
      end
    end
    $display("latency: full in-order beat on an idle engine leaves after %0d cycles", reference);
    if (reference > 20) begin
      fail($sformatf("latency of a full in-order beat on an idle engine is %0d cycles (limit 20)", reference));
    end
    probe_ctx = -1;

    // 1460-byte segments with a pause after each
    for (int i = 0; i < 32; i++) begin
      ctx = i % 2;
      start = gen_seq[ctx];
      probe_ctx = ctx;
      probe_seen = 1'b0;
      push_run(ctx, start, 1460, ctx_salt[ctx]);
      gen_seq[ctx] = start + 1460;
      wait_ingress_sent();
      wait_delivered(ctx, gen_seq[ctx], 64, "tail of a 1460-byte segment");
      if (start[4:0] == 5'd0 && probe_latency != reference) begin
        fail($sformatf("first beat of an aligned 1460-byte segment left after %0d cycles, expected %0d",
                       probe_latency, reference));
      end
      wait_core(40);
    end
    probe_ctx = -1;

    // back-to-back segments over four contexts, then a pause
    for (int i = 0; i < 48; i++) begin
      ctx = 4 + i % 4;
      push_run(ctx, gen_seq[ctx], 1460, ctx_salt[ctx]);
      gen_seq[ctx] = gen_seq[ctx] + 1460;
    end
    wait_ingress_sent();
    for (int c = 4; c < 8; c++) begin
      wait_delivered(c, gen_seq[c], 200, "tail after back-to-back segments");
    end
    quiesce();

    // partial head rows on every context, each one beat on egress
    for (int c = 0; c < 32; c++) begin
      start = gen_seq[c];
      if (start[4:0] != 5'd0) begin
        send_alone(c, start, 32 - int'(start[4:0]));
      end
      send_alone(c, gen_seq[c], 31);
      send_alone(c, gen_seq[c], 1);
      send_alone(c, gen_seq[c], 5);
      send_alone(c, gen_seq[c], 25);
      send_alone(c, gen_seq[c], 2);
    end

    // half rows ahead of the head on every context
    for (int c = 0; c < 32; c++) begin
      push_run(c, gen_seq[c] + 2 * 32, 16, ctx_salt[c]);
    end
    for (int c = 0; c < 32; c++) begin
      push_run(c, gen_seq[c], 2 * 32, ctx_salt[c]);
    end
    quiesce();
    for (int k = 3; k < 64; k++) begin
      for (int c = 0; c < 32; c++) begin
        push_run(c, gen_seq[c] + 32'(32 * k), 16, ctx_salt[c]);
      end
    end
    for (int k = 2; k < 64; k++) begin
      for (int c = 0; c < 32; c++) begin
        push_run(c, gen_seq[c] + 32'(32 * k + 16), 16, ctx_salt[c]);
      end
    end
    for (int c = 0; c < 32; c++) begin
      gen_seq[c] = gen_seq[c] + 64 * 32;
    end
    quiesce();

    // head inside a beat
    open_ctx(9, random_head(1'b0) | 32'h0000_000C);
    for (int i = 0; i < 3; i++) begin
      push_run(9, gen_seq[9], 100, ctx_salt[9]);
      gen_seq[9] = gen_seq[9] + 100;
      wait_ingress_sent();
      wait_delivered(9, gen_seq[9], 64, "run from a head inside a beat");
      wait_core(30);
    end
    quiesce();
    check_registers('1);
  endtask

  // Duplicates of the head beat while the drain retires it
  task automatic test_duplicate();
    bit [31:0] base;
    bit [31:0] salt;
    bit [31:0] row;

    bench_reset();
    open_ctx(1, random_head(1'b1));
    open_ctx(5, random_head(1'b1));
    push_next(1, 130);
    quiesce();

    for (int k = 0; k < 8; k++) begin
      base = gen_seq[1];
      push_run(1, base + 32, 63 * 32, ctx_salt[1]);
      wait_ingress_sent();
      wait_core(40);

      // fill the gap, then resend the rows the drain is retiring
      @(negedge core_clk);
      run_expect[1] = 64;
      push_run(1, base, 32, ctx_salt[1]);
      if (k > 0) begin
        push_idle(k);
      end
      salt = (k < 5) ? ctx_salt[1] : ctx_salt[1] ^ 32'h0000_5A5A;
      for (int i = 0; i < 12; i++) begin
        push_run(1, base + 32'(32 * i), 32, salt);
        if (k >= 5) begin
          push_run(5, gen_seq[5], 20, ctx_salt[5]);
          gen_seq[5] = gen_seq[5] + 20;
        end
      end
      gen_seq[1] = base + 64 * 32;
      quiesce();

      // the retired slots stand for the next window now
      base = gen_seq[1];
      for (int i = 0; i < 12; i++) begin
        push_run(1, base + 32'(32 * i), 16, ctx_salt[1]);
      end
      wait_ingress_sent();
      wait_outputs_idle(60, 5000, "partial rows after a drain");
      for (int i = 0; i < 12; i++) begin
        push_run(1, base + 32'(32 * i + 16), 16, ctx_salt[1]);
      end
      gen_seq[1] = base + 12 * 32;
      quiesce();
    end
    check_registers(32'h0000_0022);

    // run lengths in every lane, from a head inside a row in lane 2
    for (int c = 0; c < 4; c++) begin
      if (c != 1) begin
        open_ctx(c, random_head(c != 2));
      end
    end
    for (int c = 0; c < 4; c++) begin
      row = {gen_seq[c][31:5], 5'd0};
      push_run(c, row + 32, 8 * 32, ctx_salt[c]);
      push_run(c, row + 10 * 32, 11 * 32, ctx_salt[c]);
    end
    wait_ingress_sent();
    wait_outputs_idle(40, 5000, "rows behind a missing head row");
    for (int c = 0; c < 4; c++) begin
      row = {gen_seq[c][31:5], 5'd0};
      run_expect[c] = 9;
      push_run(c, gen_seq[c], int'(row + 32 - gen_seq[c]), ctx_salt[c]);
    end
    wait_ingress_sent();
    wait_outputs_idle(40, 5000, "run up to a missing row");
    for (int c = 0; c < 4; c++) begin
      row = {gen_seq[c][31:5], 5'd0};
      run_expect[c] = 12;
      push_run(c, row + 9 * 32, 32, ctx_salt[c]);
      gen_seq[c] = row + 21 * 32;
    end
    quiesce();

    // a whole window
    for (int c = 0; c < 4; c++) begin
      push_run(c, gen_seq[c] + 32, 63 * 32, ctx_salt[c]);
    end
    wait_ingress_sent();
    wait_outputs_idle(40, 5000, "window behind a missing head row");
    for (int c = 0; c < 4; c++) begin
      run_expect[c] = 64;
      push_next(c, 1);
      gen_seq[c] = gen_seq[c] + 63 * 32;
    end
    quiesce();
    for (int c = 0; c < 4; c++) begin
      if (run_expect[c] != 0) begin
        fail($sformatf("ctx %0d: the expected drained run never ended", c));
      end
    end
    check_registers(32'h0000_002F);
  endtask

  // Re-open and close in mid-traffic, epoch wrap
  task automatic test_reopen();
    bit [31:0] head;
    int        ctx;
    int        other;

    bench_reset();
    for (int c = 0; c < 8; c++) begin
      open_ctx(c, random_head(1'b1));
      traffic_enable[c] = 1'b1;
    end
    traffic_run = 1'b1;
    fork
      traffic_loop(40, 4);
      begin
        wait_core(300);
        for (int r = 0; r < 12; r++) begin
          ctx = (5 + 3 * r) % 8;
          other = (ctx + 4) % 8;
          traffic_enable[ctx] = 1'b0;

          // Single-byte runs of the other context of the lane cost two
          // cycles each, so the last old beats are still in flight when
          // the open arrives.
          for (int i = 0; i < 24; i++) begin
            push_run(other, gen_seq[other], 1, ctx_salt[other]);
            gen_seq[other] = gen_seq[other] + 1;
          end
          push_next(ctx, 4);
          wait_ctx_sent(ctx);
          // old beats in flight land inside the new window with other data
          head = gen_seq[ctx] - 32'(20 * 32) + 32'($urandom_range(31, 0));
          open_ctx(ctx, head);
          traffic_enable[ctx] = 1'b1;
          wait_core($urandom_range(200, 60));
        end

        // close, send to the closed context, open again
        traffic_enable[6] = 1'b0;
        close_ctx(6);
        expect_reg(context_addr(6, LANE_CTRL), {30'd0, 1'b0, ctx_policy[6]}, "CTRL of closed ctx 6");
        for (int i = 0; i < 10; i++) begin
          push_beat(6, gen_seq[6] + 32'(32 * i), 32, 1'b1, ctx_salt[6]);
        end
        wait_core(300);
        open_ctx(6, gen_seq[6]);
        expect_reg(context_addr(6, LANE_HEAD), gen_seq[6], "HEAD of re-opened ctx 6");
        traffic_enable[6] = 1'b1;
        wait_core(300);
        traffic_run = 1'b0;
      end
    join
    for (int c = 0; c < 32; c++) begin
      traffic_enable[c] = 1'b0;
    end
    quiesce();
    check_registers(32'h0000_00FF);

    // the epoch wraps after 16 opens
    for (int i = 0; i < 17; i++) begin
      open_ctx(7, random_head(1'b0));
    end
    expect_reg(ADDR_EPOCH + 16'(4 * 7), {28'd0, ctx_epoch[7]}, "EPOCH[7]");
    push_next(7, 20);
    quiesce();
    check_registers(32'h0000_00FF);

    // every epoch in every lane, with a beat delivered after each open
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 16; i++) begin
        open_ctx(c, random_head(1'b0));
        push_next(c, 1);
        wait_delivered(c, gen_seq[c], 200, "beat after an open");
      end
    end
    quiesce();
    check_registers(32'h0000_00FF);
  endtask

  // Re-open of a context whose drained run is held up by egress part-way
  task automatic test_reopen_drain();
    bit [31:0] head;
    bit        answered;

    bench_reset();
    open_ctx(0, random_head(1'b1));
    open_ctx(1, random_head(1'b1));
    head = gen_seq[1];

    // two beats of lane 0 take egress space first
    egr_mode = 1;
    push_next(0, 1);
    push_next(0, 1);
    wait_ingress_sent();
    wait_core(40);

    // rows 1 to 9 and 12 to 15 wait for row 0, which starts a run of ten
    push_run(1, head + 32, 9 * 32, ctx_salt[1]);
    push_run(1, head + 12 * 32, 4 * 32, ctx_salt[1]);
    wait_ingress_sent();
    wait_core(40);
    log_ctx = 1;
    log_seq.delete();
    log_eor.delete();
    push_run(1, head, 32, ctx_salt[1]);
    wait_ingress_sent();
    wait_core(60);

    // the open waits for the run, which waits for egress
    answered = 1'b0;
    fork
      begin
        open_ctx(1, head);
        answered = 1'b1;
      end
      begin
        wait_core(400);
        if (answered) begin
          fail("OPEN answered while its context's drained run was held up by egress");
        end
        egr_mode = 0;
      end
    join
    quiesce();

    if (log_seq.size() != 10) begin
      fail($sformatf("the old flow's run left as %0d egress beats, expected 10", log_seq.size()));
    end
    foreach (log_seq[i]) begin
      if (log_seq[i] != head + 32'(32 * i) || log_eor[i] != (i == 9)) begin
        fail($sformatf("old flow's beat %0d: seq %08h eor %0d, expected seq %08h eor %0d", i, log_seq[i], log_eor[i],
                       head + 32'(32 * i), i == 9));
      end
    end
    log_ctx = -1;

    // the new flow over the same sequence numbers, with the old rows 12 to 15
    // still in the payload banks
    push_run(1, head + 32, 11 * 32, ctx_salt[1]);
    wait_ingress_sent();
    wait_core(40);
    run_expect[1] = 12;
    push_run(1, head, 32, ctx_salt[1]);
    quiesce();
    if (ctx_head[1] != head + 12 * 32) begin
      fail($sformatf("new flow delivered up to %08h, expected %08h", ctx_head[1], head + 12 * 32));
    end
    push_run(1, head + 13 * 32, 3 * 32, ctx_salt[1]);
    wait_ingress_sent();
    wait_core(40);
    run_expect[1] = 4;
    push_run(1, head + 12 * 32, 32, ctx_salt[1]);
    gen_seq[1] = head + 16 * 32;
    quiesce();
    check_registers(32'h0000_0003);
  endtask

  // Re-open of a context whose old beats were accepted but still wait at the
  // entrance of a full ingress buffer
  task automatic test_reopen_queued();
    bit [31:0] head;
    bit [31:0] level;
    bit [31:0] stale_before;

    bench_reset();
    reg_write(ADDR_FILL_THRESHOLD, 32'd120);
    open_ctx(0, random_head(1'b1));
    open_ctx(1, random_head(1'b1));
    open_ctx(2, random_head(1'b1));
    open_ctx(6, random_head(1'b1));
    head = gen_seq[2];

    // Both outputs held. Beats beyond the window of ctx 1 stop lane 1, and
    // the ingress buffer fills behind them.
    egr_mode = 1;
    spl_mode = 1;
    push_run(1, {gen_seq[1][31:5] + 27'd70, 5'd0}, 200 * 32, ctx_salt[1]);
    for (int i = 0; i < 6; i++) begin
      push_beat(2, head + 32'(32 * i), 32, 1'b1, ctx_salt[2]);
    end
    wait_core(600);
    if (ing_ready || !ing_fill_warn) begin
      fail($sformatf("ingress buffer not full behind lane 1: ing_ready %0d, ing_fill_warn %0d", ing_ready, ing_fill_warn));
    end

    // Spill lets one beat through now and then, until the last beat of ctx 2
    // is accepted into the full buffer's entrance.
    spl_mode = 2;
    spl_percent = 5;
    wait_ctx_sent(2);
    spl_mode = 1;
    spl_percent = 100;
    wait_core(200);
    reg_read(ADDR_FILL_LEVEL, level);
    $display("reopen_queued: FILL_LEVEL %0d with the old beats of ctx 2 accepted", level);
    if (level < 120 || !ing_fill_warn) begin
      fail($sformatf("ingress buffer not full at the re-open: FILL_LEVEL %0d, ing_fill_warn %0d", level, ing_fill_warn));
    end
    reg_read(lane_addr(2, LANE_STALE_BEATS), stale_before);

    // beats of other contexts follow the write before its response
    model_change(2, 1'b1, head);
    ctx_salt[2] = $urandom;
    gen_seq[2] = head;
    fork
      reg_write(ADDR_OPEN + 16'(4 * 2), head);
      begin
        wait_core(10);
        push_next(0, 3);
        push_next(6, 3);
      end
    join

    // none of the old beats was on its way to egress
    old_valid[2] = 1'b0;
    push_next(2, 6);
    spl_mode = 0;
    egr_mode = 0;
    quiesce();
    if (ctx_head[2] != head + 6 * 32) begin
      fail($sformatf("new flow of ctx 2 delivered up to %08h, expected %08h", ctx_head[2], head + 6 * 32));
    end
    expect_reg(lane_addr(2, LANE_STALE_BEATS), stale_before + 6, "lane 2 STALE_BEATS");
    reg_write(ADDR_FILL_THRESHOLD, FILL_THRESHOLD_RESET);
    check_registers(32'h0000_0047);
  endtask

  task automatic send_raw(int tag, bit write, bit [15:0] addr, bit [31:0] data, output longint sample_edge);
    longint sent;
    sent = ring_sent_count;
    send_request(tag, write, addr, data);
    while (ring_sent_count == sent) begin
      @(posedge ring_clk);
    end
    sample_edge = ring_sent_edge;
  endtask

  // Requests for other nodes, which fill the next slots
  function automatic void push_passing(int flits);
    for (int i = 0; i < flits; i++) begin
      ring_tx.push_back(make_flit(1'b0, 1'b0, 1'b0, 5'd2, 8'(200 + i), 16'($urandom), $urandom));
    end
  endfunction

  task automatic expect_reset_response(int tag, bit write, bit [15:0] addr, string what);
    wait_response(tag);
    tag_wait[tag] = 1'b0;
    check_response(tag, write, addr);
    if (!resp_flit[tag][61] || resp_flit[tag][31:0] != ERR_CORE_RESET) begin
      fail($sformatf("%s answered with %016h, expected CORE_RESET", what, resp_flit[tag]));
    end
  endtask

  // Each reset alone in mid-traffic
  task automatic test_resets();
    longint    sample_edge;
    longint    accepted;
    bit [31:0] value;
    bit [31:0] previous;
    int        tag;

    bench_reset();
    for (int c = 0; c < 8; c++) begin
      open_ctx(c, random_head(1'b1));
      traffic_enable[c] = 1'b1;
    end

    // core reset in mid-traffic, ring accesses while it lasts
    traffic_run = 1'b1;
    fork
      traffic_loop(40, 4);
      begin
        wait_core(600);
        traffic_run = 1'b0;
      end
    join
    #0.3;
    core_rst_n = 1'b0;
    ing_queue.delete();
    ing_flush = 1'b1;
    expect_error(1'b0, ADDR_ID, '0, ERR_CORE_RESET, "ID in core reset");
    expect_error(1'b1, ADDR_FILL_THRESHOLD, 32'd50, ERR_CORE_RESET, "FILL_THRESHOLD in core reset");
    expect_error(1'b0, lane_addr(0, LANE_STALE_BEATS), '0, ERR_CORE_RESET, "STALE_BEATS in core reset");
    expect_error(1'b1, ADDR_OPEN + 16'(4 * 2), 32'h100, ERR_CORE_RESET, "OPEN[2] in core reset");
    tag = claim_tag();
    send_request(tag, 1'b0, ADDR_ID, '0);
    push_passing(10);
    expect_reset_response(tag, 1'b0, ADDR_ID, "read of ID in core reset, answered behind passed flits");
    @(negedge core_clk);
    for (int c = 0; c < 32; c++) begin
      traffic_enable[c] = 1'b0;
    end
    push_beat(0, 32'h0000_0100, 32, 1'b1, 32'h1234_5678);
    accepted = ing_accepted;
    #0.37;
    core_rst_n = 1'b1;
    wait_core(12);
    if (!first_ready_valid || ing_accepted != accepted + 1) begin
      fail("beat offered when ing_ready first rose after core reset was not accepted");
    end
    $display("resets: ing_ready high %0d cycles after core reset", first_ready_edge);
    wait_core(40);
    check_registers('1);
    expect_reg(ADDR_FILL_THRESHOLD, FILL_THRESHOLD_RESET, "FILL_THRESHOLD after core reset");
    expect_reg(ADDR_ID, ID_VALUE, "ID");

    // access in progress when core reset asserts
    for (int c = 0; c < 8; c++) begin
      open_ctx(c, random_head(1'b1));
    end
    tag = claim_tag();
    send_raw(tag, 1'b1, ADDR_FILL_THRESHOLD, 32'd50, sample_edge);
    push_passing(12);
    #1;
    core_rst_n = 1'b0;
    #45;
    expect_reset_response(tag, 1'b1, ADDR_FILL_THRESHOLD, "write in progress at core reset");
    tag = claim_tag();
    send_raw(tag, 1'b1, ADDR_OPEN + 16'(4 * 3), 32'h40, sample_edge);
    #1;
    core_rst_n = 1'b1;
    wait_response(tag);
    tag_wait[tag] = 1'b0;

    // either refused with no effect, or done
    if (resp_flit[tag][61] && resp_flit[tag][31:0] != ERR_CORE_RESET) begin
      fail($sformatf("OPEN[3] sent as core reset ended answered with %016h", resp_flit[tag]));
    end
    if (!resp_flit[tag][61]) begin
      model_change(3, 1'b1, 32'h40);
    end
    wait_core(20);
    expect_reg(ADDR_FILL_THRESHOLD, FILL_THRESHOLD_RESET, "FILL_THRESHOLD after an interrupted write");
    check_registers('1);

    // core reset at ten points of an OPEN, which must not take effect later
    for (int i = 0; i < 10; i++) begin
      tag = claim_tag();
      send_raw(tag, 1'b1, ADDR_OPEN + 16'(4 * 5), 32'h80, sample_edge);
      #(1.0 + 2.3 * i);
      core_rst_n = 1'b0;
      #45;
      core_rst_n = 1'b1;
      wait_response(tag);
      tag_wait[tag] = 1'b0;
      if (resp_flit[tag][61] && resp_flit[tag][31:0] != ERR_CORE_RESET) begin
        fail($sformatf("OPEN[5] cut by core reset answered with %016h", resp_flit[tag]));
      end
      wait_core(20);
      expect_reg(context_addr(5, LANE_CTRL), 32'd0, "CTRL of ctx 5 after an OPEN cut by core reset");
      expect_reg(ADDR_EPOCH + 16'(4 * 5), 32'd0, "EPOCH[5] after an OPEN cut by core reset");
    end

    // core reset released at eight points after an OPEN arrived
    for (int i = 0; i < 8; i++) begin
      core_rst_n = 1'b0;
      #45;
      tag = claim_tag();
      send_raw(tag, 1'b1, ADDR_OPEN + 16'(4 * 5), 32'h80, sample_edge);
      #(0.5 + 2.1 * i);
      core_rst_n = 1'b1;
      wait_response(tag);
      tag_wait[tag] = 1'b0;
      if (resp_flit[tag][61] && resp_flit[tag][31:0] != ERR_CORE_RESET) begin
        fail($sformatf("OPEN[5] at the end of core reset answered with %016h", resp_flit[tag]));
      end
      if (!resp_flit[tag][61]) begin
        model_change(5, 1'b1, 32'h80);
      end
      wait_core(20);
      expect_reg(context_addr(5, LANE_CTRL), {30'd0, ctx_open[5], 1'b0}, "CTRL of ctx 5 after its OPEN was answered");
      expect_reg(ADDR_EPOCH + 16'(4 * 5), {28'd0, ctx_epoch[5]}, "EPOCH[5] after its OPEN was answered");
    end

    // ring reset in mid-traffic, core traffic goes on
    for (int c = 0; c < 8; c++) begin
      open_ctx(c, random_head(1'b1));
      traffic_enable[c] = 1'b1;
    end
    traffic_run = 1'b1;
    fork
      traffic_loop(40, 4);
      begin
        wait_core(300);
        accepted = ing_accepted;
        tag = claim_tag();
        send_raw(tag, 1'b1, ADDR_FILL_THRESHOLD, 32'd77, sample_edge);
        @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b0;
        ready_watch = 1'b1;
        #5;
        tag = claim_tag();
        tag_wait[tag] = 1'b0;
        send_raw(tag, 1'b0, ADDR_ID, '0, sample_edge);
        #40.7;
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
        ready_watch = 1'b0;
        tag = claim_tag();
        send_raw(tag, 1'b0, ADDR_ID, '0, sample_edge);
        if (sample_edge != ring_handled_edge) begin
          fail("bench: first flit after ring reset not at the fourth edge");
        end
        wait_response(tag);
        tag_wait[tag] = 1'b0;
        if (resp_flit[tag][61] || resp_flit[tag][31:0] != ID_VALUE) begin
          fail($sformatf("flit at the fourth ring edge after ring reset answered with %016h", resp_flit[tag]));
        end
        reg_read(ADDR_FILL_THRESHOLD, value);
        if (value != 77 && value != FILL_THRESHOLD_RESET) begin
          fail($sformatf("FILL_THRESHOLD reads %0d after a write cut by ring reset", value));
        end
        if (ing_accepted - accepted < 100) begin
          fail($sformatf("ingress took only %0d beats across the ring reset", ing_accepted - accepted));
        end

        // ring reset at sixteen points of a write, which may or may not be done
        for (int i = 0; i < 16; i++) begin
          tag = claim_tag();
          send_raw(tag, 1'b1, ADDR_FILL_THRESHOLD, 32'(70 + i), sample_edge);
          #(1.0 + 1.3 * i);
          ring_rst_n = 1'b0;
          ready_watch = 1'b1;
          #45;
          ring_rst_n = 1'b1;
          repeat (4) @(posedge ring_clk);
          ready_watch = 1'b0;
          previous = value;
          reg_read(ADDR_FILL_THRESHOLD, value);
          if (value != previous && value != 70 + i) begin
            fail($sformatf("FILL_THRESHOLD reads %0d after a write of %0d cut by ring reset", value, 70 + i));
          end
        end

        // CTRL writes, long enough for the core to finish some after the ring forgot them
        reg_read(context_addr(6, LANE_CTRL), value);
        for (int i = 0; i < 10; i++) begin
          tag = claim_tag();
          send_raw(tag, 1'b1, context_addr(6, LANE_CTRL), {31'd0, ~value[0]}, sample_edge);
          #(8.0 + 1.3 * i);
          ring_rst_n = 1'b0;
          ready_watch = 1'b1;
          #45;
          ring_rst_n = 1'b1;
          repeat (4) @(posedge ring_clk);
          ready_watch = 1'b0;
          previous = value;
          reg_read(context_addr(6, LANE_CTRL), value);
          if (value[31:1] != previous[31:1]) begin
            fail($sformatf("CTRL of ctx 6 reads %08h after a policy write cut by ring reset", value));
          end
        end
        ctx_policy[6] = value[0];
        wait_core(200);
        traffic_run = 1'b0;
      end
    join
    for (int c = 0; c < 32; c++) begin
      traffic_enable[c] = 1'b0;
    end
    quiesce();
    reg_write(ADDR_FILL_THRESHOLD, FILL_THRESHOLD_RESET);
    check_registers(32'h0000_00FF);

    // both resets together
    traffic_enable[1] = 1'b1;
    traffic_run = 1'b1;
    fork
      traffic_loop(40, 4);
      begin
        wait_core(200);
        traffic_run = 1'b0;
      end
    join
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ing_queue.delete();
    ing_flush = 1'b1;
    traffic_enable[1] = 1'b0;
    #50;
    @(negedge core_clk);
    push_beat(1, 32'h0000_0200, 32, 1'b1, 32'h0000_0001);
    accepted = ing_accepted;
    ring_rst_n = 1'b1;
    #3.1;
    core_rst_n = 1'b1;
    wait_core(12);
    if (!first_ready_valid || ing_accepted != accepted + 1) begin
      fail("beat offered when ing_ready first rose after both resets was not accepted");
    end
    wait_ring(4);
    check_registers('1);

    // core reset of the minimum width as 64-beat drained runs of every lane start to leave
    for (int c = 0; c < 4; c++) begin
      open_ctx(c, random_head(1'b1));
      push_run(c, gen_seq[c] + 32, 63 * 32, ctx_salt[c]);
    end
    wait_ingress_sent();
    wait_outputs_idle(40, 5000, "rows behind a missing head row");
    for (int c = 0; c < 4; c++) begin
      push_next(c, 1);
      gen_seq[c] = gen_seq[c] + 63 * 32;
    end
    wait_delivered(0, gen_seq[0] - 63 * 32, 100, "head row of a 64-beat run");
    core_rst_n = 1'b0;
    wait_core(33);
    core_rst_n = 1'b1;
    wait_core(150);
    check_registers('1);

    // Core reset asserted in each of the 24 cycles that follow the one in
    // which the first beat of a four-beat run is accepted. The run starts 5
    // bytes into an aligned beat, so its last beat ends across an aligned
    // beat boundary. After each reset the ingress buffer must be empty, and
    // the next run of the same context must leave with its own bytes and
    // nothing else.
    for (int i = 0; i < 24; i++) begin
      open_ctx(9, 32'h0004_0005);
      wait_core(4);
      accepted = ing_accepted;
      push_run(9, 32'h0004_0005, 128, ctx_salt[9]);
      for (int n = 0; ing_accepted == accepted; n++) begin
        if (n == 100) begin
          fail($sformatf("bench: the run before core reset %0d was not accepted", i));
        end
        @(negedge core_clk);
      end
      wait_core(i);
      #0.3;
      core_rst_n = 1'b0;
      ing_queue.delete();
      ing_flush = 1'b1;
      wait_core(33);
      core_rst_n = 1'b1;
      wait_core(12);
      wait_ring(4);
      expect_reg(ADDR_FILL_LEVEL, 32'd0, $sformatf("FILL_LEVEL after core reset %0d cycles after a run that ends across a beat", i));
      open_ctx(9, 32'h0008_0000);
      push_run(9, 32'h0008_0000, 96, ctx_salt[9]);
      wait_ingress_sent();
      wait_delivered(9, 32'h0008_0060, 200,
                     $sformatf("run after core reset %0d cycles after a run that ends across a beat", i));
      wait_outputs_idle(40, 2000, "run after core reset");
    end
    check_registers('1);
  endtask

  // Every register, error codes, BUSY and the ring itself
  task automatic test_registers();
    bit [31:0] value;
    bit [15:0] unmapped[$];
    int        tags[3];
    int        busy;
    bit [63:0] flit;
    bit [31:0] heads[32];

    bench_reset();

    // reset values
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    for (int a = 1; a < 4; a++) begin
      expect_reg(ADDR_ID + 16'(a), ID_VALUE, "ID with address bits 1:0 set");
    end
    expect_reg(ADDR_FILL_THRESHOLD, FILL_THRESHOLD_RESET, "FILL_THRESHOLD");
    check_registers('1);
    for (int c = 0; c < 32; c++) begin
      expect_reg(context_addr(c, LANE_HEAD), '0, $sformatf("HEAD of ctx %0d", c));
      expect_reg(context_addr(c, LANE_BEATS), '0, $sformatf("BEATS of ctx %0d", c));
    end

    // read-only registers refuse writes and keep their value
    expect_error(1'b1, ADDR_ID, 32'hFFFF_FFFF, ERR_NO_REGISTER, "ID");
    expect_error(1'b1, ADDR_EGRESS_BEATS, 32'd5, ERR_NO_REGISTER, "EGRESS_BEATS");
    expect_error(1'b1, ADDR_SPILL_BEATS, 32'd5, ERR_NO_REGISTER, "SPILL_BEATS");
    expect_error(1'b1, ADDR_FILL_LEVEL, 32'd5, ERR_NO_REGISTER, "FILL_LEVEL");
    expect_error(1'b1, ADDR_MALFORMED, 32'd5, ERR_NO_REGISTER, "MALFORMED");
    for (int c = 0; c < 32; c += 7) begin
      expect_error(1'b1, ADDR_EPOCH + 16'(4 * c), 32'd1, ERR_NO_REGISTER, $sformatf("EPOCH[%0d]", c));
    end
    for (int l = 0; l < 4; l++) begin
      expect_error(1'b1, lane_addr(l, LANE_BEHIND_BYTES), 32'd5, ERR_NO_REGISTER, "BEHIND_BYTES");
      expect_error(1'b1, lane_addr(l, LANE_SPILL_BEATS), 32'd5, ERR_NO_REGISTER, "lane SPILL_BEATS");
      expect_error(1'b1, lane_addr(l, LANE_MISMATCH_BEATS), 32'd5, ERR_NO_REGISTER, "MISMATCH_BEATS");
      expect_error(1'b1, lane_addr(l, LANE_STALE_BEATS), 32'd5, ERR_NO_REGISTER, "STALE_BEATS");
      expect_error(1'b1, lane_addr(l, LANE_STATUS), 32'd1, ERR_NO_REGISTER, "STATUS");
      expect_error(1'b1, lane_addr(l, LANE_HEAD + 8'(4 * l)), 32'd5, ERR_NO_REGISTER, "HEAD");
      expect_error(1'b1, lane_addr(l, LANE_BEATS + 8'(4 * l)), 32'd5, ERR_NO_REGISTER, "BEATS");
      expect_error(1'b0, lane_addr(l, LANE_STATUS_CLEAR), '0, ERR_NO_REGISTER, "STATUS_CLEAR");
      reg_write(lane_addr(l, LANE_STATUS_CLEAR), 32'hFFFF_FFFF);
    end

    // write-only registers refuse reads
    for (int c = 0; c < 32; c++) begin
      expect_error(1'b0, ADDR_OPEN + 16'(4 * c), '0, ERR_NO_REGISTER, $sformatf("OPEN[%0d]", c));
      expect_error(1'b0, ADDR_CLOSE + 16'(4 * c), '0, ERR_NO_REGISTER, $sformatf("CLOSE[%0d]", c));
    end

    // unmapped addresses, including the lane's internal open and close
    unmapped = '{16'h0004, 16'h0010, 16'h00FC, 16'h0200, 16'h0FFC, 16'h100C, 16'h1010, 16'h107C, 16'h1100,
                 16'h1FFC, 16'h2400, 16'h8000, 16'hFFFC};
    for (int l = 0; l < 4; l++) begin
      unmapped.push_back(lane_addr(l, 8'h18));
      unmapped.push_back(lane_addr(l, 8'h40 + 8'(4 * l)));
      unmapped.push_back(lane_addr(l, 8'h5C));
      unmapped.push_back(lane_addr(l, 8'h80 + 8'(4 * l)));
      unmapped.push_back(lane_addr(l, 8'h9C));
      unmapped.push_back(lane_addr(l, 8'hE0));
      unmapped.push_back(lane_addr(l, 8'hFC));
    end
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], '0, ERR_NO_REGISTER, "an unmapped address");
      expect_error(1'b1, unmapped[i], 32'h0000_0040, ERR_NO_REGISTER, "an unmapped address");
    end
    check_registers('1);

    // FILL_THRESHOLD limits
    reg_write(ADDR_FILL_THRESHOLD, 32'd50);
    expect_reg(ADDR_FILL_THRESHOLD, 32'd50, "FILL_THRESHOLD");
    reg_write(ADDR_FILL_THRESHOLD, 32'd0);
    expect_reg(ADDR_FILL_THRESHOLD, 32'd1, "FILL_THRESHOLD after a write of 0");
    reg_write(ADDR_FILL_THRESHOLD, 32'd121);
    expect_reg(ADDR_FILL_THRESHOLD, 32'd120, "FILL_THRESHOLD after a write of 121");
    reg_write(ADDR_FILL_THRESHOLD, 32'd1);
    expect_reg(ADDR_FILL_THRESHOLD, 32'd1, "FILL_THRESHOLD");
    reg_write(ADDR_FILL_THRESHOLD, 32'd120);
    expect_reg(ADDR_FILL_THRESHOLD, 32'd120, "FILL_THRESHOLD");
    reg_write(ADDR_FILL_THRESHOLD, FILL_THRESHOLD_RESET);

    // CTRL, OPEN, HEAD, EPOCH and CLOSE for every context
    for (int c = 0; c < 32; c++) begin
      reg_write(context_addr(c, LANE_CTRL), 32'hFFFF_FFFF);
      ctx_policy[c] = 1'b1;
      expect_reg(context_addr(c, LANE_CTRL), 32'd1, $sformatf("CTRL of closed ctx %0d", c));
      heads[c] = random_head(c % 2 == 0);
      open_ctx(c, heads[c]);
      expect_reg(context_addr(c, LANE_CTRL), 32'd3, $sformatf("CTRL of open ctx %0d", c));
      set_policy(c, c % 3 == 0);
    end
    for (int c = 0; c < 32; c++) begin
      expect_reg(context_addr(c, LANE_HEAD), heads[c], $sformatf("HEAD of ctx %0d", c));
      expect_reg(ADDR_EPOCH + 16'(4 * c), 32'd1, $sformatf("EPOCH[%0d]", c));
    end
    check_registers('1);

    // traffic that moves every counter and leaves beats held behind a gap
    for (int c = 0; c < 8; c++) begin
      set_policy(c, 1'b0);
      push_next(c, 3);
      push_run(c, gen_seq[c] - 32'd40, 8, ctx_salt[c]);
      push_run(c, gen_seq[c] + 32 * 80, 32, ctx_salt[c]);
      push_run(c, gen_seq[c] + 32 * 2, 64, ctx_salt[c]);
      push_run(c, gen_seq[c] + 32 * 3, 32, ctx_salt[c] ^ 32'h1);
    end
    push_beat(9, gen_seq[9], 0, 1'b1, ctx_salt[9]);
    wait_ingress_sent();
    close_ctx(31);
    push_next(31, 2);
    wait_ingress_sent();
    wait_outputs_idle(80, 5000, "counter traffic");
    check_registers('1);
    for (int c = 0; c < 8; c++) begin
      push_next(c, 2);
      gen_seq[c] = gen_seq[c] + 32 * 2;
    end
    quiesce();
    check_registers('1);

    // BEATS with every other row of the window held, then all but the head row
    for (int c = 16; c < 20; c++) begin
      for (int k = 1; k < 64; k += 2) begin
        push_run(c, {gen_seq[c][31:5] + 27'(k), 5'd0}, 32, ctx_salt[c]);
      end
    end
    wait_ingress_sent();
    wait_outputs_idle(40, 5000, "odd rows of the window");
    for (int c = 16; c < 20; c++) begin
      expect_reg(context_addr(c, LANE_BEATS), 32'd32, $sformatf("BEATS of ctx %0d with odd rows held", c));
    end
    for (int c = 16; c < 20; c++) begin
      for (int k = 2; k < 64; k += 2) begin
        push_run(c, {gen_seq[c][31:5] + 27'(k), 5'd0}, 32, ctx_salt[c]);
      end
    end
    wait_ingress_sent();
    wait_outputs_idle(40, 5000, "all rows but the head row");
    for (int c = 16; c < 20; c++) begin
      expect_reg(context_addr(c, LANE_BEATS), 32'd63, $sformatf("BEATS of ctx %0d with 63 rows held", c));
    end
    for (int c = 16; c < 20; c++) begin
      run_expect[c] = 64;
      push_run(c, gen_seq[c], 32 - int'(gen_seq[c][4:0]), ctx_salt[c]);
      gen_seq[c] = {gen_seq[c][31:5] + 27'd64, 5'd0};
    end
    quiesce();
    check_registers(32'h000F_0000);

    // three requests in consecutive slots
    @(negedge ring_clk);
    for (int i = 0; i < 3; i++) begin
      tags[i] = claim_tag();
      send_request(tags[i], 1'b0, (i == 0) ? ADDR_ID : ADDR_FILL_THRESHOLD, '0);
    end
    for (int i = 0; i < 3; i++) begin
      wait_response(tags[i]);
    end
    busy = 0;
    for (int i = 0; i < 3; i++) begin
      flit = resp_flit[tags[i]];
      tag_wait[tags[i]] = 1'b0;
      if (flit[61] && flit[31:0] == ERR_BUSY) begin
        busy++;
        if (resp_edge[tags[i]] != request_edge[tags[i]] + 2) begin
          fail($sformatf("BUSY response left %0d ring cycles after its request, not in its slot",
                         resp_edge[tags[i]] - request_edge[tags[i]]));
        end
      end else if (flit[61] || flit[31:0] != ((i == 0) ? ID_VALUE : FILL_THRESHOLD_RESET)) begin
        fail($sformatf("request %0d of a burst answered with %016h", i, flit));
      end
    end
    if (busy != 2 || resp_flit[tags[0]][61]) begin
      fail($sformatf("burst of three requests gave %0d BUSY responses, expected the last two", busy));
    end

    // flits for other nodes are passed on, responses unchanged
    for (int i = 0; i < 6; i++) begin
      ring_tx.push_back(make_flit(1'b0, 1'(i), 1'b0, 5'(1 + i * 5), 8'(128 + i), 16'($urandom), $urandom));
      ring_tx.push_back(make_flit(1'b1, 1'(i), 1'(i / 3), 5'(i), 8'(160 + i), 16'($urandom), $urandom));
    end
    tags[0] = claim_tag();
    send_request(tags[0], 1'b0, ADDR_ID, '0);
    for (int i = 0; i < 8; i++) begin
      ring_tx.push_back(make_flit(1'b0, 1'b1, 1'b0, 5'd31, 8'(192 + i), 16'($urandom), $urandom));
    end
    wait_response(tags[0]);
    tag_wait[tags[0]] = 1'b0;
    if (resp_flit[tags[0]][61] || resp_flit[tags[0]][31:0] != ID_VALUE) begin
      fail("read among passed flits answered wrongly");
    end
    wait_ring(6);
    if (pass_expect.size() != 0) begin
      fail("passed flits missing on ring_out");
    end

    // read after write of the same register
    reg_write(ADDR_FILL_THRESHOLD, 32'd33);
    expect_reg(ADDR_FILL_THRESHOLD, 32'd33, "FILL_THRESHOLD read after write");
    reg_write(ADDR_FILL_THRESHOLD, FILL_THRESHOLD_RESET);
    for (int c = 0; c < 32; c++) begin
      close_ctx(c);
    end
    check_registers('1);
  endtask

  // A partial head row behind full rows, then spill beats of the same lane
  // that stop at the held spill port. The partial row must still leave.
  task automatic stalled_partial(int ctx, int spill_ctx, int rows, int egress_percent);
    bit [31:0] head;
    bit [31:0] far;
    int        limit;

    open_ctx(ctx, random_head(1'b1));
    head = gen_seq[ctx];
    if (egress_percent == 0) begin
      egr_mode = 1;
    end else begin
      egr_mode = 2;
      egr_percent = egress_percent;
    end
    push_run(ctx, head, 32 * rows + 13, ctx_salt[ctx]);
    gen_seq[ctx] = head + 32'(32 * rows + 13);
    wait_ingress_sent();
    if (egress_percent == 0) begin
      wait_core(100);
    end

    spl_mode = 1;
    far = {gen_seq[spill_ctx][31:5] + 27'h8000, 5'd0};
    for (int i = 0; i < 5; i++) begin
      push_run(spill_ctx, far + 32'(128 * i), 128, ctx_salt[spill_ctx]);
    end
    wait_ingress_sent();
    if (egress_percent == 0) begin
      wait_core(400);
      egr_mode = 0;
    end

    limit = (egress_percent == 0) ? 200 : 1500;
    wait_delivered(ctx, gen_seq[ctx], limit,
                   $sformatf("13-byte head row behind %0d rows, spill beats of ctx %0d held, egress ready %0d%%", rows,
                             spill_ctx, (egress_percent == 0) ? 100 : egress_percent));
    $display("spill_stall: ctx %0d head at %08h, %0d rows and 13 bytes sent, spill beats of ctx %0d held", ctx,
             ctx_head[ctx], rows, spill_ctx);
    quiesce();
  endtask

  // Spill held off never stops egress of a partial head row
  task automatic test_spill_stall();
    bench_reset();
    open_ctx(5, random_head(1'b1));
    stalled_partial(1, 1, 16, 0);
    stalled_partial(1, 1, 12, 0);
    stalled_partial(1, 5, 16, 0);
    stalled_partial(1, 5, 12, 0);
    stalled_partial(1, 1, 20, 10);
    check_registers(32'h0000_0022);
  endtask

  int apply_writes;               // OPEN and CLOSE writes while the rate is measured

  // One beat in and one out in every cycle, checked in windows of 200 cycles
  // so that egress never lags by a whole window before a loss is seen
  task automatic measure_rate(int windows, string what);
    longint egress_beats;
    longint egress_bytes;
    longint ingress_beats;
    for (int w = 0; w < windows; w++) begin
      measure(200, egress_beats, egress_bytes, ingress_beats);
      if (egress_beats < 200 || ingress_beats < 200) begin
        fail($sformatf("%s: %0d egress and %0d ingress beats in 200 cycles after %0d OPEN and CLOSE writes to idle contexts, expected one per cycle",
                       what, egress_beats, ingress_beats, apply_writes));
      end
    end
  endtask

  // Full beats at one per cycle while idle contexts are opened and closed
  task automatic test_apply_rate();
    longint    start;
    int        total;
    int        n;
    int        ctx;
    bit        measuring;
    bit [31:0] value;

    bench_reset();

    // one context of lane 0, the other seven of the lane opened and closed
    open_ctx(0, random_head(1'b1));
    @(negedge core_clk);
    start = ing_accepted;
    total = 0;
    while (total < 3600) begin
      n = $urandom_range(16, 1);
      push_next(0, n);
      total += n;
    end
    wait_accepted(start + 200);
    apply_writes = 0;
    measuring = 1'b1;
    fork
      begin
        measure_rate(15, "one context of lane 0");
        measuring = 1'b0;
      end
      for (int k = 0; measuring; k++) begin
        ctx = 4 + 4 * (k % 7);
        open_ctx(ctx, random_head(1'b1));
        close_ctx(ctx);
        apply_writes += 2;
      end
    join
    $display("apply_rate: one beat in and out per cycle for 3000 cycles of ctx 0, %0d OPEN and CLOSE writes in lane 0",
             apply_writes);
    quiesce();

    // 28 contexts of every lane, the other four opened and closed among reads
    for (int c = 1; c < 28; c++) begin
      open_ctx(c, random_head(1'b1));
    end
    @(negedge core_clk);
    start = ing_accepted;
    ctx = 0;
    total = 0;
    while (total < 3600) begin
      n = $urandom_range(6, 1);
      push_next(ctx, n);
      total += n;
      ctx = (ctx + 1) % 28;
    end
    wait_accepted(start + 200);
    apply_writes = 0;
    measuring = 1'b1;
    fork
      begin
        measure_rate(15, "28 contexts");
        measuring = 1'b0;
      end
      for (int k = 0; measuring; k++) begin
        ctx = 28 + k % 4;
        open_ctx(ctx, random_head(1'b1));
        reg_read(lane_addr(k % 4, LANE_SPILL_BEATS), value);
        close_ctx(ctx);
        reg_read(ADDR_EGRESS_BEATS, value);
        apply_writes += 2;
      end
    join
    $display("apply_rate: one beat in and out per cycle for 3000 cycles of 28 contexts, %0d OPEN and CLOSE writes",
             apply_writes);
    quiesce();
    check_registers('1);
  endtask

  // Runs beyond the window of ctx 2 cut by a gap or by a beat of another
  // context, with the ingress buffer held or empty. The model gives the cut
  // run's last aligned beat no eor, which the spill check compares.
  task automatic test_run_end_eor();
    bit [31:0] base;
    bit [31:0] start;
    string     cause;
    string     buffer;

    bench_reset();
    open_ctx(2, 32'h0000_0000);
    open_ctx(3, 32'h0000_0000);
    open_ctx(6, 32'h0000_0000);
    for (int held = 1; held >= 0; held--) begin
      for (int offset = 0; offset < 2; offset++) begin
        for (int cut = 0; cut < 3; cut++) begin
          base = 32'h0010_0000 + 32'(held * 'h8_0000 + offset * 'h4_0000 + cut * 'h1_0000);
          start = base + (offset == 0 ? 32'h0 : 32'hC);
          if (held == 1) begin
            spl_mode = 1;
            push_run(3, base + 32'h0100_0000, 40 * 32, ctx_salt[3]);
          end
          push_beat(2, start, 32, 1'b0, ctx_salt[2]);
          push_beat(2, start + 32, 32, 1'b0, ctx_salt[2]);
          case (cut)
            0: push_beat(2, base + 32'h1000, 32, 1'b1, ctx_salt[2]);
            1: push_beat(3, base + 32'h0200_0000, 32, 1'b1, ctx_salt[3]);
            default: push_beat(6, base + 32'h0200_0000, 32, 1'b1, ctx_salt[6]);
          endcase
          wait_ingress_sent();
          wait_core(50);
          spl_mode = 0;
          wait_outputs_idle(40, 2000, "run cut on spill");
          cause = (cut == 0) ? "a gap" : (cut == 1) ? "ctx 3" : "ctx 6";
          buffer = (held == 1) ? "held" : "empty";
          $display("run_end_eor: run from %08h cut by %s, ingress buffer %s", start, cause, buffer);
        end
      end
    end
    quiesce();
    check_registers(32'h0000_004C);
  endtask

  // The ingress buffer takes 128 beats before ing_ready falls
  task automatic test_fill_full();
    bit [31:0] far;
    bit [31:0] level;
    longint    accepted;
    int        beats;
    int        n;
    bit        refused;

    bench_reset();
    open_ctx(0, 32'h0000_0000);
    spl_mode = 1;
    far = 32'h0010_0000;

    // one beat at a time, in runs of 8 that cross no row
    refused = 1'b0;
    beats = 0;
    while (!refused && beats < 240) begin
      accepted = ing_accepted;
      push_beat(0, far + 32'(32 * beats), 32, beats % 8 == 7, ctx_salt[0]);
      beats++;
      n = 0;
      while (ing_accepted == accepted && n < 40) begin
        @(negedge core_clk);
        n++;
      end
      if (ing_accepted == accepted) begin
        refused = 1'b1;
      end else begin
        wait_core(4);
        reg_read(ADDR_FILL_LEVEL, level);
        if (level > 128) begin
          fail($sformatf("FILL_LEVEL reads %0d, above the 128 beats of the buffer", level));
        end
      end
    end
    if (!refused) begin
      fail("bench: ing_ready never fell with spl_ready low");
    end
    wait_core(20);
    reg_read(ADDR_FILL_LEVEL, level);
    $display("fill_full: ing_ready fell at beat %0d with FILL_LEVEL %0d", beats, level);
    if (level != 128) begin
      fail($sformatf("ing_ready fell with FILL_LEVEL %0d, expected 128", level));
    end

    // the run in progress ends with eor
    while (beats % 8 != 0) begin
      push_beat(0, far + 32'(32 * beats), 32, beats % 8 == 7, ctx_salt[0]);
      beats++;
    end
    spl_mode = 0;
    quiesce();
    check_registers(32'h0000_0001);
  endtask

  // Refused accesses cut by core reset, over a sweep of reset times
  task automatic test_reset_answer();
    longint    sample_edge;
    int        tag;
    bit        write;
    bit [15:0] addr;
    string     what;
    bit [63:0] flit;
    real       delay;
    int        counts[4];

    bench_reset();
    for (int i = 0; i < 4; i++) begin
      counts[i] = 0;
    end
    for (int i = 0; i < 123; i++) begin
      delay = 10.0 + 0.5 * real'(i / 3);
      write = (i % 3 != 1);
      addr = (i % 3 == 0) ? 16'h2400 : (i % 3 == 1) ? 16'h0004 : ADDR_ID;
      what = (i % 3 == 0) ? "write of 2400, no register" : (i % 3 == 1) ? "read of 0004, no register" : "write of ID";
      reg_write(ADDR_FILL_THRESHOLD, 32'd77);
      tag = claim_tag();
      send_raw(tag, write, addr, write ? 32'h0000_0055 : 32'h0, sample_edge);
      #(delay);
      core_rst_n = 1'b0;
      wait_response(tag);
      tag_wait[tag] = 1'b0;
      check_response(tag, write, addr);
      flit = resp_flit[tag];
      wait_core(40);
      core_rst_n = 1'b1;
      wait_core(12);
      if (!flit[61] || (flit[31:0] != ERR_NO_REGISTER && flit[31:0] != ERR_CORE_RESET)) begin
        fail($sformatf("%s cut by core reset %.1f ns after the node took it answered with %016h, expected NO_REGISTER or CORE_RESET",
                       what, delay, flit));
      end
      counts[flit[61] ? int'(flit[1:0]) : 0]++;
    end
    $display("reset_answer: %0d NO_REGISTER and %0d CORE_RESET of 123 accesses cut by core reset",
             counts[ERR_NO_REGISTER], counts[ERR_CORE_RESET]);
    expect_reg(ADDR_FILL_THRESHOLD, FILL_THRESHOLD_RESET, "FILL_THRESHOLD after core reset");
    check_registers('1);
  endtask

  // MAIN

  initial begin : clocks
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    core_clk = 1'b0;
    ring_clk = 1'b0;
    fork
      forever begin
        #(real'(period_ps - high_ps) / 1000.0);
        core_clk = 1'b1;
        #(real'(high_ps) / 1000.0);
        core_clk = 1'b0;
      end
      begin
        #1.3;
        forever begin
          #2.5;
          ring_clk = ~ring_clk;
        end
      end
    join
  end

  initial begin : watchdog
    #2ms;
    fail("watchdog: run did not finish in 2 ms of simulated time");
  end

  initial begin : main
    failed = 1'b0;
    cycle = 0;
    ring_edge = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ing_valid = 1'b0;
    ing_data = '0;
    ing_ctx = '0;
    ing_seq = '0;
    ing_count = '0;
    ing_eor = 1'b0;
    egr_ready = 1'b0;
    spl_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_flit = '0;
    ing_have = 1'b0;
    ing_flush = 1'b0;
    ing_idle_left = 0;
    ing_accepted = 0;
    ing_current = '0;
    last_activity_cycle = 0;
    egr_mode = 0;
    egr_percent = 100;
    spl_mode = 0;
    spl_percent = 100;
    ready_watch = 1'b0;
    ready_low_cycles = 0;
    hang_watch = 1'b0;
    hang_cycles = 0;
    hang_longest = 0;
    spill_either = 1'b0;
    release_watch = 1'b0;
    release_edges = 0;
    first_ready_edge = 0;
    first_ready_valid = 1'b0;
    egr_hold = 1'b0;
    spl_hold = 1'b0;
    ring_sent_edge = 0;
    ring_sent_count = 0;
    ring_handled_edge = 0;
    next_tag = 0;
    for (int t = 0; t < 256; t++) begin
      tag_wait[t] = 1'b0;
      resp_have[t] = 1'b0;
    end
    probe_ctx = -1;
    probe_seen = 1'b0;
    probe_latency = 0;
    max_latency = 0;
    log_ctx = -1;
    traffic_run = 1'b0;
    for (int c = 0; c < 32; c++) begin
      ctx_salt[c] = '0;
      gen_seq[c] = '0;
      traffic_enable[c] = 1'b0;
    end
    model_reset();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    #1;

    // TEST LIST
    // A run may chain several tests, as in +test=stalls+spill_stall. Each
    // test starts with a reset of the design and the model, and the knobs
    // that bench_reset leaves alone go back to their defaults.
    run_names.delete();
    run_names.push_back("");
    for (int i = 0; i < test_name.len(); i++) begin
      if (test_name.substr(i, i) == "+") begin
        run_names.push_back("");
      end else begin
        run_names[$] = {run_names[$], test_name.substr(i, i)};
      end
    end

    foreach (run_names[run]) begin
      if (run > 0) begin
        bench_defaults();
      end
      test_name = run_names[run];
      case (test_name)
        "workload":    test_workload();
        "one_context": test_one_context();
        "gaps":        test_gaps();
        "overlap":     test_overlap();
        "window":      test_window();
        "malformed":   test_malformed();
        "stalls":      test_stalls();
        "latency":     test_latency();
        "duplicate":   test_duplicate();
        "reopen":      test_reopen();
        "reopen_drain": test_reopen_drain();
        "reopen_queued": test_reopen_queued();
        "resets":      test_resets();
        "registers":   test_registers();
        "spill_stall": test_spill_stall();
        "apply_rate":  test_apply_rate();
        "run_end_eor": test_run_end_eor();
        "fill_full":   test_fill_full();
        "reset_answer": test_reset_answer();
        default:       fail($sformatf("unknown test %s", test_name));
      endcase
    end

    wait_core(5);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
