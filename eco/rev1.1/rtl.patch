--- a/rtl/trg_regs.sv
+++ b/rtl/trg_regs.sv
@@ -33,6 +33,10 @@
   localparam logic [11:0] ADDR_STATUS = 12'h010;
   localparam logic [11:0] ADDR_EVENT_COUNT = 12'h014;
   localparam logic [11:0] ADDR_LOSS_COUNT = 12'h018;
+  localparam logic [11:0] ADDR_REVISION = 12'h01C;
+
+  // Major revision 1, minor revision 1
+  localparam logic [31:0] REVISION = 32'h0000_0101;
 
   logic mapped;
   logic write;
@@ -46,7 +50,8 @@
       ADDR_COMMIT,
       ADDR_STATUS,
       ADDR_EVENT_COUNT,
-      ADDR_LOSS_COUNT: mapped = 1'b1;
+      ADDR_LOSS_COUNT,
+      ADDR_REVISION: mapped = 1'b1;
       default: mapped = 1'b0;
     endcase
   end
@@ -103,6 +108,7 @@
       ADDR_STATUS: access_rdata = {30'b0, busy, core_ready};
       ADDR_EVENT_COUNT: access_rdata = core_ready ? event_count : '0;
       ADDR_LOSS_COUNT: access_rdata = core_ready ? loss_count : '0;
+      ADDR_REVISION: access_rdata = REVISION;
       default: access_rdata = '0;
     endcase
   end
