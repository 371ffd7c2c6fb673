diff --git a/rtl/rtu_xbar.sv b/rtl/rtu_xbar.sv
index 5d3103b..93e6461 100644
--- a/rtl/rtu_xbar.sv
+++ b/rtl/rtu_xbar.sv
@@ -232,9 +232,30 @@ module rtu_xbar
     end
   end
 
-  // Pointers move past the partner of a first-iteration accept only. They are updated from
-  // the held first iteration, so the next batch still sees the old pointers, which keeps the
-  // update off the matching path.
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
@@ -244,22 +265,48 @@ module rtu_xbar
       end
       for (int s = 0; s < S; s++) begin
         accept_pointer[s] <= C'(1);
+        accept_rest[s] <= '0;
       end
     end else begin
       final_match <= match;
       for (int s = 0; s < S; s++) begin
+        logic [C-1:0] facing;
+        logic [C-1:0] candidates;
+        logic [C-1:0] others;
+        logic         served;
+        logic         rest_over;
         credit_valid[s] <= |match[s];
-        if (slice_matched_held[s]) begin
-          accept_pointer[s] <= rotate_left(accept_held[s]);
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
+          end
+        end else begin
+          accept_rest[s] <= accept_rest[s] + REST_BITS'(1);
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
