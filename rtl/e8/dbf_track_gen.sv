// Track generator, time-shared over the 32 element-beams. Each 36-cycle round
// reads row 32*bank + 8b + e of the table for element-beam (e, b) in slot
// 8b + e, steps, loads or holds its delay, phase and magnitude, and sends the
// integer delay to the delay lines and fraction and complex gain to slice b.
// The other four table cycles of the round, and every cycle before the first
// sync, serve APB accesses to the table.
module dbf_track_gen
  import dbf_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // Frame timing
  input  logic                                      sync_start,
  input  logic                                      running,
  input  logic [5:0]                                round_cycle,
  input  logic [1:0]                                period_round,

  // Control and status
  input  logic                                      track_en,
  input  logic                                      bank,
  output logic                                      load_period,
  output logic                                      sts_clamp,
  output logic                                      sts_loaded,

  // Table port
  input  logic                                      tbl_req,
  input  logic                                      tbl_write,
  input  logic [5:0]                                tbl_addr,
  input  logic [63:0]                               tbl_wdata,
  output logic                                      tbl_ack,
  output logic [63:0]                               tbl_rdata,

  // Integer delay of every element-beam to the delay lines
  output logic [N_ELEM-1:0][N_BEAM-1:0][DINT_W-1:0] dint_pending,

  // Track updates to the slices
  input  logic [N_BEAM-1:0]                         beam_on,
  input  logic [N_BEAM-1:0]                         frm_sync,
  input  logic [N_BEAM-1:0]                         frm_restart,
  output logic [N_BEAM-1:0]                         gen_valid,
  output logic [N_BEAM-1:0][2:0]                    gen_elem,
  output logic [N_BEAM-1:0][FRAC_W-1:0]             gen_frac,
  output logic [N_BEAM-1:0][GAIN_W-1:0]             gen_gain_i,
  output logic [N_BEAM-1:0][GAIN_W-1:0]             gen_gain_q,
  output logic [N_BEAM-1:0]                         gen_apply
);

  localparam int SLOTS = N_ELEM * N_BEAM;

  // Beams 0 to 3 issue their rows in round cycles 2-9, 10-13 and 15-18,
  // 19-26 and 28-35, and the APB in cycles 0, 1, 14 and 27, so no APB access
  // waits more than 12 cycles. Beam 1 waits a cycle from its element 4 on to
  // split the run between the sync and beam 2's end. Beam 2 must end by 27,
  // so that its last gain reaches the slice before its apply in cycle 35.
  localparam logic [5:0] BEAM_ISSUE [N_BEAM] = '{6'd2, 6'd10, 6'd19, 6'd28};
  localparam int BEAM_SPLIT [N_BEAM] = '{N_ELEM, 4, N_ELEM, N_ELEM};

  // Round cycle before gen_apply reaches slice b: p = 7, 1, 7, 7 of frames
  // 1, 2, 2 and 4 of the round, with slice b running b cycles late.
  localparam logic [5:0] APPLY_CYCLE [N_BEAM] = '{6'd20, 6'd27, 6'd34, 6'd11};

  // Last round cycle at which an apply of the round before the sync is sent
  localparam logic [5:0] STALE_APPLY_CYCLE = 6'd11;

  localparam logic [4:0] LAST_SLOT = 5'(SLOTS - 1);

  // Running state, one entry per slot
  logic [23:0]       dr_state [SLOTS];
  logic [15:0]       pr_state [SLOTS];
  logic [15:0]       mr_state [SLOTS];

  // Load request and round controls
  logic              track_en_last;
  logic              bank_last;
  logic              load_request;
  logic              load_pending;
  logic              bank_active;
  logic              round_start;
  logic              round_load;
  logic              round_track;

  // Table access
  logic              slot_issue;
  logic [4:0]        slot_next;
  logic              apb_issue;
  logic              apb_busy;
  logic              access_gen;
  logic              access_apb;
  logic              access_load;
  logic              access_track;
  logic [4:0]        access_slot;
  logic [5:0]        ram_addr;
  logic [63:0]       ram_rdata;

  // Pipeline
  logic              read_gen;
  logic              read_apb;
  logic              read_load;
  logic              read_track;
  logic [4:0]        read_slot;
  logic [63:0]       row;

  logic              sum_gen;
  logic              sum_load;
  logic              sum_track;
  logic [4:0]        sum_slot;
  logic [23:0]       dr_now;
  logic [15:0]       pr_now;
  logic [15:0]       mr_now;

  logic              limit_gen;
  logic              limit_load;
  logic [4:0]        limit_slot;
  logic [23:0]       dr_sum;
  logic [15:0]       pr_sum;
  logic [16:0]       mr_sum;
  logic              mr_falling;

  logic [23:0]       dr_next;
  logic [15:0]       mr_next;
  logic              dr_low;
  logic              dr_high;
  logic              rom_valid;
  logic [4:0]        rom_slot;
  logic [FRAC_W-1:0] rom_frac;
  logic [9:0]        rom_phase;
  logic [7:0]        rom_mag;
  logic [8:0]        cos_mag;
  logic              cos_neg;
  logic [8:0]        sin_mag;
  logic              sin_neg;

  logic              mul_valid;
  logic [4:0]        mul_slot;
  logic [FRAC_W-1:0] mul_frac;
  logic [7:0]        mul_mag;
  logic [8:0]        mul_cos;
  logic              mul_cos_neg;
  logic [8:0]        mul_sin;
  logic              mul_sin_neg;

  logic              round_valid;
  logic [4:0]        round_slot;
  logic [FRAC_W-1:0] round_frac;
  logic [12:0]       low_i;
  logic [11:0]       high_i;
  logic              negative_i;
  logic [12:0]       low_q;
  logic [11:0]       high_q;
  logic              negative_q;
  logic [GAIN_W-1:0] gain_i;
  logic [GAIN_W-1:0] gain_q;

  // Load requests
  // A request waits for the next sync, whose round 0 is then a load round.
  // load_period stays set for the whole sync period, for the output merge.
  assign load_request = track_en && (!track_en_last || bank != bank_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_en_last <= 1'b0;
      bank_last <= 1'b0;
      load_pending <= 1'b0;
      load_period <= 1'b0;
    end else begin
      track_en_last <= track_en;
      bank_last <= bank;
      if (sync_start) begin
        load_pending <= load_request;
        load_period <= load_pending;
      end else if (load_request) begin
        load_pending <= 1'b1;
      end
    end
  end

  // Slot schedule
  always_comb begin
    slot_issue = 1'b0;
    slot_next = '0;
    for (int beam = 0; beam < N_BEAM; beam++) begin
      for (int element = 0; element < N_ELEM; element++) begin
        if (round_cycle == BEAM_ISSUE[beam] + 6'(element) + 6'(element >= BEAM_SPLIT[beam])) begin
          slot_next = 5'(N_ELEM * beam + element);
          slot_issue = running && !sync_start;
        end
      end
    end
  end

  // Round controls
  // TRACK_EN and the load are taken once per round, as slot 0 is issued, and
  // BANK only in a load round, so the rounds before a load keep reading the
  // old bank.
  assign round_start = slot_issue && slot_next == 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_track <= 1'b0;
      round_load <= 1'b0;
      bank_active <= 1'b0;
    end else if (round_start) begin
      round_track <= track_en;
      round_load <= load_period && period_round == 2'd0;
      if (load_period && period_round == 2'd0) begin
        bank_active <= bank;
      end
    end
  end

  // Table arbitration
  assign apb_issue = tbl_req && !apb_busy && !slot_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_gen <= 1'b0;
      access_apb <= 1'b0;
      apb_busy <= 1'b0;
    end else begin
      access_gen <= slot_issue;
      access_apb <= apb_issue;
      if (apb_issue) begin
        apb_busy <= 1'b1;
      end else if (!tbl_req) begin
        apb_busy <= 1'b0;
      end
    end
  end

  // Slot 0 is issued in the cycle that latches the round controls, so it
  // takes them straight from their sources.
  always_ff @(posedge clk) begin
    if (slot_issue) begin
      access_slot <= slot_next;
      access_load <= round_start ? load_period && period_round == 2'd0 : round_load;
      access_track <= round_start ? track_en : round_track;
    end
  end

  // The APB address and data are held by the register block until the
  // acknowledge, so they go to the memory through the mux alone.
  assign ram_addr = access_apb ? tbl_addr : {bank_active, access_slot};

  dbf_ram_table u_ram (
    .clk(clk),
    .enable(access_gen | access_apb),
    .write(access_apb & tbl_write),
    .addr(ram_addr),
    .wdata(tbl_wdata),
    .rdata(ram_rdata)
  );

  // Row and state read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gen <= 1'b0;
      read_apb <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      read_gen <= access_gen;
      read_apb <= access_apb;
      tbl_ack <= read_apb;
    end
  end

  always_ff @(posedge clk) begin
    if (access_gen) begin
      read_slot <= access_slot;
      read_load <= access_load;
      read_track <= access_track;
    end
    if (read_gen || read_apb) begin
      row <= ram_rdata;
    end
    if (read_gen) begin
      dr_now <= dr_state[read_slot];
      pr_now <= pr_state[read_slot];
      mr_now <= mr_state[read_slot];
    end
  end

  assign tbl_rdata = row;

  // Step, load or hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_gen <= 1'b0;
      limit_gen <= 1'b0;
    end else begin
      sum_gen <= read_gen;
      limit_gen <= sum_gen;
    end
  end

  always_ff @(posedge clk) begin
    if (read_gen) begin
      sum_slot <= read_slot;
      sum_load <= read_load;
      sum_track <= read_track;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_gen) begin
      limit_slot <= sum_slot;
      limit_load <= sum_load;
      mr_falling <= 1'b0;
      if (sum_load) begin
        dr_sum <= {row[15:0], 8'd0};
        pr_sum <= {row[39:30], 6'd0};
        mr_sum <= {1'b0, row[59:52], 8'd0};
      end else if (sum_track) begin
        dr_sum <= dr_now + {{10{row[29]}}, row[29:16]};
        pr_sum <= pr_now + {{4{row[51]}}, row[51:40]};
        mr_sum <= {1'b0, mr_now} + {{13{row[63]}}, row[63:60]};
        mr_falling <= row[63];
      end else begin
        dr_sum <= dr_now;
        pr_sum <= pr_now;
        mr_sum <= {1'b0, mr_now};
      end
    end
  end

  // Clamp and write back
  // The sum of a stepped delay stays within 24 bits, so its integer part
  // alone tells whether it left 2..254.
  assign dr_low = dr_sum[23:16] < DR_MIN[23:16];
  assign dr_high = dr_sum[23:16] > DR_MAX[23:16];
  assign dr_next = dr_low ? DR_MIN : dr_high ? DR_MAX : dr_sum;
  assign mr_next = !mr_sum[16] ? mr_sum[15:0] : mr_falling ? 16'h0000 : 16'hFFFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        dr_state[slot] <= DR_MIN;
        pr_state[slot] <= '0;
        mr_state[slot] <= '0;
      end
    end else if (limit_gen) begin
      dr_state[limit_slot] <= dr_next;
      pr_state[limit_slot] <= pr_sum;
      mr_state[limit_slot] <= mr_next;
    end
  end

  for (genvar element = 0; element < N_ELEM; element++) begin : g_element
    for (genvar beam = 0; beam < N_BEAM; beam++) begin : g_beam
      assign dint_pending[element][beam] = dr_state[N_ELEM * beam + element][23:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_clamp <= 1'b0;
      sts_loaded <= 1'b0;
    end else begin
      sts_clamp <= limit_gen && (dr_low || dr_high);
      if (limit_gen && limit_load && limit_slot == LAST_SLOT) begin
        sts_loaded <= 1'b1;
      end
    end
  end

  // Sine and cosine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rom_valid <= 1'b0;
      mul_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      rom_valid <= limit_gen;
      mul_valid <= rom_valid;
      round_valid <= mul_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (limit_gen) begin
      rom_slot <= limit_slot;
      rom_frac <= dr_next[15:8];
      rom_phase <= pr_sum[15:6];
      rom_mag <= mr_next[15:8];
    end
  end

  dbf_sine_rom u_rom (
    .phase(rom_phase),
    .cos_mag(cos_mag),
    .cos_neg(cos_neg),
    .sin_mag(sin_mag),
    .sin_neg(sin_neg)
  );

  always_ff @(posedge clk) begin
    if (rom_valid) begin
      mul_slot <= rom_slot;
      mul_frac <= rom_frac;
      mul_mag <= rom_mag;
      mul_cos <= cos_mag;
      mul_cos_neg <= cos_neg;
      mul_sin <= sin_mag;
      mul_sin_neg <= sin_neg;
    end
  end

  // Complex gain
  // The product is split at bit 5 of the magnitude from the table, and the two
  // halves, their sign and the rounding constant are added in the next cycle.
  always_ff @(posedge clk) begin
    if (mul_valid) begin
      round_slot <= mul_slot;
      round_frac <= mul_frac;
      low_i <= mul_mag * mul_cos[4:0];
      high_i <= mul_mag * mul_cos[8:5];
      negative_i <= mul_cos_neg;
      low_q <= mul_mag * mul_sin[4:0];
      high_q <= mul_mag * mul_sin[8:5];
      negative_q <= mul_sin_neg;
    end
  end

  // A negative gain is rounded as -(high + low) + 64, formed as the sum of
  // the inverted halves and 66.
  function automatic logic [GAIN_W-1:0] scale(input logic [11:0] high, input logic [12:0] low, input logic negative);
    logic [17:0] high_term;
    logic [17:0] low_term;
    logic [17:0] constant;
    high_term = {1'b0, high, 5'd0} ^ {18{negative}};
    low_term = {5'd0, low} ^ {18{negative}};
    constant = negative ? 18'd66 : 18'd64;
    return GAIN_W'((high_term + low_term + constant) >> 7);
  endfunction

  assign gain_i = scale(high_i, low_i, negative_i);
  assign gain_q = scale(high_q, low_q, negative_q);

  // Slice pins
  // A stopped slice's registers are refreshed in the cycle before its gate
  // opens, so a pulse left over from the stop never reaches it.
  for (genvar beam = 0; beam < N_BEAM; beam++) begin : g_pin
    logic       deliver;
    logic [4:0] beam_elem;
    logic       rejoin_sync;
    logic       apply_hold;

    // Other beams' slots give 8 or more, the lower ones by wrapping round
    assign beam_elem = round_slot - 5'(N_ELEM * beam);
    assign deliver = round_valid && beam_elem < 5'(N_ELEM);

    // A restarting slice joins at the first apply after its sync. Slice 3's
    // apply in cycle 12 of round 0 still belongs to the round before the sync,
    // so applies are held back until that cycle has passed.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rejoin_sync <= 1'b0;
        apply_hold <= 1'b1;
      end else if (frm_restart[beam]) begin
        rejoin_sync <= 1'b0;
        apply_hold <= 1'b1;
      end else begin
        if (frm_sync[beam]) begin
          rejoin_sync <= 1'b1;
        end
        if (rejoin_sync && period_round == 2'd0 && round_cycle == STALE_APPLY_CYCLE) begin
          apply_hold <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gen_valid[beam] <= 1'b0;
        gen_apply[beam] <= 1'b0;
      end else if (beam_on[beam]) begin
        gen_valid[beam] <= deliver;
        gen_apply[beam] <= running && !sync_start && !apply_hold && round_cycle == APPLY_CYCLE[beam];
      end
    end

    always_ff @(posedge clk) begin
      if (beam_on[beam] && deliver) begin
        gen_elem[beam] <= beam_elem[2:0];
        gen_frac[beam] <= round_frac;
        gen_gain_i[beam] <= gain_i;
        gen_gain_q[beam] <= gain_q;
      end
    end
  end

endmodule
