// Per-context state of the lane: head, window summary and head-row mask.
module tre_lane_context (
  input  logic             clk,
  input  logic [7:0]       rst_n,          // one copy for each context
  input  logic             scan_en,

  // row made visible to the drain
  input  logic             vis_valid,
  input  logic [2:0]       vis_ctx,
  input  logic [5:0]       vis_slot,
  input  logic [31:0]      vis_mask,
  input  logic             vis_full,

  // bitmap word of a stale head row
  input  logic             reply_valid,
  input  logic [2:0]       reply_ctx,
  input  logic [5:0]       reply_slot,
  input  logic [31:0]      reply_mask,

  // bitmap word written
  input  logic             fill_valid,
  input  logic [2:0]       fill_ctx,
  input  logic [5:0]       fill_slot,

  // drain beat taken
  input  logic             take_valid,
  input  logic [7:0]       take_select,    // context taken, one-hot
  input  logic             take_row,       // the beat ends its row
  input  logic [31:0]      take_head,
  input  logic [26:0]      take_head_next,

  // open or close from the register bus
  input  logic             apply_valid,
  input  logic [2:0]       apply_ctx,
  input  logic             apply_open,
  input  logic [31:0]      apply_head,

  input  logic             policy_write,
  input  logic [2:0]       policy_ctx,
  input  logic             policy_value,

  output logic [7:0][31:0] head,
  output logic [7:0][26:0] head_next,      // row after the head row
  output logic [7:0]       policy,
  output logic [7:0]       open,
  output logic [7:0][3:0]  epoch,
  output logic [7:0][63:0] summary,
  output logic [7:0][63:0] row_valid,
  output logic [7:0][31:0] head_mask,
  output logic [7:0][31:0] next_mask,
  output logic [7:0]       stale,
  output logic [7:0]       next_start,     // next row begins with a byte
  output logic [7:0]       next_complete,  // next row is complete
  output logic [7:0]       after_complete, // the row after it is complete
  output logic [7:0]       head_full,      // head-row mask has every byte
  output logic [7:0]       head_present    // the byte at the head is held
);

  // SLOT DECODE
  logic [63:0] vis_bit;
  logic [63:0] fill_bit;
  logic [31:0] apply_mask;
  logic [26:0] apply_next;

  assign vis_bit    = 64'd1 << vis_slot;
  assign fill_bit   = 64'd1 << fill_slot;
  assign apply_mask = ~(32'hFFFF_FFFF << apply_head[4:0]);

  tre_lane_adder #(
    .WIDTH (27)
  ) u_apply_next (
    .a        (apply_head[31:5]),
    .b        (27'd0),
    .carry_in (1'b1),
    .sum      (apply_next)
  );

  // POLICY
  always_ff @(posedge clk) begin
    if (!rst_n[0]) begin
      policy <= '0;
    end else if (policy_write) begin
      policy[policy_ctx] <= policy_value;
    end
  end

  // CONTEXTS
  for (genvar c = 0; c < 8; c++) begin : g_ctx
    logic [31:0] head_q;
    logic [26:0] head_next_q;
    logic        present_q;
    logic        next_full_q;    // summary bit of the next row
    logic        recheck_q;      // the head moved inside its row
    logic        open_q;
    logic [3:0]  epoch_q;
    logic [63:0] summary_q;
    logic [63:0] row_valid_q;
    logic [31:0] head_mask_q;
    logic        stale_q;
    logic [31:0] next_mask_q;    // row after the head row
    logic        next_known_q;
    logic        after_full;
    logic        after_written;
    logic        after_seen;
    logic        vis_here;
    logic        fill_here;
    logic        take_here;
    logic        apply_here;
    logic        reply_seen;
    logic        reply_here;
    logic        state_clk;
    logic        next_full;
    logic        next_written;
    logic        next_seen;
    logic        head_seen;
    logic [5:0]  next_slot;
    logic [5:0]  after_slot;
    logic [63:0] head_bit;
    logic [31:0] offset_bit;
    logic [63:0] clear_bits;
    logic [63:0] summary_next;
    logic [63:0] row_valid_next;

    assign vis_here   = vis_valid && (vis_ctx == c);
    assign fill_here  = fill_valid && (fill_ctx == c);
    assign take_here  = take_valid && take_select[c];
    assign apply_here = apply_valid && (apply_ctx == c);
    assign reply_seen = reply_valid && (reply_ctx == c);

    tre_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (vis_here || fill_here || take_here || apply_here || reply_seen || recheck_q || !rst_n[c]),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    // A take is always on the head row, so the rows after it are found
    // from this context's own head.
    assign next_slot  = head_next_q[5:0];
    assign after_slot = next_slot + 6'd1;
    assign head_bit   = 64'd1 << head_q[10:5];
    assign offset_bit = 32'd1 << head_q[4:0];

    assign next_full     = next_full_q;
    assign next_written  = row_valid_q[next_slot];
    assign next_seen     = vis_here && (vis_slot == next_slot);
    assign after_full    = summary_q[after_slot];
    assign after_written = row_valid_q[after_slot];
    assign after_seen    = vis_here && (vis_slot == after_slot);
    assign head_seen     = vis_here && (vis_slot == head_q[10:5]);

    // A reply counts only while its row is the stale head row. One that
    // arrives after an open or close, or for a head that has moved on, is
    // dropped.
    assign reply_here    = reply_seen && stale_q && (reply_slot == head_q[10:5]);

    assign clear_bits     = (take_here && take_row) ? head_bit : 64'd0;
    assign summary_next   = (summary_q & ~clear_bits) | ((vis_here && vis_full) ? vis_bit : 64'd0);
    assign row_valid_next = (row_valid_q & ~clear_bits) | (fill_here ? fill_bit : 64'd0);

    always_ff @(posedge state_clk) begin
      if (!rst_n[c]) begin
        head_q      <= '0;
        head_next_q <= 27'd1;
        next_full_q <= 1'b0;
        present_q   <= 1'b0;
        recheck_q   <= 1'b0;
        open_q      <= 1'b0;
        epoch_q     <= '0;
        summary_q   <= '0;
        row_valid_q <= '0;
        head_mask_q <= '0;
        stale_q     <= 1'b0;
        next_mask_q  <= '0;
        next_known_q <= 1'b1;
      end else if (apply_here) begin
        open_q      <= apply_open;
        epoch_q     <= epoch_q + 4'd1;
        summary_q   <= '0;
        row_valid_q <= '0;
        stale_q     <= 1'b0;
        next_mask_q  <= '0;
        next_known_q <= 1'b1;
        present_q    <= 1'b0;
        recheck_q    <= 1'b0;
        next_full_q  <= 1'b0;
        if (apply_open) begin
          head_q      <= apply_head;
          head_next_q <= apply_next;
          head_mask_q <= apply_mask;
        end
      end else begin
        summary_q   <= summary_next;
        row_valid_q <= row_valid_next;

        // A row that had bytes before the head reached the row before it
        // needs a bitmap read to rebuild its mask, so the context waits.
        if (take_here && take_row) begin
          head_q      <= take_head;
          head_next_q <= take_head_next;
          next_full_q <= after_full || (after_seen && vis_full);
          present_q   <= next_full || (next_known_q && next_mask_q[0]) || (next_seen && vis_mask[0]);
          recheck_q   <= 1'b0;
          if (next_full) begin
            head_mask_q <= 32'hFFFF_FFFF;
            stale_q     <= 1'b0;
          end else if (next_known_q) begin
            head_mask_q <= next_mask_q | (next_seen ? vis_mask : 32'h0);
            stale_q     <= 1'b0;
          end else if (next_seen) begin
            head_mask_q <= vis_mask;
            stale_q     <= 1'b0;
          end else begin
            head_mask_q <= 32'h0;
            stale_q     <= next_written;
          end

          if (after_full) begin
            next_mask_q <= 32'hFFFF_FFFF;
          end else if (after_seen) begin
            next_mask_q <= vis_mask;
          end else begin
            next_mask_q <= 32'h0;
          end
          next_known_q <= after_full || after_seen || !after_written;
        end else begin
          // The head byte after a take inside the row is looked up in the
          // next cycle, from the mask that holds every byte seen by then.
          if (take_here) begin
            head_q    <= take_head;
            present_q <= 1'b0;
            recheck_q <= 1'b1;
          end else begin
            present_q <= present_q || (recheck_q && ((head_mask_q & offset_bit) != 32'h0)) ||
                         (head_seen && ((vis_mask & offset_bit) != 32'h0)) ||
                         (reply_here && ((reply_mask & offset_bit) != 32'h0));
            recheck_q <= 1'b0;
          end
          if (head_seen || reply_here) begin
            head_mask_q <= head_mask_q | (head_seen ? vis_mask : 32'h0) | (reply_here ? reply_mask : 32'h0);
          end
          if (reply_here) begin
            stale_q <= 1'b0;
          end
          if (next_seen) begin
            next_mask_q <= next_mask_q | vis_mask;
            next_full_q <= next_full_q || vis_full;
          end
        end
      end
    end

    assign head[c]      = head_q;
    assign head_next[c] = head_next_q;
    assign next_mask[c] = next_mask_q;
    assign next_complete[c]  = next_full;
    assign after_complete[c] = after_full;
    assign head_present[c]   = present_q;
    assign open[c]      = open_q;
    assign epoch[c]     = epoch_q;
    assign summary[c]   = summary_q;
    assign row_valid[c] = row_valid_q;
    assign head_mask[c] = head_mask_q;
    assign stale[c]     = stale_q;
    assign next_start[c] = next_known_q && next_mask_q[0];
    assign head_full[c]  = &head_mask_q;
  end

endmodule
