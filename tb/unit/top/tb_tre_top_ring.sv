// Unit testbench for the ring node, the clock crossing and the register master.
`timescale 1ps/1ps
module tb_tre_top_ring;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always begin
    #470 core_clk = 1'b1;
    #471 core_clk = 1'b0;
  end

  initial begin
    #1234;
    forever begin
      #2500 ring_clk = 1'b1;
      #2500 ring_clk = 1'b0;
    end
  end

  logic        core_rst_sync_n;
  logic        ring_rst_sync_n;
  logic [4:0]  partition_rst_n;
  logic        ring_in_valid = 1'b0;
  logic [63:0] ring_in_flit = '0;
  logic        ring_out_valid;
  logic [63:0] ring_out_flit;
  logic        cross_req;
  logic        cross_write;
  logic [15:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [1:0]  cross_code;
  logic [31:0] cross_rdata;

  logic         aligner_csr_valid;
  logic         aligner_csr_write;
  logic [7:0]   aligner_csr_addr;
  logic [31:0]  aligner_csr_wdata;
  logic         aligner_csr_ack = 1'b0;
  logic         aligner_csr_error = 1'b0;
  logic [31:0]  aligner_csr_rdata = '0;
  logic [3:0]   lane_csr_valid;
  logic         lane_csr_write;
  logic [7:0]   lane_csr_addr;
  logic [31:0]  lane_csr_wdata;
  logic [3:0]   lane_csr_ack = '0;
  logic [3:0]   lane_csr_error = '0;
  logic [127:0] lane_csr_rdata = '0;
  logic         egress_fire = 1'b0;
  logic         spill_fire = 1'b0;

  tre_top_reset u_reset (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (1'b0),
    .core_rst_sync_n (core_rst_sync_n),
    .ring_rst_sync_n (ring_rst_sync_n),
    .partition_rst_n (partition_rst_n)
  );

  tre_ring_node u_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_flit   (ring_in_flit),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (ring_out_flit),
    .core_active    (core_rst_sync_n),
    .core_req       (cross_req),
    .core_write     (cross_write),
    .core_addr      (cross_addr),
    .core_wdata     (cross_wdata),
    .core_ack       (cross_ack),
    .core_code      (cross_code),
    .core_rdata     (cross_rdata)
  );

  tre_top_regs u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .ring_req          (cross_req),
    .ring_write        (cross_write),
    .ring_addr         (cross_addr),
    .ring_wdata        (cross_wdata),
    .ring_ack          (cross_ack),
    .ring_code         (cross_code),
    .ring_rdata        (cross_rdata),
    .egress_fire       (egress_fire),
    .spill_fire        (spill_fire),
    .aligner_csr_valid (aligner_csr_valid),
    .aligner_csr_write (aligner_csr_write),
    .aligner_csr_addr  (aligner_csr_addr),
    .aligner_csr_wdata (aligner_csr_wdata),
    .aligner_csr_ack   (aligner_csr_ack),
    .aligner_csr_error (aligner_csr_error),
    .aligner_csr_rdata (aligner_csr_rdata),
    .lane_csr_valid    (lane_csr_valid),
    .lane_csr_write    (lane_csr_write),
    .lane_csr_addr     (lane_csr_addr),
    .lane_csr_wdata    (lane_csr_wdata),
    .lane_csr_ack      (lane_csr_ack),
    .lane_csr_error    (lane_csr_error),
    .lane_csr_rdata    (lane_csr_rdata)
  );

  int errors = 0;
  int core_cycle = 0;
  int ring_cycle = 0;

  // PARTITION MODELS
  // Index 0 is the aligner, 1 to 4 are lanes 0 to 3.
  int          latency [5] = '{3, 2, 2, 2, 2};
  int          countdown [5];
  logic        busy [5];
  logic        req_write [5];
  logic [7:0]  req_addr [5];
  logic [31:0] req_wdata [5];
  int          last_ack_cycle [5];
  logic [31:0] fill_threshold;
  logic [3:0]  epoch [32];
  logic [31:0] lane_ctrl [4][8];
  logic [31:0] lane_head [4][8];
  int          lane_opens [4][8];
  int          lane_closes [4][8];

  task automatic reply(input int unit, output logic error, output logic [31:0] rdata);
    logic [7:0] offset;
    offset = req_addr[unit];
    error = 1'b0;
    rdata = 32'h0;
    if (unit == 0) begin
      if (offset == 8'h00) begin
        if (req_write[unit]) fill_threshold = req_wdata[unit];
        rdata = fill_threshold;
      end else if (offset == 8'h04 && !req_write[unit]) begin
        rdata = 32'h0000_0011;
      end else if (offset >= 8'h80) begin
        if (req_write[unit]) epoch[offset[6:2]] = epoch[offset[6:2]] + 4'd1;
        rdata = {28'h0, epoch[offset[6:2]]};
      end else begin
        error = 1'b1;
      end
    end else begin
      int lane;
      lane = unit - 1;
      if (offset <= 8'h10 && !req_write[unit]) begin
        rdata = 32'hB000_0000 | (lane << 8) | offset;
      end else if (offset[7:5] == 3'b011) begin
        if (req_write[unit]) lane_ctrl[lane][offset[4:2]] = req_wdata[unit];
        rdata = lane_ctrl[lane][offset[4:2]];
      end else if (offset[7:5] == 3'b010 && req_write[unit]) begin
        lane_head[lane][offset[4:2]] = req_wdata[unit];
        lane_opens[lane][offset[4:2]]++;
      end else if (offset[7:5] == 3'b100 && req_write[unit]) begin
        lane_closes[lane][offset[4:2]]++;
      end else begin
        error = 1'b1;
      end
    end
  endtask

  always @(posedge core_clk) begin
    logic        error;
    logic [31:0] rdata;
    logic        valid [5];

    core_cycle <= core_cycle + 1;
    valid[0] = aligner_csr_valid;
    for (int lane = 0; lane < 4; lane++) begin
      valid[lane+1] = lane_csr_valid[lane];
    end
    aligner_csr_ack <= 1'b0;
    lane_csr_ack <= 4'b0000;

    for (int unit = 0; unit < 5; unit++) begin
      if (!partition_rst_n[unit]) begin
        busy[unit] = 1'b0;
      end else begin
        if (valid[unit]) begin
          if (busy[unit]) begin
            $display("ERROR core cycle %0d: second request to unit %0d", core_cycle, unit);
            errors++;
          end
          busy[unit] = 1'b1;
          countdown[unit] = latency[unit];
          req_write[unit] = (unit == 0) ? aligner_csr_write : lane_csr_write;
          req_addr[unit] = (unit == 0) ? aligner_csr_addr : lane_csr_addr;
          req_wdata[unit] = (unit == 0) ? aligner_csr_wdata : lane_csr_wdata;
        end else if (busy[unit]) begin
          countdown[unit]--;
          if (countdown[unit] <= 0) begin
            busy[unit] = 1'b0;
            reply(unit, error, rdata);
            last_ack_cycle[unit] = core_cycle;
            if (unit == 0) begin
              aligner_csr_ack <= 1'b1;
              aligner_csr_error <= error;
              aligner_csr_rdata <= rdata;
            end else begin
              lane_csr_ack[unit-1] <= 1'b1;
              lane_csr_error[unit-1] <= error;
              lane_csr_rdata[32*(unit-1)+:32] <= rdata;
            end
          end
        end
      end
    end
  end

  task automatic reset_models();
    fill_threshold = 32'd96;
    for (int c = 0; c < 32; c++) begin
      epoch[c] = 4'd0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int l = 0; l < 8; l++) begin
        lane_ctrl[lane][l] = 32'h0;
        lane_head[lane][l] = 32'h0;
        lane_opens[lane][l] = 0;
        lane_closes[lane][l] = 0;
      end
    end
  endtask

  // RING MONITOR
  logic [63:0] seen_flit [$];
  int          seen_cycle [$];

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_out_valid) begin
      seen_flit.push_back(ring_out_flit);
      seen_cycle.push_back(ring_cycle);
    end
  end

  // Flit fields
  function automatic logic [63:0] request(input logic write, input logic [4:0] hops, input logic [7:0] tag, input logic [15:0] addr, input logic [31:0] data);
    return {1'b0, write, 1'b0, hops, tag, addr, data};
  endfunction

  task automatic send(input logic [63:0] flit, output int sent_cycle);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_flit = flit;
    sent_cycle = ring_cycle;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic wait_flit(input logic [7:0] tag, input logic response_only, input int limit, output logic [63:0] flit, output int cycle);
    int waited;
    logic found;
    found = 1'b0;
    waited = 0;
    while (!found && waited < limit) begin
      for (int index = 0; index < seen_flit.size(); index++) begin
        if (!found && seen_flit[index][55:48] == tag && (seen_flit[index][63] || !response_only)) begin
          flit = seen_flit[index];
          cycle = seen_cycle[index];
          seen_flit.delete(index);
          seen_cycle.delete(index);
          found = 1'b1;
        end
      end
      if (!found) begin
        @(posedge ring_clk);
        waited++;
      end
    end
    if (!found) begin
      flit = '0;
      cycle = -1;
      $display("ERROR: no flit with tag %h after %0d ring cycles", tag, limit);
      errors++;
    end
  endtask

  logic [7:0] next_tag = 8'h20;

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata, output logic [63:0] response);
    int sent_cycle;
    int cycle;
    next_tag++;
    send(request(write, 5'd0, next_tag, addr, wdata), sent_cycle);
    wait_flit(next_tag, 1'b1, 400, response, cycle);
  endtask

  task automatic expect_response(input string name, input logic [63:0] response, input logic write, input logic [15:0] addr, input logic error, input logic [31:0] data);
    logic [63:0] expected;
    expected = {1'b1, write, error, 5'd0, response[55:48], addr, data};
    if (response !== expected) begin
      $display("ERROR %s: response %h, expected %h", name, response, expected);
      errors++;
    end
  endtask

  task automatic check(input string name, input logic [15:0] addr, input logic write, input logic [31:0] wdata, input logic error, input logic [31:0] data);
    logic [63:0] response;
    access(write, addr, wdata, response);
    expect_response(name, response, write, addr, error, data);
  endtask

  // SEQUENCE
  initial begin
    logic [63:0] flit;
    logic [63:0] response;
    int          sent_cycle;
    int          cycle;
    int          stream;

    reset_models();
    repeat (10) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);

    // Pass-through
    send(request(1'b0, 5'd3, 8'h10, 16'h0000, 32'hCAFE_0001), sent_cycle);
    wait_flit(8'h10, 1'b0, 20, flit, cycle);
    if (flit !== request(1'b0, 5'd2, 8'h10, 16'h0000, 32'hCAFE_0001) || cycle != sent_cycle + 2) begin
      $display("ERROR pass-through: flit %h after %0d cycles", flit, cycle - sent_cycle);
      errors++;
    end
    send({1'b1, 1'b0, 1'b0, 5'd0, 8'h11, 16'h0000, 32'hCAFE_0002}, sent_cycle);
    wait_flit(8'h11, 1'b0, 20, flit, cycle);
    if (flit !== {1'b1, 1'b0, 1'b0, 5'd0, 8'h11, 16'h0000, 32'hCAFE_0002} || cycle != sent_cycle + 2) begin
      $display("ERROR response pass-through: flit %h after %0d cycles", flit, cycle - sent_cycle);
      errors++;
    end

    // Top registers
    check("ID", 16'h0000, 1'b0, 32'h0, 1'b0, 32'h5452_4501);
    check("ID with low address bits", 16'h0003, 1'b0, 32'h0, 1'b0, 32'h5452_4501);
    check("EGRESS_BEATS", 16'h0008, 1'b0, 32'h0, 1'b0, 32'h0);
    check("unmapped top", 16'h0004, 1'b0, 32'h0, 1'b1, 32'd3);
    check("write of ID", 16'h0000, 1'b1, 32'h1234, 1'b1, 32'd3);
    check("read of OPEN", 16'h0104, 1'b0, 32'h0, 1'b1, 32'd3);
    check("read of CLOSE", 16'h01FC, 1'b0, 32'h0, 1'b1, 32'd3);
    check("unmapped window", 16'h3000, 1'b0, 32'h0, 1'b1, 32'd3);
    check("beyond aligner window", 16'h1100, 1'b0, 32'h0, 1'b1, 32'd3);

    // Aligner window
    check("FILL_THRESHOLD write", 16'h1000, 1'b1, 32'd50, 1'b0, 32'h0);
    check("FILL_THRESHOLD read", 16'h1000, 1'b0, 32'h0, 1'b0, 32'd50);
    check("FILL_LEVEL", 16'h1004, 1'b0, 32'h0, 1'b0, 32'h11);
    check("aligner error", 16'h1010, 1'b0, 32'h0, 1'b1, 32'd3);
    check("EPOCH write", 16'h1084, 1'b1, 32'h0, 1'b1, 32'd3);
    check("EPOCH read", 16'h1084, 1'b0, 32'h0, 1'b0, 32'h0);

    // Lane windows
    check("lane 2 SPILL_BEATS", 16'h2204, 1'b0, 32'h0, 1'b0, 32'hB000_0204);
    check("lane 3 STATUS", 16'h2310, 1'b0, 32'h0, 1'b0, 32'hB000_0310);
    check("lane 1 CTRL write", 16'h2164, 1'b1, 32'h1, 1'b0, 32'h0);
    check("lane 1 CTRL read", 16'h2164, 1'b0, 32'h0, 1'b0, 32'h1);
    check("lane open offset", 16'h2040, 1'b1, 32'h5, 1'b1, 32'd3);
    check("lane open offset read", 16'h205C, 1'b0, 32'h0, 1'b1, 32'd3);
    check("lane close offset", 16'h2088, 1'b1, 32'h5, 1'b1, 32'd3);
    check("lane close offset read", 16'h239C, 1'b0, 32'h0, 1'b1, 32'd3);
    check("lane error", 16'h20F0, 1'b0, 32'h0, 1'b1, 32'd3);
    if (lane_opens[0][0] != 0 || lane_closes[0][2] != 0 || epoch[1] != 0) begin
      $display("ERROR: a blocked write reached a partition");
      errors++;
    end

    // OPEN with the lane acknowledging last, then with the aligner last
    latency[0] = 3;
    latency[2] = 40;
    check("OPEN[13]", 16'h0134, 1'b1, 32'h1234_5678, 1'b0, 32'h0);
    if (epoch[13] != 4'd1 || lane_head[1][3] != 32'h1234_5678 || lane_opens[1][3] != 1) begin
      $display("ERROR OPEN[13]: epoch %0d, head %h, opens %0d", epoch[13], lane_head[1][3], lane_opens[1][3]);
      errors++;
    end
    latency[0] = 40;
    latency[2] = 2;
    check("OPEN[5]", 16'h0114, 1'b1, 32'h0000_0100, 1'b0, 32'h0);
    if (epoch[5] != 4'd1 || lane_head[1][1] != 32'h0000_0100) begin
      $display("ERROR OPEN[5]: epoch %0d, head %h", epoch[5], lane_head[1][1]);
      errors++;
    end
    latency[0] = 3;
    latency[3] = 30;
    check("CLOSE[6]", 16'h0198, 1'b1, 32'h0, 1'b0, 32'h0);
    if (epoch[6] != 4'd1 || lane_closes[2][1] != 1) begin
      $display("ERROR CLOSE[6]: epoch %0d, closes %0d", epoch[6], lane_closes[2][1]);
      errors++;
    end
    latency[2] = 2;
    latency[3] = 2;

    // Response timing against the later acknowledge of OPEN
    latency[4] = 60;
    next_tag++;
    send(request(1'b1, 5'd0, next_tag, 16'h017C, 32'hABCD), sent_cycle);
    wait_flit(next_tag, 1'b1, 400, response, cycle);
    expect_response("OPEN[31]", response, 1'b1, 16'h017C, 1'b0, 32'h0);
    if (core_cycle - last_ack_cycle[4] < 4) begin
      $display("ERROR OPEN[31]: response came too soon after the lane acknowledged");
      errors++;
    end

    // BUSY in the same slot
    latency[4] = 100;
    next_tag++;
    send(request(1'b0, 5'd0, next_tag, 16'h2300, 32'h0), sent_cycle);
    send(request(1'b1, 5'd0, 8'h90, 16'h1000, 32'h7), sent_cycle);
    wait_flit(8'h90, 1'b1, 20, flit, cycle);
    if (flit !== {1'b1, 1'b1, 1'b1, 5'd0, 8'h90, 16'h1000, 32'd1} || cycle != sent_cycle + 2) begin
      $display("ERROR BUSY: flit %h after %0d cycles", flit, cycle - sent_cycle);
      errors++;
    end
    wait_flit(next_tag, 1'b1, 400, response, cycle);
    expect_response("read after BUSY", response, 1'b0, 16'h2300, 1'b0, 32'hB000_0300);

    // Response waits for an empty slot
    next_tag++;
    send(request(1'b0, 5'd0, next_tag, 16'h2304, 32'h0), sent_cycle);
    @(negedge ring_clk);
    for (stream = 0; stream < 60; stream++) begin
      ring_in_valid = 1'b1;
      ring_in_flit = request(1'b0, 5'd7, 8'hA0, 16'h0000, stream);
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    wait_flit(next_tag, 1'b1, 400, response, cycle);
    expect_response("read in a full ring", response, 1'b0, 16'h2304, 1'b0, 32'hB000_0304);
    if (cycle <= sent_cycle + 60) begin
      $display("ERROR: response sent at cycle %0d in a full slot", cycle - sent_cycle);
      errors++;
    end
    for (stream = 0; stream < 60; stream++) begin
      wait_flit(8'hA0, 1'b0, 10, flit, cycle);
      if (flit !== request(1'b0, 5'd6, 8'hA0, 16'h0000, stream)) begin
        $display("ERROR: passed flit %0d is %h", stream, flit);
        errors++;
      end
    end
    latency[4] = 2;

    // Access while the core is in reset
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    check("read in core reset", 16'h0000, 1'b0, 32'h0, 1'b1, 32'd2);
    check("write in core reset", 16'h1000, 1'b1, 32'd9, 1'b1, 32'd2);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reset_models();

    // Access in the first cycle after core reset
    repeat (2) @(posedge core_clk);
    access(1'b0, 16'h0000, 32'h0, response);
    if (response[61] && response[31:0] != 32'd2) begin
      $display("ERROR: access after core reset gave %h", response);
      errors++;
    end
    check("ID after core reset", 16'h0000, 1'b0, 32'h0, 1'b0, 32'h5452_4501);

    // Core reset during an access
    latency[0] = 200;
    next_tag++;
    send(request(1'b1, 5'd0, next_tag, 16'h1000, 32'd77), sent_cycle);
    repeat (20) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #40000;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reset_models();
    wait_flit(next_tag, 1'b1, 400, response, cycle);
    expect_response("write cut by core reset", response, 1'b1, 16'h1000, 1'b1, 32'd2);
    latency[0] = 3;
    repeat (30) @(posedge core_clk);
    check("FILL_THRESHOLD after core reset", 16'h1000, 1'b0, 32'h0, 1'b0, 32'd96);

    // Ring reset during an access, with flits passing
    latency[1] = 150;
    next_tag++;
    send(request(1'b0, 5'd0, next_tag, 16'h2008, 32'h0), sent_cycle);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_flit = request(1'b0, 5'd4, 8'hB0, 16'h0000, 32'h0);
    repeat (4) @(negedge ring_clk);
    #1000;
    ring_rst_n = 1'b0;
    #1;
    if (ring_out_valid !== 1'b0) begin
      $display("ERROR: ring_out_valid high after ring reset asserted");
      errors++;
    end
    #40000;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_rst_n = 1'b1;
    seen_flit.delete();
    seen_cycle.delete();
    latency[1] = 2;

    // Request at the fourth edge after the ring reset
    repeat (3) @(posedge ring_clk);
    ring_in_valid = 1'b0;
    next_tag++;
    ring_in_flit = request(1'b0, 5'd0, next_tag, 16'h2104, 32'h0);
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    wait_flit(next_tag, 1'b1, 400, response, cycle);
    expect_response("read after ring reset", response, 1'b0, 16'h2104, 1'b0, 32'hB000_0104);
    repeat (200) @(posedge ring_clk);
    if (seen_flit.size() != 0) begin
      $display("ERROR: %0d stray flits after ring reset, first %h", seen_flit.size(), seen_flit[0]);
      errors++;
    end
    check("lane 0 after ring reset", 16'h2008, 1'b0, 32'h0, 1'b0, 32'hB000_0008);

    if (errors == 0) begin
      $display("PASS tb_tre_top_ring");
    end else begin
      $display("FAIL tb_tre_top_ring: %0d errors", errors);
    end
    $finish;
  end

endmodule
