diff -ruN a/rtl/trg_retire.sv b/rtl/trg_retire.sv
--- a/rtl/trg_retire.sv
+++ b/rtl/trg_retire.sv
@@ -153,6 +153,8 @@
   // at sample hold_index + holdoff_rest (modulo 32) of that block.
   logic [ROB_DEPTH-1:0] head_select;
   logic [ROB_DEPTH-1:0] next_select;
+  logic [ROB_DEPTH-1:0] gap_select;
+  logic [ROB_DEPTH-1:0] gap_next_select;
   logic [1:0] last_exit;
   logic last_lost;
   logic [BLOCK_W-1:0] last_block;
@@ -163,6 +165,7 @@
   logic loss_pending;
 
   assign next_select = {head_select[ROB_DEPTH-2:0], head_select[ROB_DEPTH-1]};
+  assign gap_next_select = {gap_select[ROB_DEPTH-2:0], gap_select[ROB_DEPTH-1]};
 
   // decode writes and neighbour gaps
   logic [NUM_ENGINES-1:0][SEQ_W-1:0] write_seq;
@@ -342,6 +345,8 @@
   end
 
   // read the two oldest slots
+  // The gaps and present bits are read with their own copy of the head select, which feeds
+  // little else, since they start the holdoff and pairing decisions.
   slot_t head;
   slot_t second;
   logic [GAP_W-1:0] head_gap;
@@ -359,27 +364,36 @@
     for (int s = 0; s < ROB_DEPTH; s++) begin
       head = head | (slot_info[s] & {SLOT_W{head_select[s]}});
       second = second | (slot_info[s] & {SLOT_W{next_select[s]}});
-      head_gap = head_gap | (slot_gap[s] & {GAP_W{head_select[s]}});
-      second_gap = second_gap | (slot_gap[s] & {GAP_W{next_select[s]}});
+      head_gap = head_gap | (slot_gap[s] & {GAP_W{gap_select[s]}});
+      second_gap = second_gap | (slot_gap[s] & {GAP_W{gap_next_select[s]}});
     end
-    head_far = |(slot_far & head_select);
-    second_far = |(slot_far & next_select);
-    head_present = |(slot_present & head_select);
-    second_present = |(slot_present & next_select);
+    head_far = |(slot_far & gap_select);
+    second_far = |(slot_far & gap_next_select);
+    head_present = |(slot_present & gap_select);
+    second_present = |(slot_present & gap_next_select);
   end
 
   // resolve the oldest candidate
+  // The first firing is found for both holdoff outcomes, a block beyond the holdoff and the block
+  // where it ends, before the gap comparison is known. The comparison then only selects.
   logic [1:0] head_entry;
   logic [31:0] head_mask;
   logic [1:0] head_exit;
   logic [4:0] hold_threshold;
   logic [31:0] threshold_mask;
+  logic [31:0] head_mask_partial;
+  logic [31:0] head_first_free;
+  logic [31:0] head_first_partial;
+  logic [4:0] head_index_free;
+  logic [4:0] head_index_partial;
+  logic head_carry_free;
+  logic head_carry_partial;
   logic head_free;
   logic head_partial;
-  logic [31:0] head_eligible;
-  logic [31:0] head_first;
   logic head_send;
+  logic [31:0] head_first;
   logic [4:0] head_index;
+  logic head_carry;
 
   always_comb begin
     if (head.fixed_sel) begin
@@ -396,37 +410,46 @@
     head_exit[0] = head_entry[0] ? head.rise_exit_armed : head.rise_exit_disarmed;
     head_exit[1] = head_entry[1] ? head.fall_exit_armed : head.fall_exit_disarmed;
 
-    // apply the holdoff to the block
+    // mask the samples before the holdoff end
     hold_threshold = hold_index + holdoff_rest;
     for (int k = 0; k < 32; k++) begin
       threshold_mask[k] = 5'(k) >= hold_threshold;
     end
+    head_mask_partial = head_mask & threshold_mask;
+
+    // pick the first fired sample of each outcome
+    head_first_free = first_set(head_mask);
+    head_first_partial = first_set(head_mask_partial);
+    head_index_free = encode(head_first_free);
+    head_index_partial = encode(head_first_partial);
+    head_carry_free = (head_first_free & carry_mask) != '0;
+    head_carry_partial = (head_first_partial & carry_mask) != '0;
+
+    // select by the holdoff
     head_free = head.start || !hold_active || head_far || head_gap > hold_remaining;
     head_partial = head_gap == hold_remaining;
