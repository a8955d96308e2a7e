// Trial form of the E8 rotator with four multipliers, kept for the rotator
// comparison in runs/e8_rotator.rst and not part of any build. Two pairs of
// multipliers each take two elements in the four-product form, pair X
// elements 0 and 2 in steps 0-3 and pair Y elements 1 and 3 in steps 1-4,
// and step 5 adds the two pairs' sums.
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

  localparam int VALUE_W = YR_W - 1;
  localparam int PRODUCT_W = VALUE_W + GAIN_W;
  localparam int STEPS = FRAME_CYCLES / 2;

  logic [STEPS-1:0] step;
  logic [STEPS-1:0] step_next;

  assign step_next = start ? STEPS'(1) : {step[STEPS-2:0], step[STEPS-1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= step_next;
    end
  end

  // Pair X: element 0 live in step 0 and held in step 1, element 2 live in
  // step 2 and held in step 3. Pair Y: element 1 in steps 1 and 2, element 3
  // in steps 3 and 4. The first cycle of each element adds to I, the second
  // to Q.
  logic [VALUE_W-1:0] x_i, x_q, y_i, y_q;
  logic [GAIN_W-1:0]  x_gi, x_gq, y_gi, y_gq;

  always_ff @(posedge clk) begin
    if (step[0] || step[2]) begin
      x_i <= step[0] ? yr_i[0][VALUE_W-1:0] : yr_i[2][VALUE_W-1:0];
      x_q <= step[0] ? yr_q[0][VALUE_W-1:0] : yr_q[2][VALUE_W-1:0];
      x_gi <= step[0] ? gain_i[0] : gain_i[2];
      x_gq <= step[0] ? gain_q[0] : gain_q[2];
    end
    if (step[1] || step[3]) begin
      y_i <= step[1] ? yr_i[1][VALUE_W-1:0] : yr_i[3][VALUE_W-1:0];
      y_q <= step[1] ? yr_q[1][VALUE_W-1:0] : yr_q[3][VALUE_W-1:0];
      y_gi <= step[1] ? gain_i[1] : gain_i[3];
      y_gq <= step[1] ? gain_q[1] : gain_q[3];
    end
  end

  logic signed [VALUE_W-1:0] xv_i, xv_q, yv_i, yv_q;
  logic signed [GAIN_W-1:0]  xg_i, xg_q, yg_i, yg_q;
  logic                      x_cycle_b, y_cycle_b;

  assign x_cycle_b = step[1] || step[3];
  assign y_cycle_b = step[2] || step[4];

  assign xv_i = step[0] ? yr_i[0][VALUE_W-1:0] : step[2] ? yr_i[2][VALUE_W-1:0] : x_i;
  assign xv_q = step[0] ? yr_q[0][VALUE_W-1:0] : step[2] ? yr_q[2][VALUE_W-1:0] : x_q;
  assign xg_i = step[0] ? gain_i[0] : step[2] ? gain_i[2] : x_gi;
  assign xg_q = step[0] ? gain_q[0] : step[2] ? gain_q[2] : x_gq;
  assign yv_i = step[1] ? yr_i[1][VALUE_W-1:0] : step[3] ? yr_i[3][VALUE_W-1:0] : y_i;
  assign yv_q = step[1] ? yr_q[1][VALUE_W-1:0] : step[3] ? yr_q[3][VALUE_W-1:0] : y_q;
  assign yg_i = step[1] ? gain_i[1] : step[3] ? gain_i[3] : y_gi;
  assign yg_q = step[1] ? gain_q[1] : step[3] ? gain_q[3] : y_gq;

  logic signed [PRODUCT_W-1:0] x_p0, x_p1, y_p0, y_p1;

  assign x_p0 = xv_i * (x_cycle_b ? xg_q : xg_i);
  assign x_p1 = xv_q * (x_cycle_b ? xg_i : xg_q);
  assign y_p0 = yv_i * (y_cycle_b ? yg_q : yg_i);
  assign y_p1 = yv_q * (y_cycle_b ? yg_i : yg_q);

  logic signed [SUM_W-1:0] x_sum_i, x_sum_q, y_sum_i, y_sum_q;

  always_ff @(posedge clk) begin
    if (step[0]) x_sum_i <= SUM_W'(x_p0) - SUM_W'(x_p1);
    if (step[2]) x_sum_i <= x_sum_i + SUM_W'(x_p0) - SUM_W'(x_p1);
    if (step[1]) x_sum_q <= SUM_W'(x_p0) + SUM_W'(x_p1);
    if (step[3]) x_sum_q <= x_sum_q + SUM_W'(x_p0) + SUM_W'(x_p1);
    if (step[1]) y_sum_i <= SUM_W'(y_p0) - SUM_W'(y_p1);
    if (step[3]) y_sum_i <= y_sum_i + SUM_W'(y_p0) - SUM_W'(y_p1);
    if (step[2]) y_sum_q <= SUM_W'(y_p0) + SUM_W'(y_p1);
    if (step[4]) y_sum_q <= y_sum_q + SUM_W'(y_p0) + SUM_W'(y_p1);
    if (step[5]) begin
      sum_i <= SUM_W'(ROUND) + x_sum_i + y_sum_i;
      sum_q <= x_sum_q + y_sum_q;
    end
  end

endmodule
