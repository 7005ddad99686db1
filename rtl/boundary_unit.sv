// Diagonal update recursion and whitening scale of one tile.
module boundary_unit
  import whitener_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // START, CYCLE 0
  input  logic                start_valid,
  input  logic                start_scale,    // 1: scale x by the reciprocal, 0: update
  input  logic                start_row,      // 0: forward row, 1: return row
  input  logic [SLOT_W-1:0]   start_tag,      // returned with the result
  input  logic [39:0]         diag_word,      // {shift, mant, r_kk}
  input  logic [LINK_W-1:0]   start_x,
  input  logic [LAMBDA_W-1:0] start_lambda,

  // WRITE BACK, CYCLE 13
  output logic                update_soon,    // write back two cycles ahead
  output logic                update_valid,
  output logic                update_row,
  output logic [SLOT_W-1:0]   update_tag,
  output logic [ENTRY_W-1:0]  update_diag,
  output logic [MANT_W-1:0]   update_mant,
  output logic [SHIFT_W-1:0]  update_shift,
  output logic [COEF_W-1:0]   update_c,
  output logic [COEF_W-1:0]   update_s_i,
  output logic [COEF_W-1:0]   update_s_q,

  // ROW COEFFICIENTS, CYCLES 15 AND 16
  output logic                c_lam_valid,
  output logic                s_lam_valid,    // one cycle after c_lam_valid
  output logic                lam_row,
  output logic [COEF_W-1:0]   c_lam,
  output logic [COEF_W-1:0]   s_lam_i,
  output logic [COEF_W-1:0]   s_lam_q,

  // SCALED ELEMENT, CYCLE 4
  output logic                scale_valid,
  output logic                scale_row,
  output logic [SLOT_W-1:0]   scale_tag,
  output logic [LINK_W-1:0]   scale_y
);

  // One update is in flight at a time, and it uses the two multipliers in
  // cycles 1, 2, 3, 10, 11 and 14 (A) and 1, 7, 10, 11, 13 and 14 (B). A
  // scale takes both multipliers in the cycle after its start, so the
  // sequencer never starts one 0, 1, 2, 6, 9, 10, 12 or 13 cycles after an
  // update. The next update may start in cycle 14.
  localparam int LAST_CYCLE = 13;
  localparam int COEF_CYCLE = 15;

  // Arithmetic right shift by a variable amount, keeping the half and sticky
  // bits. The value is widened first because the amount can exceed its width.
  function automatic logic [49:0] shift_right(input logic signed [47:0] value,
                                              input logic [5:0] amount);
    logic signed [63:0] wide;
    logic signed [63:0] quotient;
    logic [63:0] mask;
    logic half;
    logic sticky;
    wide = 64'(value);
    quotient = wide >>> amount;
    mask = (64'd1 << amount) - 64'd1;
    half = (amount == 6'd0) ? 1'b0 : wide[amount - 6'd1];
    sticky = |(wide & (mask >> 1));
    return {quotient[47:0], half, sticky};
  endfunction

  function automatic logic increment_of(input logic [49:0] parts);
    return parts[1] && (parts[0] || parts[2]);
  endfunction

  function automatic logic [5:0] leading_zeros(input logic [39:0] value);
    logic [5:0] count;
    count = 6'd40;
    for (int i = 0; i < 40; i++) begin
      if (value[i]) begin
        count = 6'(39 - i);
      end
    end
    return count;
  endfunction

  // UPDATE CONTEXT
  logic                        start_update;
  logic [COEF_CYCLE:1]         cycle;          // one-hot per update, cycles since its start
  logic                        row;
  logic [SLOT_W-1:0]           tag;
  logic [LAMBDA_W-1:0]         lambda;
  logic signed [ELEM_W-1:0]    x_i;
  logic signed [ELEM_W-1:0]    x_q;
  logic                        context_clk;

  assign start_update = start_valid && !start_scale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= {cycle[COEF_CYCLE-1:1], start_update};
    end
  end

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (start_update),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    row <= start_row;
    tag <= start_tag;
    lambda <= start_lambda;
    x_i <= start_x[ELEM_W-1:0];
    x_q <= start_x[LINK_W-1:ELEM_W];
  end

  // SCALE PIPELINE
  logic                        scale_stage [1:3];
  logic                        scale_row_q [1:3];
  logic [SLOT_W-1:0]           scale_tag_q [1:3];
  logic [5:0]                  scale_amount;
  logic [5:0]                  scale_amount_q;   // follows the product

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_stage <= '{default: 1'b0};
    end else begin
      scale_stage[1] <= start_valid && start_scale;
      scale_stage[2] <= scale_stage[1];
      scale_stage[3] <= scale_stage[2];
    end
  end

  // A reciprocal written through the factor port with a shift below Y_FRAC
  // is outside the arithmetic. It is scaled as if its shift were Y_FRAC, so
  // y is x*mant saturated. The update recursion never produces one.
  always_ff @(posedge clk) begin
    scale_row_q[1] <= start_row;
    scale_tag_q[1] <= start_tag;
    scale_row_q[2] <= scale_row_q[1];
    scale_tag_q[2] <= scale_tag_q[1];
    scale_row_q[3] <= scale_row_q[2];
    scale_tag_q[3] <= scale_tag_q[2];
    scale_amount_q <= scale_amount;
    if (start_valid && start_scale) begin
      if (diag_word[39:34] >= 6'(Y_FRAC)) begin
        scale_amount <= diag_word[39:34] - 6'(Y_FRAC);
      end else begin
        scale_amount <= 6'd0;
      end
    end
  end

  // MULTIPLIERS
  // Operands are selected a cycle ahead into their own registers, so that
  // no multiplexer sits in front of a multiplier.
  logic signed [ENTRY_W-1:0]   p;
  logic signed [ENTRY_W-1:0]   p_rounded;
  logic [MANT_W-1:0]           mant;
  logic [MANT_W-1:0]           newton_mant;
  logic [17:0]                 m18;
  logic [39:0]                 normalized;
  logic [15:0]                 seed_u0;
  logic [15:0]                 seed_h;
  logic signed [19:0]          next_a_a;
  logic signed [19:0]          next_a_b;
  logic signed [19:0]          next_b_a;
  logic signed [16:0]          next_b_b;
  logic signed [19:0]          operand_a_a;
  logic signed [19:0]          operand_a_b;
  logic signed [19:0]          operand_b_a;
  logic signed [16:0]          operand_b_b;
  logic signed [30:0]          product_a_low;
  logic signed [29:0]          product_a_high;
  logic signed [28:0]          product_b_low;
  logic signed [28:0]          product_b_high;
  logic signed [39:0]          product_a;
  logic signed [36:0]          product_b;
  logic [COEF_W-1:0]           c_next;
  logic [COEF_W-1:0]           s_next_i;
  logic [COEF_W-1:0]           s_next_q;

  always_comb begin
    next_a_a = '0;
    next_a_b = '0;
    next_b_a = '0;
    next_b_b = '0;
    if (start_valid && start_scale) begin
      next_a_a = start_x[ELEM_W-1:0];
      next_a_b = 20'($signed({1'b0, diag_word[33:18]}));
      next_b_a = start_x[LINK_W-1:ELEM_W];
      next_b_b = $signed({1'b0, diag_word[33:18]});
    end
    if (start_update) begin
      next_a_a = start_x[ELEM_W-1:0];
      next_a_b = start_x[ELEM_W-1:0];
      next_b_a = 20'($signed(diag_word[ENTRY_W-1:0]));
      next_b_b = $signed({1'b0, start_lambda});
    end
    if (cycle[1]) begin
      next_a_a = x_q;
      next_a_b = x_q;
    end
    if (cycle[2]) begin
      next_a_a = 20'(p_rounded);
      next_a_b = 20'(p_rounded);
    end
    if (cycle[6]) begin
      next_b_a = 20'($signed({1'b0, normalized[39:24]}));
      next_b_b = $signed({1'b0, seed_h});
    end
    if (cycle[9]) begin
      next_a_a = 20'($signed({1'b0, m18}));
      next_a_b = 20'($signed({1'b0, newton_mant}));
      next_b_a = 20'(p);
      next_b_b = $signed({1'b0, newton_mant});
    end
    if (cycle[10]) begin
      next_a_a = x_i;
      next_a_b = 20'($signed({1'b0, mant}));
      next_b_a = x_q;
      next_b_b = $signed({1'b0, mant});
    end
    if (cycle[12]) begin
      next_b_a = 20'($signed(c_next));
      next_b_b = $signed({1'b0, lambda});
    end
    if (cycle[13]) begin
      next_a_a = 20'($signed(s_next_i));
      next_a_b = 20'($signed({1'b0, lambda}));
      next_b_a = 20'($signed(s_next_q));
      next_b_b = $signed({1'b0, lambda});
    end
  end

  always_ff @(posedge clk) begin
    operand_a_a <= next_a_a;
    operand_a_b <= next_a_b;
    operand_b_a <= next_b_a;
    operand_b_b <= next_b_b;
    product_a_low <= operand_a_a * $signed({1'b0, operand_a_b[9:0]});
    product_a_high <= operand_a_a * $signed(operand_a_b[19:10]);
    product_b_low <= operand_b_a * $signed({1'b0, operand_b_b[7:0]});
    product_b_high <= operand_b_a * $signed(operand_b_b[16:8]);
  end

  // Each product leaves its multiplier as two partial products on the halves
  // of the second operand, and their sum is formed by the logic that uses it.
  // A whole product with its final adder leaves no margin at the slow corner.
  assign product_a = 40'(product_a_low) + (40'(product_a_high) <<< 10);
  assign product_b = 37'(product_b_low) + (37'(product_b_high) <<< 8);

  // CYCLES 2-4: P, |X|^2 AND A
  logic [39:0]                 square_sum;
  logic [39:0]                 a;
  logic                        p_clk;
  logic                        sum_clk;
  logic                        a_clk;

  // p needs no saturation, because lambda is below one and lambda*r always
  // fits the entry width. Leaving it out shortens the path into the p^2
  // operands.
  assign p_rounded = ENTRY_W'((48'(product_b) >>> LAMBDA_FRAC)
                              + 48'(round_increment(48'(product_b), LAMBDA_FRAC)));

  clock_gate u_p_gate (
    .clk         (clk),
    .enable      (cycle[2]),
    .test_enable (scan_en),
    .gated_clk   (p_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (cycle[2] || cycle[3]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  clock_gate u_a_gate (
    .clk         (clk),
    .enable      (cycle[4]),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge p_clk) begin
    p <= p_rounded;
  end

  always_ff @(posedge sum_clk) begin
    if (cycle[3]) begin
      square_sum <= square_sum + 40'(product_a);
    end else begin
      square_sum <= 40'(product_a);
    end
  end

  always_ff @(posedge a_clk) begin
    a <= square_sum + 40'(product_a);
  end

  // CYCLES 5-6: NORMALIZE AND SEED
  logic [4:0]                  half_shift;
  logic                        zero;
  logic [15:0]                 u0;
  logic                        seed_clk;

  always_ff @(posedge clk) begin
    if (cycle[5]) begin
      half_shift <= 5'(leading_zeros(a) >> 1);
      zero <= (a == 40'd0);
    end
  end

  assign normalized = a << {half_shift, 1'b0};

  seed_table u_seed_table (
    .index (normalized[39:33]),
    .u0    (seed_u0),
    .h     (seed_h)
  );

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (cycle[6]),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    u0 <= seed_u0;
    m18 <= normalized[39:22];
  end

  // CYCLES 7-9: NEWTON STEP
  logic [17:0]                 mh;
  logic signed [19:0]          newton;
  logic                        mh_clk;
  logic                        mant_clk;

  clock_gate u_mh_gate (
    .clk         (clk),
    .enable      (cycle[8]),
    .test_enable (scan_en),
    .gated_clk   (mh_clk)
  );

  always_ff @(posedge mh_clk) begin
    mh <= 18'(round_half_even(48'(product_b), 14));
  end

  assign newton = 20'(u0) + 20'({u0, 1'b0}) - 20'(mh);

  always_comb begin
    if (newton < 20'sh08000) begin
      newton_mant = 16'h8000;
    end else if (newton > 20'sh0ffff) begin
      newton_mant = 16'hffff;
    end else begin
      newton_mant = newton[15:0];
    end
  end

  clock_gate u_mant_gate (
    .clk         (clk),
    .enable      (cycle[9]),
    .test_enable (scan_en),
    .gated_clk   (mant_clk)
  );

  always_ff @(posedge mant_clk) begin
    mant <= newton_mant;
  end

  // ROUNDING
  // Products with the reciprocal are shifted in the first cycle after the
  // product and rounded and saturated in the second.
  logic [5:0]                  amount_a;
  logic [5:0]                  amount_b;
  logic [49:0]                 parts_a;
  logic [49:0]                 parts_b;
  logic signed [47:0]          quotient_a;
  logic signed [47:0]          quotient_b;
  logic                        increment_a;
  logic                        increment_b;

  always_comb begin
    if (scale_stage[2]) begin
      amount_a = scale_amount_q;
      amount_b = scale_amount_q;
    end else if (cycle[11]) begin
      amount_a = 6'd13 + 6'(half_shift);
      amount_b = 6'd20 - 6'(half_shift);
    end else begin
      amount_a = 6'd20 - 6'(half_shift);
      amount_b = 6'd20 - 6'(half_shift);
    end
  end

  always_ff @(posedge clk) begin
    parts_a <= shift_right(48'(product_a), amount_a);
    parts_b <= shift_right(48'(product_b), amount_b);
  end

  assign quotient_a = parts_a[49:2];
  assign quotient_b = parts_b[49:2];
  assign increment_a = increment_of(parts_a);
  assign increment_b = increment_of(parts_b);

  // RESULTS
  logic [ENTRY_W-1:0]          diag_new;
  logic [COEF_W-1:0]           c;
  logic [ELEM_W-1:0]           y_i;
  logic [ELEM_W-1:0]           y_q;
  logic                        result_clk;
  logic                        scale_clk;

  assign c_next = zero ? 16'h7fff : COEF_W'(round_saturate(quotient_b, increment_b, COEF_W));
  assign s_next_i = zero ? '0 : COEF_W'(round_saturate(quotient_a, increment_a, COEF_W));
  assign s_next_q = zero ? '0 : COEF_W'(round_saturate(quotient_b, increment_b, COEF_W));

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (cycle[12]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_stage[3]),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge result_clk) begin
    diag_new <= ENTRY_W'(round_saturate(quotient_a, increment_a, ENTRY_W));
    c <= c_next;
  end

  always_ff @(posedge scale_clk) begin
    y_i <= ELEM_W'(round_saturate(quotient_a, increment_a, ELEM_W));
    y_q <= ELEM_W'(round_saturate(quotient_b, increment_b, ELEM_W));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= scale_stage[3];
    end
  end

  always_ff @(posedge clk) begin
    scale_row <= scale_row_q[3];
    scale_tag <= scale_tag_q[3];
  end

  assign scale_y = {y_q, y_i};

  // a == 0 gives the fixed result of the model. s leaves the rounding logic
  // directly, so that the coefficients are written back in cycle 13 too.
  assign update_soon = cycle[11];
  assign update_valid = cycle[13];
  assign update_row = row;
  assign update_tag = tag;
  assign update_diag = zero ? '0 : diag_new;
  assign update_mant = zero ? 16'hffff : mant;
  assign update_shift = zero ? 6'd16 : 6'd35 - 6'(half_shift);
  assign update_c = c;
  assign update_s_i = s_next_i;
  assign update_s_q = s_next_q;

  // CYCLES 14-15: C*LAMBDA AND S*LAMBDA
  // c enters the multiplier from its rounding in cycle 12, so that the first
  // rotation of the row can take c*lambda in cycle 15, one cycle before s*lambda.
  logic                        c_lam_clk;
  logic                        s_lam_clk;

  clock_gate u_c_lam_gate (
    .clk         (clk),
    .enable      (cycle[14]),
    .test_enable (scan_en),
    .gated_clk   (c_lam_clk)
  );

  clock_gate u_s_lam_gate (
    .clk         (clk),
    .enable      (cycle[15]),
    .test_enable (scan_en),
    .gated_clk   (s_lam_clk)
  );

  always_ff @(posedge c_lam_clk) begin
    c_lam <= COEF_W'(round_saturate(48'(product_b) >>> LAMBDA_FRAC,
                                    round_increment(48'(product_b), LAMBDA_FRAC), COEF_W));
    lam_row <= row;
  end

  always_ff @(posedge s_lam_clk) begin
    s_lam_i <= COEF_W'(round_saturate(48'(product_a) >>> LAMBDA_FRAC,
                                      round_increment(48'(product_a), LAMBDA_FRAC), COEF_W));
    s_lam_q <= COEF_W'(round_saturate(48'(product_b) >>> LAMBDA_FRAC,
                                      round_increment(48'(product_b), LAMBDA_FRAC), COEF_W));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_lam_valid <= 1'b0;
      s_lam_valid <= 1'b0;
    end else begin
      c_lam_valid <= cycle[14];
      s_lam_valid <= cycle[15];
    end
  end

  // RECURSION BOUND
  // The age of the update in flight counts from the cycle of the diagonal read
  logic                        pending;
  logic [3:0]                  age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (start_update) begin
      pending <= 1'b1;
    end else if (update_valid) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_update) begin
      age <= 4'd1;
    end else if (age != 4'hf) begin
      age <= age + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      recursion_bound: assert (!pending || age <= 4'(LAST_CYCLE));
      one_update: assert (!(start_update && pending));
      write_back_expected: assert (!update_valid || pending);
      multipliers_free: assert (!(start_valid && start_scale
                                  && (cycle[1] || cycle[2] || cycle[6] || cycle[9] || cycle[10]
                                      || cycle[12] || cycle[13])));
    end
  end

endmodule
