module tre_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 600;              // core_clk cycles after release

  // CLOCKS AND RESETS
  // Flops, memories and both resets start unknown. The resets assert
  // together and each is released after its own minimum width.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;
  bit   core_in_reset;
  bit   ring_in_reset;
  bit   released;

  always begin
    #0.470 core_clk = 1'b1;
    #0.471 core_clk = 1'b0;
  end

  initial begin
    #1.234;
    forever begin
      #2.5 ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_in_reset = 1'b1;
    ring_in_reset = 1'b1;
    fork
      begin
        #(RING_RESET_CYCLES * 5.0);
        ring_rst_n = 1'b1;
        ring_in_reset = 1'b0;
      end
      begin
        #(CORE_RESET_CYCLES * 0.941);
        core_rst_n = 1'b1;
        core_in_reset = 1'b0;
      end
    join
    released = 1'b1;
  end

  // TOP WITH IDLE INPUTS
  logic         ing_ready;
  logic         ing_fill_warn;
  logic         egr_valid;
  logic [255:0] egr_data;
  logic [4:0]   egr_ctx;
  logic [31:0]  egr_seq;
  logic [5:0]   egr_count;
  logic         egr_eor;
  logic         spl_valid;
  logic [255:0] spl_data;
  logic [4:0]   spl_ctx;
  logic [31:0]  spl_seq;
  logic [5:0]   spl_count;
  logic         spl_eor;
  logic         ring_out_valid;
  logic [63:0]  ring_out_flit;
  logic [15:0]  scan_out;

  tre_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .ing_valid      (1'b0),
    .ing_data       (256'd0),
    .ing_ctx        (5'd0),
    .ing_seq        (32'd0),
    .ing_count      (6'd0),
    .ing_eor        (1'b0),
    .ing_ready      (ing_ready),
    .ing_fill_warn  (ing_fill_warn),
    .egr_valid      (egr_valid),
    .egr_data       (egr_data),
    .egr_ctx        (egr_ctx),
    .egr_seq        (egr_seq),
    .egr_count      (egr_count),
    .egr_eor        (egr_eor),
    .egr_ready      (1'b1),
    .spl_valid      (spl_valid),
    .spl_data       (spl_data),
    .spl_ctx        (spl_ctx),
    .spl_seq        (spl_seq),
    .spl_count      (spl_count),
    .spl_eor        (spl_eor),
    .spl_ready      (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_flit   (64'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (ring_out_flit),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // CONTROL SIGNALS
  // Top ports, then the partitions' handshake ports as the top connects them
  localparam int SIGNALS = 29;

  string       names [SIGNALS];
  logic [3:0]  values [SIGNALS];
  int          unknown_samples [SIGNALS];
  int          low_violations;
  int          cycle_after_release;

  initial begin
    names = '{"ing_ready", "ing_fill_warn", "egr_valid", "spl_valid", "ring_out_valid",
              "aligner_in_valid", "aligner_in_credit", "aligner_out_valid", "aligner_out_credit",
              "aligner_fill_warn", "aligner_csr_valid", "aligner_csr_ack", "aligner_csr_error",
              "lane_in_valid", "lane_in_credit", "lane_drain_req", "lane_drain_last",
              "lane_spill_req", "lane_drain_grant", "lane_spill_grant", "lane_out_valid",
              "lane_out_spill", "lane_csr_valid", "lane_csr_ack", "lane_csr_error",
              "cross_req", "cross_ack", "core_rst_sync_n", "ring_rst_sync_n"};
  end

  // CHECKS
  // Sampled in the middle of every core_clk cycle. While a reset is asserted
  // its port handshakes must be low, and once both are released every
  // control signal must be 0 or 1.
  always @(negedge core_clk) begin
    values = '{{3'b000, ing_ready}, {3'b000, ing_fill_warn}, {3'b000, egr_valid},
               {3'b000, spl_valid}, {3'b000, ring_out_valid},
               {3'b000, dut.aligner_in_valid}, {3'b000, dut.aligner_in_credit},
               {3'b000, dut.aligner_out_valid}, {3'b000, dut.aligner_out_credit},
               {3'b000, dut.aligner_fill_warn}, {3'b000, dut.aligner_csr_valid},
               {3'b000, dut.aligner_csr_ack}, {3'b000, dut.aligner_csr_error},
               dut.lane_in_valid, dut.lane_in_credit, dut.lane_drain_req, dut.lane_drain_last,
               dut.lane_spill_req, dut.lane_drain_grant, dut.lane_spill_grant, dut.lane_out_valid,
               dut.lane_out_spill, dut.lane_csr_valid, dut.lane_csr_ack, dut.lane_csr_error,
               {3'b000, dut.cross_req}, {3'b000, dut.cross_ack},
               {3'b000, dut.core_rst_sync_n}, {3'b000, dut.ring_rst_sync_n}};

    if (core_in_reset && (ing_ready !== 1'b0 || egr_valid !== 1'b0 || spl_valid !== 1'b0)) begin
      if (low_violations == 0)
        $display("RESET SIM: at %0.3f ns in core reset ing_ready=%b egr_valid=%b spl_valid=%b",
                 $realtime, ing_ready, egr_valid, spl_valid);
      low_violations++;
    end
    if (ring_in_reset && ring_out_valid !== 1'b0) begin
      if (low_violations == 0)
        $display("RESET SIM: at %0.3f ns in ring reset ring_out_valid=%b", $realtime, ring_out_valid);
      low_violations++;
    end

    if (released) begin
      cycle_after_release++;
      for (int index = 0; index < SIGNALS; index++) begin
        if ($isunknown(values[index])) begin
          if (unknown_samples[index] == 0)
            $display("RESET SIM: %s is %b in cycle %0d after release (%0.3f ns)",
                     names[index], values[index], cycle_after_release, $realtime);
          unknown_samples[index]++;
        end
      end
    end
  end

  // VERDICT
  initial begin
    int unknown_signals;

    wait (released);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #0.1;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_samples[index] != 0) begin
        $display("RESET SIM: %-18s unknown in %0d of %0d cycles", names[index], unknown_samples[index],
                 cycle_after_release);
        unknown_signals++;
      end
    end
    if (unknown_signals == 0 && low_violations == 0)
      $display("RESET SIM PASS: %0d control signals known for %0d cycles after release", SIGNALS,
               cycle_after_release);
    else
      $display("RESET SIM FAIL: %0d signals unknown after release, %0d samples of handshakes not low in reset",
               unknown_signals, low_violations);
    $finish;
  end

endmodule
