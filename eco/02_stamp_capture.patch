# ============================================================================
# 02_stamp_capture.patch
# Batch stamp settled before the last write of a batch
# ============================================================================

--- a/rtl/corr_sw/batch_buffer.sv
+++ b/rtl/corr_sw/batch_buffer.sv
@@ -85,7 +85,7 @@
       started    <= 1'b1;
       dropping   <= drop_sample;
       fill_index <= fill_index + 1'b1;
-      if (batch_last) begin
+      if (batch_first && started) begin
         fill_stamp <= fill_stamp + 1'b1;
       end
     end
@@ -104,9 +104,11 @@
   end
 
   // Each slot shifts its samples in from the top, so after the 32nd write
-  // sample j sits in bits 4j+3:4j. fill_stamp holds the batch's stamp for
-  // the whole fill and steps only after the last write, so the stamp can be
-  // taken on every write without its own enable.
+  // sample j sits in bits 4j+3:4j. The stamp is taken on every write, and
+  // fill_stamp steps on a batch's first write, never on its last. The last
+  // write, which leaves the stamp, then takes a value that has stood since
+  // the first, so it does not depend on whether a simulator runs the gated
+  // clock before or after the registers stepped on the same edge.
   for (genvar s = 0; s < BATCH_SLOTS; s++) begin : g_slot
     logic               slot_clk;
     logic [4*BATCH-1:0] data;
