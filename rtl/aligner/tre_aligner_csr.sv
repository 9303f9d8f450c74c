// Aligner registers, context epochs and the fill warning.
module tre_aligner_csr (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         csr_valid,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic         csr_error,
  output logic [31:0]  csr_rdata,

  input  logic         malformed,
  input  logic [7:0]   fill_level,
  input  logic [5:0]   run_count,
  output logic [127:0] epochs,
  output logic         fill_warn
);

  // REQUEST REGISTER
  logic        request_valid;
  logic        request_write;
  logic [5:0]  request_word;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= csr_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= csr_write;
    request_word  <= csr_addr[7:2];
    request_wdata <= csr_wdata;
  end

  // DECODE
  logic       hit_threshold;
  logic       hit_level;
  logic       hit_malformed;
  logic       hit_epoch;
  logic [4:0] epoch_ctx;
  logic       bad_access;

  assign hit_threshold = request_word == 6'h00;
  assign hit_level = request_word == 6'h01;
  assign hit_malformed = request_word == 6'h02;
  assign hit_epoch = request_word[5];
  assign epoch_ctx = request_word[4:0];
  assign bad_access = request_write ? (hit_level || hit_malformed || !(hit_threshold || hit_epoch)) : !(hit_threshold || hit_level || hit_malformed || hit_epoch);

  // FILL THRESHOLD
  logic [6:0] threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= 7'd96;
    end else if (request_valid && request_write && hit_threshold) begin
      if (request_wdata == 32'd0) begin
        threshold <= 7'd1;
      end else if (request_wdata > 32'd120) begin
        threshold <= 7'd120;
      end else begin
        threshold <= request_wdata[6:0];
      end
    end
  end

  // MALFORMED COUNTER
  logic [31:0] malformed_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed_count <= 32'd0;
    end else if (malformed) begin
      malformed_count <= malformed_count + 32'd1;
    end
  end

  // EPOCHS
  for (genvar ctx = 0; ctx < 32; ctx++) begin : g_epoch
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        epochs[4*ctx +: 4] <= 4'd0;
      end else if (request_valid && request_write && hit_epoch && epoch_ctx == ctx) begin
        epochs[4*ctx +: 4] <= epochs[4*ctx +: 4] + 4'd1;
      end
    end
  end

  // RESPONSE
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (hit_epoch) begin
      read_value[3:0] = epochs[4*epoch_ctx +: 4];
    end else if (hit_threshold) begin
      read_value[6:0] = threshold;
    end else if (hit_level) begin
      read_value[7:0] = fill_level;
    end else if (hit_malformed) begin
      read_value = malformed_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ack   <= 1'b0;
      csr_error <= 1'b0;
      csr_rdata <= 32'd0;
    end else begin
      csr_ack   <= request_valid;
      csr_error <= request_valid && bad_access;
      csr_rdata <= (request_valid && !request_write && !bad_access) ? read_value : 32'd0;
    end
  end

  // FILL WARNING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_warn <= 1'b0;
    end else begin
      fill_warn <= fill_level >= {1'b0, threshold} || run_count >= 6'd24;
    end
  end

endmodule
