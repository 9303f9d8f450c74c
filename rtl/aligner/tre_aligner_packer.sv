// Run tracking, malformed-beat handling and residue merge ahead of the beat buffer.
module tre_aligner_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [255:0] head_rotated,
  input  logic [4:0]   head_ctx,
  input  logic [31:0]  head_seq,
  input  logic         head_eor,
  input  logic [3:0]   head_epoch,
  input  logic         head_count_bad,
  input  logic         head_short,
  input  logic         head_crossing,
  input  logic [12:0]  head_end,
  input  logic         head_mismatch,
  output logic         head_pop,

  input  logic         beat_room,
  input  logic         tail_room,
  input  logic         run_room,

  output logic         beat_write,
  output logic [255:0] beat_data,
  output logic         run_push,
  output logic [4:0]   push_ctx,
  output logic [3:0]   push_epoch,
  output logic [31:0]  push_start,
  output logic         run_close,
  output logic [12:0]  close_end,
  output logic         close_eor,
  output logic         malformed
);

  // RUN STATE
  logic         in_run;
  logic [4:0]   run_lane;
  logic         tail_pending;    // tail bytes left in the residue after the last beat
  logic [12:0]  last_end;        // last byte taken, bits 12:0
  logic         gap_counted;
  logic [255:0] residue;

  // BEAT CHECKS
  logic seq_gap;
  logic last_beat;
  logic room;

  assign seq_gap = in_run && head_mismatch;
  assign last_beat = head_eor || head_short;

  // Only the last beat of a run that crosses a row brings a tail beat in the
  // next cycle, so only that beat waits for a second free place.
  assign room = tail_room || (beat_room && !(last_beat && head_crossing));

  // CYCLE DECISION
  logic drop;
  logic close_gap;
  logic take;

  assign drop = !tail_pending && head_valid && head_count_bad;
  assign close_gap = !tail_pending && head_valid && !head_count_bad && seq_gap && beat_room;
  assign take = !tail_pending && head_valid && !head_count_bad && !seq_gap && room && (in_run || run_room);
  assign head_pop = drop || take;

  // MERGE WITH RESIDUE
  logic [31:0]  from_residue;
  logic [255:0] merged;

  // The select comes from flops only. Lanes below the offset of a first beat
  // are outside its mask, so they can take either source.
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      from_residue[lane] = tail_pending || (in_run && lane < run_lane);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      merged[8*lane +: 8] = from_residue[lane] ? residue[8*lane +: 8] : head_rotated[8*lane +: 8];
    end
  end

  // RESIDUE
  logic residue_clk;

  tre_clock_gate u_residue_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    residue <= head_rotated;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_run       <= 1'b0;
      tail_pending <= 1'b0;
      gap_counted  <= 1'b0;
    end else begin
      if (take) begin
        in_run       <= !last_beat;
        tail_pending <= last_beat && head_crossing;
      end else if (close_gap) begin
        in_run       <= 1'b0;
      end else if (tail_pending) begin
        tail_pending <= 1'b0;
      end

      if (head_pop) begin
        gap_counted <= 1'b0;
      end else if (close_gap) begin
        gap_counted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      run_lane <= head_seq[4:0];
      last_end <= head_end;
    end
  end

  // WRITE STAGE
  logic data_clk;

  tre_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take || tail_pending || close_gap),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write <= 1'b0;
      run_push   <= 1'b0;
      run_close  <= 1'b0;
      malformed  <= 1'b0;
    end else begin
      beat_write <= take || tail_pending || (close_gap && run_lane != 5'd0);
      run_push   <= take && !in_run;
      run_close  <= (take && last_beat && !head_crossing) || tail_pending || close_gap;
      malformed  <= drop || close_gap || (take && head_short && !head_eor && !gap_counted);
    end
  end

  always_ff @(posedge clk) begin
    push_ctx   <= head_ctx;
    push_epoch <= head_epoch;
    push_start <= head_seq;
    close_eor  <= !close_gap;
    if (tail_pending || close_gap) begin
      close_end <= last_end;
    end else begin
      close_end <= head_end;
    end
  end

endmodule
