// Ingress port register and the credit loop toward the aligner.
module tre_top_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ing_valid,
  input  logic [255:0] ing_data,
  input  logic [4:0]   ing_ctx,
  input  logic [31:0]  ing_seq,
  input  logic [5:0]   ing_count,
  input  logic         ing_eor,
  output logic         ing_ready,
  output logic         ing_fill_warn,
  output logic         in_valid,
  output logic [255:0] in_data,
  output logic [4:0]   in_ctx,
  output logic [31:0]  in_seq,
  output logic [5:0]   in_count,
  output logic         in_eor,
  input  logic         in_credit,
  input  logic         fill_warn
);

  logic       ready_q;
  logic       accept;
  logic [2:0] credit_q;
  logic [2:0] credit_next;

  // HANDSHAKE
  // The ready flop is gated by the asynchronous reset output. No beat is
  // then taken between the assertion of core_rst_n and the next edge.
  assign ing_ready = ready_q & rst_n;
  assign accept = ing_valid & ing_ready;

  // CREDITS
  // Ready is registered and takes the count after this cycle's accept and credit.
  assign credit_next = credit_q - {2'b00, accept} + {2'b00, in_credit};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 3'd4;
      ready_q <= 1'b0;
      in_valid <= 1'b0;
      ing_fill_warn <= 1'b0;
    end else begin
      credit_q <= credit_next;
      ready_q <= credit_next != 3'd0;
      in_valid <= accept;
      ing_fill_warn <= fill_warn;
    end
  end

  // PORT REGISTER
  // Data is taken in every cycle and qualified by in_valid.
  always_ff @(posedge clk) begin
    in_data <= ing_data;
    in_ctx <= ing_ctx;
    in_seq <= ing_seq;
    in_count <= ing_count;
    in_eor <= ing_eor;
  end

endmodule
