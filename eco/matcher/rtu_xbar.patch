--- a/rtl/rtu_xbar.sv
+++ b/rtl/rtu_xbar.sv
@@ -67,13 +67,37 @@
     return index;
   endfunction
 
+  // Least recently accepted first. For channels i < j, bit pair_index(i, j) of an order is set while
+  // channel i ranks above channel j. A slice accepts the offering channel that no other offering
+  // channel ranks above.
+  localparam int PAIRS = 28;
+
+  function automatic int pair_index(input int i, input int j);
+    return i * (15 - i) / 2 + (j - i - 1);
+  endfunction
+
+  function automatic logic [7:0] least_recent(input logic [7:0] offers, input logic [PAIRS-1:0] order);
+    logic [7:0] pick;
+    for (int c = 0; c < 8; c++) begin
+      pick[c] = offers[c];
+      for (int k = 0; k < 8; k++) begin
+        if (k < c) begin
+          pick[c] = pick[c] & !(offers[k] & order[pair_index(k, c)]);
+        end else if (k > c) begin
+          pick[c] = pick[c] & !(offers[k] & !order[pair_index(c, k)]);
+        end
+      end
+    end
+    return pick;
+  endfunction
+
   // STATE
   logic [S-1:0][C-1:0][COUNT_BITS-1:0] queue_count;          // entries not yet applied as dequeued
   logic [S-1:0][C-1:0][VOQ_DEPTH-1:0]  write_pointer;        // one-hot
   logic [S-1:0][C-1:0][VOQ_DEPTH-1:0]  read_pointer;         // one-hot
   logic [C-1:0][CREDIT_BITS-1:0]       chan_credit_count;
   logic [C-1:0][S-1:0]                 grant_pointer;        // per channel, over slices
-  logic [S-1:0][C-1:0]                 accept_pointer;       // per slice, over channels
+  logic [S-1:0][PAIRS-1:0]             accept_order;         // per slice, over channels
 
   // first iteration results, second iteration input
   logic [S-1:0][C-1:0]                 request_held;
@@ -183,7 +207,7 @@
       for (int c = 0; c < C; c++) begin
         offers[c] = grant_first[c][s];
       end
-      accept_first[s] = round_robin(offers, accept_pointer[s]);
+      accept_first[s] = least_recent(offers, accept_order[s]);
       slice_granted_first[s] = |offers;
     end
   end
@@ -227,14 +251,30 @@
       for (int c = 0; c < C; c++) begin
         offers[c] = grant_second[c][s] & !chan_matched_held[c];
       end
-      accept_second[s] = round_robin(offers, accept_pointer[s]);
+      accept_second[s] = least_recent(offers, accept_order[s]);
       match[s] = accept_held[s] | accept_second[s];
     end
   end
 
-  // Pointers move past the partner of a first-iteration accept only. They are updated from
-  // the held first iteration, so the next batch still sees the old pointers, which keeps the
-  // update off the matching path.
+  // POINTERS AND ORDERS
+  // A grant pointer stays on its slice while that slice's queue holds a request and has not been
+  // served by a first-iteration accept, then moves to the next slice whose queue holds one. A
+  // queue that competes only in some cycles would otherwise be passed over by grants to the others
+  // in between, and wait without bound. A slice accepts the channel it accepted least recently in a
+  // first iteration: each channel that a slice accepts in place of a waiting one drops below it,
+  // so a slice declines a channel's grants only a bounded number of times in a row, however the
+  // grants of the channels are timed. Pointers and orders are updated from the held first
+  // iteration, which keeps the update off the matching path.
+  logic [S-1:0][C-1:0] queue_held;
+
+  always_comb begin
+    for (int s = 0; s < S; s++) begin
+      for (int c = 0; c < C; c++) begin
+        queue_held[s][c] = queue_count[s][c] != '0;
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       final_match <= '0;
@@ -242,24 +282,34 @@
       for (int c = 0; c < C; c++) begin
         grant_pointer[c] <= S'(1);
       end
-      for (int s = 0; s < S; s++) begin
-        accept_pointer[s] <= C'(1);
-      end
+      accept_order <= '1;
     end else begin
       final_match <= match;
       for (int s = 0; s < S; s++) begin
         credit_valid[s] <= |match[s];
-        if (slice_matched_held[s]) begin
-          accept_pointer[s] <= rotate_left(accept_held[s]);
+        for (int i = 0; i < C; i++) begin
+          for (int j = i + 1; j < C; j++) begin
+            if (accept_held[s][i]) begin
+              accept_order[s][pair_index(i, j)] <= 1'b0;
+            end else if (accept_held[s][j]) begin
+              accept_order[s][pair_index(i, j)] <= 1'b1;
+            end
+          end
         end
       end
       for (int c = 0; c < C; c++) begin
         logic [S-1:0] column;
+        logic [S-1:0] waiting;
         for (int s = 0; s < S; s++) begin
           column[s] = accept_held[s][c];
+          waiting[s] = queue_held[s][c];
         end
-        if (chan_matched_held[c]) begin
-          grant_pointer[c] <= rotate_left(column);
+        if (|(grant_pointer[c] & column) | !(|(grant_pointer[c] & waiting))) begin
+          if (|(waiting & ~grant_pointer[c])) begin
+            grant_pointer[c] <= round_robin(waiting & ~grant_pointer[c], rotate_left(grant_pointer[c]));
+          end else if (|(grant_pointer[c] & column)) begin
+            grant_pointer[c] <= rotate_left(grant_pointer[c]);
+          end
         end
       end
     end
