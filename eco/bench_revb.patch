--- a/tb/tre_tb.sv
+++ b/tb/tre_tb.sv
@@ -159,6 +159,30 @@
   longint    spill_beats_total;
   bit        spill_either;        // a beat beyond the delivered window may be stored or spilled
 
+  // egress grant hold
+  typedef struct packed {
+    bit [4:0]  ctx;
+    int        beats;
+    longint    first;
+    longint    last;
+    int        idle;              // egr_ready high and no beat offered
+    int        idle_waiting;      // the same while another lane waited
+    int        spill;             // spill transfers
+  } held_run_t;
+
+  bit        egr_run_active;      // a drained run is leaving on egress
+  bit [4:0]  egr_run_ctx;
+  bit [31:0] egr_run_next;
+  held_run_t egr_run;
+  held_run_t held_log[$];
+  longint    held_runs;
+  longint    lane_last_beat[4];
+  bit        rotation_watch;
+  bit        rotation_due;
+  int        rotation_lane;
+  bit [3:0]  rotation_waiting;
+  longint    rotation_checks;
+
   // aligner run tracker
   bit         run_active;
   bit [4:0]   run_ctx;
@@ -272,6 +296,11 @@
     piece_beat = '0;
     piece_mask = '0;
     piece_data = '0;
+    egr_run_active = 1'b0;
+    rotation_due = 1'b0;
+    for (int l = 0; l < 4; l++) begin
+      lane_last_beat[l] = 0;
+    end
   endfunction
 
   // Aligned beat as the lane receives it, tested against both bounds of the
@@ -714,6 +743,109 @@
     end
   endfunction
 
