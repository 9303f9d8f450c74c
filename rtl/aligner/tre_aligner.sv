// Aligner partition that turns ingress runs into aligned, buffered beats.
module tre_aligner (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         csr_valid,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic         csr_error,
  output logic [31:0]  csr_rdata,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [4:0]   in_ctx,
  input  logic [31:0]  in_seq,
  input  logic [5:0]   in_count,
  input  logic         in_eor,
  output logic         in_credit,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [31:0]  out_mask,
  output logic [4:0]   out_ctx,
  output logic [3:0]   out_epoch,
  output logic [26:0]  out_beat,
  output logic         out_eor,
  input  logic         out_credit,

  output logic         fill_warn
);

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

  // LOCAL RESET
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // RECEIVE BUFFER
  logic [127:0] epochs;
  logic         head_valid;
  logic [255:0] head_rotated;
  logic [4:0]   head_ctx;
  logic [31:0]  head_seq;
  logic         head_eor;
  logic [3:0]   head_epoch;
  logic         head_count_bad;
  logic         head_short;
  logic         head_crossing;
  logic [12:0]  head_end;
  logic         head_mismatch;
  logic         head_pop;

  tre_aligner_rx_buffer u_rx_buffer (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_ctx         (in_ctx),
    .in_seq         (in_seq),
    .in_count       (in_count),
    .in_eor         (in_eor),
    .in_credit      (in_credit),
    .epochs         (epochs),
    .head_valid     (head_valid),
    .head_rotated   (head_rotated),
    .head_ctx       (head_ctx),
    .head_seq       (head_seq),
    .head_eor       (head_eor),
    .head_epoch     (head_epoch),
    .head_count_bad (head_count_bad),
    .head_short     (head_short),
    .head_crossing  (head_crossing),
    .head_end       (head_end),
    .head_mismatch  (head_mismatch),
    .head_pop       (head_pop)
  );

  // PACKER
  logic         beat_room;
  logic         tail_room;
  logic         run_room;
  logic         beat_write;
  logic [255:0] beat_data;
  logic         run_push;
  logic [4:0]   push_ctx;
  logic [3:0]   push_epoch;
  logic [31:0]  push_start;
  logic         run_close;
  logic [12:0]  close_end;
  logic         close_eor;
  logic         malformed;

  tre_aligner_packer u_packer (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_rotated   (head_rotated),
    .head_ctx       (head_ctx),
    .head_seq       (head_seq),
    .head_eor       (head_eor),
    .head_epoch     (head_epoch),
    .head_count_bad (head_count_bad),
    .head_short     (head_short),
    .head_crossing  (head_crossing),
    .head_end       (head_end),
    .head_mismatch  (head_mismatch),
    .head_pop       (head_pop),
    .beat_room      (beat_room),
    .tail_room      (tail_room),
    .run_room       (run_room),
    .beat_write     (beat_write),
    .beat_data      (beat_data),
    .run_push       (run_push),
    .push_ctx       (push_ctx),
    .push_epoch     (push_epoch),
    .push_start     (push_start),
    .run_close      (run_close),
    .close_end      (close_end),
    .close_eor      (close_eor),
    .malformed      (malformed)
  );

  // BEAT BUFFER
  logic [7:0] fill_level;
  logic [5:0] run_count;

  tre_aligner_store u_store (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .beat_write (beat_write),
    .beat_data  (beat_data),
    .run_push   (run_push),
    .push_ctx   (push_ctx),
    .push_epoch (push_epoch),
    .push_start (push_start),
    .run_close  (run_close),
    .close_end  (close_end),
    .close_eor  (close_eor),
    .beat_room  (beat_room),
    .tail_room  (tail_room),
    .run_room   (run_room),
    .fill_level (fill_level),
    .run_count  (run_count),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_mask   (out_mask),
    .out_ctx    (out_ctx),
    .out_epoch  (out_epoch),
    .out_beat   (out_beat),
    .out_eor    (out_eor),
    .out_credit (out_credit)
  );

  // REGISTERS
  tre_aligner_csr u_csr (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .csr_valid  (csr_valid),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_error  (csr_error),
    .csr_rdata  (csr_rdata),
    .malformed  (malformed),
    .fill_level (fill_level),
    .run_count  (run_count),
    .epochs     (epochs),
    .fill_warn  (fill_warn)
  );

endmodule
