diff -ruN a/tb/drava_trg_tb.sv b/tb/drava_trg_tb.sv
--- a/tb/drava_trg_tb.sv
+++ b/tb/drava_trg_tb.sv
@@ -2660,7 +2660,7 @@
     expect_reg(REG_EVENT_COUNT, 32'h0);
     expect_reg(REG_LOSS_COUNT, 32'h0);
 
-    note("REVISION reads 0x0000_0201 and ignores writes");
+    note("REVISION reads 0x0000_0202 and ignores writes");
     expect_reg(REG_REVISION, REVISION_VALUE);
     if (bus_list[0].stalls != 0) begin
       fail($sformatf("REVISION read took %0d wait states", bus_list[0].stalls));
diff -ruN a/tb/trg_bench_pkg.sv b/tb/trg_bench_pkg.sv
--- a/tb/trg_bench_pkg.sv
+++ b/tb/trg_bench_pkg.sv
@@ -32,8 +32,8 @@
   localparam logic [11:0] REG_LOSS_COUNT = 12'h018;
   localparam logic [11:0] REG_REVISION = 12'h01C;
 
-  // major 2, minor 1
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0201;
+  // major 2, minor 2
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0202;
 
   // event word fields
   localparam int BIT_RISE = 54;
