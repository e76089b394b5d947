// Pipelined FP32 adder with four register stages.
// Stage 1 orders the operands by magnitude and decodes the special values, stage 2 aligns the
// smaller significand, stage 3 adds and counts leading zeros, and stage 4 normalizes, rounds to
// nearest even and packs. Subnormal inputs and results are flushed to signed zero, and every NaN
// comes out as the canonical quiet NaN. With copy set, operand a rides the datapath as the larger
// operand against a zero and is taken back raw at the end, so it leaves unchanged.
module are_fp32_add (
  input  logic [3:0]  stage_clk,
  input  logic        copy,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  typedef struct packed {
    logic        copy;
    logic        nan;
    logic        inf;
    logic        sign;
    logic        subtract;
    logic [7:0]  exponent;
    logic [4:0]  shift;
    logic [23:0] larger;
    logic [23:0] smaller;
  } stage1_t;

  typedef struct packed {
    logic        copy;
    logic        nan;
    logic        inf;
    logic        sign;
    logic        zero_sign;
    logic        subtract;
    logic [7:0]  exponent;
    logic [23:0] larger;
    logic [26:0] addend;
  } stage2_t;

  typedef struct packed {
    logic        copy;
    logic        nan;
    logic        inf;
    logic        sign;
    logic        zero_sign;
    logic        zero;
    logic [7:0]  exponent;
    logic [4:0]  lead_zeros;
    logic [26:0] total;
  } stage3_t;

  stage1_t     stage1_d;
  stage1_t     stage1_q;
  stage2_t     stage2_d;
  stage2_t     stage2_q;
  stage3_t     stage3_d;
  stage3_t     stage3_q;
  logic [31:0] stage4_d;
  logic [31:0] stage4_q;

  // Stage 1: unpack, compare, swap
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_normal;
  logic        b_normal;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        a_larger;
  logic [8:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  distance;

  always_comb begin
    a_exponent = a[30:23];
    b_exponent = b[30:23];
    a_normal = |a_exponent;
    b_normal = |b_exponent;
    a_nan = (&a_exponent) & (|a[22:0]);
    b_nan = (&b_exponent) & (|b[22:0]);
    a_inf = (&a_exponent) & ~(|a[22:0]);
    b_inf = (&b_exponent) & ~(|b[22:0]);

    // A copied operand keeps its fraction even when it is subnormal.
    a_significand = {a_normal, a[22:0] & {23{a_normal | copy}}};
    b_significand = {b_normal, b[22:0] & {23{b_normal}}};

    a_larger = copy | (a[30:0] >= b[30:0]);

    // The exponent distance needs only the exponents, so it does not wait for the full compare.
    a_minus_b = {1'b0, a_exponent} - {1'b0, b_exponent};
    b_minus_a = b_exponent - a_exponent;
    distance = a_minus_b[8] ? b_minus_a : a_minus_b[7:0];

    stage1_d.copy = copy;
    stage1_d.nan = ~copy & (a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31])));
    stage1_d.inf = ~copy & (a_inf | b_inf);
    stage1_d.sign = a_larger ? a[31] : b[31];
    stage1_d.subtract = ~copy & (a[31] ^ b[31]);
    stage1_d.exponent = a_larger ? a_exponent : b_exponent;
    stage1_d.shift = (|distance[7:5]) ? 5'd31 : distance[4:0];
    stage1_d.larger = a_larger ? a_significand : b_significand;
    stage1_d.smaller = copy ? 24'd0 : (a_larger ? b_significand : a_significand);
  end

  always_ff @(posedge stage_clk[0]) begin
    stage1_q <= stage1_d;
  end

  // Stage 2: align the smaller significand
  // Window bits 26..3 hold the significand, 2 and 1 are guard and round, 0 is sticky.
  // Every shift from 26 to 31 leaves only the sticky bit.
  logic [25:0] aligned;
  logic [23:0] sticky_mask;
  logic        sticky;

  always_comb begin
    aligned = {stage1_q.smaller, 2'b00} >> stage1_q.shift;
    for (int i = 0; i < 24; i++) begin
      sticky_mask[i] = stage1_q.shift > 5'(i + 2);
    end
    sticky = |(stage1_q.smaller & sticky_mask);

    stage2_d.copy = stage1_q.copy;
    stage2_d.nan = stage1_q.nan;
    stage2_d.inf = stage1_q.inf;
    stage2_d.sign = stage1_q.sign;
    stage2_d.zero_sign = stage1_q.sign & ~stage1_q.subtract;
    stage2_d.subtract = stage1_q.subtract;
    stage2_d.exponent = stage1_q.exponent;
    stage2_d.larger = stage1_q.larger;
    stage2_d.addend = {aligned, sticky} ^ {27{stage1_q.subtract}};
  end

  always_ff @(posedge stage_clk[1]) begin
    stage2_q <= stage2_d;
  end

  // Stage 3: add and count leading zeros
  // The larger operand comes first, so a difference is never negative.
  logic [27:0] total;
  logic [31:0] lzc_in;
  logic [15:0] lzc_valid2;
  logic [15:0] lzc_count2;
  logic [7:0]  lzc_valid4;
  logic [15:0] lzc_count4;
  logic [3:0]  lzc_valid8;
  logic [11:0] lzc_count8;
  logic [1:0]  lzc_valid16;
  logic [7:0]  lzc_count16;
  logic        lzc_valid32;
  logic [4:0]  lzc_count32;

  always_comb begin
    total = {1'b0, stage2_q.larger, 3'b000} + {stage2_q.subtract, stage2_q.addend} + 28'(stage2_q.subtract);

    // Leading zero count as a tree of pairs
    lzc_in = {total, 4'b0000};
    for (int i = 0; i < 16; i++) begin
      lzc_valid2[i] = lzc_in[2 * i + 1] | lzc_in[2 * i];
      lzc_count2[i] = ~lzc_in[2 * i + 1];
    end
    for (int i = 0; i < 8; i++) begin
      lzc_valid4[i] = lzc_valid2[2 * i + 1] | lzc_valid2[2 * i];
      lzc_count4[2 * i +: 2] = lzc_valid2[2 * i + 1] ? {1'b0, lzc_count2[2 * i + 1]} : {1'b1, lzc_count2[2 * i]};
    end
    for (int i = 0; i < 4; i++) begin
      lzc_valid8[i] = lzc_valid4[2 * i + 1] | lzc_valid4[2 * i];
      lzc_count8[3 * i +: 3] = lzc_valid4[2 * i + 1] ? {1'b0, lzc_count4[4 * i + 2 +: 2]} : {1'b1, lzc_count4[4 * i +: 2]};
    end
    for (int i = 0; i < 2; i++) begin
      lzc_valid16[i] = lzc_valid8[2 * i + 1] | lzc_valid8[2 * i];
      lzc_count16[4 * i +: 4] = lzc_valid8[2 * i + 1] ? {1'b0, lzc_count8[6 * i + 3 +: 3]} : {1'b1, lzc_count8[6 * i +: 3]};
    end
    lzc_valid32 = lzc_valid16[1] | lzc_valid16[0];
    lzc_count32 = lzc_valid16[1] ? {1'b0, lzc_count16[7:4]} : {1'b1, lzc_count16[3:0]};

    stage3_d.copy = stage2_q.copy;
    stage3_d.nan = stage2_q.nan;
    stage3_d.inf = stage2_q.inf;
    stage3_d.sign = stage2_q.sign;
    stage3_d.zero_sign = stage2_q.zero_sign;
    stage3_d.zero = ~lzc_valid32;
    stage3_d.exponent = stage2_q.exponent;
    stage3_d.lead_zeros = lzc_count32;
    stage3_d.total = total[26:0];
  end

  always_ff @(posedge stage_clk[2]) begin
    stage3_q <= stage3_d;
  end

  // Stage 4: normalize, round, pack
  // A result below the normal range is always exact, so it needs no rounding before the flush.
  logic [26:0] normalized;
  logic        guard;
  logic        round_sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  exponent_norm;
  logic [9:0]  exponent_final;
  logic        underflow;
  logic        overflow;

  always_comb begin
    // The leading one is shifted out, and a carry out of the fraction bumps the exponent.
    normalized = stage3_q.total << stage3_q.lead_zeros;
    guard = normalized[3];
    round_sticky = |normalized[2:0];
    round_up = guard & (round_sticky | normalized[4]);
    rounded = {1'b0, normalized[26:4]} + 24'(round_up);

    exponent_norm = {2'b00, stage3_q.exponent} + 10'd1 - {5'd0, stage3_q.lead_zeros};
    exponent_final = exponent_norm + 10'(rounded[23]);
    underflow = exponent_norm[9] | (exponent_norm == 10'd0);
    overflow = ~exponent_final[9] & (exponent_final >= 10'd255);

    if (stage3_q.copy) begin
      stage4_d = {stage3_q.sign, stage3_q.exponent, stage3_q.total[25:3]};
    end else if (stage3_q.nan) begin
      stage4_d = QUIET_NAN;
    end else if (stage3_q.inf) begin
      stage4_d = {stage3_q.sign, 8'hFF, 23'd0};
    end else if (stage3_q.zero) begin
      stage4_d = {stage3_q.zero_sign, 31'd0};
    end else if (underflow) begin
      stage4_d = {stage3_q.sign, 31'd0};
    end else if (overflow) begin
      stage4_d = {stage3_q.sign, 8'hFF, 23'd0};
    end else begin
      stage4_d = {stage3_q.sign, exponent_final[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    stage4_q <= stage4_d;
  end

  assign sum = stage4_q;

endmodule
