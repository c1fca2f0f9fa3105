--- a/rtl/trg_cfg_sync.sv
+++ b/rtl/trg_cfg_sync.sv
@@ -46,19 +46,36 @@
 
   // Raise the request, drop it on acknowledge
   // A bus reset alone leaves a handshake in flight to finish. The request is
-  // cleared only while the core is held in reset too, which sets it to zero
-  // at power-up. While the core alone is in reset the request is held, so
-  // the bundle loads again once the core leaves reset.
-  always_ff @(posedge hclk) begin
+  // cleared only while the core is held in reset too. While the core alone is
+  // in reset the request is held, so the bundle loads once the core is out.
+  logic request_next;
+  logic request_sent;
+
+  always_comb begin
+    request_next = request;
     if (rst_ahb && core_reset_ahb) begin
-      request <= 1'b0;
+      request_next = 1'b0;
     end else if (commit) begin
-      request <= 1'b1;
+      request_next = 1'b1;
     end else if (acknowledge_ahb && !core_reset_ahb) begin
-      request <= 1'b0;
+      request_next = 1'b0;
     end
   end
 
+  always_ff @(posedge hclk) begin
+    request <= request_next;
+  end
+
+  // Send the request through a register that holds it low while the hclk
+  // side sees the core in reset. The core takes a request only on a rise
+  // that it sees after leaving reset, so a request held across a core reset
+  // alone rises again once CORE_READY is back, and one that the bus reset
+  // clears never rises. The register follows the request's own next value,
+  // so a COMMIT reaches the core in the same hclk cycle as before.
+  always_ff @(posedge hclk) begin
+    request_sent <= request_next & ~core_reset_ahb;
+  end
+
   // Synchronize the acknowledge
   trg_sync u_acknowledge_sync (
     .clk(hclk),
@@ -73,22 +90,40 @@
   // Synchronize the request
   trg_sync u_request_sync (
     .clk(clk_core),
-    .async_in(request),
+    .async_in(request_sent),
     .sync_out(request_core)
   );
 
+  // Take a request only after seeing it low since the core reset
+  // The synchronized request may still be high when the core leaves reset,
+  // from a request sent before the reset or from the power-up state of the
+  // hclk side. The core waits until it has seen the request low once, so
+  // only a rise after the reset is taken.
+  logic request_seen_low;
+  logic request_taken;
+
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      request_seen_low <= 1'b0;
+    end else if (!request_core) begin
+      request_seen_low <= 1'b1;
+    end
+  end
+
+  assign request_taken = request_core & request_seen_low;
+
   // Follow the request with the acknowledge
-  // A core reset clears the acknowledge, so a request still high when the
-  // core leaves reset is taken again and its bundle loads then.
+  // A core reset clears the acknowledge, so a request that rises again
+  // after the core leaves reset is taken then.
   always_ff @(posedge clk_core) begin
     if (rst_core) begin
       acknowledge <= 1'b0;
     end else begin
-      acknowledge <= request_core;
+      acknowledge <= request_taken;
     end
   end
 
-  assign capture = request_core & ~acknowledge;
+  assign capture = request_taken & ~acknowledge;
 
   // Register the bundle in the core domain
   always_ff @(posedge clk_core) begin
@@ -108,8 +143,8 @@
     end
   end
 
-  // Drop a load that meets the core reset. The acknowledge is cleared by
-  // the same reset, so the request is taken again afterwards.
+  // Drop a load that meets the core reset. The request is held low while
+  // the hclk side sees the core in reset, so it rises again afterwards.
   assign cfg_load = load_pending & ~rst_core;
 
 endmodule
