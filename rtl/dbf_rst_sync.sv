// Reset synchronizer: asynchronous assertion, release on the second edge.
// In scan modes the test reset drives both the domain and the synchronizer's
// own flops, so a functional reset that moves during shift changes nothing in
// the chains.
module dbf_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_out_n
);

  logic flop_rst_n;
  logic meta;
  logic held;

  assign flop_rst_n = test_mode ? test_rst_n : rst_n;

  always_ff @(posedge clk or negedge flop_rst_n) begin
    if (!flop_rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  assign rst_out_n = test_mode ? test_rst_n : held;

endmodule
