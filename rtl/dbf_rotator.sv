// Complex gain and partial sum for the elements of one coefficient SRAM.
// The outputs of the elements are ready in consecutive cycles, starting in
// the cycle after start. We register the four products of an element first,
// then add its rotated sample to the sum.
module dbf_rotator
  import dbf_pkg::*;
#(
  parameter int ELEMENTS = 4,
  parameter int SUM_W = 28,
  parameter int ROUND = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                               start,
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
  // 15 bits carry yr and 25 bits carry each product.
  localparam int VALUE_W = YR_W - 1;
  localparam int PRODUCT_W = 25;
  localparam int SLOT_CYCLES = FRAME_CYCLES / 2;

  // Element ring
  logic [SLOT_CYCLES-1:0] slot;
  logic [ELEMENTS-1:0]    select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (start) begin
      slot <= SLOT_CYCLES'(1);
    end else begin
      slot <= {slot[SLOT_CYCLES-2:0], slot[SLOT_CYCLES-1]};
    end
  end

  assign select = slot[ELEMENTS-1:0];

  // Element select
  logic signed [VALUE_W-1:0] value_i;
  logic signed [VALUE_W-1:0] value_q;
  logic signed [GAIN_W-1:0] weight_i;
  logic signed [GAIN_W-1:0] weight_q;

  always_comb begin
    value_i = '0;
    value_q = '0;
    weight_i = '0;
    weight_q = '0;
    for (int e = 0; e < ELEMENTS; e++) begin
      if (select[e]) begin
        value_i = value_i | yr_i[e][VALUE_W-1:0];
        value_q = value_q | yr_q[e][VALUE_W-1:0];
        weight_i = weight_i | gain_i[e];
        weight_q = weight_q | gain_q[e];
      end
    end
  end

  // Products
  logic signed [PRODUCT_W-1:0] product_ii;
  logic signed [PRODUCT_W-1:0] product_qq;
  logic signed [PRODUCT_W-1:0] product_iq;
  logic signed [PRODUCT_W-1:0] product_qi;
  logic                        product_valid;
  logic                        product_first;

  always_ff @(posedge clk) begin
    product_ii <= value_i * weight_i;
    product_qq <= value_q * weight_q;
    product_iq <= value_i * weight_q;
    product_qi <= value_q * weight_i;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      product_valid <= |select;
      product_first <= select[0];
    end
  end

  // Partial sum
  logic signed [SUM_W-1:0] base_i;
  logic signed [SUM_W-1:0] base_q;

  assign base_i = product_first ? SUM_W'(ROUND) : sum_i;
  assign base_q = product_first ? SUM_W'(ROUND) : sum_q;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_i <= base_i + SUM_W'(product_ii) - SUM_W'(product_qq);
      sum_q <= base_q + SUM_W'(product_iq) + SUM_W'(product_qi);
    end
  end

endmodule
