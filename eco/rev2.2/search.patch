--- a/rtl/trg_search.sv
+++ b/rtl/trg_search.sv
@@ -196,7 +196,11 @@
   // locate the scan against the write point
   // The scan ends only while the next block is not yet complete, so the live
   // search picks up exactly the block after the last one scanned. An entry
-  // still held by the writer is taken from its register.
+  // still held by the writer is taken from its register. Where the write
+  // point stands in the second block of the scan entry and no block ends,
+  // the first block is complete but the writer holds no entry yet, so the
+  // scan tests that block from the ingest's block register and hands over
+  // at the second.
   // scan_below[k] holds blk_next < 2 scan_entry + k, set up a cycle ahead
   // for every way the two can step, so this cycle only selects by
   // blk_ending.
@@ -210,6 +214,8 @@
   logic                 macro_forced;
   logic                 scan_go;
   logic                 scan_issue;
+  logic                 half_take;
+  logic                 scan_loaded;
 
   assign scan_step = entry_plus_one(scan_entry);
   assign scan_block = {1'b0, scan_entry, 1'b0};
@@ -220,6 +226,8 @@
   assign macro_forced = ent_pending & ent_held & (ent_entry[0] == scan_entry[0]);
   assign scan_go = (state == SCAN) & ~pend_valid;
   assign scan_issue = scan_go & entry_complete & (q_count <= SCAN_CREDIT) & (held_entry | ~macro_forced);
+  assign half_take = scan_go & ~scan_loaded & scan_below[2] & ~scan_below[1] & ~blk_ending & ~sd_valid
+                   & (q_count <= SCAN_CREDIT);
 
   // read the extrema entry, or take it from the writer
   assign xr_valid = scan_issue & ~held_entry;
@@ -303,7 +311,7 @@
     if (rst) begin
       s1_valid <= '0;
     end else begin
-      s1_valid <= {sd_valid, sd_valid | live_take};
+      s1_valid <= {sd_valid, sd_valid | live_take | half_take};
     end
   end
 
@@ -312,8 +320,14 @@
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
@@ -325,7 +339,7 @@
     end else if (sd_valid) begin
       stream_first <= 1'b0;
       stream_last <= extrema[1][31:24];
-    end else if (live_take) begin
+    end else if (live_take | half_take) begin
       stream_first <= 1'b0;
       stream_last <= extrema[0][31:24];
     end
@@ -335,7 +349,7 @@
     if (sd_valid) begin
       last_below <= byte_less(extrema[1][31:24], cfg.level);
       last_above <= byte_less(cfg.level, extrema[1][31:24]);
-    end else if (live_take) begin
+    end else if (live_take | half_take) begin
       last_below <= prev_below[1];
       last_above <= prev_above[1];
     end
@@ -433,7 +447,7 @@
   // set the arming limits from the configuration
   // The limits follow cfg one cycle late. No block is tested in the cycle
   // after a load, because the search then stands in SCAN or IDLE with no
-  // read returning.
+  // read returning, and scan_loaded holds back a half take.
   logic [8:0] rise_bound;
   logic [8:0] fall_bound;
 
