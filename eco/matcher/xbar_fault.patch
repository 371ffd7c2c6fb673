--- a/rtl/rtu_xbar.sv
+++ b/rtl/rtu_xbar.sv
@@ -67,37 +67,13 @@
     return index;
   endfunction
 
-  // Least recently accepted first. For channels i < j, bit pair_index(i, j) of an order is set while
-  // channel i ranks above channel j. A slice accepts the offering channel that no other offering
-  // channel ranks above.
-  localparam int PAIRS = 28;
-
-  function automatic int pair_index(input int i, input int j);
-    return i * (15 - i) / 2 + (j - i - 1);
-  endfunction
-
-  function automatic logic [7:0] least_recent(input logic [7:0] offers, input logic [PAIRS-1:0] order);
-    logic [7:0] pick;
-    for (int c = 0; c < 8; c++) begin
-      pick[c] = offers[c];
-      for (int k = 0; k < 8; k++) begin
-        if (k < c) begin
-          pick[c] = pick[c] & !(offers[k] & order[pair_index(k, c)]);
-        end else if (k > c) begin
-          pick[c] = pick[c] & !(offers[k] & !order[pair_index(c, k)]);
-        end
-      end
-    end
-    return pick;
-  endfunction
-
   // STATE
   logic [S-1:0][C-1:0][COUNT_BITS-1:0] queue_count;          // entries not yet applied as dequeued
   logic [S-1:0][C-1:0][VOQ_DEPTH-1:0]  write_pointer;        // one-hot
   logic [S-1:0][C-1:0][VOQ_DEPTH-1:0]  read_pointer;         // one-hot
   logic [C-1:0][CREDIT_BITS-1:0]       chan_credit_count;
   logic [C-1:0][S-1:0]                 grant_pointer;        // per channel, over slices
-  logic [S-1:0][PAIRS-1:0]             accept_order;         // per slice, over channels
+  logic [S-1:0][C-1:0]                 accept_pointer;       // per slice, over channels
 
   // first iteration results, second iteration input
   logic [S-1:0][C-1:0]                 request_held;
@@ -207,7 +183,7 @@
       for (int c = 0; c < C; c++) begin
         offers[c] = grant_first[c][s];
       end
-      accept_first[s] = least_recent(offers, accept_order[s]);
+      accept_first[s] = round_robin(offers, accept_pointer[s]);
       slice_granted_first[s] = |offers;
     end
   end
@@ -251,21 +227,26 @@
       for (int c = 0; c < C; c++) begin
         offers[c] = grant_second[c][s] & !chan_matched_held[c];
       end
-      accept_second[s] = least_recent(offers, accept_order[s]);
+      accept_second[s] = round_robin(offers, accept_pointer[s]);
       match[s] = accept_held[s] | accept_second[s];
     end
   end
 
-  // POINTERS AND ORDERS
-  // A grant pointer stays on its slice while that slice's queue holds a request and has not been
-  // served by a first-iteration accept, then moves to the next slice whose queue holds one. A
-  // queue that competes only in some cycles would otherwise be passed over by grants to the others
-  // in between, and wait without bound. A slice accepts the channel it accepted least recently in a
-  // first iteration: each channel that a slice accepts in place of a waiting one drops below it,
-  // so a slice declines a channel's grants only a bounded number of times in a row, however the
-  // grants of the channels are timed. Pointers and orders are updated from the held first
-  // iteration, which keeps the update off the matching path.
-  logic [S-1:0][C-1:0] queue_held;
+  // POINTERS
+  // A pointer stays on its partner while that partner's queue holds a request and has not been
+  // served by a first-iteration accept, then moves to the next partner whose queue holds one.
+  // A queue that competes only in some cycles would otherwise be passed over by grants to the
+  // others in between, and wait without bound. A slice's accept pointer goes first to the
+  // channels whose grant pointers rest on the slice, so the two pointers of a waiting pair meet,
+  // and it moves on after ACCEPT_REST_LIMIT batches without that accept: a channel that holds
+  // its credits never grants, and the slice would otherwise take the other channels in a fixed
+  // order from it. Pointers are updated from the held first iteration, which keeps the update
+  // off the matching path.
+  localparam int ACCEPT_REST_LIMIT = 32;
+  localparam int REST_BITS = $clog2(ACCEPT_REST_LIMIT);
+
+  logic [S-1:0][C-1:0]           queue_held;
+  logic [S-1:0][REST_BITS-1:0]   accept_rest;     // batches the accept pointer has stayed unserved
 
   always_comb begin
     for (int s = 0; s < S; s++) begin
@@ -282,19 +263,35 @@
       for (int c = 0; c < C; c++) begin
         grant_pointer[c] <= S'(1);
       end
-      accept_order <= '1;
+      for (int s = 0; s < S; s++) begin
+        accept_pointer[s] <= C'(1);
+        accept_rest[s] <= '0;
+      end
     end else begin
       final_match <= match;
       for (int s = 0; s < S; s++) begin
+        logic [C-1:0] facing;
+        logic [C-1:0] candidates;
+        logic [C-1:0] others;
+        logic         served;
+        logic         rest_over;
         credit_valid[s] <= |match[s];
-        for (int i = 0; i < C; i++) begin
-          for (int j = i + 1; j < C; j++) begin
-            if (accept_held[s][i]) begin
-              accept_order[s][pair_index(i, j)] <= 1'b0;
-            end else if (accept_held[s][j]) begin
-              accept_order[s][pair_index(i, j)] <= 1'b1;
-            end
+        for (int c = 0; c < C; c++) begin
+          facing[c] = grant_pointer[c][s] & queue_held[s][c];
+        end
+        candidates = (|facing) ? facing : queue_held[s];
+        others = candidates & ~accept_pointer[s];
+        served = |(accept_pointer[s] & accept_held[s]);
+        rest_over = accept_rest[s] == REST_BITS'(ACCEPT_REST_LIMIT - 1);
+        if (served | !(|(accept_pointer[s] & candidates)) | rest_over) begin
+          accept_rest[s] <= '0;
+          if (|others) begin
+            accept_pointer[s] <= round_robin(others, rotate_left(accept_pointer[s]));
+          end else if (served) begin
+            accept_pointer[s] <= rotate_left(accept_pointer[s]);
           end
+        end else begin
+          accept_rest[s] <= accept_rest[s] + REST_BITS'(1);
         end
       end
       for (int c = 0; c < C; c++) begin
