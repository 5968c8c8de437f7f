# ============================================================================
# 12_strobe_window_test.patch
# Test of presetn cutting channel 0's DELAY request
# ============================================================================

--- a/tb/velour_corr_tb.sv
+++ b/tb/velour_corr_tb.sv
@@ -939,7 +939,7 @@
     case (test_name)
       "workload":     watchdog_us = 3600;
       "steering":     watchdog_us = 24000;
-      "stops":        watchdog_us = 7000;
+      "stops":        watchdog_us = 8500;
       "resets":       watchdog_us = 3500;
       "stale_enable": watchdog_us = 5000;
       "apb":          watchdog_us = 4500;
@@ -1877,7 +1877,8 @@
     end
     expect_counter(ADDR_LOST_SAMPLES, 0, "LOST_SAMPLES");
     run_stops_stop_bound();
-    presetn_before_strobe();
+    presetn_before_strobe(FALL_EDGES_NEAR);
+    presetn_before_strobe(FALL_EDGES_CUT);
     presetn_in_first_round();
   endtask
 
@@ -1941,15 +1942,23 @@
   // presetn just before a strobe while running
   // --------------------------------------------------------------------------
 
-  // presetn alone falls 1 ns before a pclk edge whose next clk edge comes four
+  // presetn alone falls 1 ns before a pclk edge that lies a set number of clk
   // cycles before the edge that ends a strobe's cycle, and is held for 70 pclk
-  // cycles, while the correlator runs 7,000-cycle epochs. The clamps then
-  // engage as the partition requests channel 0's DELAY for the new epoch, and
+  // cycles, while the correlator runs 7,000-cycle epochs. The partition
+  // requests channel 0's DELAY for the new epoch as the clamps engage, and
   // its seven-cycle assertion must still hold. The block must power down with
   // the strobe on time and no stream word, and the next start must match the
   // model. That start waits for the reset length's epoch to pass and runs at
   // 7,000 cycles again.
   //
+  // The fall is placed twice. Four cycles ahead, the clamps engage a few
+  // cycles after the request has passed them (in releases 2.1 and 3.1 they
+  // engaged just before it). Ten cycles ahead, they engage as the strobe's
+  // cycle begins, so that the request is cut and never answered. The cut is
+  // met with the pclk edge 77.4 ns to 103.5 ns before the end edge. Later
+  // clamps let the request pass, and an earlier edge makes this strobe commit
+  // the reset length already. Ten cycles puts the edge in the middle.
+  //
   // The end edge is counted from the last strobe at the port. 7,000 clk
   // cycles can be a whole number of pclk cycles as simulated, so that the
   // phase never moves. If the strobe that ends epoch 0 of a start at the next
@@ -1958,15 +1967,20 @@
   // as the 6.7 ns in which the edge must lie.
   localparam int BEFORE_STROBE_LEADS = 6;
 
-  // The pclk edge between the fifth and fourth clk edges before the end edge,
+  // Fall placements, in clk edges before the end edge
+  localparam int FALL_EDGES_NEAR = 4;
+  localparam int FALL_EDGES_CUT  = 10;
+
+  // The pclk edge between clk edges edges + 1 and edges before the end edge,
   // 1 ns clear of both, or 0 if there is none
-  function automatic realtime edge_before_strobe(longint end_edge);
+  function automatic realtime edge_before_strobe(longint end_edge, int edges);
     realtime found;
-    found = pclk_edge_after(edge_time(end_edge - 5) + 1.0);
-    return (found < edge_time(end_edge - 4) - 1.0) ? found : 0.0;
+    found = pclk_edge_after(edge_time(end_edge - edges - 1) + 1.0);
+    return (found < edge_time(end_edge - edges) - 1.0) ? found : 0.0;
   endfunction
 
-  task automatic presetn_before_strobe();
+  task automatic presetn_before_strobe(int edges);
+    string           label;
     channel_config_t kept [CHANNELS];
     velour_session   cut;
     logic [31:0]     discarded;
@@ -1978,7 +1992,8 @@
     int              lead;
     int              words;
 
-    kept = shadow_config;
+    label = $sformatf("presetn %0d cycles before a strobe", edges);
+    kept  = shadow_config;
     if (shadow_incoh != 1) begin
       set_incoh(1);
     end
@@ -1991,27 +2006,27 @@
     start_edge = next_strobe_edge();
     lead       = 0;
     end_edge   = start_edge + MIN_EPOCH_CYCLES;
-    while (edge_before_strobe(end_edge) == 0.0 && lead < BEFORE_STROBE_LEADS) begin
+    while (edge_before_strobe(end_edge, edges) == 0.0 && lead < BEFORE_STROBE_LEADS) begin
       lead++;
       end_edge = start_edge + 2 * MIN_EPOCH_CYCLES + lead;
     end
-    edge_pclk = edge_before_strobe(end_edge);
+    edge_pclk = edge_before_strobe(end_edge, edges);
     if (edge_pclk == 0.0) begin
