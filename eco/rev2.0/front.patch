diff -ruN a/rtl/trg_ingest.sv b/rtl/trg_ingest.sv
--- a/rtl/trg_ingest.sv
+++ b/rtl/trg_ingest.sv
@@ -36,6 +36,21 @@
   output logic                 origin
 );
 
+  // compare two samples in a tree
+  function automatic logic byte_less(input logic [7:0] a, input logic [7:0] b);
+    logic [7:0] less;
+    logic [7:0] same;
+    less = ~a & b;
+    same = ~(a ^ b);
+    for (int width = 1; width < 8; width = 2 * width) begin
+      for (int i = 0; i < 8; i += 2 * width) begin
+        less[i] = less[i + width] | (same[i + width] & less[i]);
+        same[i] = same[i + width] & same[i];
+      end
+    end
+    byte_less = less[0];
+  endfunction
+
   // register the sample bus
   logic         in_valid;
   logic         in_first;
@@ -64,11 +79,42 @@
   end
 
   // count the words ahead of the input register
+  // The carry into each byte above the lowest is a short AND. Those bytes
+  // change only when the lowest wraps to zero, so whether each is all ones
+  // can be registered from the cycle before.
+  logic [4:1]  word_ones;
+  logic [5:0]  word_carry;
+  logic [43:0] word_step;
+
+  always_comb begin
+    word_carry[0] = 1'b1;
+    for (int c = 1; c < 6; c++) begin
+      word_carry[c] = &word_count[7:0];
+      for (int k = 1; k < c; k++) begin
+        word_carry[c] &= word_ones[k];
+      end
+    end
+    for (int i = 0; i < 44; i++) begin
+      logic carry;
+      carry = word_carry[i / 8];
+      for (int k = 8 * (i / 8); k < i; k++) begin
+        carry &= word_count[k];
+      end
+      word_step[i] = word_count[i] ^ carry;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       word_count <= '0;
-    end else if (in_valid) begin
-      word_count <= word_count + 44'd1;
+      word_ones <= '0;
+    end else begin
+      if (in_valid) begin
+        word_count <= word_step;
+      end
+      for (int c = 1; c < 5; c++) begin
+        word_ones[c] <= &word_count[8*c +: 8];
+      end
     end
   end
 
@@ -102,35 +148,46 @@
     end
   end
 
-  // reduce each half word
+  // reduce each quarter word
+  // The four samples of a quarter are compared all against all, and the same
+  // six results pick both the minimum and the maximum.
   logic [7:0] sample [16];
-  logic [7:0] pair_min [8];
-  logic [7:0] pair_max [8];
   logic [7:0] quad_min [4];
   logic [7:0] quad_max [4];
-  logic [7:0] half_min [2];
-  logic [7:0] half_max [2];
 
   always_comb begin
     for (int i = 0; i < 16; i++) begin
       sample[i] = in_data[8*i +: 8];
     end
-    for (int i = 0; i < 8; i++) begin
-      if (sample[2*i] < sample[2*i+1]) begin
-        pair_min[i] = sample[2*i];
-        pair_max[i] = sample[2*i+1];
-      end else begin
-        pair_min[i] = sample[2*i+1];
-        pair_max[i] = sample[2*i];
+    for (int q = 0; q < 4; q++) begin
+      logic [3:0] below [4];
+      logic [3:0] min_pick;
+      logic [3:0] max_pick;
+      for (int a = 0; a < 4; a++) begin
+        below[a] = '0;
+        for (int b = a + 1; b < 4; b++) begin
+          below[a][b] = byte_less(sample[4*q + a], sample[4*q + b]);
+        end
+      end
+      for (int a = 0; a < 4; a++) begin
+        min_pick[a] = 1'b1;
+        max_pick[a] = 1'b1;
+        for (int b = 0; b < 4; b++) begin
+          if (b < a) begin
+            min_pick[a] &= ~below[b][a];
+            max_pick[a] &= below[b][a];
+          end else if (b > a) begin
+            min_pick[a] &= below[a][b];
+            max_pick[a] &= ~below[a][b];
+          end
+        end
+      end
+      quad_min[q] = '0;
+      quad_max[q] = '0;
+      for (int a = 0; a < 4; a++) begin
+        quad_min[q] |= min_pick[a] ? sample[4*q + a] : 8'd0;
+        quad_max[q] |= max_pick[a] ? sample[4*q + a] : 8'd0;
       end
-    end
-    for (int i = 0; i < 4; i++) begin
-      quad_min[i] = (pair_min[2*i] < pair_min[2*i+1]) ? pair_min[2*i] : pair_min[2*i+1];
-      quad_max[i] = (pair_max[2*i] > pair_max[2*i+1]) ? pair_max[2*i] : pair_max[2*i+1];
-    end
-    for (int i = 0; i < 2; i++) begin
-      half_min[i] = (quad_min[2*i] < quad_min[2*i+1]) ? quad_min[2*i] : quad_min[2*i+1];
-      half_max[i] = (quad_max[2*i] > quad_max[2*i+1]) ? quad_max[2*i] : quad_max[2*i+1];
     end
   end
 
