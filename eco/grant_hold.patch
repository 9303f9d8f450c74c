--- a/rtl/top/tre_top_merge.sv
+++ b/rtl/top/tre_top_merge.sv
@@ -46,6 +46,8 @@
   logic          blocked;
   logic          spill_priority_q;
   logic [3:0]    drain_after_q;
+  logic          drain_hold_q;       // the lane granted last is inside a drained run
+  logic [3:0]    drain_held;
   logic [3:0]    spill_after_q;
   logic [3:0]    drain_waiting_q;   // offers not yet granted
   logic [3:0]    spill_waiting_q;
@@ -58,6 +60,7 @@
   logic [2:0]    last_read [4];
   logic [3:0]    head_last;
   logic          run_end;
+  logic          run_end_kept;
   logic [297:0]  lane_beat [4];
   logic [297:0]  west_beat;
   logic [297:0]  east_beat;
@@ -153,7 +156,7 @@
   // so that the clash is resolved by a mux instead of a second arbiter in
   // series. The kind without priority takes a lane on the other bus only.
   // It gets priority after it was blocked, and neither kind starves.
-  assign drain_open = drain_ready & {4{egress_space}};
+  assign drain_open = drain_ready & {4{egress_space}} & (drain_hold_q ? drain_held : 4'b1111);
   assign spill_open = spill_ready & {4{spill_space}};
 
   assign drain_first = round_robin(drain_open, drain_after_q);
@@ -183,6 +186,7 @@
       drain_bus_q <= 4'b0000;
       spill_bus_q <= 4'b0000;
       drain_after_q <= 4'b1111;
+      drain_hold_q <= 1'b0;
       spill_after_q <= 4'b1111;
       spill_priority_q <= 1'b0;
     end else begin
@@ -195,6 +199,7 @@
       spill_priority_q <= spill_priority_q ^ blocked;
       if (drain_pick != 4'b0000) begin
         drain_after_q <= after_mask(drain_pick);
+        drain_hold_q <= ~run_end_kept;
       end
       if (spill_pick != 4'b0000) begin
         spill_after_q <= after_mask(spill_pick);
@@ -202,14 +207,16 @@
     end
   end
 
-  // RUN END FOR REVISION B
-  // The egress arbiter will later hold its grant until the last beat of a
-  // drained run. The flag is kept through synthesis for that metal change.
+  // GRANT HOLD
+  // After a beat that does not end its drained run, only the lane granted
+  // last stays open to the egress arbiter. That lane is found from
+  // drain_after_q, which holds ones above it, so the hold needs one flop.
   assign run_end = (drain_pick & head_last) != 4'b0000;
+  assign drain_held = ~drain_after_q & {1'b1, drain_after_q[3:1]};
 
   tre_keep_buf u_run_end_keep (
     .d (run_end),
-    .q ()
+    .q (run_end_kept)
   );
 
   // OUTBOUND BUSES
