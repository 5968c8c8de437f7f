# ============================================================================
# 09_reset_overlap.patch
# Steering check where the clamps cut a request
# ============================================================================

diff -ruN a/rtl/corr_sw/corr_sequencer.sv b/rtl/corr_sw/corr_sequencer.sv
--- a/rtl/corr_sw/corr_sequencer.sv
+++ b/rtl/corr_sw/corr_sequencer.sv
@@ -739,9 +739,17 @@
   // Assertions
   // --------------------------------------------------------------------------
 
-  // Channel 0's new window address is formed within seven cycles of the strobe
+  // Channel 0's new window address is formed within seven cycles of the
+  // strobe, unless its DELAY request went unanswered. The partition cannot
+  // see the clamps, which cut its requests while it still runs in a power-down
+  // without a stop. The top checks that every request that passes the open
+  // clamps is answered, so the bound holds wherever the clamps are open
+  let delay_cut = tag_valid[CFG_LATENCY-1] && !cfg_rvalid
+                  && (tag_addr[CFG_LATENCY-1] == {3'd0, FIELD_DELAY});
+
   assert property (@(posedge clk) disable iff (!rst_n)
     $past(strobe_taken, 7) |-> zero_formed || $past(zero_formed, 1) || $past(zero_formed, 2)
-      || $past(zero_formed, 3) || $past(zero_formed, 4) || $past(zero_formed, 5) || $past(zero_formed, 6));
+      || $past(zero_formed, 3) || $past(zero_formed, 4) || $past(zero_formed, 5) || $past(zero_formed, 6)
+      || $past(delay_cut, 1) || $past(delay_cut, 2) || $past(delay_cut, 3));
 
 endmodule
