module tre_lane_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic         rst_n;
  logic         csr_valid;
  logic         csr_write;
  logic [7:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic         csr_error;
  logic [31:0]  csr_rdata;
  logic         in_valid;
  logic [255:0] in_data;
  logic [31:0]  in_mask;
  logic [2:0]   in_ctx;
  logic [3:0]   in_epoch;
  logic [26:0]  in_beat;
  logic         in_eor;
  logic         in_credit;
  logic         out_drain_req;
  logic         out_drain_last;
  logic         out_spill_req;
  logic         out_drain_grant;
  logic         out_spill_grant;
  logic         out_valid;
  logic         out_spill;
  logic [255:0] out_data;
  logic [2:0]   out_ctx;
  logic [31:0]  out_seq;
  logic [5:0]   out_count;
  logic         out_eor;
  logic [2:0]   scan_out;

  tre_lane dut (
    .core_clk        (clk),
    .core_rst_n      (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (3'b000),
    .scan_out        (scan_out),
    .csr_valid       (csr_valid),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_error       (csr_error),
    .csr_rdata       (csr_rdata),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_mask         (in_mask),
    .in_ctx          (in_ctx),
    .in_epoch        (in_epoch),
    .in_beat         (in_beat),
    .in_eor          (in_eor),
    .in_credit       (in_credit),
    .out_drain_req   (out_drain_req),
    .out_drain_last  (out_drain_last),
    .out_spill_req   (out_spill_req),
    .out_drain_grant (out_drain_grant),
    .out_spill_grant (out_spill_grant),
    .out_valid       (out_valid),
    .out_spill       (out_spill),
    .out_data        (out_data),
    .out_ctx         (out_ctx),
    .out_seq         (out_seq),
    .out_count       (out_count),
    .out_eor         (out_eor)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endtask

  // REFERENCE
  // Byte values are a function of context, sequence and version, so a
  // retransmission with the same version carries the same bytes.
  function automatic logic [7:0] byte_value(input int ctx, input logic [31:0] seq, input int version);
    return 8'((seq * 131) ^ (seq >> 8) ^ (ctx * 37) ^ (version * 91) ^ (seq >> 17));
  endfunction

  logic [7:0]  stored_byte [longint];
  logic [31:0] expect_head [8];
  logic [31:0] old_next [8];
  bit          old_open [8];
  bit          overwrite [8];
  logic [3:0]  epoch [8];

  function automatic longint key(input int ctx, input logic [31:0] seq);
    return (longint'(ctx) << 32) | longint'(seq);
  endfunction

  // STREAM DRIVER
  typedef struct {
    logic [255:0] data;
    logic [31:0]  mask;
    logic [2:0]   ctx;
    logic [3:0]   epoch;
    logic [26:0]  beat;
    logic         eor;
    int           id;
    int           delay;        // idle input cycles before the beat
  } beat_t;

  beat_t send_queue [$];
  int    credits = 4;
  bit    send_pause = 0;
  int    send_stall_cycles = 0;
  int    sent_cycle [int];
  int    next_id = 0;

  always @(negedge clk) begin
    if (in_credit) begin
      credits++;
    end
    in_valid <= 1'b0;
    if (rst_n && !send_pause && send_queue.size() > 0) begin
      if (send_queue[0].delay > 0) begin
        send_queue[0].delay--;
      end else if (credits > 0) begin
        beat_t beat;
        beat = send_queue.pop_front();
        in_valid   <= 1'b1;
        in_data    <= beat.data;
        in_mask    <= beat.mask;
        in_ctx     <= beat.ctx;
        in_epoch   <= beat.epoch;
        in_beat    <= beat.beat;
        in_eor     <= beat.eor;
        credits--;
        sent_cycle[beat.id] = cycle;
      end else begin
        send_stall_cycles++;
      end
    end
    if (credits > 4) begin
      fail("more credits returned than spent");
    end
  end

  // Queue the bytes [first, last] of one aligned beat
  task automatic send_bytes(input int ctx, input logic [31:0] first, input logic [31:0] last,
                            input int version, input bit eor = 1'b0, input int delay = 0);
    beat_t beat;
    beat.data  = 'x;
    beat.mask  = '0;
    beat.ctx   = 3'(ctx);
    beat.epoch = epoch[ctx];
    beat.beat  = first[31:5];
    beat.eor   = eor;
    beat.id    = next_id++;
    beat.delay = delay;
    for (logic [31:0] seq = first; ; seq++) begin
      beat.mask[seq[4:0]]            = 1'b1;
      beat.data[8*seq[4:0] +: 8]     = byte_value(ctx, seq, version);
      if (!overwrite[ctx] && stored_byte.exists(key(ctx, seq))) begin
        // keep-first: the stored byte stays
      end else if ((seq - expect_head[ctx]) < 32'h8000_0000) begin
        stored_byte[key(ctx, seq)] = byte_value(ctx, seq, version);
      end
      if (seq == last) break;
    end
    send_queue.push_back(beat);
  endtask

  // Queue a byte range split at beat boundaries
  task automatic send_range(input int ctx, input logic [31:0] first, input int length,
                            input int version, input bit eor = 1'b1);
    logic [31:0] seq;
    logic [31:0] end_seq;
    seq     = first;
    end_seq = first + 32'(length) - 1;
    while (1) begin
      logic [31:0] beat_end;
      beat_end = {seq[31:5], 5'h1F};
      if ((end_seq - seq) <= (beat_end - seq)) begin
        send_bytes(ctx, seq, end_seq, version, eor);
        break;
      end
      send_bytes(ctx, seq, beat_end, version);
      seq = beat_end + 1;
    end
  endtask

  // GRANT MODEL
  int  drain_offers = 0;
  int  spill_offers = 0;
  bit  drain_stall = 0;
  bit  spill_stall = 0;
  bit  last_flags [$];
  int  granted_kind = -1;
  int  max_drain_offers = 0;
  int  max_spill_offers = 0;
  int  first_req_cycle = -1;
  int  first_out_cycle = -1;
  int  drain_budget = -1;          // drain grants left before a stall, -1 for no limit
  int  drain_requests = 0;
  int  last_offer_cycle = 0;       // offer flagged as the last of its run
  int  last_offer_index = 0;
  int  drain_lasts = 0;
  bit  resume_watch = 0;
  int  resume_grant_cycle = -1;    // first drain grant after resume_watch was set

  always @(negedge clk) begin
    int kind;
    kind = -1;
    out_drain_grant <= 1'b0;
    out_spill_grant <= 1'b0;
    // offers seen in earlier cycles may be granted now
    if (drain_offers > 0 && !drain_stall && drain_budget != 0 &&
        (spill_offers == 0 || spill_stall || cycle % 2 == 0)) begin
      kind = 0;
      out_drain_grant <= 1'b1;
      drain_offers--;
      if (resume_watch && resume_grant_cycle < 0) resume_grant_cycle = cycle;
      if (drain_budget > 0) drain_budget--;
    end else if (spill_offers > 0 && !spill_stall) begin
      kind = 1;
      out_spill_grant <= 1'b1;
      spill_offers--;
    end

    // the beat granted in the previous cycle is on the outputs now
    if (granted_kind >= 0) begin
      if (!out_valid || out_spill != granted_kind[0]) begin
        fail($sformatf("granted beat missing or of the wrong kind (valid %0b spill %0b)", out_valid, out_spill));
      end else begin
        check_output(granted_kind == 1);
      end
    end else if (out_valid) begin
      fail("out_valid without a grant");
    end
    granted_kind = kind;

    if (out_drain_req) begin
      drain_offers++;
      drain_requests++;
      if (out_drain_last) begin
        drain_lasts++;
        last_offer_cycle = cycle;
        last_offer_index = drain_requests;
      end
      last_flags.push_back(out_drain_last);
      if (first_req_cycle < 0) first_req_cycle = cycle;
    end
    if (out_spill_req) begin
      spill_offers++;
    end
    if (drain_offers > max_drain_offers) max_drain_offers = drain_offers;
    if (spill_offers > max_spill_offers) max_spill_offers = spill_offers;
    if (drain_offers > 8 || spill_offers > 8) begin
      fail("more than 8 ungranted offers of one kind");
    end
  end

  // OUTPUT CHECK
  typedef struct {
    logic [255:0] data;
    logic [31:0]  seq;
    int           count;
    int           ctx;
    bit           eor;
  } spill_t;

  spill_t spill_expect [$];
  int     drained_beats = 0;
  int     drained_bytes = 0;
  int     spilled_beats = 0;
  int     run_beats = 0;
  int     longest_run = 0;
  int     out_cycles [$];

  task automatic check_output(input bit spill);
    int ctx;
    int count;
    int offset;
    ctx    = int'(out_ctx);
    count  = int'(out_count);
    offset = int'(out_seq[4:0]);
    if (count < 1 || count > 32 || offset + count > 32) begin
      fail($sformatf("bad count %0d at offset %0d", count, offset));
      return;
    end
    if (spill) begin
      spill_t expected;
      spilled_beats++;
      if (spill_expect.size() == 0) begin
        fail($sformatf("unexpected spill beat ctx %0d seq %h", ctx, out_seq));
        return;
      end
      expected = spill_expect.pop_front();
      if (expected.ctx != ctx || expected.seq != out_seq || expected.count != count || expected.eor != out_eor) begin
        fail($sformatf("spill beat ctx %0d seq %h count %0d, expected ctx %0d seq %h count %0d",
                       ctx, out_seq, count, expected.ctx, expected.seq, expected.count));
      end
      for (int i = offset; i < offset + count; i++) begin
        if (out_data[8*i +: 8] !== expected.data[8*i +: 8]) begin
          fail($sformatf("spill byte %0d differs", i));
        end
      end
      return;
    end

    if (last_flags.size() == 0) begin
      fail("drain beat without an offer");
    end else if (last_flags.pop_front() != out_eor) begin
      fail("out_eor differs from the offer's last flag");
    end
    run_beats++;
    if (out_eor) begin
      if (run_beats > longest_run) longest_run = run_beats;
      run_beats = 0;
    end
    if (first_out_cycle < 0) first_out_cycle = cycle;
    out_cycles.push_back(cycle);

    if (out_seq != expect_head[ctx]) begin
      if (old_open[ctx] && out_seq == old_next[ctx]) begin
        old_next[ctx] = out_seq + 32'(count);
      end else begin
        fail($sformatf("ctx %0d drained seq %h, expected %h", ctx, out_seq, expect_head[ctx]));
        expect_head[ctx] = out_seq;
      end
    end else begin
      old_open[ctx]    = 1'b0;
      expect_head[ctx] = out_seq + 32'(count);
    end
    for (int i = 0; i < count; i++) begin
      logic [31:0] seq;
      seq = out_seq + 32'(i);
      if (!stored_byte.exists(key(ctx, seq))) begin
        fail($sformatf("ctx %0d byte %h was never sent", ctx, seq));
      end else begin
        if (out_data[8*(offset+i) +: 8] !== stored_byte[key(ctx, seq)]) begin
          fail($sformatf("ctx %0d byte %h is %h, expected %h", ctx, seq,
                         out_data[8*(offset+i) +: 8], stored_byte[key(ctx, seq)]));
        end
        stored_byte.delete(key(ctx, seq));
      end
    end
    drained_beats++;
    drained_bytes += count;
  endtask

  // PAYLOAD BANK CHECK
  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      int users;
      users = 0;
      if (dut.u_pipe.u_payload.merge_write && dut.u_pipe.u_payload.merge_bank == b) users++;
      if (dut.u_pipe.u_payload.drain_read && dut.u_pipe.u_payload.drain_bank == b) users++;
      if (dut.u_pipe.u_payload.fill_access && dut.u_pipe.u_payload.fill_bank == b) users++;
      if (rst_n && users > 1) fail($sformatf("bank %0d has %0d accesses in one cycle", b, users));
    end
  end

  // OUTPUT QUEUE DEPTH
  always @(posedge clk) begin
    if (rst_n && dut.u_drain_queue.push && dut.u_drain_queue.push_index > 3) begin
      fail("drain queue pushed past its last entry");
    end
    if (rst_n && dut.u_spill_queue.push && dut.u_spill_queue.push_index > 3) begin
      fail("spill queue pushed past its last entry");
    end
  end

  // REGISTERED COPIES
  // The next-row bit, the head-byte flag and the write-buffer hits are kept
  // beside the state they copy, so they are checked against it every cycle.
  always @(posedge clk) begin
    if (rst_n && dut.u_drain.run_valid) begin
      for (int k = 0; k < 2; k++) begin
        logic hit;
        hit = dut.u_pipe.buffer_valid[k] &&
              dut.u_pipe.buffer_tag[k] == {dut.u_drain.run_ctx, dut.u_drain.run_slot};
        if ((k == 0 ? dut.u_drain.hit_new : dut.u_drain.hit_old) !== hit) begin
          fail($sformatf("drain write-buffer hit %0d is %0b, tags give %0b", k,
                         k == 0 ? dut.u_drain.hit_new : dut.u_drain.hit_old, hit));
        end
      end
    end
    if (rst_n) begin
      for (int c = 0; c < 8; c++) begin
        if (dut.next_complete[c] !== dut.summary[c][dut.head_next[c][5:0]]) begin
          fail($sformatf("ctx %0d next-row bit %0b, summary has %0b", c, dut.next_complete[c],
                         dut.summary[c][dut.head_next[c][5:0]]));
        end
        if (dut.head_next[c] !== dut.head[c][31:5] + 27'd1) begin
          fail($sformatf("ctx %0d next row %h for head %h", c, dut.head_next[c], dut.head[c]));
        end
        if (dut.head_present[c] && !dut.head_mask[c][dut.head[c][4:0]]) begin
          fail($sformatf("ctx %0d head byte flagged but not in the head-row mask", c));
        end
      end
    end
  end

  // BEATS TAKEN AROUND AN OPEN
  // A credit returns in the cycle after the lane takes a beat from its input
  // buffer. The lane registers a request and decodes it a cycle later, so
  // a beat taken in the two cycles after the write is never held, and its
  // credit is not counted.
  bit open_watch = 1'b0;
  int open_seen = -1;              // cycle in which the watched write was sampled
  int open_credits [$];            // cycles of the credits returned since then

  always @(posedge clk) begin
    if (open_watch && csr_valid && csr_write) begin
      open_seen = cycle;
      open_credits.delete();
    end else if (open_watch && open_seen >= 0 && in_credit) begin
      open_credits.push_back(cycle);
    end
  end

  // EVENT COUNTS
  int probes = 0;
  int merges = 0;
  int merge_forwards = 0;
  int drain_forwards = 0;
  int drain_reads = 0;
  int drain_blocked = 0;
  int fill_waits = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_pipe.probe_go) probes++;
      if (dut.u_pipe.l4_load) merges++;
      if (dut.u_pipe.l4_load && dut.u_pipe.l3_forward) merge_forwards++;
      if (dut.u_drain.take && !dut.u_drain.drain_read) drain_forwards++;
      if (dut.u_drain.drain_read) drain_reads++;
      if (dut.u_drain.run_valid && !dut.u_drain.take && dut.u_drain.room) drain_blocked++;
      if (dut.u_pipe.l3_valid && !dut.u_pipe.advance3) fill_waits++;
    end
  end

  // BANK WAIT
  // Cycles in a row in which the drain holds a beat and has room in its
  // queue but takes nothing. Only the payload banks can hold it back then.
  bit    bank_watch = 1'b0;
  int    bank_wait = 0;
  int    bank_wait_longest = 0;
  int    bank_wait_first = 0;
  string bank_wait_cause;
  string bank_cause;

  always @(posedge clk) begin
    if (rst_n && dut.u_drain.run_valid && dut.u_drain.room && !dut.u_drain.take) begin
      if (bank_wait == 0) begin
        bank_cause = $sformatf("ctx %0d slot %0d (bank %0d), merge_busy %0b merge_bank %0b, fill_busy %0b fill_bank %0b, direct_busy %0b",
                               dut.u_drain.run_ctx, dut.u_drain.beat_slot, dut.u_drain.beat_slot[0],
                               dut.u_drain.merge_busy, dut.u_drain.merge_bank, dut.u_drain.fill_busy,
                               dut.u_drain.fill_bank, dut.u_drain.direct_busy);
      end
      bank_wait++;
      if (bank_watch && bank_wait > bank_wait_longest) begin
        bank_wait_longest = bank_wait;
        bank_wait_first   = cycle - bank_wait + 1;
        bank_wait_cause   = bank_cause;
      end
    end else begin
      bank_wait = 0;
    end
  end

  // ROW RETIREMENT
  // A row taken by the drain may not be written in the same cycle, and no
  // row behind the head may become visible to the drain. The beat numbers
  // of L3 and L4 are tracked here, because the pipeline keeps only the slot.
  logic [26:0] l3_number;
  logic [26:0] l4_number;
  int          retire_fires [3];

  always @(posedge clk) begin
    logic [26:0] visible_number;
    logic [26:0] head_row;
    logic [26:0] distance;
    logic        merge_clash;
    logic        fill_clash;
    if (rst_n) begin
      if (dut.u_pipe.l3_valid && l3_number[7:0] !== dut.u_pipe.l3_beat) begin
        fail("retirement check lost track of the L3 beat number");
      end
      if (dut.u_pipe.l4_valid && l4_number[5:0] !== dut.u_pipe.l4_slot) begin
        fail("retirement check lost track of the L4 beat number");
      end

      // drain take against the merge stage and L3
      merge_clash = dut.u_pipe.take_valid && dut.u_pipe.l4_valid && dut.u_pipe.l4_ctx == dut.u_pipe.take_ctx &&
                    dut.u_pipe.l4_slot == dut.u_pipe.take_slot;
      fill_clash  = dut.u_pipe.take_valid && dut.u_pipe.l3_act && dut.u_pipe.l3_write && dut.u_pipe.l3_kept &&
                    dut.u_pipe.l3_ctx == dut.u_pipe.take_ctx && dut.u_pipe.l3_beat[5:0] == dut.u_pipe.take_slot;
      assert (!merge_clash) else begin
        retire_fires[0]++;
        fail($sformatf("ctx %0d slot %0d taken by the drain while L4 merges into it", dut.u_pipe.take_ctx,
                       dut.u_pipe.take_slot));
      end
      assert (!fill_clash) else begin
        retire_fires[1]++;
        fail($sformatf("ctx %0d slot %0d taken by the drain while L3 writes kept bytes to it", dut.u_pipe.take_ctx,
                       dut.u_pipe.take_slot));
      end

      // row made complete, against the head after this cycle's take
      if (dut.u_pipe.vis_valid && dut.u_pipe.vis_full) begin
        visible_number = dut.u_pipe.l4_valid ? l4_number : l3_number;
        head_row = dut.u_pipe.head[dut.u_pipe.vis_ctx][31:5];
        if (dut.u_pipe.take_valid && dut.u_pipe.take_row && dut.u_pipe.take_ctx == dut.u_pipe.vis_ctx) begin
          head_row = head_row + 27'd1;
        end
        distance = visible_number - head_row;
        assert (distance < 27'd64) else begin
          retire_fires[2]++;
          fail($sformatf("ctx %0d row %h made complete in slot %0d with the head at row %h", dut.u_pipe.vis_ctx,
                         visible_number, dut.u_pipe.vis_slot, head_row));
        end
      end
    end

    if (dut.u_pipe.advance3 && dut.u_pipe.l2_valid && dut.u_pipe.l2_store) begin
      l3_number <= dut.u_pipe.l2_number;
    end
    if (dut.u_pipe.l4_load) begin
      l4_number <= l3_number;
    end
  end

  // Where the beat of a watched row is when the drain retires the row
  int    watch_ctx = -1;
  int    watch_slot = 0;
  int    watch_id = 0;
  int    watch_offset;
  string watch_stage;

  always @(posedge clk) begin
    if (rst_n && watch_ctx >= 0 && dut.u_pipe.take_valid && dut.u_pipe.take_row &&
        int'(dut.u_pipe.take_ctx) == watch_ctx && int'(dut.u_pipe.take_slot) == watch_slot) begin
      watch_offset = sent_cycle.exists(watch_id) ? cycle - sent_cycle[watch_id] : -1;
      watch_stage = (watch_offset < 1) ? "no stage, not yet in L1" : "no stage, as it has left L4";
      if (dut.u_pipe.src_valid && int'(dut.u_pipe.src_ctx) == watch_ctx &&
          int'(dut.u_pipe.src_number[5:0]) == watch_slot) begin
        watch_stage = "L1";
      end
      if (dut.u_pipe.l2_valid && int'(dut.u_pipe.l2_ctx) == watch_ctx &&
          int'(dut.u_pipe.l2_number[5:0]) == watch_slot) begin
        watch_stage = "L2";
      end
      if (dut.u_pipe.l3_valid && int'(dut.u_pipe.l3_ctx) == watch_ctx &&
          int'(dut.u_pipe.l3_beat[5:0]) == watch_slot) begin
        watch_stage = "L3";
      end
      if (dut.u_pipe.l4_valid && int'(dut.u_pipe.l4_ctx) == watch_ctx && int'(dut.u_pipe.l4_slot) == watch_slot) begin
        watch_stage = "L4";
      end
      watch_ctx = -1;
    end
  end

  // REGISTER ACCESS
  task automatic csr(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error);
    int start;
    @(negedge clk);
    csr_valid <= 1'b1;
    csr_write <= write;
    csr_addr  <= addr;
    csr_wdata <= wdata;
    start = cycle;
    @(negedge clk);
    csr_valid <= 1'b0;
    while (!csr_ack) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail("register access not answered");
        return;
      end
    end
    rdata = csr_rdata;
    error = csr_error;
  endtask

  logic [31:0] read_value;
  bit          read_error;

  task automatic csr_read(input logic [7:0] addr, output logic [31:0] value);
    csr(1'b0, addr, 32'h0, value, read_error);
    if (read_error) fail($sformatf("read of %h failed", addr));
  endtask

  task automatic csr_write_ok(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    csr(1'b1, addr, value, unused, read_error);
    if (read_error) fail($sformatf("write of %h failed", addr));
  endtask

  task automatic open_ctx(input int ctx, input logic [31:0] head, input bit policy);
    csr_write_ok(8'h60 + 8'(4 * ctx), {31'd0, policy});
    overwrite[ctx]   = policy;
    old_open[ctx]    = (expect_head[ctx] != head);
    old_next[ctx]    = expect_head[ctx];
    expect_head[ctx] = head;
    epoch[ctx]++;
    csr_write_ok(8'h40 + 8'(4 * ctx), head);
  endtask

  // Wait until nothing is queued, offered or moving for a while
  task automatic settle();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40) begin
      @(negedge clk);
      waited++;
      if (waited == 5000) begin
        fail($sformatf("no progress: %0d beats queued, %0d drain and %0d spill offers, credits %0d",
                       send_queue.size(), drain_offers, spill_offers, credits));
      end
      if (send_queue.size() == 0 && drain_offers == 0 && (spill_offers == 0 || spill_stall) &&
          !out_valid && !out_drain_req && !out_spill_req && !dut.u_pipe.busy) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // Counters read back against the expected totals
  int behind_total = 0;
  int spill_total = 0;
  int mismatch_total = 0;
  int stale_total = 0;

  task automatic check_counters(input string phase, input bit exact_behind = 1'b1);
    logic [31:0] value;
    csr_read(8'h00, value);
    if (exact_behind && value != 32'(behind_total)) fail($sformatf("%s: BEHIND_BYTES %0d, expected %0d", phase, value, behind_total));
    behind_total = int'(value);
    csr_read(8'h04, value);
    if (value != 32'(spill_total)) fail($sformatf("%s: SPILL_BEATS %0d, expected %0d", phase, value, spill_total));
    csr_read(8'h08, value);
    if (value != 32'(mismatch_total)) fail($sformatf("%s: MISMATCH_BEATS %0d, expected %0d", phase, value, mismatch_total));
    csr_read(8'h0C, value);
    if (value != 32'(stale_total)) fail($sformatf("%s: STALE_BEATS %0d, expected %0d", phase, value, stale_total));
  endtask

  task automatic check_drained(input int ctx, input logic [31:0] head, input string phase);
    logic [31:0] value;
    if (expect_head[ctx] != head) fail($sformatf("%s: ctx %0d drained up to %h, expected %h", phase, ctx, expect_head[ctx], head));
    csr_read(8'hA0 + 8'(4 * ctx), value);
    if (value != head) fail($sformatf("%s: HEAD[%0d] reads %h, expected %h", phase, ctx, value, head));
  endtask

  task automatic expect_spill(input int ctx, input logic [31:0] first, input int count, input int version, input bit eor);
    spill_t entry;
    entry.ctx   = ctx;
    entry.seq   = first;
    entry.count = count;
    entry.eor   = eor;
    entry.data  = 'x;
    for (int i = 0; i < count; i++) begin
      logic [31:0] seq;
      seq = first + 32'(i);
      entry.data[8*seq[4:0] +: 8] = byte_value(ctx, seq, version);
    end
    spill_expect.push_back(entry);
    spill_total++;
  endtask

  // Shuffled byte ranges covering [first, first + length)
  task automatic send_shuffled(input int ctx, input logic [31:0] first, input int length, input int seed);
    logic [31:0] starts [$];
    int          lengths [$];
    int          position;
    int          state;
    state    = seed;
    position = 0;
    while (position < length) begin
      int piece;
      state = state * 1103515245 + 12345;
      piece = 1 + ((state >>> 16) & 32'h7FFF) % 40;
      if (position + piece > length) piece = length - position;
      starts.push_back(first + 32'(position));
      lengths.push_back(piece);
      position += piece;
    end
    for (int i = starts.size() - 1; i > 0; i--) begin
      int j;
      logic [31:0] s;
      int l;
      state = state * 1103515245 + 12345;
      j = ((state >>> 16) & 32'h7FFF) % (i + 1);
      s = starts[i]; starts[i] = starts[j]; starts[j] = s;
      l = lengths[i]; lengths[i] = lengths[j]; lengths[j] = l;
    end
    for (int i = 0; i < starts.size(); i++) begin
      send_range(ctx, starts[i], lengths[i], 0);
      // a retransmission of every fifth piece, same bytes
      if (i % 5 == 4) send_range(ctx, starts[i - 2], lengths[i - 2], 0);
    end
  endtask

  // TESTS
  initial begin
    logic [31:0] value;
    int          latency_req [3];
    int          latency_out [3];
    int          cycles;
    int          start_cycle;
    bit          reopen_done;
    int          reopen_run_end_longest;
    int          reopen_taken_most;

    reopen_done = 1'b0;
    reopen_run_end_longest = 0;
    reopen_taken_most      = 0;
    for (int c = 0; c < 8; c++) begin
      expect_head[c] = '0;
      epoch[c]       = '0;
      overwrite[c]   = 1'b0;
      old_open[c]    = 1'b0;
    end
    rst_n           = 1'b0;
    csr_valid       = 1'b0;
    csr_write       = 1'b0;
    csr_addr        = '0;
    csr_wdata       = '0;
    in_valid        = 1'b0;
    out_drain_grant = 1'b0;
    out_spill_grant = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    // registers after reset
    csr_read(8'h10, value);
    if (value != 0) fail("STATUS is not zero");
    csr(1'b1, 8'h14, 32'h1, value, read_error);
    if (read_error) fail("STATUS_CLEAR write failed");
    csr(1'b0, 8'h14, 32'h0, value, read_error);
    if (!read_error) fail("STATUS_CLEAR read did not fail");
    csr(1'b0, 8'h44, 32'h0, value, read_error);
    if (!read_error) fail("read of an open offset did not fail");
    csr(1'b1, 8'h00, 32'h0, value, read_error);
    if (!read_error) fail("write of BEHIND_BYTES did not fail");
    csr(1'b0, 8'hE0, 32'h0, value, read_error);
    if (!read_error) fail("read of 0xE0 did not fail");

    // RETRANSMISSION WHILE ITS ROW RETIRES
    // Beat A completes row 5, the head row, and its copy B follows after a
    // gap of 0 to 4 cycles, so that the drain can retire row 5 while B is
    // in flight. Row 69 takes slot 5 next. Whole and partial beats, both
    // policies.
    for (int policy = 0; policy < 2; policy++) begin
      for (int partial = 0; partial < 2; partial++) begin
        for (int gap = 0; gap <= 4; gap++) begin
          logic [31:0] base;
          logic [31:0] row5;
          int          spilled;
          string       policy_name;
          string       beat_kind;
          base = 32'h0100_0000 + 32'((policy * 10 + partial * 5 + gap) * 32'h1_0000);
          row5 = base + 5 * 32;
          spilled = spilled_beats;
          open_ctx(1, row5, policy[0]);
          if (partial) begin
            send_bytes(1, row5 + 16, row5 + 31, 0, 1'b1);
            settle();
          end
          watch_slot  = 5;
          watch_stage = "not taken";
          send_bytes(1, row5, row5 + (partial ? 15 : 31), 0, 1'b1);
          watch_ctx = 1;
          watch_id  = next_id;
          send_bytes(1, row5, row5 + (partial ? 15 : 31), 0, 1'b1, gap);
          send_range(1, row5 + 32, 65 * 32, 0);
          settle();
          policy_name = policy ? "overwrite" : "keep-first";
          beat_kind   = partial ? "partial" : "whole";
          $display("retire: %s, %s beats, gap %0d, row 5 retired %0d cycles after the copy's in_valid, copy in %s",
                   policy_name, beat_kind, gap, watch_offset, watch_stage);
          check_drained(1, row5 + 66 * 32, "retire");
          if (spilled_beats != spilled) fail("retire: beats spilled");
        end
      end
    end
    check_counters("retire", 1'b0);

    // LATENCY
    open_ctx(0, 32'h0000_1000, 1'b0);
    for (int i = 0; i < 3; i++) begin
      settle();
      first_req_cycle = -1;
      first_out_cycle = -1;
      send_range(0, 32'h0000_1000 + 32'(32 * i), 32, 0);
      settle();
      latency_req[i] = first_req_cycle - sent_cycle[next_id - 1];
      latency_out[i] = first_out_cycle - sent_cycle[next_id - 1];
      $display("latency: in_valid cycle 0, out_drain_req cycle %0d, out_valid cycle %0d", latency_req[i], latency_out[i]);
      if (latency_req[i] > 6 || latency_out[i] > 8) fail("full in-order beat slower than 8 cycles");
    end
    check_drained(0, 32'h0000_1060, "latency");

    // FULL RATE, ONE CONTEXT
    send_stall_cycles = 0;
    out_cycles.delete();
    start_cycle = cycle;
    send_range(0, 32'h0000_1060, 512 * 32, 0);
    settle();
    cycles = out_cycles[$] - out_cycles[0] + 1;
    $display("one context: 512 beats, %0d ingress stall cycles, egress %0d beats in %0d cycles",
             send_stall_cycles, out_cycles.size(), cycles);
    if (send_stall_cycles > 0 || cycles > out_cycles.size()) fail("one context below one beat per cycle");
    check_drained(0, 32'h0000_1060 + 512 * 32, "one context");
    check_counters("one context");

    // FULL RATE, EIGHT CONTEXTS
    for (int c = 1; c < 8; c++) begin
      open_ctx(c, 32'h0010_0000 * c, 1'b0);
    end
    settle();
    send_stall_cycles = 0;
    out_cycles.delete();
    for (int i = 0; i < 64; i++) begin
      for (int c = 0; c < 8; c++) begin
        logic [31:0] base;
        base = (c == 0) ? 32'h0000_1060 + 512 * 32 : 32'h0010_0000 * c;
        send_range(c, base + 32'(32 * i), 32, 0);
      end
    end
    settle();
    cycles = out_cycles[$] - out_cycles[0] + 1;
    $display("eight contexts: 512 beats, %0d ingress stall cycles, egress %0d beats in %0d cycles",
             send_stall_cycles, out_cycles.size(), cycles);
    if (send_stall_cycles > 0 || cycles > out_cycles.size()) fail("eight contexts below one beat per cycle");
    for (int c = 1; c < 8; c++) check_drained(c, 32'h0010_0000 * c + 64 * 32, "eight contexts");
    check_counters("eight contexts");

    // PARTIAL TAIL THAT PAUSES
    first_out_cycle = -1;
    send_range(1, 32'h0010_0800, 1460, 0);
    settle();
    check_drained(1, 32'h0010_0800 + 1460, "tail");
    out_cycles.delete();
    send_range(1, 32'h0010_0800 + 1460, 20, 0);
    settle();
    $display("tail: 20-byte run after a mid-beat tail, out_valid %0d cycles after in_valid",
             out_cycles[$] - sent_cycle[next_id - 1]);
    check_drained(1, 32'h0010_0800 + 1480, "tail");

    // BACK-TO-BACK 1460-BYTE RUNS
    send_stall_cycles = 0;
    out_cycles.delete();
    start_cycle = next_id;
    for (int i = 0; i < 16; i++) begin
      send_range(1, 32'h0010_0800 + 1480 + 32'(1460 * i), 1460, 0);
    end
    settle();
    $display("1460-byte runs: %0d beats in, %0d ingress stall cycles, %0d beats out",
             next_id - start_cycle, send_stall_cycles, out_cycles.size());
    check_drained(1, 32'h0010_0800 + 1480 + 16 * 1460, "1460-byte runs");

    // OUT OF ORDER PARTIAL BEATS
    open_ctx(1, 32'h0000_5003, 1'b0);
    send_shuffled(1, 32'h0000_5003, 1900, 7);
    settle();
    check_drained(1, 32'h0000_5003 + 1900, "out of order");
    open_ctx(2, 32'h0003_0011, 1'b1);
    send_shuffled(2, 32'h0003_0011, 1700, 99);
    settle();
    check_drained(2, 32'h0003_0011 + 1700, "out of order, overwrite");
    check_counters("out of order", 1'b0);

    // KEEP-FIRST OVERLAP
    open_ctx(2, 32'h0000_9000, 1'b0);
    send_range(2, 32'h0000_9010, 32, 0);
    send_range(2, 32'h0000_9018, 16, 1);
    mismatch_total += 2;
    send_range(2, 32'h0000_9020, 4, 0);
    send_range(2, 32'h0000_9028, 40, 1);
    mismatch_total++;
    settle();
    check_drained(2, 32'h0000_9000, "keep-first hold");
    csr_read(8'hC0 + 8'(4 * 2), value);
    if (value != 32'd1) fail($sformatf("BEATS[2] reads %0d, expected 1", value));
    send_range(2, 32'h0000_9000, 16, 0);
    settle();
    check_drained(2, 32'h0000_9050, "keep-first");
    check_counters("keep-first");

    // OVERWRITE OVERLAP
    open_ctx(3, 32'h0000_A000, 1'b1);
    send_range(3, 32'h0000_A008, 88, 0);
    send_range(3, 32'h0000_A010, 64, 1);
    send_range(3, 32'h0000_A05F, 1, 2);
    settle();
    check_drained(3, 32'h0000_A000, "overwrite hold");
    send_range(3, 32'h0000_A000, 8, 0);
    settle();
    check_drained(3, 32'h0000_A060, "overwrite");
    check_counters("overwrite");

    // WINDOW EDGES AND SPILL
    open_ctx(4, 32'h0000_B010, 1'b0);
    send_range(4, 32'h0000_B000 + 63 * 32, 32, 0);
    send_range(4, 32'h0000_B000 + 64 * 32, 32, 0);
    expect_spill(4, 32'h0000_B000 + 64 * 32, 32, 0, 1'b1);
    send_range(4, 32'h0000_B000 + 100 * 32 + 5, 9, 0);
    expect_spill(4, 32'h0000_B000 + 100 * 32 + 5, 9, 0, 1'b1);
    send_range(4, 32'h0000_B000, 32, 0);
    behind_total += 16;
    send_range(4, 32'h0000_AFE0, 32, 0);
    behind_total += 32;
    settle();
    check_drained(4, 32'h0000_B020, "window edges hold");
    send_range(4, 32'h0000_B020, 62 * 32, 0);
    settle();
    check_drained(4, 32'h0000_B000 + 64 * 32, "window edges");
    check_counters("window edges");

    // SEQUENCE WRAP
    open_ctx(5, 32'hFFFF_FF00, 1'b0);
    send_range(5, 32'h0000_0700, 32, 0);
    expect_spill(5, 32'h0000_0700, 32, 0, 1'b1);
    settle();
    send_range(5, 32'hFFFF_FF00, 2048, 0);
    settle();
    check_drained(5, 32'h0000_0700, "wrap");
    check_counters("wrap");

    // DUPLICATE OF THE HEAD BEAT DURING A DRAIN
    for (int policy = 0; policy < 2; policy++) begin
      open_ctx(6, 32'h0000_C000 + 32'(policy * 32'h1_0000), policy[0]);
      for (int i = 0; i < 96; i++) begin
        logic [31:0] base;
        base = 32'h0000_C000 + 32'(policy * 32'h1_0000);
        send_range(6, base + 32'(32 * i), 32, 0, 1'b0);
        if (i >= 2) send_range(6, base + 32'(32 * (i - 1 - i % 2)), 32, 0);
      end
      settle();
      check_drained(6, 32'h0000_C000 + 32'(policy * 32'h1_0000) + 96 * 32, "duplicate head");
    end
    check_counters("duplicate head", 1'b0);

    // LONG RUNS BEHIND A STALLED EGRESS
    open_ctx(7, 32'h0007_0000, 1'b0);
    drain_stall = 1'b1;
    send_range(7, 32'h0007_0000, 64 * 32, 0);
    repeat (300) @(negedge clk);
    drain_stall = 1'b0;
    longest_run = 0;
    settle();
    open_ctx(3, 32'h0060_0007, 1'b0);
    drain_stall = 1'b1;
    send_range(7, 32'h0007_0000 + 64 * 32, 64 * 32, 0);
    repeat (300) @(negedge clk);
    drain_stall = 1'b0;
    // partial beats of another context while the long run drains
    send_shuffled(3, 32'h0060_0007, 600, 5);
    settle();
    check_drained(3, 32'h0060_0007 + 600, "partial beats during a long run");
    $display("stalled egress: longest drained run %0d beats, at most %0d ungranted drain offers",
             longest_run, max_drain_offers);
    check_drained(7, 32'h0007_0000 + 128 * 32, "long runs");

    // RE-OPEN IN MID-TRAFFIC
    send_range(7, 32'h0007_0000 + 128 * 32, 40 * 32, 0);
    repeat (6) @(negedge clk);
    fork
      begin
        open_ctx(7, 32'h0200_0000, 1'b0);
        reopen_done = 1'b1;
      end
    join_none
    while (!reopen_done || send_queue.size() != 0) @(negedge clk);
    settle();
    csr_read(8'h0C, value);
    $display("re-open: %0d old beats dropped as stale", int'(value) - stale_total);
    stale_total = int'(value);
    send_range(7, 32'h0200_0000, 20 * 32, 0);
    settle();
    check_drained(7, 32'h0200_0000 + 20 * 32, "re-open");

    // CLOSED CONTEXT
    csr_write_ok(8'h80 + 8'(4 * 7), 32'h0);
    epoch[7]++;
    send_range(7, 32'h0200_0000 + 20 * 32, 3 * 32, 0);
    stale_total += 3;
    settle();
    csr_read(8'h60 + 8'(4 * 7), value);
    if (value != 32'h0) fail($sformatf("CTRL[7] after close reads %h", value));
    csr_read(8'h60 + 8'(4 * 0), value);
    if (value != 32'h2) fail($sformatf("CTRL[0] reads %h", value));
    check_counters("closed", 1'b0);

    // SPILL STALLED WHILE EGRESS RUNS
    spill_stall = 1'b1;
    open_ctx(4, 32'h0040_0000, 1'b0);
    // four spill beats fill the spill queue, so in-window beats still pass
    for (int i = 0; i < 4; i++) begin
      send_range(4, 32'h0040_0000 + 32'(32 * (70 + i)), 32, 0);
      expect_spill(4, 32'h0040_0000 + 32'(32 * (70 + i)), 32, 0, 1'b1);
    end
    send_range(0, expect_head[0], 32 * 32, 0);
    settle();
    check_drained(0, 32'h0000_1060 + 576 * 32 + 32 * 32, "spill stalled");
    spill_stall = 1'b0;
    settle();
    check_counters("spill stalled", 1'b0);

    // RE-OPEN WHILE ITS RUN DRAINS
    // Context 2 drains a run of ten rows, with four more rows held behind a
    // gap. After 0 to 5 grants the grants stop and context 2 is opened again
    // at the same head, either while they stay stopped or as they resume,
    // and with or without read-modify-writes of context 3 in flight. The
    // beats of context 3 still queued at the write must stay out of the
    // pipeline until the run's last beat has been offered.
    open_ctx(3, 32'h0B00_0000, 1'b0);
    for (int granted = 0; granted < 6; granted++) begin
      for (int pause = 0; pause < 2; pause++) begin
        for (int busy = 0; busy < 2; busy++) begin : reopen_case
          logic [31:0] head;
          logic [31:0] busy_row;
          int          requests;
          int          lasts;
          int          offered;
          int          left;
          int          waited;
          int          run_end;
          int          ack_cycle;
          int          taken;
          int          taken_first;
          int          before_answer;
          string       grants_text;
          string       traffic_text;

          head     = 32'h0900_0000 + 32'((granted * 4 + pause * 2 + busy) * 32'h1_0000);
          busy_row = 32'h0B00_0000 + 32'((granted * 4 + pause * 2 + busy + 1) * 64);
          open_ctx(2, head, 1'b0);
          for (int row = 1; row < 10; row++) send_range(2, head + 32'(32 * row), 32, 0);
          send_range(2, head + 12 * 32, 4 * 32, 0);
          if (busy) send_bytes(3, busy_row, busy_row, 0, 1'b1);
          settle();

          drain_budget = granted;
          requests = drain_requests;
          lasts    = drain_lasts;
          send_range(2, head, 32, 0);
          waited = 0;
          while (drain_requests - requests < (granted + 4 < 10 ? granted + 4 : 10) && waited < 200) begin
            @(negedge clk);
            waited++;
          end
          repeat (10) @(negedge clk);
          if (busy) begin
            for (int i = 1; i <= 16; i++) send_bytes(3, busy_row + 32'(i), busy_row + 32'(i), 0, 1'b1);
            repeat (3) @(negedge clk);
          end

          ack_cycle = -1;
          open_watch = 1'b1;
          fork
            begin
              logic [31:0] unused;
              bit          error;
              csr(1'b1, 8'h40 + 8'(4 * 2), head, unused, error);
              if (error) fail("re-open: write of OPEN failed");
              ack_cycle = cycle;
            end
          join_none
          if (pause) begin
            repeat (40) @(negedge clk);
            if (ack_cycle >= 0) fail($sformatf("re-open: OPEN acknowledged in cycle %0d with the run unfinished", ack_cycle));
          end
          offered = drain_requests - requests;
          left    = 10 - offered;
          resume_grant_cycle = -1;
          resume_watch = 1'b1;
          drain_budget = -1;
          waited = 0;
          while ((ack_cycle < 0 || drain_requests - requests < 10) && waited < 500) begin
            @(negedge clk);
            waited++;
          end
          resume_watch = 1'b0;
          open_watch   = 1'b0;
          settle();

          // The drain takes the run's last beat in the cycle before its
          // offer, so the credits of the wait end with the offer's cycle.
          taken         = 0;
          taken_first   = -1;
          before_answer = 0;
          foreach (open_credits[i]) begin
            if (open_credits[i] - open_seen >= 3 && open_credits[i] <= last_offer_cycle) begin
              taken++;
              if (taken_first < 0) taken_first = open_credits[i] - open_seen;
            end
            if (open_credits[i] - open_seen >= 3 && open_credits[i] < ack_cycle) before_answer++;
          end

          run_end = last_offer_cycle - resume_grant_cycle;
          grants_text  = pause ? "stopped for 40 cycles" : "resumed at once";
          traffic_text = busy ? "read-modify-writes in flight" : "no other beats";
          $display("re-open: %0d of 10 beats granted, %0d offered, grants %s, %s: last beat offered %0d cycles after the first grant, OPEN answered %0d cycles after it, %0d beats taken while it waited for the run, %0d before the answer",
                   granted, offered, grants_text, traffic_text, run_end, ack_cycle - last_offer_cycle, taken, before_answer);
          if (drain_requests - requests != 10 || drain_lasts - lasts != 1 || last_offer_index - requests != 10) begin
            fail($sformatf("re-open: run of %0d offers with %0d flagged last, the last flag on offer %0d, expected 10, 1 and 10",
                           drain_requests - requests, drain_lasts - lasts, last_offer_index - requests));
          end
          if (ack_cycle <= last_offer_cycle) begin
            fail($sformatf("re-open: OPEN answered in cycle %0d, before the run's last offer in cycle %0d", ack_cycle, last_offer_cycle));
          end
          if (left > 0 && run_end > reopen_run_end_longest) reopen_run_end_longest = run_end;
          if (left > 0 && run_end > left + 7) begin
            fail($sformatf("re-open: last beat offered %0d cycles after the first grant with %0d beats unoffered, limit %0d",
                           run_end, left, left + 7));
          end
          if (taken > reopen_taken_most) reopen_taken_most = taken;
          if (taken > 0) begin
            fail($sformatf("re-open: %0d beats taken into the pipeline while the OPEN waited for the run, the first credit %0d cycles after the write and the last offer %0d",
                           taken, taken_first, last_offer_cycle - open_seen));
          end
          if (expect_head[2] != head + 10 * 32) begin
            fail($sformatf("re-open: old flow drained up to %h, expected %h", expect_head[2], head + 10 * 32));
          end

          // the old flow's held rows go with the write
          for (int row = 12; row < 16; row++) begin
            for (int i = 0; i < 32; i++) stored_byte.delete(key(2, head + 32'(32 * row + i)));
          end
          expect_head[2] = head;
          epoch[2]++;
          send_range(2, head, 12 * 32, 1);
          settle();
          check_drained(2, head + 12 * 32, "re-open, new flow behind the old rows");
          send_range(2, head + 12 * 32, 4 * 32, 1);
          settle();
          check_drained(2, head + 16 * 32, "re-open, new flow");
        end
      end
    end
    $display("FIGURE lane_reopen_run_end_cycles %0d", reopen_run_end_longest);
    $display("FIGURE lane_reopen_beats_taken %0d", reopen_taken_most);
    check_counters("re-open while draining");

    // BANK WAIT BEHIND READ-MODIFY-WRITES
    // Single-byte runs of contexts 5 and 6 alternate in even rows that
    // already hold a byte, so each one reads and writes payload bank 0.
    // Context 4 gets its head row among them, with seven complete rows
    // behind it, so its run starts on the same bank.
    begin : bank_wait_case
      logic [31:0] head_drain;
      logic [31:0] head_first;
      logic [31:0] head_second;

      head_drain  = 32'h0500_0000;
      head_first  = 32'h0600_0000;
      head_second = 32'h0700_0000;
      open_ctx(4, head_drain, 1'b0);
      open_ctx(5, head_first, 1'b0);
      open_ctx(6, head_second, 1'b0);
      for (int row = 1; row < 8; row++) send_range(4, head_drain + 32'(32 * row), 32, 0);
      for (int row = 2; row <= 4; row += 2) begin
        send_bytes(5, head_first + 32'(32 * row), head_first + 32'(32 * row), 0, 1'b1);
        send_bytes(6, head_second + 32'(32 * row), head_second + 32'(32 * row), 0, 1'b1);
      end
      settle();

      bank_wait_longest = 0;
      bank_watch = 1'b1;
      for (int row = 2; row <= 4; row += 2) begin
        for (int i = 1; i < 32; i++) begin
          send_bytes(5, head_first + 32'(32 * row + i), head_first + 32'(32 * row + i), 0, 1'b1);
          send_bytes(6, head_second + 32'(32 * row + i), head_second + 32'(32 * row + i), 0, 1'b1);
          if (row == 2 && i == 4) send_range(4, head_drain, 32, 0);
        end
      end
      settle();
      bank_watch = 1'b0;
      $display("FIGURE lane_bank_wait_cycles %0d", bank_wait_longest);
      if (bank_wait_longest > 2) begin
        fail($sformatf("bank wait: the drain waited %0d cycles for its bank from cycle %0d, limit 2 (at its start %s)",
                       bank_wait_longest, bank_wait_first, bank_wait_cause));
      end
      check_drained(4, head_drain + 8 * 32, "bank wait");

      for (int row = 0; row < 4; row++) begin
        if (row != 2) begin
          send_range(5, head_first + 32'(32 * row), 32, 0);
          send_range(6, head_second + 32'(32 * row), 32, 0);
        end
      end
      settle();
      check_drained(5, head_first + 5 * 32, "bank wait, first partial context");
      check_drained(6, head_second + 5 * 32, "bank wait, second partial context");
      check_counters("bank wait");
    end

    // OPEN AND CLOSE OF AN IDLE CONTEXT
    // Context 7 has no beat and no run when it is opened and then closed,
    // while context 0 sends full beats back to back. The lane must go on
    // taking a beat of context 0 in every cycle from the write until the
    // cycle after its answer.
    begin : idle_case
      logic [31:0] stream_head;
      logic [31:0] unused;
      bit          error;
      int          ack_cycle;
      int          credit_count;
      int          missed_first;
      string       write_name;

      csr_write_ok(8'h60 + 8'(4 * 7), 32'h0);
      overwrite[7] = 1'b0;
      for (int close = 0; close < 2; close++) begin
        write_name  = close ? "CLOSE" : "OPEN";
        stream_head = expect_head[0];
        send_range(0, stream_head, 40 * 32, 0);
        repeat (16) @(negedge clk);

        open_watch = 1'b1;
        epoch[7]++;
        if (close) begin
          csr(1'b1, 8'h80 + 8'(4 * 7), 32'h0, unused, error);
        end else begin
          old_open[7]    = 1'b0;
          expect_head[7] = 32'h0D00_0000;
          csr(1'b1, 8'h40 + 8'(4 * 7), 32'h0D00_0000, unused, error);
        end
        if (error) fail($sformatf("idle context: write of %s failed", write_name));
        ack_cycle = cycle;
        repeat (3) @(negedge clk);
        open_watch = 1'b0;
        if (send_queue.size() == 0) fail($sformatf("idle context: context 0 ran out of beats around the %s", write_name));

        credit_count = 0;
        missed_first = -1;
        for (int c = open_seen + 1; c <= ack_cycle + 2; c++) begin
          if (c inside {open_credits}) begin
            credit_count++;
          end else if (missed_first < 0) begin
            missed_first = c - open_seen;
          end
        end
        $display("idle context: %s answered %0d cycles after the write, %0d credits in the %0d cycles up to two after the answer",
                 write_name, ack_cycle - open_seen, credit_count, ack_cycle + 2 - open_seen);
        if (missed_first >= 0) begin
          fail($sformatf("idle context: %s of context 7 stopped beats of context 0, no credit %0d cycles after the write, answer after %0d",
                         write_name, missed_first, ack_cycle - open_seen));
        end
        settle();
        check_drained(0, stream_head + 40 * 32, "idle context");
      end
      csr_read(8'h60 + 8'(4 * 7), value);
      if (value != 32'h0) fail($sformatf("CTRL[7] after the idle close reads %h", value));
      check_counters("idle context");
    end

    if (spill_expect.size() != 0) fail("expected spill beats did not leave");
    $display("retirement checks: %0d takes during a merge, %0d during an L3 write, %0d rows made complete behind the head",
             retire_fires[0], retire_fires[1], retire_fires[2]);
    $display("drained %0d beats (%0d bytes), spilled %0d beats", drained_beats, drained_bytes, spilled_beats);
    $display("events: %0d head-row probes, %0d read-modify-writes (%0d forwarded), drain %0d forwarded and %0d read, %0d drain cycles blocked by a merge, %0d L3 wait cycles",
             probes, merges, merge_forwards, drain_forwards, drain_reads, drain_blocked, fill_waits);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
