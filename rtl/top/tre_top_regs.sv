// Register master that carries out ring accesses on the core clock.
module tre_top_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_req,           // from ring_clk, synchronized here
  input  logic         ring_write,
  input  logic [15:0]  ring_addr,
  input  logic [31:0]  ring_wdata,
  output logic         ring_ack,
  output logic [1:0]   ring_code,
  output logic [31:0]  ring_rdata,
  input  logic         egress_fire,
  input  logic         spill_fire,
  output logic         aligner_csr_valid,
  output logic         aligner_csr_write,
  output logic [7:0]   aligner_csr_addr,
  output logic [31:0]  aligner_csr_wdata,
  input  logic         aligner_csr_ack,
  input  logic         aligner_csr_error,
  input  logic [31:0]  aligner_csr_rdata,
  output logic [3:0]   lane_csr_valid,
  output logic         lane_csr_write,
  output logic [7:0]   lane_csr_addr,
  output logic [31:0]  lane_csr_wdata,
  input  logic [3:0]   lane_csr_ack,
  input  logic [3:0]   lane_csr_error,
  input  logic [127:0] lane_csr_rdata
);

  localparam logic [2:0] CHECK = 3'd0;
  localparam logic [2:0] IDLE = 3'd1;
  localparam logic [2:0] DECODE = 3'd2;
  localparam logic [2:0] WAIT = 3'd3;
  localparam logic [2:0] REPLY = 3'd4;
  localparam logic [2:0] HOLD = 3'd5;

  localparam logic [1:0] CODE_OK = 2'd0;
  localparam logic [1:0] CODE_CORE_RESET = 2'd2;
  localparam logic [1:0] CODE_NO_REGISTER = 2'd3;

  localparam logic [31:0] ID_VALUE = 32'h5452_4501;

  logic        req_sync;
  logic [2:0]  state_q;
  logic        dropped_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic [31:0] egress_beats_q;
  logic [31:0] spill_beats_q;
  logic        aligner_wait_q;
  logic [3:0]  lane_wait_q;
  logic [4:0]  ack_seen;
  logic        error_seen;
  logic [31:0] rdata_seen;

  // Address decode
  logic [7:0]  offset;
  logic [4:0]  context_number;
  logic [1:0]  lane_number;
  logic        top_local;
  logic        top_open;
  logic        top_close;
  logic        aligner_window;
  logic        lane_window;
  logic        lane_blocked;
  logic [31:0] local_rdata;
  logic        local_error;

  // REQUEST SYNCHRONIZER
  // No reset, so that a request still raised when the core leaves reset is
  // seen at once and answered with CORE_RESET instead of being executed.
  tre_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_req),
    .q     (req_sync)
  );

  // DECODE
  assign offset = {addr_q[7:2], 2'b00};
  assign context_number = addr_q[6:2];
  assign lane_number = addr_q[9:8];
  assign top_local = addr_q[15:8] == 8'h00;
  assign top_open = addr_q[15:7] == 9'h002;
  assign top_close = addr_q[15:7] == 9'h003;
  assign aligner_window = addr_q[15:8] == 8'h10;
  assign lane_window = addr_q[15:10] == 6'h08;

  // Lane offsets 0x40 to 0x5F and 0x80 to 0x9F open and close contexts and
  // are reserved to OPEN and CLOSE.
  assign lane_blocked = (offset[7:5] == 3'b010) | (offset[7:5] == 3'b100);

  always_comb begin
    local_rdata = 32'h0000_0000;
    local_error = 1'b1;
    if (!write_q) begin
      case (offset)
        8'h00: begin
          local_rdata = ID_VALUE;
          local_error = 1'b0;
        end
        8'h08: begin
          local_rdata = egress_beats_q;
          local_error = 1'b0;
        end
        8'h0C: begin
          local_rdata = spill_beats_q;
          local_error = 1'b0;
        end
        default: begin
          local_error = 1'b1;
        end
      endcase
    end
  end

  // PARTITION RESPONSES
  assign ack_seen = {lane_csr_ack, aligner_csr_ack} & {lane_wait_q, aligner_wait_q};
  assign error_seen = (ack_seen & {lane_csr_error, aligner_csr_error}) != 5'b00000;

  always_comb begin
    rdata_seen = aligner_csr_ack ? aligner_csr_rdata : 32'h0000_0000;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_csr_ack[lane]) begin
        rdata_seen = lane_csr_rdata[32*lane+:32];
      end
    end
  end

  // ACCESS SEQUENCE
  // Core reset leaves ring_code and ring_rdata alone and lowers ring_ack only
  // once the request has fallen. A rising acknowledge can already be in the
  // ring node's synchronizer, and the node samples the response when it
  // passes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= CHECK;
      dropped_q <= 1'b0;
      if (!req_sync) begin
        ring_ack <= 1'b0;
      end
      aligner_csr_valid <= 1'b0;
      lane_csr_valid <= 4'b0000;
      aligner_wait_q <= 1'b0;
      lane_wait_q <= 4'b0000;
    end else begin
      aligner_csr_valid <= 1'b0;
      lane_csr_valid <= 4'b0000;
      if (!req_sync) begin
        dropped_q <= 1'b1;
      end

      case (state_q)
        // An acknowledge still high from before the reset keeps its own code
        CHECK: begin
          if (ring_ack) begin
            state_q <= HOLD;
          end else if (req_sync) begin
            ring_code <= CODE_CORE_RESET;
            ring_ack <= 1'b1;
            state_q <= HOLD;
          end else begin
            state_q <= IDLE;
          end
        end

        IDLE: begin
          dropped_q <= 1'b0;
          if (req_sync) begin
            state_q <= DECODE;
          end
        end

        DECODE: begin
          ring_code <= CODE_OK;
          state_q <= WAIT;
          if (top_local) begin
            ring_code <= local_error ? CODE_NO_REGISTER : CODE_OK;
            state_q <= REPLY;
          end else if ((top_open | top_close) & write_q) begin
            aligner_csr_valid <= 1'b1;
            aligner_wait_q <= 1'b1;
            lane_csr_valid <= 4'b0001 << context_number[1:0];
            lane_wait_q <= 4'b0001 << context_number[1:0];
          end else if (aligner_window & ~(offset[7] & write_q)) begin
            aligner_csr_valid <= 1'b1;
            aligner_wait_q <= 1'b1;
          end else if (lane_window & ~lane_blocked) begin
            lane_csr_valid <= 4'b0001 << lane_number;
            lane_wait_q <= 4'b0001 << lane_number;
          end else begin
            ring_code <= CODE_NO_REGISTER;
            state_q <= REPLY;
          end
        end

        WAIT: begin
          aligner_wait_q <= aligner_wait_q & ~aligner_csr_ack;
          lane_wait_q <= lane_wait_q & ~lane_csr_ack;
          if (error_seen) begin
            ring_code <= CODE_NO_REGISTER;
          end
          if (ack_seen == {lane_wait_q, aligner_wait_q}) begin
            state_q <= REPLY;
          end
        end

        // A request that fell while the access ran was forgotten by a ring
        // reset. The access completes without an acknowledge.
        REPLY: begin
          if (dropped_q) begin
            state_q <= IDLE;
          end else begin
            ring_ack <= 1'b1;
            state_q <= HOLD;
          end
        end

        HOLD: begin
          if (!req_sync) begin
            ring_ack <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // REQUEST AND RESPONSE DATA
  // The ring node holds its request flops stable while ring_req is high, so
  // they are taken straight into this domain once the request is seen.
  always_ff @(posedge clk) begin
    if ((state_q == IDLE) & req_sync) begin
      write_q <= ring_write;
      addr_q <= ring_addr;
      wdata_q <= ring_wdata;
    end
    if (state_q == DECODE) begin
      ring_rdata <= local_rdata;
      aligner_csr_write <= write_q;
      lane_csr_write <= write_q;
      aligner_csr_wdata <= wdata_q;
      lane_csr_wdata <= wdata_q;
      aligner_csr_addr <= (top_open | top_close) ? {1'b1, context_number, 2'b00} : offset;
      lane_csr_addr <= top_open ? {3'b010, context_number[4:2], 2'b00} : top_close ? {3'b100, context_number[4:2], 2'b00} : offset;
    end
    if ((state_q == WAIT) & (ack_seen != 5'b00000)) begin
      ring_rdata <= rdata_seen;
    end
  end

  // BEAT COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_beats_q <= 32'h0000_0000;
      spill_beats_q <= 32'h0000_0000;
    end else begin
      // Counted with an enable, not with the strobe as the carry-in: as a
      // carry-in, spill_fire rippled through the whole incrementer and made
      // the top's worst setup paths (runs/top_closure.rst, route-top-6)
      if (egress_fire) egress_beats_q <= egress_beats_q + 32'h0000_0001;
      if (spill_fire) spill_beats_q <= spill_beats_q + 32'h0000_0001;
    end
  end

endmodule
