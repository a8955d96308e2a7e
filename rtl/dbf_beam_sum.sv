// Sum of both rotators, scaled, saturated and registered as the beam word
module dbf_beam_sum
  import dbf_pkg::*;
#(
  parameter int SUM_W = 28
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        sum_load,
  input  logic                        output_valid,
  input  logic signed [SUM_W-1:0]     sum0_i,
  input  logic signed [SUM_W-1:0]     sum0_q,
  input  logic signed [SUM_W-1:0]     sum1_i,
  input  logic signed [SUM_W-1:0]     sum1_q,

  output logic [2*BEAM_W-1:0]         bm_data,
  output logic                        bm_valid
);

  localparam int TOTAL_W = SUM_W + 1;
  localparam int SCALE_SHIFT = 9;
  localparam int SCALED_W = TOTAL_W - SCALE_SHIFT;

  function automatic logic [BEAM_W-1:0] saturate(input logic signed [SCALED_W-1:0] value);
    logic signed [SCALED_W-1:0] high;
    logic signed [SCALED_W-1:0] low;
    high = SCALED_W'((1 <<< (BEAM_W - 1)) - 1);
    low = -high - 1;
    if (value > high) begin
      return {1'b0, {(BEAM_W-1){1'b1}}};
    end else if (value < low) begin
      return {1'b1, {(BEAM_W-1){1'b0}}};
    end
    return value[BEAM_W-1:0];
  endfunction

  // The rounding constant is already in the sum of rotator 0.
  // verilator lint_off UNUSEDSIGNAL
  logic signed [TOTAL_W-1:0]  total_i;
  logic signed [TOTAL_W-1:0]  total_q;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [SCALED_W-1:0] scaled_i;
  logic signed [SCALED_W-1:0] scaled_q;

  assign total_i = TOTAL_W'(sum0_i) + TOTAL_W'(sum1_i);
  assign total_q = TOTAL_W'(sum0_q) + TOTAL_W'(sum1_q);
  assign scaled_i = total_i[TOTAL_W-1:SCALE_SHIFT];
  assign scaled_q = total_q[TOTAL_W-1:SCALE_SHIFT];

  always_ff @(posedge clk) begin
    if (sum_load) begin
      bm_data <= {saturate(scaled_q), saturate(scaled_i)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bm_valid <= 1'b0;
    end else begin
      bm_valid <= sum_load && output_valid;
    end
  end

endmodule