-    if (head.lost) begin
-      head_eligible = '0;
-    end else if (head_free) begin
-      head_eligible = head_mask;
-    end else if (head_partial) begin
-      head_eligible = head_mask & threshold_mask;
-    end else begin
-      head_eligible = '0;
+    if (head_free) begin
+      head_send = head_present && !head.lost && head_mask != '0;
+      head_first = head_first_free;
+      head_index = head_index_free;
+      head_carry = head_carry_free;
+    end else begin
+      head_send = head_present && !head.lost && head_partial && head_mask_partial != '0;
+      head_first = head_first_partial;
+      head_index = head_index_partial;
+      head_carry = head_carry_partial;
     end
-
-    // pick the first fired sample
-    head_first = first_set(head_eligible);
-    head_send = head_present && head_eligible != '0;
-    head_index = encode(head_first);
   end
 
   // resolve the second candidate behind it
   logic retire_two;
   logic [1:0] second_entry;
-  logic [31:0] second_eligible;
+  logic [31:0] second_mask;
   logic [1:0] second_exit;
   logic [31:0] second_first;
   logic second_send;
   logic [4:0] second_index;
+  logic second_carry;
 
   always_comb begin
     retire_two = head_present && second_present && (second_far || second_gap >= pair_gap);
@@ -437,19 +460,16 @@
     end else begin
       second_entry = head_exit;
     end
-    if (second.lost) begin
-      second_eligible = '0;
-    end else begin
-      second_eligible = second.rise_fire
-                      | second.fall_fire
-                      | decode(second_entry[0] & second.rise_extra_valid, second.rise_extra_index)
-                      | decode(second_entry[1] & second.fall_extra_valid, second.fall_extra_index);
-    end
+    second_mask = second.rise_fire
+                | second.fall_fire
+                | decode(second_entry[0] & second.rise_extra_valid, second.rise_extra_index)
+                | decode(second_entry[1] & second.fall_extra_valid, second.fall_extra_index);
     second_exit[0] = second_entry[0] ? second.rise_exit_armed : second.rise_exit_disarmed;
     second_exit[1] = second_entry[1] ? second.fall_exit_armed : second.fall_exit_disarmed;
-    second_first = first_set(second_eligible);
-    second_send = retire_two && second_eligible != '0;
+    second_first = first_set(second_mask);
+    second_send = retire_two && !second.lost && second_mask != '0;
     second_index = encode(second_first);
+    second_carry = (second_first & carry_mask) != '0;
   end
 
   // loss flags in retirement order
@@ -463,10 +483,37 @@
   assign second_loss_flag = head_loss_after | second.after_loss;
   assign second_loss_after = ~second_send & (second_loss_flag | second.lost);
 
+  // holdoff state for each outcome
+  logic hold_fresh_active;
+  logic [GAP_W-1:0] hold_fresh_remaining;
+  logic hold_second_active;
+  logic [GAP_W-1:0] hold_second_remaining;
+  logic hold_decay_active;
+  logic [GAP_W-1:0] hold_decay_remaining;
+
+  assign hold_fresh_active = hold_blocks != '0 || head_carry;
+  assign hold_fresh_remaining = head_carry ? hold_blocks_carry : hold_blocks;
+  assign hold_second_active = hold_blocks != '0 || second_carry;
+  assign hold_second_remaining = second_carry ? hold_blocks_carry : hold_blocks;
+  assign hold_decay_active = hold_active & ~head_far & (head_gap < hold_remaining);
+
+  // subtract the gap in two halves, the upper one for both borrows
+  localparam int HALF_W = GAP_W / 2;
+
+  logic [HALF_W:0] decay_low;
+  logic [GAP_W-HALF_W-1:0] decay_high;
+  logic [GAP_W-HALF_W-1:0] decay_high_borrow;
+
+  assign decay_low = {1'b0, hold_remaining[HALF_W-1:0]} - {1'b0, head_gap[HALF_W-1:0]};
+  assign decay_high = hold_remaining[GAP_W-1:HALF_W] - head_gap[GAP_W-1:HALF_W];
+  assign decay_high_borrow = decay_high - 1'b1;
+  assign hold_decay_remaining = {decay_low[HALF_W] ? decay_high_borrow : decay_high, decay_low[HALF_W-1:0]};
+
   // update the retirement state
   always_ff @(posedge clk) begin
     if (rst) begin
       head_select <= ROB_DEPTH'(1);
