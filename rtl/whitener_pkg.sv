// Constants common to the rotation tiles and the top.
package whitener_pkg;

  // CHAIN
  localparam int CHANNELS   = 12;
  localparam int TILES      = CHANNELS / 2;
  localparam int LINK_DEPTH = 16;     // element FIFO entries and sender credits per link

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
  localparam int FAC_FWD_RECIP  = 13;
  localparam int FAC_RET_RECIP  = 14;
  localparam int FAC_LAMBDA     = 15;

  // ROTATION UNIT OPERATIONS
  localparam logic [2:0] ROT_NONE = 3'd0;
  localparam logic [2:0] ROT_A    = 3'd1;   // c_lam*r, c*x
  localparam logic [2:0] ROT_B    = 3'd2;   // conj(s)*x
  localparam logic [2:0] ROT_C    = 3'd3;   // s_lam*r
  localparam logic [2:0] ROT_W    = 3'd4;   // r*y for whitening
  localparam logic [2:0] ROT_K    = 3'd5;   // c*lambda, s*lambda

  localparam int ROT_TAG_W = 10;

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

endpackage
