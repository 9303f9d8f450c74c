module tre_aligner_tb;

  // TYPES
  typedef struct {
    logic [255:0] data;
    logic [4:0]   ctx;
    logic [31:0]  seq;
    logic [5:0]   count;
    logic         eor;
  } ingress_beat_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  mask;
    logic [4:0]   ctx;
    logic [3:0]   epoch;
    logic [26:0]  beat;
    logic         eor;
  } aligned_beat_t;

  typedef struct {
    logic        write;
    logic [7:0]  addr;
    logic [31:0] wdata;
  } csr_request_t;

  typedef struct {
    logic        error;
    logic [31:0] rdata;
  } csr_response_t;

  // DUT
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [1:0]   scan_in = 2'b00;
  logic [1:0]   scan_out;
  logic         csr_valid = 1'b0;
  logic         csr_write = 1'b0;
  logic [7:0]   csr_addr = 8'd0;
  logic [31:0]  csr_wdata = 32'd0;
  logic         csr_ack;
  logic         csr_error;
  logic [31:0]  csr_rdata;
  logic         in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic [4:0]   in_ctx = 5'd0;
  logic [31:0]  in_seq = 32'd0;
  logic [5:0]   in_count = 6'd0;
  logic         in_eor = 1'b0;
  localparam int OUT_CREDITS = 6;

  logic         in_credit;
  logic         out_valid;
  logic [255:0] out_data;
  logic [31:0]  out_mask;
  logic [4:0]   out_ctx;
  logic [3:0]   out_epoch;
  logic [26:0]  out_beat;
  logic         out_eor;
  logic         out_credit = 1'b0;
  logic         fill_warn;

  tre_aligner u_dut (.*);

  always #0.5 core_clk = ~core_clk;

  // BENCH STATE
  ingress_beat_t send_queue[$];
  aligned_beat_t expected[$];
  aligned_beat_t received[$];
  csr_request_t  csr_queue[$];
  csr_response_t csr_responses[$];

  int unsigned cycle;
  int unsigned errors;
  int unsigned checked_beats;
  int unsigned send_credits;
  int unsigned send_idle_percent;
  int unsigned out_outstanding;
  int unsigned out_pending;
  int unsigned credit_percent;    // 100 returns every credit at once, 0 holds them
  bit          csr_busy;
  int unsigned beats_sent;
  int unsigned first_send_cycle;
  int unsigned last_send_cycle;
  int unsigned first_out_cycle;
  int unsigned last_out_cycle;
  int unsigned out_beats;

  // REFERENCE MODEL
  logic [3:0]  model_epoch [32];
  int unsigned model_malformed;
  bit          model_in_run;
  logic [4:0]  model_ctx;
  logic [31:0] model_next_seq;
  logic [31:0] model_start;
  logic [3:0]  model_run_epoch;
  bit          model_counted;
  logic [7:0]  run_bytes[$];

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void emit_run(input bit cut_by_gap);
    logic [31:0] last_seq;
    logic [26:0] first_beat;
    int unsigned beats;

    last_seq = model_start + run_bytes.size() - 1;
    first_beat = model_start[31:5];
    beats = int'(27'(last_seq[31:5] - first_beat)) + 1;
    for (int unsigned k = 0; k < beats; k++) begin
      aligned_beat_t expect_beat;
      int unsigned   low;
      int unsigned   high;

      expect_beat.beat = first_beat + 27'(k);
      expect_beat.ctx = model_ctx;
      expect_beat.epoch = model_run_epoch;
      expect_beat.mask = '0;
      expect_beat.data = '0;
      low = (k == 0) ? 32'(model_start[4:0]) : 0;
      high = (k == beats - 1) ? 32'(last_seq[4:0]) : 31;
      for (int unsigned lane = low; lane <= high; lane++) begin
        logic [31:0] offset;

        offset = {expect_beat.beat, 5'(lane)} - model_start;
        expect_beat.mask[lane] = 1'b1;
        expect_beat.data[8*lane +: 8] = run_bytes[offset];
      end

      // A run cut by a gap or a context change has no ing_eor, so none of
      // its beats carries eor, the flushed residue beat included.
      expect_beat.eor = !cut_by_gap && k == beats - 1;
      expected.push_back(expect_beat);
    end
    run_bytes.delete();
    model_in_run = 1'b0;
  endfunction

  function automatic void model_beat(input ingress_beat_t beat, input logic [3:0] stamp);
    bit last;

    if (beat.count == 0 || beat.count > 32) begin
      model_malformed++;
      return;
    end

    model_counted = 1'b0;
    if (model_in_run && (beat.seq != model_next_seq || beat.ctx != model_ctx)) begin
      model_malformed++;
      model_counted = 1'b1;
      emit_run(1'b1);
    end

    if (!model_in_run) begin
      model_ctx = beat.ctx;
      model_start = beat.seq;
      model_run_epoch = stamp;
    end

    for (int unsigned index = 0; index < beat.count; index++) begin
      run_bytes.push_back(beat.data[8*index +: 8]);
    end

    if (beat.count < 32 && !beat.eor && !model_counted) begin
      model_malformed++;
    end

    last = beat.eor || beat.count < 32;
    if (last) begin
      emit_run(1'b0);
    end else begin
      model_in_run = 1'b1;
      model_next_seq = beat.seq + 32;
    end
  endfunction

  function automatic void compare_beats();
    while (expected.size() > 0 && received.size() > 0) begin
      aligned_beat_t want;
      aligned_beat_t got;

      want = expected.pop_front();
      got = received.pop_front();
      checked_beats++;
      if (got.ctx != want.ctx || got.epoch != want.epoch || got.beat != want.beat || got.mask != want.mask) begin
        fail($sformatf("sideband ctx %0d/%0d epoch %0d/%0d beat %h/%h mask %h/%h", got.ctx, want.ctx, got.epoch, want.epoch, got.beat, want.beat, got.mask, want.mask));
      end else if (got.eor != want.eor) begin
        fail($sformatf("eor %0d expected %0d on beat %h", got.eor, want.eor, got.beat));
      end else begin
        for (int lane = 0; lane < 32; lane++) begin
          if (want.mask[lane] && got.data[8*lane +: 8] != want.data[8*lane +: 8]) begin
            fail($sformatf("data lane %0d of beat %h: %h expected %h", lane, got.beat, got.data[8*lane +: 8], want.data[8*lane +: 8]));
            break;
          end
        end
      end
    end
  endfunction

  // DRIVER AND MONITOR
  // One block drives every input, so a beat and an epoch raise in the same
  // cycle are stamped in a known order: the beat keeps the old epoch.
  always @(posedge core_clk) begin
    cycle++;

    if (!core_rst_n) begin
      in_valid <= 1'b0;
      csr_valid <= 1'b0;
      out_credit <= 1'b0;
    end else begin
      // Ingress with credits
      if (in_credit) begin
        send_credits++;
        if (send_credits > 4) begin
          fail("more ingress credits returned than beats sent");
        end
      end
      if (send_queue.size() > 0 && send_credits > 0 && $urandom_range(99) >= send_idle_percent) begin
        ingress_beat_t beat;

        beat = send_queue.pop_front();
        in_valid <= 1'b1;
        in_data <= beat.data;
        in_ctx <= beat.ctx;
        in_seq <= beat.seq;
        in_count <= beat.count;
        in_eor <= beat.eor;
        send_credits--;
        beats_sent++;
        if (beats_sent == 1) begin
          first_send_cycle = cycle;
        end
        last_send_cycle = cycle;
        model_beat(beat, model_epoch[beat.ctx]);
      end else begin
        in_valid <= 1'b0;
        in_data <= {8{$urandom()}};
      end

      // Register requests
      csr_valid <= 1'b0;
      if (csr_busy && csr_ack) begin
        csr_response_t response;

        response.error = csr_error;
        response.rdata = csr_rdata;
        csr_responses.push_back(response);
        csr_busy = 1'b0;
      end else if (csr_ack) begin
        fail("csr_ack without a request");
      end
      if (!csr_busy && csr_queue.size() > 0) begin
        csr_request_t request;

        request = csr_queue.pop_front();
        csr_valid <= 1'b1;
        csr_write <= request.write;
        csr_addr <= request.addr;
        csr_wdata <= request.wdata;
        csr_busy = 1'b1;
        if (request.write && request.addr[7]) begin
          model_epoch[request.addr[6:2]] = model_epoch[request.addr[6:2]] + 4'd1;
        end
      end

      // Aligned beats and their credits
      if (out_valid) begin
        aligned_beat_t beat;

        beat.data = out_data;
        beat.mask = out_mask;
        beat.ctx = out_ctx;
        beat.epoch = out_epoch;
        beat.beat = out_beat;
        beat.eor = out_eor;
        received.push_back(beat);
        out_outstanding++;
        out_pending++;
        out_beats++;
        if (out_beats == 1) begin
          first_out_cycle = cycle;
        end
        last_out_cycle = cycle;
        if (out_outstanding > OUT_CREDITS) begin
          fail("aligned beat sent without a credit");
        end
      end
      if (out_pending > 0 && $urandom_range(99) < credit_percent) begin
        out_credit <= 1'b1;
        out_pending--;
        out_outstanding--;
      end else begin
        out_credit <= 1'b0;
      end

      compare_beats();
    end
  end

  // TEST HELPERS
  task automatic csr_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    csr_request_t  request;
    csr_response_t response;

    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    csr_queue.push_back(request);
    while (csr_responses.size() == 0) begin
      @(posedge core_clk);
    end
    response = csr_responses.pop_front();
    rdata = response.rdata;
    error = response.error;
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    bit          error;

    csr_access(1'b0, addr, 32'd0, rdata, error);
    if (error || rdata !== value) begin
      fail($sformatf("%s read %h error %0d, expected %h", name, rdata, error, value));
    end
  endtask

  task automatic expect_write(input logic [7:0] addr, input logic [31:0] value, input bit want_error, input string name);
    logic [31:0] rdata;
    bit          error;

    csr_access(1'b1, addr, value, rdata, error);
    if (error != want_error) begin
      fail($sformatf("%s write error %0d, expected %0d", name, error, want_error));
    end
  endtask

  task automatic expect_read_error(input logic [7:0] addr, input string name);
    logic [31:0] rdata;
    bit          error;

    csr_access(1'b0, addr, 32'd0, rdata, error);
    if (!error) begin
      fail($sformatf("%s read gave no error", name));
    end
  endtask

  function automatic logic [255:0] random_data();
    logic [255:0] value;

    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic void queue_beat(input logic [4:0] ctx, input logic [31:0] seq, input int count, input bit eor);
    ingress_beat_t beat;

    beat.data = random_data();
    beat.ctx = ctx;
    beat.seq = seq;
    beat.count = 6'(count);
    beat.eor = eor;
    send_queue.push_back(beat);
  endfunction

  function automatic void queue_run(input logic [4:0] ctx, input logic [31:0] start, input int length);
    int done;

    done = 0;
    while (done < length) begin
      int count;

      count = (length - done > 32) ? 32 : length - done;
      queue_beat(ctx, start + 32'(done), count, done + count == length);
      done += count;
    end
  endfunction

  task automatic wait_idle(input string name);
    int unsigned quiet;
    int unsigned limit;

    quiet = 0;
    limit = 0;
    while (quiet < 16 && limit < 200000) begin
      @(posedge core_clk);
      limit++;
      if (send_queue.size() == 0 && !in_valid && !out_valid && out_pending == 0 && u_dut.u_store.fill_level == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (limit >= 200000) begin
      fail($sformatf("%s: no drain after %0d cycles", name, limit));
    end
    if (expected.size() != 0 || received.size() != 0) begin
      fail($sformatf("%s: %0d beats expected and %0d received left unmatched", name, expected.size(), received.size()));
      expected.delete();
      received.delete();
    end
  endtask

  task automatic reset_dut();
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    send_queue.delete();
    expected.delete();
    received.delete();
    csr_queue.delete();
    csr_responses.delete();
    run_bytes.delete();
    csr_busy = 1'b0;
    send_credits = 4;
    out_outstanding = 0;
    out_pending = 0;
    model_in_run = 1'b0;
    model_malformed = 0;
    for (int ctx = 0; ctx < 32; ctx++) begin
      model_epoch[ctx] = 4'd0;
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
  endtask

  task automatic start_measure();
    beats_sent = 0;
    out_beats = 0;
  endtask

  // TESTS
  task automatic test_registers();
    expect_read(8'h00, 32'd96, "FILL_THRESHOLD reset");
    expect_read(8'h04, 32'd0, "FILL_LEVEL reset");
    expect_read(8'h08, 32'd0, "MALFORMED reset");
    for (int ctx = 0; ctx < 32; ctx++) begin
      expect_read(8'h80 + 8'(4 * ctx), 32'd0, "EPOCH reset");
    end
    expect_write(8'h04, 32'd5, 1'b1, "FILL_LEVEL");
    expect_write(8'h08, 32'd5, 1'b1, "MALFORMED");
    expect_read(8'h08, 32'd0, "MALFORMED after write");
    expect_read_error(8'h0C, "offset 0x0C");
    expect_read_error(8'h40, "offset 0x40");
    expect_write(8'h7C, 32'd1, 1'b1, "offset 0x7C");
    expect_read(8'h03, 32'd96, "FILL_THRESHOLD with low address bits");

    // Threshold clamp
    expect_write(8'h00, 32'd0, 1'b0, "FILL_THRESHOLD 0");
    expect_read(8'h00, 32'd1, "FILL_THRESHOLD after 0");
    expect_write(8'h00, 32'd121, 1'b0, "FILL_THRESHOLD 121");
    expect_read(8'h00, 32'd120, "FILL_THRESHOLD after 121");
    expect_write(8'h00, 32'h0000_0101, 1'b0, "FILL_THRESHOLD 0x101");
    expect_read(8'h00, 32'd120, "FILL_THRESHOLD after 0x101");
    expect_write(8'h00, 32'hFFFF_FFFF, 1'b0, "FILL_THRESHOLD all ones");
    expect_read(8'h00, 32'd120, "FILL_THRESHOLD after all ones");
    expect_write(8'h00, 32'd120, 1'b0, "FILL_THRESHOLD 120");
    expect_read(8'h00, 32'd120, "FILL_THRESHOLD after 120");
    expect_write(8'h00, 32'd1, 1'b0, "FILL_THRESHOLD 1");
    expect_read(8'h00, 32'd1, "FILL_THRESHOLD after 1");
    expect_write(8'h00, 32'd96, 1'b0, "FILL_THRESHOLD 96");

    // Epoch raise and wrap
    expect_write(8'h80 + 8'd4 * 8'd7, 32'd0, 1'b0, "EPOCH[7] raise");
    expect_read(8'h80 + 8'd4 * 8'd7, 32'd1, "EPOCH[7] after one raise");
    expect_read(8'h80 + 8'd4 * 8'd6, 32'd0, "EPOCH[6] untouched");
    for (int count = 0; count < 15; count++) begin
      expect_write(8'hFC, 32'd0, 1'b0, "EPOCH[31] raise");
    end
    expect_read(8'hFC, 32'd15, "EPOCH[31] after 15 raises");
    expect_write(8'hFC, 32'd0, 1'b0, "EPOCH[31] raise");
    expect_read(8'hFC, 32'd0, "EPOCH[31] wrap");
  endtask

  task automatic test_latency();
    int unsigned latency;

    credit_percent = 100;
    send_idle_percent = 0;
    repeat (8) @(posedge core_clk);
    start_measure();
    queue_beat(5'd3, 32'h0000_1000, 32, 1'b1);
    wait_idle("latency");
    latency = first_out_cycle - 1 - first_send_cycle;
    $display("latency: full aligned beat, in_valid to out_valid %0d cycles", latency);
    if (latency > 6) begin
      fail($sformatf("latency %0d above 6", latency));
    end
  endtask

  task automatic test_lengths();
    logic [31:0] seq;

    credit_percent = 100;
    send_idle_percent = 0;
    seq = 32'h1234_5600;
    for (int length = 1; length <= 200; length++) begin
      for (int offset = 0; offset < 32; offset += 7) begin
        queue_run(5'(length), seq + 32'(offset), length);
        seq += 32'h1000;
      end
    end
    wait_idle("lengths");
    $display("lengths 1 to 200 at five offsets: %0d beats checked", checked_beats);
  endtask

  task automatic test_segments();
    logic [31:0] seq;
    int unsigned cycles;

    credit_percent = 100;
    send_idle_percent = 0;

    // Back-to-back 1460-byte segments of one flow, so 7 in 8 end mid-beat
    seq = 32'hFFFF_F000;
    start_measure();
    for (int segment = 0; segment < 64; segment++) begin
      queue_run(5'd9, seq, 1460);
      seq += 1460;
    end
    wait_idle("segments");
    cycles = last_send_cycle - first_send_cycle + 1;
    $display("1460-byte segments: %0d ingress beats in %0d cycles, %0d aligned beats out", beats_sent, cycles, out_beats);

    // Aligned full beats in long runs over every context
    start_measure();
    seq = 32'h0000_0000;
    for (int run = 0; run < 64; run++) begin
      queue_run(5'(run), seq, 32 * 64);
      seq += 32 * 64;
    end
    wait_idle("aligned stream");
    cycles = last_send_cycle - first_send_cycle + 1;
    $display("aligned stream: %0d ingress beats in %0d cycles, %0d out in %0d cycles", beats_sent, cycles, out_beats, last_out_cycle - first_out_cycle + 1);
    if (cycles != beats_sent || last_out_cycle - first_out_cycle + 1 != out_beats) begin
      fail("aligned stream below one beat per cycle");
    end

    // Unaligned runs that end on a beat boundary need no extra cycle
    start_measure();
    for (int run = 0; run < 64; run++) begin
      queue_run(5'(run), 32'h0000_0010 + 32'(run * 4096), 32 * 16 - 16);
    end
    wait_idle("unaligned stream");
    cycles = last_send_cycle - first_send_cycle + 1;
    $display("unaligned runs ending on a boundary: %0d ingress beats in %0d cycles, %0d aligned beats out", beats_sent, cycles, out_beats);
    if (cycles != beats_sent) begin
      fail("unaligned stream below one beat per cycle");
    end

    // One-byte runs back to back
    start_measure();
    for (int run = 0; run < 512; run++) begin
      queue_run(5'(run), 32'(run * 37), 1);
    end
    wait_idle("one-byte runs");
    cycles = last_send_cycle - first_send_cycle + 1;
    $display("one-byte runs: %0d ingress beats in %0d cycles", beats_sent, cycles);
    if (cycles != beats_sent) begin
      fail("one-byte runs below one beat per cycle");
    end
  endtask

  task automatic test_backpressure();
    logic [31:0] seq;

    seq = 32'h8000_0000;
    send_idle_percent = 20;
    credit_percent = 30;
    for (int run = 0; run < 300; run++) begin
      queue_run(5'($urandom_range(31)), seq + 32'($urandom_range(31)), $urandom_range(1, 300));
      seq += 32'h0001_0000;
    end
    wait_idle("backpressure");
    send_idle_percent = 0;
    credit_percent = 5;
    for (int run = 0; run < 300; run++) begin
      queue_run(5'($urandom_range(31)), seq + 32'($urandom_range(31)), $urandom_range(1, 100));
      seq += 32'h0001_0000;
    end
    wait_idle("heavy backpressure");
    $display("backpressure: %0d beats checked in total", checked_beats);
  endtask

  task automatic test_malformed();
    int unsigned malformed_before;

    credit_percent = 100;
    send_idle_percent = 0;
    malformed_before = model_malformed;

    // Count of 0 and above 32, alone and inside a run
    queue_beat(5'd1, 32'h0000_0100, 0, 1'b1);
    queue_beat(5'd1, 32'h0000_0100, 33, 1'b0);
    queue_beat(5'd1, 32'h0000_0105, 32, 1'b0);
    queue_beat(5'd1, 32'h0000_0125, 0, 1'b0);
    queue_beat(5'd1, 32'h0000_0125, 63, 1'b1);
    queue_beat(5'd1, 32'h0000_0125, 32, 1'b1);

    // Short beat without eor, first and inside a run
    queue_beat(5'd2, 32'h0000_0203, 10, 1'b0);
    queue_beat(5'd2, 32'h0000_0300, 32, 1'b0);
    queue_beat(5'd2, 32'h0000_0320, 31, 1'b0);
    queue_beat(5'd2, 32'h0000_0411, 32, 1'b0);
    queue_beat(5'd2, 32'h0000_0431, 20, 1'b0);

    // Sequence gap with bytes in the residue, then at a beat boundary
    queue_beat(5'd4, 32'h0000_0507, 32, 1'b0);
    queue_beat(5'd4, 32'h0000_0527, 32, 1'b0);
    queue_beat(5'd4, 32'h0000_0600, 32, 1'b1);
    queue_beat(5'd4, 32'h0000_0700, 32, 1'b0);
    queue_beat(5'd4, 32'h0000_0800, 32, 1'b0);
    queue_beat(5'd4, 32'h0000_0820, 32, 1'b1);

    // Context change, with and without residue
    queue_beat(5'd5, 32'h0000_0913, 32, 1'b0);
    queue_beat(5'd6, 32'h0000_0933, 32, 1'b1);
    queue_beat(5'd5, 32'h0000_0A00, 32, 1'b0);
    queue_beat(5'd6, 32'h0000_0A20, 32, 1'b1);

    // Gap inside one aligned beat
    queue_beat(5'd10, 32'h0000_0F05, 32, 1'b0);
    queue_beat(5'd10, 32'h0000_0F28, 32, 1'b1);

    // Gap and short beat without eor together count once
    queue_beat(5'd7, 32'h0000_0B04, 32, 1'b0);
    queue_beat(5'd7, 32'h0000_0C00, 5, 1'b0);
    queue_beat(5'd7, 32'h0000_0D00, 32, 1'b0);
    queue_beat(5'd7, 32'h0000_0E00, 5, 1'b0);
    wait_idle("malformed");
    expect_read(8'h08, 32'(model_malformed), "MALFORMED");
    $display("malformed cases: counter %0d after %0d malformed beats", model_malformed, model_malformed - malformed_before);
    if (model_malformed - malformed_before != 14) begin
      fail($sformatf("bench counted %0d malformed beats, the cases hold 14", model_malformed - malformed_before));
    end

    // Gap, gap with residue and context change long after the last row left
    for (int step = 0; step < 3; step++) begin
      logic [31:0] seq;

      seq = 32'h0000_1000 + 32'(256 * step) + ((step == 1) ? 32'd7 : 32'd0);
      queue_beat(5'd11, seq, 32, 1'b0);
      queue_beat(5'd11, seq + 32, 32, 1'b0);
      while (send_queue.size() > 0) begin
        @(posedge core_clk);
      end
      repeat (30) @(posedge core_clk);
      if (step == 2) begin
        queue_beat(5'd12, seq + 64, 32, 1'b1);
      end else begin
        queue_beat(5'd11, seq + 128, 32, 1'b1);
      end
    end
    wait_idle("late gap");
    expect_read(8'h08, 32'(model_malformed), "MALFORMED after late gaps");

    // Random streams with every kind of malformed beat mixed in
    malformed_before = model_malformed;
    send_idle_percent = 10;
    credit_percent = 60;
    for (int run = 0; run < 400; run++) begin
      logic [31:0] seq;
      logic [4:0]  ctx;
      int          length;
      int          done;

      seq = $urandom();
      ctx = 5'($urandom_range(31));
      length = $urandom_range(1, 200);
      done = 0;
      while (done < length) begin
        int count;
        int fault;

        count = (length - done > 32) ? 32 : length - done;
        fault = $urandom_range(99);
        if (fault < 3) begin
          queue_beat(ctx, seq + 32'(done), ($urandom_range(1) == 1) ? 0 : $urandom_range(33, 63), 1'($urandom_range(1)));
        end else if (fault < 6) begin
          seq = seq + 32'($urandom_range(1, 100));
        end else if (fault < 8) begin
          ctx = ctx + 5'd1;
        end else if (fault < 10 && count == 32) begin
          count = $urandom_range(1, 31);
          queue_beat(ctx, seq + 32'(done), count, 1'b0);
          break;
        end
        queue_beat(ctx, seq + 32'(done), count, done + count == length);
        done += count;
      end
    end
    wait_idle("random malformed");
    expect_read(8'h08, 32'(model_malformed), "MALFORMED after random mix");
    $display("random malformed mix: %0d malformed beats, %0d beats checked in total", model_malformed - malformed_before, checked_beats);
    send_idle_percent = 0;
    credit_percent = 100;
  endtask

  task automatic test_fill();
    logic [31:0] threshold;

    // Hold every credit, so the credited beats leave and the rest stay in the buffer
    send_idle_percent = 0;
    credit_percent = 0;
    threshold = 40;
    expect_write(8'h00, threshold, 1'b0, "FILL_THRESHOLD 40");
    queue_run(5'd8, 32'h0001_0000, 32 * (OUT_CREDITS + 39));
    while (send_queue.size() > 0) begin
      @(posedge core_clk);
    end
    repeat (12) @(posedge core_clk);
    expect_read(8'h04, 32'd39, "FILL_LEVEL at 39");
    if (fill_warn) begin
      fail("fill_warn asserted below the threshold");
    end
    queue_beat(5'd8, 32'h0001_0000 + 32 * (OUT_CREDITS + 39), 32, 1'b0);
    repeat (12) @(posedge core_clk);
    expect_read(8'h04, 32'd40, "FILL_LEVEL at 40");
    if (!fill_warn) begin
      fail("fill_warn not asserted at the threshold");
    end

    // Fill the buffer, ingress stops while credits are held
    for (int beat = OUT_CREDITS + 40; beat < OUT_CREDITS + 160; beat++) begin
      queue_beat(5'd8, 32'h0001_0000 + 32'(32 * beat), 32, beat == OUT_CREDITS + 159);
    end
    repeat (200) @(posedge core_clk);
    expect_read(8'h04, 32'd128, "FILL_LEVEL when full");
    if (send_queue.size() == 0 || send_credits != 0) begin
      fail("ingress did not stop on a full buffer");
    end
    credit_percent = 100;
    wait_idle("fill");
    repeat (4) @(posedge core_clk);
    if (fill_warn) begin
      fail("fill_warn still asserted on an empty buffer");
    end

    // The tail beat of a run that ends across a row needs a second place, so
    // the buffer stops at 127 or 128 depending on where the runs fall.
    for (int beats = 7; beats <= 8; beats++) begin
      logic [31:0] level;
      bit          error;

      credit_percent = 0;
      for (int run = 0; run < 20; run++) begin
        queue_run(5'd8, 32'h0005_0010 + 32'(4096 * run), 32 * beats);
      end
      repeat (200) @(posedge core_clk);
      csr_access(1'b0, 8'h04, 32'd0, level, error);
      if (error || (level != 32'd127 && level != 32'd128)) begin
        fail($sformatf("FILL_LEVEL full with runs of %0d beats read %h error %0d, expected 127 or 128", beats, level, error));
      end
      if (send_queue.size() == 0 || send_credits != 0) begin
        fail("ingress did not stop on a full buffer of runs ending across a row");
      end
      credit_percent = 100;
      wait_idle("fill across rows");
    end

    // Run descriptors alone raise the warning at 24 runs held
    expect_write(8'h00, 32'd120, 1'b0, "FILL_THRESHOLD 120");
    credit_percent = 0;
    for (int run = 0; run < OUT_CREDITS + 23; run++) begin
      queue_run(5'd8, 32'h0002_0000 + 32'(64 * run), 1);
    end
    while (send_queue.size() > 0) begin
      @(posedge core_clk);
    end
    repeat (12) @(posedge core_clk);
    if (fill_warn) begin
      fail("fill_warn asserted at 23 runs");
    end
    queue_run(5'd8, 32'h0003_0000, 1);
    repeat (12) @(posedge core_clk);
    if (!fill_warn) begin
      fail("fill_warn not asserted at 24 runs");
    end

    // The descriptor FIFO stops ingress at 32 runs
    for (int run = 0; run < 20; run++) begin
      queue_run(5'd8, 32'h0004_0000 + 32'(64 * run), 1);
    end
    repeat (100) @(posedge core_clk);
    expect_read(8'h04, 32'd32, "FILL_LEVEL with 32 runs");
    credit_percent = 100;
    wait_idle("runs");
    expect_write(8'h00, 32'd96, 1'b0, "FILL_THRESHOLD 96");
    $display("fill threshold, buffer full and descriptor limit checked");
  endtask

  task automatic test_epochs();
    logic [31:0] seq;

    credit_percent = 100;
    send_idle_percent = 0;
    seq = 32'h00A0_0000;

    // Quiet raise between runs
    queue_run(5'd12, seq, 100);
    wait_idle("epoch first run");
    expect_write(8'h80 + 8'd4 * 8'd12, 32'd0, 1'b0, "EPOCH[12] raise");
    queue_run(5'd12, seq + 100, 100);
    wait_idle("epoch after");

    // Raises while runs stream, a run keeps the epoch of its first beat
    for (int run = 0; run < 40; run++) begin
      queue_run(5'(run % 3 + 12), seq + 32'(run * 4096) + 32'(run % 5), 500);
    end
    for (int raise = 0; raise < 20; raise++) begin
      expect_write(8'h80 + 8'd4 * 8'(12 + raise % 3), 32'd0, 1'b0, "EPOCH raise in traffic");
      repeat ($urandom_range(0, 30)) @(posedge core_clk);
    end
    wait_idle("epoch traffic");
    expect_read(8'h80 + 8'd4 * 8'd12, 32'(model_epoch[12]), "EPOCH[12]");
    $display("epochs: context 12 at %0d", model_epoch[12]);
  endtask

  task automatic test_reset();
    // Reset in mid-traffic, then a beat in the first cycle after it
    credit_percent = 100;
    send_idle_percent = 0;
    queue_run(5'd20, 32'h0F00_0003, 2000);
    repeat (30) @(posedge core_clk);
    reset_dut();
    if (in_credit || out_valid || csr_ack) begin
      fail("outputs active after reset");
    end
    queue_run(5'd21, 32'h0E00_0000, 64);
    wait_idle("after reset");
    expect_read(8'h08, 32'd0, "MALFORMED after reset");
    expect_read(8'h00, 32'd96, "FILL_THRESHOLD after reset");
  endtask

  initial begin
    errors = 0;
    checked_beats = 0;
    credit_percent = 100;
    send_idle_percent = 0;
    reset_dut();
    test_registers();
    test_latency();
    test_lengths();
    test_segments();
    test_malformed();
    test_backpressure();
    test_fill();
    test_epochs();
    test_reset();
    if (errors == 0) begin
      $display("PASS %0d aligned beats checked", checked_beats);
    end else begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL timeout");
  end

endmodule
