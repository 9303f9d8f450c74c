--- a/rtl/lane/tre_lane_csr.sv
+++ b/rtl/lane/tre_lane_csr.sv
@@ -114,12 +114,22 @@
     .count (stale_count)
   );
 
-  // REVISION B HOOKS
+  // MISMATCH FLAG
+  // A mismatch in the cycle of a clear wins, so no counted beat is lost
   logic mismatch_flag;
+  logic mismatch_flag_q;
   logic status_clear;
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      mismatch_flag_q <= 1'b0;
+    end else begin
+      mismatch_flag_q <= mismatch_event | (mismatch_flag_q & ~status_clear);
+    end
+  end
+
   tre_keep_buf u_mismatch_flag_read (
-    .d (1'b0),
+    .d (mismatch_flag_q),
     .q (mismatch_flag)
   );
 
