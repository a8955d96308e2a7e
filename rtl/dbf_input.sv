// Element input register and the frame timing of the top. The first sync after
// reset starts a 36-cycle round counter and every later sync restarts it, so
// round_cycle counts from the cycle in which the sync sample is at the ports.
// The delay switch strobes and the four frm_sync pins are decoded from it.
module dbf_input
  import dbf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Element ports
  input  logic [16*N_ELEM-1:0]      elm_data,
  input  logic                      elm_valid,
  input  logic                      elm_sync,

  // Delay memory write side
  output logic [16*N_ELEM-1:0]      smp_data,
  output logic                      smp_write,
  output logic [7:0]                wr_ptr,
  output logic                      holdback_done,

  // Frame timing
  output logic                      sync_start,
  output logic                      running,
  output logic [5:0]                round_cycle,
  output logic [1:0]                period_round,
  output logic [2:0]                word_phase,
  output logic                      read_enable,
  output logic [1:0]                read_phase,
  output logic [N_BEAM-1:0]         dint_switch,
  output logic [N_BEAM-1:0]         frm_sync,

  // Status pulses
  output logic                      sts_sync_err,
  output logic                      sts_valid_err
);

  localparam logic [5:0] LAST_CYCLE = 6'(ROUND_CYCLES - 1);

  // Word phase in round cycle 2, so that beam b's word is taken from its slice
  // in word phase b + 1, BM_DELAY + 6 + b cycles after the sync sample.
  localparam logic [2:0] WORD_PHASE_START = 3'(((3 - BM_DELAY) % 6 + 6) % 6);

  // Round cycle of each beam's delay switch, one cycle before its first read
  // of the sample n_u = 9r + 2b + 4. Beam 3 switches in the next round.
  localparam logic [5:0] SWITCH_CYCLE [N_BEAM] = '{6'd15, 6'd25, 6'd34, 6'd7};

  logic [8:0] written_count;
  logic [2:0] valid_gap;
  logic       valid_seen;
  logic [5:0] cycle_next;

  // Input register
  always_ff @(posedge clk) begin
    if (elm_valid) begin
      smp_data <= elm_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_write <= 1'b0;
      sync_start <= 1'b0;
    end else begin
      smp_write <= elm_valid;
      sync_start <= elm_valid & elm_sync;
    end
  end

  // Sample pointer
  // The pointer counts samples at the ports, so during the write it holds the
  // address of the sample in smp_data, and in every other cycle the address of
  // the newest sample that a read in the next cycle can see.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 8'hFF;
    end else if (elm_valid) begin
      wr_ptr <= wr_ptr + 8'd1;
    end
  end

  // Hold-back count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_count <= '0;
      holdback_done <= 1'b0;
    end else if (smp_write && !holdback_done) begin
      written_count <= written_count + 9'd1;
      if (written_count == 9'(HOLDBACK_SAMPLES - 1)) begin
        holdback_done <= 1'b1;
      end
    end
  end

  // Round counter
  assign cycle_next = (round_cycle == LAST_CYCLE) ? 6'd0 : round_cycle + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      round_cycle <= '0;
      period_round <= '0;
      word_phase <= '0;
    end else if (sync_start) begin
      running <= 1'b1;
      round_cycle <= 6'd2;
      period_round <= '0;
      word_phase <= WORD_PHASE_START;
    end else if (running) begin
      round_cycle <= cycle_next;
      word_phase <= (word_phase == 3'd5) ? 3'd0 : word_phase + 3'd1;
      if (round_cycle == LAST_CYCLE && period_round != 2'd3) begin
        period_round <= period_round + 2'd1;
      end
    end
  end

  // Phase of the next cycle, for addresses registered one cycle ahead
  assign read_enable = running | sync_start;
  assign read_phase = sync_start ? 2'd2 : cycle_next[1:0];

  // Delay switch strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dint_switch <= '0;
    end else begin
      for (int beam = 0; beam < N_BEAM; beam++) begin
        dint_switch[beam] <= running && !sync_start && cycle_next == SWITCH_CYCLE[beam];
      end
    end
  end

  // Frame sync to the slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_sync <= '0;
    end else begin
      frm_sync <= {frm_sync[N_BEAM-2:0], sync_start};
    end
  end

  // Pattern checks
  // The sync sample reaches sync_start in cycle 1 of its round, where a sync
  // on a round boundary of the running count finds the counter at 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_gap <= '0;
      valid_seen <= 1'b0;
      sts_sync_err <= 1'b0;
      sts_valid_err <= 1'b0;
    end else begin
      sts_sync_err <= sync_start && running && round_cycle != 6'd1;
      sts_valid_err <= smp_write && valid_seen && valid_gap != 3'(SAMPLE_CYCLES - 1);
      if (smp_write) begin
        valid_gap <= '0;
        valid_seen <= 1'b1;
      end else if (valid_gap != 3'(SAMPLE_CYCLES)) begin
        valid_gap <= valid_gap + 3'd1;
      end
    end
  end

endmodule
