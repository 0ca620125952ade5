// ============================================================================
// fp32_mul.sv : three-stage binary32 multiplier, flush to zero
// ============================================================================

module fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] a_copy,
  input  logic [31:0] b,
  output logic [31:0] result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // ==========================================================================
  // M1 : classify, exponent sum, four partial products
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
  logic [23:0] a_significand;
  logic [23:0] a_copy_significand;
  logic [23:0] b_significand;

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
  assign a_significand = {1'b1, a[22:0]};
  assign a_copy_significand = {1'b1, a_copy[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  logic        m1_sign;
  logic        m1_nan;
  logic        m1_inf;
  logic        m1_zero;
  logic [9:0]  m1_exponent;
  logic [29:0] m1_product_0;
  logic [29:0] m1_product_1;
  logic [29:0] m1_product_2;
  logic [29:0] m1_product_3;

  // Subnormal inputs count as zero, so 0 x inf covers them too.
  // The copy of a feeds the upper two products, a the lower two.
  always_ff @(posedge clk) begin
    m1_sign      <= a[31] ^ b[31];
    m1_nan       <= a_nan | b_nan | (a_inf & b_exponent_zero) | (a_exponent_zero & b_inf);
    m1_inf       <= a_inf | b_inf;
    m1_zero      <= a_exponent_zero | b_exponent_zero;
    m1_exponent  <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    m1_product_0 <= a_significand * b_significand[5:0];
    m1_product_1 <= a_significand * b_significand[11:6];
    m1_product_2 <= a_copy_significand * b_significand[17:12];
    m1_product_3 <= a_copy_significand * b_significand[23:18];
  end

  // ==========================================================================
  // M2 : two carry-save adds, lower product sum, sticky
  // ==========================================================================

  // Products at their weights
  logic [47:0] row_0;
  logic [47:0] row_1;
  logic [47:0] row_2;
  logic [47:0] row_3;

  assign row_0 = {18'd0, m1_product_0};
  assign row_1 = {12'd0, m1_product_1, 6'd0};
  assign row_2 = {6'd0, m1_product_2, 12'd0};
  assign row_3 = {m1_product_3, 18'd0};

  // Four rows to two
  logic [47:0] first_sum;
  logic [47:0] first_majority;
  logic [47:0] first_carry;
  logic [47:0] second_sum;
  logic [47:0] second_majority;
  logic [47:0] second_carry;

  assign first_sum = row_0 ^ row_1 ^ row_2;
  assign first_majority = (row_0 & row_1) | (row_0 & row_2) | (row_1 & row_2);
  assign first_carry = {first_majority[46:0], 1'b0};
  assign second_sum = first_sum ^ first_carry ^ row_3;
  assign second_majority = (first_sum & first_carry) | (first_sum & row_3) | (first_carry & row_3);
  assign second_carry = {second_majority[46:0], 1'b0};

  // The two rows are added up to product bit 30 here and above it in M3,
  // so that M2 and M3 each hold a carry chain of similar length.
  logic [30:0] lower_sum;

  assign lower_sum = {1'b0, second_sum[29:0]} + {1'b0, second_carry[29:0]};

  // No two rows overlap above bit 41, so the carry row ends at bit 42
  logic        m2_sign;
  logic        m2_nan;
  logic        m2_inf;
  logic        m2_zero;
  logic [9:0]  m2_exponent;
  logic [17:0] m2_upper_sum;
  logic [12:0] m2_upper_carry;
  logic        m2_lower_carry;
  logic [7:0]  m2_middle;
  logic        m2_sticky;

  always_ff @(posedge clk) begin
    m2_sign        <= m1_sign;
    m2_nan         <= m1_nan;
    m2_inf         <= m1_inf;
    m2_zero        <= m1_zero;
    m2_exponent    <= m1_exponent;
    m2_upper_sum   <= second_sum[47:30];
    m2_upper_carry <= second_carry[42:30];
    m2_lower_carry <= lower_sum[30];
    m2_middle      <= lower_sum[29:22];
    m2_sticky      <= |lower_sum[21:0];
  end

  // ==========================================================================
  // M3 : upper product sum, normalize, round to nearest even, pack
  // ==========================================================================

  logic [17:0] upper_sum;
  logic [25:0] product_top;
  logic        high_half;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [22:0] fraction;
  logic        rounding_carry;
  logic [9:0]  exponent;
  logic        underflow;
  logic        overflow;

  assign upper_sum = m2_upper_sum + {5'd0, m2_upper_carry} + {17'd0, m2_lower_carry};
  assign product_top = {upper_sum, m2_middle};
  assign high_half = product_top[25];
  assign significand = high_half ? product_top[25:2] : product_top[24:1];
  assign guard = high_half ? product_top[1] : product_top[0];
  assign sticky = m2_sticky | (high_half & product_top[0]);
  assign round_up = guard & (sticky | significand[0]);
  assign fraction = significand[22:0] + {22'd0, round_up};
  assign rounding_carry = round_up & (&significand);

  // A carry out of rounding leaves the fraction field zero, so only the exponent moves
  assign exponent = m2_exponent + {9'd0, high_half} + {9'd0, rounding_carry};
  assign underflow = exponent[9] | (exponent == 10'd0);
  assign overflow = ~exponent[9] & (exponent[8:0] >= 9'd255);

  always_ff @(posedge clk) begin
    if (m2_nan) begin
      result <= QUIET_NAN;
    end else if (m2_inf) begin
      result <= {m2_sign, 8'hFF, 23'd0};
    end else if (m2_zero | underflow) begin
      result <= {m2_sign, 31'd0};
    end else if (overflow) begin
      result <= {m2_sign, 8'hFF, 23'd0};
    end else begin
      result <= {m2_sign, exponent[7:0], fraction};
    end
  end

endmodule
