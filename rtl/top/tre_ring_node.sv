// Ring node that takes register accesses off the ring and hands them to the core clock.
module tre_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_flit,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_flit,
  input  logic        core_active,    // core reset state, from core_clk
  output logic        core_req,
  output logic        core_write,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,       // from core_clk
  input  logic [1:0]  core_code,
  input  logic [31:0] core_rdata
);

  localparam logic [31:0] CODE_BUSY = 32'd1;
  localparam logic [1:0] CODE_CORE_RESET = 2'd2;

  logic        in_valid_q;
  logic [63:0] in_flit_q;
  logic        out_valid_q;
  logic        ack_sync;
  logic        core_active_sync;
  logic        busy_q;
  logic        start_q;
  logic        response_ready_q;
  logic [7:0]  tag_q;
  logic [1:0]  code_q;
  logic [31:0] rdata_q;

  // Incoming flit fields
  logic        in_response;
  logic        in_write;
  logic [4:0]  in_hops;
  logic [7:0]  in_tag;
  logic [15:0] in_addr;
  logic        addressed;
  logic        take;
  logic        bounce;
  logic        pass;
  logic        send_response;
  logic        abort;
  logic        response_error;
  logic [31:0] response_data;
  logic [63:0] response_flit;
  logic [63:0] busy_flit;
  logic [63:0] pass_flit;

  // SYNCHRONIZERS
  // Neither has a reset. After a ring reset the node must see the core's
  // real acknowledge before it raises a new request, because the core
  // finishes an access that the ring has forgotten.
  tre_sync u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (ack_sync)
  );

  tre_sync u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_active),
    .q     (core_active_sync)
  );

  // PORT REGISTERS
  // Flits are ignored and none is sent from the moment the ring reset asserts.
  assign ring_out_valid = out_valid_q & rst_n;

  always_ff @(posedge clk) begin
    in_flit_q <= ring_in_flit;
  end

  // SLOT HANDLING
  assign in_response = in_flit_q[63];
  assign in_write = in_flit_q[62];
  assign in_hops = in_flit_q[60:56];
  assign in_tag = in_flit_q[55:48];
  assign in_addr = in_flit_q[47:32];

  assign addressed = in_valid_q & ~in_response & (in_hops == 5'd0);
  assign take = addressed & ~busy_q;
  assign bounce = addressed & busy_q;
  assign pass = in_valid_q & ~addressed;

  // Response into the first slot that is neither passed on nor bounced
  assign send_response = response_ready_q & ~pass & ~bounce;

  assign response_error = code_q != 2'd0;
  assign response_data = response_error ? {30'd0, code_q} : core_write ? 32'd0 : rdata_q;
  assign response_flit = {1'b1, core_write, response_error, 5'd0, tag_q, core_addr, response_data};
  assign busy_flit = {1'b1, in_write, 1'b1, 5'd0, in_tag, in_addr, CODE_BUSY};
  assign pass_flit = in_response ? in_flit_q : {in_flit_q[63:61], in_hops - 5'd1, in_flit_q[55:0]};

  always_ff @(posedge clk) begin
    if (bounce) begin
      ring_out_flit <= busy_flit;
    end else if (pass) begin
      ring_out_flit <= pass_flit;
    end else begin
      ring_out_flit <= response_flit;
    end
  end

  // ACCESS
  // The core is asked only when its acknowledge is low. A core reset seen
  // before the acknowledge ends the access with CORE_RESET.
  assign abort = (start_q | core_req) & ~core_active_sync & ~(core_req & ack_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
      busy_q <= 1'b0;
      start_q <= 1'b0;
      core_req <= 1'b0;
      response_ready_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
      out_valid_q <= bounce | pass | send_response;

      if (take) begin
        busy_q <= 1'b1;
        start_q <= 1'b1;
      end else if (send_response) begin
        busy_q <= 1'b0;
        response_ready_q <= 1'b0;
      end

      if (abort) begin
        start_q <= 1'b0;
        core_req <= 1'b0;
        response_ready_q <= 1'b1;
      end else if (start_q & ~ack_sync) begin
        start_q <= 1'b0;
        core_req <= 1'b1;
      end else if (core_req & ack_sync) begin
        core_req <= 1'b0;
        response_ready_q <= 1'b1;
      end
    end
  end

  // Request fields stay stable from the take until the response is sent
  always_ff @(posedge clk) begin
    if (take) begin
      core_write <= in_write;
      core_addr <= in_addr;
      core_wdata <= in_flit_q[31:0];
      tag_q <= in_tag;
    end
    if (abort) begin
      code_q <= CODE_CORE_RESET;
    end else if (core_req & ack_sync) begin
      code_q <= core_code;
      rdata_q <= core_rdata;
    end
  end

endmodule