+  // EGRESS GRANT HOLD
+
+  // A lane surely has a drain beat offered when one of its contexts has held
+  // the byte at its head for WAIT_AGE cycles and the lane has sent nothing
+  // for WAIT_IDLE cycles, so that it is not between two of its own runs.
+  // This holds only while ingress carries whole beats. Behind partial beats
+  // the aligner can hold a beat for longer than WAIT_AGE, so the tests turn
+  // rotation_watch off for such traffic.
+  localparam int WAIT_AGE  = 64;
+  localparam int WAIT_IDLE = 24;
+
+  function automatic bit lane_waiting(int lane);
+    bit [31:0] head;
+    bit [31:0] key;
+    if (cycle - lane_last_beat[lane] < WAIT_IDLE) begin
+      return 1'b0;
+    end
+    for (int c = lane; c < 32; c += 4) begin
+      head = ctx_head[c];
+      key = row_key(c, head[31:5]);
+      if (ctx_open[c] && rows.exists(key) && rows[key].present[head[4:0]] &&
+          longint'(rows[key].stamp) + WAIT_AGE <= cycle) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic bit other_lane_waiting(int lane);
+    for (int l = 0; l < 4; l++) begin
+      if (l != lane && lane_waiting(l)) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Beats of one drained run leave back to back. After a held run the
+  // arbiter starts with the lane after the held one, so the first beat that
+  // follows may not skip a lane that was waiting.
+  function automatic void grant_check(int ctx, bit [31:0] seq, int count, bit eor);
+    int lane;
+    int other;
+
+    lane = ctx % 4;
+    if (egr_run_active && ctx != int'(egr_run_ctx)) begin
+      fail($sformatf("egress beat of ctx %0d (lane %0d) seq %08h inside the drained run of ctx %0d (lane %0d) after %0d of its beats, expected ctx %0d seq %08h",
+                     ctx, lane, seq, egr_run_ctx, egr_run_ctx % 4, egr_run.beats, egr_run_ctx, egr_run_next));
+      return;
+    end
+    if (egr_run_active && seq != egr_run_next) begin
+      fail($sformatf("egress ctx %0d seq %08h inside its drained run after %0d beats, expected seq %08h", ctx, seq,
+                     egr_run.beats, egr_run_next));
+      return;
+    end
+
+    // first beat after a held run
+    if (rotation_due) begin
+      for (int k = 1; k < 4; k++) begin
+        other = (rotation_lane + k) % 4;
+        if (other == lane) begin
+          break;
+        end
+        if (rotation_waiting[other]) begin
+          fail($sformatf("egress beat of lane %0d (ctx %0d) first after the held run of lane %0d ended, expected lane %0d, which was waiting",
+                         lane, ctx, rotation_lane, other));
+          return;
+        end
+      end
+      if (rotation_waiting != '0) begin
+        rotation_checks++;
+      end
+      rotation_due = 1'b0;
+    end
+
+    if (!egr_run_active) begin
+      egr_run = '0;
+      egr_run.ctx = 5'(ctx);
+      egr_run.first = cycle;
+    end
+    egr_run.beats++;
+    egr_run.last = cycle;
+    lane_last_beat[lane] = cycle;
+    if (!eor) begin
+      egr_run_active = 1'b1;
+      egr_run_ctx = 5'(ctx);
+      egr_run_next = seq + 32'(count);
+      return;
+    end
+    egr_run_active = 1'b0;
+    if (egr_run.beats > 1) begin
+      held_runs++;
+      held_log.push_back(egr_run);
+      if (rotation_watch) begin
+        rotation_due = 1'b1;
+        rotation_lane = lane;
+        for (int l = 0; l < 4; l++) begin
+          rotation_waiting[l] = (l != lane) && lane_waiting(l);
+        end
+      end
+    end
+  endfunction
+
   // CORE SIDE DRIVER AND MONITORS
 
   ing_item_t ing_queue[$];
@@ -871,11 +1003,23 @@
     if (egr_valid || spl_valid || (ing_valid && ing_ready)) begin
       last_activity_cycle = cycle;
     end
+    if (core_rst_n && egr_run_active) begin
+      if (egr_ready && !egr_valid) begin
+        egr_run.idle++;
+        if (other_lane_waiting(int'(egr_run_ctx) % 4)) begin
+          egr_run.idle_waiting++;
+        end
+      end
+      if (spl_valid && spl_ready) begin
+        egr_run.spill++;
+      end
+    end
     if (core_rst_n && egr_valid && egr_ready) begin
       if (int'(egr_ctx) == log_ctx) begin
         log_seq.push_back(egr_seq);
         log_eor.push_back(egr_eor);
       end
+      grant_check(int'(egr_ctx), egr_seq, int'(egr_count), egr_eor);
       model_egress(int'(egr_ctx), egr_seq, int'(egr_count), egr_data, egr_eor);
     end
     if (core_rst_n && spl_valid && spl_ready) begin
@@ -1769,8 +1913,9 @@
     latency = probe_latency;
     probe_ctx = -1;
     $display("gaps: lane 2 beat behind 6 partial beats of draining lane 1 left after %0d cycles", latency);
-    if (latency > 40) begin
-      fail($sformatf("partial beats into draining lane 1 held up lane 2 for %0d cycles (limit 40)", latency));
+    // the grant stays with lane 1 to the end of its 64-beat run
+    if (latency > 40 + 64) begin
+      fail($sformatf("partial beats into draining lane 1 held up lane 2 for %0d cycles (limit 104)", latency));
     end
     quiesce();
 
@@ -3599,6 +3744,583 @@
     check_registers('1);
   endtask
 
+  // REVISION B
+
+  // Rows 1 to beats-1 of the next window, held behind the missing head row
+  function automatic void push_behind_head(int ctx, int beats);
+    push_run(ctx, gen_seq[ctx] + 32, 32 * (beats - 1), ctx_salt[ctx]);
+  endfunction
+
+  // The head row, which starts a drained run of exactly that many beats
+  function automatic void push_head_row(int ctx, int beats);
+    run_expect[ctx] = beats;
+    push_next(ctx, 1);
+    gen_seq[ctx] = gen_seq[ctx] + 32'(32 * (beats - 1));
+  endfunction
+
+  function automatic void push_flipped(int ctx, bit [31:0] seq, int count, int flip);
+    ing_item_t item;
+    item.data = beat_data(ctx, seq, count, ctx_salt[ctx]);
+    item.data[8*flip +: 8] = ~item.data[8*flip +: 8];
+    item.ctx = 5'(ctx);
+    item.seq = seq;
+    item.count = 6'(count);
+    item.eor = 1'b1;
+    item.idle = 0;
+    ing_queue.push_back(item);
+  endfunction
+
+  function automatic void expect_runs_ended(bit [31:0] contexts);
+    for (int c = 0; c < 32; c++) begin
+      if (contexts[c] && run_expect[c] != 0) begin
+        fail($sformatf("ctx %0d: the drained run of %0d beats never ended", c, run_expect[c]));
+      end
+    end
+  endfunction
+
+  // The last held run of a context that started after a given cycle
+  function automatic held_run_t held_run_of(int ctx, longint after);
+    held_run_t found;
+    found = '0;
+    foreach (held_log[i]) begin
+      if (int'(held_log[i].ctx) == ctx && held_log[i].first > after) begin
+        found = held_log[i];
+      end
+    end
+    return found;
+  endfunction
+
+  task automatic settle();
+    wait_ingress_sent();
+    wait_outputs_idle(40, 5000, "settle");
+  endtask
+
+  task automatic wait_held(int ctx, int beats);
+    int n;
+    n = 0;
+    while (!(egr_run_active && (ctx < 0 || int'(egr_run_ctx) == ctx) && egr_run.beats >= beats)) begin
+      @(negedge core_clk);
+      n++;
+      if (n > 20000) begin
+        fail($sformatf("bench: no held run of %0d beats in progress", beats));
+        return;
+      end
+    end
+  endtask
+
+  task automatic expect_flags(bit [3:0] flags, string what);
+    bit [31:0] value;
+    for (int l = 0; l < 4; l++) begin
+      reg_read(lane_addr(l, LANE_STATUS), value);
+      if (value != {31'd0, flags[l]}) begin
+        fail($sformatf("%s: lane %0d STATUS reads %08h, expected %08h", what, l, value, {31'd0, flags[l]}));
+      end
+    end
+  endtask
+
+  task automatic expect_mismatch_counts();
+    for (int l = 0; l < 4; l++) begin
+      check_bounds(lane_addr(l, LANE_MISMATCH_BEATS), mismatch_lo[l], mismatch_hi[l],
+                   $sformatf("lane %0d MISMATCH_BEATS", l));
+    end
+  endtask
+
+  task automatic clear_flag(int lane, bit [31:0] value);
+    mismatch_clear_lo[lane] = mismatch_lo[lane];
+    reg_write(lane_addr(lane, LANE_STATUS_CLEAR), value);
+    mismatch_clear_hi[lane] = mismatch_hi[lane];
+  endtask
+
+  // A keep-first mismatch on a row that contexts 8 to 11 hold behind a gap
+  task automatic raise_flags(bit [3:0] lanes, bit [31:0] salt);
+    bit [31:0] target;
+    for (int l = 0; l < 4; l++) begin
+      target = {ctx_head[8 + l][31:5] + 27'd2, 5'd0};
+      if (lanes[l] && !byte_present(8 + l, target)) begin
+        push_run(8 + l, target, 32, ctx_salt[8 + l]);
+      end
+    end
+    settle();
+    for (int l = 0; l < 4; l++) begin
+      target = {ctx_head[8 + l][31:5] + 27'd2, 5'd0};
+      if (lanes[l]) begin
+        push_run(8 + l, target, 32, ctx_salt[8 + l] ^ salt);
+      end
+    end
+    settle();
+  endtask
+
+  task automatic probe_beat(int ctx, string what);
+    probe_ctx = ctx;
+    probe_seen = 1'b0;
+    push_next(ctx, 1);
+    wait_delivered(ctx, gen_seq[ctx], 100, what);
+    probe_ctx = -1;
+    if (probe_latency > 20) begin
+      fail($sformatf("%s: ctx %0d left after %0d cycles on an idle engine (limit 20)", what, ctx, probe_latency));
+    end
+  endtask
+
+  // Drained runs leave whole under the grant hold, then round-robin goes on
+  task automatic test_grant_hold();
+    longint    runs_start;
+    longint    checks_start;
+    longint    start;
+    longint    spill_start;
+    longint    open_cycle;
+    held_run_t run;
+    int        pieces;
+    int        ctx;
+    int        n;
+
+    bench_reset();
+    for (int c = 0; c < 16; c++) begin
+      open_ctx(c, random_head(1'b1));
+    end
+    rotation_watch = 1'b1;
+
+    // two 64-beat runs in every lane, all waiting at once
+    for (int c = 0; c < 8; c++) begin
+      push_behind_head(c, 64);
+    end
+    settle();
+    runs_start = held_runs;
+    checks_start = rotation_checks;
+    for (int c = 0; c < 8; c++) begin
+      push_head_row(c, 64);
+    end
+    quiesce();
+    expect_runs_ended(32'h0000_00FF);
+    $display("grant hold: %0d runs of 64 beats, %0d of them followed by a waiting lane", held_runs - runs_start,
+             rotation_checks - checks_start);
+    if (held_runs - runs_start != 8 || rotation_checks - checks_start < 6) begin
+      fail($sformatf("bench: %0d held runs and %0d rotation checks, expected 8 and at least 6",
+                     held_runs - runs_start, rotation_checks - checks_start));
+    end
+    check_registers(32'h0000_FFFF);
+
+    // random pieces under egress backpressure
+    runs_start = held_runs;
+    rotation_watch = 1'b0;
+    egr_mode = 2;
+    egr_percent = 60;
+    pieces = 0;
+    while (pieces < 600) begin
+      @(negedge core_clk);
+      if (ing_queue.size() > 12) begin
+        continue;
+      end
+      ctx = $urandom_range(15, 0);
+      if (ahead_beats(ctx) < 40) begin
+        n = $urandom_range(400, 1);
+        push_region_pieces(ctx, gen_seq[ctx], n, ctx_salt[ctx], $urandom_range(2, 0), 70);
+        gen_seq[ctx] = gen_seq[ctx] + 32'(n);
+        pieces++;
+      end
+    end
+    for (int c = 0; c < 16; c++) begin
+      if (gen_seq[c][4:0] != 5'd0) begin
+        n = 32 - int'(gen_seq[c][4:0]);
+        push_run(c, gen_seq[c], n, ctx_salt[c]);
+        gen_seq[c] = gen_seq[c] + 32'(n);
+      end
+    end
+    quiesce();
+    $display("grant hold: %0d held runs in random traffic", held_runs - runs_start);
+    check_registers(32'h0000_FFFF);
+    rotation_watch = 1'b1;
+
+    // Lanes 0 and 2 share an outbound bus, so spill beats of both take
+    // cycles from the held run of ctx 0 while lanes 1 and 3 wait.
+    for (int c = 0; c < 4; c++) begin
+      if (c != 2) begin
+        push_behind_head(c, 64);
+      end
+    end
+    settle();
+    start = cycle;
+    egr_mode = 1;
+    push_head_row(0, 64);
+    push_idle(10);
+    push_head_row(1, 64);
+    push_head_row(3, 64);
+    wait_ingress_sent();
+    wait_core(120);
+    for (int i = 0; i < 30; i++) begin
+      push_run(2, {gen_seq[2][31:5] + 27'(70 + i), 5'd0}, 32, ctx_salt[2]);
+      push_run(4, {gen_seq[4][31:5] + 27'(70 + i), 5'd0}, 32, ctx_salt[4]);
+    end
+    wait_core(8);
+    egr_mode = 0;
+    quiesce();
+    expect_runs_ended(32'h0000_000B);
+    run = held_run_of(0, start);
+    $display("grant hold: held run of ctx 0 took %0d cycles for %0d beats, egress idle in %0d (%0d with another lane waiting), %0d spill beats meanwhile",
+             run.last - run.first + 1, run.beats, run.idle, run.idle_waiting, run.spill);
+    if (run.beats != 64) begin
+      fail($sformatf("bench: no held run of ctx 0 with 64 beats after cycle %0d", start));
+    end else if (run.spill == 0) begin
+      fail($sformatf("no spill beat left during the held run of ctx 0 from cycle %0d with spill beats of lanes 0 and 2 waiting",
+                     run.first));
+    end else if (run.idle_waiting == 0) begin
+      fail("bench: the held run of ctx 0 never paused while another lane waited");
+    end
+    check_registers(32'h0000_FFFF);
+
+    // egress held low inside the held run of ctx 1, spill goes on
+    push_behind_head(1, 64);
+    push_behind_head(0, 64);
+    push_behind_head(2, 64);
+    settle();
+    start = cycle;
+    push_head_row(1, 64);
+    push_idle(10);
+    push_head_row(0, 64);
+    push_head_row(2, 64);
+    wait_held(1, 12);
+    egr_mode = 1;
+    spill_start = spill_beats_total;
+    for (int i = 0; i < 30; i++) begin
+      push_run(3, {gen_seq[3][31:5] + 27'(70 + i), 5'd0}, 32, ctx_salt[3]);
+      push_run(5, {gen_seq[5][31:5] + 27'(70 + i), 5'd0}, 32, ctx_salt[5]);
+    end
+    wait_core(300);
+    $display("grant hold: %0d spill beats while egress was held low inside the held run of ctx 1",
+             spill_beats_total - spill_start);
+    if (spill_beats_total - spill_start != 60) begin
+      fail($sformatf("spill carried %0d of 60 beats in 300 cycles while egress was held low inside a held run",
+                     spill_beats_total - spill_start));
+    end
+    egr_mode = 0;
+    quiesce();
+    expect_runs_ended(32'h0000_0007);
+    run = held_run_of(1, start);
+    if (run.beats != 64) begin
+      fail($sformatf("bench: no held run of ctx 1 with 64 beats after cycle %0d", start));
+    end
+    check_registers(32'h0000_FFFF);
+
+    // OPEN of the held context and CLOSE of another context of its lane
+    push_behind_head(1, 64);
+    push_behind_head(0, 64);
+    push_behind_head(2, 64);
+    settle();
+    start = cycle;
+    push_head_row(1, 64);
+    push_idle(10);
+    push_head_row(0, 64);
+    push_head_row(2, 64);
+    wait_held(1, 8);
+    egr_mode = 1;
+    fork
+      begin
+        close_ctx(5);
+        open_cycle = cycle;
+        open_ctx(1, random_head(1'b1));
+        $display("grant hold: OPEN of ctx 1 sent in cycle %0d inside its held run, answered in cycle %0d", open_cycle,
+                 cycle);
+        push_next(1, 6);
+      end
+      begin
+        wait_core(300);
+        egr_mode = 0;
+      end
+    join
+    quiesce();
+    expect_runs_ended(32'h0000_0005);
+    run = held_run_of(1, start);
+    $display("grant hold: the run of ctx 1 re-opened in its middle left %0d beats", run.beats);
+    if (run.beats != 64 || run.first > start + 200) begin
+      fail($sformatf("ctx 1 re-opened inside its held run: the run left %0d beats from cycle %0d, expected 64",
+                     run.beats, run.first));
+    end else if (open_cycle > run.last) begin
+      fail($sformatf("bench: the OPEN of ctx 1 in cycle %0d came after its run ended in cycle %0d", open_cycle,
+                     run.last));
+    end
+    check_registers(32'h0000_FFFF);
+  endtask
+
+  // STATUS bit 0 of every lane, set by keep-first mismatches only
+  task automatic test_mismatch_flag();
+    bit [31:0] target[8];
+    bit [3:0]  flags;
+
+    bench_reset();
+    for (int l = 0; l < 4; l++) begin
+      set_policy(l + 4, 1'b1);
+      open_ctx(l, random_head(1'b1));
+      open_ctx(l + 4, random_head(l != 2));
+    end
+    expect_flags(4'b0000, "after reset");
+
+    // a row behind the missing head row of every context
+    for (int c = 0; c < 8; c++) begin
+      target[c] = {ctx_head[c][31:5] + 27'd2, 5'd0};
+      push_run(c, target[c], 32, ctx_salt[c]);
+    end
+    settle();
+
+    // equal bytes under keep-first, other bytes under overwrite
+    for (int l = 0; l < 4; l++) begin
+      push_run(l, target[l], 32, ctx_salt[l]);
+      push_run(l, target[l] + 5, 20, ctx_salt[l]);
+      push_run(l + 4, target[l + 4], 32, ctx_salt[l + 4] ^ 32'h3C3C_0001);
+      push_flipped(l + 4, target[l + 4] + 8, 16, 3);
+    end
+    settle();
+    expect_mismatch_counts();
+    expect_flags(4'b0000, "equal bytes under keep-first and other bytes under overwrite");
+
+    // a keep-first mismatch sets the flag of its own lane
+    flags = '0;
+    for (int l = 0; l < 4; l++) begin
+      push_flipped(l, target[l] + 32'(l), 32 - l, 7 + l);
+      settle();
+      flags[l] = 1'b1;
+      expect_flags(flags, $sformatf("one byte changed in a keep-first row of lane %0d", l));
+    end
+    expect_mismatch_counts();
+
+    // later traffic leaves it set
+    for (int l = 0; l < 4; l++) begin
+      push_run(l, target[l], 32, ctx_salt[l]);
+      push_run(l + 4, target[l + 4], 32, ctx_salt[l + 4] ^ 32'h0F0F_2222);
+    end
+    push_run(0, target[0], 32, ctx_salt[0] ^ 32'h0000_0040);
+    settle();
+    expect_mismatch_counts();
+    expect_flags(4'b1111, "equal and overwriting beats after the mismatch");
+    for (int c = 0; c < 8; c++) begin
+      push_run(c, ctx_head[c], int'(target[c] - ctx_head[c]), ctx_salt[c]);
+      gen_seq[c] = target[c] + 32;
+    end
+    for (int i = 0; i < 30; i++) begin
+      for (int c = 0; c < 8; c++) begin
+        push_next(c, 1);
+      end
+    end
+    quiesce();
+    expect_flags(4'b1111, "rows drained and in-order traffic after the mismatch");
+    check_registers(32'h0000_00FF);
+
+    // STATUS_CLEAR clears its own lane only
+    for (int l = 0; l < 4; l++) begin
+      clear_flag(l, $urandom | 32'h1);
+      flags[l] = 1'b0;
+      expect_flags(flags, $sformatf("STATUS_CLEAR of lane %0d", l));
+    end
+
+    // set again, then cleared by a write of zero and cleared once more
+    for (int c = 0; c < 8; c++) begin
+      target[c] = {gen_seq[c][31:5] + 27'd2, 5'd0};
+      push_run(c, target[c], 32, ctx_salt[c]);
+    end
+    settle();
+    for (int l = 0; l < 4; l++) begin
+      push_run(l, target[l] + 32'(4 * l), 32 - 4 * l, ctx_salt[l] ^ 32'h0000_0100);
+    end
+    settle();
+    expect_flags(4'b1111, "keep-first mismatch after a clear");
+    for (int l = 0; l < 4; l++) begin
+      clear_flag(l, 32'd0);
+      clear_flag(l, 32'hFFFF_FFFF);
+    end
+    expect_flags(4'b0000, "STATUS_CLEAR with data 0, then again");
+
+    // no flag from equal bytes, overwrite, or a context switched to overwrite
+    set_policy(0, 1'b1);
+    for (int l = 0; l < 4; l++) begin
+      push_run(l, target[l], 32, (l == 0) ? ctx_salt[0] ^ 32'h0000_0200 : ctx_salt[l]);
+      push_run(l + 4, target[l + 4], 32, ctx_salt[l + 4] ^ 32'h0000_0300);
+    end
+    settle();
+    expect_mismatch_counts();
+    expect_flags(4'b0000, "equal and overwriting beats after the clear");
+    set_policy(0, 1'b0);
+    for (int c = 0; c < 8; c++) begin
+      push_run(c, ctx_head[c], int'(target[c] - ctx_head[c]), ctx_salt[c]);
+      gen_seq[c] = target[c] + 32;
+    end
+    quiesce();
+    check_registers(32'h0000_00FF);
+  endtask
+
+  // Core reset and ring reset, each alone, inside a held run
+  task automatic test_revb_resets();
+    longint    beats_start;
+    longint    ring_beats;
+    longint    sample_edge;
+    bit [31:0] value;
+    bit [3:0]  flags;
+    int        held_ctx;
+    int        held_lane;
+    int        lane;
+    int        tag;
+    int        cleared;
+
+    bench_reset();
+    for (int c = 0; c < 16; c++) begin
+      open_ctx(c, random_head(1'b1));
+    end
+    rotation_watch = 1'b1;
+    raise_flags(4'b1111, 32'h0000_0011);
+    expect_flags(4'b1111, "mismatch in every lane");
+
+    // core reset inside a held run, with traffic on other contexts
+    for (int c = 0; c < 8; c++) begin
+      push_behind_head(c, 64);
+    end
+    settle();
+    for (int c = 0; c < 8; c++) begin
+      push_head_row(c, 64);
+    end
+    for (int c = 12; c < 16; c++) begin
+      traffic_enable[c] = 1'b1;
+    end
+    traffic_run = 1'b1;
+    fork
+      traffic_loop(40, 4);
+      begin
+        wait_held(-1, 16);
+        traffic_run = 1'b0;
+      end
+    join
+    wait_held(-1, 16);
+    held_ctx = int'(egr_run_ctx);
+    held_lane = held_ctx % 4;
+    $display("revb resets: core reset after %0d beats of the held run of ctx %0d", egr_run.beats, held_ctx);
+    #0.3;
+    core_rst_n = 1'b0;
+    ing_queue.delete();
+    ing_flush = 1'b1;
+    for (int c = 0; c < 32; c++) begin
+      traffic_enable[c] = 1'b0;
+    end
+    expect_error(1'b1, lane_addr(held_lane, LANE_STATUS_CLEAR), 32'h1, ERR_CORE_RESET, "STATUS_CLEAR in core reset");
+    expect_error(1'b0, lane_addr(held_lane, LANE_STATUS), '0, ERR_CORE_RESET, "STATUS in core reset");
+    #0.37;
+    core_rst_n = 1'b1;
+    wait_core(12);
+    expect_flags(4'b0000, "after core reset");
+    check_registers('1);
+
+    // the hold ended with the reset, so every lane's beat leaves at once
+    for (int k = 1; k <= 4; k++) begin
+      open_ctx((held_lane + k) % 4, random_head(1'b1));
+      probe_beat((held_lane + k) % 4, "first beat after core reset inside a held run");
+    end
+    for (int c = 4; c < 16; c++) begin
+      open_ctx(c, random_head(1'b1));
+    end
+    for (int c = 0; c < 8; c++) begin
+      push_behind_head(c, 64);
+    end
+    settle();
+    for (int c = 0; c < 8; c++) begin
+      push_head_row(c, 64);
+    end
+    quiesce();
+    expect_runs_ended(32'h0000_00FF);
+
+    // STATUS_CLEAR cut by core reset
+    raise_flags(4'b1111, 32'h0000_0022);
+    expect_flags(4'b1111, "mismatch in every lane after core reset");
+    tag = claim_tag();
+    send_raw(tag, 1'b1, lane_addr(1, LANE_STATUS_CLEAR), 32'h5, sample_edge);
+    #1;
+    core_rst_n = 1'b0;
+    #45;
+    expect_reset_response(tag, 1'b1, lane_addr(1, LANE_STATUS_CLEAR), "STATUS_CLEAR cut by core reset");
+    core_rst_n = 1'b1;
+    wait_core(12);
+    expect_flags(4'b0000, "after a STATUS_CLEAR cut by core reset");
+
+    // ring reset inside a held run, with traffic on other contexts
+    for (int c = 0; c < 16; c++) begin
+      open_ctx(c, random_head(1'b1));
+    end
+    raise_flags(4'b1111, 32'h0000_0033);
+    expect_flags(4'b1111, "mismatch in every lane before ring reset");
+    for (int c = 0; c < 8; c++) begin
+      push_behind_head(c, 64);
+    end
+    settle();
+    for (int c = 0; c < 8; c++) begin
+      push_head_row(c, 64);
+    end
+    for (int c = 12; c < 16; c++) begin
+      traffic_enable[c] = 1'b1;
+    end
+    traffic_run = 1'b1;
+    fork
+      traffic_loop(40, 4);
+      begin
+        wait_held(-1, 16);
+        held_ctx = int'(egr_run_ctx);
+        beats_start = egress_beats_total;
+        #0.2;
+        ring_rst_n = 1'b0;
+        ready_watch = 1'b1;
+        #45;
+        ring_rst_n = 1'b1;
+        ring_beats = egress_beats_total - beats_start;
+        repeat (4) @(posedge ring_clk);
+        ready_watch = 1'b0;
+        wait_core(300);
+        traffic_run = 1'b0;
+      end
+    join
+    for (int c = 0; c < 32; c++) begin
+      traffic_enable[c] = 1'b0;
+    end
+    quiesce();
+    expect_runs_ended(32'h0000_00FF);
+    $display("revb resets: %0d egress beats during a 45 ns ring reset inside the held run of ctx %0d", ring_beats,
+             held_ctx);
+    if (ring_beats < 32) begin
+      fail($sformatf("egress carried %0d beats during a 45 ns ring reset inside the held run of ctx %0d, expected 32 at least",
+                     ring_beats, held_ctx));
+    end
+    expect_flags(4'b1111, "after ring reset");
+    check_registers('1);
+
+    // STATUS_CLEAR cut by ring reset at twelve points
+    cleared = 0;
+    flags = 4'b1111;
+    for (int i = 0; i < 12; i++) begin
+      lane = i % 4;
+      if (!flags[lane]) begin
+        raise_flags(4'(1 << lane), 32'h0000_0100 + 32'(i));
+        flags[lane] = 1'b1;
+      end
+      tag = claim_tag();
+      send_raw(tag, 1'b1, lane_addr(lane, LANE_STATUS_CLEAR), $urandom, sample_edge);
+      #(1.0 + 3.1 * i);
+      ring_rst_n = 1'b0;
+      #45;
+      ring_rst_n = 1'b1;
+      repeat (4) @(posedge ring_clk);
+      for (int l = 0; l < 4; l++) begin
+        reg_read(lane_addr(l, LANE_STATUS), value);
+        if (l != lane && value != {31'd0, flags[l]}) begin
+          fail($sformatf("lane %0d STATUS reads %08h after a ring reset that cut a STATUS_CLEAR of lane %0d, expected %08h",
+                         l, value, lane, {31'd0, flags[l]}));
+        end
+        if (l == lane && value[31:1] != '0) begin
+          fail($sformatf("lane %0d STATUS reads %08h after a ring reset that cut its STATUS_CLEAR", l, value));
+        end
+        if (l == lane && !value[0]) begin
+          cleared++;
+          flags[l] = 1'b0;
+          mismatch_clear_lo[l] = mismatch_lo[l];
+          mismatch_clear_hi[l] = mismatch_hi[l];
+        end
+      end
+    end
+    $display("revb resets: %0d of 12 STATUS_CLEAR writes cut by ring reset were completed", cleared);
+    check_registers('1);
+  endtask
+
   // MAIN
 
   initial begin : clocks
@@ -3687,6 +4409,9 @@
     probe_latency = 0;
     max_latency = 0;
     log_ctx = -1;
+    held_runs = 0;
+    rotation_watch = 1'b0;
+    rotation_checks = 0;
     traffic_run = 1'b0;
     for (int c = 0; c < 32; c++) begin
       ctx_salt[c] = '0;
@@ -3739,6 +4464,9 @@
         "run_end_eor": test_run_end_eor();
         "fill_full":   test_fill_full();
         "reset_answer": test_reset_answer();
+        "grant_hold":    test_grant_hold();
+        "mismatch_flag": test_mismatch_flag();
+        "revb_resets":   test_revb_resets();
         default:       fail($sformatf("unknown test %s", test_name));
       endcase
     end
