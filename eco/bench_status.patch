--- a/tb/tre_tb.sv
+++ b/tb/tre_tb.sv
@@ -148,6 +148,8 @@
   longint    behind_hi[4];
   longint    mismatch_lo[4];
   longint    mismatch_hi[4];
+  longint    mismatch_clear_lo[4];  // MISMATCH_BEATS bounds when STATUS_CLEAR took effect
+  longint    mismatch_clear_hi[4];
   longint    stale_lo[4];
   longint    stale_hi[4];
   longint    spill_seen[4];
@@ -253,6 +255,8 @@
       behind_hi[l] = 0;
       mismatch_lo[l] = 0;
       mismatch_hi[l] = 0;
+      mismatch_clear_lo[l] = 0;
+      mismatch_clear_hi[l] = 0;
       stale_lo[l] = 0;
       stale_hi[l] = 0;
       spill_seen[l] = 0;
@@ -1338,6 +1342,22 @@
     high = longint'(value);
   endtask
 
+  // STATUS bit 0 is set by every beat that MISMATCH_BEATS counted after the
+  // last clear. Called right after MISMATCH_BEATS was read, so the count is
+  // exact, and the clear is known only within its bounds.
+  task automatic check_status(int lane);
+    bit [31:0] value;
+    reg_read(lane_addr(lane, LANE_STATUS), value);
+    if (value[31:1] != '0) begin
+      fail($sformatf("lane %0d STATUS reads %08h, bits 31:1 set", lane, value));
+    end else if (mismatch_lo[lane] > mismatch_clear_hi[lane] && !value[0]) begin
+      fail($sformatf("lane %0d STATUS bit 0 reads 0 after %0d mismatching beats, %0d at the last clear", lane,
+                     mismatch_lo[lane], mismatch_clear_hi[lane]));
+    end else if (mismatch_hi[lane] <= mismatch_clear_lo[lane] && value[0]) begin
+      fail($sformatf("lane %0d STATUS bit 0 reads 1 with no mismatching beat since the last clear", lane));
+    end
+  endtask
+
   // Counters and per-context registers against the model, after quiesce
   task automatic check_registers_job(bit [31:0] contexts);
     longint spill_count;
@@ -1352,7 +1372,7 @@
       check_bounds(lane_addr(l, LANE_MISMATCH_BEATS), mismatch_lo[l], mismatch_hi[l],
                    $sformatf("lane %0d MISMATCH_BEATS", l));
       check_bounds(lane_addr(l, LANE_STALE_BEATS), stale_lo[l], stale_hi[l], $sformatf("lane %0d STALE_BEATS", l));
-      expect_reg(lane_addr(l, LANE_STATUS), 32'd0, $sformatf("lane %0d STATUS", l));
+      check_status(l);
     end
     for (int c = 0; c < 32; c++) begin
       if (contexts[c]) begin
@@ -3121,7 +3141,9 @@
       expect_error(1'b1, lane_addr(l, LANE_HEAD + 8'(4 * l)), 32'd5, ERR_NO_REGISTER, "HEAD");
       expect_error(1'b1, lane_addr(l, LANE_BEATS + 8'(4 * l)), 32'd5, ERR_NO_REGISTER, "BEATS");
       expect_error(1'b0, lane_addr(l, LANE_STATUS_CLEAR), '0, ERR_NO_REGISTER, "STATUS_CLEAR");
+      mismatch_clear_lo[l] = mismatch_lo[l];
       reg_write(lane_addr(l, LANE_STATUS_CLEAR), 32'hFFFF_FFFF);
+      mismatch_clear_hi[l] = mismatch_hi[l];
     end
 
     // write-only registers refuse reads
