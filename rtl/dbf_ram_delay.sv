// Coarse delay memory, 256 samples of 16 bits. Port A writes samples and
// reads the sample restored after a falling integer delay; port B serves
// the beams' regular reads.
module dbf_ram_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_addr,
  input  logic [15:0] a_wdata,
  output logic [15:0] a_rdata,
  input  logic        b_enable,
  input  logic [7:0]  b_addr,
  output logic [15:0] b_rdata
);

  // The kit's two-port memory has no collision logic and its model returns
  // the old word, so a read of the address being written must never happen.
  // The reset input serves only this check, which is armed by the first
  // reset: the ports are not judged in an arbitrary state before it.
  logic armed = 1'b0;

  always_ff @(negedge rst_n) begin
    armed <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !armed) (a_enable && a_write && b_enable) |-> (a_addr != b_addr))
    else $error("delay memory: port B reads the address that port A writes");

  RM_IHPSG13_2P_256x16_c2_bm_bist u_ram (
    .A_CLK(clk),
    .A_MEN(a_enable),
    .A_WEN(a_write),
    .A_REN(a_enable & ~a_write),
    .A_ADDR(a_addr),
    .A_DIN(a_wdata),
    .A_DLY(1'b1),
    .A_DOUT(a_rdata),
    .A_BM({16{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(16'd0),
    .A_BIST_BM(16'd0),
    .B_CLK(clk),
    .B_MEN(b_enable),
    .B_WEN(1'b0),
    .B_REN(b_enable),
    .B_ADDR(b_addr),
    .B_DIN(16'd0),
    .B_DLY(1'b1),
    .B_DOUT(b_rdata),
    .B_BM(16'd0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(16'd0),
    .B_BIST_BM(16'd0)
  );

endmodule
