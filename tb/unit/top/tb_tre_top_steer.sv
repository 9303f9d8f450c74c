// Unit testbench for the ingress port register and the steer logic.
`timescale 1ps/1ps
module tb_tre_top_steer;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  always begin
    #2500 ring_clk = ~ring_clk;
  end

  logic        rst_n;
  logic        ring_rst_sync_n;
  logic [4:0]  partition_rst_n;

  tre_top_reset u_reset (
    .core_clk        (clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (1'b1),
    .test_mode       (1'b0),
    .core_rst_sync_n (rst_n),
    .ring_rst_sync_n (ring_rst_sync_n),
    .partition_rst_n (partition_rst_n)
  );

  // INGRESS
  logic         ing_valid = 1'b0;
  logic [255:0] ing_data = '0;
  logic [4:0]   ing_ctx = '0;
  logic [31:0]  ing_seq = '0;
  logic [5:0]   ing_count = '0;
  logic         ing_eor = 1'b0;
  logic         ing_ready;
  logic         ing_fill_warn;
  logic         in_valid;
  logic [255:0] in_data;
  logic [4:0]   in_ctx;
  logic [31:0]  in_seq;
  logic [5:0]   in_count;
  logic         in_eor;
  logic         in_credit = 1'b0;
  logic         fill_warn = 1'b0;

  tre_top_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_valid     (ing_valid),
    .ing_data      (ing_data),
    .ing_ctx       (ing_ctx),
    .ing_seq       (ing_seq),
    .ing_count     (ing_count),
    .ing_eor       (ing_eor),
    .ing_ready     (ing_ready),
    .ing_fill_warn (ing_fill_warn),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ctx        (in_ctx),
    .in_seq        (in_seq),
    .in_count      (in_count),
    .in_eor        (in_eor),
    .in_credit     (in_credit),
    .fill_warn     (fill_warn)
  );

  // STEER
  logic         aligned_valid = 1'b0;
  logic [255:0] aligned_data = '0;
  logic [31:0]  aligned_mask = '0;
  logic [4:0]   aligned_ctx = '0;
  logic [3:0]   aligned_epoch = '0;
  logic [26:0]  aligned_beat = '0;
  logic         aligned_eor = 1'b0;
  logic         aligned_credit;
  logic [3:0]   lane_valid;
  logic [255:0] lane_data;
  logic [31:0]  lane_mask;
  logic [2:0]   lane_ctx;
  logic [3:0]   lane_epoch;
  logic [26:0]  lane_beat;
  logic         lane_eor;
  logic [3:0]   lane_credit = '0;

  tre_top_steer u_steer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .aligned_valid  (aligned_valid),
    .aligned_data   (aligned_data),
    .aligned_mask   (aligned_mask),
    .aligned_ctx    (aligned_ctx),
    .aligned_epoch  (aligned_epoch),
    .aligned_beat   (aligned_beat),
    .aligned_eor    (aligned_eor),
    .aligned_credit (aligned_credit),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data),
    .lane_mask      (lane_mask),
    .lane_ctx       (lane_ctx),
    .lane_epoch     (lane_epoch),
    .lane_beat      (lane_beat),
    .lane_eor       (lane_eor),
    .lane_credit    (lane_credit)
  );

  int errors = 0;
  int cycle = 0;

  // INGRESS MODELS
  // The source offers a beat whenever ingress_offer is set. The aligner
  // model returns each credit in the cycle after the beat arrives.
  typedef logic [299:0] ingress_t;

  logic     ingress_offer = 1'b0;
  logic     aligner_hold = 1'b0;
  ingress_t ingress_expect [$];
  int       ingress_sent = 0;
  int       ingress_taken = 0;
  int       ready_low = 0;
  int       aligner_credit_delay [$];
  logic     accepted_last;

  always @(posedge clk) begin
    logic [299:0] beat;

    cycle <= cycle + 1;

    // Aligner side, one cycle after the accept
    accepted_last <= ing_valid & ing_ready;
    if (in_valid) begin
      if (!accepted_last) begin
        $display("ERROR cycle %0d: in_valid without an accept in the previous cycle", cycle);
        errors++;
      end
      if (ingress_expect.size() == 0 || {in_eor, in_count, in_seq, in_ctx, in_data} !== ingress_expect.pop_front()) begin
        $display("ERROR cycle %0d: aligner in_ beat wrong", cycle);
        errors++;
      end
      ingress_taken++;
      aligner_credit_delay.push_back(cycle + 1);
    end else if (accepted_last) begin
      $display("ERROR cycle %0d: accepted beat not forwarded", cycle);
      errors++;
    end
    in_credit <= 1'b0;
    if (!aligner_hold && aligner_credit_delay.size() != 0 && aligner_credit_delay[0] <= cycle) begin
      void'(aligner_credit_delay.pop_front());
      in_credit <= 1'b1;
    end

    // Source side
    if (ing_valid & ing_ready) begin
      ingress_expect.push_back({ing_eor, ing_count, ing_seq, ing_ctx, ing_data});
      ingress_sent++;
    end
    if (ingress_offer & ~ing_ready & rst_n) begin
      ready_low++;
    end
    if (!(ing_valid & ~ing_ready)) begin
      ing_valid <= ingress_offer;
      ing_data <= {8{$urandom}};
      ing_ctx <= 5'($urandom);
      ing_seq <= $urandom;
      ing_count <= 6'($urandom_range(1, 32));
      ing_eor <= 1'($urandom);
    end
    fill_warn <= 1'($urandom);
    if (rst_n && rst_n_last && ing_fill_warn !== fill_warn_last) begin
      $display("ERROR cycle %0d: ing_fill_warn is not the registered fill_warn", cycle);
      errors++;
    end
  end

  logic fill_warn_last = 1'b0;
  logic rst_n_last = 1'b0;

  always @(posedge clk) begin
    fill_warn_last <= fill_warn;
    rst_n_last <= rst_n;
  end

  // STEER MODELS
  // Each lane model holds four beats and returns a credit one cycle after
  // it takes a beat, unless the lane is held.
  typedef logic [324:0] aligned_t;

  aligned_t steer_source [$];
  aligned_t steer_expect [$];
  int       steer_sent_cycle [$];
  int       aligner_credits = 4;
  logic     credit_seen;
  logic [3:0] lane_hold = '0;
  int       lane_fill [4] = '{0, 0, 0, 0};
  int       lane_taken [4] = '{0, 0, 0, 0};
  int       lane_latency_max = 0;
  int       lane_latency_min = 1000;
  int       steer_delivered = 0;

  always @(posedge clk) begin
    aligned_t beat;
    int       sent_cycle;
    int       credits_now;

    // Aligner model, credit seen at an edge is spent from the next edge on
    credits_now = aligner_credits;
    if (credit_seen) begin
      credits_now++;
    end
    credit_seen <= aligned_credit;
    aligned_valid <= 1'b0;
    if (rst_n && credits_now > 0 && steer_source.size() != 0) begin
      beat = steer_source.pop_front();
      {aligned_eor, aligned_beat, aligned_epoch, aligned_ctx, aligned_mask, aligned_data} <= beat;
      aligned_valid <= 1'b1;
      credits_now--;
      steer_expect.push_back(beat);
      steer_sent_cycle.push_back(cycle + 1);
    end
    aligner_credits = credits_now;

    // Lane models
    if ((lane_valid & (lane_valid - 4'd1)) != 4'b0000) begin
      $display("ERROR cycle %0d: more than one lane valid", cycle);
      errors++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_credit[lane] <= 1'b0;
      if (!lane_hold[lane] && lane_fill[lane] > 0) begin
        lane_fill[lane]--;
        lane_credit[lane] <= 1'b1;
      end
      if (lane_valid[lane]) begin
        lane_fill[lane]++;
        lane_taken[lane]++;
        steer_delivered++;
        if (lane_fill[lane] > 4) begin
          $display("ERROR cycle %0d: lane %0d receive buffer overrun", cycle, lane);
          errors++;
        end
        if (steer_expect.size() == 0) begin
          $display("ERROR cycle %0d: beat to lane %0d not expected", cycle, lane);
          errors++;
        end else begin
          beat = steer_expect.pop_front();
          sent_cycle = steer_sent_cycle.pop_front();
          if (beat[289:288] != lane[1:0] || {lane_eor, lane_beat, lane_epoch, lane_ctx, lane_mask, lane_data} !== {beat[324:290], beat[287:0]}) begin
            $display("ERROR cycle %0d: beat to lane %0d wrong or out of order", cycle, lane);
            errors++;
          end
          if (cycle - sent_cycle > lane_latency_max) lane_latency_max = cycle - sent_cycle;
          if (cycle - sent_cycle < lane_latency_min) lane_latency_min = cycle - sent_cycle;
        end
      end
    end
  end

  function automatic aligned_t make_aligned(input int ctx);
    aligned_t beat;
    beat = {1'($urandom), 27'($urandom), 4'($urandom), 5'(ctx), $urandom, {8{$urandom}}};
    return beat;
  endfunction

  // SEQUENCE
  initial begin
    int start_cycle;
    int start_count;
    real rate;

    repeat (6) @(posedge clk);
    @(negedge clk);
    core_rst_n = 1'b1;
    start_cycle = cycle;
    while (ing_ready !== 1'b1) begin
      @(posedge clk);
    end
    $display("ing_ready rose %0d cycles after core reset release", cycle - start_cycle);
    if (cycle - start_cycle > 8) begin
      $display("ERROR: ing_ready rose too late");
      errors++;
    end

    // Ingress at full rate
    @(negedge clk);
    ingress_offer = 1'b1;
    repeat (500) @(posedge clk);
    $display("ingress: %0d beats taken, ing_ready low in %0d cycles", ingress_taken, ready_low);
    if (ready_low != 0) begin
      $display("ERROR: ing_ready fell at full rate");
      errors++;
    end

    // Aligner stops returning credits
    @(negedge clk);
    aligner_hold = 1'b1;
    start_count = ingress_sent;
    repeat (50) @(posedge clk);
    if (ingress_sent - start_count > 4) begin
      $display("ERROR: %0d beats taken without credit", ingress_sent - start_count);
      errors++;
    end
    @(negedge clk);
    aligner_hold = 1'b0;
    repeat (50) @(posedge clk);

    // Core reset asserted mid-cycle blocks the handshake at once
    #300;
    core_rst_n = 1'b0;
    #1;
    if (ing_ready !== 1'b0) begin
      $display("ERROR: ing_ready high after core reset asserted");
      errors++;
    end
    @(negedge clk);
    ingress_offer = 1'b0;
    ing_valid = 1'b0;
    repeat (40) @(posedge clk);
    ingress_expect.delete();
    aligner_credit_delay.delete();
    @(negedge clk);
    core_rst_n = 1'b1;
    ingress_offer = 1'b1;
    ing_valid = 1'b1;
    start_count = ingress_sent;
    while (ing_ready !== 1'b1) begin
      @(posedge clk);
    end
    @(posedge clk);
    if (ingress_sent != start_count + 1) begin
      $display("ERROR: beat in the first ready cycle after reset not accepted");
      errors++;
    end
    @(negedge clk);
    ingress_offer = 1'b0;
    repeat (20) @(posedge clk);

    // Steer at full rate into one lane, then over all lanes
    for (int index = 0; index < 400; index++) begin
      steer_source.push_back(make_aligned(5'd6));
    end
    repeat (10) @(posedge clk);
    start_cycle = cycle;
    start_count = steer_delivered;
    repeat (300) @(posedge clk);
    rate = real'(steer_delivered - start_count) / real'(cycle - start_cycle);
    $display("steer into one lane: %0.3f beats per cycle, latency %0d to %0d cycles", rate, lane_latency_min, lane_latency_max);
    if (rate < 0.99) begin
      $display("ERROR: steer below one beat per cycle");
      errors++;
    end
    if (lane_latency_min != 2) begin
      $display("ERROR: aligner out_ to lane in_ is not 2 cycles");
      errors++;
    end
    repeat (200) @(posedge clk);
    for (int index = 0; index < 800; index++) begin
      steer_source.push_back(make_aligned($urandom_range(0, 31)));
    end
    repeat (900) @(posedge clk);

    // A held lane holds the stream
    @(negedge clk);
    lane_hold[2] = 1'b1;
    for (int index = 0; index < 40; index++) begin
      steer_source.push_back(make_aligned(index));
    end
    repeat (100) @(posedge clk);
    if (lane_taken[2] == 0 || steer_expect.size() == 0) begin
      $display("ERROR: a held lane did not stop the stream");
      errors++;
    end
    @(negedge clk);
    lane_hold[2] = 1'b0;
    repeat (100) @(posedge clk);
    if (steer_expect.size() != 0 || steer_source.size() != 0) begin
      $display("ERROR: %0d aligned beats not delivered", steer_expect.size() + steer_source.size());
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_tre_top_steer");
    end else begin
      $display("FAIL tb_tre_top_steer: %0d errors", errors);
    end
    $finish;
  end

endmodule
