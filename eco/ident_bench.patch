--- a/tb/tb_tutsan_dbf.sv
+++ b/tb/tb_tutsan_dbf.sv
@@ -44,10 +44,14 @@
   localparam logic [15:0] ADDR_CTRL = 16'h0000;
   localparam logic [15:0] ADDR_STATUS = 16'h0004;
   localparam logic [15:0] ADDR_DROP = 16'h0008;
+  localparam logic [15:0] ADDR_IDENT = 16'h000C;
   localparam logic [15:0] ADDR_TABLE = 16'h1000;
   localparam logic [15:0] ADDR_COEF = 16'h4000;
   localparam logic [15:0] ADDR_BCAST = 16'h8000;
 
+  // IDENT of this revision
+  localparam logic [31:0] IDENT_VALUE = 32'hDBF0_6420;
+
   // Transfer outcomes of the APB master
   localparam int OKAY = 0;
   localparam int SLVERR = 1;
@@ -678,6 +682,22 @@
       fail($sformatf("APB %0s of %h ended %s, SLVERR expected", write ? "write" : "read", addr, status_name(status)));
   endtask
 
+  // A read of 0x000C that missed the IDENT leg would return DROP_COUNT, so a
+  // revision bit is only tested by a read made while the count's bit differs
+  // from it. DROP_COUNT is read on both sides to see that it stood still.
+  int         ident_reads = 0;
+  logic [7:0] ident_opposed = '0;
+
+  task automatic check_ident(input string what);
+    logic [31:0] drops_before, ident, drops_after;
+    apb_read(ADDR_DROP, drops_before);
+    apb_read(ADDR_IDENT, ident);
+    apb_read(ADDR_DROP, drops_after);
+    ident_reads++;
+    if (ident !== IDENT_VALUE) fail($sformatf("IDENT %s: read %h, %h expected", what, ident, IDENT_VALUE));
+    if (drops_after == drops_before) ident_opposed |= drops_before[7:0] ^ IDENT_VALUE[7:0];
+  endtask
+
   task automatic write_pair(input logic [15:0] addr, input logic [63:0] data);
     apb_write(addr, data[31:0]);
     apb_write(addr + 16'd4, data[63:32]);
@@ -1076,6 +1096,7 @@
     iv_end[iv] = t_release + 6.0 * smp_period;
     restore_ctrl_after_reset(t_release);
     u_apb.unlock();
+    check_ident("after rst_smp_n");
 
     // A slice's coefficient port right after the reset, with the word it
     // already holds
@@ -1370,6 +1391,7 @@
       wait_ns(800.0);
       check_drops(iv, drops_before, dbf_pkg::FIFO_DEPTH + 1, drops_after);
       if (drops_after == drops_before) fail("DROP_COUNT did not grow over rst_lnk_n");
+      check_ident("after rst_lnk_n");
       done++;
       wait_steady(ok);
     end
@@ -1448,6 +1470,7 @@
       if (status != OKAY || rdata !== ctrl_shadow)
         fail($sformatf("CTRL read %h (%s) after rst_apb_n, %h expected", rdata, status_name(status), ctrl_shadow));
       u_apb.unlock();
+      check_ident("after rst_apb_n");
 
       // The cut write may have landed, so the whole word is written again
       addr = {addr[15:3], 3'b000};
@@ -1489,6 +1512,7 @@
       wait_ns(400.0);
       check_drops(iv, drops_before, 0, drops_after);
       if (duration > 1000.0 && drops_after == drops_before) fail($sformatf("no word was dropped over a %0.0f ns link stop", duration));
+      check_ident("after a link stop");
       if (drops_after != drops_before) begin
         apb_check(ADDR_STATUS, 32'h8, 32'h8, "FIFO_DROP after dropped words");
         apb_write(ADDR_STATUS, 32'h8);
@@ -1503,8 +1527,9 @@
   endtask
 
   task automatic run_apb_errors();
-    logic [15:0] unmapped [12] = '{16'h000C, 16'h0010, 16'h00FC, 16'h0800, 16'h0FFC, 16'h1200,
+    logic [15:0] unmapped [12] = '{16'h000E, 16'h0010, 16'h00FC, 16'h0800, 16'h0FFC, 16'h1200,
                                    16'h1FFC, 16'h2000, 16'h3FFC, 16'h9000, 16'hC000, 16'hFFFC};
+    logic [31:0] ident_writes [2] = '{32'hFFFF_FFFF, 32'h0000_0000};
     logic [31:0] drops_before, drops_after, status_bits, rdata;
     logic [63:0] value, original;
     int          row, beam, memory, word, iv;
@@ -1522,6 +1547,7 @@
     apb_expect_error(1'b0, 16'h8804);
     apb_expect_error(1'b0, 16'h8FFC);
     apb_check(ADDR_CTRL, ctrl_shadow, 32'hFFFF_FFFF, "CTRL after refused writes");
+    check_ident("after refused accesses");
 
     // CTRL bits 31:6 read as 0
     u_apb.lock();
@@ -1566,6 +1592,17 @@
     // CLAMP depends on the case's tracks and is left out
     status_bits = {23'h0, ctrl_shadow[4], ctrl_shadow[3:0], 4'b1000};
     apb_check(ADDR_STATUS, status_bits, 32'hFFFF_FFFB, "STATUS after dropped words");
+
+    // Writes to IDENT end without an error and change nothing. DROP_COUNT,
+    // FIFO_DROP and CTRL are all nonzero here, so a write that reached
+    // another register would show.
+    foreach (ident_writes[i]) begin
+      apb_write(ADDR_IDENT, ident_writes[i]);
+      check_ident($sformatf("after a write of %h", ident_writes[i]));
+      apb_check(ADDR_CTRL, ctrl_shadow, 32'hFFFF_FFFF, "CTRL after a write to IDENT");
+      apb_check(ADDR_STATUS, status_bits, 32'hFFFF_FFFB, "STATUS after a write to IDENT");
+      apb_check(ADDR_DROP, drops_after, 32'hFFFF_FFFF, "DROP_COUNT after a write to IDENT");
+    end
     apb_write(ADDR_STATUS, 32'h0);
     apb_check(ADDR_STATUS, status_bits, 32'hFFFF_FFFB, "STATUS after writing 0");
     apb_write(ADDR_STATUS, 32'hFFFF_FFF7);
@@ -2010,6 +2047,8 @@
     int          rows [8] = '{0, 7, 24, 31, 32, 45, 56, 63};
     int          words [4] = '{0, 17, 128, 255};
 
+    check_ident("after the first reset");
+
     for (int pass = 0; pass < 2; pass++) begin
       foreach (rows[i]) begin
         value = {rand_word(), rand_word()};
@@ -2033,6 +2072,24 @@
       apb_check(ADDR_CTRL, 32'h0F, 32'hFFFF_FFFF, "CTRL");
     end
 
+    // IDENT and CTRL with clk_smp held in reset: the read and the write of
+    // each wait out the eight cycles and end with SLVERR
+    @(posedge clk_apb);
+    #(0.3);
+    rst_smp_n = 1'b0;
+    ctrl_shadow = '0;
+    smp_resets++;
+    repeat (4) @(posedge clk_apb);
+    apb_expect_error(1'b0, ADDR_IDENT);
+    apb_expect_error(1'b1, ADDR_IDENT);
+    apb_expect_error(1'b0, ADDR_CTRL);
+    apb_expect_error(1'b1, ADDR_CTRL);
+    @(posedge clk_apb);
+    #(3.0);
+    rst_smp_n = 1'b1;
+    check_ident("after accesses during rst_smp_n");
+    apb_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after accesses during rst_smp_n");
+
     // Writes that meet the release of rst_smp_n, from the first clk_apb edge
     // after it to three cycles before it. Each finds clk_smp in reset and
     // must wait for it, since the wait lasts up to eight cycles and the
@@ -2242,6 +2299,7 @@
     apb_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after the scan reset");
     apb_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the scan reset");
     apb_check(ADDR_DROP, 32'h0, 32'hFFFF_FFFF, "DROP_COUNT after the scan reset");
+    check_ident("after the scan reset");
     $display("%0.3f ns: scan reset with %0d words popped and %0d dropped, link idle after it", $realtime,
              SCAN_STOP_POPPED, dropped);
 
@@ -2558,6 +2616,9 @@
                sum_coef_ns / coef_transfers);
     $display("resets: clk_smp %0d, clk_lnk %0d, clk_apb %0d; stops: slices %0d, clk_lnk %0d, clk_apb %0d",
              smp_resets, lnk_resets, apb_resets, slice_stops, lnk_stops, apb_stops);
+    if (ident_reads > 0)
+      $display("IDENT reads %0d, revision bits read against a differing DROP_COUNT bit: %b", ident_reads,
+               ident_opposed);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
