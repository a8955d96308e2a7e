// Coefficient fetch for the three elements of one coefficient SRAM. It keeps
// each element's pending and active fraction and gain, and reads one word per
// element and output in the slot that the control selects. Coefficient port
// accesses take any cycle without a fetch. The gain used by the rotator is a
// copy taken at every apply edge, so it is the gain that was in force when the
// same output was fetched.
module dbf_coef_fetch
  import dbf_pkg::*;
#(
  parameter int BASE = 0,
  parameter int ELEMENTS = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                gen_valid,
  input  logic [2:0]                          gen_elem,
  input  logic [FRAC_W-1:0]                   gen_frac,
  input  logic [GAIN_W-1:0]                   gen_gain_i,
  input  logic [GAIN_W-1:0]                   gen_gain_q,
  input  logic                                apply,
  input  logic                                apply_edge,

  input  logic [ELEMENTS-1:0]                 fetch_select,
  input  logic                                fetch_odd,

  input  logic                                access_request,
  input  logic                                access_write,
  input  logic [7:0]                          access_addr,
  input  logic [63:0]                         access_wdata,
  output logic                                access_grant,

  output logic [63:0]                         rdata,
  output logic [ELEMENTS-1:0]                 carry,
  output logic [ELEMENTS-1:0][GAIN_W-1:0]     rotation_gain_i,
  output logic [ELEMENTS-1:0][GAIN_W-1:0]     rotation_gain_q
);

  logic [FRAC_W-1:0] pending_frac [ELEMENTS];
  logic [GAIN_W-1:0] pending_gain_i [ELEMENTS];
  logic [GAIN_W-1:0] pending_gain_q [ELEMENTS];
  logic [FRAC_W-1:0] active_frac [ELEMENTS];
  logic [GAIN_W-1:0] active_gain_i [ELEMENTS];
  logic [GAIN_W-1:0] active_gain_q [ELEMENTS];
  logic [GAIN_W-1:0] held_gain_i [ELEMENTS];
  logic [GAIN_W-1:0] held_gain_q [ELEMENTS];

  // Element updates
  for (genvar q = 0; q < ELEMENTS; q++) begin : g_element
    always_ff @(posedge clk) begin
      if (gen_valid && gen_elem == 3'(BASE + q)) begin
        pending_frac[q] <= gen_frac;
        pending_gain_i[q] <= gen_gain_i;
        pending_gain_q[q] <= gen_gain_q;
      end

      if (apply) begin
        active_frac[q] <= pending_frac[q];
        active_gain_i[q] <= pending_gain_i[q];
        active_gain_q[q] <= pending_gain_q[q];
      end

      if (apply_edge) begin
        held_gain_i[q] <= active_gain_i[q];
        held_gain_q[q] <= active_gain_q[q];
      end
    end

    assign carry[q] = active_frac[q][FRAC_W-1];
    assign rotation_gain_i[q] = held_gain_i[q];
    assign rotation_gain_q[q] = held_gain_q[q];
  end

  // Fetch phase
  // Slot 0 loads its address on the apply edge itself, so the new fraction is
  // taken from the pending register in that cycle.
  logic              fetching;
  logic [FRAC_W-1:0] fetch_frac;

  always_comb begin
    fetch_frac = '0;
    for (int q = 0; q < ELEMENTS; q++) begin
      if (fetch_select[q]) begin
        fetch_frac = fetch_frac | (apply ? pending_frac[q] : active_frac[q]);
      end
    end
  end

  assign fetching = |fetch_select;
  assign access_grant = access_request && !fetching;

  // SRAM port registers
  logic       sram_enable;
  logic       sram_write;
  logic [7:0] sram_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= fetching || access_grant;
      sram_write <= access_grant && access_write;
    end
  end

  always_ff @(posedge clk) begin
    if (fetching) begin
      sram_addr <= {fetch_frac[FRAC_W-1] ^ fetch_odd, fetch_frac[FRAC_W-2:0]};
    end else if (access_grant) begin
      sram_addr <= access_addr;
    end
  end

  dbf_ram_coef u_ram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .addr(sram_addr),
    .wdata(access_wdata),
    .rdata(rdata)
  );

endmodule
