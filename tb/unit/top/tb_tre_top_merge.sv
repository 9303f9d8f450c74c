// Unit testbench for the arbiters, the outbound buses and the output queues.
`timescale 1ps/1ps
module tb_tre_top_merge;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  // LANE SIDE
  logic [3:0]    drain_req = '0;
  logic [3:0]    drain_last = '0;
  logic [3:0]    spill_req = '0;
  logic [3:0]    drain_grant;
  logic [3:0]    spill_grant;
  logic [3:0]    beat_valid = '0;
  logic [3:0]    beat_spill = '0;
  logic [1023:0] beat_data = '0;
  logic [11:0]   beat_ctx = '0;
  logic [127:0]  beat_seq = '0;
  logic [23:0]   beat_count = '0;
  logic [3:0]    beat_eor = '0;

  // PORT SIDE
  logic          egress_space;
  logic          spill_space;
  logic          egress_take;
  logic          spill_take;
  logic          egress_write;
  logic [299:0]  egress_data;
  logic          spill_write;
  logic [299:0]  spill_data;
  logic          egr_valid;
  logic [299:0]  egr_data;
  logic          egr_ready = 1'b1;
  logic          egress_fire;
  logic          spl_valid;
  logic [299:0]  spl_data;
  logic          spl_ready = 1'b1;
  logic          spill_fire;

  tre_top_merge dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .drain_req    (drain_req),
    .drain_last   (drain_last),
    .spill_req    (spill_req),
    .drain_grant  (drain_grant),
    .spill_grant  (spill_grant),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_ctx     (beat_ctx),
    .beat_seq     (beat_seq),
    .beat_count   (beat_count),
    .beat_eor     (beat_eor),
    .egress_space (egress_space),
    .spill_space  (spill_space),
    .egress_take  (egress_take),
    .spill_take   (spill_take),
    .egress_write (egress_write),
    .egress_data  (egress_data),
    .spill_write  (spill_write),
    .spill_data   (spill_data)
  );

  tre_top_queue u_egress (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .take       (egress_take),
    .space      (egress_space),
    .write      (egress_write),
    .write_data (egress_data),
    .port_valid (egr_valid),
    .port_data  (egr_data),
    .port_ready (egr_ready),
    .fire       (egress_fire)
  );

  tre_top_queue u_spill (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .take       (spill_take),
    .space      (spill_space),
    .write      (spill_write),
    .write_data (spill_data),
    .port_valid (spl_valid),
    .port_data  (spl_data),
    .port_ready (spl_ready),
    .fire       (spill_fire)
  );

  // BEAT STORE
  // A beat is {eor, count, seq, local ctx, data}, as the lane drives it.
  typedef logic [297:0] beat_t;

  beat_t drain_source [4][$];
  beat_t spill_source [4][$];
  beat_t drain_offered [4][$];
  beat_t spill_offered [4][$];
  beat_t drain_expect [4][$];
  beat_t spill_expect [4][$];

  int   errors = 0;
  int   egress_count = 0;
  int   spill_count = 0;
  int   cycle = 0;
  logic offer_enable = 1'b1;
  int   ready_mode = 0;   // 0 both ready, 1 random

  function automatic beat_t make_beat(input int lane, input int kind, input int index);
    beat_t beat;
    beat[255:0] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 8'(lane), 8'(kind), 16'(index)};
    beat[258:256] = 3'($urandom_range(0, 7));
    beat[290:259] = $urandom;
    beat[296:291] = 6'($urandom_range(1, 32));
    beat[297] = ($urandom_range(0, 3) == 0);
    return beat;
  endfunction

  task automatic load(input int lane, input int drains, input int spills);
    for (int index = 0; index < drains; index++) begin
      drain_source[lane].push_back(make_beat(lane, 0, index));
    end
    for (int index = 0; index < spills; index++) begin
      spill_source[lane].push_back(make_beat(lane, 1, index));
    end
  endtask

  function automatic logic [299:0] port_beat(input beat_t beat, input int lane);
    return {beat[297:256], 2'(lane), beat[255:0]};
  endfunction

  // LANE MODELS
  always @(posedge clk) begin
    logic [3:0] drain_picked;
    logic       run_end_seen;
    logic       run_end_expect;

    cycle <= cycle + 1;

    // Revision B flag against the last flag of the beat picked now
    drain_picked = dut.drain_pick;
    run_end_seen = dut.run_end;
    run_end_expect = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (rst_n && drain_picked[lane]) begin
        int position;
        position = drain_grant[lane] ? 1 : 0;
        if (drain_offered[lane].size() <= position) begin
          $display("ERROR cycle %0d: lane %0d drain grant without an offer", cycle, lane);
          errors++;
        end else begin
          run_end_expect = drain_offered[lane][position][297];
        end
      end
    end
    if (rst_n && (run_end_seen !== run_end_expect)) begin
      $display("ERROR cycle %0d: run end flag %b, expected %b", cycle, run_end_seen, run_end_expect);
      errors++;
    end

    // Bus rule on the lanes' outputs
    if ((beat_valid[0] & beat_valid[2]) | (beat_valid[1] & beat_valid[3])) begin
      $display("ERROR cycle %0d: two beats on one bus", cycle);
      errors++;
    end

    for (int lane = 0; lane < 4; lane++) begin
      beat_t beat;

      if (drain_grant[lane] & spill_grant[lane]) begin
        $display("ERROR cycle %0d: lane %0d granted twice", cycle, lane);
        errors++;
      end

      // Granted beat on the out_ port in the next cycle
      beat_valid[lane] <= 1'b0;
      if (drain_grant[lane]) begin
        if (drain_offered[lane].size() == 0) begin
          $display("ERROR cycle %0d: lane %0d drain grant without an offer", cycle, lane);
          errors++;
        end else begin
          beat = drain_offered[lane].pop_front();
          beat_valid[lane] <= 1'b1;
          beat_spill[lane] <= 1'b0;
          beat_data[256*lane+:256] <= beat[255:0];
          beat_ctx[3*lane+:3] <= beat[258:256];
          beat_seq[32*lane+:32] <= beat[290:259];
          beat_count[6*lane+:6] <= beat[296:291];
          beat_eor[lane] <= beat[297];
          drain_expect[lane].push_back(beat);
        end
      end else if (spill_grant[lane]) begin
        if (spill_offered[lane].size() == 0) begin
          $display("ERROR cycle %0d: lane %0d spill grant without an offer", cycle, lane);
          errors++;
        end else begin
          beat = spill_offered[lane].pop_front();
          beat_valid[lane] <= 1'b1;
          beat_spill[lane] <= 1'b1;
          beat_data[256*lane+:256] <= beat[255:0];
          beat_ctx[3*lane+:3] <= beat[258:256];
          beat_seq[32*lane+:32] <= beat[290:259];
          beat_count[6*lane+:6] <= beat[296:291];
          beat_eor[lane] <= beat[297];
          spill_expect[lane].push_back(beat);
        end
      end

      // Offers, at most 8 of each kind not yet granted
      drain_req[lane] <= 1'b0;
      spill_req[lane] <= 1'b0;
      if (rst_n && offer_enable && drain_source[lane].size() != 0 && drain_offered[lane].size() < 8 && $urandom_range(0, 99) < 95) begin
        beat = drain_source[lane].pop_front();
        drain_offered[lane].push_back(beat);
        drain_req[lane] <= 1'b1;
        drain_last[lane] <= beat[297];
      end
      if (rst_n && offer_enable && spill_source[lane].size() != 0 && spill_offered[lane].size() < 8 && $urandom_range(0, 99) < 95) begin
        beat = spill_source[lane].pop_front();
        spill_offered[lane].push_back(beat);
        spill_req[lane] <= 1'b1;
      end
    end
  end

  // PORT SINKS
  always @(posedge clk) begin
    if (egr_valid & egr_ready) begin
      int lane;
      lane = int'(egr_data[257:256]);
      egress_count++;
      if (drain_expect[lane].size() == 0) begin
        $display("ERROR cycle %0d: egress beat of lane %0d not expected", cycle, lane);
        errors++;
      end else begin
        beat_t expected;
        expected = drain_expect[lane].pop_front();
        if (egr_data !== port_beat(expected, lane)) begin
          $display("ERROR cycle %0d: egress beat of lane %0d out of order or corrupted (tag %h, expected %h)", cycle, lane, egr_data[31:0], expected[31:0]);
          errors++;
        end
      end
    end
    if (spl_valid & spl_ready) begin
      int lane;
      lane = int'(spl_data[257:256]);
      spill_count++;
      if (spill_expect[lane].size() == 0) begin
        $display("ERROR cycle %0d: spill beat of lane %0d not expected", cycle, lane);
        errors++;
      end else begin
        beat_t expected;
        expected = spill_expect[lane].pop_front();
        if (spl_data !== port_beat(expected, lane)) begin
          $display("ERROR cycle %0d: spill beat of lane %0d out of order or corrupted (tag %h, expected %h)", cycle, lane, spl_data[31:0], expected[31:0]);
          errors++;
        end
      end
    end
    if (ready_mode == 1) begin
      egr_ready <= ($urandom_range(0, 99) < 60);
      spl_ready <= ($urandom_range(0, 99) < 60);
    end
  end

  function automatic int pending();
    int total;
    total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      total += drain_source[lane].size() + spill_source[lane].size();
      total += drain_offered[lane].size() + spill_offered[lane].size();
      total += drain_expect[lane].size() + spill_expect[lane].size();
    end
    return total;
  endfunction

  task automatic drain_all(input int limit);
    int waited;
    waited = 0;
    while (pending() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (pending() != 0) begin
      $display("ERROR: %0d beats still pending after %0d cycles", pending(), limit);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    int start_cycle;
    int start_egress;
    int start_spill;
    real rate;

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Full rate egress from four lanes
    for (int lane = 0; lane < 4; lane++) begin
      load(lane, 300, 0);
    end
    repeat (20) @(posedge clk);
    start_cycle = cycle;
    start_egress = egress_count;
    repeat (1000) @(posedge clk);
    rate = real'(egress_count - start_egress) / real'(cycle - start_cycle);
    $display("full rate egress: %0.3f beats per cycle", rate);
    if (rate < 0.99) begin
      $display("ERROR: egress below one beat per cycle");
      errors++;
    end
    drain_all(2000);

    // Spill port stalled while egress streams
    @(negedge clk);
    spl_ready = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      load(lane, 300, 40);
    end
    repeat (40) @(posedge clk);
    start_cycle = cycle;
    start_egress = egress_count;
    repeat (800) @(posedge clk);
    rate = real'(egress_count - start_egress) / real'(cycle - start_cycle);
    $display("egress with spill stalled: %0.3f beats per cycle", rate);
    if (rate < 0.99) begin
      $display("ERROR: a stalled spill port slowed egress");
      errors++;
    end
    @(negedge clk);
    spl_ready = 1'b1;
    drain_all(4000);

    // Egress port stalled while spill streams
    @(negedge clk);
    egr_ready = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      load(lane, 40, 300);
    end
    repeat (40) @(posedge clk);
    start_cycle = cycle;
    start_spill = spill_count;
    repeat (800) @(posedge clk);
    rate = real'(spill_count - start_spill) / real'(cycle - start_cycle);
    $display("spill with egress stalled: %0.3f beats per cycle", rate);
    if (rate < 0.99) begin
      $display("ERROR: a stalled egress port slowed spill");
      errors++;
    end
    @(negedge clk);
    egr_ready = 1'b1;
    drain_all(4000);

    // Drain and spill on one bus
    load(0, 600, 0);
    load(2, 0, 600);
    repeat (40) @(posedge clk);
    start_cycle = cycle;
    start_egress = egress_count;
    start_spill = spill_count;
    repeat (600) @(posedge clk);
    $display("one bus shared: egress %0d, spill %0d beats in %0d cycles", egress_count - start_egress, spill_count - start_spill, cycle - start_cycle);
    if ((egress_count - start_egress) < 240 || (spill_count - start_spill) < 240) begin
      $display("ERROR: one kind starved on a shared bus");
      errors++;
    end
    drain_all(4000);

    // Random offers and ready
    ready_mode = 1;
    for (int lane = 0; lane < 4; lane++) begin
      load(lane, 500, 300);
    end
    drain_all(20000);
    ready_mode = 0;
    @(negedge clk);
    egr_ready = 1'b1;
    @(negedge clk);
    spl_ready = 1'b1;

    repeat (20) @(posedge clk);
    if (egr_valid | spl_valid) begin
      $display("ERROR: a queue is not empty at the end");
      errors++;
    end
    $display("egress beats %0d, spill beats %0d", egress_count, spill_count);
    if (errors == 0) begin
      $display("PASS tb_tre_top_merge");
    end else begin
      $display("FAIL tb_tre_top_merge: %0d errors", errors);
    end
    $finish;
  end

endmodule
