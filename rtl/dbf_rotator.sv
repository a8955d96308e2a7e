// Complex gain and partial sum for the three elements of one coefficient SRAM.
// The elements' outputs are ready in consecutive cycles, starting six cycles
// after start, and each is held for exactly one cycle. Two multipliers form
// the twelve real products in the six cycles of an output: for each element a
// cycle A adds yr_i*gi - yr_q*gq to the I sum, and a cycle B adds
// yr_i*gq + yr_q*gi to the Q sum.
module dbf_rotator
  import dbf_pkg::*;
#(
  parameter int ELEMENTS = 3,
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
  // 15 bits carry yr and its negation.
  localparam int VALUE_W = YR_W - 1;
  localparam int PRODUCT_W = VALUE_W + GAIN_W;
  localparam int STEPS = FRAME_CYCLES / 2;

  if (2 * ELEMENTS != STEPS) begin : g_size_check
    $error("dbf_rotator needs two cycles for each element of an output");
  end

  // Step ring
  // step[s] is high in cycle s of the rotation, the cycle in which element
  // s is ready from its interpolator.
  logic [STEPS-1:0] step;
  logic [STEPS-1:0] step_next;

  assign step_next = start ? STEPS'(1) : {step[STEPS-2:0], step[STEPS-1]};

  // Selects decoded a cycle early
  // The schedule is fixed, so the operand select, the cycle kind, the first
  // pair and the I sum's load come from registers that take the next step's
  // decode, and no decode stands between the ring and the multipliers.
  logic select_b;
  logic cycle_b;
  logic first_pair;
  logic load_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      select_b <= 1'b0;
      cycle_b <= 1'b0;
      first_pair <= 1'b0;
      load_i <= 1'b0;
    end else begin
      step <= step_next;
      select_b <= step_next[2] || step_next[3];
      cycle_b <= step_next[1] || step_next[3] || step_next[5];
      first_pair <= step_next[0] || step_next[1];
      load_i <= step_next[0] || step_next[2] || step_next[4];
    end
  end

  // Held operands
  // Element 0 is used as it arrives and from hold_a in the next cycle.
  // Element 1 arrives in step 1 and is used from hold_b in steps 2 and 3.
  // Element 2 arrives in step 2, after element 0 has left hold_a, and is
  // used from hold_a in steps 4 and 5.
  logic [VALUE_W-1:0] hold_a_i;
  logic [VALUE_W-1:0] hold_a_q;
  logic [GAIN_W-1:0]  hold_a_gi;
  logic [GAIN_W-1:0]  hold_a_gq;
  logic [VALUE_W-1:0] hold_b_i;
  logic [VALUE_W-1:0] hold_b_q;
  logic [GAIN_W-1:0]  hold_b_gi;
  logic [GAIN_W-1:0]  hold_b_gq;

  always_ff @(posedge clk) begin
    if (step[0]) begin
      hold_a_i <= yr_i[0][VALUE_W-1:0];
      hold_a_q <= yr_q[0][VALUE_W-1:0];
      hold_a_gi <= gain_i[0];
      hold_a_gq <= gain_q[0];
    end else if (step[2]) begin
      hold_a_i <= yr_i[2][VALUE_W-1:0];
      hold_a_q <= yr_q[2][VALUE_W-1:0];
      hold_a_gi <= gain_i[2];
      hold_a_gq <= gain_q[2];
    end

    if (step[1]) begin
      hold_b_i <= yr_i[1][VALUE_W-1:0];
      hold_b_q <= yr_q[1][VALUE_W-1:0];
      hold_b_gi <= gain_i[1];
      hold_b_gq <= gain_q[1];
    end
  end

  // Operand select
  logic [VALUE_W-1:0] value_i;
  logic [VALUE_W-1:0] value_q;
  logic [GAIN_W-1:0]  element_gi;
  logic [GAIN_W-1:0]  element_gq;

  always_comb begin
    if (step[0]) begin
      value_i = yr_i[0][VALUE_W-1:0];
      value_q = yr_q[0][VALUE_W-1:0];
      element_gi = gain_i[0];
      element_gq = gain_q[0];
    end else if (select_b) begin
      value_i = hold_b_i;
      value_q = hold_b_q;
      element_gi = hold_b_gi;
      element_gq = hold_b_gq;
    end else begin
      value_i = hold_a_i;
      value_q = hold_a_q;
      element_gi = hold_a_gi;
      element_gq = hold_a_gq;
    end
  end

  // Products
  // Cycle A: yr_i*gi - yr_q*gq. Cycle B: yr_i*gq + yr_q*gi. Cycle A takes
  // -yr_q*gq as yr_q*~gq + yr_q, so no negation stands in front of the
  // multipliers and both products stay in one multiply-accumulate.
  logic signed [VALUE_W-1:0] factor_i;
  logic signed [VALUE_W-1:0] factor_q;
  logic signed [GAIN_W-1:0]  weight_i;
  logic signed [GAIN_W-1:0]  weight_q;
  logic signed [VALUE_W-1:0] correction;

  assign factor_i = value_i;
  assign factor_q = value_q;
  assign weight_i = cycle_b ? element_gq : element_gi;
  assign weight_q = cycle_b ? element_gi : ~element_gq;
  assign correction = cycle_b ? '0 : value_q;

  logic signed [PRODUCT_W-1:0] product_i;
  logic signed [PRODUCT_W-1:0] product_q;

  assign product_i = factor_i * weight_i;
  assign product_q = factor_q * weight_q;

  // Partial sums
  // Each sum starts from the rounding constant at its element 0.
  logic signed [SUM_W-1:0] base;
  logic signed [SUM_W-1:0] total;

  assign base = first_pair ? SUM_W'(ROUND) : cycle_b ? sum_q : sum_i;
  assign total = base + SUM_W'(product_i) + SUM_W'(product_q) + SUM_W'(correction);

  always_ff @(posedge clk) begin
    if (load_i) begin
      sum_i <= total;
    end
    if (cycle_b) begin
      sum_q <= total;
    end
  end

endmodule
