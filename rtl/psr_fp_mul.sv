// Binary32 multiplier of a lane, in three register stages. M1 holds the
// exponent sum, the special cases and three 24x8 partial products, M2 the
// fraction of the normalized 48-bit product with guard and sticky, and M3 the
// result rounded to nearest even. Subnormal operands count as zero, and a
// result is rounded on the subnormal grid before a subnormal is flushed.
module psr_fp_mul (
  input  logic        clk_stage1,
  input  logic        clk_stage2,
  input  logic        clk_stage3,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  import psr_pkg::*;

  // Operand fields
  logic        a_sign;
  logic [7:0]  a_exponent;
  logic [22:0] a_fraction;
  logic        b_sign;
  logic [7:0]  b_exponent;
  logic [22:0] b_fraction;

  assign a_sign = a[31];
  assign a_exponent = a[30:23];
  assign a_fraction = a[22:0];
  assign b_sign = b[31];
  assign b_exponent = b[30:23];
  assign b_fraction = b[22:0];

  // Operand classes
  logic a_zero;
  logic a_infinity;
  logic a_nan;
  logic b_zero;
  logic b_infinity;
  logic b_nan;

  assign a_zero = a_exponent == 8'd0;
  assign a_infinity = a_exponent == 8'd255 && a_fraction == 23'd0;
  assign a_nan = a_exponent == 8'd255 && a_fraction != 23'd0;
  assign b_zero = b_exponent == 8'd0;
  assign b_infinity = b_exponent == 8'd255 && b_fraction == 23'd0;
  assign b_nan = b_exponent == 8'd255 && b_fraction != 23'd0;

  // Special results
  logic special_nan;
  logic special_infinity;
  logic special_zero;

  assign special_nan = a_nan || b_nan || (a_infinity && b_zero) || (a_zero && b_infinity);
  assign special_infinity = !special_nan && (a_infinity || b_infinity);
  assign special_zero = !special_nan && !special_infinity && (a_zero || b_zero);

  // Significands and exponent sum
  // The sum is biased once and kept signed, because products of small
  // operands go far below the normal range before they are flushed.
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [9:0]  exponent_sum;

  assign a_significand = {1'b1, a_fraction};
  assign b_significand = {1'b1, b_fraction};
  assign exponent_sum = {2'b00, a_exponent} + {2'b00, b_exponent} - 10'd127;

  // Stage M1
  logic        m1_sign;
  logic        m1_nan;
  logic        m1_infinity;
  logic        m1_zero;
  logic [9:0]  m1_exponent;
  logic [31:0] m1_product_low;
  logic [31:0] m1_product_middle;
  logic [31:0] m1_product_high;

  always_ff @(posedge clk_stage1) begin
    m1_sign <= a_sign ^ b_sign;
    m1_nan <= special_nan;
    m1_infinity <= special_infinity;
    m1_zero <= special_zero;
    m1_exponent <= exponent_sum;
    m1_product_low <= a_significand * b_significand[7:0];
    m1_product_middle <= a_significand * b_significand[15:8];
    m1_product_high <= a_significand * b_significand[23:16];
  end

  // Full product
  logic [47:0] product;

  assign product = {m1_product_high, 16'd0} + {8'd0, m1_product_middle, 8'd0} + {16'd0, m1_product_low};

  // Normalization
  logic        product_high;
  logic [22:0] normal_fraction;
  logic        normal_guard;
  logic        normal_sticky;
  logic [9:0]  normal_exponent;

  assign product_high = product[47];
  assign normal_fraction = product_high ? product[46:24] : product[45:23];
  assign normal_guard = product_high ? product[23] : product[22];
  assign normal_sticky = product_high ? |product[22:0] : |product[21:0];
  assign normal_exponent = product_high ? m1_exponent + 10'd1 : m1_exponent;

  // Stage M2
  logic        m2_sign;
  logic        m2_nan;
  logic        m2_infinity;
  logic        m2_zero;
  logic [9:0]  m2_exponent;
  logic [22:0] m2_fraction;
  logic        m2_guard;
  logic        m2_sticky;

  always_ff @(posedge clk_stage2) begin
    m2_sign <= m1_sign;
    m2_nan <= m1_nan;
    m2_infinity <= m1_infinity;
    m2_zero <= m1_zero;
    m2_exponent <= normal_exponent;
    m2_fraction <= normal_fraction;
    m2_guard <= normal_guard;
    m2_sticky <= normal_sticky;
  end

  // Round to nearest even
  logic        round_up;
  logic [22:0] rounded_fraction;
  logic        round_carry;
  logic [9:0]  rounded_exponent;

  assign round_up = m2_guard && (m2_sticky || m2_fraction[0]);
  assign rounded_fraction = m2_fraction + {22'd0, round_up};
  assign round_carry = round_up && &m2_fraction;
  assign rounded_exponent = m2_exponent + {9'd0, round_carry};

  // Range of the rounded result
  // An exponent field of 0 here means the exact product lies in
  // [2^-127, 2^-126). On the subnormal grid it rounds up to the smallest
  // normal when its 23 fraction bits are all ones, whatever the bits below,
  // and that happens even where rounding at 24 bits would not carry.
  logic overflow;
  logic normal;
  logic smallest_normal;

  assign overflow = !rounded_exponent[9] && rounded_exponent >= 10'd255;
  assign normal = !rounded_exponent[9] && rounded_exponent != 10'd0;
  assign smallest_normal = m2_exponent == 10'd0 && &m2_fraction;

  // Result select
  logic [31:0] packed_result;

  always_comb begin
    if (m2_nan) begin
      packed_result = FP_CANONICAL_NAN;
    end else if (m2_infinity || (!m2_zero && overflow)) begin
      packed_result = {m2_sign, 8'hFF, 23'd0};
    end else if (m2_zero) begin
      packed_result = {m2_sign, 31'd0};
    end else if (normal) begin
      packed_result = {m2_sign, rounded_exponent[7:0], rounded_fraction};
    end else if (smallest_normal) begin
      packed_result = {m2_sign, 8'h01, 23'd0};
    end else begin
      packed_result = {m2_sign, 31'd0};
    end
  end

  // Stage M3
  always_ff @(posedge clk_stage3) begin
    result <= packed_result;
  end

endmodule
