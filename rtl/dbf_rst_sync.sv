// Reset synchronizer: asynchronous assertion, release on the second edge.
// In scan modes the synchronizer is bypassed and the test reset drives the
// domain directly, so every reset comes from the test pin.
module dbf_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_out_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  assign rst_out_n = test_mode ? test_rst_n : held;

endmodule
