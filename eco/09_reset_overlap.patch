# ============================================================================
# 09_reset_overlap.patch
# Reset handshakes, clamp-cut steering check and reset crossings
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
@@ -9,6 +9,7 @@
   input  logic                       pclk,
   input  logic                       rst_n,
   input  logic                       req_rst_n,
+  input  logic                       run_rst_n,
   input  logic                       aon_rst_n,
   input  logic                       both_rst_n,
   input  logic                       test_enable,
@@ -124,6 +125,12 @@
   logic                             static_ok;
   logic                             static_ok_seen;
   logic                             epoch_pending_seen;
+  logic                             powered_seen;
+  logic                             sequencing_seen;
+  logic                             clk_ready_seen;
+  logic                             ctrl_run_seen;
+  logic                             power_on_seen;
+  logic [CHANNELS-1:0]              arm_ack_seen;
 
   logic [31:0]                      read_value;
   logic                             access_error;
@@ -177,15 +184,22 @@
   assign static_ok = ~ctrl_run & ~run_req & ~run_ack_sync & idle_sync;
   assign stopped   = static_ok;
 
-  // rst_n clears the terms of static_ok and epoch_pending asynchronously, but
-  // the registers that these decide on keep their values through rst_n. The
-  // write decisions therefore take them from registers, one cycle late, so
-  // that an rst_n in the setup window of a write never splits the register.
-  // They have no reset, so that they follow their terms through every reset
-  // and are right at the first edge after the register file's release
+  // rst_n clears these terms between pclk edges, but the registers that
+  // decide on them or read them out keep their values through rst_n. Every
+  // decision and read value therefore takes them from registers, one cycle
+  // late, so that an rst_n in the setup window of an edge never splits a
+  // register. They have no reset, so that they follow their terms through
+  // every reset and are right at the first edge after the register file's
+  // release
   always_ff @(posedge pclk) begin
     static_ok_seen     <= static_ok;
     epoch_pending_seen <= epoch_pending;
+    powered_seen       <= powered;
+    sequencing_seen    <= sequencing;
+    clk_ready_seen     <= clk_ready_sync;
+    ctrl_run_seen      <= ctrl_run;
+    power_on_seen      <= power_on;
+    arm_ack_seen       <= arm_ack_sync;
   end
 
   // ==========================================================================
@@ -243,7 +257,7 @@
         end
       endcase
     end else if (snap_space) begin
-      access_error = pwrite | ~clk_ready_sync | (snap_from_partition & ~powered);
+      access_error = pwrite | ~clk_ready_seen | (snap_from_partition & ~powered_seen);
       access_wait  = W_SNAP;
     end else begin
       case (word_addr)
@@ -252,15 +266,15 @@
           access_error = pwrite;
         end
         A_CTRL: begin
