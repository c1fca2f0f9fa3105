diff --git a/tb/drava_trg_tb.sv b/tb/drava_trg_tb.sv
index 811be86..ff5b92a 100644
--- a/tb/drava_trg_tb.sv
+++ b/tb/drava_trg_tb.sv
@@ -696,6 +696,7 @@ module drava_trg_tb;
     logic [31:0] wdata;
     int idle_before;
     int waits;
+    int stalls;
     bit reset_hook;
     logic [31:0] rdata;
     bit error;
@@ -706,6 +707,12 @@ module drava_trg_tb;
   bit bus_first_after_reset = 1'b0;
   bit ahb_in_reset = 1'b1;
 
+  // idle cycles parked on one address
+  bit idle_parked = 1'b0;
+  bit idle_sel = 1'b0;
+  logic [1:0] idle_trans = 2'b00;
+  logic [11:0] idle_addr = '0;
+
   function automatic bus_xfer_t xfer(bit write, logic [11:0] addr, logic [31:0] wdata);
     bus_xfer_t item;
     item.to_dut = 1'b1;
@@ -716,6 +723,7 @@ module drava_trg_tb;
     item.wdata = wdata;
     item.idle_before = 0;
     item.waits = 0;
+    item.stalls = 0;
     item.reset_hook = 1'b0;
     item.rdata = '0;
     item.error = 1'b0;
@@ -724,7 +732,13 @@ module drava_trg_tb;
   endfunction
 
   function automatic void drive_address(int index);
-    if (index < 0) begin
+    if (index < 0 && idle_parked) begin
+      bus_sel = idle_sel;
+      bus_trans = idle_trans;
+      bus_addr = idle_addr;
+      bus_write = 1'b0;
+      bus_size = 3'b010;
+    end else if (index < 0) begin
       bus_sel = bus_random() % 2 == 1;
       bus_trans = 2'b00;
       bus_addr = 12'(bus_random());
@@ -876,13 +890,20 @@ module drava_trg_tb;
         if (!ahb_hresp && error_first) begin
           fail($sformatf("ERROR response at address %h not completed", bus_list[in_data].addr));
         end
+        if (ahb_hresp && !ready_now && error_first) begin
+          fail($sformatf("ERROR response at address %h longer than two cycles", bus_list[in_data].addr));
+        end
         if (!ahb_hresp && !ready_now && !bus_first_after_reset) begin
           fail($sformatf("wait state on an OKAY transfer at address %h", bus_list[in_data].addr));
         end
