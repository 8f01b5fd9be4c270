// Binary32 adder of a lane, in three register stages. A1 orders the
// operands by magnitude, A2 aligns the smaller significand with guard, round
// and sticky bits and adds or subtracts, and A3 normalizes, rounds to nearest
// even and packs. Subnormal operands and results are flushed to zero of
// their sign.
module psr_fp_add (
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
  logic infinity_sign;

  assign special_nan = a_nan || b_nan || (a_infinity && b_infinity && a_sign != b_sign);
  assign special_infinity = !special_nan && (a_infinity || b_infinity);
  assign infinity_sign = a_infinity ? a_sign : b_sign;

  // Magnitude order
  // A subnormal keeps its zero exponent and loses its fraction, so it sorts
  // as zero.
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        swap;

  assign a_magnitude = {a_exponent, a_zero ? 23'd0 : a_fraction};
  assign b_magnitude = {b_exponent, b_zero ? 23'd0 : b_fraction};
  assign swap = b_magnitude > a_magnitude;

  // Exponent difference
  // Both differences are formed beside the compare, and a shift beyond 26
  // is cut to 26, where the whole smaller significand lands in sticky.
  logic [7:0] difference_ab;
  logic [7:0] difference_ba;
  logic [7:0] difference;
  logic [4:0] align_shift;

  assign difference_ab = a_exponent - b_exponent;
  assign difference_ba = b_exponent - a_exponent;
  assign difference = swap ? difference_ba : difference_ab;
  assign align_shift = difference > 8'd26 ? 5'd26 : difference[4:0];

  // Stage A1
  logic        a1_sign;
  logic        a1_subtract;
  logic        a1_zero_sign;
  logic        a1_nan;
  logic        a1_infinity;
  logic        a1_infinity_sign;
  logic [7:0]  a1_exponent;
  logic [23:0] a1_large;
  logic [23:0] a1_small;
  logic [4:0]  a1_shift;

  always_ff @(posedge clk_stage1) begin
    a1_sign <= swap ? b_sign : a_sign;
    a1_subtract <= a_sign ^ b_sign;
    a1_zero_sign <= a_sign & b_sign;
    a1_nan <= special_nan;
    a1_infinity <= special_infinity;
    a1_infinity_sign <= infinity_sign;
    a1_exponent <= swap ? b_exponent : a_exponent;
    a1_large <= swap ? {!b_zero, b_magnitude[22:0]} : {!a_zero, a_magnitude[22:0]};
    a1_small <= swap ? {!a_zero, a_magnitude[22:0]} : {!b_zero, b_magnitude[22:0]};
    a1_shift <= align_shift;
  end

  // Alignment with sticky
  logic [49:0] shifted;
  logic [26:0] aligned;

  assign shifted = {a1_small, 26'd0} >> a1_shift;
  assign aligned = {shifted[49:24], |shifted[23:0]};

  // Significand add
  logic [27:0] large_extended;
  logic [27:0] small_extended;
  logic [27:0] sum;

  assign large_extended = {1'b0, a1_large, 3'd0};
  assign small_extended = {1'b0, aligned};
  assign sum = a1_subtract ? large_extended - small_extended : large_extended + small_extended;

  // Stage A2
  logic        a2_sign;
  logic        a2_zero_sign;
  logic        a2_nan;
  logic        a2_infinity;
  logic        a2_infinity_sign;
  logic [7:0]  a2_exponent;
  logic [27:0] a2_sum;

  always_ff @(posedge clk_stage2) begin
    a2_sign <= a1_sign;
    a2_zero_sign <= a1_zero_sign;
    a2_nan <= a1_nan;
    a2_infinity <= a1_infinity;
    a2_infinity_sign <= a1_infinity_sign;
    a2_exponent <= a1_exponent;
    a2_sum <= sum;
  end

  // Leading zero count
  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd28;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (a2_sum[bit_index]) begin
        leading_zeros = 5'(27 - bit_index);
      end
    end
  end

  // Normalization
  // Bit 27 of the sum is the carry of an addition. The shift moves the
  // leading one there and drops it, so the exponent gains one and loses the
  // count.
  logic [26:0] normalized;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic [9:0]  normal_exponent;

  assign normalized = 27'(a2_sum << leading_zeros);
  assign fraction = normalized[26:4];
  assign guard = normalized[3];
  assign sticky = |normalized[2:0];
  assign normal_exponent = {2'b00, a2_exponent} + 10'd1 - {5'd0, leading_zeros};

  // Round to nearest even
  logic        round_up;
  logic [22:0] rounded_fraction;
  logic        round_carry;
  logic [9:0]  rounded_exponent;

  assign round_up = guard && (sticky || fraction[0]);
  assign rounded_fraction = fraction + {22'd0, round_up};
  assign round_carry = round_up && &fraction;
  assign rounded_exponent = normal_exponent + {9'd0, round_carry};

  // Range of the result
  // A sum below 2^-126 is a multiple of 2^-149 and is exact, so it is
  // flushed on its exponent before rounding.
  logic exact_zero;
  logic underflow;
  logic overflow;

  assign exact_zero = a2_sum == 28'd0;
  assign underflow = normal_exponent[9] || normal_exponent == 10'd0;
  assign overflow = !rounded_exponent[9] && rounded_exponent >= 10'd255;

  // Result select
  logic [31:0] packed_result;

  always_comb begin
    if (a2_nan) begin
      packed_result = FP_CANONICAL_NAN;
    end else if (a2_infinity) begin
      packed_result = {a2_infinity_sign, 8'hFF, 23'd0};
    end else if (exact_zero) begin
      packed_result = {a2_zero_sign, 31'd0};
    end else if (underflow) begin
      packed_result = {a2_sign, 31'd0};
    end else if (overflow) begin
      packed_result = {a2_sign, 8'hFF, 23'd0};
    end else begin
      packed_result = {a2_sign, rounded_exponent[7:0], rounded_fraction};
    end
  end

  // Stage A3
  always_ff @(posedge clk_stage3) begin
    result <= packed_result;
  end

endmodule
