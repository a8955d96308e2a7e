--- a/rtl/dbf_apb_regs.sv	2026-12-21 05:19:40.693919900 +0000
+++ b/rtl/dbf_apb_regs.sv	2026-12-21 05:19:40.701650941 +0000
@@ -65,7 +65,7 @@
 
   // IDENT: block code, element paths, beams, then the revision
   localparam logic [15:0] IDENT_CODE = 16'hDBF0;
-  localparam logic [7:0] IDENT_REVISION = 8'h20;
+  localparam logic [7:0] IDENT_REVISION = 8'h21;
 
   typedef enum logic [1:0] {
     APB_IDLE,
