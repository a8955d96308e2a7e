// E8, the eight-element derivative
package dbf_pkg;

  // Array size
  localparam int N_ELEM = 8;
  localparam int N_BEAM = 4;

  // Elements served by each of a slice's two coefficient SRAMs
  localparam int FETCH_SLOTS = N_ELEM / 2;

  // Sample, coefficient and gain widths
  localparam int SMP_W = 8;
  localparam int TAP_W = 10;
  localparam int N_TAP = 6;
  localparam int FRAC_W = 8;
  localparam int DINT_W = 8;
  localparam int GAIN_W = 11;
  localparam int YR_W = 16;
  localparam int BEAM_W = 16;

  // Frame and round
  localparam int FRAME_CYCLES = 12;
  localparam int ROUND_CYCLES = 36;
  localparam int SAMPLE_CYCLES = 4;

  // Slice pin timing, in slice cycles of the frame
  localparam int P_REGULAR = 2;
  localparam int P_APPLY_EVEN = 1;
  localparam int P_APPLY_ODD = 7;

  // Regular strobe of a reference sample at the slice pin to bm_valid at the
  // slice pin; the FIFO write follows BM_DELAY + 1 cycles after that strobe
  localparam int BM_DELAY = 14;

  // Output FIFO
  localparam int FIFO_DEPTH = 16;
  localparam int TAG_W = 4;
  localparam int WORD_W = 32;

  // Post-reset hold-back, in samples written
  localparam int HOLDBACK_SAMPLES = 272;

  // Delay clamp, 8.16 samples
  localparam logic [23:0] DR_MIN = 24'h020000;
  localparam logic [23:0] DR_MAX = 24'hFEFFFF;

endpackage