-          read_value   = {31'h0, ctrl_run};
-          access_error = pwrite & pwdata[0] & ~powered;
+          read_value   = {31'h0, ctrl_run_seen};
+          access_error = pwrite & pwdata[0] & ~powered_seen;
         end
         A_STATUS: begin
-          read_value   = {27'h0, epoch_pending, |arm_pending, ~static_ok, sequencing, powered};
+          read_value   = {27'h0, epoch_pending_seen, |arm_pending, ~static_ok_seen, sequencing_seen, powered_seen};
           access_error = pwrite;
         end
         A_POWER: begin
-          read_value = {31'h0, power_on};
+          read_value = {31'h0, power_on_seen};
         end
         A_EPOCH_CYCLES: begin
           read_value   = epoch_cycles;
@@ -277,7 +291,7 @@
           read_value = {21'h0, cs_addr};
         end
         A_CS_DATA: begin
-          access_error = ~powered | ~static_ok | ~clk_ready_sync;
+          access_error = ~powered_seen | ~static_ok_seen | ~clk_ready_seen;
           access_wait  = W_CS;
         end
         default: begin
@@ -386,8 +400,8 @@
 
   assign cs_start    = setup & ~access_error & (access_wait == W_CS);
   assign snap_start  = setup & ~access_error & (access_wait == W_SNAP);
-  assign cs_cancel   = (waiting == W_CS) & ~clk_ready_sync;
-  assign snap_cancel = (waiting == W_SNAP) & ~clk_ready_sync;
+  assign cs_cancel   = (waiting == W_CS) & ~clk_ready_seen;
+  assign snap_cancel = (waiting == W_SNAP) & ~clk_ready_seen;
 
   // Held for the bridges until the access ends
   clock_gate u_cs_hold_gate (
@@ -431,7 +445,6 @@
     if (!both_rst_n) begin
       ctrl_run <= 1'b0;
       power_on <= 1'b0;
-      run_req  <= 1'b0;
     end else begin
       if (!powered) begin
         ctrl_run <= 1'b0;
@@ -441,9 +454,18 @@
       if (write_enable && (word_addr == A_POWER)) begin
         power_on <= pwdata[0];
       end
-      if (run_req == run_ack_sync) begin
-        run_req <= ctrl_run;
-      end
+    end
+  end
+
+  // presetn withdraws the run request at once, so that the config port stops
+  // serving the static registers before they are reset, and releases it
+  // only after the register file, so that it never rises again from a
+  // CTRL.RUN that the retimed reset has yet to clear
+  always_ff @(posedge pclk or negedge run_rst_n) begin
+    if (!run_rst_n) begin
+      run_req <= 1'b0;
+    end else if (run_req == run_ack_sync) begin
+      run_req <= ctrl_run;
     end
   end
 
@@ -471,8 +493,11 @@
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
@@ -502,6 +527,10 @@
 
   assign epoch_pending = epoch_req | (epoch_cycles != epoch_in_force);
 
+  // The copy holds while the timebase may take it
+  assert property (@(posedge pclk) disable iff (!aon_rst_n || test_enable)
+    (epoch_req || epoch_ack_sync) |=> $stable(commit_cycles));
+
   // Sum length and code-store address
   assign incoh_write   = write_enable & (word_addr == A_INCOH_EPOCHS);
   assign cs_addr_write = write_enable & (word_addr == A_CS_ADDR);
@@ -655,24 +684,35 @@
         arm_pending[c] <= 1'b0;
       end else if (write_enable && (word_addr == A_ARM) && pwdata[c]) begin
         arm_pending[c] <= 1'b1;
-      end else if (arm_req[c] && arm_ack_sync[c]) begin
+      end else if (arm_req[c] && arm_ack_seen[c]) begin
         arm_pending[c] <= 1'b0;
       end
     end
 
     // presetn withdraws the request at once, but resets the staging registers
     // only once it has passed the retiming stages, after the strobe can no
-    // longer copy them
+    // longer copy them. The request is released only after the register
+    // file, so that it never rises again from a pending bit that the retimed
+    // reset has yet to clear
     always_ff @(posedge pclk or negedge req_rst_n) begin
       if (!req_rst_n) begin
         arm_req[c] <= 1'b0;
-      end else if (arm_ack_sync[c]) begin
+      end else if (arm_ack_seen[c]) begin
         arm_req[c] <= 1'b0;
       end else if (arm_pending[c]) begin
         arm_req[c] <= 1'b1;
       end
     end
 
+    // The request is up only while the channel is armed, and no staging
+    // write is taken while the strobe may copy it. Test mode opens every
+    // clock gate, so the checks are off there
+    assert property (@(posedge pclk) disable iff (!req_rst_n || test_enable)
+      arm_req[c] |-> arm_pending[c]);
+
+    assert property (@(posedge pclk) disable iff (!req_rst_n || test_enable)
+      arm_req[c] |-> !bank_write[5] && !bank_write[6]);
+
   end
 
 endmodule
diff -ruN a/rtl/top/cs_bridge.sv b/rtl/top/cs_bridge.sv
--- a/rtl/top/cs_bridge.sv
+++ b/rtl/top/cs_bridge.sv
@@ -7,7 +7,6 @@
   // pclk side
   input  logic        pclk,
   input  logic        p_rst_n,
-  input  logic        aon_rst_n,
   input  logic        start,
   input  logic        cancel,
   input  logic        write,
@@ -32,6 +31,7 @@
   logic req;
   logic ack;
   logic ack_sync;
+  logic answered;
   logic req_sync;
   logic busy;
   logic field_clk;
@@ -41,35 +41,45 @@
   // pclk side
   // ==========================================================================
 
-  // The acknowledge synchronizer follows its source's reset, so presetn alone never
-  // shows a stale low acknowledge
+  // The acknowledge synchronizer has no reset. Its first stage samples the
+  // acknowledge, which either reset clears in clk, as the crossing it is, so
+  // the request and the register file's response, which keep their values
+  // through rst_n, see it change on pclk edges only
   sync_2ff u_ack_sync (
     .clk   (pclk),
-    .rst_n (aon_rst_n),
+    .rst_n (1'b1),
     .d     (ack),
     .q     (ack_sync)
   );
 
   always_ff @(posedge pclk or negedge p_rst_n) begin
     if (!p_rst_n) begin
-      pending <= 1'b0;
-      req     <= 1'b0;
-    end else if (cancel) begin
-      pending <= 1'b0;
-      req     <= 1'b0;
-    end else if (req) begin
-      if (ack_sync) begin
-        req <= 1'b0;
+      pending  <= 1'b0;
+      req      <= 1'b0;
+      answered <= 1'b0;
+    end else begin
+      answered <= 1'b0;
+      if (cancel) begin
+        pending <= 1'b0;
+        req     <= 1'b0;
+      end else if (req) begin
+        if (ack_sync) begin
+          req      <= 1'b0;
+          answered <= 1'b1;
+        end
+      end else if ((start || pending) && !ack_sync) begin
+        pending <= 1'b0;
+        req     <= 1'b1;
+      end else if (start) begin
+        pending <= 1'b1;
       end
-    end else if ((start || pending) && !ack_sync) begin
-      pending <= 1'b0;
-      req     <= 1'b1;
-    end else if (start) begin
-      pending <= 1'b1;
     end
   end
 
-  assign done = req & ack_sync & ~cancel;
+  // The answer is registered, one cycle after the acknowledge is seen, so
+  // that an rst_n that the register file sees one cycle late still cancels
+  // every access answered after it
+  assign done = answered & ~cancel;
 
   // ==========================================================================
   // clk side
@@ -132,10 +142,11 @@
     .gclk        (rdata_clk)
   );
 
-  always_ff @(posedge rdata_clk or negedge c_rst_n) begin
-    if (!c_rst_n) begin
-      rdata <= '0;
-    end else if (busy && ack_in) begin
+  // The read word has no reset. It is loaded only as the acknowledge rises,
+  // and must hold through either reset until the pclk side has taken it: a
+  // reset can end the wait of a read that the pclk side still sees answered
+  always_ff @(posedge rdata_clk) begin
+    if (busy && ack_in) begin
       rdata <= rdata_in;
     end
   end
diff -ruN a/rtl/top/run_control.sv b/rtl/top/run_control.sv
--- a/rtl/top/run_control.sv
+++ b/rtl/top/run_control.sv
@@ -6,7 +6,6 @@
 module run_control (
   input  logic clk,
   input  logic rst_n,
-  input  logic link_rst_n,
 
   input  logic run_req,
   input  logic strobe,
@@ -25,9 +24,11 @@
   logic [3:0] settle;
   logic       settled;
 
+  // Reset by rst_n alone, like the registers behind it. presetn withdraws
+  // the request in pclk, and the synchronizer follows it on clk edges
   sync_2ff u_run_sync (
     .clk   (clk),
-    .rst_n (link_rst_n),
+    .rst_n (rst_n),
     .d     (run_req),
     .q     (run_sync)
   );
diff -ruN a/rtl/top/status_snapshot.sv b/rtl/top/status_snapshot.sv
--- a/rtl/top/status_snapshot.sv
+++ b/rtl/top/status_snapshot.sv
@@ -7,7 +7,6 @@
   // pclk side
   input  logic        pclk,
   input  logic        p_rst_n,
-  input  logic        aon_rst_n,
   input  logic        start,
   input  logic        cancel,
   input  logic [2:0]  select,
@@ -31,6 +30,7 @@
   logic        req;
   logic        ack;
   logic        ack_sync;
+  logic        answered;
   logic        req_sync;
   logic [31:0] value;
   logic        data_clk;
@@ -39,33 +39,42 @@
   // pclk side
   // ==========================================================================
 
+  // No reset, as in the code-store bridge
   sync_2ff u_ack_sync (
     .clk   (pclk),
-    .rst_n (aon_rst_n),
+    .rst_n (1'b1),
     .d     (ack),
     .q     (ack_sync)
   );
 
   always_ff @(posedge pclk or negedge p_rst_n) begin
     if (!p_rst_n) begin
-      pending <= 1'b0;
-      req     <= 1'b0;
-    end else if (cancel) begin
-      pending <= 1'b0;
-      req     <= 1'b0;
-    end else if (req) begin
-      if (ack_sync) begin
-        req <= 1'b0;
+      pending  <= 1'b0;
+      req      <= 1'b0;
+      answered <= 1'b0;
+    end else begin
+      answered <= 1'b0;
+      if (cancel) begin
+        pending <= 1'b0;
+        req     <= 1'b0;
+      end else if (req) begin
+        if (ack_sync) begin
+          req      <= 1'b0;
+          answered <= 1'b1;
+        end
+      end else if ((start || pending) && !ack_sync) begin
+        pending <= 1'b0;
+        req     <= 1'b1;
+      end else if (start) begin
+        pending <= 1'b1;
       end
-    end else if ((start || pending) && !ack_sync) begin
-      pending <= 1'b0;
-      req     <= 1'b1;
-    end else if (start) begin
-      pending <= 1'b1;
     end
   end
 
-  assign done = req & ack_sync & ~cancel;
+  // The answer is registered, one cycle after the acknowledge is seen, so
+  // that an rst_n that the register file sees one cycle late still cancels
+  // every access answered after it
+  assign done = answered & ~cancel;
 
   // ==========================================================================
   // clk side
@@ -109,10 +118,11 @@
     .gclk        (data_clk)
   );
 
-  always_ff @(posedge data_clk or negedge c_rst_n) begin
-    if (!c_rst_n) begin
-      data <= '0;
-    end else if (req_sync && !ack) begin
+  // The word has no reset. It is loaded only as the acknowledge rises, and
+  // must hold through either reset until the pclk side has taken it: a reset
+  // can end the wait of a read that the pclk side still sees answered
+  always_ff @(posedge data_clk) begin
+    if (req_sync && !ack) begin
       data <= value;
     end
   end
diff -ruN a/rtl/top/velour_corr.sv b/rtl/top/velour_corr.sv
--- a/rtl/top/velour_corr.sv
+++ b/rtl/top/velour_corr.sv
@@ -84,8 +84,9 @@
   logic        pclk_rst_n;
   logic        pclk_regs_rst_n;
   logic        pclk_regs_both_rst_n;
+  logic        pclk_req_rst_n;
+  logic        pclk_run_rst_n;
   logic        aon_rst_n;
-  logic        pclk_both_rst_n;
   logic        partition_release;
   logic        sw_rst_n;
   logic        sw_sample_rst_n;
@@ -270,12 +271,10 @@
     .rst_out_n (aon_rst_n)
   );
 
-  // presetn reaches the register file and the bridges on pclk edges, three
-  // cycles after its synchronizer, so that no register there is loaded from
-  // logic that presetn changes between edges. The arm requests alone take
-  // presetn at once: the staging registers that they hold are reset at least
-  // two pclk cycles later, after the steering has seen the request fall.
-  // With rst_n asserted too, as at power-on, presetn acts at once
+  // presetn reaches the register file, the bridges and the power sequencer
+  // on pclk edges, three cycles after its synchronizer, so that no register
+  // there is loaded from logic that presetn changes between edges. With
+  // rst_n asserted too, as at power-on, presetn acts at once
   rst_retime #(
     .STAGES (3)
   ) u_pclk_retime (
@@ -286,11 +285,26 @@
     .rst_out_n (pclk_regs_rst_n)
   );
 
-  // clk receivers of pclk requests follow either reset, pclk state owned by the
-  // sequencer follows either reset
+  // The run and arm requests take presetn at once: the registers that they
+  // hold are reset at least two pclk cycles later, after clk has seen the
+  // requests fall. They are released four edges after presetn's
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
+  // clk receivers of the bridges' requests follow either reset, pclk state
+  // of the sequencer and the register file follows either reset
   assign clk_link_rst_n       = clk_rst_n & clk_apb_rst_n;
-  assign pclk_both_rst_n      = pclk_rst_n & aon_rst_n;
   assign pclk_regs_both_rst_n = pclk_regs_rst_n & aon_rst_n;
+  assign pclk_run_rst_n       = pclk_req_rst_n & aon_rst_n;
 
   // Partition resets; corr_sw synchronizes them inside
   assign sw_rst_n        = rst_n_b & partition_release;
@@ -401,7 +415,8 @@
   apb_regfile u_regfile (
     .pclk          (pclk_b),
     .rst_n         (pclk_regs_rst_n),
-    .req_rst_n     (pclk_rst_n),
+    .req_rst_n     (pclk_req_rst_n),
+    .run_rst_n     (pclk_run_rst_n),
     .aon_rst_n     (aon_rst_n),
     .both_rst_n    (pclk_regs_both_rst_n),
     .test_enable   (gate_test),
@@ -451,7 +466,7 @@
 
   power_sequencer u_power_sequencer (
     .pclk              (pclk_b),
-    .rst_n             (pclk_both_rst_n),
+    .rst_n             (pclk_regs_both_rst_n),
     .aon_rst_n         (aon_rst_n),
     .test_mode         (test_mode_b),
     .power_on          (power_on),
@@ -473,7 +488,6 @@
   cs_bridge u_cs_bridge (
     .pclk        (pclk_b),
     .p_rst_n     (pclk_regs_rst_n),
-    .aon_rst_n   (aon_rst_n),
     .start       (cs_start),
     .cancel      (cs_cancel),
     .write       (cs_write),
@@ -495,7 +509,6 @@
   status_snapshot u_status_snapshot (
     .pclk        (pclk_b),
     .p_rst_n     (pclk_regs_rst_n),
-    .aon_rst_n   (aon_rst_n),
     .start       (snap_start),
     .cancel      (snap_cancel),
     .select      (snap_select),
@@ -547,7 +560,6 @@
   run_control u_run_control (
     .clk        (clk_b),
     .rst_n      (clk_rst_n),
-    .link_rst_n (clk_link_rst_n),
     .run_req    (run_req),
     .strobe     (early_strobe),
     .stopped    (ctl_stopped),
@@ -583,6 +595,11 @@
   assert property (@(posedge clk_b) disable iff (!clk_rst_n || test_mode_b)
     $past(sw_cfg_req && !u_isolation.clamp, 2) == cfg_rvalid);
 
+  // The length that the register file takes as in force at an acknowledge
+  // is the one that the timebase took
+  assert property (@(posedge pclk_b) disable iff (!aon_rst_n || !clk_rst_n || test_mode_b)
+    $rose(u_regfile.epoch_ack_sync) |-> u_regfile.commit_cycles == u_epoch_timebase.last_count + 32'd1);
+
   // ==========================================================================
   // clk: incoherent sum and stream
   // ==========================================================================
