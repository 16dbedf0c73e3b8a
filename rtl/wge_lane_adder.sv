// ============================================================================
// wge_lane_adder.sv    FP32 accumulate adder of one product slot
// ============================================================================
module wge_lane_adder (
  input  logic        clk,
  input  logic        a1_valid,
  input  logic        a2_valid,
  input  logic [31:0] accumulator,
  input  logic [31:0] product,
  output logic [31:0] sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // ==========================================================================
  // Stage A1: classify, order by exponent, exponent difference
  // ==========================================================================
  logic        x_sign;
  logic        y_sign;
  logic [7:0]  x_exponent;
  logic [7:0]  y_exponent;
  logic        x_zero;
  logic        y_zero;
  logic        x_nan;
  logic        y_nan;
  logic        x_inf;
  logic        y_inf;
  logic        swap;
  logic [7:0]  x_minus_y;
  logic [7:0]  y_minus_x;
  logic [7:0]  difference;
  logic        special;
  logic [31:0] special_value;

  assign x_sign     = accumulator[31];
  assign y_sign     = product[31];
  assign x_exponent = accumulator[30:23];
  assign y_exponent = product[30:23];

  // Banks never hold subnormals, so a zero exponent field is taken as zero
  assign x_zero = x_exponent == 8'h00;
  assign y_zero = y_exponent == 8'h00;
  assign x_nan  = (x_exponent == 8'hFF) && (accumulator[22:0] != 23'd0);
  assign y_nan  = (y_exponent == 8'hFF) && (product[22:0] != 23'd0);
  assign x_inf  = (x_exponent == 8'hFF) && (accumulator[22:0] == 23'd0);
  assign y_inf  = (y_exponent == 8'hFF) && (product[22:0] == 23'd0);

  // Ordering by exponent alone leaves equal exponents to A2, which takes the
  // reverse difference when the second significand is the larger one.
  logic reverse_order;

  assign reverse_order = (x_exponent == y_exponent)
                      && (x_sign != y_sign)
                      && (product[22:0] > accumulator[22:0]);
  assign swap          = y_exponent > x_exponent;
  assign x_minus_y     = x_exponent - y_exponent;
  assign y_minus_x     = y_exponent - x_exponent;
  assign difference    = swap ? y_minus_x : x_minus_y;

  // Trailing zeros of each extended significand (three zero bits below;
  // 31 for zero), so that A2 finds the sticky bit by one compare with the
  // shift.
  function automatic logic [4:0] trailing_zeros(input logic [23:0] significand);
    logic [23:0] lowest;
    lowest         = significand & (~significand + 24'd1);
    trailing_zeros = (significand == 24'd0) ? 5'd31 : 5'd0;
    for (int k = 0; k < 24; k++) begin
      if (lowest[k]) begin
        trailing_zeros = trailing_zeros | 5'(k + 3);
      end
    end
  endfunction

  logic [4:0] x_trailing;
  logic [4:0] y_trailing;

  assign x_trailing = trailing_zeros({!x_zero, accumulator[22:0]});
  assign y_trailing = trailing_zeros({!y_zero, product[22:0]});

  // infinities, NaN and two zeros
  always_comb begin
    special       = 1'b1;
    special_value = QUIET_NAN;
    if (x_nan || y_nan || (x_inf && y_inf && (x_sign != y_sign))) begin
      special_value = QUIET_NAN;
    end else if (x_inf) begin
      special_value = {x_sign, 8'hFF, 23'd0};
    end else if (y_inf) begin
      special_value = {y_sign, 8'hFF, 23'd0};
    end else if (x_zero && y_zero) begin
      special_value = {x_sign && y_sign, 31'd0};
    end else begin
      special = 1'b0;
    end
  end

  logic        a2_special;
  logic [31:0] a2_special_value;
  logic        a2_sign_larger;
  logic        a2_sign_smaller;
  logic [7:0]  a2_exponent;
  logic [23:0] a2_larger;
  logic [23:0] a2_smaller;
  logic [4:0]  a2_shift;
  logic [4:0]  a2_trailing;
  logic        a2_reverse;

  always_ff @(posedge clk) begin
    if (a1_valid) begin
      a2_reverse       <= reverse_order;
      a2_special       <= special;
      a2_special_value <= special_value;
      a2_sign_larger   <= swap ? y_sign : x_sign;
      a2_sign_smaller  <= swap ? x_sign : y_sign;
      a2_exponent      <= swap ? y_exponent : x_exponent;
      a2_larger        <= swap ? {1'b1, product[22:0]} : {!x_zero, accumulator[22:0]};
      a2_smaller       <= swap ? {!x_zero, accumulator[22:0]} : {!y_zero, product[22:0]};
      a2_shift         <= (difference > 8'd31) ? 5'd31 : difference[4:0];
      a2_trailing      <= swap ? x_trailing : y_trailing;
    end
  end

  // ==========================================================================
  // Stage A2: align the smaller operand, add or subtract
  // ==========================================================================
  // Three bits below the significand (guard, round, sticky) are enough for
  // round to nearest even.
  logic        subtract;
  logic [26:0] smaller_extended;
  logic [26:0] shifted;
  logic        sticky;
  logic [26:0] aligned;
  logic [27:0] forward;
  logic [27:0] reverse;
  logic [27:0] total;
  logic        sign;

  assign subtract         = a2_sign_larger ^ a2_sign_smaller;
  assign smaller_extended = {a2_smaller, 3'b000};
  assign shifted          = smaller_extended >> a2_shift;
  assign sticky           = a2_trailing < a2_shift;
  assign aligned          = {shifted[26:1], shifted[0] | sticky};

  // With equal exponents the forward difference can be negative; the exact
  // reverse difference is taken then, with the smaller operand's sign.
  assign forward = subtract ? ({1'b0, a2_larger, 3'b000} - {1'b0, aligned})
                            : ({1'b0, a2_larger, 3'b000} + {1'b0, aligned});
  assign reverse = {1'b0, aligned} - {1'b0, a2_larger, 3'b000};
  assign total   = a2_reverse ? reverse : forward;
  assign sign    = a2_reverse ? a2_sign_smaller : a2_sign_larger;

  logic        a3_special;
  logic [31:0] a3_special_value;
  logic        a3_sign;
  logic [7:0]  a3_exponent;
  logic [27:0] a3_total;

  always_ff @(posedge clk) begin
    if (a2_valid) begin
      a3_special       <= a2_special;
      a3_special_value <= a2_special_value;
      a3_sign          <= sign;
      a3_exponent      <= a2_exponent;
      a3_total         <= total;
    end
  end

  // ==========================================================================
  // Stage A3: normalise, round to nearest even, flush, pack
  // ==========================================================================
  logic        carry_out;
  logic [25:0] normalised;
  logic [4:0]  leading_zeros;
  logic [22:0] fraction;
  logic        guard;
  logic        rest;
  logic        round_up;
  logic        round_carry;
  logic [22:0] rounded;
  logic [9:0]  exponent;

  assign carry_out = a3_total[27];

  // leading zeros and left shift together, halving the window each step
  logic [26:0] shift_16;
  logic [26:0] shift_8;
  logic [26:0] shift_4;
  logic [26:0] shift_2;

  assign leading_zeros[4] = a3_total[26:11] == 16'd0;
  assign shift_16         = leading_zeros[4] ? {a3_total[10:0], 16'd0} : a3_total[26:0];
  assign leading_zeros[3] = shift_16[26:19] == 8'd0;
  assign shift_8          = leading_zeros[3] ? {shift_16[18:0], 8'd0} : shift_16;
  assign leading_zeros[2] = shift_8[26:23] == 4'd0;
  assign shift_4          = leading_zeros[2] ? {shift_8[22:0], 4'd0} : shift_8;
  assign leading_zeros[1] = shift_4[26:25] == 2'd0;
  assign shift_2          = leading_zeros[1] ? {shift_4[24:0], 2'd0} : shift_4;
  assign leading_zeros[0] = !shift_2[26];
  assign normalised       = leading_zeros[0] ? {shift_2[24:0], 1'b0} : shift_2[25:0];

  always_comb begin
    if (carry_out) begin
      fraction = a3_total[26:4];
      guard    = a3_total[3];
      rest     = |a3_total[2:0];
      exponent = {2'b00, a3_exponent} + 10'd1;
    end else begin
      fraction = normalised[25:3];
      guard    = normalised[2];
      rest     = |normalised[1:0];
      exponent = {2'b00, a3_exponent} - {5'd0, leading_zeros};
    end
  end

  // A carry out of the fraction makes the significand 2.0: exponent plus one
  assign round_up               = guard && (rest || fraction[0]);
  assign {round_carry, rounded} = {1'b0, fraction} + {23'd0, round_up};

  logic [9:0] exponent_rounded;

  assign exponent_rounded = exponent + {9'd0, round_carry};

  // Results below 2^-126 are exact here, so flushing after rounding is safe
  always_comb begin
    if (a3_special) begin
      sum = a3_special_value;
    end else if (a3_total == 28'd0) begin
      sum = 32'd0;
    end else if (!exponent_rounded[9] && (exponent_rounded >= 10'd255)) begin
      sum = {a3_sign, 8'hFF, 23'd0};
    end else if (exponent_rounded[9] || (exponent_rounded == 10'd0)) begin
      sum = {a3_sign, 31'd0};
    end else begin
      sum = {a3_sign, exponent_rounded[7:0], rounded};
    end
  end

endmodule
