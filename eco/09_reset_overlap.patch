# ============================================================================
# 09_reset_overlap.patch
# Reset handshakes and the clamp-cut steering check
# ============================================================================

diff -ruN a/rtl/common/rst_hold.sv b/rtl/common/rst_hold.sv
--- a/rtl/common/rst_hold.sv
+++ b/rtl/common/rst_hold.sv
@@ -0,0 +1,34 @@
+// ============================================================================
+// rst_hold.sv
+// Reset synchronizer with a longer release
+// ============================================================================
+
+module rst_hold #(
+  parameter int STAGES = 4
+) (
+  input  logic clk,
+  input  logic rst_in_n,
+  input  logic test_mode,
+  output logic rst_out_n
+);
+
+  logic [STAGES-1:0] stages;
+
+  // Asynchronous assert, release after STAGES edges
+  always_ff @(posedge clk or negedge rst_in_n) begin
+    if (!rst_in_n) begin
+      stages <= '0;
+    end else begin
+      stages <= {stages[STAGES-2:0], 1'b1};
+    end
+  end
+
+  // In test mode the reset passes straight through, as in rst_sync
+  sg13g2_mux2_1 u_bypass (
+    .A0 (stages[STAGES-1]),
+    .A1 (rst_in_n),
+    .S  (test_mode),
+    .X  (rst_out_n)
+  );
+
+endmodule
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
diff -ruN a/rtl/top/apb_regfile.sv b/rtl/top/apb_regfile.sv
--- a/rtl/top/apb_regfile.sv
+++ b/rtl/top/apb_regfile.sv
@@ -471,8 +471,11 @@
     end
   end
 
-  always_ff @(posedge pclk or negedge both_rst_n) begin
-    if (!both_rst_n) begin
+  // presetn never withdraws the request, so that the timebase either takes
+  // the copy and acknowledges it or has not yet seen the request, and the
+  // copy changes only once the acknowledge has been seen high and then low
+  always_ff @(posedge pclk or negedge aon_rst_n) begin
+    if (!aon_rst_n) begin
       epoch_req <= 1'b0;
     end else if (epoch_ack_sync) begin
       epoch_req <= 1'b0;
@@ -502,6 +505,10 @@
 
   assign epoch_pending = epoch_req | (epoch_cycles != epoch_in_force);
 
+  // The copy holds while the timebase may take it
+  assert property (@(posedge pclk) disable iff (!aon_rst_n || test_enable)
+    (epoch_req || epoch_ack_sync) |=> $stable(commit_cycles));
+
   // Sum length and code-store address
   assign incoh_write   = write_enable & (word_addr == A_INCOH_EPOCHS);
   assign cs_addr_write = write_enable & (word_addr == A_CS_ADDR);
@@ -662,7 +669,9 @@
 
     // presetn withdraws the request at once, but resets the staging registers
     // only once it has passed the retiming stages, after the strobe can no
-    // longer copy them
+    // longer copy them. The request is released only after the register
+    // file, so that it never rises again from a pending bit that the retimed
+    // reset has yet to clear
     always_ff @(posedge pclk or negedge req_rst_n) begin
       if (!req_rst_n) begin
         arm_req[c] <= 1'b0;
@@ -673,6 +682,11 @@
       end
     end
 
+    // The staging holds while the strobe may copy it. Test mode opens every
+    // clock gate, so the check is off there
+    assert property (@(posedge pclk) disable iff (!req_rst_n || test_enable)
+      arm_req[c] |=> $stable(delay) && $stable(doppler));
+
   end
 
 endmodule
diff -ruN a/rtl/top/velour_corr.sv b/rtl/top/velour_corr.sv
--- a/rtl/top/velour_corr.sv
+++ b/rtl/top/velour_corr.sv
@@ -84,6 +84,7 @@
   logic        pclk_rst_n;
   logic        pclk_regs_rst_n;
   logic        pclk_regs_both_rst_n;
+  logic        pclk_req_rst_n;
   logic        aon_rst_n;
   logic        pclk_both_rst_n;
   logic        partition_release;
@@ -272,10 +273,8 @@
 
   // presetn reaches the register file and the bridges on pclk edges, three
   // cycles after its synchronizer, so that no register there is loaded from
-  // logic that presetn changes between edges. The arm requests alone take
-  // presetn at once: the staging registers that they hold are reset at least
-  // two pclk cycles later, after the steering has seen the request fall.
-  // With rst_n asserted too, as at power-on, presetn acts at once
+  // logic that presetn changes between edges. With rst_n asserted too, as at
+  // power-on, presetn acts at once
   rst_retime #(
     .STAGES (3)
   ) u_pclk_retime (
@@ -286,6 +285,21 @@
     .rst_out_n (pclk_regs_rst_n)
   );
 
+  // The arm requests take presetn at once: the staging registers that they
+  // hold are reset at least two pclk cycles later, after the steering has
+  // seen the requests fall. They are released four edges after presetn's
+  // synchronizer, one after the retimed reset, which has then always been
+  // asserted, so that a short presetn never raises them again from a bit
+  // that the retimed reset has yet to clear
+  rst_hold #(
+    .STAGES (4)
+  ) u_pclk_hold (
+    .clk       (pclk_b),
+    .rst_in_n  (pclk_rst_n),
+    .test_mode (test_mode_b),
+    .rst_out_n (pclk_req_rst_n)
+  );
+
   // clk receivers of pclk requests follow either reset, pclk state owned by the
   // sequencer follows either reset
   assign clk_link_rst_n       = clk_rst_n & clk_apb_rst_n;
@@ -401,7 +415,7 @@
   apb_regfile u_regfile (
     .pclk          (pclk_b),
     .rst_n         (pclk_regs_rst_n),
-    .req_rst_n     (pclk_rst_n),
+    .req_rst_n     (pclk_req_rst_n),
     .aon_rst_n     (aon_rst_n),
     .both_rst_n    (pclk_regs_both_rst_n),
     .test_enable   (gate_test),
