// Unit bench of the E8 rotator against the exact sums
module tb_rot;
  import dbf_pkg::*;
  logic clk = 0, rst_n = 0, start = 0;
  logic [3:0][15:0] yr_i, yr_q;
  logic [3:0][10:0] gi, gq;
  logic signed [27:0] sum_i, sum_q;
  dbf_rotator #(.ELEMENTS(4), .SUM_W(28), .ROUND(256)) dut(.clk, .rst_n, .start, .yr_i, .yr_q, .gain_i(gi), .gain_q(gq), .sum_i, .sum_q);
  always #5 clk = ~clk;
  longint exp_i, exp_q; int errors = 0, checks = 0;
  int vi[4], vq[4], g_i[4], g_q[4], ng_i[4], ng_q[4];
  function int rnd(int lo, int hi); return lo + int'($urandom % (hi - lo + 1)); endfunction
  initial begin
    int s, r;
    for (int e=0;e<4;e++) begin gi[e] = 0; gq[e] = 0; g_i[e]=0; g_q[e]=0; end
    repeat (3) @(negedge clk); rst_n = 1;
    @(negedge clk); start = 1; s = 5; r = 0;
    for (int t = 0; t < 6*4000; t++) begin
      @(negedge clk);
      s = (s + 1) % 6;
      start = (s == 5);
      for (int e = 0; e < 4; e++) begin yr_i[e] = 16'($urandom); yr_q[e] = 16'($urandom); end
      if (s == 0) begin
        // the previous rotation's sums are final in this step
        if (r > 0) begin
          exp_i = 256; exp_q = 0;
          for (int e = 0; e < 4; e++) begin exp_i += longint'(vi[e])*g_i[e] - longint'(vq[e])*g_q[e]; exp_q += longint'(vi[e])*g_q[e] + longint'(vq[e])*g_i[e]; end
          checks++;
          if (sum_i !== 28'(exp_i) || sum_q !== 28'(exp_q)) begin errors++; if (errors < 10) $display("r=%0d got %0d %0d exp %0d %0d", r, sum_i, sum_q, exp_i, exp_q); end
        end
        r++;
        for (int e = 0; e < 4; e++) begin
          bit full = (r % 3 == 0);
          vi[e] = full ? ((r/3)%2 ? -12288 : 12288) : rnd(-12288, 12288);
          vq[e] = full ? ((r/7)%2 ? -12288 : 12288) : rnd(-12288, 12288);
          g_i[e] = gi[e] === 'x ? 0 : int'(signed'(gi[e])); g_q[e] = int'(signed'(gq[e]));
        end
      end
      if (s < 4) begin yr_i[s] = 16'(vi[s]); yr_q[s] = 16'(vq[s]); end
      // gains change at the end of step 3, as the held gains at an apply edge
      if (s == 3) begin
        for (int e = 0; e < 4; e++) begin
          bit full = (r % 4 == 1);
          ng_i[e] = full ? ((r/4)%2 ? -1024 : 1023) : rnd(-1024, 1023);
          ng_q[e] = full ? ((r/8)%2 ? -1024 : 1023) : rnd(-1024, 1023);
        end
        @(posedge clk); #1;
        for (int e = 0; e < 4; e++) begin gi[e] = 11'(ng_i[e]); gq[e] = 11'(ng_q[e]); end
      end
    end
    $display("checks %0d errors %0d", checks, errors);
    $finish;
  end
endmodule
