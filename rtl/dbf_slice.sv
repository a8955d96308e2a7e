// Beam slice, which interpolates, rotates and sums the elements of one beam
module dbf_slice
  import dbf_pkg::*;
(
  input  logic                      clk_bm,
  input  logic                      rst_bm_n,

  // Delayed samples of this beam
  input  logic [16*N_ELEM-1:0]      smp_data,
  input  logic [N_ELEM-1:0]         smp_valid,

  // Frame timing
  input  logic                      frm_sync,
  input  logic                      frm_restart,

  // Track updates, one element per cycle
  input  logic                      gen_valid,
  input  logic [2:0]                gen_elem,
  input  logic [FRAC_W-1:0]         gen_frac,
  input  logic [GAIN_W-1:0]         gen_gain_i,
  input  logic [GAIN_W-1:0]         gen_gain_q,
  input  logic                      gen_apply,

  // Coefficient memory access
  input  logic                      cfg_req,
  input  logic                      cfg_write,
  input  logic                      cfg_sram,
  input  logic [7:0]                cfg_addr,
  input  logic                      cfg_half,
  input  logic [31:0]               cfg_wdata,
  output logic [31:0]               cfg_rdata,
  output logic                      cfg_done,
  output logic                      cfg_ready,

  // Beam word
  output logic [31:0]               bm_data,
  output logic                      bm_valid,

  // Scan
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic [1:0]                scan_in,
  output logic [1:0]                scan_out
);

  localparam int SUM_W = 28;

  // Reset
  logic rst_n;

  dbf_rst_sync u_rst_sync (
    .clk(clk_bm),
    .rst_n(rst_bm_n),
    .test_mode(scan_mode),
    .test_rst_n(rst_bm_n),
    .rst_out_n(rst_n)
  );

  // Input registers
  logic [16*N_ELEM-1:0] smp_data_reg;
  logic [N_ELEM-1:0]    smp_valid_reg;
  logic                 frm_sync_reg;
  logic                 frm_restart_reg;
  logic                 gen_valid_reg;
  logic [2:0]           gen_elem_reg;
  logic [FRAC_W-1:0]    gen_frac_reg;
  logic [GAIN_W-1:0]    gen_gain_i_reg;
  logic [GAIN_W-1:0]    gen_gain_q_reg;
  logic                 gen_apply_reg;
  logic                 cfg_req_reg;
  logic                 cfg_write_reg;
  logic                 cfg_sram_reg;
  logic [7:0]           cfg_addr_reg;
  logic                 cfg_half_reg;
  logic [31:0]          cfg_wdata_reg;

  always_ff @(posedge clk_bm or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_reg <= '0;
      frm_sync_reg <= 1'b0;
      frm_restart_reg <= 1'b0;
      gen_valid_reg <= 1'b0;
      gen_apply_reg <= 1'b0;
      cfg_req_reg <= 1'b0;
    end else begin
      smp_valid_reg <= smp_valid;
      frm_sync_reg <= frm_sync;
      frm_restart_reg <= frm_restart;
      gen_valid_reg <= gen_valid;
      gen_apply_reg <= gen_apply;
      cfg_req_reg <= cfg_req;
    end
  end

  always_ff @(posedge clk_bm) begin
    smp_data_reg <= smp_data;
    gen_elem_reg <= gen_elem;
    gen_frac_reg <= gen_frac;
    gen_gain_i_reg <= gen_gain_i;
    gen_gain_q_reg <= gen_gain_q;
    cfg_write_reg <= cfg_write;
    cfg_sram_reg <= cfg_sram;
    cfg_addr_reg <= cfg_addr;
    cfg_half_reg <= cfg_half;
    cfg_wdata_reg <= cfg_wdata;
  end

  // Control
  logic [FETCH_SLOTS-1:0]            fetch_select;
  logic                        fetch_odd;
  logic [FETCH_SLOTS-1:0]            window_load;
  logic [FETCH_SLOTS-1:0]            odd_next;
  logic                        ref_slot;
  logic                        apply_edge;
  logic                        apply;
  logic                        sum_load;
  logic                        output_valid;
  logic [1:0]                  access_request;
  logic [1:0]                  access_grant;
  logic [63:0]                 access_wdata;
  logic [1:0][63:0]            sram_rdata;

  dbf_slice_ctrl u_ctrl (
    .clk(clk_bm),
    .rst_n(rst_n),
    .frm_sync(frm_sync_reg),
    .frm_restart(frm_restart_reg),
    .gen_apply(gen_apply_reg),
    .smp_valid(smp_valid_reg),
    .fetch_select(fetch_select),
    .fetch_odd(fetch_odd),
    .window_load(window_load),
    .odd_next(odd_next),
    .ref_slot(ref_slot),
    .apply_edge(apply_edge),
    .apply(apply),
    .sum_load(sum_load),
    .output_valid(output_valid),
    .cfg_req(cfg_req_reg),
    .cfg_write(cfg_write_reg),
    .cfg_sram(cfg_sram_reg),
    .cfg_half(cfg_half_reg),
    .cfg_wdata(cfg_wdata_reg),
    .cfg_rdata(cfg_rdata),
    .cfg_done(cfg_done),
    .cfg_ready(cfg_ready),
    .access_request(access_request),
    .access_grant(access_grant),
    .access_wdata(access_wdata),
    .sram_rdata(sram_rdata)
  );

  // Coefficient fetch
  // Elements 0 to 2 on coefficient SRAM 0, 3 to 5 on SRAM 1
  logic [N_ELEM-1:0]             carry;
  logic [N_ELEM-1:0][GAIN_W-1:0] rotation_gain_i;
  logic [N_ELEM-1:0][GAIN_W-1:0] rotation_gain_q;

  dbf_coef_fetch #(
    .BASE(0),
    .ELEMENTS(FETCH_SLOTS)
  ) u_fetch0 (
    .clk(clk_bm),
    .rst_n(rst_n),
    .gen_valid(gen_valid_reg),
    .gen_elem(gen_elem_reg),
    .gen_frac(gen_frac_reg),
    .gen_gain_i(gen_gain_i_reg),
    .gen_gain_q(gen_gain_q_reg),
    .apply(apply),
    .apply_edge(apply_edge),
    .fetch_select(fetch_select),
    .fetch_odd(fetch_odd),
    .access_request(access_request[0]),
    .access_write(cfg_write_reg),
    .access_addr(cfg_addr_reg),
    .access_wdata(access_wdata),
    .access_grant(access_grant[0]),
    .rdata(sram_rdata[0]),
    .carry(carry[FETCH_SLOTS-1:0]),
    .rotation_gain_i(rotation_gain_i[FETCH_SLOTS-1:0]),
    .rotation_gain_q(rotation_gain_q[FETCH_SLOTS-1:0])
  );

  dbf_coef_fetch #(
    .BASE(FETCH_SLOTS),
    .ELEMENTS(FETCH_SLOTS)
  ) u_fetch1 (
    .clk(clk_bm),
    .rst_n(rst_n),
    .gen_valid(gen_valid_reg),
    .gen_elem(gen_elem_reg),
    .gen_frac(gen_frac_reg),
    .gen_gain_i(gen_gain_i_reg),
    .gen_gain_q(gen_gain_q_reg),
    .apply(apply),
    .apply_edge(apply_edge),
    .fetch_select(fetch_select),
    .fetch_odd(fetch_odd),
    .access_request(access_request[1]),
    .access_write(cfg_write_reg),
    .access_addr(cfg_addr_reg),
    .access_wdata(access_wdata),
    .access_grant(access_grant[1]),
    .rdata(sram_rdata[1]),
    .carry(carry[N_ELEM-1:FETCH_SLOTS]),
    .rotation_gain_i(rotation_gain_i[N_ELEM-1:FETCH_SLOTS]),
    .rotation_gain_q(rotation_gain_q[N_ELEM-1:FETCH_SLOTS])
  );

  // Interpolators
  logic [N_ELEM-1:0][YR_W-1:0] yr_i;
  logic [N_ELEM-1:0][YR_W-1:0] yr_q;

  for (genvar element = 0; element < N_ELEM; element++) begin : g_element
    dbf_interp #(
      .SLOT_START(element % FETCH_SLOTS == 0)
    ) u_interp (
      .clk(clk_bm),
      .rst_n(rst_n),
      .push(smp_valid_reg[element]),
      .sample(smp_data_reg[16*element +: 16]),
      .window_load(window_load[element % FETCH_SLOTS]),
      .coef_word(sram_rdata[element / FETCH_SLOTS][N_TAP*TAP_W-1:0]),
      .ref_slot(ref_slot),
      .odd_next(odd_next[element % FETCH_SLOTS]),
      .carry(carry[element]),
      .yr_i(yr_i[element]),
      .yr_q(yr_q[element])
    );
  end

  // Rotators
  // Element 0 of each rotator is ready seven cycles after its window load
  logic signed [SUM_W-1:0] sum0_i;
  logic signed [SUM_W-1:0] sum0_q;
  logic signed [SUM_W-1:0] sum1_i;
  logic signed [SUM_W-1:0] sum1_q;

  // Rotator 0 carries the rounding constant of the beam sum
  dbf_rotator #(
    .ELEMENTS(FETCH_SLOTS),
    .SUM_W(SUM_W),
    .ROUND(256)
  ) u_rotator0 (
    .clk(clk_bm),
    .rst_n(rst_n),
    .start(window_load[0]),
    .yr_i(yr_i[FETCH_SLOTS-1:0]),
    .yr_q(yr_q[FETCH_SLOTS-1:0]),
    .gain_i(rotation_gain_i[FETCH_SLOTS-1:0]),
    .gain_q(rotation_gain_q[FETCH_SLOTS-1:0]),
    .sum_i(sum0_i),
    .sum_q(sum0_q)
  );

  dbf_rotator #(
    .ELEMENTS(FETCH_SLOTS),
    .SUM_W(SUM_W),
    .ROUND(0)
  ) u_rotator1 (
    .clk(clk_bm),
    .rst_n(rst_n),
    .start(window_load[0]),
    .yr_i(yr_i[N_ELEM-1:FETCH_SLOTS]),
    .yr_q(yr_q[N_ELEM-1:FETCH_SLOTS]),
    .gain_i(rotation_gain_i[N_ELEM-1:FETCH_SLOTS]),
    .gain_q(rotation_gain_q[N_ELEM-1:FETCH_SLOTS]),
    .sum_i(sum1_i),
    .sum_q(sum1_q)
  );

  // Beam sum
  dbf_beam_sum #(
    .SUM_W(SUM_W)
  ) u_beam_sum (
    .clk(clk_bm),
    .rst_n(rst_n),
    .sum_load(sum_load),
    .output_valid(output_valid),
    .sum0_i(sum0_i),
    .sum0_q(sum0_q),
    .sum1_i(sum1_i),
    .sum1_q(sum1_q),
    .bm_data(bm_data),
    .bm_valid(bm_valid)
  );

  // Scan
  // The chains are stitched in the layout, so the RTL only ties the output.
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic scan_unused;
  assign scan_unused = scan_en ^ (^scan_in);
  // verilator lint_on UNUSEDSIGNAL

endmodule
