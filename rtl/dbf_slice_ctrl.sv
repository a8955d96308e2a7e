// Slice control. A frame counter follows frm_sync and drives the fixed schedule
// of fetches, windows and beam sums. After a restart we wait for a sync and
// join at the first apply that finds nine strobes in every history. We also
// serve the coefficient port, with one held low half for the slice.
module dbf_slice_ctrl
  import dbf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        frm_sync,
  input  logic                        frm_restart,
  input  logic                        gen_apply,
  input  logic [N_ELEM-1:0]           smp_valid,

  output logic [FETCH_SLOTS-1:0]      fetch_select,
  output logic                        fetch_odd,
  output logic [FETCH_SLOTS-1:0]      window_load,
  output logic [FETCH_SLOTS-1:0]      odd_next,
  output logic                        ref_slot,
  output logic                        apply_edge,
  output logic                        apply,
  output logic                        sum_load,
  output logic                        output_valid,

  input  logic                        cfg_req,
  input  logic                        cfg_write,
  input  logic                        cfg_sram,
  input  logic                        cfg_half,
  input  logic [31:0]                 cfg_wdata,
  output logic [31:0]                 cfg_rdata,
  output logic                        cfg_done,
  output logic                        cfg_ready,

  output logic [1:0]                  access_request,
  input  logic [1:0]                  access_grant,
  output logic [63:0]                 access_wdata,
  input  logic [1:0][63:0]            sram_rdata
);

  localparam int HALF = FRAME_CYCLES / 2;
  localparam int COUNT_W = 4;
  localparam logic [COUNT_W-1:0] JOIN_COUNT = 4'd9;

  // Even output schedule, with the odd output half a frame later
  localparam int FETCH_P = P_REGULAR;
  localparam int WINDOW_P = P_REGULAR + 2;
  localparam int SUM_P = P_REGULAR + 3;

  // The references are two samples apart, not half a frame
  localparam int REF_EVEN_P = P_REGULAR + 1;
  localparam int REF_ODD_P = P_REGULAR + 2 * SAMPLE_CYCLES + 1;

  function automatic logic at(input logic [3:0] phase, input int p);
    return phase == 4'(p % FRAME_CYCLES);
  endfunction

  logic [3:0]              phase;
  logic [3:0]              phase_next;
  logic                    synced;
  logic                    synced_next;
  logic                    joined;
  logic                    joined_next;
  logic [2:0]              valid_pipe;
  logic [N_ELEM-1:0]       history_filled;
  logic [COUNT_W-1:0]      strobe_count [N_ELEM];

  // Frame phase
  // The registered frm_sync is high at p = 1, so it sets the next phase to 2.
  always_comb begin
    if (frm_sync) begin
      phase_next = 4'd2;
    end else if (phase == 4'(FRAME_CYCLES - 1)) begin
      phase_next = 4'd0;
    end else begin
      phase_next = phase + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd0;
    end else begin
      phase <= phase_next;
    end
  end

  // Schedule strobes
  // Slot q (elements q and q+3) loads its fetch address at p = 2+q, the SRAM
  // reads at 3+q, the window loads at 4+q and the first tap follows at 5+q.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_select <= '0;
      fetch_odd <= 1'b0;
      window_load <= '0;
      odd_next <= '0;
      ref_slot <= 1'b0;
      apply_edge <= 1'b0;
      sum_load <= 1'b0;
    end else begin
      for (int q = 0; q < FETCH_SLOTS; q++) begin
        fetch_select[q] <= synced_next && (at(phase_next, FETCH_P + q) || at(phase_next, FETCH_P + HALF + q));
        window_load[q] <= at(phase_next, WINDOW_P + q) || at(phase_next, WINDOW_P + HALF + q);
        odd_next[q] <= at(phase_next, WINDOW_P + HALF + q);
      end
      fetch_odd <= phase_next >= 4'(FETCH_P + HALF);
      ref_slot <= at(phase_next, REF_EVEN_P) || at(phase_next, REF_ODD_P);
      apply_edge <= at(phase_next, P_APPLY_EVEN + 1) || at(phase_next, P_APPLY_ODD + 1);
      sum_load <= at(phase_next, SUM_P) || at(phase_next, SUM_P + HALF);
    end
  end

  // An apply counts only in its own cycle of the frame
  assign apply = gen_apply && apply_edge;

  // Strobes seen since the restart
  for (genvar element = 0; element < N_ELEM; element++) begin : g_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        strobe_count[element] <= '0;
      end else if (frm_restart) begin
        strobe_count[element] <= '0;
      end else if (smp_valid[element] && !history_filled[element]) begin
        strobe_count[element] <= strobe_count[element] + 1'b1;
      end
    end

    assign history_filled[element] = strobe_count[element] == JOIN_COUNT;
  end

  // Sync and join
  assign synced_next = !frm_restart && (synced || frm_sync);
  assign joined_next = joined || (apply && synced && (&history_filled));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      joined <= 1'b0;
      valid_pipe <= '0;
    end else if (frm_restart) begin
      synced <= 1'b0;
      joined <= 1'b0;
      valid_pipe <= '0;
    end else begin
      synced <= synced_next;
      joined <= joined_next;
      if (apply_edge) begin
        valid_pipe <= {valid_pipe[1:0], joined_next};
      end
    end
  end

  // An output's flag enters the pipe at its apply edge and leaves it two edges
  // later, when its beam sum is loaded.
  assign output_valid = valid_pipe[2] && !frm_restart;

  // Coefficient port
  // A read takes the addressed half word into read_half in the cycle after
  // the memory's read, and into cfg_rdata a cycle later. read_half can then
  // stand near the memories, away from the output pins that hold cfg_rdata.
  logic             access_wait;
  logic             read_wait;
  logic             read_capture;
  logic             read_select;
  logic [31:0]      held_low;
  logic             request_new;
  logic             granted;
  logic [63:0]      read_word;
  logic [31:0]      read_half;

  assign request_new = cfg_req && !cfg_done && !access_wait && !read_wait && !read_capture && !read_select;
  assign granted = |access_grant;
  assign access_request[0] = access_wait && !cfg_sram;
  assign access_request[1] = access_wait && cfg_sram;
  assign access_wdata = {cfg_wdata, held_low};
  assign read_word = sram_rdata[cfg_sram];

  always_ff @(posedge clk) begin
    if (request_new && cfg_write && !cfg_half) begin
      held_low <= cfg_wdata;
    end

    if (read_capture) begin
      read_half <= cfg_half ? read_word[63:32] : read_word[31:0];
    end

    if (read_select) begin
      cfg_rdata <= read_half;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
      cfg_done <= 1'b0;
      access_wait <= 1'b0;
      read_wait <= 1'b0;
      read_capture <= 1'b0;
      read_select <= 1'b0;
    end else begin
      cfg_ready <= 1'b1;
      read_wait <= granted && !cfg_write;
      read_capture <= read_wait;
      read_select <= read_capture;

      if (granted) begin
        access_wait <= 1'b0;
      end else if (request_new && (cfg_half || !cfg_write)) begin
        access_wait <= 1'b1;
      end

      if (cfg_done) begin
        cfg_done <= cfg_req;
      end else if (request_new && cfg_write && !cfg_half) begin
        cfg_done <= 1'b1;
      end else if ((granted && cfg_write) || read_select) begin
        cfg_done <= 1'b1;
      end
    end
  end

endmodule