-        if (!(bus_list[in_data].write == 1'b0 && !ahb_hresp) && ahb_hrdata != 0) begin
-          fail($sformatf("HRDATA %h outside an OKAY read", ahb_hrdata));
+        if (!(bus_list[in_data].write == 1'b0 && !ahb_hresp && ready_now) && ahb_hrdata !== 32'h0) begin
+          fail($sformatf("HRDATA %h outside an OKAY read at address %h (HREADYOUT %b HRESP %b)", ahb_hrdata,
+                         bus_list[in_data].addr, ready_now, ahb_hresp));
         end
         error_first = ahb_hresp && !ready_now;
+        if (!ready_now) begin
+          bus_list[in_data].stalls++;
+        end
       end
       if (bus_trace && in_data >= 0) begin
         note($sformatf("bus %s %h ready %b resp %b rdata %h", bus_list[in_data].write ? "write" : "read",
@@ -917,11 +938,17 @@ module drava_trg_tb;
   endtask
 
   // Watch the slave outside its data phases
+  // HRDATA is checked in reset and before the first transfer after it too,
+  // where HREADYOUT and HRESP are left alone.
   always @(negedge hclk) begin
     #0.1;
+    if (!owner_dut && hclk_cycle > 4 && ahb_hrdata !== 32'h0) begin
+      fail($sformatf("HRDATA %h outside a data phase (HADDR %h HSEL %b HTRANS %b)", ahb_hrdata, bus_addr, bus_sel,
+                     bus_trans));
+    end
     if (!owner_dut && !ahb_in_reset && rst_ahb_n && !bus_first_after_reset) begin
-      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0) begin
-        fail($sformatf("idle slave drives HREADYOUT %b HRESP %b HRDATA %h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
+      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
+        fail($sformatf("idle slave drives HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
       end
     end
     if (!rst_ahb_n && ahb_hreadyout !== 1'b1 && hclk_cycle > 4) begin
@@ -986,6 +1013,7 @@ module drava_trg_tb;
       REG_CTRL: return {29'b0, shadow.fall_en, shadow.rise_en, shadow.enable};
       REG_LEVEL: return {16'b0, shadow.hyst, shadow.level};
       REG_HOLDOFF: return {8'b0, shadow.holdoff};
+      REG_REVISION: return REVISION_VALUE;
       default: return 32'h0;
     endcase
   endfunction
@@ -2601,7 +2629,7 @@ module drava_trg_tb;
     logic [11:0] unmapped [5];
     loss_allowed = 1'b0;
     watchdog_cycles = 20000;
-    unmapped = '{12'h01C, 12'h020, 12'h100, 12'hFFC, 12'h006};
+    unmapped = '{12'h020, 12'h100, 12'hFFC, 12'h006, 12'h01E};
     power_up();
 
     note("reset values");
@@ -2632,6 +2660,56 @@ module drava_trg_tb;
     expect_reg(REG_EVENT_COUNT, 32'h0);
     expect_reg(REG_LOSS_COUNT, 32'h0);
 
+    note("REVISION reads 0x0000_0101 and ignores writes");
+    expect_reg(REG_REVISION, REVISION_VALUE);
+    if (bus_list[0].stalls != 0) begin
+      fail($sformatf("REVISION read took %0d wait states", bus_list[0].stalls));
+    end
+    bus_write_reg(REG_REVISION, 32'hFFFF_FFFF);
+    expect_reg(REG_REVISION, REVISION_VALUE);
+    bus_write_reg(REG_REVISION, ~REVISION_VALUE);
+    expect_reg(REG_REVISION, REVISION_VALUE);
+    bus_write_reg(REG_REVISION, 32'h0);
+    expect_reg(REG_REVISION, REVISION_VALUE);
+    expect_reg(REG_CTRL, shadow_value(REG_CTRL));
+    expect_reg(REG_LEVEL, shadow_value(REG_LEVEL));
+    expect_reg(REG_HOLDOFF, shadow_value(REG_HOLDOFF));
+    expect_reg(REG_STATUS, 32'h1);
+
+    // Mix REVISION into back-to-back traffic
+    bus_list.delete();
+    bus_list.push_back(xfer(1'b1, REG_LEVEL, 32'h0000_0533));
+    bus_list.push_back(xfer(1'b0, REG_REVISION, 32'h0));
+    bus_list.push_back(xfer(1'b0, REG_LEVEL, 32'h0));
+    bus_list.push_back(xfer(1'b1, REG_REVISION, 32'h0000_0533));
+    bus_list.push_back(xfer(1'b0, REG_REVISION, 32'h0));
+    bus_list.push_back(xfer(1'b0, REG_CTRL, 32'h0));
+    bus_list[3].sequential = 1'b1;
+    bus_list[4].sequential = 1'b1;
+    bus_run();
+    apply_shadow(REG_LEVEL, 32'h0000_0533);
+    for (int i = 0; i < bus_list.size(); i++) begin
+      if (bus_list[i].error) begin
+        fail($sformatf("transfer %0d at %h in the REVISION mix got ERROR", i, bus_list[i].addr));
+      end else if (!bus_list[i].write && bus_list[i].rdata !== shadow_value(bus_list[i].addr)) begin
+        fail($sformatf("read %0d at %h in the REVISION mix returned %h, expected %h", i, bus_list[i].addr,
+                       bus_list[i].rdata, shadow_value(bus_list[i].addr)));
+      end
+    end
+
+    // Park HADDR on REVISION after the read, with HSEL low and high and HTRANS IDLE and BUSY.
+    // The watcher then checks that HRDATA reads zero in every idle cycle.
+    note("idle cycles with HADDR left at REVISION");
+    idle_parked = 1'b1;
+    idle_addr = REG_REVISION;
+    for (int i = 0; i < 4; i++) begin
+      idle_sel = i[0];
+      idle_trans = {1'b0, i[1]};
+      expect_reg(REG_REVISION, REVISION_VALUE);
+      wait_hclk(5);
+    end
+    idle_parked = 1'b0;
+
     note("ERROR on unmapped addresses and sizes");
     for (int i = 0; i < 5; i++) begin
       bus_single(1'b1, unmapped[i], 32'h0000_0001, 1'b1, value);
@@ -2648,11 +2726,21 @@ module drava_trg_tb;
       bus_list[1].size = 3'(size);
       bus_list.push_back(xfer(1'b1, REG_COMMIT, 32'h1));
       bus_list[2].size = 3'(size);
+      bus_list.push_back(xfer(1'b0, REG_REVISION, 32'h0));
+      bus_list[3].size = 3'(size);
+      bus_list.push_back(xfer(1'b1, REG_REVISION, 32'h0));
+      bus_list[4].size = 3'(size);
+      bus_list[4].idle_before = 1;
+      idle_parked = 1'b1;
       bus_run();
-      if (!bus_list[0].error || !bus_list[1].error || !bus_list[2].error) begin
-        fail($sformatf("HSIZE %0d not refused", size));
+      idle_parked = 1'b0;
+      for (int i = 0; i < bus_list.size(); i++) begin
+        if (!bus_list[i].error || bus_list[i].stalls != 1) begin
+          fail($sformatf("HSIZE %0d at %h not refused in two cycles", size, bus_list[i].addr));
+        end
       end
     end
+    expect_reg(REG_REVISION, REVISION_VALUE);
     expect_reg(REG_LEVEL, shadow_value(REG_LEVEL));
     expect_reg(REG_STATUS, 32'h1);
 
@@ -2724,6 +2812,27 @@ module drava_trg_tb;
     wait_ready();
     expect_reg(REG_STATUS, 32'h1);
     expect_reg(REG_EVENT_COUNT, 32'h0);
+
+    // Issue the read in the cycle rst_ahb_n rises, so that its data phase
+    // waits out the reset synchronizer with HRDATA held at zero.
+    note("REVISION read as the first transfer after a bus reset");
+    @(negedge hclk);
+    ahb_reset_assert_now();
+    wait_hclk(4);
+    ahb_reset_release_now();
+    bus_list.delete();
+    bus_list.push_back(xfer(1'b0, REG_REVISION, 32'h0));
+    bus_run();
+    if (bus_list[0].error || bus_list[0].rdata !== REVISION_VALUE) begin
+      fail($sformatf("REVISION read after a bus reset returned %h, %s", bus_list[0].rdata,
+                     bus_list[0].error ? "ERROR" : "OKAY"));
+    end
+    if (bus_list[0].stalls == 0) begin
+      fail("REVISION read after a bus reset did not wait for the reset to end");
+    end
+    note($sformatf("REVISION read after a bus reset waited %0d cycles", bus_list[0].stalls));
+    expect_reg(REG_CTRL, 32'h0000_0002);
+    expect_reg(REG_REVISION, REVISION_VALUE);
   endtask
 
   // Random configurations and traffic
diff --git a/tb/trg_bench_pkg.sv b/tb/trg_bench_pkg.sv
index 115516a..472b8fb 100644
--- a/tb/trg_bench_pkg.sv
+++ b/tb/trg_bench_pkg.sv
@@ -30,6 +30,10 @@ package trg_bench_pkg;
   localparam logic [11:0] REG_STATUS = 12'h010;
   localparam logic [11:0] REG_EVENT_COUNT = 12'h014;
   localparam logic [11:0] REG_LOSS_COUNT = 12'h018;
+  localparam logic [11:0] REG_REVISION = 12'h01C;
+
+  // major 1, minor 1
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
 
   // event word fields
   localparam int BIT_RISE = 54;