+      gap_select <= ROB_DEPTH'(1);
       retire_seq <= '0;
       last_exit <= 2'b00;
       last_lost <= 1'b0;
@@ -479,12 +526,14 @@
       last_valid <= 1'b1;
       if (retire_two) begin
         head_select <= {next_select[ROB_DEPTH-2:0], next_select[ROB_DEPTH-1]};
+        gap_select <= {gap_next_select[ROB_DEPTH-2:0], gap_next_select[ROB_DEPTH-1]};
         retire_seq <= retire_seq + SEQ_W'(2);
         last_exit <= second_exit;
         last_lost <= second.lost;
         loss_pending <= second_loss_after;
       end else begin
         head_select <= next_select;
+        gap_select <= gap_next_select;
         retire_seq <= retire_seq + 1'b1;
         last_exit <= head_exit;
         last_lost <= head.lost;
@@ -494,20 +543,20 @@
       // Start a new holdoff from the last event sent. Without one, a paired retirement always
       // ends the holdoff, because the second block lies beyond it.
       if (second_send) begin
-        hold_active <= hold_blocks != '0 || (second_first & carry_mask) != '0;
-        hold_remaining <= (second_first & carry_mask) != '0 ? hold_blocks_carry : hold_blocks;
+        hold_active <= hold_second_active;
+        hold_remaining <= hold_second_remaining;
         hold_index <= second_index;
       end else if (retire_two) begin
         hold_active <= 1'b0;
       end else if (head_send) begin
-        hold_active <= hold_blocks != '0 || (head_first & carry_mask) != '0;
-        hold_remaining <= (head_first & carry_mask) != '0 ? hold_blocks_carry : hold_blocks;
+        hold_active <= hold_fresh_active;
+        hold_remaining <= hold_fresh_remaining;
         hold_index <= head_index;
       end else if (head.start) begin
         hold_active <= 1'b0;
       end else begin
-        hold_active <= hold_active & ~head_far & (head_gap < hold_remaining);
-        hold_remaining <= hold_remaining - head_gap;
+        hold_active <= hold_decay_active;
+        hold_remaining <= hold_decay_remaining;
       end
     end
   end
@@ -573,14 +622,15 @@
   end
 
   // selection register
-  // Both candidates are kept as resolved, and the next stage assigns the lanes, to keep the send
-  // decisions off the wide register inputs.
+  // Both candidates are kept as resolved with their first firing one-hot. The next stage fetches
+  // both and assigns the lanes last, to keep the send decisions off the wide sample select.
+  // Each slot select is held in three copies (info, low and high samples) to split its fanout.
   logic select_head_send;
   logic select_second_send;
-  logic [ROB_DEPTH-1:0] select_head_slot;
-  logic [ROB_DEPTH-1:0] select_second_slot;
-  logic [4:0] select_head_index;
-  logic [4:0] select_second_index;
+  logic [2:0][ROB_DEPTH-1:0] select_head_slot;
+  logic [2:0][ROB_DEPTH-1:0] select_second_slot;
+  logic [31:0] select_head_first;
+  logic [31:0] select_second_first;
   logic select_head_rise_armed;
   logic select_second_rise_armed;
   logic select_head_loss;
@@ -601,57 +651,80 @@
   end
 
   always_ff @(posedge clk) begin
-    select_head_slot <= head_select;
-    select_second_slot <= next_select;
-    select_head_index <= head_index;
-    select_second_index <= second_index;
+    select_head_slot <= {3{head_select}};
+    select_second_slot <= {3{next_select}};
+    select_head_first <= head_first;
+    select_second_first <= second_first;
     select_head_rise_armed <= head_entry[0];
     select_second_rise_armed <= second_entry[0];
     select_head_loss <= head_loss_flag;
     select_second_loss <= second_loss_flag;
   end
 
-  // assign the lanes, lane 0 takes the earlier event
-  logic [1:0] select_valid;
-  logic [1:0][ROB_DEPTH-1:0] select_slot;
-  logic [1:0][4:0] select_index;
-  logic [1:0] select_rise_armed;
-  logic [1:0] select_loss;
+  // fetch the straddling pair of both candidates
+  // The sample select by the first firing is left as four group results, which the next stage
+  // combines. Only one group is nonzero, because the firing is one-hot.
+  logic [1:0][2:0][ROB_DEPTH-1:0] candidate_slot;
+  logic [1:0][31:0] candidate_first;
+  logic [1:0] candidate_rise_armed;
+  logic [1:0][BLOCK_W-1:0] candidate_block;
+  logic [1:0][4:0] candidate_index;
+  logic [1:0] candidate_rise;
+  logic [1:0] candidate_catchup;
+  logic [1:0][3:0][7:0] candidate_prior;
+  logic [1:0][3:0][7:0] candidate_fired;
+
+  assign candidate_slot = {select_second_slot, select_head_slot};
+  assign candidate_first = {select_second_first, select_head_first};
+  assign candidate_rise_armed = {select_second_rise_armed, select_head_rise_armed};
 
   always_comb begin
