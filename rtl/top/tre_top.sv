// Top level of the reassembly engine with its aligner and four lanes.
module tre_top (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         ing_valid,
  input  logic [255:0] ing_data,
  input  logic [4:0]   ing_ctx,
  input  logic [31:0]  ing_seq,
  input  logic [5:0]   ing_count,
  input  logic         ing_eor,
  output logic         ing_ready,
  output logic         ing_fill_warn,

  output logic         egr_valid,
  output logic [255:0] egr_data,
  output logic [4:0]   egr_ctx,
  output logic [31:0]  egr_seq,
  output logic [5:0]   egr_count,
  output logic         egr_eor,
  input  logic         egr_ready,

  output logic         spl_valid,
  output logic [255:0] spl_data,
  output logic [4:0]   spl_ctx,
  output logic [31:0]  spl_seq,
  output logic [5:0]   spl_count,
  output logic         spl_eor,
  input  logic         spl_ready,

  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_flit,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_flit,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic       core_rst_sync_n;
  logic       ring_rst_sync_n;
  logic [4:0] partition_rst_n;

  // Aligner ports
  logic         aligner_in_valid;
  logic [255:0] aligner_in_data;
  logic [4:0]   aligner_in_ctx;
  logic [31:0]  aligner_in_seq;
  logic [5:0]   aligner_in_count;
  logic         aligner_in_eor;
  logic         aligner_in_credit;
  logic         aligner_out_valid;
  logic [255:0] aligner_out_data;
  logic [31:0]  aligner_out_mask;
  logic [4:0]   aligner_out_ctx;
  logic [3:0]   aligner_out_epoch;
  logic [26:0]  aligner_out_beat;
  logic         aligner_out_eor;
  logic         aligner_out_credit;
  logic         aligner_fill_warn;

  // Lane inbound broadcast
  logic [3:0]   lane_in_valid;
  logic [255:0] lane_in_data;
  logic [31:0]  lane_in_mask;
  logic [2:0]   lane_in_ctx;
  logic [3:0]   lane_in_epoch;
  logic [26:0]  lane_in_beat;
  logic         lane_in_eor;
  logic [3:0]   lane_in_credit;

  // Lane outbound
  logic [3:0]    lane_drain_req;
  logic [3:0]    lane_drain_last;
  logic [3:0]    lane_spill_req;
  logic [3:0]    lane_drain_grant;
  logic [3:0]    lane_spill_grant;
  logic [3:0]    lane_out_valid;
  logic [3:0]    lane_out_spill;
  logic [1023:0] lane_out_data;
  logic [11:0]   lane_out_ctx;
  logic [127:0]  lane_out_seq;
  logic [23:0]   lane_out_count;
  logic [3:0]    lane_out_eor;

  // Output queues
  logic         egress_take;
  logic         egress_space;
  logic         egress_write;
  logic [299:0] egress_write_data;
  logic [299:0] egress_port_data;
  logic         egress_fire;
  logic         spill_take;
  logic         spill_space;
  logic         spill_write;
  logic [299:0] spill_write_data;
  logic [299:0] spill_port_data;
  logic         spill_fire;

  // Register bus
  logic         aligner_csr_valid;
  logic         aligner_csr_write;
  logic [7:0]   aligner_csr_addr;
  logic [31:0]  aligner_csr_wdata;
  logic         aligner_csr_ack;
  logic         aligner_csr_error;
  logic [31:0]  aligner_csr_rdata;
  logic [3:0]   lane_csr_valid;
  logic         lane_csr_write;
  logic [7:0]   lane_csr_addr;
  logic [31:0]  lane_csr_wdata;
  logic [3:0]   lane_csr_ack;
  logic [3:0]   lane_csr_error;
  logic [127:0] lane_csr_rdata;

  // Ring to core crossing
  logic         cross_req;
  logic         cross_write;
  logic [15:0]  cross_addr;
  logic [31:0]  cross_wdata;
  logic         cross_ack;
  logic [1:0]   cross_code;
  logic [31:0]  cross_rdata;

  // RESETS
  tre_top_reset u_reset (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .core_rst_sync_n (core_rst_sync_n),
    .ring_rst_sync_n (ring_rst_sync_n),
    .partition_rst_n (partition_rst_n)
  );

  // INGRESS
  tre_top_ingress u_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .ing_valid     (ing_valid),
    .ing_data      (ing_data),
    .ing_ctx       (ing_ctx),
    .ing_seq       (ing_seq),
    .ing_count     (ing_count),
    .ing_eor       (ing_eor),
    .ing_ready     (ing_ready),
    .ing_fill_warn (ing_fill_warn),
    .in_valid      (aligner_in_valid),
    .in_data       (aligner_in_data),
    .in_ctx        (aligner_in_ctx),
    .in_seq        (aligner_in_seq),
    .in_count      (aligner_in_count),
    .in_eor        (aligner_in_eor),
    .in_credit     (aligner_in_credit),
    .fill_warn     (aligner_fill_warn)
  );

  // ALIGNER
  tre_aligner u_aligner (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12]),
    .csr_valid  (aligner_csr_valid),
    .csr_write  (aligner_csr_write),
    .csr_addr   (aligner_csr_addr),
    .csr_wdata  (aligner_csr_wdata),
    .csr_ack    (aligner_csr_ack),
    .csr_error  (aligner_csr_error),
    .csr_rdata  (aligner_csr_rdata),
    .in_valid   (aligner_in_valid),
    .in_data    (aligner_in_data),
    .in_ctx     (aligner_in_ctx),
    .in_seq     (aligner_in_seq),
    .in_count   (aligner_in_count),
    .in_eor     (aligner_in_eor),
    .in_credit  (aligner_in_credit),
    .out_valid  (aligner_out_valid),
    .out_data   (aligner_out_data),
    .out_mask   (aligner_out_mask),
    .out_ctx    (aligner_out_ctx),
    .out_epoch  (aligner_out_epoch),
    .out_beat   (aligner_out_beat),
    .out_eor    (aligner_out_eor),
    .out_credit (aligner_out_credit),
    .fill_warn  (aligner_fill_warn)
  );

  // STEER
  tre_top_steer u_steer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .aligned_valid  (aligner_out_valid),
    .aligned_data   (aligner_out_data),
    .aligned_mask   (aligner_out_mask),
    .aligned_ctx    (aligner_out_ctx),
    .aligned_epoch  (aligner_out_epoch),
    .aligned_beat   (aligner_out_beat),
    .aligned_eor    (aligner_out_eor),
    .aligned_credit (aligner_out_credit),
    .lane_valid     (lane_in_valid),
    .lane_data      (lane_in_data),
    .lane_mask      (lane_in_mask),
    .lane_ctx       (lane_in_ctx),
    .lane_epoch     (lane_in_epoch),
    .lane_beat      (lane_in_beat),
    .lane_eor       (lane_in_eor),
    .lane_credit    (lane_in_credit)
  );

  // LANES
  // Lane n takes scan chains 3n to 3n+2.
  tre_lane u_lane0 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_rst_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[2:0]),
    .scan_out        (scan_out[2:0]),
    .csr_valid       (lane_csr_valid[0]),
    .csr_write       (lane_csr_write),
    .csr_addr        (lane_csr_addr),
    .csr_wdata       (lane_csr_wdata),
    .csr_ack         (lane_csr_ack[0]),
    .csr_error       (lane_csr_error[0]),
    .csr_rdata       (lane_csr_rdata[31:0]),
    .in_valid        (lane_in_valid[0]),
    .in_data         (lane_in_data),
    .in_mask         (lane_in_mask),
    .in_ctx          (lane_in_ctx),
    .in_epoch        (lane_in_epoch),
    .in_beat         (lane_in_beat),
    .in_eor          (lane_in_eor),
    .in_credit       (lane_in_credit[0]),
    .out_drain_req   (lane_drain_req[0]),
    .out_drain_last  (lane_drain_last[0]),
    .out_spill_req   (lane_spill_req[0]),
    .out_drain_grant (lane_drain_grant[0]),
    .out_spill_grant (lane_spill_grant[0]),
    .out_valid       (lane_out_valid[0]),
    .out_spill       (lane_out_spill[0]),
    .out_data        (lane_out_data[255:0]),
    .out_ctx         (lane_out_ctx[2:0]),
    .out_seq         (lane_out_seq[31:0]),
    .out_count       (lane_out_count[5:0]),
    .out_eor         (lane_out_eor[0])
  );

  tre_lane u_lane1 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_rst_n[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:3]),
    .scan_out        (scan_out[5:3]),
    .csr_valid       (lane_csr_valid[1]),
    .csr_write       (lane_csr_write),
    .csr_addr        (lane_csr_addr),
    .csr_wdata       (lane_csr_wdata),
    .csr_ack         (lane_csr_ack[1]),
    .csr_error       (lane_csr_error[1]),
    .csr_rdata       (lane_csr_rdata[63:32]),
    .in_valid        (lane_in_valid[1]),
    .in_data         (lane_in_data),
    .in_mask         (lane_in_mask),
    .in_ctx          (lane_in_ctx),
    .in_epoch        (lane_in_epoch),
    .in_beat         (lane_in_beat),
    .in_eor          (lane_in_eor),
    .in_credit       (lane_in_credit[1]),
    .out_drain_req   (lane_drain_req[1]),
    .out_drain_last  (lane_drain_last[1]),
    .out_spill_req   (lane_spill_req[1]),
    .out_drain_grant (lane_drain_grant[1]),
    .out_spill_grant (lane_spill_grant[1]),
    .out_valid       (lane_out_valid[1]),
    .out_spill       (lane_out_spill[1]),
    .out_data        (lane_out_data[511:256]),
    .out_ctx         (lane_out_ctx[5:3]),
    .out_seq         (lane_out_seq[63:32]),
    .out_count       (lane_out_count[11:6]),
    .out_eor         (lane_out_eor[1])
  );

  tre_lane u_lane2 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_rst_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[8:6]),
    .scan_out        (scan_out[8:6]),
    .csr_valid       (lane_csr_valid[2]),
    .csr_write       (lane_csr_write),
    .csr_addr        (lane_csr_addr),
    .csr_wdata       (lane_csr_wdata),
    .csr_ack         (lane_csr_ack[2]),
    .csr_error       (lane_csr_error[2]),
    .csr_rdata       (lane_csr_rdata[95:64]),
    .in_valid        (lane_in_valid[2]),
    .in_data         (lane_in_data),
    .in_mask         (lane_in_mask),
    .in_ctx          (lane_in_ctx),
    .in_epoch        (lane_in_epoch),
    .in_beat         (lane_in_beat),
    .in_eor          (lane_in_eor),
    .in_credit       (lane_in_credit[2]),
    .out_drain_req   (lane_drain_req[2]),
    .out_drain_last  (lane_drain_last[2]),
    .out_spill_req   (lane_spill_req[2]),
    .out_drain_grant (lane_drain_grant[2]),
    .out_spill_grant (lane_spill_grant[2]),
    .out_valid       (lane_out_valid[2]),
    .out_spill       (lane_out_spill[2]),
    .out_data        (lane_out_data[767:512]),
    .out_ctx         (lane_out_ctx[8:6]),
    .out_seq         (lane_out_seq[95:64]),
    .out_count       (lane_out_count[17:12]),
    .out_eor         (lane_out_eor[2])
  );

  tre_lane u_lane3 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_rst_n[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:9]),
    .scan_out        (scan_out[11:9]),
    .csr_valid       (lane_csr_valid[3]),
    .csr_write       (lane_csr_write),
    .csr_addr        (lane_csr_addr),
    .csr_wdata       (lane_csr_wdata),
    .csr_ack         (lane_csr_ack[3]),
    .csr_error       (lane_csr_error[3]),
    .csr_rdata       (lane_csr_rdata[127:96]),
    .in_valid        (lane_in_valid[3]),
    .in_data         (lane_in_data),
    .in_mask         (lane_in_mask),
    .in_ctx          (lane_in_ctx),
    .in_epoch        (lane_in_epoch),
    .in_beat         (lane_in_beat),
    .in_eor          (lane_in_eor),
    .in_credit       (lane_in_credit[3]),
    .out_drain_req   (lane_drain_req[3]),
    .out_drain_last  (lane_drain_last[3]),
    .out_spill_req   (lane_spill_req[3]),
    .out_drain_grant (lane_drain_grant[3]),
    .out_spill_grant (lane_spill_grant[3]),
    .out_valid       (lane_out_valid[3]),
    .out_spill       (lane_out_spill[3]),
    .out_data        (lane_out_data[1023:768]),
    .out_ctx         (lane_out_ctx[11:9]),
    .out_seq         (lane_out_seq[127:96]),
    .out_count       (lane_out_count[23:18]),
    .out_eor         (lane_out_eor[3])
  );

  // MERGE
  tre_top_merge u_merge (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .drain_req    (lane_drain_req),
    .drain_last   (lane_drain_last),
    .spill_req    (lane_spill_req),
    .drain_grant  (lane_drain_grant),
    .spill_grant  (lane_spill_grant),
    .beat_valid   (lane_out_valid),
    .beat_data    (lane_out_data),
    .beat_ctx     (lane_out_ctx),
    .beat_seq     (lane_out_seq),
    .beat_count   (lane_out_count),
    .beat_eor     (lane_out_eor),
    .egress_space (egress_space),
    .spill_space  (spill_space),
    .egress_take  (egress_take),
    .spill_take   (spill_take),
    .egress_write (egress_write),
    .egress_data  (egress_write_data),
    .spill_write  (spill_write),
    .spill_data   (spill_write_data)
  );

  // EGRESS AND SPILL
  tre_top_queue u_egress_queue (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .take       (egress_take),
    .space      (egress_space),
    .write      (egress_write),
    .write_data (egress_write_data),
    .port_valid (egr_valid),
    .port_data  (egress_port_data),
    .port_ready (egr_ready),
    .fire       (egress_fire)
  );

  assign egr_data = egress_port_data[255:0];
  assign egr_ctx = egress_port_data[260:256];
  assign egr_seq = egress_port_data[292:261];
  assign egr_count = egress_port_data[298:293];
  assign egr_eor = egress_port_data[299];

  tre_top_queue u_spill_queue (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .take       (spill_take),
    .space      (spill_space),
    .write      (spill_write),
    .write_data (spill_write_data),
    .port_valid (spl_valid),
    .port_data  (spill_port_data),
    .port_ready (spl_ready),
    .fire       (spill_fire)
  );

  assign spl_data = spill_port_data[255:0];
  assign spl_ctx = spill_port_data[260:256];
  assign spl_seq = spill_port_data[292:261];
  assign spl_count = spill_port_data[298:293];
  assign spl_eor = spill_port_data[299];

  // RING AND REGISTERS
  tre_ring_node u_ring_node (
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

  // TOP SCAN CHAINS
  // Chains 14 (core_clk) and 15 (ring_clk) are stitched by the flow.
  assign scan_out[15:14] = 2'b00;

endmodule
