// Drain and spill arbiters and the two outbound buses from the lanes.
module tre_top_merge (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [3:0]    drain_req,
  input  logic [3:0]    drain_last,
  input  logic [3:0]    spill_req,
  output logic [3:0]    drain_grant,
  output logic [3:0]    spill_grant,
  input  logic [3:0]    beat_valid,
  input  logic [1023:0] beat_data,
  input  logic [11:0]   beat_ctx,
  input  logic [127:0]  beat_seq,
  input  logic [23:0]   beat_count,
  input  logic [3:0]    beat_eor,
  input  logic          egress_space,
  input  logic          spill_space,
  output logic          egress_take,   // a drain grant flop is set
  output logic          spill_take,
  output logic          egress_write,
  output logic [299:0]  egress_data,
  output logic          spill_write,
  output logic [299:0]  spill_data
);

  logic [3:0]    drain_req_q;
  logic [3:0]    drain_last_q;
  logic [3:0]    spill_req_q;
  logic [3:0]    drain_pending [4];
  logic [3:0]    spill_pending [4];
  logic [3:0]    drain_ready;
  logic [3:0]    spill_ready;
  logic [3:0]    drain_open;
  logic [3:0]    spill_open;
  logic [3:0]    drain_first;
  logic [3:0]    spill_second;
  logic [3:0]    spill_first;
  logic [3:0]    drain_second;
  logic [3:0]    drain_west_only;
  logic [3:0]    drain_east_only;
  logic [3:0]    spill_west_only;
  logic [3:0]    spill_east_only;
  logic [3:0]    drain_pick;
  logic [3:0]    spill_pick;
  logic          blocked;
  logic          spill_priority_q;
  logic [3:0]    drain_after_q;
  logic [3:0]    spill_after_q;
  logic [3:0]    drain_waiting_q;   // offers not yet granted
  logic [3:0]    spill_waiting_q;
  logic [3:0]    drain_arrive_q;     // lane whose drain beat is on its out_ port
  logic [3:0]    spill_arrive_q;
  logic [3:0]    drain_bus_q;        // lane whose drain beat is in the bus register
  logic [3:0]    spill_bus_q;
  logic [7:0]    last_flags [4];
  logic [2:0]    last_write [4];
  logic [2:0]    last_read [4];
  logic [3:0]    head_last;
  logic          run_end;
  logic [297:0]  lane_beat [4];
  logic [297:0]  west_beat;
  logic [297:0]  east_beat;
  logic          west_clk;
  logic          east_clk;
  logic [297:0]  west_beat_q;
  logic [297:0]  east_beat_q;
  logic [297:0]  egress_beat;
  logic [297:0]  spill_beat;
  logic          egress_east;
  logic          spill_east;

  function automatic logic [3:0] lowest(input logic [3:0] request);
    return {request[3] & ~request[2] & ~request[1] & ~request[0], request[2] & ~request[1] & ~request[0], request[1] & ~request[0], request[0]};
  endfunction

  // The search starts after the lane granted last, given as a mask
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [3:0] after);
    logic [3:0] upper;
    upper = request & after;
    return (upper != 4'b0000) ? lowest(upper) : lowest(request);
  endfunction

  function automatic logic [3:0] after_mask(input logic [3:0] pick);
    return {pick[2] | pick[1] | pick[0], pick[1] | pick[0], pick[0], 1'b0};
  endfunction

  function automatic logic [1:0] lane_index(input logic [3:0] pick);
    return {pick[3] | pick[2], pick[3] | pick[1]};
  endfunction

  // LANE REQUESTS
  // The requests are registered on entry because the lanes sit far from the
  // arbiters. An offer is then granted two edges after its request at the
  // earliest, which the lane allows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_req_q <= 4'b0000;
      drain_last_q <= 4'b0000;
      spill_req_q <= 4'b0000;
    end else begin
      drain_req_q <= drain_req;
      drain_last_q <= drain_last;
      spill_req_q <= spill_req;
    end
  end

  // OFFER COUNTS
  // The lane keeps at most eight offers of each kind waiting for a grant, and
  // the registered copy lags it, so the four-bit counts and the eight flags
  // cannot overflow.
  for (genvar i = 0; i < 4; i++) begin : g_offer
    logic [3:0] drain_offered;
    logic [3:0] spill_offered;
    logic [2:0] read_next;

    assign drain_ready[i] = drain_waiting_q[i] | drain_req_q[i];
    assign spill_ready[i] = spill_waiting_q[i] | spill_req_q[i];
    assign head_last[i] = drain_waiting_q[i] ? last_flags[i][last_read[i]] : drain_last_q[i];

    assign drain_offered = drain_pending[i] + {3'b000, drain_req_q[i]};
    assign spill_offered = spill_pending[i] + {3'b000, spill_req_q[i]};
    assign read_next = last_read[i] + 3'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drain_pending[i] <= 4'd0;
        spill_pending[i] <= 4'd0;
        drain_waiting_q[i] <= 1'b0;
        spill_waiting_q[i] <= 1'b0;
        last_write[i] <= 3'd0;
        last_read[i] <= 3'd0;
      end else begin
        drain_pending[i] <= drain_pick[i] ? drain_offered - 4'd1 : drain_offered;
        spill_pending[i] <= spill_pick[i] ? spill_offered - 4'd1 : spill_offered;
        drain_waiting_q[i] <= drain_pick[i] ? drain_offered > 4'd1 : drain_offered != 4'd0;
        spill_waiting_q[i] <= spill_pick[i] ? spill_offered > 4'd1 : spill_offered != 4'd0;
        last_write[i] <= last_write[i] + {2'b00, drain_req_q[i]};
        last_read[i] <= drain_pick[i] ? read_next : last_read[i];
      end
    end

    // Last-of-run flags in offer order
    always_ff @(posedge clk) begin
      if (drain_req_q[i]) begin
        last_flags[i][last_write[i]] <= drain_last_q[i];
      end
    end
  end

  // ARBITERS
  // Each kind also picks among the lanes of either bus alone, in parallel,
  // so that the clash is resolved by a mux instead of a second arbiter in
  // series. The kind without priority takes a lane on the other bus only.
  // It gets priority after it was blocked, and neither kind starves.
  assign drain_open = drain_ready & {4{egress_space}};
  assign spill_open = spill_ready & {4{spill_space}};

  assign drain_first = round_robin(drain_open, drain_after_q);
  assign drain_west_only = round_robin(drain_open & 4'b0101, drain_after_q);
  assign drain_east_only = round_robin(drain_open & 4'b1010, drain_after_q);
  assign spill_first = round_robin(spill_open, spill_after_q);
  assign spill_west_only = round_robin(spill_open & 4'b0101, spill_after_q);
  assign spill_east_only = round_robin(spill_open & 4'b1010, spill_after_q);

  assign spill_second = (drain_first[0] | drain_first[2]) ? spill_east_only : (drain_first[1] | drain_first[3]) ? spill_west_only : spill_first;
  assign drain_second = (spill_first[0] | spill_first[2]) ? drain_east_only : (spill_first[1] | spill_first[3]) ? drain_west_only : drain_first;

  assign drain_pick = spill_priority_q ? drain_second : drain_first;
  assign spill_pick = spill_priority_q ? spill_first : spill_second;
  assign blocked = spill_priority_q ? (drain_open != 4'b0000) & (drain_second == 4'b0000) : (spill_open != 4'b0000) & (spill_second == 4'b0000);

  // The queues count a grant from its flop, one cycle later
  assign egress_take = drain_grant != 4'b0000;
  assign spill_take = spill_grant != 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_grant <= 4'b0000;
      spill_grant <= 4'b0000;
      drain_arrive_q <= 4'b0000;
      spill_arrive_q <= 4'b0000;
      drain_bus_q <= 4'b0000;
      spill_bus_q <= 4'b0000;
      drain_after_q <= 4'b1111;
      spill_after_q <= 4'b1111;
      spill_priority_q <= 1'b0;
    end else begin
      drain_grant <= drain_pick;
      spill_grant <= spill_pick;
      drain_arrive_q <= drain_grant;
      spill_arrive_q <= spill_grant;
      drain_bus_q <= drain_arrive_q;
      spill_bus_q <= spill_arrive_q;
      spill_priority_q <= spill_priority_q ^ blocked;
      if (drain_pick != 4'b0000) begin
        drain_after_q <= after_mask(drain_pick);
      end
      if (spill_pick != 4'b0000) begin
        spill_after_q <= after_mask(spill_pick);
      end
    end
  end

  // RUN END FOR REVISION B
  // The egress arbiter will later hold its grant until the last beat of a
  // drained run. The flag is kept through synthesis for that metal change.
  assign run_end = (drain_pick & head_last) != 4'b0000;

  tre_keep_buf u_run_end_keep (
    .d (run_end),
    .q ()
  );

  // OUTBOUND BUSES
  for (genvar i = 0; i < 4; i++) begin : g_beat
    assign lane_beat[i] = {beat_eor[i], beat_count[6*i+:6], beat_seq[32*i+:32], beat_ctx[3*i+:3], beat_data[256*i+:256]};
  end

  // The lanes' out_valid selects the bus, so the mux can be placed next to lanes 0 and 1
  assign west_beat = beat_valid[0] ? lane_beat[0] : lane_beat[2];
  assign east_beat = beat_valid[1] ? lane_beat[1] : lane_beat[3];

  // BUS REGISTERS
  // One stage between the lanes and the queues, for the distance across the
  // die. The queues hold a sixth slot for the cycle it adds.
  tre_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (beat_valid[0] | beat_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  tre_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (beat_valid[1] | beat_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_beat_q <= west_beat;
  end

  always_ff @(posedge east_clk) begin
    east_beat_q <= east_beat;
  end

  // QUEUE WRITE
  // The context on the port is the local context times four plus the lane.
  assign egress_east = drain_bus_q[1] | drain_bus_q[3];
  assign spill_east = spill_bus_q[1] | spill_bus_q[3];
  assign egress_beat = egress_east ? east_beat_q : west_beat_q;
  assign spill_beat = spill_east ? east_beat_q : west_beat_q;

  assign egress_write = drain_bus_q != 4'b0000;
  assign spill_write = spill_bus_q != 4'b0000;
  assign egress_data = {egress_beat[297:256], lane_index(drain_bus_q), egress_beat[255:0]};
  assign spill_data = {spill_beat[297:256], lane_index(spill_bus_q), spill_beat[255:0]};

endmodule
