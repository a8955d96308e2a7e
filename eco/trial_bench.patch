--- a/tb/tb_tutsan_dbf.sv
+++ b/tb/tb_tutsan_dbf.sv
@@ -50,7 +50,7 @@
   localparam logic [15:0] ADDR_BCAST = 16'h8000;
 
   // IDENT of this revision
-  localparam logic [31:0] IDENT_VALUE = 32'hDBF0_6420;
+  localparam logic [31:0] IDENT_VALUE = 32'hDBF0_6421;
 
   // Transfer outcomes of the APB master
   localparam int OKAY = 0;
