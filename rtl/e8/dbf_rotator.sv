// Complex gain and partial sum for the four elements of one coefficient SRAM.
// The elements' outputs are ready in consecutive cycles and each is held for
// exactly one cycle, so the fourth is ready in step 3 of the six. Two
// multipliers form three real products per element: k1 = (yr_i + yr_q)*gi,
// k2 = yr_i*(gq - gi) and k3 = yr_q*(gi + gq), with I = k1 - k3 and
// Q = k1 + k2, so both sums are complete at the end of step 5 as before.
module dbf_rotator
  import dbf_pkg::*;
#(
  parameter int ELEMENTS = 4,
  parameter int SUM_W = 28,
  parameter int ROUND = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                start,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ELEMENTS-1:0][YR_W-1:0]       yr_i,
  input  logic [ELEMENTS-1:0][YR_W-1:0]       yr_q,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [ELEMENTS-1:0][GAIN_W-1:0]     gain_i,
  input  logic [ELEMENTS-1:0][GAIN_W-1:0]     gain_q,

  output logic signed [SUM_W-1:0]             sum_i,
  output logic signed [SUM_W-1:0]             sum_q
);

  // Six taps of ten bits on 8-bit samples keep |yr| at or below 12,288, so
  // 15 bits carry yr and 16 its pair sum. Gain sums and differences take 12.
  localparam int VALUE_W = YR_W - 1;
  localparam int PAIR_W = VALUE_W + 1;
  localparam int WEIGHT_W = GAIN_W + 1;
  localparam int STEPS = FRAME_CYCLES / 2;

  if (ELEMENTS != 4 || STEPS != 6) begin : g_size_check
    $error("dbf_rotator takes four elements in six steps");
  end

  // Step ring
  // step[s] is high in cycle s of the rotation; element s is ready in step s.
  logic [STEPS-1:0] step;
  logic [STEPS-1:0] step_next;

  assign step_next = start ? STEPS'(1) : {step[STEPS-2:0], step[STEPS-1]};

  // Product schedule
  //   step  multiplier 0           multiplier 1
  //   0     k2 of 0, live          -k3 of 0, live
  //   1     k1 of 0, bank A        k2 of 1, live
  //   2     k1 of 1, bank B        -k3 of 1, bank B
  //   3     k1 of 2, bank A        k2 of 3, live
  //   4     k1 of 3, bank B        -k3 of 3, bank B
  //   5     -k3 of 2, bank A       k2 of 2, bank A
  // The selects come from registers loaded with the next step's decode.
  logic first;
  logic m0_live;
  logic m0_bank_a;
  logic m0_negate;
  logic m0_to_q;
  logic m1_live0;
  logic m1_live1;
  logic m1_live3;
  logic m1_bank_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      first <= 1'b0;
      m0_live <= 1'b0;
      m0_bank_a <= 1'b0;
      m0_negate <= 1'b0;
      m0_to_q <= 1'b0;
      m1_live0 <= 1'b0;
      m1_live1 <= 1'b0;
      m1_live3 <= 1'b0;
      m1_bank_b <= 1'b0;
    end else begin
      step <= step_next;
      first <= step_next[0];
      m0_live <= step_next[0];
      m0_bank_a <= step_next[1] || step_next[3] || step_next[5];
      m0_negate <= step_next[5];
      m0_to_q <= !step_next[5];
      m1_live0 <= step_next[0];
      m1_live1 <= step_next[1];
      m1_live3 <= step_next[3];
      m1_bank_b <= step_next[2] || step_next[4];
    end
  end

  // Gain sums and differences
  // The held gains change only at the end of an apply-edge cycle, which is
  // never the cycle before a ready step, so a copy taken every cycle matches
  // the gains of the ready step itself.
  logic signed [WEIGHT_W-1:0] live_sum0;
  logic signed [WEIGHT_W-1:0] live_diff0;
  logic signed [WEIGHT_W-1:0] live_diff1;
  logic signed [WEIGHT_W-1:0] live_diff3;

  function automatic logic signed [WEIGHT_W-1:0] gain_sum(input logic [GAIN_W-1:0] gi, input logic [GAIN_W-1:0] gq);
    return WEIGHT_W'(signed'(gi)) + WEIGHT_W'(signed'(gq));
  endfunction

  function automatic logic signed [WEIGHT_W-1:0] gain_diff(input logic [GAIN_W-1:0] gi, input logic [GAIN_W-1:0] gq);
    return WEIGHT_W'(signed'(gq)) - WEIGHT_W'(signed'(gi));
  endfunction

  always_ff @(posedge clk) begin
    live_sum0 <= gain_sum(gain_i[0], gain_q[0]);
    live_diff0 <= gain_diff(gain_i[0], gain_q[0]);
    live_diff1 <= gain_diff(gain_i[1], gain_q[1]);
    live_diff3 <= gain_diff(gain_i[3], gain_q[3]);
  end

  // Operand banks
  // Bank A takes element 0 in step 0 and element 2 in step 2, and bank B
  // takes element 1 in step 1 and element 3 in step 3.
  logic signed [VALUE_W-1:0]  a_i;
  logic signed [VALUE_W-1:0]  a_q;
  logic signed [PAIR_W-1:0]   a_pair;
  logic signed [GAIN_W-1:0]   a_gi;
  logic signed [WEIGHT_W-1:0] a_sum;
  logic signed [WEIGHT_W-1:0] a_diff;
  logic signed [VALUE_W-1:0]  b_q;
  logic signed [PAIR_W-1:0]   b_pair;
  logic signed [GAIN_W-1:0]   b_gi;
  logic signed [WEIGHT_W-1:0] b_sum;

  logic [VALUE_W-1:0] a_in_i;
  logic [VALUE_W-1:0] a_in_q;
  logic [GAIN_W-1:0]  a_in_gi;
  logic [GAIN_W-1:0]  a_in_gq;
  logic [VALUE_W-1:0] b_in_i;
  logic [VALUE_W-1:0] b_in_q;
  logic [GAIN_W-1:0]  b_in_gi;
  logic [GAIN_W-1:0]  b_in_gq;

  assign a_in_i = step[0] ? yr_i[0][VALUE_W-1:0] : yr_i[2][VALUE_W-1:0];
  assign a_in_q = step[0] ? yr_q[0][VALUE_W-1:0] : yr_q[2][VALUE_W-1:0];
  assign a_in_gi = step[0] ? gain_i[0] : gain_i[2];
  assign a_in_gq = step[0] ? gain_q[0] : gain_q[2];
  assign b_in_i = step[1] ? yr_i[1][VALUE_W-1:0] : yr_i[3][VALUE_W-1:0];
  assign b_in_q = step[1] ? yr_q[1][VALUE_W-1:0] : yr_q[3][VALUE_W-1:0];
  assign b_in_gi = step[1] ? gain_i[1] : gain_i[3];
  assign b_in_gq = step[1] ? gain_q[1] : gain_q[3];

  always_ff @(posedge clk) begin
    if (step[0] || step[2]) begin
      a_i <= a_in_i;
      a_q <= a_in_q;
      a_pair <= PAIR_W'(signed'(a_in_i)) + PAIR_W'(signed'(a_in_q));
      a_gi <= a_in_gi;
      a_sum <= gain_sum(a_in_gi, a_in_gq);
      a_diff <= gain_diff(a_in_gi, a_in_gq);
    end

    if (step[1] || step[3]) begin
      b_q <= b_in_q;
      b_pair <= PAIR_W'(signed'(b_in_i)) + PAIR_W'(signed'(b_in_q));
      b_gi <= b_in_gi;
      b_sum <= gain_sum(b_in_gi, b_in_gq);
    end
  end

  // Operand select
  // A negated product -yr_q*s is taken as yr_q*~s + yr_q, so no negation
  // stands behind the multipliers.
  logic signed [PAIR_W-1:0]   value0;
  logic signed [WEIGHT_W-1:0] weight0;
  logic signed [VALUE_W-1:0]  value1;
  logic signed [WEIGHT_W-1:0] weight1;
  logic signed [VALUE_W-1:0]  correction;

  always_comb begin
    if (m0_live) begin
      value0 = PAIR_W'(signed'(yr_i[0][VALUE_W-1:0]));
      weight0 = live_diff0;
    end else if (m0_negate) begin
      value0 = PAIR_W'(a_q);
      weight0 = ~a_sum;
    end else if (m0_bank_a) begin
      value0 = a_pair;
      weight0 = WEIGHT_W'(a_gi);
    end else begin
      value0 = b_pair;
      weight0 = WEIGHT_W'(b_gi);
    end

    if (m1_live0) begin
      value1 = yr_q[0][VALUE_W-1:0];
      weight1 = ~live_sum0;
    end else if (m1_live1) begin
      value1 = yr_i[1][VALUE_W-1:0];
      weight1 = live_diff1;
    end else if (m1_live3) begin
      value1 = yr_i[3][VALUE_W-1:0];
      weight1 = live_diff3;
    end else if (m1_bank_b) begin
      value1 = b_q;
      weight1 = ~b_sum;
    end else begin
      value1 = a_i;
      weight1 = a_diff;
    end

    if (m0_negate) begin
      correction = a_q;
    end else if (m1_live0 || m1_bank_b) begin
      correction = value1;
    end else begin
      correction = '0;
    end
  end

  // Products and sums
  // Multiplier 1 alternates between the sums, -k3 to I in even steps and k2
  // to Q in odd ones. Multiplier 0 adds k1 to both, and its k2 and -k3 to
  // one each.
  logic signed [PAIR_W+WEIGHT_W-1:0]  product0;
  logic signed [VALUE_W+WEIGHT_W-1:0] product1;
  logic                               m1_to_i;
  logic signed [SUM_W-1:0]            base_i;
  logic signed [SUM_W-1:0]            base_q;
  logic signed [SUM_W-1:0]            add0_i;
  logic signed [SUM_W-1:0]            add0_q;
  logic signed [SUM_W-1:0]            add1_i;
  logic signed [SUM_W-1:0]            add1_q;

  assign product0 = value0 * weight0;
  assign product1 = value1 * weight1;
  assign m1_to_i = m1_live0 || m1_bank_b;

  assign base_i = first ? SUM_W'(ROUND) : sum_i;
  assign base_q = first ? '0 : sum_q;
  assign add0_i = m0_live ? '0 : SUM_W'(product0);
  assign add0_q = m0_to_q ? SUM_W'(product0) : '0;
  assign add1_i = m1_to_i ? SUM_W'(product1) : '0;
  assign add1_q = m1_to_i ? '0 : SUM_W'(product1);

  always_ff @(posedge clk) begin
    sum_i <= base_i + add0_i + add1_i + SUM_W'(correction);
    sum_q <= base_q + add0_q + add1_q;
  end

endmodule
