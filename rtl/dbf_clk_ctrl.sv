// Stop gates of the four beam clocks and the restart of the slices. A gate is
// open while its beam is enabled, while the register block wakes the slice, and
// during reset and four cycles after it. The gate enable is a register with no
// reset fed by another one, so it changes only on a clock edge and the latch
// of the gate never passes a runt pulse.
module dbf_clk_ctrl
  import dbf_pkg::*;
(
  input  logic              clk_smp,
  input  logic              rst_n,
  input  logic              scan_mode,

  input  logic [N_BEAM-1:0] beam_en,
  input  logic [N_BEAM-1:0] wake_req,
  output logic [N_BEAM-1:0] wake_open,

  output logic [N_BEAM-1:0] clk_bm,
  output logic [N_BEAM-1:0] frm_restart,
  output logic [N_BEAM-1:0] beam_on,
  output logic [N_BEAM-1:0] beam_live
);

  localparam logic [2:0] HOLD_CYCLES = 3'd4;
  localparam logic [1:0] RESTART_LAST = 2'd3;

  logic [2:0]              hold_count;
  logic                    hold;
  logic [N_BEAM-1:0]       gate_request;
  logic [N_BEAM-1:0]       gate_enable;
  logic [N_BEAM-1:0]       run;
  logic [N_BEAM-1:0][1:0]  open_count;

  // Reset hold
  assign hold = hold_count != 3'd0;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= HOLD_CYCLES;
      gate_request <= '1;
    end else begin
      if (hold) begin
        hold_count <= hold_count - 3'd1;
      end
      gate_request <= beam_en | wake_req | {N_BEAM{hold}};
    end
  end

  // Gate enables, no reset
  always_ff @(posedge clk_smp) begin
    gate_enable <= gate_request;
  end

  for (genvar beam = 0; beam < N_BEAM; beam++) begin : g_gate
    dbf_clk_gate u_gate (
      .clk(clk_smp),
      .enable(gate_enable[beam]),
      .test_enable(scan_mode),
      .gated_clk(clk_bm[beam])
    );
  end

  assign wake_open = gate_enable;

  // Registers that feed a slice follow its clock one cycle ahead of the gate
  assign beam_on = gate_request | gate_enable;

  // Restart
  // The slice's first four edges after the gate opens still see frm_restart,
  // and it is raised again one cycle after the beam is disabled, in time for
  // the last edge before the gate closes.
  assign run = beam_en & gate_enable;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      open_count <= '0;
      frm_restart <= '1;
    end else begin
      for (int beam = 0; beam < N_BEAM; beam++) begin
        if (!run[beam]) begin
          open_count[beam] <= '0;
        end else if (open_count[beam] != RESTART_LAST) begin
          open_count[beam] <= open_count[beam] + 2'd1;
        end
        frm_restart[beam] <= !(run[beam] && open_count[beam] == RESTART_LAST);
      end
    end
  end

  assign beam_live = beam_en & ~frm_restart;

endmodule
