# ============================================================================
# 03_enable_seen.patch
# Start waits until the sample side has seen the stop
# ============================================================================

--- a/rtl/corr_sw/corr_sequencer.sv
+++ b/rtl/corr_sw/corr_sequencer.sv
@@ -17,6 +17,7 @@
   input  logic        ctl_epoch,
   output logic        ctl_stopped,
   input  logic        sample_ready,
+  input  logic        sample_enabled,
 
   output logic        cfg_req,
   output logic [5:0]  cfg_addr,
@@ -178,8 +179,9 @@
   assign strobe_taken = strobe && ((state == ARMED) || (state == WAIT) || in_round || in_insert);
   assign strobe_seen  = strobe_pending || strobe;
   assign run_fell     = run_seen && !ctl_run;
-  // A lost sample side stops at once, its return starts again while ctl_run is high
-  assign start        = (state == IDLE) && ctl_run && sample_ready;
+  // A lost sample side stops at once, its return starts again while ctl_run is high.
+  // A start also waits until the sample side has seen the last stop
+  assign start        = (state == IDLE) && ctl_run && sample_ready && !sample_enabled;
   assign abort        = !sample_ready && (state != IDLE) && (state != DRAIN);
   assign next_ch      = slot + 3'd1;
 
--- a/rtl/corr_sw/corr_sw.sv
+++ b/rtl/corr_sw/corr_sw.sv
@@ -76,6 +76,7 @@
   logic [31:0]        store_cs_rdata;
 
   logic               sample_ready;
+  logic               sample_enabled;
   logic               fifo_valid;
   logic [3:0]         fifo_data;
   logic               fifo_mark;
@@ -256,18 +257,19 @@
   // --------------------------------------------------------------------------
 
   sample_fifo u_sample_fifo (
-    .sample_clk   (sample_clk),
-    .sample_rst_n (sample_side_rst_n),
-    .sample_i     (sample_i),
-    .sample_q     (sample_q),
-    .clk          (clk),
-    .rst_n        (core_rst_n),
-    .enable       (sampling),
-    .sample_ready (sample_ready),
-    .rd_valid     (fifo_valid),
-    .rd_data      (fifo_data),
-    .rd_mark      (fifo_mark),
-    .rd_pop       (fifo_pop)
+    .sample_clk     (sample_clk),
+    .sample_rst_n   (sample_side_rst_n),
+    .sample_i       (sample_i),
+    .sample_q       (sample_q),
+    .clk            (clk),
+    .rst_n          (core_rst_n),
+    .enable         (sampling),
+    .sample_ready   (sample_ready),
+    .sample_enabled (sample_enabled),
+    .rd_valid       (fifo_valid),
+    .rd_data        (fifo_data),
+    .rd_mark        (fifo_mark),
+    .rd_pop         (fifo_pop)
   );
 
   batch_buffer u_batch_buffer (
@@ -299,6 +301,7 @@
     .ctl_epoch      (ctl_epoch_in),
     .ctl_stopped    (seq_stopped),
     .sample_ready   (sample_ready),
+    .sample_enabled (sample_enabled),
     .cfg_req        (seq_cfg_req),
     .cfg_addr       (seq_cfg_addr),
     .cfg_rvalid     (cfg_rvalid_in),
--- a/rtl/corr_sw/sample_fifo.sv
+++ b/rtl/corr_sw/sample_fifo.sv
@@ -14,6 +14,7 @@
   input  logic       enable,
 
   output logic       sample_ready,
+  output logic       sample_enabled,
   output logic       rd_valid,
   output logic [3:0] rd_data,
   output logic       rd_mark,
@@ -109,6 +110,18 @@
   // Read side (clk)
   // --------------------------------------------------------------------------
 
+  // The enable as the write side sees it. A start waits for it to be low,
+  // so that the write side has seen the last stop and marks the next first
+  // sample even where sample_clk stopped across the stop
+  sync_2ff #(
+    .WIDTH (1)
+  ) u_enable_seen_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (enable_sync),
+    .q     (sample_enabled)
+  );
+
   // Sample-side reset state
   sync_2ff #(
     .WIDTH       (1),
