// Lane partition: window, bitmap, payload store and in-order drain of eight contexts.
module tre_lane (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out,

  input  logic         csr_valid,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic         csr_error,
  output logic [31:0]  csr_rdata,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_mask,
  input  logic [2:0]   in_ctx,
  input  logic [3:0]   in_epoch,
  input  logic [26:0]  in_beat,
  input  logic         in_eor,
  output logic         in_credit,

  output logic         out_drain_req,
  output logic         out_drain_last,
  output logic         out_spill_req,
  input  logic         out_drain_grant,
  input  logic         out_spill_grant,
  output logic         out_valid,
  output logic         out_spill,
  output logic [255:0] out_data,
  output logic [2:0]   out_ctx,
  output logic [31:0]  out_seq,
  output logic [5:0]   out_count,
  output logic         out_eor
);

  // Chains are stitched by the flow
  assign scan_out = 3'b000;

  // RESET
  // The reset flop is repeated for each group of its loads, all with the
  // same input, so that no copy drives the whole block. The copies are kept,
  // or synthesis would merge them back into one flop. Each context's copy is
  // a register of its own, because synthesis folds equal bits of one vector
  // register even when it is kept.
  logic [7:0] rst_n_context;
  logic       rst_n_pipe;
  logic       rst_n_drain;
  logic       rst_n_csr;

  for (genvar c = 0; c < 8; c++) begin : g_context_reset
    logic rst_n_copy;

    (* keep *)
    always_ff @(posedge core_clk) begin
      rst_n_copy <= core_rst_n;
    end

    assign rst_n_context[c] = rst_n_copy;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    rst_n_pipe  <= core_rst_n;
    rst_n_drain <= core_rst_n;
    rst_n_csr   <= core_rst_n;
  end

  // CONTEXT STATE
  logic [7:0][31:0] head;
  logic [7:0][26:0] head_next;
  logic [7:0]       policy;
  logic [7:0]       open;
  logic [7:0][3:0]  epoch;
  logic [7:0][63:0] summary;
  logic [7:0][63:0] row_valid;
  logic [7:0][31:0] head_mask;
  logic [7:0][31:0] next_mask;
  logic [7:0]       stale;
  logic [7:0]       next_start;
  logic [7:0]       next_complete;
  logic [7:0]       after_complete;
  logic [7:0]       head_full;
  logic [7:0]       head_present;

  logic             vis_valid;
  logic [2:0]       vis_ctx;
  logic [5:0]       vis_slot;
  logic [31:0]      vis_mask;
  logic             vis_full;
  logic             reply_valid;
  logic [2:0]       reply_ctx;
  logic [5:0]       reply_slot;
  logic [31:0]      reply_mask;
  logic             fill_valid;
  logic [2:0]       fill_ctx;
  logic [5:0]       fill_slot;
  logic             take_valid;
  logic [2:0]       take_ctx;
  logic [7:0]       take_select;
  logic [5:0]       take_slot;
  logic             take_row;
  logic [31:0]      take_head;
  logic [26:0]      take_head_next;
  logic             apply_valid;
  logic             apply_pending;
  logic [2:0]       apply_ctx;
  logic             apply_open;
  logic [31:0]      apply_head;
  logic             policy_write;
  logic [2:0]       policy_ctx;
  logic             policy_value;
  logic [7:0]       frozen;
  logic             drain_hold;
  logic             run_valid;
  logic [2:0]       run_ctx;

  assign frozen = apply_pending ? (8'd1 << apply_ctx) : 8'h0;

  // An open or close that finds its context's drained run in progress takes
  // no beat into the pipeline until it is applied, so only the beats
  // already in it can hold a payload bank from the drain. The drain starts
  // no run of a waiting context, so the hold can only begin with the write.
  logic drain_wait_q;    // the write found its context's drained run in progress

  assign drain_hold = apply_pending && ((run_valid && (run_ctx == apply_ctx)) || drain_wait_q);

  tre_lane_context u_context (
    .clk          (core_clk),
    .rst_n        (rst_n_context),
    .scan_en      (scan_en),
    .vis_valid    (vis_valid),
    .vis_ctx      (vis_ctx),
    .vis_slot     (vis_slot),
    .vis_mask     (vis_mask),
    .vis_full     (vis_full),
    .reply_valid  (reply_valid),
    .reply_ctx    (reply_ctx),
    .reply_slot   (reply_slot),
    .reply_mask   (reply_mask),
    .fill_valid   (fill_valid),
    .fill_ctx     (fill_ctx),
    .fill_slot    (fill_slot),
    .take_valid   (take_valid),
    .take_select  (take_select),
    .take_row     (take_row),
    .take_head    (take_head),
    .take_head_next (take_head_next),
    .apply_valid  (apply_valid),
    .apply_ctx    (apply_ctx),
    .apply_open   (apply_open),
    .apply_head   (apply_head),
    .policy_write (policy_write),
    .policy_ctx   (policy_ctx),
    .policy_value (policy_value),
    .head         (head),
    .head_next    (head_next),
    .policy       (policy),
    .open         (open),
    .epoch        (epoch),
    .summary      (summary),
    .row_valid    (row_valid),
    .head_mask    (head_mask),
    .next_mask    (next_mask),
    .stale        (stale),
    .next_start   (next_start),
    .next_complete  (next_complete),
    .after_complete (after_complete),
    .head_full    (head_full),
    .head_present (head_present)
  );

  // RECEIVE BUFFER
  logic         src_valid;
  logic [322:0] src_beat;
  logic [7:0]   src_select;
  logic         src_take;

  tre_lane_in_buffer u_in_buffer (
    .clk        (core_clk),
    .rst_n      (rst_n_pipe),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_beat    ({in_eor, in_beat, in_epoch, in_ctx, in_mask, in_data}),
    .in_credit  (in_credit),
    .head_valid (src_valid),
    .head_beat  (src_beat),
    .head_select (src_select),
    .head_take  (src_take)
  );

  // WRITE PIPELINE
  logic                probe_request;
  logic [2:0]          probe_ctx;
  logic [7:0]          pipe_select;
  logic                spill_room;
  logic                spill_push;
  logic [297:0]        spill_entry;
  logic                drain_read;
  logic                drain_bank;
  logic [7:0]          drain_addr;
  logic                drain_wait;
  logic [1:0][255:0]   payload_rdata;
  logic                merge_busy;
  logic                merge_bank;
  logic                fill_busy;
  logic                fill_bank;
  logic                direct_busy;
  logic [1:0]          buffer_valid_next;
  logic [1:0][8:0]     buffer_tag_next;
  logic [1:0][255:0]   buffer_data;
  logic                stale_pulse;
  logic                spill_pulse;
  logic [5:0]          behind_first;
  logic [5:0]          behind_second;
  logic                mismatch_event;

  always_comb begin
    probe_ctx = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (stale[c]) begin
        probe_ctx = c[2:0];
      end
    end
  end

  assign probe_request = (stale != 8'h0);

  tre_lane_pipe u_pipe (
    .clk            (core_clk),
    .rst_n          (rst_n_pipe),
    .scan_en        (scan_en),
    .src_valid      (src_valid),
    .src_beat       (src_beat),
    .src_select     (src_select),
    .src_take       (src_take),
    .head           (head),
    .policy         (policy),
    .open           (open),
    .epoch          (epoch),
    .row_valid      (row_valid),
    .take_valid     (take_valid),
    .take_ctx       (take_ctx),
    .take_slot      (take_slot),
    .take_row       (take_row),
    .take_offset    (take_head[4:0]),
    .probe_request  (probe_request),
    .probe_ctx      (probe_ctx),
    .reply_valid    (reply_valid),
    .reply_ctx      (reply_ctx),
    .reply_slot     (reply_slot),
    .reply_mask     (reply_mask),
    .frozen         (frozen),
    .hold           (drain_hold),
    .busy           (pipe_select),
    .spill_room     (spill_room),
    .spill_push     (spill_push),
    .spill_entry    (spill_entry),
    .drain_read     (drain_read),
    .drain_bank     (drain_bank),
    .drain_addr     (drain_addr),
    .drain_wait     (drain_wait),
    .payload_rdata  (payload_rdata),
    .merge_busy     (merge_busy),
    .merge_bank     (merge_bank),
    .fill_busy      (fill_busy),
    .fill_bank      (fill_bank),
    .direct_busy    (direct_busy),
    .buffer_valid_next (buffer_valid_next),
    .buffer_tag_next   (buffer_tag_next),
    .buffer_data    (buffer_data),
    .vis_valid      (vis_valid),
    .vis_ctx        (vis_ctx),
    .vis_slot       (vis_slot),
    .vis_mask       (vis_mask),
    .vis_full       (vis_full),
    .fill_valid     (fill_valid),
    .fill_ctx       (fill_ctx),
    .fill_slot      (fill_slot),
    .stale_pulse    (stale_pulse),
    .spill_pulse    (spill_pulse),
    .behind_first   (behind_first),
    .behind_second  (behind_second),
    .mismatch_event (mismatch_event)
  );

  // DRAIN
  logic         drain_room;
  logic         drain_push;
  logic [297:0] drain_entry;

  tre_lane_drain u_drain (
    .clk           (core_clk),
    .rst_n         (rst_n_drain),
    .scan_en       (scan_en),
    .head          (head),
    .head_next     (head_next),
    .open          (open),
    .stale         (stale),
    .summary       (summary),
    .head_mask     (head_mask),
    .next_mask     (next_mask),
    .head_present  (head_present),
    .next_start    (next_start),
    .next_complete (next_complete),
    .after_complete (after_complete),
    .head_full     (head_full),
    .frozen        (frozen),
    .merge_busy    (merge_busy),
    .merge_bank    (merge_bank),
    .fill_busy     (fill_busy),
    .fill_bank     (fill_bank),
    .direct_busy   (direct_busy),
    .buffer_valid_next (buffer_valid_next),
    .buffer_tag_next   (buffer_tag_next),
    .buffer_data   (buffer_data),
    .payload_rdata (payload_rdata),
    .drain_read    (drain_read),
    .drain_bank    (drain_bank),
    .drain_addr    (drain_addr),
    .drain_wait    (drain_wait),
    .take_valid    (take_valid),
    .take_ctx      (take_ctx),
    .take_select   (take_select),
    .take_slot     (take_slot),
    .take_row      (take_row),
    .take_head     (take_head),
    .take_head_next (take_head_next),
    .room          (drain_room),
    .drain_req     (out_drain_req),
    .drain_last    (out_drain_last),
    .push          (drain_push),
    .push_entry    (drain_entry),
    .run_valid     (run_valid),
    .run_ctx       (run_ctx)
  );

  // OUTPUT QUEUES
  logic [297:0] drain_head;
  logic [297:0] spill_head;
  logic         drain_waiting;
  logic         spill_waiting;

  tre_lane_queue u_drain_queue (
    .clk        (core_clk),
    .rst_n      (rst_n_drain),
    .scan_en    (scan_en),
    .offer      (take_valid),
    .room       (drain_room),
    .push       (drain_push),
    .push_entry (drain_entry),
    .grant      (out_drain_grant),
    .waiting    (drain_waiting),
    .head_entry (drain_head)
  );

  tre_lane_queue u_spill_queue (
    .clk        (core_clk),
    .rst_n      (rst_n_drain),
    .scan_en    (scan_en),
    .offer      (spill_push),
    .room       (spill_room),
    .push       (spill_push),
    .push_entry (spill_entry),
    .grant      (out_spill_grant),
    .waiting    (spill_waiting),
    .head_entry (spill_head)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n_drain) begin
      out_spill_req <= 1'b0;
    end else begin
      out_spill_req <= spill_push;
    end
  end

  tre_lane_output u_output (
    .clk         (core_clk),
    .rst_n       (rst_n_drain),
    .scan_en     (scan_en),
    .offered     (drain_waiting || spill_waiting),
    .drain_grant (out_drain_grant),
    .spill_grant (out_spill_grant),
    .drain_head  (drain_head),
    .spill_head  (spill_head),
    .out_valid   (out_valid),
    .out_spill   (out_spill),
    .out_data    (out_data),
    .out_ctx     (out_ctx),
    .out_seq     (out_seq),
    .out_count   (out_count),
    .out_eor     (out_eor)
  );

  // REGISTERS
  // An open or close waits only for its own context, for the beats that
  // will still write its state and for its drained run. Beats of the other
  // contexts go on through the lane.
  //
  // The wait for beats is taken from flops, to keep the compare off the
  // context state. A beat of the context can enter L2 only up to the first
  // cycle of the wait, so once the write has waited a cycle, a context
  // with no such beat in the last cycle has none now.
  logic pipe_busy;
  logic apply_waited;    // the write waited in the last cycle
  logic busy_last;       // a beat of the context to store was in L2 to L4 in the last cycle
  logic apply_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n_csr) begin
      apply_waited <= 1'b0;
      busy_last    <= 1'b0;
      drain_wait_q <= 1'b0;
    end else begin
      apply_waited <= apply_pending;
      busy_last    <= pipe_select[apply_ctx];
      drain_wait_q <= drain_hold && !apply_ready;
    end
  end

  assign pipe_busy   = !apply_waited || busy_last;
  assign apply_ready = !pipe_busy && !(run_valid && (run_ctx == apply_ctx));

  tre_lane_csr u_csr (
    .clk            (core_clk),
    .rst_n          (rst_n_csr),
    .csr_valid      (csr_valid),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_error      (csr_error),
    .csr_rdata      (csr_rdata),
    .head           (head),
    .policy         (policy),
    .open           (open),
    .summary        (summary),
    .stale_pulse    (stale_pulse),
    .spill_pulse    (spill_pulse),
    .behind_first   (behind_first),
    .behind_second  (behind_second),
    .mismatch_event (mismatch_event),
    .policy_write   (policy_write),
    .policy_ctx     (policy_ctx),
    .policy_value   (policy_value),
    .apply_pending  (apply_pending),
    .apply_ctx      (apply_ctx),
    .apply_open     (apply_open),
    .apply_head     (apply_head),
    .apply_ready    (apply_ready),
    .apply_valid    (apply_valid)
  );

endmodule
