--- a/tb/tb_tutsan_dbf.sv
+++ b/tb/tb_tutsan_dbf.sv
@@ -4,7 +4,7 @@
   timeprecision 1ps;
 
   // Array size and delay clamp
-  localparam int ELEMENTS = 6;
+  localparam int ELEMENTS = 8;
   localparam logic [23:0] DR_MIN = 24'h020000;
   localparam logic [23:0] DR_MAX = 24'hFEFFFF;
 
@@ -50,7 +50,7 @@
   localparam logic [15:0] ADDR_BCAST = 16'h8000;
 
   // IDENT of this revision
-  localparam logic [31:0] IDENT_VALUE = 32'hDBF0_6420;
+  localparam logic [31:0] IDENT_VALUE = 32'hDBF0_8420;
 
   // Transfer outcomes of the APB master
   localparam int OKAY = 0;
@@ -467,7 +467,7 @@
     string dir;
     string path;
 
-    dir = {"tests/cases/", name};
+    dir = {"tests/cases/e8/", name};
     load_stimulus({dir, "/stimulus.txt"});
 
     path = {dir, "/elm.hex"};
@@ -2697,7 +2697,8 @@
     // crossing, three for the previous request's release and three to raise
     // the acknowledge, and seven clk_apb cycles for the APB phases and the
     // acknowledge's own crossings
-    table_bound = 15.0 * smp_period + 7.0 * APB_PERIOD;
+    // At eight elements the table serves the APB in round cycles 0, 1, 14 and 27 only, a wait of up to 12: 12 + 9 = 21
+    table_bound = 21.0 * smp_period + 7.0 * APB_PERIOD;
     request_bound = 2.0 * APB_PERIOD + 3.0 * smp_period;
 
     fork
