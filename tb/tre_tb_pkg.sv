package tre_tb_pkg;

  // TOP REGISTERS
  localparam bit [15:0] ADDR_ID             = 16'h0000;
  localparam bit [15:0] ADDR_EGRESS_BEATS   = 16'h0008;
  localparam bit [15:0] ADDR_SPILL_BEATS    = 16'h000C;
  localparam bit [15:0] ADDR_OPEN           = 16'h0100;
  localparam bit [15:0] ADDR_CLOSE          = 16'h0180;

  // ALIGNER REGISTERS
  localparam bit [15:0] ADDR_FILL_THRESHOLD = 16'h1000;
  localparam bit [15:0] ADDR_FILL_LEVEL     = 16'h1004;
  localparam bit [15:0] ADDR_MALFORMED      = 16'h1008;
  localparam bit [15:0] ADDR_EPOCH          = 16'h1080;

  // LANE REGISTERS
  localparam bit [15:0] ADDR_LANE           = 16'h2000;
  localparam bit [7:0]  LANE_BEHIND_BYTES   = 8'h00;
  localparam bit [7:0]  LANE_SPILL_BEATS    = 8'h04;
  localparam bit [7:0]  LANE_MISMATCH_BEATS = 8'h08;
  localparam bit [7:0]  LANE_STALE_BEATS    = 8'h0C;
  localparam bit [7:0]  LANE_STATUS         = 8'h10;
  localparam bit [7:0]  LANE_STATUS_CLEAR   = 8'h14;
  localparam bit [7:0]  LANE_CTRL           = 8'h60;
  localparam bit [7:0]  LANE_HEAD           = 8'hA0;
  localparam bit [7:0]  LANE_BEATS          = 8'hC0;

  localparam bit [31:0] ID_VALUE            = 32'h5452_4501;
  localparam int        FILL_THRESHOLD_RESET = 96;

  // RING ERROR CODES
  localparam int ERR_NONE        = 0;
  localparam int ERR_BUSY        = 1;
  localparam int ERR_CORE_RESET  = 2;
  localparam int ERR_NO_REGISTER = 3;

  // WINDOW CLASSES
  localparam int CLASS_WINDOW = 0;
  localparam int CLASS_BEHIND = 1;
  localparam int CLASS_SPILL  = 2;

  function automatic bit [15:0] lane_addr(int lane, bit [7:0] offset);
    return ADDR_LANE + 16'(lane * 'h100) + 16'(offset);
  endfunction

  // CTRL, HEAD and BEATS of a context, found in its own lane
  function automatic bit [15:0] context_addr(int ctx, bit [7:0] table_offset);
    return lane_addr(ctx % 4, table_offset + 8'((ctx / 4) * 4));
  endfunction

  function automatic bit [63:0] make_flit(bit response, bit write, bit error, bit [4:0] hops,
                                          bit [7:0] tag, bit [15:0] addr, bit [31:0] data);
    return {response, write, error, hops, tag, addr, data};
  endfunction

  // The payload functions are kept out of line, because Verilator would
  // otherwise copy their loops into every caller.
  function automatic bit [7:0] payload_byte(int ctx, bit [31:0] seq, bit [31:0] salt);
    /* verilator no_inline_task */
    bit [31:0] x;
    x = seq * 32'h9E37_79B1;
    x = x ^ (32'(ctx) * 32'h85EB_CA77) ^ salt;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  function automatic bit [255:0] beat_data(int ctx, bit [31:0] seq, int count, bit [31:0] salt);
    /* verilator no_inline_task */
    bit [255:0] data;
    for (int i = 0; i < 32; i++) begin
      data[8*i +: 8] = (i < count) ? payload_byte(ctx, seq + 32'(i), salt) : 8'($urandom);
    end
    return data;
  endfunction

  // Valid bytes of an egress or spill beat, others cleared
  function automatic bit [255:0] valid_bytes(bit [255:0] data, bit [31:0] seq, bit [5:0] count);
    /* verilator no_inline_task */
    bit [255:0] mask;
    mask = '0;
    for (int i = 0; i < 32; i++) begin
      if (i >= int'(seq[4:0]) && i < int'(seq[4:0]) + int'(count)) begin
        mask[8*i +: 8] = 8'hFF;
      end
    end
    return data & mask;
  endfunction

  // a is behind b in sequence space
  function automatic bit seq_before(bit [31:0] a, bit [31:0] b);
    bit [31:0] d;
    d = a - b;
    return d[31];
  endfunction

  function automatic int window_class(bit [26:0] beat, bit [26:0] head_beat);
    bit [26:0] db;
    db = beat - head_beat;
    if (db[26]) begin
      return CLASS_BEHIND;
    end
    if (db < 64) begin
      return CLASS_WINDOW;
    end
    return CLASS_SPILL;
  endfunction

endpackage
