// Lane registers, counters and the open and close handshake.
module tre_lane_csr (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             csr_valid,
  input  logic             csr_write,
  input  logic [7:0]       csr_addr,
  input  logic [31:0]      csr_wdata,
  output logic             csr_ack,
  output logic             csr_error,
  output logic [31:0]      csr_rdata,

  input  logic [7:0][31:0] head,
  input  logic [7:0]       policy,
  input  logic [7:0]       open,
  input  logic [7:0][63:0] summary,

  input  logic             stale_pulse,
  input  logic             spill_pulse,
  input  logic [5:0]       behind_first,
  input  logic [5:0]       behind_second,
  input  logic             mismatch_event,

  output logic             policy_write,
  output logic [2:0]       policy_ctx,
  output logic             policy_value,

  output logic             apply_pending,
  output logic [2:0]       apply_ctx,
  output logic             apply_open,
  output logic [31:0]      apply_head,
  input  logic             apply_ready,
  output logic             apply_valid
);

  // FUNCTIONS
  function automatic logic [3:0] popcount8(input logic [7:0] bits);
    logic [3:0][1:0] sum2;
    logic [1:0][2:0] sum4;
    for (int i = 0; i < 4; i++) begin
      sum2[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum4[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
    end
    return {1'b0, sum4[0]} + {1'b0, sum4[1]};
  endfunction

  // REQUEST REGISTER
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= csr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (csr_valid) begin
      request_write <= csr_write;
      request_addr  <= csr_addr;
      request_wdata <= csr_wdata;
    end
  end

  // COUNTERS
  logic [31:0] behind_count;
  logic [31:0] spill_count;
  logic [31:0] mismatch_count;
  logic [31:0] stale_count;
  logic [6:0]  behind_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      behind_step <= '0;
    end else begin
      behind_step <= {1'b0, behind_first} + {1'b0, behind_second};
    end
  end

  tre_lane_counter #(
    .STEP (7)
  ) u_behind_count (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (behind_step),
    .count (behind_count)
  );

  tre_lane_counter u_spill_count (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (spill_pulse),
    .count (spill_count)
  );

  tre_lane_counter u_mismatch_count (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (mismatch_event),
    .count (mismatch_count)
  );

  tre_lane_counter u_stale_count (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (stale_pulse),
    .count (stale_count)
  );

  // REVISION B HOOKS
  logic mismatch_flag;
  logic status_clear;

  tre_keep_buf u_mismatch_flag_read (
    .d (1'b0),
    .q (mismatch_flag)
  );

  tre_keep_buf u_status_clear_strobe (
    .d (status_clear),
    .q ()
  );

  // DECODE
  logic [5:0]  word;
  logic [2:0]  local_ctx;
  logic        is_open;
  logic        is_close;
  logic        found;
  logic        writable;
  logic        readable;
  logic [31:0] read_value;
  logic [63:0] beats_rows;

  assign word      = request_addr[7:2];
  assign local_ctx = request_addr[4:2];
  assign is_open   = (word[5:3] == 3'd2);
  assign is_close  = (word[5:3] == 3'd4);

  always_comb begin
    found      = 1'b1;
    writable   = 1'b0;
    readable   = 1'b1;
    read_value = 32'h0;
    case (word[5:3])
      3'd0: begin
        case (word[2:0])
          3'd0: read_value = behind_count;
          3'd1: read_value = spill_count;
          3'd2: read_value = mismatch_count;
          3'd3: read_value = stale_count;
          3'd4: read_value = {31'd0, mismatch_flag};
          3'd5: begin
            writable = 1'b1;
            readable = 1'b0;
          end
          default: found = 1'b0;
        endcase
      end
      3'd2, 3'd4: begin
        writable = 1'b1;
        readable = 1'b0;
      end
      3'd3: begin
        writable   = 1'b1;
        read_value = {30'd0, open[local_ctx], policy[local_ctx]};
      end
      3'd5: read_value = head[local_ctx];
      3'd6: read_value = 32'h0;
      default: found = 1'b0;
    endcase
  end

  logic accepted;
  logic handshake;

  assign accepted  = found && (request_write ? writable : readable);
  assign handshake = request && request_write && accepted && (is_open || is_close);

  assign policy_write = request && request_write && accepted && (word[5:3] == 3'd3);
  assign policy_ctx   = local_ctx;
  assign policy_value = request_wdata[0];

  // OPEN AND CLOSE
  // The write is answered only after the new state is in place, which
  // waits for the context's stored beats in flight and its drained run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_pending <= 1'b0;
    end else if (handshake) begin
      apply_pending <= 1'b1;
    end else if (apply_valid) begin
      apply_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      apply_ctx  <= local_ctx;
      apply_open <= is_open;
      apply_head <= request_wdata;
    end
  end

  assign apply_valid = apply_pending && apply_ready;

  // RESPONSE
  // BEATS is counted from a registered copy of the summary, by bytes and
  // then summed, so every response leaves three cycles after the request
  // register.
  logic        reply;
  logic        reply_error;
  logic        reply_beats;
  logic [31:0] reply_value;
  logic [63:0] beats_rows_q;
  logic        count;
  logic        count_error;
  logic        count_beats;
  logic [31:0] count_value;
  logic [7:0][3:0] beats_byte;
  logic [6:0]  beats_sum;

  assign beats_rows = summary[local_ctx];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply        <= 1'b0;
      reply_error  <= 1'b0;
      reply_beats  <= 1'b0;
      reply_value  <= '0;
      beats_rows_q <= '0;
      count        <= 1'b0;
      count_error  <= 1'b0;
      count_beats  <= 1'b0;
      count_value  <= '0;
      beats_byte   <= '0;
      status_clear <= 1'b0;
    end else begin
      reply        <= request && !handshake;
      reply_error  <= request && !accepted;
      reply_beats  <= request && !request_write && accepted && (word[5:3] == 3'd6);
      reply_value  <= (request && !request_write && accepted) ? read_value : 32'h0;
      beats_rows_q <= beats_rows;
      count        <= reply;
      count_error  <= reply && reply_error;
      count_beats  <= reply_beats;
      count_value  <= reply_value;
      for (int i = 0; i < 8; i++) begin
        beats_byte[i] <= popcount8(beats_rows_q[8*i +: 8]);
      end
      status_clear <= request && request_write && accepted && (word == 6'd5);
    end
  end

  always_comb begin
    beats_sum = '0;
    for (int i = 0; i < 8; i++) begin
      beats_sum = beats_sum + 7'(beats_byte[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ack   <= 1'b0;
      csr_error <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack   <= count || apply_valid;
      csr_error <= count && count_error;
      csr_rdata <= count_beats ? {25'd0, beats_sum} : count_value;
    end
  end

endmodule
