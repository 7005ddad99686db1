// Constants common to the rotation tiles and the top.
package whitener_pkg;

  // CHAIN
  localparam int CHANNELS   = 8;
  localparam int TILES      = CHANNELS / 2;
  localparam int BANK_WORDS = CHANNELS + 1;   // entries of a tile's two rows in one bank

  // Element FIFO entries and sender credits per link. A return FIFO must hold
  // a vector of backlog and the credit loop on top. One entry less gave gaps in
  // the chain test at 8 channels, and 12 entries at 12 channels did too.
  localparam int LINK_DEPTH = CHANNELS + 4;

  // FORMATS
  localparam int SAMPLE_W   = 16;
  localparam int ELEM_W     = 20;
  localparam int ENTRY_W    = 18;
  localparam int COEF_W     = 16;
  localparam int LAMBDA_W   = 16;
  localparam int MANT_W     = 16;
  localparam int SHIFT_W    = 6;
  localparam int Y_FRAC     = 12;
  localparam int LAMBDA_FRAC = 16;

  localparam int LINK_W     = 2 * ELEM_W;       // {Q, I}
  localparam int FAC_W      = 2 * ENTRY_W;      // factor port word
  localparam int RECIP_W    = SHIFT_W + MANT_W; // {shift, mant}

  // LINK KIND BITS
  localparam int KIND_LEAKAGE = 0;
  localparam int KIND_MARKER  = 1;
  localparam int KIND_SWAP    = 2;

  // FACTOR PORT ADDRESSES
  localparam int FAC_FWD_RECIP  = CHANNELS + 1;
  localparam int FAC_RET_RECIP  = CHANNELS + 2;
  localparam int FAC_LAMBDA     = 15;

  // TILE PIPELINE
  localparam int OFFSET_A         = 4;   // pop to rotation cycle A
  localparam int OFFSET_W         = 6;   // pop to a substitution, and to rotation cycle C
  localparam int ROTATION_LATENCY = 4;   // rotation unit operation to its result register

  // A result leaves its queue two cycles after the rotation unit delivers it,
  // so one element a cycle needs an entry for every cycle from pop to departure.
  localparam int QUEUE_DEPTH = OFFSET_W + ROTATION_LATENCY + 2;
  localparam int SLOT_W      = $clog2(QUEUE_DEPTH);
  localparam int WORD_W      = $clog2(2 * BANK_WORDS);   // register file word address
  localparam int INDEX_W     = $clog2(CHANNELS + 1);     // element and row numbers

  // ROTATION UNIT OPERATIONS
  localparam logic [2:0] ROT_NONE = 3'd0;
  localparam logic [2:0] ROT_A    = 3'd1;   // c_lam*r, c*x
  localparam logic [2:0] ROT_B    = 3'd2;   // conj(s)*x
  localparam logic [2:0] ROT_C    = 3'd3;   // s_lam*r
  localparam logic [2:0] ROT_W    = 3'd4;   // r*y for whitening

  localparam int ROT_TAG_W = 1 + WORD_W + SLOT_W;   // {row, word, slot}

  // ROUNDING
  // Round half to even after an arithmetic right shift by a constant.
  function automatic logic signed [47:0] round_half_even(input logic signed [47:0] value,
                                                         input int shift);
    logic signed [47:0] quotient;
    logic signed [47:0] below;
    logic signed [47:0] half;
    if (shift == 0) begin
      return value;
    end
    quotient = value >>> shift;
    below = value - (quotient <<< shift);
    half = 48'sd1 <<< (shift - 1);
    if (below > half || (below == half && quotient[0])) begin
      quotient = quotient + 48'sd1;
    end
    return quotient;
  endfunction

  function automatic logic signed [47:0] saturate(input logic signed [47:0] value,
                                                  input int width);
    logic signed [47:0] top;
    top = (48'sd1 <<< (width - 1)) - 48'sd1;
    if (value > top) begin
      return top;
    end
    if (value < -top - 48'sd1) begin
      return -top - 48'sd1;
    end
    return value;
  endfunction

  // The rounding increment of round_half_even, on its own
  function automatic logic round_increment(input logic signed [47:0] value, input int shift);
    logic [47:0] lower;
    lower = value & ((48'd1 << (shift - 1)) - 48'd1);
    return value[shift-1] && (lower != '0 || value[shift]);
  endfunction

  // Saturation of quotient + increment. The limits are compared with the
  // quotient itself, so that the test does not wait for the carry of the
  // increment.
  function automatic logic signed [47:0] round_saturate(input logic signed [47:0] quotient,
                                                        input logic increment,
                                                        input int width);
    logic signed [47:0] top;
    logic signed [47:0] bottom;
    top = (48'sd1 <<< (width - 1)) - 48'sd1;
    bottom = -top - 48'sd1;
    if (quotient > top || (quotient == top && increment)) begin
      return top;
    end
    if (quotient < bottom - 48'sd1 || (quotient == bottom - 48'sd1 && !increment)) begin
      return bottom;
    end
    return quotient + 48'(increment);
  endfunction

  // SCAN
  // A tile has about 5,600 flops and a chain may hold at most 1,000
  localparam int TILE_SCAN_CHAINS = 6;

  // TOP
  localparam int SCAN_CHAINS = TILE_SCAN_CHAINS * TILES + 8;   // tile chains first, then the top's own eight

endpackage
