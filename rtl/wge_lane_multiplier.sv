// ============================================================================
// wge_lane_multiplier.sv    BF16 product to exact FP32, two stages
// ============================================================================
module wge_lane_multiplier (
  input  logic        clk,
  input  logic        m1_valid,
  input  logic        m2_valid,
  input  logic [15:0] activation,
  input  logic [15:0] gradient,
  output logic [31:0] product
);

  localparam logic [31:0] QUIET_NAN      = 32'h7FC0_0000;
  localparam logic [9:0]  EXPONENT_BIAS  = 10'd127;
  // Biased exponent sums at or above this give 2^128 or more
  localparam logic [9:0]  OVERFLOW_SUM   = 10'd382;

  // ==========================================================================
  // Stage M1: classify operands, partial products
  // ==========================================================================
  logic        activation_zero;
  logic        activation_top;
  logic        activation_nan;
  logic        activation_inf;
  logic        gradient_zero;
  logic        gradient_top;
  logic        gradient_nan;
  logic        gradient_inf;
  logic        m1_nan;
  logic        m1_inf;
  logic        m1_zero;
  logic [11:0] m1_low;
  logic [11:0] m1_high;
  logic [8:0]  m1_exponent;

  assign activation_zero = activation[14:7] == 8'h00;
  assign activation_top  = activation[14:7] == 8'hFF;
  assign activation_nan  = activation_top && (activation[6:0] != 7'd0);
  assign activation_inf  = activation_top && (activation[6:0] == 7'd0);
  assign gradient_zero   = gradient[14:7] == 8'h00;
  assign gradient_top    = gradient[14:7] == 8'hFF;
  assign gradient_nan    = gradient_top && (gradient[6:0] != 7'd0);
  assign gradient_inf    = gradient_top && (gradient[6:0] == 7'd0);

  // zero times infinity
  assign m1_nan = activation_nan || gradient_nan
               || (activation_inf && gradient_zero)
               || (gradient_inf && activation_zero);
  assign m1_inf  = activation_inf || gradient_inf;
  assign m1_zero = activation_zero || gradient_zero;

  // 8x8 as two 8x4 halves, added in M2
  assign m1_low      = {1'b1, activation[6:0]} * gradient[3:0];
  assign m1_high     = {1'b1, activation[6:0]} * {1'b1, gradient[6:4]};
  assign m1_exponent    = {1'b0, activation[14:7]} + {1'b0, gradient[14:7]};

  logic        m2_sign;
  logic        m2_nan;
  logic        m2_inf;
  logic        m2_zero;
  logic [11:0] m2_low;
  logic [11:0] m2_high;
  logic [8:0]  m2_exponent;

  always_ff @(posedge clk) begin
    if (m1_valid) begin
      m2_sign        <= activation[15] ^ gradient[15];
      m2_nan         <= m1_nan;
      m2_inf         <= m1_inf;
      m2_zero        <= m1_zero;
      m2_low         <= m1_low;
      m2_high        <= m1_high;
      m2_exponent    <= m1_exponent;
    end
  end

  // ==========================================================================
  // Stage M2: add partial products, normalise, range limits, pack
  // ==========================================================================
  logic [15:0] significand;
  logic        carry;
  logic [9:0]  exponent_sum;
  logic [7:0]  exponent_biased;
  logic [22:0] fraction;
  logic [31:0] result;

  assign significand     = {4'd0, m2_low} + {m2_high, 4'd0};
  assign carry           = significand[15];
  assign exponent_sum    = {1'b0, m2_exponent} + {9'd0, carry};
  assign exponent_biased = exponent_sum[7:0] - EXPONENT_BIAS[7:0];
  assign fraction        = carry ? {significand[14:0], 8'd0} : {significand[13:0], 9'd0};

  always_comb begin
    if (m2_nan) begin
      result = QUIET_NAN;
    end else if (m2_inf || (exponent_sum >= OVERFLOW_SUM)) begin
      result = {m2_sign, 8'hFF, 23'd0};
    end else if (m2_zero || (exponent_sum <= EXPONENT_BIAS)) begin
      result = {m2_sign, 31'd0};
    end else begin
      result = {m2_sign, exponent_biased, fraction};
    end
  end

  always_ff @(posedge clk) begin
    if (m2_valid) begin
      product <= result;
    end
  end

endmodule
