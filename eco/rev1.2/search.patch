--- a/rtl/trg_search.sv
+++ b/rtl/trg_search.sv
@@ -96,7 +96,11 @@
   // locate the scan against the write point
   // The scan ends only while the next block is not yet complete, so the live
   // search picks up exactly the block after the last one scanned. An entry
-  // still held by the writer is taken from its register.
+  // still held by the writer is taken from its register. Where the write
+  // point stands in the second block of the scan entry and no block ends,
+  // the first block is complete but the writer holds no entry yet, so the
+  // scan tests that block from the ingest's block register and hands over
+  // at the second.
   logic [BLOCK_W:0]     scan_block;
   logic [BLOCK_W:0]     scan_after;
   logic                 entry_complete;
@@ -106,6 +110,9 @@
   logic                 macro_forced;
   logic                 scan_go;
   logic                 scan_issue;
+  logic                 half_entry;
+  logic                 half_take;
+  logic                 scan_loaded;
 
   assign scan_block = {1'b0, scan_entry, 1'b0};
   assign scan_after = scan_block + (BLOCK_W+1)'(2);
@@ -116,6 +123,8 @@
   assign macro_forced = ent_pending & ent_held & (ent_entry[0] == scan_entry[0]);
   assign scan_go = (state == SCAN) & ~pend_valid;
   assign scan_issue = scan_go & entry_complete & (q_count <= SCAN_CREDIT) & (held_entry | ~macro_forced);
+  assign half_entry = (blk_next == {scan_entry, 1'b1}) & ~blk_ending;
+  assign half_take = scan_go & ~scan_loaded & half_entry & ~sd_valid & (q_count <= SCAN_CREDIT);
 
   // read the extrema entry, or take it from the writer
   assign xr_valid = scan_issue & ~held_entry;
@@ -184,7 +193,7 @@
     if (rst) begin
       s1_valid <= '0;
     end else begin
-      s1_valid <= {sd_valid, sd_valid | live_take};
+      s1_valid <= {sd_valid, sd_valid | live_take | half_take};
     end
   end
 
@@ -193,8 +202,14 @@
     s1_arm <= test_arm;
     s1_arm_fall <= test_arm_fall;
     s1_prev <= prev;
-    s1_block <= sd_valid ? {sd_entry[QBLOCK_W-2:0], 1'b0} : live_next[QBLOCK_W-1:0];
-    s1_catchup <= sd_valid;
+    if (sd_valid) begin
+      s1_block <= {sd_entry[QBLOCK_W-2:0], 1'b0};
+    end else if (half_take) begin
+      s1_block <= {scan_entry[QBLOCK_W-2:0], 1'b0};
+    end else begin
+      s1_block <= live_next[QBLOCK_W-1:0];
+    end
+    s1_catchup <= sd_valid | half_take;
   end
 
   always_ff @(posedge clk) begin
@@ -206,7 +221,7 @@
     end else if (sd_valid) begin
       stream_first <= 1'b0;
       stream_last <= extrema[1][31:24];
-    end else if (live_take) begin
+    end else if (live_take | half_take) begin
       stream_first <= 1'b0;
       stream_last <= extrema[0][31:24];
     end
@@ -288,6 +303,15 @@
     end
   end
 
+  // hold a half take back in the cycle after a load, as the 1.25 GHz grade must
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      scan_loaded <= 1'b0;
+    end else begin
+      scan_loaded <= (state == STOP) & drained & pend.enable;
+    end
+  end
+
   // stop, drain, load and resume
   assign drained = ~sd_valid & (s1_valid == 2'b00) & (q_count == 6'd0)
                  & (retire_seq == seq_next) & retire_empty;
@@ -337,11 +361,17 @@
             end else begin
               scan_entry <= scan_entry + 1'b1;
             end
+          end else if (half_take) begin
+            state <= HANDOVER;
+            live_next <= {scan_entry, 1'b1};
           end
         end
 
+        // hand over at an odd block only through its live take
+        // The first block of that entry has been tested, so a commit waits
+        // for the live take of the second, as it does in LIVE.
         HANDOVER: begin
-          if (pend_valid) begin
+          if (pend_valid & ~live_next[0]) begin
             state <= STOP;
             stop_entry <= live_next[BLOCK_W-1:1];
           end else begin
@@ -386,6 +416,10 @@
     (state == SCAN && $past(state) == STOP) |->
       ({$past(blk_next[BLOCK_W-1:1]), 1'b0} - {scan_entry, 1'b0}) <= BLOCK_W'(CATCHUP_SPAN));
 
+  // check that no block at or after the live start completes in the hand-over cycle
+  handover_block: assert property (@(posedge clk) disable iff (rst)
+    (state == HANDOVER && blk_valid) |-> blk_next <= live_next);
+
   // check that an empty pipeline with every sequence retired leaves the queue empty
   // This makes the queue term of drained redundant, which is why removing it changes nothing at the ports.
   drained_queue: assert property (@(posedge clk) disable iff (rst)
