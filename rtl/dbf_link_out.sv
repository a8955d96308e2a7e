// Link output: pops one FIFO word per clk_lnk cycle and presents it from registers
module dbf_link_out (
  input  logic        clk_lnk,
  input  logic        rst_n,
  input  logic        rd_empty,
  input  logic [35:0] rd_data,
  output logic        rd_en,
  output logic [31:0] lnk_data,
  output logic [3:0]  lnk_tag,
  output logic        lnk_valid
);

  assign rd_en = ~rd_empty;

  // The word register loads only on a pop, because the FIFO output is settled
  // only once the synchronized write pointer has passed it.
  always_ff @(posedge clk_lnk or negedge rst_n) begin
    if (!rst_n) begin
      lnk_valid <= 1'b0;
      lnk_data <= '0;
      lnk_tag <= '0;
    end else begin
      lnk_valid <= rd_en;
      if (rd_en) begin
        lnk_tag <= rd_data[35:32];
        lnk_data <= rd_data[31:0];
      end
    end
  end

endmodule
