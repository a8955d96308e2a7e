diff -ruN a/rtl/dbf_apb_regs.sv b/rtl/dbf_apb_regs.sv
--- a/rtl/dbf_apb_regs.sv	2026-12-21 05:08:55.045428400 +0000
+++ b/rtl/dbf_apb_regs.sv	2026-12-21 05:09:25.854525118 +0000
@@ -4,7 +4,9 @@
 // address and data held in clk_apb. The clk_smp side captures them, runs the
 // register access, the table port or the slice cfg_ handshakes, and raises the
 // acknowledge with the read data held until the request falls.
-module dbf_apb_regs (
+module dbf_apb_regs
+  import dbf_pkg::*;
+(
   // APB
   input  logic        clk_apb,
   input  logic        rst_apb_n,
@@ -61,6 +63,10 @@
   // clk_apb cycles that the release takes to reach this side.
   localparam logic [2:0] GRACE_LAST = 3'd7;
 
+  // IDENT: block code, element paths, beams, then the revision
+  localparam logic [15:0] IDENT_CODE = 16'hDBF0;
+  localparam logic [7:0] IDENT_REVISION = 8'h20;
+
   typedef enum logic [1:0] {
     APB_IDLE,
     APB_WAIT,
@@ -103,6 +109,9 @@
   logic        cap_write;
   logic [31:0] cap_wdata;
   logic [31:0] read_data;
+  logic [31:0] read_next;
+  logic [31:0] read_ident;
+  logic        ident_select;
   logic [31:0] register_data;
   logic [31:0] table_low;
 
@@ -123,7 +132,7 @@
   logic [31:0] coef_data;
 
   // Address decode in clk_apb
-  assign decode_register = (apb_paddr[15:4] == 12'h000) & (apb_paddr[3:2] != 2'b11);
+  assign decode_register = apb_paddr[15:4] == 12'h000;
   assign decode_table = apb_paddr[15:9] == 7'b0001_000;
   assign decode_coef = apb_paddr[15:14] == 2'b01;
   assign decode_broadcast = (apb_paddr[15:12] == 4'h8) & apb_pwrite;
@@ -363,16 +372,35 @@
 
   assign returned = cfg_req & cfg_done;
 
-  always_ff @(posedge clk_smp) begin
+  always_comb begin
+    read_next = read_data;
     if (execute && op_register) begin
-      read_data <= register_data;
+      read_next = register_data;
     end else if (smp_state == SMP_TABLE && tbl_ack) begin
-      read_data <= cap_addr[2] ? tbl_rdata[63:32] : tbl_rdata[31:0];
+      read_next = cap_addr[2] ? tbl_rdata[63:32] : tbl_rdata[31:0];
     end else if (returned != 4'b0000) begin
-      read_data <= coef_data;
+      read_next = coef_data;
     end
   end
 
+  // IDENT is a leg of its own at the register's input, so that it could be
+  // added to a finished layout. A read of 0x000C takes it, and a write there
+  // changes nothing.
+  assign ident_select = execute & op_register & (cap_addr[3:2] == 2'd3);
+  assign read_ident[31:8] = ident_select ? {IDENT_CODE, 4'(N_ELEM), 4'(N_BEAM)} : read_next[31:8];
+
+  dbf_ident_revision #(
+    .REVISION(IDENT_REVISION)
+  ) u_revision (
+    .select(ident_select),
+    .other(read_next[7:0]),
+    .data(read_ident[7:0])
+  );
+
+  always_ff @(posedge clk_smp) begin
+    read_data <= read_ident;
+  end
+
   // CTRL
   always_ff @(posedge clk_smp or negedge rst_smp_n) begin
     if (!rst_smp_n) begin
diff -ruN a/rtl/dbf_ident_revision.sv b/rtl/dbf_ident_revision.sv
--- a/rtl/dbf_ident_revision.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/dbf_ident_revision.sv	2026-12-21 05:09:25.865332057 +0000
@@ -0,0 +1,33 @@
+// Revision field of IDENT. Its bits come from one tie-high and one tie-low
+// cell through one kit mux each, with the bit on a data pin, so every bit's
+// path is timed whatever its value, and a new revision only changes the
+// metal that joins each mux to one tie or the other.
+module dbf_ident_revision #(
+  parameter logic [7:0] REVISION = 8'h00
+) (
+  input  logic       select,
+  input  logic [7:0] other,
+  output logic [7:0] data
+);
+
+  logic high;
+  logic low;
+
+  sg13g2_tiehi u_high (
+    .L_HI(high)
+  );
+
+  sg13g2_tielo u_low (
+    .L_LO(low)
+  );
+
+  for (genvar index = 0; index < 8; index++) begin : g_bit
+    sg13g2_mux2_1 u_mux (
+      .A0(other[index]),
+      .A1(REVISION[index] ? high : low),
+      .S(select),
+      .X(data[index])
+    );
+  end
+
+endmodule