-      fail($sformatf("presetn before a strobe: no lead of up to %0d cycles gives a pclk edge for the fall",
+      fail($sformatf("%s: no lead of up to %0d cycles gives a pclk edge for the fall", label,
                      BEFORE_STROBE_LEADS));
       return;
     end
     if (lead != 0) begin
       set_epoch_cycles(MIN_EPOCH_CYCLES + lead);
       wait_strobe();
-      wait_status(4, 1'b0, 2000, "commit of the lead before presetn before a strobe");
+      wait_status(4, 1'b0, 2000, {"commit of the lead before ", label});
       set_epoch_cycles(MIN_EPOCH_CYCLES);
     end
-    start_run("presetn before a strobe");
+    start_run(label);
     cut = session;
     wait_strobe();
     if (next_strobe_edge() != end_edge) begin
-      fail($sformatf("presetn before a strobe: epoch 0 ends at edge %0d, %0d planned", next_strobe_edge(),
+      fail($sformatf("%s: epoch 0 ends at edge %0d, %0d planned", label, next_strobe_edge(),
                      end_edge));
       return;
     end
@@ -2028,36 +2043,36 @@
     u_apb.busy = 1'b0;
     reset_shadow();
     epoch_pending = FLIGHT_EPOCH_CYCLES;
-    $display("presetn before a strobe: fall %0.3f ns before the end of the strobe's cycle, lead of %0d cycles",
+    $display("%s: fall %0.3f ns before the end of the strobe's cycle, lead of %0d cycles", label,
              edge_time(end_edge) - edge_pclk + 1.0, lead);
     if (last_strobe_cycle + 1 != end_edge) begin
-      fail($sformatf("presetn before a strobe: strobe at cycle %0d, %0d expected", last_strobe_cycle,
+      fail($sformatf("%s: strobe at cycle %0d, %0d expected", label, last_strobe_cycle,
                      end_edge - 1));
     end
 
     // Power-down
-    wait_status(0, 1'b0, 60000, "power-down after presetn before a strobe");
-    wait_status(1, 1'b0, 60000, "power sequence after presetn before a strobe");
-    expect_register(ADDR_STATUS, 32'h10, "STATUS after presetn before a strobe");
+    wait_status(0, 1'b0, 60000, {"power-down after ", label});
+    wait_status(1, 1'b0, 60000, {"power sequence after ", label});
+    expect_register(ADDR_STATUS, 32'h10, {"STATUS after ", label});
     if (pwr_sw_req !== 1'b0) begin
-      fail("pwr_sw_req high after presetn before a strobe");
+      fail({"pwr_sw_req high after ", label});
     end
     drain(3000);
     read_ok(ADDR_DISCARDED_SUMS, count);
     if (count > discarded + 1) begin
-      fail($sformatf("presetn before a strobe: DISCARDED_SUMS went from %0d to %0d", discarded, count));
+      fail($sformatf("%s: DISCARDED_SUMS went from %0d to %0d", label, discarded, count));
     end
-    expect_no_words(words, "presetn before a strobe");
+    expect_no_words(words, label);
     expect_packets(cut, 0);
 
     // Reset length at the next strobe, which comes on time
     wait_strobe();
     if (last_strobe_cycle + 1 != end_edge + MIN_EPOCH_CYCLES) begin
-      fail($sformatf("presetn before a strobe: next strobe %0d cycles later, %0d expected",
+      fail($sformatf("%s: next strobe %0d cycles later, %0d expected", label,
                      last_strobe_cycle + 1 - end_edge, MIN_EPOCH_CYCLES));
     end
     commit_cycle = last_strobe_cycle;
-    wait_status(4, 1'b0, 2000, "commit of the reset length after presetn before a strobe");
+    wait_status(4, 1'b0, 2000, {"commit of the reset length after ", label});
     set_epoch_cycles(MIN_EPOCH_CYCLES);
 
     // Next start
@@ -2066,18 +2081,18 @@
       configure_channel(c, kept[c]);
     end
     reload_codes();
-    start_run("after presetn before a strobe");
+    start_run({"after ", label});
     wait_strobe();
     if (last_strobe_cycle - commit_cycle != FLIGHT_EPOCH_CYCLES) begin
-      fail($sformatf("presetn before a strobe: epoch of %0d cycles from the reset length's commit, %0d expected",
+      fail($sformatf("%s: epoch of %0d cycles from the reset length's commit, %0d expected", label,
                      last_strobe_cycle - commit_cycle, FLIGHT_EPOCH_CYCLES));
     end
     wait_strobe();
     stop_run();
     drain(5000);
     expect_packets(session, 1);
-    expect_counter(ADDR_LOST_SAMPLES, 0, "LOST_SAMPLES after presetn before a strobe");
-    expect_counter(ADDR_DISCARDED_SUMS, count, "DISCARDED_SUMS after the start that follows presetn before a strobe");
+    expect_counter(ADDR_LOST_SAMPLES, 0, {"LOST_SAMPLES after ", label});
+    expect_counter(ADDR_DISCARDED_SUMS, count, {"DISCARDED_SUMS after the start that follows ", label});
   endtask
 
   // A stop while the start still fetches the configuration, and one while it
