// Reset crossing run: each domain's reset alone, at random phases, against four beams of link traffic
module tb_reset_cross;
  timeunit 1ns;
  timeprecision 1ps;
  import dbf_pkg::*;

  // Clocks. The link clock runs up to 0.2% off its nominal period, by seed.
  localparam real LNK_NOMINAL = 8.0;
  localparam real LNK_SPREAD = 0.002;
  localparam real APB_PERIOD = 20.0;

  // Stimulus
  localparam int SYNC_PERIOD = 27;
  localparam real DRIVE_DELAY = 1.0;

  // Every element-beam gets a delay of 10 samples and a magnitude of 1.0,
  // unstepped, so only coefficient words 0 (f = 0) and 128 (f = 1/2) are read
  localparam logic [63:0] TRACK_ROW = 64'h0800_0000_0000_0A00;
  localparam int TRACK_DELAY = 10;
  localparam int COEF_WORDS [2] = '{0, 128};
  localparam logic [31:0] CTRL_RUN = 32'h1F;

  // Register map
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_DROP = 16'h0008;
  localparam logic [15:0] ADDR_TABLE = 16'h1000;
  localparam logic [15:0] ADDR_BCAST = 16'h8000;
  localparam logic [31:0] FIFO_DROP = 32'h8;

  // Transfer outcomes of the APB master
  localparam int OKAY = 0;

  // Figures of the documents that the bounds are made of
  localparam int LATENCY_L = 21;
  localparam int SYNC_EDGES = 2;
  localparam int LINK_MAX_EDGES = 4;
  localparam int WORD_CYCLES = 6;
  localparam int CLEAR_HOLD_CYCLES = 12;
  localparam int CLEAR_SETTLE_CYCLES = 4;

  // A reset of either side must reach the link outputs within a two-flop
  // synchronizer and the output register
  localparam int LINK_CLEAR_EDGES = 3;

  // Event kinds
  localparam int LINK_SHORT = 0;
  localparam int LINK_LONG = 1;
  localparam int LINK_STOP_FIRST = 2;
  localparam int LINK_STOP_INSIDE = 3;
  localparam int SMP_SHORT = 4;
  localparam int SMP_MEDIUM = 5;
  localparam int SMP_LONG = 6;
  localparam int SMP_STOPPED = 7;
  localparam int LINK_STOP = 8;
  localparam int POWER_UP = 9;
  localparam int KINDS = 10;
  localparam string KIND_NAME [KINDS] = '{"rst_lnk_n under a period", "rst_lnk_n of cycles",
                                          "rst_lnk_n in a clk_lnk stop", "clk_lnk stop in rst_lnk_n",
                                          "rst_smp_n under a period", "rst_smp_n of a few cycles",
                                          "rst_smp_n of many cycles", "rst_smp_n in a clk_lnk stop",
                                          "clk_lnk stop", "power-up"};
  localparam int RESET_EVENTS [16] = '{LINK_SHORT, LINK_SHORT, LINK_LONG, LINK_LONG, LINK_STOP_FIRST,
                                       LINK_STOP_FIRST, LINK_STOP_INSIDE, LINK_STOP_INSIDE, SMP_SHORT, SMP_SHORT,
                                       SMP_MEDIUM, SMP_MEDIUM, SMP_LONG, SMP_LONG, SMP_STOPPED, SMP_STOPPED};
  localparam int MIXED_STOPS = 4;
  localparam int QUIET_STOPS = 16;

  localparam real NEVER = 1.0e30;
  localparam int RING = 1 << 16;
  localparam int SHOWN = 50;

  // DUT ports
  logic                 clk_smp = 1'b0;
  logic                 clk_lnk = 1'b0;
  logic                 clk_apb = 1'b0;
  logic                 rst_smp_n = 1'b0;
  logic                 rst_lnk_n = 1'b0;
  logic                 rst_apb_n = 1'b0;
  logic [16*N_ELEM-1:0] elm_data = '0;
  logic                 elm_valid = 1'b0;
  logic                 elm_sync = 1'b0;
  logic                 scan_mode = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 scan_rst_n = 1'b1;
  logic [11:0]          scan_in = '0;
  logic [11:0]          scan_out;
  logic [31:0]          lnk_data;
  logic [3:0]           lnk_tag;
  logic                 lnk_valid;
  logic                 apb_psel;
  logic                 apb_penable;
  logic                 apb_pwrite;
  logic [15:0]          apb_paddr;
  logic [31:0]          apb_pwdata;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;

  tutsan_dbf dut (
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .elm_data   (elm_data),
    .elm_valid  (elm_valid),
    .elm_sync   (elm_sync),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_rst_n (scan_rst_n),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .clk_lnk    (clk_lnk),
    .rst_lnk_n  (rst_lnk_n),
    .lnk_data   (lnk_data),
    .lnk_tag    (lnk_tag),
    .lnk_valid  (lnk_valid),
    .clk_apb    (clk_apb),
    .rst_apb_n  (rst_apb_n),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  tb_apb_master u_apb (
    .clk    (clk_apb),
    .rst_n  (rst_apb_n),
    .psel   (apb_psel),
    .penable(apb_penable),
    .pwrite (apb_pwrite),
    .paddr  (apb_paddr),
    .pwdata (apb_pwdata),
    .prdata (apb_prdata),
    .pready (apb_pready),
    .pslverr(apb_pslverr)
  );

  // Run settings
  int  seed;
  bit  no_resets;
  real smp_period;
  real lnk_period;
  real smp_phase;
  real lnk_phase;
  real apb_phase;

  // ------------------------------------------------------------------
  // Random numbers, apart from the simulator's own

  int unsigned rng_state;
  int unsigned fill_state;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(next_random(rng_state) % (high - low + 1));
  endfunction

  function automatic real rand_unit();
    return real'(next_random(rng_state) % 1000000) / 1.0e6;
  endfunction

  function automatic real rand_between(input real low, input real high);
    return low + (high - low) * rand_unit();
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  bit  lnk_run = 1'b1;
  bit  lnk_stopped = 1'b0;
  real lnk_last_fall = 0.0;

  task automatic delay_until(input real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  task automatic wait_ns(input real t);
    delay_until($realtime + t);
  endtask

  task automatic smp_clock();
    longint n;
    n = 0;
    forever begin
      delay_until(smp_phase + real'(n) * smp_period);
      clk_smp = 1'b1;
      delay_until(smp_phase + (real'(n) + 0.5) * smp_period);
      clk_smp = 1'b0;
      n++;
    end
  endtask

  // A stop holds the clock low from the end of its high phase; the restart
  // rises at the request, after at least half a period low
  task automatic lnk_clock();
    real next;
    next = lnk_phase;
    forever begin
      if (!lnk_run) begin
        lnk_stopped = 1'b1;
        wait (lnk_run);
        next = $realtime;
        if (next < lnk_last_fall + lnk_period / 2) next = lnk_last_fall + lnk_period / 2;
        lnk_stopped = 1'b0;
      end
      delay_until(next);
      if (!lnk_run) continue;
      clk_lnk = 1'b1;
      delay_until(next + lnk_period / 2);
      clk_lnk = 1'b0;
      lnk_last_fall = $realtime;
      next += lnk_period;
    end
  endtask

  task automatic apb_clock();
    longint n;
    n = 0;
    forever begin
      delay_until(apb_phase + real'(n) * APB_PERIOD);
      clk_apb = 1'b1;
      delay_until(apb_phase + (real'(n) + 0.5) * APB_PERIOD);
      clk_apb = 1'b0;
      n++;
    end
  endtask

  task automatic stop_link();
    lnk_run = 1'b0;
    wait (lnk_stopped);
  endtask

  task automatic start_link();
    lnk_run = 1'b1;
    wait (!lnk_stopped);
  endtask

  // ------------------------------------------------------------------
  // Errors

  int errors = 0;
  int scoreboard_errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("%0.3f ns ERROR %s", $realtime, message);
    else if (errors == 41) $display("later errors are counted only");
  endtask

  task automatic scoreboard_fail(input string message);
    scoreboard_errors++;
    fail(message);
  endtask

  // ------------------------------------------------------------------
  // Edge monitors. In this zero-delay run a change that no clock edge of
  // its own domain causes falls in a time step without that edge.

  real lnk_rise = -1.0;
  real smp_rise = -1.0;
  real lnk_reset_fall = -1.0;
  real smp_reset_fall = -1.0;

  always @(posedge clk_lnk) lnk_rise = $realtime;
  always @(posedge clk_smp) smp_rise = $realtime;
  always @(negedge rst_lnk_n) lnk_reset_fall = $realtime;
  always @(negedge rst_smp_n) smp_reset_fall = $realtime;

  localparam int LINK_SIGNALS = 3;
  localparam int WRITE_SIGNALS = 5;
  localparam string LINK_NAME [LINK_SIGNALS] = '{"lnk_valid", "lnk_tag", "lnk_data"};
  localparam string WRITE_NAME [WRITE_SIGNALS] = '{"u_merge.fifo_ready", "u_merge.fifo_full", "u_merge.written",
                                                    "u_merge.sts_fifo_drop", "u_merge.drop_count_inc"};

  int  link_off_edge [LINK_SIGNALS] = '{default: 0};
  int  write_off_edge [WRITE_SIGNALS] = '{default: 0};
  real link_first_off [LINK_SIGNALS] = '{default: -1.0};
  real write_first_off [WRITE_SIGNALS] = '{default: -1.0};

  function automatic string domain_state();
    return $sformatf("rst_smp_n %b rst_lnk_n %b, clk_lnk %0s", rst_smp_n, rst_lnk_n,
                     lnk_stopped ? "stopped" : "running");
  endfunction

  task automatic link_change(input int signal);
    if ($realtime == lnk_rise || rst_lnk_n !== 1'b1 || $realtime == lnk_reset_fall) return;
    link_off_edge[signal]++;
    if (link_first_off[signal] < 0.0) link_first_off[signal] = $realtime;
    if (link_off_edge[signal] <= SHOWN)
      $display("%0.3f ns VIOLATION (a) %s changed off a clk_lnk edge (last edge %0.3f ns; %s)", $realtime,
               LINK_NAME[signal], lnk_rise, domain_state());
  endtask

  task automatic write_change(input int signal);
    if ($realtime == smp_rise || rst_smp_n !== 1'b1 || $realtime == smp_reset_fall) return;
    write_off_edge[signal]++;
    if (write_first_off[signal] < 0.0) write_first_off[signal] = $realtime;
    if (write_off_edge[signal] <= SHOWN)
      $display("%0.3f ns VIOLATION (b) %s changed off a clk_smp edge (last edge %0.3f ns; %s)", $realtime,
               WRITE_NAME[signal], smp_rise, domain_state());
  endtask

  always @(lnk_valid) link_change(0);
  always @(lnk_tag) link_change(1);
  always @(lnk_data) link_change(2);

  always @(dut.u_merge.fifo_ready) write_change(0);
  always @(dut.u_merge.fifo_full) write_change(1);
  always @(dut.u_merge.written) write_change(2);
  always @(dut.u_merge.sts_fifo_drop) write_change(3);
  always @(dut.u_merge.drop_count_inc) write_change(4);

  // ------------------------------------------------------------------
  // Scoreboard
  //
  // Writes are numbered in order. A word on the link must equal, in the
  // bits that dbf_link_out maps to lnk_tag and lnk_data, the first write
  // after both the last word presented and the last clear that the read
  // side took (a fall of the FIFO's read-side reset). The writes that it
  // passes over count as cleared if a reset of either side fell after them
  // or was low when they were written, and as lost otherwise.

  bit          watching = 1'b0;
  int          writes = 0;
  logic [35:0] written_word [RING];
  real         written_time [RING];
  bit          was_presented [RING];
  int          last_presented = 0;
  int          stale_barrier = 0;
  real         stale_time = -1.0;
  int          clear_barrier = 0;
  int          writes_in_read_reset = 0;

  int  presented = 0;
  int  repeats = 0;
  int  stale = 0;
  int  reordered = 0;
  int  unwritten = 0;
  int  lost = 0;
  int  cleared = 0;
  int  valid_in_reset = 0;
  int  unknown_outputs = 0;
  real beam_seen [N_BEAM];

  function automatic bit fifo_reset_low();
    return rst_lnk_n !== 1'b1 || rst_smp_n !== 1'b1 || dut.u_fifo.rst_wr_n !== 1'b1 || dut.u_fifo.rst_rd_n !== 1'b1;
  endfunction

  always @(posedge clk_smp) begin
    if (dut.fifo_wr_en === 1'b1) begin
      writes++;
      written_word[writes % RING] = dut.fifo_wr_data;
      written_time[writes % RING] = $realtime;
      was_presented[writes % RING] = 1'b0;
      if (fifo_reset_low()) clear_barrier = writes;
      if (dut.u_fifo.rst_rd_n !== 1'b1) writes_in_read_reset++;
    end else if (watching && rst_smp_n === 1'b1 && dut.fifo_wr_en !== 1'b0) begin
      unknown_outputs++;
      scoreboard_fail($sformatf("fifo_wr_en is %b", dut.fifo_wr_en));
    end
  end

  always @(negedge dut.u_fifo.rst_rd_n) begin
    stale_barrier = writes;
    stale_time = $realtime;
    clear_barrier = writes;
  end

  always @(negedge dut.u_fifo.rst_wr_n) clear_barrier = writes;
  always @(negedge dut.u_merge.fifo_ready) clear_barrier = writes;
  always @(negedge rst_lnk_n) clear_barrier = writes;
  always @(negedge rst_smp_n) clear_barrier = writes;

  function automatic int held(input int number);
    return number % RING;
  endfunction

  task automatic present(input logic [35:0] word);
    int from, number, earlier, passed_over;

    presented++;
    from = (last_presented > stale_barrier ? last_presented : stale_barrier) + 1;
    if (writes - from >= RING) from = writes - RING + 1;
    number = 0;
    for (int n = from; n <= writes; n++)
      if (written_word[held(n)] === word) begin
        number = n;
        break;
      end

    if (number == 0) begin
      earlier = 0;
      for (int n = from - 1; n >= 1 && n > writes - RING && n >= from - 4096; n--)
        if (written_word[held(n)] === word) begin
          earlier = n;
          break;
        end
      if (earlier == 0) begin
        unwritten++;
        scoreboard_fail($sformatf("tag %h data %h on the link was never written (%0d words written, last presented %0d)",
                       word[35:32], word[31:0], writes, last_presented));
      end else if (was_presented[held(earlier)]) begin
        repeats++;
        scoreboard_fail($sformatf("tag %h data %h on the link repeats write %0d of %0.3f ns, already presented (last %0d)",
                       word[35:32], word[31:0], earlier, written_time[held(earlier)], last_presented));
      end else if (earlier <= stale_barrier) begin
        stale++;
        scoreboard_fail($sformatf("tag %h data %h on the link is write %0d of %0.3f ns, from before the read side's clear at %0.3f ns",
                       word[35:32], word[31:0], earlier, written_time[held(earlier)], stale_time));
      end else begin
        reordered++;
        scoreboard_fail($sformatf("tag %h data %h on the link is write %0d of %0.3f ns, behind write %0d already presented",
                       word[35:32], word[31:0], earlier, written_time[held(earlier)], last_presented));
      end
      return;
    end

    passed_over = 0;
    for (int n = last_presented + 1; n < number; n++)
      if (n > clear_barrier) passed_over++;
    cleared += number - last_presented - 1 - passed_over;
    if (passed_over > 0) begin
      lost += passed_over;
      scoreboard_fail($sformatf("%0d written words before write %0d were never presented, with no FIFO reset after them",
                     passed_over, number));
    end
    last_presented = number;
    was_presented[held(number)] = 1'b1;
    beam_seen[word[33:32]] = $realtime;
  endtask

  // Link side, as the serializer samples it
  int lnk_reset_edges = 0;
  int smp_reset_edges = 0;

  always @(posedge clk_lnk) begin
    if (watching) begin
      if (lnk_valid === 1'b1) begin
        if (lnk_reset_edges >= LINK_CLEAR_EDGES || smp_reset_edges >= LINK_CLEAR_EDGES) begin
          valid_in_reset++;
          scoreboard_fail($sformatf("lnk_valid high after %0d edges of rst_lnk_n and %0d of rst_smp_n", lnk_reset_edges,
                                    smp_reset_edges));
        end
        if ($isunknown({lnk_tag, lnk_data})) begin
          unknown_outputs++;
          scoreboard_fail($sformatf("lnk_tag %h lnk_data %h with lnk_valid high", lnk_tag, lnk_data));
        end else begin
          present({lnk_tag, lnk_data});
        end
      end else if (lnk_valid !== 1'b0) begin
        unknown_outputs++;
        scoreboard_fail($sformatf("lnk_valid is %b", lnk_valid));
      end
    end
    lnk_reset_edges = rst_lnk_n === 1'b1 ? 0 : lnk_reset_edges + 1;
    smp_reset_edges = rst_smp_n === 1'b1 ? 0 : smp_reset_edges + 1;
  end

  // ------------------------------------------------------------------
  // Dropped words, as the register counts them

  int drops = 0;
  int drops_unflagged = 0;
  bit flag_unsure = 1'b0;

  always @(posedge clk_smp)
    if (rst_smp_n === 1'b1 && dut.u_merge.drop_count_inc === 1'b1) begin
      if (drops < 65535) drops++;
      drops_unflagged++;
    end

  always @(negedge rst_smp_n) begin
    drops = 0;
    drops_unflagged = 0;
    flag_unsure = 1'b0;
  end

  // ------------------------------------------------------------------
  // APB

  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int  status;
    real t_start, t_end;
    u_apb.lock();
    u_apb.transfer(write, addr, wdata, rdata, status, t_start, t_end);
    u_apb.unlock();
    if (status != OKAY) fail($sformatf("APB %0s of %h ended with status %0d", write ? "write" : "read", addr, status));
  endtask

  task automatic apb_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    apb_access(1'b1, addr, data, rdata);
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] data);
    apb_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic write_pair(input logic [15:0] addr, input logic [63:0] data);
    apb_write(addr, data[31:0]);
    apb_write(addr + 16'd4, data[63:32]);
  endtask

  // ------------------------------------------------------------------
  // Set-up, as the integration notes give it: coefficients, the track
  // table's bank, then CTRL

  logic [63:0] coef_value [2][2];
  real         ctrl_written;

  task automatic configure();
    for (int memory = 0; memory < 2; memory++)
      for (int i = 0; i < 2; i++)
        write_pair(ADDR_BCAST + 16'(memory * 16'h800 + COEF_WORDS[i] * 8), coef_value[memory][i]);
    for (int row = 0; row < N_BEAM * N_ELEM; row++) write_pair(ADDR_TABLE + 16'(row * 8), TRACK_ROW);
    apb_write(ADDR_CTRL, CTRL_RUN);
    ctrl_written = $realtime;
  endtask

  // ------------------------------------------------------------------
  // Element samples, every fourth clk_smp cycle, also during rst_smp_n

  task automatic stream_samples();
    logic [16*N_ELEM-1:0] noise;
    int j;

    j = 0;
    @(posedge clk_smp);
    forever begin
      for (int w = 0; w < 16 * N_ELEM / 32; w++) noise[32 * w +: 32] = next_random(fill_state);
      #(DRIVE_DELAY);
      elm_data = noise;
      elm_valid = 1'b1;
      elm_sync = j % SYNC_PERIOD == 0;
      @(posedge clk_smp);
      #(DRIVE_DELAY);
      elm_valid = 1'b0;
      elm_sync = 1'b0;
      repeat (3) @(posedge clk_smp);
      j++;
    end
  endtask

  // ------------------------------------------------------------------
  // Bounds for the traffic to come back
  //
  // After rst_smp_n: words wait for 272 samples from the release, and each
  // slice rejoins within two sync periods of the CTRL write that enables it.
  // A word then reaches the FIFO 4 (D + 2) + L + b cycles after its sample
  // and the link within LINK_MAX_EDGES clk_lnk edges, one more after a link
  // reset.
  //
  // After rst_lnk_n: the FIFO's clear takes up to two crossings each way,
  // the write side's hold and settling time of the specification, every
  // beam writes a word every six clk_smp cycles, and the crossing is as
  // above.

  function automatic real smp_resume_bound(input real t_release, input real t_ctrl);
    real start;
    start = t_release + real'(SAMPLE_CYCLES * HOLDBACK_SAMPLES + SYNC_EDGES + 1) * smp_period;
    if (t_ctrl > start) start = t_ctrl;
    return start + real'(2 * SAMPLE_CYCLES * SYNC_PERIOD) * smp_period
         + real'(SAMPLE_CYCLES * (TRACK_DELAY + 2) + LATENCY_L + N_BEAM - 1 + WORD_CYCLES) * smp_period
         + real'(LINK_MAX_EDGES + 1) * lnk_period;
  endfunction

  function automatic real link_resume_bound(input real t_back);
    return t_back + real'(2 * SYNC_EDGES + 2 + CLEAR_HOLD_CYCLES + CLEAR_SETTLE_CYCLES + WORD_CYCLES) * smp_period
         + real'(2 * SYNC_EDGES + 1 + LINK_MAX_EDGES + 1) * lnk_period;
  endfunction

  int  late_resumes = 0;
  real worst_resume [KINDS];
  real least_margin [KINDS];

  // Every beam must show a word on the link after t_from and before the
  // bound. After rst_smp_n the time is taken from the CTRL write, because a
  // word held before the reset may still leave until the read side takes
  // the clear.
  task automatic wait_resume(input int kind, input real t_from, input real bound);
    bit back;
    real t_back;
    back = 1'b0;
    while (!back && $realtime <= bound) begin
      @(posedge clk_smp);
      back = 1'b1;
      for (int beam = 0; beam < N_BEAM; beam++)
        if (beam_seen[beam] <= t_from) back = 1'b0;
    end
    if (!back) begin
      late_resumes++;
      fail($sformatf("after %s at %0.3f ns, not every beam was back on the link by %0.3f ns", KIND_NAME[kind],
                     t_from, bound));
      return;
    end
    t_back = 0.0;
    for (int beam = 0; beam < N_BEAM; beam++)
      if (beam_seen[beam] > t_back) t_back = beam_seen[beam];
    if (t_back - t_from > worst_resume[kind]) worst_resume[kind] = t_back - t_from;
    if (bound - t_back < least_margin[kind]) least_margin[kind] = bound - t_back;
  endtask

  // ------------------------------------------------------------------
  // DROP_COUNT and FIFO_DROP at quiet points. A read whose own time saw
  // the bench's count move proves nothing and is repeated.

  int drop_checks = 0;
  int drop_errors = 0;
  int drop_unsettled = 0;
  int flag_checks = 0;

  task automatic check_drops(input string where);
    logic [31:0] value;
    int          counted;
    bit          settled;

    settled = 1'b0;
    for (int attempt = 0; attempt < 4 && !settled; attempt++) begin
      counted = drops;
      apb_read(ADDR_DROP, value);
      settled = drops == counted;
    end
    if (!settled) begin
      drop_unsettled++;
      $display("%0.3f ns: DROP_COUNT still moving %s", $realtime, where);
      return;
    end
    drop_checks++;
    $display("%0.3f ns: DROP_COUNT %0d %s, %0d counted by the bench", $realtime, value, where, counted);
    if (value !== 32'(counted)) begin
      drop_errors++;
      fail($sformatf("DROP_COUNT read %0d %s, the bench counted %0d dropped words", value, where, counted));
    end

    // A drop inside the read or the clearing write leaves the flag unsure
    // until a later quiet check takes it up again
    counted = drops_unflagged;
    apb_read(ADDR_STATUS, value);
    settled = drops_unflagged == counted;
    if (settled && !flag_unsure) begin
      flag_checks++;
      if (value[3] !== (counted > 0)) begin
        drop_errors++;
        fail($sformatf("FIFO_DROP is %b %s, with %0d words dropped since it was last cleared", value[3], where,
                       counted));
      end
    end
    if (value[3] === 1'b1) begin
      counted = drops_unflagged;
      apb_write(ADDR_STATUS, FIFO_DROP);
      settled = drops_unflagged == counted;
    end
    if (settled) drops_unflagged = 0;
    flag_unsure = !settled;
  endtask

  // ------------------------------------------------------------------
  // Disturbances

  int  event_count [KINDS] = '{default: 0};
  real narrowest [2] = '{NEVER, NEVER};
  real widest [2] = '{0.0, 0.0};

  function automatic void note_width(input int side, input real width);
    if (width < narrowest[side]) narrowest[side] = width;
    if (width > widest[side]) widest[side] = width;
  endfunction

  task automatic link_event(input int kind);
    real width, t_assert, t_back;

    wait_ns(rand_between(0.0, 4.0 * lnk_period));
    case (kind)
      LINK_SHORT, LINK_LONG: begin
        width = kind == LINK_SHORT ? rand_between(0.05, 0.95) * lnk_period : rand_between(1.0, 60.0) * lnk_period;
        t_assert = $realtime;
        rst_lnk_n = 1'b0;
        wait_ns(width);
        rst_lnk_n = 1'b1;
        t_back = $realtime;
      end
      LINK_STOP_FIRST: begin
        stop_link();
        wait_ns(rand_between(0.5, 60.0) * lnk_period);
        t_assert = $realtime;
        width = rand_between(0.05, 40.0) * lnk_period;
        rst_lnk_n = 1'b0;
        wait_ns(width);
        rst_lnk_n = 1'b1;
        wait_ns(rand_between(100.0, 1500.0));
        start_link();
        t_back = $realtime;
      end
      default: begin
        t_assert = $realtime;
        rst_lnk_n = 1'b0;
        wait_ns(rand_between(0.0, 3.0) * lnk_period);
        stop_link();
        wait_ns(rand_between(0.5, 20.0) * lnk_period);
        rst_lnk_n = 1'b1;
        width = $realtime - t_assert;
        wait_ns(rand_between(100.0, 1500.0));
        start_link();
        t_back = $realtime;
      end
    endcase
    note_width(0, width);
    $display("%0.3f ns: %s at %0.3f ns, %0.3f ns wide, link back at %0.3f ns", $realtime, KIND_NAME[kind], t_assert,
             width, t_back);
    wait_resume(kind, t_back, link_resume_bound(t_back));
  endtask

  task automatic smp_event(input int kind);
    real width, t_assert, t_release, t_back, stop_time;

    wait_ns(rand_between(0.0, 4.0 * smp_period));
    t_back = -1.0;
    if (kind == SMP_STOPPED && rand_range(0, 1) == 0) begin
      stop_link();
      wait_ns(rand_between(0.5, 3.0) * lnk_period);
    end
    case (kind)
      SMP_SHORT: width = rand_between(0.05, 0.95) * smp_period;
      SMP_MEDIUM: width = rand_between(1.0, 8.0) * smp_period;
      SMP_LONG: width = rand_between(8.0, 200.0) * smp_period;
      default: width = rand_between(0.05, 40.0) * smp_period;
    endcase
    t_assert = $realtime;
    rst_smp_n = 1'b0;
    if (kind == SMP_STOPPED && !lnk_stopped) begin
      wait_ns(rand_between(0.0, width));
      stop_link();
      delay_until(t_assert + width);
    end else begin
      wait_ns(width);
    end
    rst_smp_n = 1'b1;
    t_release = $realtime;
    width = t_release - t_assert;
    note_width(1, width);

    // The link clock comes back in the middle of the set-up
    stop_time = rand_between(200.0, 3000.0);
    fork
      if (kind == SMP_STOPPED) begin
        wait_ns(stop_time);
        start_link();
        t_back = $realtime;
      end
      configure();
    join
    $display("%0.3f ns: %s at %0.3f ns, %0.3f ns wide, set up again by %0.3f ns%0s", $realtime, KIND_NAME[kind],
             t_assert, width, ctrl_written,
             t_back < 0.0 ? "" : $sformatf(", link back at %0.3f ns", t_back));
    wait_resume(kind, ctrl_written, smp_resume_bound(t_release, ctrl_written));
  endtask

  task automatic link_stop_event();
    real duration, t_stop;
    wait_ns(rand_between(0.0, 4.0 * lnk_period));
    t_stop = $realtime;
    duration = rand_between(50.0, 1500.0);
    stop_link();
    wait_ns(duration);
    start_link();
    $display("%0.3f ns: %s at %0.3f ns for %0.3f ns", $realtime, KIND_NAME[LINK_STOP], t_stop, $realtime - t_stop);
    wait_resume(LINK_STOP, $realtime, link_resume_bound($realtime));
  endtask

  task automatic disturb(input int kind);
    event_count[kind]++;
    if (kind == LINK_STOP) link_stop_event();
    else if (kind < SMP_SHORT) link_event(kind);
    else smp_event(kind);
  endtask

  // ------------------------------------------------------------------
  // End of the run

  bit finished = 1'b0;

  task automatic finish_run();
    int link_total, write_total, other_total;

    if (finished) wait (1'b0);
    finished = 1'b1;
    link_total = 0;
    write_total = 0;
    for (int i = 0; i < LINK_SIGNALS; i++) begin
      link_total += link_off_edge[i];
      $display("(a) %s: %0d changes off a clk_lnk edge%0s", LINK_NAME[i], link_off_edge[i],
               link_off_edge[i] > 0 ? $sformatf(", first at %0.3f ns", link_first_off[i]) : "");
    end
    for (int i = 0; i < WRITE_SIGNALS; i++) begin
      write_total += write_off_edge[i];
      $display("(b) %s: %0d changes off a clk_smp edge%0s", WRITE_NAME[i], write_off_edge[i],
               write_off_edge[i] > 0 ? $sformatf(", first at %0.3f ns", write_first_off[i]) : "");
    end
    $display("words written %0d, presented %0d, cleared unread %0d, written while the read side was in reset %0d",
             writes, presented, cleared, writes_in_read_reset);
    $display("scoreboard: %0d never written, %0d repeated, %0d stale, %0d out of order, %0d lost, %0d presented in reset, %0d unknown",
             unwritten, repeats, stale, reordered, lost, valid_in_reset, unknown_outputs);
    $display("DROP_COUNT: %0d checks, %0d FIFO_DROP checks, %0d errors, %0d reads not settled, %0d dropped since the last rst_smp_n",
             drop_checks, flag_checks, drop_errors, drop_unsettled, drops);
    for (int kind = 0; kind < KINDS; kind++)
      if (event_count[kind] > 0)
        $display("%s: %0d, every beam back %0.1f ns at most after %0s, least margin to its bound %0.1f ns",
                 KIND_NAME[kind], event_count[kind], worst_resume[kind],
                 kind >= SMP_SHORT && kind != LINK_STOP ? "the CTRL write" : "the link's return", least_margin[kind]);
    if (narrowest[0] < NEVER)
      $display("rst_lnk_n widths %0.3f to %0.3f ns, rst_smp_n widths %0.3f to %0.3f ns, clk_lnk %0.4f ns",
               narrowest[0], widest[0], narrowest[1], widest[1], lnk_period);
    other_total = errors - scoreboard_errors - drop_errors - late_resumes;
    if (errors == 0 && link_total == 0 && write_total == 0) begin
      $display("RESET CROSSING PASS: (a) 0, (b) 0, scoreboard 0, DROP_COUNT 0, late returns 0, other 0");
    end else begin
      $display("RESET CROSSING FAIL: (a) %0d, (b) %0d, scoreboard %0d, DROP_COUNT %0d, late returns %0d, other %0d",
               link_total, write_total, scoreboard_errors, drop_errors, late_resumes, other_total);
      $error("reset crossing failed");
    end
    $finish;
    wait (1'b0);
  endtask

  task automatic watchdog(input real limit);
    delay_until(limit);
    fail($sformatf("watchdog at %0.0f ns", limit));
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin : main
    int  order [$];
    int  pick;
    int  kind;
    real t_release;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", smp_period)) smp_period = 7.2727;
    no_resets = $test$plusargs("no_resets");
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'd2654435761);
    if (rng_state == 0) rng_state = 1;
    fill_state = rng_state ^ 32'h5DEE_CE66;
    if (fill_state == 0) fill_state = 1;

    lnk_period = LNK_NOMINAL * (1.0 + LNK_SPREAD * (2.0 * rand_unit() - 1.0));
    smp_phase = rand_between(0.1, 0.9) * smp_period;
    lnk_phase = rand_between(0.1, 0.9) * lnk_period;
    apb_phase = rand_between(0.1, 0.9) * APB_PERIOD;
    for (int memory = 0; memory < 2; memory++)
      for (int i = 0; i < 2; i++) coef_value[memory][i] = {next_random(rng_state), next_random(rng_state)};
    for (int beam = 0; beam < N_BEAM; beam++) beam_seen[beam] = -1.0;
    for (int kind = 0; kind < KINDS; kind++) begin
      worst_resume[kind] = 0.0;
      least_margin[kind] = NEVER;
    end
    $display("reset crossing, seed %0d, clk_smp %0.4f ns, clk_lnk %0.4f ns, phases %0.3f %0.3f %0.3f ns%0s", seed,
             smp_period, lnk_period, smp_phase, lnk_phase, apb_phase, no_resets ? ", no resets" : "");

    fork
      smp_clock();
      lnk_clock();
      apb_clock();
      watchdog(400000.0);
    join_none

    // Power-up: the three resets released in a random order
    repeat (12) @(posedge clk_apb);
    fork
      begin
        wait_ns(rand_between(0.0, 100.0));
        rst_apb_n = 1'b1;
      end
      begin
        wait_ns(rand_between(0.0, 100.0));
        rst_lnk_n = 1'b1;
      end
      begin
        wait_ns(rand_between(0.0, 100.0));
        rst_smp_n = 1'b1;
        t_release = $realtime;
      end
    join
    fork
      stream_samples();
    join_none
    repeat (4) @(posedge clk_lnk);
    watching = 1'b1;
    configure();
    event_count[POWER_UP]++;
    wait_resume(POWER_UP, ctrl_written, smp_resume_bound(t_release, ctrl_written));
    $display("%0.3f ns: four beams on the link", $realtime);
    wait_ns(1000.0);
    check_drops("in steady traffic");

    // The reset kinds in a random order, with link stops among them; a run
    // without resets has the stops alone
    if (!no_resets)
      foreach (RESET_EVENTS[i]) order.push_back(RESET_EVENTS[i]);
    for (int i = 0; i < (no_resets ? QUIET_STOPS : MIXED_STOPS); i++) order.push_back(LINK_STOP);
    while (order.size() > 0) begin
      pick = rand_range(0, order.size() - 1);
      kind = order[pick];
      order.delete(pick);
      wait_ns(rand_between(200.0, 1200.0));
      disturb(kind);
      wait_ns(400.0);
      check_drops({"after ", KIND_NAME[kind]});
    end

    wait_ns(2000.0);
    check_drops("at the end");
    finish_run();
  end

endmodule
