// ============================================================================
// fp32_add.sv : three-stage binary32 adder, flush to zero
// ============================================================================

module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // ==========================================================================
  // A1 : classify, order by magnitude, align the smaller operand
  // ==========================================================================

  logic        a_exponent_zero;
  logic        b_exponent_zero;
  logic        a_exponent_ones;
  logic        b_exponent_ones;
  logic        a_fraction_zero;
  logic        b_fraction_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;

  assign a_exponent_zero = (a[30:23] == 8'd0);
  assign b_exponent_zero = (b[30:23] == 8'd0);
  assign a_exponent_ones = (a[30:23] == 8'd255);
  assign b_exponent_ones = (b[30:23] == 8'd255);
  assign a_fraction_zero = (a[22:0] == 23'd0);
  assign b_fraction_zero = (b[22:0] == 23'd0);
  assign a_inf = a_exponent_ones & a_fraction_zero;
  assign b_inf = b_exponent_ones & b_fraction_zero;
  assign a_nan = a_exponent_ones & ~a_fraction_zero;
  assign b_nan = b_exponent_ones & ~b_fraction_zero;

  // Subnormal inputs become zero of their own sign
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;

  assign a_magnitude = a_exponent_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_exponent_zero ? 31'd0 : b[30:0];

  // Larger and smaller magnitude
  logic        a_larger;
  logic [30:0] larger;
  logic [30:0] smaller;
  logic        larger_sign;
  logic [7:0]  a_over_b;
  logic [7:0]  b_over_a;
  logic [7:0]  distance;

  assign a_larger = (a_magnitude >= b_magnitude);
  assign larger = a_larger ? a_magnitude : b_magnitude;
  assign smaller = a_larger ? b_magnitude : a_magnitude;
  assign larger_sign = a_larger ? a[31] : b[31];
  assign a_over_b = a_magnitude[30:23] - b_magnitude[30:23];
  assign b_over_a = b_magnitude[30:23] - a_magnitude[30:23];
  assign distance = (a_magnitude[30:23] >= b_magnitude[30:23]) ? a_over_b : b_over_a;

  // The shift comes from the exponents alone, off the magnitude compare.
  // Equal exponents give a distance of zero in either order.

  // Alignment with guard and round places, the rest kept as sticky
  logic [4:0]  shift;
  logic [25:0] smaller_field;
  logic [25:0] smaller_aligned;
  logic [25:0] shifted_out_mask;
  logic        smaller_sticky;

  assign shift = (distance > 8'd31) ? 5'd31 : distance[4:0];
  assign smaller_field = {(smaller[30:23] != 8'd0), smaller[22:0], 2'b00};
  assign smaller_aligned = smaller_field >> shift;

  always_comb begin
    for (int i = 0; i < 26; i++) begin
      shifted_out_mask[i] = (i < shift);
    end
  end

  assign smaller_sticky = |(smaller_field & shifted_out_mask);

  logic        a1_nan;
  logic        a1_inf;
  logic        a1_inf_sign;
  logic        a1_zero_sign;
  logic        a1_subtract;
  logic        a1_sign;
  logic [7:0]  a1_exponent;
  logic [23:0] a1_larger;
  logic [26:0] a1_smaller;

  // An exact zero sum is -0 only when both operands are -0
  always_ff @(posedge clk) begin
    a1_nan       <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
    a1_inf       <= a_inf | b_inf;
    a1_inf_sign  <= a_inf ? a[31] : b[31];
    a1_zero_sign <= a[31] & b[31];
    a1_subtract  <= a[31] ^ b[31];
    a1_sign      <= larger_sign;
    a1_exponent  <= larger[30:23];
    a1_larger    <= {(larger[30:23] != 8'd0), larger[22:0]};
    a1_smaller   <= {smaller_aligned, smaller_sticky};
  end

  // ==========================================================================
  // A2 : add or subtract, leading zero count
  // ==========================================================================

  logic [27:0] larger_field;
  logic [27:0] smaller_extended;
  logic [27:0] sum;

  assign larger_field = {1'b0, a1_larger, 3'b000};
  assign smaller_extended = {1'b0, a1_smaller};
  assign sum = a1_subtract ? (larger_field - smaller_extended) : (larger_field + smaller_extended);

  logic [4:0]  leading_zeros;

  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (sum[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  logic        a2_nan;
  logic        a2_inf;
  logic        a2_inf_sign;
  logic        a2_zero_sign;
  logic        a2_sign;
  logic [7:0]  a2_exponent;
  logic [27:0] a2_sum;
  logic        a2_sum_zero;
  logic [4:0]  a2_leading_zeros;

  always_ff @(posedge clk) begin
    a2_nan           <= a1_nan;
    a2_inf           <= a1_inf;
    a2_inf_sign      <= a1_inf_sign;
    a2_zero_sign     <= a1_zero_sign;
    a2_sign          <= a1_sign;
    a2_exponent      <= a1_exponent;
    a2_sum           <= sum;
    a2_sum_zero      <= (sum == 28'd0);
    a2_leading_zeros <= leading_zeros;
  end

  // ==========================================================================
  // A3 : normalize, round to nearest even, pack
  // ==========================================================================

  logic [27:0] normalized;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [22:0] fraction;
  logic        rounding_carry;
  logic [9:0]  exponent;
  logic        underflow;
  logic        overflow;

  // The leading one lands on bit 27, a carry out of the sum included
  assign normalized = a2_sum << a2_leading_zeros;
  assign significand = normalized[27:4];
  assign guard = normalized[3];
  assign sticky = |normalized[2:0];
  assign round_up = guard & (sticky | significand[0]);
  assign fraction = significand[22:0] + {22'd0, round_up};
  assign rounding_carry = round_up & (&significand);

  assign exponent = {2'b00, a2_exponent} + 10'd1 - {5'd0, a2_leading_zeros} + {9'd0, rounding_carry};
  assign underflow = exponent[9] | (exponent == 10'd0);
  assign overflow = ~exponent[9] & (exponent[8:0] >= 9'd255);

  always_ff @(posedge clk) begin
    if (a2_nan) begin
      result <= QUIET_NAN;
    end else if (a2_inf) begin
      result <= {a2_inf_sign, 8'hFF, 23'd0};
    end else if (a2_sum_zero) begin
      result <= {a2_zero_sign, 31'd0};
    end else if (underflow) begin
      result <= {a2_sign, 31'd0};
    end else if (overflow) begin
      result <= {a2_sign, 8'hFF, 23'd0};
    end else begin
      result <= {a2_sign, exponent[7:0], fraction};
    end
  end

endmodule