@@ -138,8 +195,8 @@
   logic       a_valid;
   logic       a_odd;
   logic       a_block_odd;
-  logic [7:0] a_min [2];
-  logic [7:0] a_max [2];
+  logic [7:0] a_min [4];
+  logic [7:0] a_max [4];
   logic [7:0] a_first;
   logic [7:0] a_last;
 
@@ -154,8 +211,8 @@
   always_ff @(posedge clk) begin
     a_odd <= word_count[0];
     a_block_odd <= word_count[1];
-    a_min <= half_min;
-    a_max <= half_max;
+    a_min <= quad_min;
+    a_max <= quad_max;
     a_first <= sample[0];
     a_last <= sample[15];
   end
@@ -163,6 +220,8 @@
   assign blk_ending = a_valid & a_odd;
 
   // combine the two words of a block
+  // The four quarter extrema and the even word's are compared all against
+  // all in one step, and each extremum is then picked by its compare results.
   logic [7:0] even_min;
   logic [7:0] even_max;
   logic [7:0] even_first;
@@ -172,10 +231,45 @@
   logic [7:0] block_max;
   logic [31:0] block_extrema;
 
-  assign word_min = (a_min[0] < a_min[1]) ? a_min[0] : a_min[1];
-  assign word_max = (a_max[0] > a_max[1]) ? a_max[0] : a_max[1];
-  assign block_min = (even_min < word_min) ? even_min : word_min;
-  assign block_max = (even_max > word_max) ? even_max : word_max;
+  always_comb begin
+    logic [3:0] min_first;
+    logic [3:0] max_first;
+    logic       even_min_first;
+    logic       even_max_first;
+
+    // find the first quarter holding each word extremum
+    for (int i = 0; i < 4; i++) begin
+      min_first[i] = 1'b1;
+      max_first[i] = 1'b1;
+      for (int j = 0; j < 4; j++) begin
+        if (j < i) begin
+          min_first[i] &= byte_less(a_min[i], a_min[j]);
+          max_first[i] &= byte_less(a_max[j], a_max[i]);
+        end else if (j > i) begin
+          min_first[i] &= ~byte_less(a_min[j], a_min[i]);
+          max_first[i] &= ~byte_less(a_max[i], a_max[j]);
+        end
+      end
+    end
+
+    word_min = '0;
+    word_max = '0;
+    for (int i = 0; i < 4; i++) begin
+      word_min |= min_first[i] ? a_min[i] : 8'd0;
+      word_max |= max_first[i] ? a_max[i] : 8'd0;
+    end
+
+    // keep the even word's extremum unless a quarter beats it
+    even_min_first = 1'b1;
+    even_max_first = 1'b1;
+    for (int i = 0; i < 4; i++) begin
+      even_min_first &= ~byte_less(a_min[i], even_min);
+      even_max_first &= ~byte_less(even_max, a_max[i]);
+    end
+    block_min = even_min_first ? even_min : word_min;
+    block_max = even_max_first ? even_max : word_max;
+  end
+
   assign block_extrema = {a_last, even_first, block_max, block_min};
 
   always_ff @(posedge clk) begin
@@ -187,14 +281,41 @@
   end
 
   // present each block
+  // The block count steps in bytes like the word count.
+  logic [4:1]         blk_ones;
+  logic [5:0]         blk_carry;
+  logic [BLOCK_W-1:0] blk_step;
+
+  always_comb begin
+    blk_carry[0] = 1'b1;
+    for (int c = 1; c < 6; c++) begin
+      blk_carry[c] = &blk_next[7:0];
+      for (int k = 1; k < c; k++) begin
+        blk_carry[c] &= blk_ones[k];
+      end
+    end
+    for (int i = 0; i < BLOCK_W; i++) begin
+      logic carry;
+      carry = blk_carry[i / 8];
+      for (int k = 8 * (i / 8); k < i; k++) begin
+        carry &= blk_next[k];
+      end
+      blk_step[i] = blk_next[i] ^ carry;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       blk_valid <= 1'b0;
       blk_next <= '0;
+      blk_ones <= '0;
     end else begin
       blk_valid <= blk_ending;
       if (blk_ending) begin
-        blk_next <= blk_next + 1'b1;
+        blk_next <= blk_step;
+      end
+      for (int c = 1; c < 5; c++) begin
+        blk_ones[c] <= &blk_next[8*c +: 8];
       end
     end
   end
diff -ruN a/rtl/trg_ring.sv b/rtl/trg_ring.sv
--- a/rtl/trg_ring.sv
+++ b/rtl/trg_ring.sv
@@ -24,17 +24,49 @@
   output logic [NUM_ENGINES-1:0][127:0]  xb_word1
 );
 