-    select_valid[0] = select_head_send | select_second_send;
-    select_valid[1] = select_head_send & select_second_send;
-    if (select_head_send) begin
-      select_slot[0] = select_head_slot;
-      select_index[0] = select_head_index;
-      select_rise_armed[0] = select_head_rise_armed;
-      select_loss[0] = select_head_loss;
-    end else begin
-      select_slot[0] = select_second_slot;
-      select_index[0] = select_second_index;
-      select_rise_armed[0] = select_second_rise_armed;
-      select_loss[0] = select_second_loss;
-    end
-    select_slot[1] = select_second_slot;
-    select_index[1] = select_second_index;
-    select_rise_armed[1] = select_second_rise_armed;
-    select_loss[1] = select_second_loss;
+    for (int c = 0; c < 2; c++) begin
+      logic [32:0][7:0] samples;
+      slot_t info;
+
+      samples = '0;
+      info = '0;
+      for (int s = 0; s < ROB_DEPTH; s++) begin
+        info = info | (slot_info[s] & {SLOT_W{candidate_slot[c][0][s]}});
+        for (int k = 0; k < 33; k++) begin
+          samples[k] = samples[k] | (slot_samples[s][k] & {8{candidate_slot[c][k < 17 ? 1 : 2][s]}});
+        end
+      end
+      candidate_prior[c] = '0;
+      candidate_fired[c] = '0;
+      for (int k = 0; k < 32; k++) begin
+        candidate_prior[c][k/8] = candidate_prior[c][k/8] | (samples[k] & {8{candidate_first[c][k]}});
+        candidate_fired[c][k/8] = candidate_fired[c][k/8] | (samples[k+1] & {8{candidate_first[c][k]}});
+      end
+      candidate_rise[c] = (candidate_first[c] & info.rise_fire) != '0
+                        | (candidate_rise_armed[c] & info.rise_extra_valid
+                           & (candidate_first[c] & decode(1'b1, info.rise_extra_index)) != '0);
+      candidate_block[c] = info.block;
+      candidate_catchup[c] = info.catchup;
+      candidate_index[c] = encode(candidate_first[c]);
+    end
   end
 
-  // fetch the straddling pair
+  // assign the lanes, lane 0 takes the earlier event
+  logic [1:0] select_valid;
+  logic [1:0] lane_candidate;
+  logic [1:0] select_loss;
   logic [1:0] straddle_valid;
   logic [1:0][BLOCK_W-1:0] straddle_block;
   logic [1:0][4:0] straddle_index;
   logic [1:0] straddle_rise;
   logic [1:0] straddle_catchup;
   logic [1:0] straddle_loss;
-  logic [1:0][7:0] straddle_prior;
-  logic [1:0][7:0] straddle_fired;
-  logic [1:0][BLOCK_W-1:0] fetch_block;
-  logic [1:0] fetch_rise;
-  logic [1:0] fetch_catchup;
-  logic [1:0][7:0] fetch_prior;
-  logic [1:0][7:0] fetch_fired;
+  logic [1:0][3:0][7:0] straddle_prior;
+  logic [1:0][3:0][7:0] straddle_fired;
+
+  assign select_valid[0] = select_head_send | select_second_send;
+  assign select_valid[1] = select_head_send & select_second_send;
+  assign lane_candidate[0] = ~select_head_send;
+  assign lane_candidate[1] = 1'b1;
+  assign select_loss[0] = select_head_send ? select_head_loss : select_second_loss;
+  assign select_loss[1] = select_second_loss;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -661,56 +734,92 @@
     end
   end
 
-  always_comb begin
+  always_ff @(posedge clk) begin
     for (int lane = 0; lane < 2; lane++) begin
-      logic [32:0][7:0] samples;
-      slot_t info;
+      straddle_block[lane] <= candidate_block[lane_candidate[lane]];
+      straddle_index[lane] <= candidate_index[lane_candidate[lane]];
+      straddle_rise[lane] <= candidate_rise[lane_candidate[lane]];
+      straddle_catchup[lane] <= candidate_catchup[lane_candidate[lane]];
+      straddle_prior[lane] <= candidate_prior[lane_candidate[lane]];
+      straddle_fired[lane] <= candidate_fired[lane_candidate[lane]];
+    end
+    straddle_loss <= select_loss;
+  end
 
-      samples = '0;
-      info = '0;
-      for (int s = 0; s < ROB_DEPTH; s++) begin
-        samples = samples | (slot_samples[s] & {264{select_slot[lane][s]}});
-        info = info | (slot_info[s] & {SLOT_W{select_slot[lane][s]}});
+  // form n and d, and decode d into two one-hot digits for the table
+  // This stage was added for the 1.25 GHz grade. The sample count is decremented in the next stage.
+  logic [1:0] ratio_valid;
+  logic [1:0][47:0] ratio_count;
+  logic [1:0] ratio_borrow;
+  logic [1:0] ratio_rise;
+  logic [1:0] ratio_catchup;
+  logic [1:0] ratio_loss;
+  logic [1:0][3:0][2:0] ratio_part_select;
+  logic [1:0][15:0] ratio_high;
+  logic [1:0][15:0] ratio_low;
+  logic [1:0][7:0] prior;
+  logic [1:0][7:0] fired;
+  logic [1:0][7:0] numerator;
+  logic [1:0][7:0] difference;
+
+  always_comb begin
+    for (int lane = 0; lane < 2; lane++) begin
+      prior[lane] = straddle_prior[lane][0] | straddle_prior[lane][1] | straddle_prior[lane][2] | straddle_prior[lane][3];
+      fired[lane] = straddle_fired[lane][0] | straddle_fired[lane][1] | straddle_fired[lane][2] | straddle_fired[lane][3];
+      if (straddle_rise[lane]) begin
+        numerator[lane] = cfg_level - prior[lane];
+        difference[lane] = fired[lane] - prior[lane];
+      end else begin
+        numerator[lane] = prior[lane] - cfg_level;
+        difference[lane] = prior[lane] - fired[lane];
       end
-      fetch_prior[lane] = samples[select_index[lane]];
-      fetch_fired[lane] = samples[6'(select_index[lane]) + 6'd1];
-      fetch_rise[lane] = info.rise_fire[select_index[lane]]
-                       | (select_rise_armed[lane] & info.rise_extra_valid & info.rise_extra_index == select_index[lane]);
-      fetch_block[lane] = info.block;
-      fetch_catchup[lane] = info.catchup;
     end
   end
 
   always_ff @(posedge clk) begin
-    straddle_block <= fetch_block;
-    straddle_index <= select_index;
-    straddle_rise <= fetch_rise;
-    straddle_catchup <= fetch_catchup;
-    straddle_loss <= select_loss;
-    straddle_prior <= fetch_prior;
-    straddle_fired <= fetch_fired;
+    if (rst) begin
+      ratio_valid <= '0;
+    end else begin
+      ratio_valid <= straddle_valid;
+    end
   end
 
-  // form n and d, look up the reciprocal and its triple
+  // decode each two bits of n into the multiple they select
+  always_ff @(posedge clk) begin
+    for (int lane = 0; lane < 2; lane++) begin
+      ratio_high[lane] <= 16'(1) << difference[lane][7:4];
+      ratio_low[lane] <= 16'(1) << difference[lane][3:0];
+      ratio_borrow[lane] <= numerator[lane] != difference[lane];
+      ratio_count[lane] <= {straddle_block[lane], straddle_index[lane]};
+      for (int k = 0; k < 4; k++) begin
+        ratio_part_select[lane][k] <= {numerator[lane][2*k+:2] == 2'd3,
+                                       numerator[lane][2*k+:2] == 2'd2,
+                                       numerator[lane][2*k+:2] == 2'd1};
+      end
+    end
+    ratio_rise <= straddle_rise;
+    ratio_catchup <= straddle_catchup;
+    ratio_loss <= straddle_loss;
+  end
+
+  // look up the reciprocal and select the multiple for each two bits of n
   logic [1:0] recip_valid;
   logic [1:0][47:0] recip_count;
   logic [1:0] recip_rise;
   logic [1:0] recip_catchup;
   logic [1:0] recip_loss;
-  logic [1:0][7:0] recip_numerator;
-  logic [1:0][21:0] recip_single;
-  logic [1:0][23:0] recip_triple;
-  logic [1:0][7:0] numerator;
-  logic [1:0][7:0] difference;
+  logic [1:0][3:0][23:0] recip_part;
+  logic [1:0][21:0] single;
+  logic [1:0][23:0] triple;
 
+  // read the table as a sum of products of the two digits
   always_comb begin
     for (int lane = 0; lane < 2; lane++) begin
-      if (straddle_rise[lane]) begin
-        numerator[lane] = cfg_level - straddle_prior[lane];
-        difference[lane] = straddle_fired[lane] - straddle_prior[lane];
-      end else begin
-        numerator[lane] = straddle_prior[lane] - cfg_level;
-        difference[lane] = straddle_prior[lane] - straddle_fired[lane];
+      single[lane] = '0;
+      triple[lane] = '0;
+      for (int d = 0; d < 256; d++) begin
+        single[lane] = single[lane] | (RECIPROCAL[d] & {22{ratio_high[lane][d/16] & ratio_low[lane][d%16]}});
+        triple[lane] = triple[lane] | (RECIPROCAL_TRIPLE[d] & {24{ratio_high[lane][d/16] & ratio_low[lane][d%16]}});
       end
     end
   end
@@ -719,27 +828,25 @@
     if (rst) begin
       recip_valid <= '0;
     end else begin
-      recip_valid <= straddle_valid;
+      recip_valid <= ratio_valid;
     end
   end
 
   always_ff @(posedge clk) begin
     for (int lane = 0; lane < 2; lane++) begin
-      recip_single[lane] <= RECIPROCAL[difference[lane]];
-      recip_triple[lane] <= RECIPROCAL_TRIPLE[difference[lane]];
-      if (numerator[lane] == difference[lane]) begin
-        recip_count[lane] <= {straddle_block[lane], straddle_index[lane]};
-      end else begin
-        recip_count[lane] <= {straddle_block[lane], straddle_index[lane]} - 48'd1;
+      for (int k = 0; k < 4; k++) begin
+        recip_part[lane][k] <= ({24{ratio_part_select[lane][k][0]}} & 24'(single[lane]))
+                             | ({24{ratio_part_select[lane][k][1]}} & {1'b0, single[lane], 1'b0})
+                             | ({24{ratio_part_select[lane][k][2]}} & triple[lane]);
       end
+      recip_count[lane] <= ratio_count[lane] - 48'(ratio_borrow[lane]);
     end
-    recip_numerator <= numerator;
-    recip_rise <= straddle_rise;
-    recip_catchup <= straddle_catchup;
-    recip_loss <= straddle_loss;
+    recip_rise <= ratio_rise;
+    recip_catchup <= ratio_catchup;
+    recip_loss <= ratio_loss;
   end
 
-  // multiply by two bits of n at a time and assemble the event word
+  // add the four multiples and assemble the event word
   // A crossing that lands on s(i) keeps the count of s(i). Its fraction comes out zero without a
   // select, because d * R(d) lies in [2^22, 2^22 + 255] and R(1) is zero.
   logic [1:0] word_valid;
@@ -748,22 +855,13 @@
 
   always_comb begin
     for (int lane = 0; lane < 2; lane++) begin
-      logic [3:0][23:0] part;
       logic [29:0] product;
       logic [5:0] fraction;
 
-      for (int k = 0; k < 4; k++) begin
-        case (recip_numerator[lane][2*k+:2])
-          2'd0: part[k] = '0;
-          2'd1: part[k] = 24'(recip_single[lane]);
-          2'd2: part[k] = {1'b0, recip_single[lane], 1'b0};
-          default: part[k] = recip_triple[lane];
-        endcase
-      end
-      product = 30'(part[0])
-              + {4'b0000, part[1], 2'b00}
-              + {2'b00, part[2], 4'b0000}
-              + {part[3], 6'b000000};
+      product = 30'(recip_part[lane][0])
+              + {4'b0000, recip_part[lane][1], 2'b00}
+              + {2'b00, recip_part[lane][2], 4'b0000}
+              + {recip_part[lane][3], 6'b000000};
       fraction = 6'(product >> 16);
       word_next[lane] = {6'b000000, recip_loss[lane], recip_catchup[lane], ~recip_rise[lane], recip_rise[lane], fraction, recip_count[lane]};
     end
@@ -816,6 +914,7 @@
   assign retire_empty = slot_present == '0
                      && select_valid == '0
                      && straddle_valid == '0
+                     && ratio_valid == '0
                      && recip_valid == '0
                      && word_valid == '0;
 
