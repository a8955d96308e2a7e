// Six-tap interpolator of one element. Every strobe shifts its sample into an
// eight-entry history, and one MAC each for I and Q walks the window from the
// oldest tap to the newest, one tap per cycle, so the element gives one output
// every six cycles. The window load captures the coefficient word, restarts
// the tap ring and sets the read depth, which then follows the samples that
// arrive while the window is being read.
module dbf_interp
  import dbf_pkg::*;
#(
  // The odd window starts in the cycle that holds its reference strobe
  parameter bit SLOT_START = 1'b0
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         push,
  input  logic [2*SMP_W-1:0]           sample,

  input  logic                         window_load,
  input  logic [N_TAP*TAP_W-1:0]       coef_word,
  input  logic                         ref_slot,
  input  logic                         odd_next,
  input  logic                         carry,

  output logic signed [YR_W-1:0]       yr_i,
  output logic signed [YR_W-1:0]       yr_q
);

  localparam int DEPTH = 8;
  localparam int ACC_W = 20;
  localparam int ROUND_SHIFT = 5;
  localparam int PRODUCT_W = TAP_W + SMP_W;

  logic [2*SMP_W-1:0]    history [DEPTH];
  logic [N_TAP*TAP_W-1:0] coef;

  // History
  always_ff @(posedge clk) begin
    if (push) begin
      history[0] <= sample;
      for (int k = 1; k < DEPTH; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  // Coefficient register
  // Loaded straight from the SRAM output with nothing but the load enable.
  always_ff @(posedge clk) begin
    if (window_load) begin
      coef <= coef_word;
    end
  end

  // Tap ring
  logic [N_TAP-1:0] tap_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_select <= '0;
    end else if (window_load) begin
      tap_select <= N_TAP'(1);
    end else begin
      tap_select <= {tap_select[N_TAP-2:0], tap_select[N_TAP-1]};
    end
  end

  // Reference position
  // ref_count is the depth of the reference entry once its slot has passed.
  logic [1:0] ref_count;
  logic [1:0] ref_count_next;

  assign ref_count_next = ref_slot ? 2'd0 : ref_count + {1'b0, push};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_count <= '0;
    end else begin
      ref_count <= ref_count_next;
    end
  end

  // Window depth
  // When the first tap falls in the reference slot, the reference is still in
  // the input register if its strobe came, so the read goes one entry newer.
  logic       direct;
  logic       adjust;
  logic [2:0] depth;
  logic [2:0] depth_first;
  logic [2:0] read_index;

  assign direct = SLOT_START && odd_next;
  assign depth_first = 3'(N_TAP - 1) + {2'd0, odd_next && carry} + (direct ? 3'd0 : {1'b0, ref_count_next});
  assign read_index = depth - {2'd0, adjust && push};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adjust <= 1'b0;
      depth <= '0;
    end else begin
      adjust <= direct;
      if (window_load) begin
        depth <= depth_first;
      end else begin
        depth <= depth - 3'd1 + {2'd0, push && !adjust};
      end
    end
  end

  // Tap and sample select
  logic signed [TAP_W-1:0] tap;
  logic [2*SMP_W-1:0]      window_sample;
  logic signed [SMP_W-1:0] sample_i;
  logic signed [SMP_W-1:0] sample_q;

  always_comb begin
    tap = '0;
    for (int j = 0; j < N_TAP; j++) begin
      if (tap_select[j]) begin
        tap = tap | coef[TAP_W*j +: TAP_W];
      end
    end
  end

  assign window_sample = history[read_index];
  assign sample_i = window_sample[SMP_W-1:0];
  assign sample_q = window_sample[2*SMP_W-1:SMP_W];

  // MAC
  // The first tap starts from 16 so that the sum is already rounded for the
  // shift by five.
  logic signed [PRODUCT_W-1:0] product_i;
  logic signed [PRODUCT_W-1:0] product_q;
  logic signed [ACC_W-1:0]     acc_i;
  logic signed [ACC_W-1:0]     acc_q;
  logic signed [ACC_W-1:0]     start_i;
  logic signed [ACC_W-1:0]     start_q;

  assign product_i = tap * sample_i;
  assign product_q = tap * sample_q;
  assign start_i = tap_select[0] ? ACC_W'(1 <<< (ROUND_SHIFT - 1)) : acc_i;
  assign start_q = tap_select[0] ? ACC_W'(1 <<< (ROUND_SHIFT - 1)) : acc_q;

  always_ff @(posedge clk) begin
    acc_i <= start_i + ACC_W'(product_i);
    acc_q <= start_q + ACC_W'(product_q);
  end

  // The sum of six taps fits in 20 bits, so yr has one sign bit to spare.
  assign yr_i = YR_W'(acc_i >>> ROUND_SHIFT);
  assign yr_q = YR_W'(acc_q >>> ROUND_SHIFT);

endmodule
