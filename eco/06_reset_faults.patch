# ============================================================================
# 06_reset_faults.patch
# Power-down wait, read cancels, running bit and reset crossings
# ============================================================================

diff -ruN a/rtl/common/rst_retime.sv b/rtl/common/rst_retime.sv
--- a/rtl/common/rst_retime.sv
+++ b/rtl/common/rst_retime.sv
@@ -0,0 +1,37 @@
+// ============================================================================
+// rst_retime.sv
+// Reset asserted and released on clock edges
+// ============================================================================
+
+module rst_retime #(
+  parameter int STAGES = 3
+) (
+  input  logic clk,
+  input  logic rst_in_n,
+  input  logic clear_n,
+  input  logic test_mode,
+  output logic rst_out_n
+);
+
+  logic [STAGES-1:0] stages;
+
+  // The stages see the assertion of rst_in_n, which arrives asynchronously,
+  // on a clock edge. clear_n asserts the output at once, for a reset that
+  // leaves no register in the domain holding its value
+  always_ff @(posedge clk or negedge clear_n) begin
+    if (!clear_n) begin
+      stages <= '0;
+    end else begin
+      stages <= {stages[STAGES-2:0], rst_in_n};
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
@@ -744,6 +744,4 @@
     $past(strobe_taken, 7) |-> zero_formed || $past(zero_formed, 1) || $past(zero_formed, 2)
       || $past(zero_formed, 3) || $past(zero_formed, 4) || $past(zero_formed, 5) || $past(zero_formed, 6));
 
-  assert property (@(posedge clk) disable iff (!rst_n) tag_valid[CFG_LATENCY-1] == cfg_rvalid);
-
 endmodule
