// Beam word merge into the output FIFO. Slice b sends its word in cycle 1 + b
// of every six, so we take each beam in its own cycle, add the tag and write
// the FIFO in the next cycle. A word is dropped when its beam is not live, in
// the hold-back after reset, in a load's transition, or at the FIFO, and the
// next word written for that beam carries the gap flag.
module dbf_out_merge
  import dbf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Frame timing
  input  logic                           running,
  input  logic [5:0]                     round_cycle,
  input  logic [1:0]                     period_round,
  input  logic [2:0]                     word_phase,
  input  logic                           holdback_done,
  input  logic                           load_period,

  // Slices
  input  logic [N_BEAM-1:0]              beam_live,
  input  logic [N_BEAM-1:0][WORD_W-1:0]  bm_data,
  input  logic [N_BEAM-1:0]              bm_valid,

  // FIFO write side
  input  logic                           fifo_ready,
  input  logic                           fifo_full,
  output logic                           fifo_wr_en,
  output logic [TAG_W+WORD_W-1:0]        fifo_wr_data,

  // Status
  output logic                           sts_fifo_drop,
  output logic                           drop_count_inc,
  output logic [N_BEAM-1:0]              sts_joined
);

  // Output k_u of each beam, the first that a round's update governs
  localparam int FIRST_UPDATED [N_BEAM] = '{3, 4, 5, 7};

  // A load round's jump spoils six outputs of each beam
  localparam int DROPPED_WORDS = 6;

  // Beam 0 takes output k in cycle 6k + BM_DELAY + 6 after the sync sample is
  // at the ports
  localparam int FIRST_WORD_CYCLE = BM_DELAY + 6;

  logic                     slot;
  logic [1:0]               slot_beam;
  logic [7:0]               since_sync;
  logic                     sync_mark;
  logic                     load_drop;
  logic                     take;
  logic                     word_pending;
  logic                     word_slot;
  logic [1:0]               word_beam;
  logic [TAG_W+WORD_W-1:0]  word;
  logic                     written;
  logic [N_BEAM-1:0]        gap;

  // Beam slot of this cycle
  assign slot = running && word_phase >= 3'd1 && word_phase <= 3'(N_BEAM);
  assign slot_beam = 2'(word_phase - 3'd1);

  // Output number of the slot, from the cycle in the sync period
  assign since_sync = 8'(36 * period_round) + 8'(round_cycle);

  function automatic logic [7:0] word_cycle(input int beam, input int output_index);
    return 8'(6 * output_index + FIRST_WORD_CYCLE + beam);
  endfunction

  always_comb begin
    sync_mark = 1'b0;
    load_drop = 1'b0;
    for (int beam = 0; beam < N_BEAM; beam++) begin
      if (slot_beam == 2'(beam)) begin
        sync_mark = period_round == 2'd0 && since_sync == word_cycle(beam, 0);
        load_drop = load_period
                 && since_sync >= word_cycle(beam, FIRST_UPDATED[beam])
                 && since_sync <= word_cycle(beam, FIRST_UPDATED[beam] + DROPPED_WORDS - 1);
      end
    end
  end

  // Capture
  assign take = slot && bm_valid[slot_beam] && beam_live[slot_beam] && !load_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pending <= 1'b0;
      word_slot <= 1'b0;
      word_beam <= '0;
    end else begin
      word_pending <= take;
      word_slot <= slot;
      if (slot) begin
        word_beam <= slot_beam;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      word <= {gap[slot_beam], sync_mark, slot_beam, bm_data[slot_beam]};
    end
  end

  // FIFO write
  // Full is checked in the write cycle itself, because the word of the
  // previous beam may take the last free place. The hold-back also counts
  // at the write.
  assign written = word_pending && holdback_done && fifo_ready && !fifo_full;
  assign fifo_wr_en = written;
  assign fifo_wr_data = word;
  assign sts_fifo_drop = word_pending && holdback_done && !written;
  assign drop_count_inc = sts_fifo_drop;

  // Gap flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= '1;
    end else if (word_slot) begin
      gap[word_beam] <= !written;
    end
  end

  // Joined beams
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_joined <= '0;
    end else begin
      for (int beam = 0; beam < N_BEAM; beam++) begin
        if (!beam_live[beam]) begin
          sts_joined[beam] <= 1'b0;
        end else if (slot && slot_beam == 2'(beam) && bm_valid[beam]) begin
          sts_joined[beam] <= 1'b1;
        end
      end
    end
  end

endmodule