-  // measure each grant against the write point
-  logic [BLOCK_W-1:0]                   write_block;
-  logic [NUM_ENGINES-1:0][QBLOCK_W-1:0] age;
+  // compare two queue block numbers in a tree
+  function automatic logic block_less(input logic [QBLOCK_W-1:0] a, input logic [QBLOCK_W-1:0] b);
+    logic [QBLOCK_W-1:0] less;
+    logic [QBLOCK_W-1:0] same;
+    less = ~a & b;
+    same = ~(a ^ b);
+    for (int width = 1; width < QBLOCK_W; width = 2 * width) begin
+      for (int i = 0; i < QBLOCK_W; i += 2 * width) begin
+        less[i] = less[i + width] | (same[i + width] & less[i]);
+        same[i] = same[i + width] & same[i];
+      end
+    end
+    block_less = less[0];
+  endfunction
 
-  assign write_block = word_count[43:1];
+  // subtract one by bytes, each byte borrowing by a NOR of the bytes below
+  localparam int HIGH_W = BLOCK_W - QBLOCK_W;
 
-  always_comb begin
-    for (int e = 0; e < NUM_ENGINES; e++) begin
-      age[e] = write_block[QBLOCK_W-1:0] - gnt_cand[e].block;
+  function automatic logic [HIGH_W-1:0] high_minus_one(input logic [HIGH_W-1:0] value);
+    logic [3:0] zeros;
+    logic       borrow;
+    for (int c = 0; c < 4; c++) begin
+      zeros[c] = 1'b1;
+      for (int i = 8 * c; i < 8 * c + 8 && i < HIGH_W; i++) begin
+        zeros[c] &= ~value[i];
+      end
     end
-  end
+    for (int i = 0; i < HIGH_W; i++) begin
+      borrow = 1'b1;
+      for (int c = 0; c < i / 8; c++) begin
+        borrow &= zeros[c];
+      end
+      for (int k = 8 * (i / 8); k < i; k++) begin
+        borrow &= ~value[k];
+      end
+      high_minus_one[i] = value[i] ^ borrow;
+    end
+  endfunction
+
+  // take the write point at the grant
+  logic [BLOCK_W-1:0] write_block;
+
+  assign write_block = word_count[43:1];
 
   // route each grant to its pair
   logic [3:0]       read_pair;
@@ -122,10 +154,13 @@
   // carry each read beside the banks
   logic [NUM_ENGINES-1:0]               address_valid;
   qcand_t [NUM_ENGINES-1:0]             address_cand;
-  logic [NUM_ENGINES-1:0][QBLOCK_W-1:0] address_age;
   logic [BLOCK_W-1:0]                   address_block;
   logic                                 address_odd;
   logic [NUM_ENGINES-1:0]               data_valid;
+  qcand_t [NUM_ENGINES-1:0]             data_short;
+  logic [NUM_ENGINES-1:0]               data_above;
+  logic [HIGH_W-1:0]                    data_high;
+  logic [HIGH_W-1:0]                    data_high_less;
   cand_t [NUM_ENGINES-1:0]              data_cand;
   logic [NUM_ENGINES-1:0]               data_lost;
 
@@ -141,7 +176,6 @@
 
   always_ff @(posedge clk) begin
     address_cand <= gnt_cand;
-    address_age <= age;
     address_block <= write_block;
     address_odd <= word_count[0];
   end
@@ -152,25 +186,75 @@
   // read, except the one in the write stage, whose write meets the read at one
   // edge and would leave the old data readable. Its pair was excluded by the
   // arbiter, so that case never reaches this test.
