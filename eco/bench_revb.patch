--- a/tb/tre_tb.sv
+++ b/tb/tre_tb.sv
@@ -158,6 +158,30 @@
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
@@ -266,6 +290,11 @@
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
@@ -707,6 +736,109 @@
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
@@ -864,7 +996,19 @@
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
+      grant_check(int'(egr_ctx), egr_seq, int'(egr_count), egr_eor);
       model_egress(int'(egr_ctx), egr_seq, int'(egr_count), egr_data, egr_eor);
     end
     if (core_rst_n && spl_valid && spl_ready) begin
@@ -3002,6 +3146,237 @@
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
   // MAIN
 
   initial begin : clocks
@@ -3089,6 +3464,9 @@
     probe_seen = 1'b0;
     probe_latency = 0;
     max_latency = 0;
+    held_runs = 0;
+    rotation_watch = 1'b0;
+    rotation_checks = 0;
     traffic_run = 1'b0;
     for (int c = 0; c < 32; c++) begin
       ctx_salt[c] = '0;
@@ -3115,6 +3493,7 @@
       "reopen":      test_reopen();
       "resets":      test_resets();
       "registers":   test_registers();
+      "grant_hold":    test_grant_hold();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
