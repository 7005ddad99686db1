// Complex multiply-accumulate unit used by both rows of a tile.
module rotation_unit
  import whitener_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // OPERATION
  input  logic [2:0]            op_code,
  input  logic [ROT_TAG_W-1:0]  op_tag,
  input  logic [FAC_W-1:0]      op_r,       // A and W
  input  logic [LINK_W-1:0]     op_x,       // A and W
  input  logic [LINK_W-1:0]     op_y,       // W
  input  logic [COEF_W-1:0]     op_coef0,   // A c_lam, B s_i, C s_lam_i
  input  logic [COEF_W-1:0]     op_coef1,   // A c, B s_q, C s_lam_q

  // UPDATED ENTRY, AFTER B
  output logic                  entry_valid,
  output logic [ROT_TAG_W-1:0]  entry_tag,
  output logic [FAC_W-1:0]      entry_r,

  // ELEMENT, AFTER C OR W
  output logic                  element_valid,
  output logic [ROT_TAG_W-1:0]  element_tag,
  output logic [LINK_W-1:0]     element_x
);

  localparam int A_W = ENTRY_W;   // first multiplier operand
  localparam int B_W = ELEM_W;    // second multiplier operand

  // HELD OPERANDS
  // r and x of cycle A serve cycles B and C
  logic [FAC_W-1:0]             held_r;
  logic [LINK_W-1:0]            held_x;
  logic                         held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (op_code == ROT_A),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_r <= op_r;
    held_x <= op_x;
  end

  // OPERAND SELECTION
  logic signed [A_W-1:0]        coef0;
  logic signed [A_W-1:0]        coef1;
  logic signed [A_W-1:0]        r_i;
  logic signed [A_W-1:0]        r_q;
  logic signed [A_W-1:0]        held_r_i;
  logic signed [A_W-1:0]        held_r_q;
  logic signed [B_W-1:0]        x_i;
  logic signed [B_W-1:0]        x_q;
  logic signed [B_W-1:0]        held_x_i;
  logic signed [B_W-1:0]        held_x_q;
  logic signed [B_W-1:0]        y_i;
  logic signed [B_W-1:0]        y_q;
  logic signed [A_W-1:0]        operand_a [4];
  logic signed [B_W-1:0]        operand_b [4];

  assign coef0 = A_W'($signed(op_coef0));
  assign coef1 = A_W'($signed(op_coef1));
  assign r_i = op_r[ENTRY_W-1:0];
  assign r_q = op_r[FAC_W-1:ENTRY_W];
  assign held_r_i = held_r[ENTRY_W-1:0];
  assign held_r_q = held_r[FAC_W-1:ENTRY_W];
  assign x_i = op_x[ELEM_W-1:0];
  assign x_q = op_x[LINK_W-1:ELEM_W];
  assign held_x_i = held_x[ELEM_W-1:0];
  assign held_x_q = held_x[LINK_W-1:ELEM_W];
  assign y_i = op_y[ELEM_W-1:0];
  assign y_q = op_y[LINK_W-1:ELEM_W];

  always_comb begin
    case (op_code)
      ROT_A: begin
        operand_a = '{coef0, coef0, coef1, coef1};
        operand_b = '{B_W'(r_i), B_W'(r_q), x_i, x_q};
      end
      ROT_B: begin
        operand_a = '{coef0, coef1, coef0, coef1};
        operand_b = '{held_x_i, held_x_q, held_x_q, held_x_i};
      end
      ROT_C: begin
        operand_a = '{coef0, coef1, coef0, coef1};
        operand_b = '{B_W'(held_r_i), B_W'(held_r_q), B_W'(held_r_q), B_W'(held_r_i)};
      end
      ROT_W: begin
        operand_a = '{r_i, r_q, r_i, r_q};
        operand_b = '{y_i, y_q, y_q, y_i};
      end
      default: begin
        operand_a = '{default: '0};
        operand_b = '{default: '0};
      end
    endcase
  end

  // INPUT REGISTERS
  logic [2:0]                   in_op;
  logic [ROT_TAG_W-1:0]         in_tag;
  logic [LINK_W-1:0]            in_x;
  logic signed [A_W-1:0]        in_a [4];
  logic signed [B_W-1:0]        in_b [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_op <= ROT_NONE;
    end else begin
      in_op <= op_code;
    end
  end

  always_ff @(posedge clk) begin
    in_tag <= op_tag;
    in_x <= op_x;
    in_a <= operand_a;
    in_b <= operand_b;
  end

  // PRODUCTS
  // Each product leaves its first stage as two partial products on the halves
  // of the second operand, and their sum is formed with the rounding. A whole
  // product with its final adder leaves no margin at the slow corner.
  localparam int LOW_W = B_W / 2;

  logic [2:0]                   product_op;
  logic [ROT_TAG_W-1:0]         product_tag;
  logic [LINK_W-1:0]            product_x;
  logic signed [A_W+LOW_W:0]    product_low [4];
  logic signed [A_W+LOW_W-1:0]  product_high [4];
  logic signed [A_W+B_W-1:0]    product [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_op <= ROT_NONE;
    end else begin
      product_op <= in_op;
    end
  end

  always_ff @(posedge clk) begin
    product_tag <= in_tag;
    product_x <= in_x;
    for (int i = 0; i < 4; i++) begin
      product_low[i] <= in_a[i] * $signed({1'b0, in_b[i][LOW_W-1:0]});
      product_high[i] <= in_a[i] * $signed(in_b[i][B_W-1:LOW_W]);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      product[i] = (A_W+B_W)'(product_low[i]) + ((A_W+B_W)'(product_high[i]) <<< LOW_W);
    end
  end

  // ROUNDING AND SATURATION
  logic [2:0]                   rounded_op;
  logic [ROT_TAG_W-1:0]         rounded_tag;
  logic signed [ELEM_W-1:0]     rounded [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_op <= ROT_NONE;
    end else begin
      rounded_op <= product_op;
    end
  end

  // Every product is first aligned so that one rounding circuit serves both
  // fraction widths (12 and 15 bits).
  logic signed [47:0]           aligned [4];
  logic signed [47:0]           quotient [4];
  logic                         increment [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      case (product_op)
        ROT_W: aligned[i] = 48'(product[i]) <<< (LAMBDA_FRAC - Y_FRAC);
        default: aligned[i] = 48'(product[i]) <<< (LAMBDA_FRAC - 15);
      endcase
      quotient[i] = aligned[i] >>> LAMBDA_FRAC;
      increment[i] = round_increment(aligned[i], LAMBDA_FRAC);
    end
  end

  always_ff @(posedge clk) begin
    rounded_tag <= product_tag;
    for (int i = 0; i < 4; i++) begin
      rounded[i] <= ELEM_W'(round_saturate(quotient[i], increment[i], ELEM_W));
    end
  end

  // ACCUMULATION
  logic signed [ELEM_W-1:0]     acc_r_i;
  logic signed [ELEM_W-1:0]     acc_r_q;
  logic signed [ELEM_W+1:0]     sum_r_i;
  logic signed [ELEM_W+1:0]     sum_r_q;
  logic signed [ELEM_W+1:0]     sum_x_i;
  logic signed [ELEM_W+1:0]     sum_x_q;
  logic signed [ELEM_W-1:0]     base_x_i;
  logic signed [ELEM_W-1:0]     base_x_q;
  logic                         acc_clk;
  logic                         base_clk;

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (rounded_op == ROT_A),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_r_i <= rounded[0];
    acc_r_q <= rounded[1];
  end

  // Whitening subtracts from x itself, the rotation from c*x of cycle A.
  // The choice is registered a cycle early, so that no select sits in front
  // of the final adders. C comes two cycles after A and W never falls
  // between them, so the value of A is still held when C uses it.
  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (product_op == ROT_W || rounded_op == ROT_A),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (product_op == ROT_W) begin
      base_x_i <= $signed(product_x[ELEM_W-1:0]);
      base_x_q <= $signed(product_x[LINK_W-1:ELEM_W]);
    end else begin
      base_x_i <= rounded[2];
      base_x_q <= rounded[3];
    end
  end

  assign sum_r_i = 22'(acc_r_i) + 22'(rounded[0]) + 22'(rounded[1]);
  assign sum_r_q = 22'(acc_r_q) + 22'(rounded[2]) - 22'(rounded[3]);
  assign sum_x_i = 22'(base_x_i) - (22'(rounded[0]) - 22'(rounded[1]));
  assign sum_x_q = 22'(base_x_q) - (22'(rounded[2]) + 22'(rounded[3]));

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      element_valid <= 1'b0;
    end else begin
      entry_valid <= (rounded_op == ROT_B);
      element_valid <= (rounded_op == ROT_C) || (rounded_op == ROT_W);
    end
  end

  always_ff @(posedge clk) begin
    entry_tag <= rounded_tag;
    element_tag <= rounded_tag;
    entry_r <= {ENTRY_W'(saturate(48'(sum_r_q), ENTRY_W)),
                ENTRY_W'(saturate(48'(sum_r_i), ENTRY_W))};
    element_x <= {ELEM_W'(saturate(48'(sum_x_q), ELEM_W)),
                  ELEM_W'(saturate(48'(sum_x_i), ELEM_W))};
  end

  // OPERATION ORDER
  // B and C follow A directly, and nothing else starts between them
  always_ff @(posedge clk) begin
    if (rst_n) begin
      b_follows_a: assert ((op_code == ROT_B) == (in_op == ROT_A));
      c_follows_b: assert ((op_code == ROT_C) == (in_op == ROT_B));
    end
  end

endmodule
