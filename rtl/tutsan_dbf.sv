// Beamformer top: element input, delay memories, generator, stop gates, four slices and output
module tutsan_dbf
  import dbf_pkg::*;
(
  // West: elements, sample clock, scan
  input  logic                      clk_smp,
  input  logic                      rst_smp_n,
  input  logic [16*N_ELEM-1:0]      elm_data,
  input  logic                      elm_valid,
  input  logic                      elm_sync,
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic                      scan_rst_n,
  input  logic [11:0]               scan_in,
  output logic [11:0]               scan_out,

  // East: beam link
  input  logic                      clk_lnk,
  input  logic                      rst_lnk_n,
  output logic [31:0]               lnk_data,
  output logic [3:0]                lnk_tag,
  output logic                      lnk_valid,

  // North: APB3
  input  logic                      clk_apb,
  input  logic                      rst_apb_n,
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [15:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr
);

  // Resets
  logic rst_smp_sync_n;
  logic rst_apb_sync_n;
  logic rst_lnk_sync_n;
  logic rst_lnk_port_n;
  logic rst_bm_n;

  // Frame timing
  logic [16*N_ELEM-1:0] smp_data;
  logic smp_write;
  logic [7:0] wr_ptr;
  logic holdback_done;
  logic sync_start;
  logic running;
  logic [5:0] round_cycle;
  logic [1:0] period_round;
  logic [2:0] word_phase;
  logic read_enable;
  logic [1:0] read_phase;
  logic [N_BEAM-1:0] dint_switch;
  logic [N_BEAM-1:0] frm_sync;

  // Registers
  logic [N_BEAM-1:0] ctrl_beam_en;
  logic ctrl_track_en;
  logic ctrl_bank;
  logic sts_sync_err;
  logic sts_valid_err;
  logic sts_clamp;
  logic sts_fifo_drop;
  logic [N_BEAM-1:0] sts_joined;
  logic sts_loaded;
  logic drop_count_inc;

  // Track table port
  logic tbl_req;
  logic tbl_write;
  logic [5:0] tbl_addr;
  logic [63:0] tbl_wdata;
  logic tbl_ack;
  logic [63:0] tbl_rdata;

  // Beam clocks
  logic [N_BEAM-1:0] clk_bm;
  logic [N_BEAM-1:0] wake_req;
  logic [N_BEAM-1:0] wake_open;
  logic [N_BEAM-1:0] frm_restart;
  logic [N_BEAM-1:0] beam_on;
  logic [N_BEAM-1:0] beam_live;

  // Delay lines and generator
  logic [N_ELEM-1:0][N_BEAM-1:0][DINT_W-1:0] dint_pending;
  logic [N_ELEM-1:0][N_BEAM-1:0][15:0] line_data;
  logic [N_ELEM-1:0][N_BEAM-1:0] line_valid;
  logic load_period;
  logic [N_BEAM-1:0] gen_valid;
  logic [N_BEAM-1:0][2:0] gen_elem;
  logic [N_BEAM-1:0][FRAC_W-1:0] gen_frac;
  logic [N_BEAM-1:0][GAIN_W-1:0] gen_gain_i;
  logic [N_BEAM-1:0][GAIN_W-1:0] gen_gain_q;
  logic [N_BEAM-1:0] gen_apply;

  // Slices
  logic [N_BEAM-1:0][16*N_ELEM-1:0] slice_smp_data;
  logic [N_BEAM-1:0][N_ELEM-1:0] slice_smp_valid;
  logic [N_BEAM-1:0] cfg_req;
  logic cfg_write;
  logic cfg_sram;
  logic [7:0] cfg_addr;
  logic cfg_half;
  logic [31:0] cfg_wdata;
  logic [N_BEAM-1:0][31:0] cfg_rdata;
  logic [N_BEAM-1:0] cfg_done;
  logic [N_BEAM-1:0] cfg_ready;
  logic [N_BEAM-1:0][WORD_W-1:0] bm_data;
  logic [N_BEAM-1:0] bm_valid;

  // Output FIFO
  logic fifo_wr_en;
  logic [TAG_W+WORD_W-1:0] fifo_wr_data;
  logic fifo_full;
  logic fifo_rd_en;
  logic [TAG_W+WORD_W-1:0] fifo_rd_data;
  logic fifo_empty;
  logic fifo_ready;

  // Reset synchronizers
  // Each reset clears its own domain at once. The output FIFO passes either
  // one to its other side through its own handshake, and the slices
  // synchronize rst_bm_n themselves.
  assign rst_bm_n = scan_mode ? scan_rst_n : rst_smp_n;
  assign rst_lnk_port_n = scan_mode ? scan_rst_n : rst_lnk_n;

  dbf_rst_sync u_rst_smp (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .test_mode(scan_mode),
    .test_rst_n(scan_rst_n),
    .rst_out_n(rst_smp_sync_n)
  );

  dbf_rst_sync u_rst_apb (
    .clk(clk_apb),
    .rst_n(rst_apb_n),
    .test_mode(scan_mode),
    .test_rst_n(scan_rst_n),
    .rst_out_n(rst_apb_sync_n)
  );

  dbf_rst_sync u_rst_lnk (
    .clk(clk_lnk),
    .rst_n(rst_lnk_n),
    .test_mode(scan_mode),
    .test_rst_n(scan_rst_n),
    .rst_out_n(rst_lnk_sync_n)
  );

  // Input and frame timing
  dbf_input u_input (
    .clk(clk_smp),
    .rst_n(rst_smp_sync_n),
    .elm_data(elm_data),
    .elm_valid(elm_valid),
    .elm_sync(elm_sync),
    .smp_data(smp_data),
    .smp_write(smp_write),
    .wr_ptr(wr_ptr),
    .holdback_done(holdback_done),
    .sync_start(sync_start),
    .running(running),
    .round_cycle(round_cycle),
    .period_round(period_round),
    .word_phase(word_phase),
    .read_enable(read_enable),
    .read_phase(read_phase),
    .dint_switch(dint_switch),
    .frm_sync(frm_sync),
    .sts_sync_err(sts_sync_err),
    .sts_valid_err(sts_valid_err)
  );

  // Coarse delay
  for (genvar element = 0; element < N_ELEM; element++) begin : g_delay
    dbf_delay_line u_delay (
      .clk(clk_smp),
      .rst_n(rst_smp_sync_n),
      .smp_data(smp_data[16*element +: 16]),
      .smp_write(smp_write),
      .wr_ptr(wr_ptr),
      .read_enable(read_enable),
      .read_phase(read_phase),
      .dint_switch(dint_switch),
      .beam_on(beam_on),
      .dint_pending(dint_pending[element]),
      .beam_data(line_data[element]),
      .beam_valid(line_valid[element])
    );
  end

  // Track generator
  dbf_track_gen u_track (
    .clk(clk_smp),
    .rst_n(rst_smp_sync_n),
    .sync_start(sync_start),
    .running(running),
    .round_cycle(round_cycle),
    .period_round(period_round),
    .track_en(ctrl_track_en),
    .bank(ctrl_bank),
    .load_period(load_period),
    .sts_clamp(sts_clamp),
    .sts_loaded(sts_loaded),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .dint_pending(dint_pending),
    .beam_on(beam_on),
    .frm_sync(frm_sync),
    .frm_restart(frm_restart),
    .gen_valid(gen_valid),
    .gen_elem(gen_elem),
    .gen_frac(gen_frac),
    .gen_gain_i(gen_gain_i),
    .gen_gain_q(gen_gain_q),
    .gen_apply(gen_apply)
  );

  // Stop gates
  dbf_clk_ctrl u_clk_ctrl (
    .clk_smp(clk_smp),
    .rst_n(rst_smp_sync_n),
    .scan_mode(scan_mode),
    .beam_en(ctrl_beam_en),
    .wake_req(wake_req),
    .wake_open(wake_open),
    .clk_bm(clk_bm),
    .frm_restart(frm_restart),
    .beam_on(beam_on),
    .beam_live(beam_live)
  );

  // Registers
  dbf_apb_regs u_regs (
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_sync_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_sync_n),
    .ctrl_beam_en(ctrl_beam_en),
    .ctrl_track_en(ctrl_track_en),
    .ctrl_bank(ctrl_bank),
    .sts_sync_err(sts_sync_err),
    .sts_valid_err(sts_valid_err),
    .sts_clamp(sts_clamp),
    .sts_fifo_drop(sts_fifo_drop),
    .sts_joined(sts_joined),
    .sts_loaded(sts_loaded),
    .drop_count_inc(drop_count_inc),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_sram(cfg_sram),
    .cfg_addr(cfg_addr),
    .cfg_half(cfg_half),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata0(cfg_rdata[0]),
    .cfg_rdata1(cfg_rdata[1]),
    .cfg_rdata2(cfg_rdata[2]),
    .cfg_rdata3(cfg_rdata[3]),
    .cfg_done(cfg_done),
    .cfg_ready(cfg_ready),
    .wake_req(wake_req),
    .wake_open(wake_open)
  );

  // Beam slices
  for (genvar beam = 0; beam < N_BEAM; beam++) begin : g_slice_bus
    for (genvar element = 0; element < N_ELEM; element++) begin : g_element
      assign slice_smp_data[beam][16*element +: 16] = line_data[element][beam];
      assign slice_smp_valid[beam][element] = line_valid[element][beam];
    end
  end

  dbf_slice u_slice0 (
    .clk_bm(clk_bm[0]),
    .rst_bm_n(rst_bm_n),
    .smp_data(slice_smp_data[0]),
    .smp_valid(slice_smp_valid[0]),
    .frm_sync(frm_sync[0]),
    .frm_restart(frm_restart[0]),
    .gen_valid(gen_valid[0]),
    .gen_elem(gen_elem[0]),
    .gen_frac(gen_frac[0]),
    .gen_gain_i(gen_gain_i[0]),
    .gen_gain_q(gen_gain_q[0]),
    .gen_apply(gen_apply[0]),
    .cfg_req(cfg_req[0]),
    .cfg_write(cfg_write),
    .cfg_sram(cfg_sram),
    .cfg_addr(cfg_addr),
    .cfg_half(cfg_half),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[0]),
    .cfg_done(cfg_done[0]),
    .cfg_ready(cfg_ready[0]),
    .bm_data(bm_data[0]),
    .bm_valid(bm_valid[0]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  dbf_slice u_slice1 (
    .clk_bm(clk_bm[1]),
    .rst_bm_n(rst_bm_n),
    .smp_data(slice_smp_data[1]),
    .smp_valid(slice_smp_valid[1]),
    .frm_sync(frm_sync[1]),
    .frm_restart(frm_restart[1]),
    .gen_valid(gen_valid[1]),
    .gen_elem(gen_elem[1]),
    .gen_frac(gen_frac[1]),
    .gen_gain_i(gen_gain_i[1]),
    .gen_gain_q(gen_gain_q[1]),
    .gen_apply(gen_apply[1]),
    .cfg_req(cfg_req[1]),
    .cfg_write(cfg_write),
    .cfg_sram(cfg_sram),
    .cfg_addr(cfg_addr),
    .cfg_half(cfg_half),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[1]),
    .cfg_done(cfg_done[1]),
    .cfg_ready(cfg_ready[1]),
    .bm_data(bm_data[1]),
    .bm_valid(bm_valid[1]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  dbf_slice u_slice2 (
    .clk_bm(clk_bm[2]),
    .rst_bm_n(rst_bm_n),
    .smp_data(slice_smp_data[2]),
    .smp_valid(slice_smp_valid[2]),
    .frm_sync(frm_sync[2]),
    .frm_restart(frm_restart[2]),
    .gen_valid(gen_valid[2]),
    .gen_elem(gen_elem[2]),
    .gen_frac(gen_frac[2]),
    .gen_gain_i(gen_gain_i[2]),
    .gen_gain_q(gen_gain_q[2]),
    .gen_apply(gen_apply[2]),
    .cfg_req(cfg_req[2]),
    .cfg_write(cfg_write),
    .cfg_sram(cfg_sram),
    .cfg_addr(cfg_addr),
    .cfg_half(cfg_half),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[2]),
    .cfg_done(cfg_done[2]),
    .cfg_ready(cfg_ready[2]),
    .bm_data(bm_data[2]),
    .bm_valid(bm_valid[2]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  dbf_slice u_slice3 (
    .clk_bm(clk_bm[3]),
    .rst_bm_n(rst_bm_n),
    .smp_data(slice_smp_data[3]),
    .smp_valid(slice_smp_valid[3]),
    .frm_sync(frm_sync[3]),
    .frm_restart(frm_restart[3]),
    .gen_valid(gen_valid[3]),
    .gen_elem(gen_elem[3]),
    .gen_frac(gen_frac[3]),
    .gen_gain_i(gen_gain_i[3]),
    .gen_gain_q(gen_gain_q[3]),
    .gen_apply(gen_apply[3]),
    .cfg_req(cfg_req[3]),
    .cfg_write(cfg_write),
    .cfg_sram(cfg_sram),
    .cfg_addr(cfg_addr),
    .cfg_half(cfg_half),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[3]),
    .cfg_done(cfg_done[3]),
    .cfg_ready(cfg_ready[3]),
    .bm_data(bm_data[3]),
    .bm_valid(bm_valid[3]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  // Top scan chains are stitched in the layout
  assign scan_out[11:8] = '0;

  // Output merge, FIFO and link
  dbf_out_merge u_merge (
    .clk(clk_smp),
    .rst_n(rst_smp_sync_n),
    .running(running),
    .round_cycle(round_cycle),
    .period_round(period_round),
    .word_phase(word_phase),
    .holdback_done(holdback_done),
    .load_period(load_period),
    .beam_live(beam_live),
    .bm_data(bm_data),
    .bm_valid(bm_valid),
    .fifo_ready(fifo_ready),
    .fifo_full(fifo_full),
    .fifo_wr_en(fifo_wr_en),
    .fifo_wr_data(fifo_wr_data),
    .sts_fifo_drop(sts_fifo_drop),
    .drop_count_inc(drop_count_inc),
    .sts_joined(sts_joined)
  );

  dbf_async_fifo #(
    .WIDTH(TAG_W + WORD_W),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo (
    .clk_wr(clk_smp),
    .rst_wr_n(rst_smp_sync_n),
    .wr_en(fifo_wr_en),
    .wr_data(fifo_wr_data),
    .wr_full(fifo_full),
    .wr_ready(fifo_ready),
    .clk_rd(clk_lnk),
    .rst_rd_n(rst_lnk_sync_n),
    .rst_rd_port_n(rst_lnk_port_n),
    .rd_en(fifo_rd_en),
    .rd_data(fifo_rd_data),
    .rd_empty(fifo_empty)
  );

  dbf_link_out u_link (
    .clk_lnk(clk_lnk),
    .rst_n(rst_lnk_sync_n),
    .rd_empty(fifo_empty),
    .rd_data(fifo_rd_data),
    .rd_en(fifo_rd_en),
    .lnk_data(lnk_data),
    .lnk_tag(lnk_tag),
    .lnk_valid(lnk_valid)
  );

endmodule