+  // The low bits of the block are the queue's own, and the upper bits are
+  // those of the write point less one when the low bits lie above the write
+  // point's. Both upper values are registered and picked behind the register.
+  // The age is 1,025 or more exactly when the low bits lie in the circular
+  // range from the write point plus one to the write point less 1,025.
+  logic [QBLOCK_W-1:0]    write_low;
+  logic [QBLOCK_W-1:0]    lost_edge;
+  logic                   lost_edge_zero;
+  logic                   range_wraps;
+  logic [NUM_ENGINES-1:0] address_above;
+  logic [NUM_ENGINES-1:0] address_old;
+  logic [NUM_ENGINES-1:0] address_at_edge;
+
+  assign write_low = address_block[QBLOCK_W-1:0];
+  assign lost_edge = {write_low[QBLOCK_W-1:10] - 1'b1, write_low[9:0]};
+  assign lost_edge_zero = ~(|lost_edge);
+  assign range_wraps = (|write_low[QBLOCK_W-1:10]) & ~lost_edge_zero;
+
+  always_comb begin
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      logic below_edge;
+      address_above[e] = block_less(write_low, address_cand[e].block);
+      address_at_edge[e] = address_cand[e].block == lost_edge;
+      below_edge = block_less(address_cand[e].block, lost_edge) | lost_edge_zero;
+      address_old[e] = range_wraps ? (address_above[e] | below_edge) : (address_above[e] & below_edge);
+    end
+  end
+
   always_ff @(posedge clk) begin
+    data_short <= address_cand;
+    data_above <= address_above;
+    data_high <= address_block[BLOCK_W-1:QBLOCK_W];
+    data_high_less <= high_minus_one(address_block[BLOCK_W-1:QBLOCK_W]);
     for (int e = 0; e < NUM_ENGINES; e++) begin
-      data_cand[e].block <= address_block - BLOCK_W'(address_age[e]);
-      data_cand[e].seq <= address_cand[e].seq;
-      data_cand[e].prev_sample <= address_cand[e].prev_sample;
-      data_cand[e].hint_valid <= address_cand[e].hint_valid;
-      data_cand[e].hint_fall <= address_cand[e].hint_fall;
-      data_cand[e].after_loss <= address_cand[e].after_loss;
-      data_cand[e].start <= address_cand[e].start;
-      data_cand[e].catchup <= address_cand[e].catchup;
-      data_lost[e] <= {address_age[e], address_odd} > (QBLOCK_W+1)'(2048);
+      data_lost[e] <= address_old[e] | (address_odd & address_at_edge[e]);
     end
   end
 
+  always_comb begin
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      data_cand[e].block = {data_above[e] ? data_high_less : data_high, data_short[e].block};
+      data_cand[e].seq = data_short[e].seq;
+      data_cand[e].prev_sample = data_short[e].prev_sample;
+      data_cand[e].hint_valid = data_short[e].hint_valid;
+      data_cand[e].hint_fall = data_short[e].hint_fall;
+      data_cand[e].after_loss = data_short[e].after_loss;
+      data_cand[e].start = data_short[e].start;
+      data_cand[e].catchup = data_short[e].catchup;
+    end
+  end
+
+  // check the rebuilt block and the loss test against the age
+  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_check
+    logic [QBLOCK_W-1:0] age;
+    assign age = address_block[QBLOCK_W-1:0] - address_cand[e].block;
+    block_rebuild: assert property (@(posedge clk) disable iff (rst)
+      address_valid[e] |-> {address_above[e] ? high_minus_one(address_block[BLOCK_W-1:QBLOCK_W])
+                                             : address_block[BLOCK_W-1:QBLOCK_W], address_cand[e].block}
+                           == address_block - BLOCK_W'(age));
+    lost_test: assert property (@(posedge clk) disable iff (rst)
+      address_valid[e] |-> (address_old[e] | (address_odd & address_at_edge[e]))
+                           == ({age, address_odd} > (QBLOCK_W+1)'(2048)));
+  end
+
   // select each engine's pair
   always_comb begin
     for (int e = 0; e < NUM_ENGINES; e++) begin
       logic [1:0] p;
-      p = data_cand[e].block[1:0];
+      p = data_short[e].block[1:0];
       xb_word0[e] = bank_rdata[{p, 1'b0}];
       xb_word1[e] = bank_rdata[{p, 1'b1}];
     end
diff -ruN a/rtl/trg_search.sv b/rtl/trg_search.sv
--- a/rtl/trg_search.sv
+++ b/rtl/trg_search.sv
@@ -50,6 +50,100 @@
     holdoff: '0
   };
 
+  // compare two bytes in a tree
+  function automatic logic byte_less(input logic [7:0] a, input logic [7:0] b);
+    logic [7:0] less;
+    logic [7:0] same;
+    less = ~a & b;
+    same = ~(a ^ b);
+    for (int width = 1; width < 8; width = 2 * width) begin
+      for (int i = 0; i < 8; i += 2 * width) begin
+        less[i] = less[i + width] | (same[i + width] & less[i]);
+        same[i] = same[i + width] & same[i];
+      end
+    end
+    byte_less = less[0];
+  endfunction
+
+  // add one by bytes, each byte carrying in by an AND of the bytes below
+  function automatic logic [BLOCK_W-2:0] entry_plus_one(input logic [BLOCK_W-2:0] value);
+    logic [5:0] ones;
+    logic       carry;
+    for (int c = 0; c < 6; c++) begin
+      ones[c] = 1'b1;
+      for (int i = 8 * c; i < 8 * c + 8 && i < BLOCK_W - 1; i++) begin
+        ones[c] &= value[i];
+      end
+    end
+    for (int i = 0; i < BLOCK_W - 1; i++) begin
+      carry = 1'b1;
+      for (int c = 0; c < i / 8; c++) begin
+        carry &= ones[c];
+      end
+      for (int k = 8 * (i / 8); k < i; k++) begin
+        carry &= value[k];
+      end
+      entry_plus_one[i] = value[i] ^ carry;
+    end
+  endfunction
+
+  // compare two entry numbers in a tree
+  function automatic logic entry_less(input logic [BLOCK_W-2:0] a, input logic [BLOCK_W-2:0] b);
+    logic [63:0] less;
+    logic [63:0] same;
+    less = {{(65 - BLOCK_W){1'b0}}, ~a & b};
+    same = {{(65 - BLOCK_W){1'b1}}, ~(a ^ b)};
+    for (int width = 1; width < 64; width = 2 * width) begin
+      for (int i = 0; i < 64; i += 2 * width) begin
+        less[i] = less[i + width] | (same[i + width] & less[i]);
+        same[i] = same[i + width] & same[i];
+      end
+    end
+    entry_less = less[0];
+  endfunction
+
+  // relate a block's entry to a scan entry without a carry chain
+  // Bit 4 tells the entry below, bits 3 to 0 tell it equal to the scan
+  // entry plus 2, 1, 0 and -1. Each equality tests entry + ~scan = offset - 1
+  // bit by bit, with the carry into each bit implied by the bits below. Above
+  // bit 1 the targets are all ones or all zeros, so two AND trees serve the
+  // four tests.
+  function automatic logic [4:0] relate(input logic [BLOCK_W-2:0] entry, input logic [BLOCK_W-2:0] scan);
+    logic               below;
+    logic [BLOCK_W-2:0] half;
+    logic [BLOCK_W-3:0] both;
+    logic               upper_ones;
+    logic               upper_zeros;
+    below = entry_less(entry, scan);
+    half = entry ^ ~scan;
+    both = entry[BLOCK_W-3:0] & ~scan[BLOCK_W-3:0];
+    upper_ones = &(half[BLOCK_W-2:2] ^ both[BLOCK_W-3:1]);
+    upper_zeros = &(~(half[BLOCK_W-2:2] ^ (both[BLOCK_W-3:1] | half[BLOCK_W-3:1])));
+    relate[4] = below;
+    for (int offset = -1; offset < 3; offset++) begin
+      logic [1:0] target;
+      logic       carry;
+      target = 2'(offset - 1);
+      carry = both[0] | (half[0] & ~target[0]);
+      relate[offset + 1] = ~(half[0] ^ target[0]) & ~(half[1] ^ carry ^ target[1])
+                         & ((offset < 1) ? upper_ones : upper_zeros) & ((offset < 0) ? below : ~below);
+    end
+  endfunction
+
+  // tell a block number below twice a scan entry plus a small limit (-2 to 5)
+  function automatic logic below_twice(input logic [4:0] relation, input logic block_odd, input int limit);
+    logic [3:0] less;
+    less[0] = relation[4] & ~relation[0];
+    less[1] = relation[4];
+    less[2] = relation[4] | relation[1];
+    less[3] = relation[4] | relation[1] | relation[2];
+    if (limit % 2 == 0) begin
+      below_twice = less[limit / 2 + 1];
+    end else begin
+      below_twice = less[(limit - 1) / 2 + 1] | (relation[(limit - 1) / 2 + 1] & ~block_odd);
+    end
+  endfunction
+
   typedef enum logic [2:0] {
     IDLE,
     SCAN,
@@ -60,7 +154,10 @@
 
   state_t               state;
   logic [ENTRY_W-1:0]   scan_entry;
+  logic [7:0]           read_address;
+  logic                 scan_macro;
   logic [BLOCK_W-1:0]   live_next;
+  logic [ENTRY_W-1:0]   live_step;
   logic [ENTRY_W-1:0]   stop_entry;
   logic                 pend_valid;
   cfg_t                 pend;
@@ -80,6 +177,8 @@
 
   logic                 stream_first;
   logic [7:0]           stream_last;
+  logic                 last_below;
+  logic                 last_above;
 
   logic                 hint_valid;
   logic                 hint_fall;
@@ -90,6 +189,7 @@
   logic                 drained;
   logic [ENTRY_W-1:0]   written_entries;
   logic [ENTRY_W-1:0]   first_entry;
+  logic                 span_full;
   logic                 resume_far;
   logic                 resume_skip;
 
@@ -97,8 +197,12 @@
   // The scan ends only while the next block is not yet complete, so the live
   // search picks up exactly the block after the last one scanned. An entry
   // still held by the writer is taken from its register.
+  // scan_below[k] holds blk_next < 2 scan_entry + k, set up a cycle ahead
+  // for every way the two can step, so this cycle only selects by
+  // blk_ending.
   logic [BLOCK_W:0]     scan_block;
-  logic [BLOCK_W:0]     scan_after;
+  logic [ENTRY_W-1:0]   scan_step;
+  logic [3:0]           scan_below;
   logic                 entry_complete;
   logic                 end_before;
   logic                 end_after;
@@ -107,11 +211,11 @@
   logic                 scan_go;
   logic                 scan_issue;
 
+  assign scan_step = entry_plus_one(scan_entry);
   assign scan_block = {1'b0, scan_entry, 1'b0};
-  assign scan_after = scan_block + (BLOCK_W+1)'(2);
-  assign entry_complete = blk_next[BLOCK_W-1:1] > scan_entry;
-  assign end_before = blk_ending ? ({1'b0, blk_next} < scan_block) : ({1'b0, blk_next} <= scan_block);
-  assign end_after = blk_ending ? ({1'b0, blk_next} < scan_after) : ({1'b0, blk_next} <= scan_after);
+  assign entry_complete = ~scan_below[2];
+  assign end_before = blk_ending ? scan_below[0] : scan_below[1];
+  assign end_after = blk_ending ? scan_below[2] : scan_below[3];
   assign held_entry = ent_pending & (ent_entry == scan_entry);
   assign macro_forced = ent_pending & ent_held & (ent_entry[0] == scan_entry[0]);
   assign scan_go = (state == SCAN) & ~pend_valid;
@@ -119,8 +223,8 @@
 
   // read the extrema entry, or take it from the writer
   assign xr_valid = scan_issue & ~held_entry;
-  assign xr_macro = scan_entry[0];
-  assign xr_addr = scan_entry[8:1];
+  assign xr_macro = scan_macro;
+  assign xr_addr = read_address;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -146,7 +250,6 @@
   assign live_stop = pend_valid & ~live_next[0];
   assign live_take = (state == LIVE) & blk_valid & ~live_stop;
   assign scan_data = sd_bypass ? bypass_data : xr_data;
-
   always_comb begin
     if (sd_valid) begin
       extrema = scan_data;
@@ -158,24 +261,40 @@
   end
 
   // test each block against the level
+  // The arming limits L - H and L + H are registered from the configuration,
+  // with a flag for a limit that falls outside the sample range. The last
+  // sample of the stream is registered with its place against the level,
+  // which stays right because the level changes only in STOP, which starts
+  // the stream again.
+  logic [1:0] prev_below;
+  logic [1:0] prev_above;
   logic [1:0] test_cand;
   logic [1:0] test_arm;
   logic [1:0] test_arm_fall;
+  logic       rise_limit_valid;
+  logic [7:0] rise_limit;
+  logic       fall_limit_valid;
+  logic [7:0] fall_limit;
 
   always_comb begin
+    prev_below[0] = stream_first ? byte_less(extrema[0][23:16], cfg.level) : last_below;
+    prev_above[0] = stream_first ? byte_less(cfg.level, extrema[0][23:16]) : last_above;
+    prev_below[1] = byte_less(extrema[0][31:24], cfg.level);
+    prev_above[1] = byte_less(cfg.level, extrema[0][31:24]);
     for (int j = 0; j < 2; j++) begin
       logic [7:0] low;
       logic [7:0] high;
       logic       rising;
       logic       falling;
+      logic       rise_arm;
       low = extrema[j][7:0];
       high = extrema[j][15:8];
-      rising = ((low < cfg.level) | (prev[j] < cfg.level)) & ((high >= cfg.level) | (prev[j] >= cfg.level));
-      falling = ((low <= cfg.level) | (prev[j] <= cfg.level)) & ((high > cfg.level) | (prev[j] > cfg.level));
+      rising = (byte_less(low, cfg.level) | prev_below[j]) & (~byte_less(high, cfg.level) | ~prev_below[j]);
+      falling = (~byte_less(cfg.level, low) | ~prev_above[j]) & (byte_less(cfg.level, high) | prev_above[j]);
+      rise_arm = cfg.rise_en & rise_limit_valid & byte_less(low, rise_limit);
       test_cand[j] = (cfg.rise_en & rising) | (cfg.fall_en & falling);
-      test_arm[j] = (cfg.rise_en & ({1'b0, low} + {1'b0, cfg.hyst} < {1'b0, cfg.level}))
-                  | (cfg.fall_en & ({1'b0, high} > {1'b0, cfg.level} + {1'b0, cfg.hyst}));
-      test_arm_fall[j] = ~(cfg.rise_en & ({1'b0, low} + {1'b0, cfg.hyst} < {1'b0, cfg.level}));
+      test_arm[j] = rise_arm | (cfg.fall_en & fall_limit_valid & byte_less(fall_limit, high));
+      test_arm_fall[j] = ~rise_arm;
     end
   end
 
@@ -212,6 +331,16 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (sd_valid) begin
+      last_below <= byte_less(extrema[1][31:24], cfg.level);
+      last_above <= byte_less(cfg.level, extrema[1][31:24]);
+    end else if (live_take) begin
+      last_below <= prev_below[1];
+      last_above <= prev_above[1];
+    end
+  end
+
   // number the candidates and fill the queue
   logic             next_hint_valid;
   logic             next_hint_fall;
@@ -292,24 +421,38 @@
   assign drained = ~sd_valid & (s1_valid == 2'b00) & (q_count == 6'd0)
                  & (retire_seq == seq_next) & retire_empty;
   assign written_entries = blk_next[BLOCK_W-1:1];
-  assign first_entry = (written_entries >= ENTRY_W'(CATCHUP_SPAN / 2)) ? written_entries - ENTRY_W'(CATCHUP_SPAN / 2) : '0;
 
   // clamp a resume that lies too far behind
   // A resume below first_entry would read extrema that are about to be
   // overwritten, so the scan starts at first_entry instead and the skipped
   // blocks count as one loss. Drops and skips never share a cycle, because a
   // drop needs a test result and a drain needs none.
-  assign resume_far = stop_entry < first_entry;
+  assign resume_far = entry_less(stop_entry, first_entry);
   assign resume_skip = (state == STOP) & drained & cfg.enable & pend.enable & resume_far;
 
+  // set the arming limits from the configuration
+  // The limits follow cfg one cycle late. No block is tested in the cycle
+  // after a load, because the search then stands in SCAN or IDLE with no
+  // read returning.
+  logic [8:0] rise_bound;
+  logic [8:0] fall_bound;
+
+  assign rise_bound = {1'b0, cfg.level} - {1'b0, cfg.hyst};
+  assign fall_bound = {1'b0, cfg.level} + {1'b0, cfg.hyst};
+
+  always_ff @(posedge clk) begin
+    rise_limit_valid <= ~rise_bound[8];
+    rise_limit <= rise_bound[7:0];
+    fall_limit_valid <= ~fall_bound[8];
+    fall_limit <= fall_bound[7:0];
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       state <= IDLE;
       cfg <= CFG_RESET;
       pend_valid <= 1'b0;
-      scan_entry <= '0;
       live_next <= '0;
-      stop_entry <= '0;
     end else begin
       if (cfg_load) begin
         pend_valid <= 1'b1;
@@ -326,24 +469,18 @@
         SCAN: begin
           if (pend_valid) begin
             state <= STOP;
-            stop_entry <= scan_entry;
           end else if (end_before) begin
             state <= HANDOVER;
             live_next <= scan_block[BLOCK_W-1:0];
-          end else if (scan_issue) begin
-            if (end_after) begin
-              state <= HANDOVER;
-              live_next <= scan_after[BLOCK_W-1:0];
-            end else begin
-              scan_entry <= scan_entry + 1'b1;
-            end
+          end else if (scan_issue & end_after) begin
+            state <= HANDOVER;
+            live_next <= {scan_step, 1'b0};
           end
         end
 
         HANDOVER: begin
           if (pend_valid) begin
             state <= STOP;
-            stop_entry <= live_next[BLOCK_W-1:1];
           end else begin
             state <= LIVE;
           end
@@ -352,9 +489,8 @@
         LIVE: begin
           if (live_stop) begin
             state <= STOP;
-            stop_entry <= live_next[BLOCK_W-1:1];
           end else if (live_take) begin
-            live_next <= live_next + 1'b1;
+            live_next <= live_next[0] ? {live_step, 1'b0} : {live_next[BLOCK_W-1:1], 1'b1};
           end
         end
 
@@ -366,7 +502,6 @@
             end
             if (pend.enable) begin
               state <= SCAN;
-              scan_entry <= (cfg.enable & ~resume_far) ? stop_entry : first_entry;
             end else begin
               state <= IDLE;
             end
@@ -380,6 +515,164 @@
     end
   end
 
+  logic blk_wrap;
+
+  assign blk_wrap = blk_ending & (&blk_next);
+
+  // set up the arming start a cycle ahead
+  // The arming start is registered for the cycle that follows, from the
+  // block count as it will be after this edge.
+  logic [ENTRY_W-1:0]   stop_ahead;
+  logic                 entry_step;
+  logic                 span_ahead;
+  logic [ENTRY_W-1:0]   first_ahead;
+
+  always_comb begin
+    if (state == SCAN && pend_valid) begin
+      stop_ahead = scan_entry;
+    end else if ((state == HANDOVER && pend_valid) || (state == LIVE && live_stop)) begin
+      stop_ahead = live_next[BLOCK_W-1:1];
+    end else begin
+      stop_ahead = stop_entry;
+    end
+  end
+
+  localparam logic [ENTRY_W-1:0] SPAN_ENTRIES = ENTRY_W'(CATCHUP_SPAN / 2);
+
+  assign entry_step = blk_ending & blk_next[0];
+  assign span_ahead = ~blk_wrap & ((written_entries >= SPAN_ENTRIES)
+                    | (entry_step & (written_entries == SPAN_ENTRIES - 1'b1)));
+  assign first_ahead = ~span_ahead ? '0
+                     : entry_step ? written_entries - (SPAN_ENTRIES - 1'b1)
+                     : written_entries - SPAN_ENTRIES;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stop_entry <= '0;
+      span_full <= 1'b0;
+      first_entry <= '0;
+    end else begin
+      stop_entry <= stop_ahead;
+      span_full <= span_ahead;
+      first_entry <= first_ahead;
+    end
+  end
+
+  // step the scan pointer
+  // Every next value of scan_below is formed from registers and the late
+  // decision only picks one. A step or a load of scan_entry moves it, and so
+  // does the block count wrapping to zero. scan_entry and scan_below take
+  // the start in every STOP cycle, so that the drain does not reach them,
+  // while read_address and scan_macro, which leave the unit, change only
+  // where the pointer of the scan does.
+  logic                 scan_load;
+  logic                 scan_advance;
+  logic [4:0]           stop_relation;
+  logic                 start_stop;
+  logic [ENTRY_W-1:0]   scan_start;
+  logic [4:0]           scan_relation;
+  logic [3:0]           below_hold;
+  logic [3:0]           below_step;
+  logic [3:0]           below_stop;
+  logic [3:0]           below_first;
+
+  function automatic logic block_below(input logic [BLOCK_W-1:0] block, input int limit);
+    block_below = (limit > 0) & ~(|block[BLOCK_W-1:2]) & (block[1:0] < 2'(limit));
+  endfunction
+
+  assign scan_load = (state == STOP) & drained & pend.enable;
+  assign scan_advance = scan_issue & ~end_before & ~end_after;
+  assign start_stop = cfg.enable & ~resume_far;
+  assign scan_start = start_stop ? stop_entry : first_entry;
+  assign scan_relation = relate(written_entries, scan_entry);
+  assign stop_relation = relate(written_entries, stop_entry);
+
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      if (blk_wrap) begin
+        below_hold[k] = (k != 0) | (scan_entry != '0);
+        below_step[k] = (k != 0) | ~(&scan_entry);
+        below_stop[k] = (k != 0) | (stop_entry != '0);
+        below_first[k] = span_full;
+      end else begin
+        below_hold[k] = blk_ending ? below_twice(scan_relation, blk_next[0], k - 1)
+                                   : below_twice(scan_relation, blk_next[0], k);
+        if (&scan_entry) begin
+          below_step[k] = blk_ending ? block_below(blk_next, k - 1) : block_below(blk_next, k);
+        end else begin
+          below_step[k] = blk_ending ? below_twice(scan_relation, blk_next[0], k + 1)
+                                     : below_twice(scan_relation, blk_next[0], k + 2);
+        end
+        below_stop[k] = blk_ending ? below_twice(stop_relation, blk_next[0], k - 1)
+                                   : below_twice(stop_relation, blk_next[0], k);
+        if (span_full) begin
+          below_first[k] = 1'b0;
+        end else begin
+          below_first[k] = blk_ending ? block_below(blk_next, k - 1) : block_below(blk_next, k);
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      scan_entry <= '0;
+      scan_below <= 4'b1110;
+    end else if (state == STOP) begin
+      scan_entry <= scan_start;
+      scan_below <= start_stop ? below_stop : below_first;
+    end else if (scan_advance) begin
+      scan_entry <= scan_step;
+      scan_below <= below_step;
+    end else begin
+      scan_below <= below_hold;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      read_address <= '0;
+      scan_macro <= 1'b0;
+    end else if (scan_load) begin
+      read_address <= scan_start[8:1];
+      scan_macro <= scan_start[0];
+    end else if (scan_advance) begin
+      read_address <= scan_step[8:1];
+      scan_macro <= scan_step[0];
+    end
+  end
+
+  // step the live block ahead of its use
+  // live_step is the upper part of live_next plus one, formed over two
+  // cycles from the bytes that were all ones a cycle earlier still. It is
+  // used only on a take with bit 0 set. Takes are at least two cycles apart,
+  // because blocks end at most every other cycle, and a load is followed by a
+  // cycle in HANDOVER, so the upper part never changes in the two cycles
+  // before such a take.
+  logic [5:0] live_ones;
+
+  always_ff @(posedge clk) begin
+    for (int c = 0; c < 6; c++) begin
+      logic ones;
+      ones = 1'b1;
+      for (int i = 8 * c; i < 8 * c + 8 && i < ENTRY_W; i++) begin
+        ones &= live_next[i + 1];
+      end
+      live_ones[c] <= ones;
+    end
+    for (int i = 0; i < ENTRY_W; i++) begin
+      logic carry;
+      carry = 1'b1;
+      for (int c = 0; c < i / 8; c++) begin
+        carry &= live_ones[c];
+      end
+      for (int k = 8 * (i / 8); k < i; k++) begin
+        carry &= live_next[k + 1];
+      end
+      live_step[i] <= live_next[i + 1] ^ carry;
+    end
+  end
+
   // check that a scan never starts or resumes more than 960 blocks behind the write point
   // The distance counts from the write point of the deciding cycle, rounded down to an even block as the start rule rounds.
   resume_distance: assert property (@(posedge clk) disable iff (rst)
@@ -391,4 +684,18 @@
   drained_queue: assert property (@(posedge clk) disable iff (rst)
     (~sd_valid && s1_valid == 2'b00 && retire_seq == seq_next && retire_empty) |-> q_count == 6'd0);
 
+  // check the precomputed arming limits, start, last sample and live step
+  arm_limits: assert property (@(posedge clk) disable iff (rst)
+    (sd_valid | live_take) |-> ({~rise_limit_valid, rise_limit} == rise_bound && {~fall_limit_valid, fall_limit} == fall_bound));
+  start_span: assert property (@(posedge clk) disable iff (rst)
+    span_full == (written_entries >= SPAN_ENTRIES));
+  start_first: assert property (@(posedge clk) disable iff (rst)
+    first_entry == (span_full ? written_entries - SPAN_ENTRIES : '0));
+  last_place: assert property (@(posedge clk) disable iff (rst)
+    (sd_valid | live_take) && !stream_first |-> last_below == (stream_last < cfg.level) && last_above == (cfg.level < stream_last));
+  read_copy: assert property (@(posedge clk) disable iff (rst)
+    state == SCAN |-> read_address == scan_entry[8:1] && scan_macro == scan_entry[0]);
+  live_carry: assert property (@(posedge clk) disable iff (rst)
+    (live_take && state == LIVE && !live_stop && live_next[0]) |-> live_step == live_next[BLOCK_W-1:1] + 1'b1);
+
 endmodule