@@ -475,11 +489,17 @@
           end else if (scan_issue & end_after) begin
             state <= HANDOVER;
             live_next <= {scan_step, 1'b0};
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
           end else begin
             state <= LIVE;
@@ -530,7 +550,7 @@
   always_comb begin
     if (state == SCAN && pend_valid) begin
       stop_ahead = scan_entry;
-    end else if ((state == HANDOVER && pend_valid) || (state == LIVE && live_stop)) begin
+    end else if ((state == HANDOVER && pend_valid && !live_next[0]) || (state == LIVE && live_stop)) begin
       stop_ahead = live_next[BLOCK_W-1:1];
     end else begin
       stop_ahead = stop_entry;
@@ -631,6 +651,14 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
+      scan_loaded <= 1'b0;
+    end else begin
+      scan_loaded <= scan_load;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
       read_address <= '0;
       scan_macro <= 1'b0;
     end else if (scan_load) begin
@@ -648,7 +676,9 @@
   // used only on a take with bit 0 set. Takes are at least two cycles apart,
   // because blocks end at most every other cycle, and a load is followed by a
   // cycle in HANDOVER, so the upper part never changes in the two cycles
-  // before such a take.
+  // before such a take. A half take loads an odd block whose take can follow
+  // the HANDOVER cycle at once, so it loads the step and the byte flags of
+  // the scan entry as well.
   logic [5:0] live_ones;
 
   always_ff @(posedge clk) begin
@@ -656,20 +686,24 @@
       logic ones;
       ones = 1'b1;
       for (int i = 8 * c; i < 8 * c + 8 && i < ENTRY_W; i++) begin
-        ones &= live_next[i + 1];
+        ones &= half_take ? scan_entry[i] : live_next[i + 1];
       end
       live_ones[c] <= ones;
     end
-    for (int i = 0; i < ENTRY_W; i++) begin
-      logic carry;
-      carry = 1'b1;
-      for (int c = 0; c < i / 8; c++) begin
-        carry &= live_ones[c];
-      end
-      for (int k = 8 * (i / 8); k < i; k++) begin
-        carry &= live_next[k + 1];
+    if (half_take) begin
+      live_step <= scan_step;
+    end else begin
+      for (int i = 0; i < ENTRY_W; i++) begin
+        logic carry;
+        carry = 1'b1;
+        for (int c = 0; c < i / 8; c++) begin
+          carry &= live_ones[c];
+        end
+        for (int k = 8 * (i / 8); k < i; k++) begin
+          carry &= live_next[k + 1];
+        end
+        live_step[i] <= live_next[i + 1] ^ carry;
       end
-      live_step[i] <= live_next[i + 1] ^ carry;
     end
   end
 
@@ -684,17 +718,19 @@
   drained_queue: assert property (@(posedge clk) disable iff (rst)
     (~sd_valid && s1_valid == 2'b00 && retire_seq == seq_next && retire_empty) |-> q_count == 6'd0);
 
-  // check the precomputed arming limits, start, last sample and live step
+  // check the precomputed arming limits, start, last sample, hand-over and live step
   arm_limits: assert property (@(posedge clk) disable iff (rst)
-    (sd_valid | live_take) |-> ({~rise_limit_valid, rise_limit} == rise_bound && {~fall_limit_valid, fall_limit} == fall_bound));
+    (sd_valid | live_take | half_take) |-> ({~rise_limit_valid, rise_limit} == rise_bound && {~fall_limit_valid, fall_limit} == fall_bound));
   start_span: assert property (@(posedge clk) disable iff (rst)
     span_full == (written_entries >= SPAN_ENTRIES));
   start_first: assert property (@(posedge clk) disable iff (rst)
     first_entry == (span_full ? written_entries - SPAN_ENTRIES : '0));
   last_place: assert property (@(posedge clk) disable iff (rst)
-    (sd_valid | live_take) && !stream_first |-> last_below == (stream_last < cfg.level) && last_above == (cfg.level < stream_last));
+    (sd_valid | live_take | half_take) && !stream_first |-> last_below == (stream_last < cfg.level) && last_above == (cfg.level < stream_last));
   read_copy: assert property (@(posedge clk) disable iff (rst)
     state == SCAN |-> read_address == scan_entry[8:1] && scan_macro == scan_entry[0]);
+  handover_block: assert property (@(posedge clk) disable iff (rst)
+    (state == HANDOVER && blk_valid) |-> blk_next <= live_next);
   live_carry: assert property (@(posedge clk) disable iff (rst)
     (live_take && state == LIVE && !live_stop && live_next[0]) |-> live_step == live_next[BLOCK_W-1:1] + 1'b1);
 
