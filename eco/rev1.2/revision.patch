diff -ruN a/rtl/trg_regs.sv b/rtl/trg_regs.sv
--- a/rtl/trg_regs.sv
+++ b/rtl/trg_regs.sv
@@ -35,8 +35,8 @@
   localparam logic [11:0] ADDR_LOSS_COUNT = 12'h018;
   localparam logic [11:0] ADDR_REVISION = 12'h01C;
 
-  // Major revision 1, minor revision 1
-  localparam logic [31:0] REVISION = 32'h0000_0101;
+  // Major revision 1, minor revision 2
+  localparam logic [31:0] REVISION = 32'h0000_0102;
 
   logic mapped;
   logic write;