diff -ruN a/rtl/top/apb_regfile.sv b/rtl/top/apb_regfile.sv
--- a/rtl/top/apb_regfile.sv
+++ b/rtl/top/apb_regfile.sv
@@ -8,6 +8,7 @@
 (
   input  logic                       pclk,
   input  logic                       rst_n,
+  input  logic                       req_rst_n,
   input  logic                       aon_rst_n,
   input  logic                       both_rst_n,
   input  logic                       test_enable,
@@ -44,7 +45,7 @@
   // Epoch length
   output logic                       epoch_req,
   input  logic                       epoch_ack,
-  output logic [31:0]                epoch_cycles,
+  output logic [31:0]                commit_cycles,
 
   // Static configuration
   output logic [CHANNELS-1:0][31:0]  ch_cfg,
@@ -112,6 +113,7 @@
   logic                             ctrl_run;
   logic [CHANNELS-1:0]              arm_pending;
   logic                             epoch_pending;
+  logic [31:0]                      epoch_cycles;
   logic [31:0]                      epoch_in_force;
 
   logic                             clk_ready_sync;
@@ -120,6 +122,8 @@
   logic [CHANNELS-1:0]              arm_ack_sync;
   logic                             epoch_ack_sync;
   logic                             static_ok;
+  logic                             static_ok_seen;
+  logic                             epoch_pending_seen;
 
   logic [31:0]                      read_value;
   logic                             access_error;
@@ -129,19 +133,20 @@
   logic                             delay_in_range;
 
   logic                             answer;
-  logic                             cs_finish;
-  logic                             snap_finish;
+  logic                             cs_end;
+  logic                             snap_end;
   logic                             prdata_load;
   logic [31:0]                      prdata_next;
   logic                             prdata_clk;
   logic                             cs_hold_clk;
   logic                             snap_hold_clk;
-  logic                             in_force_load;
+  logic                             commit_load;
   logic                             in_force_clk;
   logic                             incoh_write;
   logic                             incoh_clk;
   logic                             cs_addr_write;
   logic                             cs_addr_step;
+  logic                             cs_step_seen;
   logic                             cs_addr_clk;
 
   // ==========================================================================
@@ -172,6 +177,17 @@
   assign static_ok = ~ctrl_run & ~run_req & ~run_ack_sync & idle_sync;
   assign stopped   = static_ok;
 
+  // rst_n clears the terms of static_ok and epoch_pending asynchronously, but
+  // the registers that these decide on keep their values through rst_n. The
+  // write decisions therefore take them from registers, one cycle late, so
+  // that an rst_n in the setup window of a write never splits the register.
+  // They have no reset, so that they follow their terms through every reset
+  // and are right at the first edge after the register file's release
+  always_ff @(posedge pclk) begin
+    static_ok_seen     <= static_ok;
+    epoch_pending_seen <= epoch_pending;
+  end
+
   // ==========================================================================
   // Decode
   // ==========================================================================
@@ -196,23 +212,23 @@
       case (field)
         3'd0: begin
           read_value   = ch_cfg[channel];
-          access_error = pwrite & ~static_ok;
+          access_error = pwrite & ~static_ok_seen;
         end
         3'd1: begin
           read_value   = code_rate[channel];
-          access_error = pwrite & (~static_ok | (pwdata > CODE_RATE_MAX));
+          access_error = pwrite & (~static_ok_seen | (pwdata > CODE_RATE_MAX));
         end
         3'd2: begin
           read_value   = code_phase[channel];
-          access_error = pwrite & (~static_ok | (pwdata[31:20] > 12'd4091));
+          access_error = pwrite & (~static_ok_seen | (pwdata[31:20] > 12'd4091));
         end
         3'd3: begin
           read_value   = ca_state[channel];
-          access_error = pwrite & ~static_ok;
+          access_error = pwrite & ~static_ok_seen;
         end
         3'd4: begin
           read_value   = carr_phase[channel];
-          access_error = pwrite & ~static_ok;
+          access_error = pwrite & ~static_ok_seen;
         end
         3'd5: begin
           read_value   = {20'h0, stage_delay[channel]};
@@ -240,7 +256,7 @@
           access_error = pwrite & pwdata[0] & ~powered;
         end
         A_STATUS: begin
-          read_value   = {27'h0, epoch_pending, |arm_pending, ~idle_sync, sequencing, powered};
+          read_value   = {27'h0, epoch_pending, |arm_pending, ~static_ok, sequencing, powered};
           access_error = pwrite;
         end
         A_POWER: begin
@@ -248,11 +264,11 @@
         end
         A_EPOCH_CYCLES: begin
           read_value   = epoch_cycles;
-          access_error = pwrite & ((pwdata < 32'(MIN_EPOCH_CYCLES)) | epoch_pending);
+          access_error = pwrite & ((pwdata < 32'(MIN_EPOCH_CYCLES)) | epoch_pending_seen);
         end
         A_INCOH_EPOCHS: begin
           read_value   = {24'h0, incoh_epochs};
-          access_error = pwrite & (~static_ok | (pwdata[7:0] == 8'h0));
+          access_error = pwrite & (~static_ok_seen | (pwdata[7:0] == 8'h0));
         end
         A_ARM: begin
           read_value = {24'h0, arm_pending};
@@ -295,14 +311,17 @@
   end
 
 
+  // A wait ends with the answer or with a cancel, which returns 0
   assign answer      = setup & (access_error | (access_wait == W_NONE));
-  assign cs_finish   = ~setup & (waiting == W_CS) & ~cs_cancel & cs_done;
-  assign snap_finish = ~setup & (waiting == W_SNAP) & ~snap_cancel & snap_done;
-  assign prdata_load = ~finish & (answer | cs_finish | snap_finish);
+  assign cs_end      = ~setup & (waiting == W_CS) & (cs_done | cs_cancel);
+  assign snap_end    = ~setup & (waiting == W_SNAP) & (snap_done | snap_cancel);
+  assign prdata_load = ~finish & (answer | cs_end | snap_end);
 
   always_comb begin
     if (setup) begin
       prdata_next = (access_error || pwrite) ? 32'h0 : read_value;
+    end else if (cs_cancel || snap_cancel) begin
+      prdata_next = 32'h0;
     end else if (waiting == W_CS) begin
       prdata_next = cs_write ? 32'h0 : cs_rdata;
     end else begin
@@ -428,10 +447,7 @@
     end
   end
 
-  // Epoch length. Left on pclk because the timebase's commit subtracts from it
-  // inside the clk crossing bound, which leaves no room for a gate's delay
-  assign in_force_load = epoch_req & epoch_ack_sync;
-
+  // Epoch length
   always_ff @(posedge pclk or negedge rst_n) begin
     if (!rst_n) begin
       epoch_cycles <= 32'(FLIGHT_EPOCH_CYCLES);
@@ -440,20 +456,18 @@
     end
   end
 
-  // The length in force in the timebase, reset with it by rst_n only. A difference
-  // from EPOCH_CYCLES is committed at the next strobe, after presetn or rst_n alone too
-  clock_gate u_in_force_gate (
-    .enable      (in_force_load),
-    .test_enable (test_enable),
-    .clk         (pclk),
-    .gclk        (in_force_clk)
-  );
+  // The length handed to the timebase is copied when the request rises and
+  // reset by rst_n only, with the timebase. presetn then never changes it
+  // while the timebase may take it, and the copy is what the timebase took.
+  // Left on pclk because the timebase's commit subtracts from it inside the
+  // clk crossing bound, which leaves no room for a gate's delay
+  assign commit_load = ~epoch_req & ~epoch_ack_sync & (epoch_cycles != epoch_in_force);
 
-  always_ff @(posedge in_force_clk or negedge aon_rst_n) begin
+  always_ff @(posedge pclk or negedge aon_rst_n) begin
     if (!aon_rst_n) begin
-      epoch_in_force <= 32'(FLIGHT_EPOCH_CYCLES);
-    end else begin
-      epoch_in_force <= epoch_cycles;
+      commit_cycles <= 32'(FLIGHT_EPOCH_CYCLES);
+    end else if (commit_load) begin
+      commit_cycles <= epoch_cycles;
     end
   end
 
@@ -462,11 +476,30 @@
       epoch_req <= 1'b0;
     end else if (epoch_ack_sync) begin
       epoch_req <= 1'b0;
-    end else if (epoch_cycles != epoch_in_force) begin
+    end else if (commit_load) begin
       epoch_req <= 1'b1;
     end
   end
 
+  // The length in force in the timebase, reset with it by rst_n only and taken
+  // from the copy at its acknowledge, also of a request that presetn withdrew.
+  // A difference from EPOCH_CYCLES is committed at the next strobe, after
+  // presetn or rst_n alone too
+  clock_gate u_in_force_gate (
+    .enable      (epoch_ack_sync),
+    .test_enable (test_enable),
+    .clk         (pclk),
+    .gclk        (in_force_clk)
+  );
+
+  always_ff @(posedge in_force_clk or negedge aon_rst_n) begin
+    if (!aon_rst_n) begin
+      epoch_in_force <= 32'(FLIGHT_EPOCH_CYCLES);
+    end else begin
+      epoch_in_force <= commit_cycles;
+    end
+  end
+
   assign epoch_pending = epoch_req | (epoch_cycles != epoch_in_force);
 
   // Sum length and code-store address
@@ -474,6 +507,16 @@
   assign cs_addr_write = write_enable & (word_addr == A_CS_ADDR);
   assign cs_addr_step  = (waiting == W_CS) & cs_done & ~cs_cancel;
 
+  // CS_ADDR keeps its value through rst_n, which ends a wait asynchronously,
+  // so the step after an access is taken one cycle later from a register
+  always_ff @(posedge pclk or negedge rst_n) begin
+    if (!rst_n) begin
+      cs_step_seen <= 1'b0;
+    end else begin
+      cs_step_seen <= cs_addr_step;
+    end
+  end
+
   clock_gate u_incoh_gate (
     .enable      (incoh_write),
     .test_enable (test_enable),
@@ -482,7 +525,7 @@
   );
 
   clock_gate u_cs_addr_gate (
-    .enable      (cs_addr_write | cs_addr_step),
+    .enable      (cs_addr_write | cs_step_seen),
     .test_enable (test_enable),
     .clk         (pclk),
     .gclk        (cs_addr_clk)
@@ -610,18 +653,23 @@
     always_ff @(posedge pclk or negedge rst_n) begin
       if (!rst_n) begin
         arm_pending[c] <= 1'b0;
-        arm_req[c]     <= 1'b0;
-      end else begin
-        if (write_enable && (word_addr == A_ARM) && pwdata[c]) begin
-          arm_pending[c] <= 1'b1;
-        end else if (arm_req[c] && arm_ack_sync[c]) begin
-          arm_pending[c] <= 1'b0;
-        end
-        if (arm_ack_sync[c]) begin
-          arm_req[c] <= 1'b0;
-        end else if (arm_pending[c]) begin
-          arm_req[c] <= 1'b1;
-        end
+      end else if (write_enable && (word_addr == A_ARM) && pwdata[c]) begin
+        arm_pending[c] <= 1'b1;
+      end else if (arm_req[c] && arm_ack_sync[c]) begin
+        arm_pending[c] <= 1'b0;
+      end
+    end
+
+    // presetn withdraws the request at once, but resets the staging registers
+    // only once it has passed the retiming stages, after the strobe can no
+    // longer copy them
+    always_ff @(posedge pclk or negedge req_rst_n) begin
+      if (!req_rst_n) begin
+        arm_req[c] <= 1'b0;
+      end else if (arm_ack_sync[c]) begin
+        arm_req[c] <= 1'b0;
+      end else if (arm_pending[c]) begin
+        arm_req[c] <= 1'b1;
       end
     end
 
diff -ruN a/rtl/top/epoch_timebase.sv b/rtl/top/epoch_timebase.sv
--- a/rtl/top/epoch_timebase.sv
+++ b/rtl/top/epoch_timebase.sv
@@ -8,7 +8,6 @@
 (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        link_rst_n,
   input  logic        test_enable,
 
   // Length commit from the register file (pclk)
@@ -30,7 +29,7 @@
 
   sync_2ff u_commit_sync (
     .clk   (clk),
-    .rst_n (link_rst_n),
+    .rst_n (rst_n),
     .d     (commit_req),
     .q     (commit_req_sync)
   );
@@ -80,8 +79,8 @@
   end
 
   // Four-phase acknowledge
-  always_ff @(posedge clk or negedge link_rst_n) begin
-    if (!link_rst_n) begin
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       commit_ack <= 1'b0;
     end else if (!commit_req_sync) begin
       commit_ack <= 1'b0;
diff -ruN a/rtl/top/power_sequencer.sv b/rtl/top/power_sequencer.sv
--- a/rtl/top/power_sequencer.sv
+++ b/rtl/top/power_sequencer.sv
@@ -39,6 +39,11 @@
 
   localparam int SETTLE_CYCLES = 16;
 
+  // pwr_sw_ack passes two synchronizer stages, so an acknowledge that rose
+  // while the request was still high is seen only three cycles after the
+  // request falls
+  localparam int DROP_CYCLES   = 3;
+
   state_t     state;
   logic [3:0] settle;
   logic       req;
@@ -134,7 +139,7 @@
           state <= S_DOWN_ACK;
         end
         S_DOWN_ACK: begin
-          if (!req && !ack_sync) begin
+          if (!req && settle == 4'(DROP_CYCLES - 1) && !ack_sync) begin
             state <= S_OFF;
           end
         end
@@ -149,12 +154,17 @@
   // sample_clk. That side is held in reset asynchronously until the release,
   // and 16 pclk cycles (about four sample_clk periods) cover its two-stage
   // synchronizer. Without sample_clk, sample_ready stays low and the correlator
-  // does not start.
+  // does not start. The same counter times the request's low cycles at the
+  // end of a power-down
   always_ff @(posedge pclk or negedge rst_n) begin
     if (!rst_n) begin
       settle <= '0;
     end else if (state == S_UP_SETTLE) begin
       settle <= settle + 4'd1;
+    end else if (state == S_DOWN_ACK) begin
+      if (!req && settle != 4'(DROP_CYCLES - 1)) begin
+        settle <= settle + 4'd1;
+      end
     end else begin
       settle <= '0;
     end
diff -ruN a/rtl/top/steering.sv b/rtl/top/steering.sv
--- a/rtl/top/steering.sv
+++ b/rtl/top/steering.sv
@@ -8,7 +8,6 @@
 (
   input  logic                       clk,
   input  logic                       rst_n,
-  input  logic                       link_rst_n,
   input  logic                       test_enable,
   input  logic                       strobe,
 
@@ -29,7 +28,7 @@
     .WIDTH (CHANNELS)
   ) u_arm_sync (
     .clk   (clk),
-    .rst_n (link_rst_n),
+    .rst_n (rst_n),
     .d     (arm_req),
     .q     (arm_sync)
   );
@@ -65,8 +64,8 @@
     assign active_doppler[c] = doppler;
 
     // Four-phase acknowledge
-    always_ff @(posedge clk or negedge link_rst_n) begin
-      if (!link_rst_n) begin
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
         arm_ack[c] <= 1'b0;
       end else if (!arm_sync[c]) begin
         arm_ack[c] <= 1'b0;
diff -ruN a/rtl/top/velour_corr.sv b/rtl/top/velour_corr.sv
--- a/rtl/top/velour_corr.sv
+++ b/rtl/top/velour_corr.sv
@@ -82,6 +82,8 @@
   logic        clk_apb_rst_n;
   logic        clk_link_rst_n;
   logic        pclk_rst_n;
+  logic        pclk_regs_rst_n;
+  logic        pclk_regs_both_rst_n;
   logic        aon_rst_n;
   logic        pclk_both_rst_n;
   logic        partition_release;
@@ -160,7 +162,7 @@
   logic [CHANNELS-1:0][31:0]  active_doppler;
   logic                       epoch_req;
   logic                       epoch_ack;
-  logic [31:0]                epoch_cycles;
+  logic [31:0]                commit_cycles;
   logic [CHANNELS-1:0][31:0]  ch_cfg;
   logic [CHANNELS-1:0][31:0]  code_rate;
   logic [CHANNELS-1:0][31:0]  code_phase;
@@ -268,10 +270,27 @@
     .rst_out_n (aon_rst_n)
   );
 
+  // presetn reaches the register file and the bridges on pclk edges, three
+  // cycles after its synchronizer, so that no register there is loaded from
+  // logic that presetn changes between edges. The arm requests alone take
+  // presetn at once: the staging registers that they hold are reset at least
+  // two pclk cycles later, after the steering has seen the request fall.
+  // With rst_n asserted too, as at power-on, presetn acts at once
+  rst_retime #(
+    .STAGES (3)
+  ) u_pclk_retime (
+    .clk       (pclk_b),
+    .rst_in_n  (pclk_rst_n),
+    .clear_n   (pclk_rst_n | aon_rst_n),
+    .test_mode (test_mode_b),
+    .rst_out_n (pclk_regs_rst_n)
+  );
+
   // clk receivers of pclk requests follow either reset, pclk state owned by the
   // sequencer follows either reset
-  assign clk_link_rst_n  = clk_rst_n & clk_apb_rst_n;
-  assign pclk_both_rst_n = pclk_rst_n & aon_rst_n;
+  assign clk_link_rst_n       = clk_rst_n & clk_apb_rst_n;
+  assign pclk_both_rst_n      = pclk_rst_n & aon_rst_n;
+  assign pclk_regs_both_rst_n = pclk_regs_rst_n & aon_rst_n;
 
   // Partition resets; corr_sw synchronizes them inside
   assign sw_rst_n        = rst_n_b & partition_release;
@@ -381,9 +400,10 @@
 
   apb_regfile u_regfile (
     .pclk          (pclk_b),
-    .rst_n         (pclk_rst_n),
+    .rst_n         (pclk_regs_rst_n),
+    .req_rst_n     (pclk_rst_n),
     .aon_rst_n     (aon_rst_n),
-    .both_rst_n    (pclk_both_rst_n),
+    .both_rst_n    (pclk_regs_both_rst_n),
     .test_enable   (gate_test),
     .paddr         (paddr_b),
     .psel          (psel_b),
@@ -408,7 +428,7 @@
     .stage_doppler (stage_doppler),
     .epoch_req     (epoch_req),
     .epoch_ack     (epoch_ack),
-    .epoch_cycles  (epoch_cycles),
+    .commit_cycles (commit_cycles),
     .ch_cfg        (ch_cfg),
     .code_rate     (code_rate),
     .code_phase    (code_phase),
@@ -452,7 +472,7 @@
 
   cs_bridge u_cs_bridge (
     .pclk        (pclk_b),
-    .p_rst_n     (pclk_rst_n),
+    .p_rst_n     (pclk_regs_rst_n),
     .aon_rst_n   (aon_rst_n),
     .start       (cs_start),
     .cancel      (cs_cancel),
@@ -474,7 +494,7 @@
 
   status_snapshot u_status_snapshot (
     .pclk        (pclk_b),
-    .p_rst_n     (pclk_rst_n),
+    .p_rst_n     (pclk_regs_rst_n),
     .aon_rst_n   (aon_rst_n),
     .start       (snap_start),
     .cancel      (snap_cancel),
@@ -497,13 +517,15 @@
   // clk: timebase, steering, run control, config port
   // ==========================================================================
 
+  // The timebase and the steering follow their handshakes through presetn
+  // and are reset by rst_n alone, so presetn never changes a commit decision
+  // between clk edges
   epoch_timebase u_epoch_timebase (
     .clk          (clk_b),
     .rst_n        (clk_rst_n),
-    .link_rst_n   (clk_link_rst_n),
     .test_enable  (gate_test),
     .commit_req   (epoch_req),
-    .epoch_cycles (epoch_cycles),
+    .epoch_cycles (commit_cycles),
     .commit_ack   (epoch_ack),
     .strobe       (strobe),
     .early_strobe (early_strobe)
@@ -512,7 +534,6 @@
   steering u_steering (
     .clk            (clk_b),
     .rst_n          (clk_rst_n),
-    .link_rst_n     (clk_link_rst_n),
     .test_enable    (gate_test),
     .strobe         (strobe),
     .arm_req        (arm_req),
@@ -555,6 +576,13 @@
     .rdata          (cfg_rdata)
   );
 
+  // Every config request that passes the open clamps is answered two cycles
+  // later. The check is made here, where the clamps are seen: presetn's
+  // immediate power-down engages them while the partition still runs, and the
+  // partition cannot tell a request that they cut from a lost answer
+  assert property (@(posedge clk_b) disable iff (!clk_rst_n || test_mode_b)
+    $past(sw_cfg_req && !u_isolation.clamp, 2) == cfg_rvalid);
+
   // ==========================================================================
   // clk: incoherent sum and stream
   // ==========================================================================
