// Beat buffer in four register files, with the read side that rebuilds each beat's sideband.
module tre_aligner_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_write,
  input  logic [255:0] beat_data,
  input  logic         run_push,
  input  logic [4:0]   push_ctx,
  input  logic [3:0]   push_epoch,
  input  logic [31:0]  push_start,
  input  logic         run_close,
  input  logic [12:0]  close_end,
  input  logic         close_eor,

  output logic         beat_room,
  output logic         tail_room,
  output logic         run_room,
  output logic [7:0]   fill_level,
  output logic [5:0]   run_count,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [31:0]  out_mask,
  output logic [4:0]   out_ctx,
  output logic [3:0]   out_epoch,
  output logic [26:0]  out_beat,
  output logic         out_eor,
  input  logic         out_credit
);

  // BUFFER POINTERS
  logic [7:0] write_ptr;
  logic [7:0] read_ptr;
  logic       issue;
  logic [8:0] fill_ahead;
  logic [6:0] runs_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 8'd0;
      read_ptr  <= 8'd0;
    end else begin
      if (beat_write) begin
        write_ptr <= write_ptr + 8'd1;
      end
      if (issue) begin
        read_ptr <= read_ptr + 8'd1;
      end
    end
  end

  assign fill_level = write_ptr - read_ptr;

  // Both limits count the beat in the write stage. tail_room leaves a second
  // place for the tail beat of a run that ends across a row.
  assign fill_ahead = {1'b0, fill_level} + {8'd0, beat_write};
  assign beat_room = fill_ahead <= 9'd127;
  assign tail_room = fill_ahead <= 9'd126;
  assign runs_ahead = {1'b0, run_count} + {6'd0, run_push};
  assign run_room = runs_ahead <= 7'd31;

  // REGISTER FILES
  logic [255:0] read_data;

  for (genvar macro = 0; macro < 4; macro++) begin : g_rf
    tre_rf_128x64 u_rf (
      .clk   (clk),
      .read  (issue),
      .raddr (read_ptr[6:0]),
      .rdata (read_data[64*macro +: 64]),
      .write (beat_write),
      .waddr (write_ptr[6:0]),
      .wdata (beat_data[64*macro +: 64]),
      .wmask ({64{1'b1}})
    );
  end

  // RUN DESCRIPTORS
  logic        run_pop;
  logic [4:0]  head_ctx;
  logic [3:0]  head_epoch;
  logic [31:0] head_start;
  logic        head_closed;
  logic [12:0] head_end;
  logic        head_eor;     // run ended by ing_eor or a short beat

  tre_aligner_run_fifo u_run_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (run_push),
    .push_ctx    (push_ctx),
    .push_epoch  (push_epoch),
    .push_start  (push_start),
    .close       (run_close),
    .close_end   (close_end),
    .close_eor   (close_eor),
    .pop         (run_pop),
    .count       (run_count),
    .head_ctx    (head_ctx),
    .head_epoch  (head_epoch),
    .head_start  (head_start),
    .head_closed (head_closed),
    .head_end    (head_end),
    .head_eor    (head_eor)
  );

  // OUTPUT CREDITS
  logic       credit_return;
  logic [2:0] credits;
  logic       credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= out_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd6;
    end else begin
      credits <= credits + {2'd0, credit_return} - {2'd0, issue};
    end
  end

  assign credit_ok = credits != 3'd0 || credit_return;

  // SIDEBAND REBUILD
  logic        first_pending;   // next beat read is the first of the head run
  logic [26:0] next_beat;
  logic [7:0]  previous_beat;
  logic [26:0] beat_number;
  logic        last;
  logic        skip;
  logic [4:0]  low_lane;
  logic [4:0]  high_lane;
  logic [31:0] mask;

  assign beat_number = first_pending ? head_start[31:5] : next_beat;
  assign last = head_closed && beat_number[7:0] == head_end[12:5];

  // A run ended by a sequence gap can close after its last beat has been
  // read. The read side then drops the descriptor in a cycle of its own.
  assign skip = !first_pending && head_closed && previous_beat == head_end[12:5];

  assign issue = write_ptr != read_ptr && credit_ok && !skip;
  assign run_pop = (issue && last) || skip;
  assign low_lane = first_pending ? head_start[4:0] : 5'd0;
  assign high_lane = last ? head_end[4:0] : 5'd31;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      mask[lane] = lane >= low_lane && lane <= high_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b1;
    end else if (run_pop) begin
      first_pending <= 1'b1;
    end else if (issue) begin
      first_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      next_beat     <= beat_number + 27'd1;
      previous_beat <= beat_number[7:0];
    end
  end

  // READ STAGE
  logic        read_valid;
  logic [31:0] read_mask;
  logic [4:0]  read_ctx;
  logic [3:0]  read_epoch;
  logic [26:0] read_beat;
  logic        read_eor;
  logic        read_clk;

  tre_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge read_clk) begin
    read_mask  <= mask;
    read_ctx   <= head_ctx;
    read_epoch <= head_epoch;
    read_beat  <= beat_number;
    read_eor   <= last && head_eor;
  end

  // OUTPUT REGISTER
  logic out_clk;

  tre_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    out_data  <= read_data;
    out_mask  <= read_mask;
    out_ctx   <= read_ctx;
    out_epoch <= read_epoch;
    out_beat  <= read_beat;
    out_eor   <= read_eor;
  end

endmodule
