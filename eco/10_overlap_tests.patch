# ============================================================================
# 10_overlap_tests.patch
# Tests of presetn across a length commit and before a strobe
# ============================================================================

--- a/tb/velour_corr_tb.sv
+++ b/tb/velour_corr_tb.sv
@@ -266,6 +266,11 @@
     clk_edge_ns = $realtime - first_edge_ns;
   end
 
+  // Last rising edge of pclk and the period, timed by the power handshake
+  // monitor
+  realtime last_pclk_ns = 0.0;
+  realtime pclk_edge_ns = 0.0;
+
   // ==========================================================================
   // Sample port: the value present at sample_clk edge k is sample_log[k]
   // ==========================================================================
@@ -566,6 +571,21 @@
     return longint'($floor(($realtime - first_edge_ns) / clk_edge_ns + 1.0e-6)) + 1;
   endfunction
 
+  // Time of a rising clk edge, the first counted as 1
+  function automatic realtime edge_time(longint number);
+    return first_edge_ns + real'(number - 1) * clk_edge_ns;
+  endfunction
+
+  // First rising pclk edge after a time
+  function automatic realtime pclk_edge_after(realtime moment);
+    return last_pclk_ns + pclk_edge_ns * ($floor((moment - last_pclk_ns) / pclk_edge_ns) + 1.0);
+  endfunction
+
+  // The edge that ends the next strobe's cycle, where the strobe monitor sees it
+  function automatic longint next_strobe_edge();
+    return last_strobe_cycle + 1 + epoch_in_effect;
+  endfunction
+
   // Returns in the active region of the given rising edge, as a loop over
   // @(posedge clk) would. A long wait sleeps to half a period before that
   // edge, so that the process is not resumed in every cycle.
@@ -793,12 +813,12 @@
   endfunction
 
   // A start well before the next strobe, so that this strobe starts the correlator
-  task automatic start_run(string name);
+  task automatic start_run(string name, logic [7:0] mask = 8'hFF);
     if (cycles_to_strobe() < 3000) begin
       wait_strobe();
       wait_cycles(20);
     end
-    arm(8'hFF);
+    arm(mask);
     write_ok(ADDR_CTRL, 32'h1);
     open_session(name);
   endtask
@@ -919,9 +939,10 @@
     case (test_name)
       "workload":     watchdog_us = 3600;
       "steering":     watchdog_us = 24000;
-      "stops":        watchdog_us = 5000;
+      "stops":        watchdog_us = 7000;
       "resets":       watchdog_us = 3500;
       "stale_enable": watchdog_us = 5000;
+      "apb":          watchdog_us = 4500;
       default:        watchdog_us = 3000;
     endcase
     void'($value$plusargs("watchdog_us=%d", watchdog_us));
@@ -1485,7 +1506,9 @@
     u_apb.busy = 1'b1;
   endtask
 
-  // The request may rise only once the regulator has answered low
+  // The request may rise only once the regulator has answered low. The
+  // pclk edges are timed here too, because a process of their own would move
+  // the random streams of every run
   logic request_before = 1'b0;
 
   always @(posedge pclk) begin
@@ -1493,6 +1516,8 @@
       fail("pwr_sw_req rose while pwr_sw_ack was still high");
     end
     request_before <= pwr_sw_req;
+    pclk_edge_ns    = $realtime - last_pclk_ns;
+    last_pclk_ns    = $realtime;
   end
 
   // Last rise of each handshake signal, and request rises on a high answer
@@ -1852,6 +1877,7 @@
     end
     expect_counter(ADDR_LOST_SAMPLES, 0, "LOST_SAMPLES");
     run_stops_stop_bound();
+    presetn_before_strobe();
     presetn_in_first_round();
   endtask
 
@@ -1911,6 +1937,149 @@
     stop_run();
   endtask
 
+  // --------------------------------------------------------------------------
+  // presetn just before a strobe while running
+  // --------------------------------------------------------------------------
+
+  // presetn alone falls 1 ns before a pclk edge whose next clk edge comes four
+  // cycles before the edge that ends a strobe's cycle, and is held for 70 pclk
+  // cycles, while the correlator runs 7,000-cycle epochs. The clamps then
+  // engage as the partition requests channel 0's DELAY for the new epoch, and
+  // its seven-cycle assertion must still hold. The block must power down with
+  // the strobe on time and no stream word, and the next start must match the
+  // model. That start waits for the reset length's epoch to pass and runs at
+  // 7,000 cycles again.
+  //
+  // The end edge is counted from the last strobe at the port. 7,000 clk
+  // cycles can be a whole number of pclk cycles as simulated, so that the
+  // phase never moves. If the strobe that ends epoch 0 of a start at the next
+  // strobe has no pclk edge for the fall, an idle epoch 1 to 6 cycles longer
+  // goes first. These leads move the phase in steps that leave no gap as wide
+  // as the 6.7 ns in which the edge must lie.
+  localparam int BEFORE_STROBE_LEADS = 6;
+
+  // The pclk edge between the fifth and fourth clk edges before the end edge,
+  // 1 ns clear of both, or 0 if there is none
+  function automatic realtime edge_before_strobe(longint end_edge);
+    realtime found;
+    found = pclk_edge_after(edge_time(end_edge - 5) + 1.0);
+    return (found < edge_time(end_edge - 4) - 1.0) ? found : 0.0;
+  endfunction
+
+  task automatic presetn_before_strobe();
+    channel_config_t kept [CHANNELS];
+    velour_session   cut;
+    logic [31:0]     discarded;
+    logic [31:0]     count;
+    longint          start_edge;
+    longint          end_edge;
+    longint          commit_cycle;
+    realtime         edge_pclk;
+    int              lead;
+    int              words;
+
+    kept = shadow_config;
+    if (shadow_incoh != 1) begin
+      set_incoh(1);
+    end
+    read_ok(ADDR_DISCARDED_SUMS, discarded);
+
+    // Lead
+    if (cycles_to_strobe() < 3200) begin
+      wait_strobe();
+    end
+    start_edge = next_strobe_edge();
+    lead       = 0;
+    end_edge   = start_edge + MIN_EPOCH_CYCLES;
+    while (edge_before_strobe(end_edge) == 0.0 && lead < BEFORE_STROBE_LEADS) begin
+      lead++;
+      end_edge = start_edge + 2 * MIN_EPOCH_CYCLES + lead;
+    end
+    edge_pclk = edge_before_strobe(end_edge);
+    if (edge_pclk == 0.0) begin
+      fail($sformatf("presetn before a strobe: no lead of up to %0d cycles gives a pclk edge for the fall",
+                     BEFORE_STROBE_LEADS));
+      return;
+    end
+    if (lead != 0) begin
+      set_epoch_cycles(MIN_EPOCH_CYCLES + lead);
+      wait_strobe();
+      wait_status(4, 1'b0, 2000, "commit of the lead before presetn before a strobe");
+      set_epoch_cycles(MIN_EPOCH_CYCLES);
+    end
+    start_run("presetn before a strobe");
+    cut = session;
+    wait_strobe();
+    if (next_strobe_edge() != end_edge) begin
+      fail($sformatf("presetn before a strobe: epoch 0 ends at edge %0d, %0d planned", next_strobe_edge(),
+                     end_edge));
+      return;
+    end
+
+    // Fall and release
+    wait_edge(end_edge - 100);
+    claim_apb();
+    cut.running = 1'b0;
+    words       = u_sink.words_taken;
+    #(edge_pclk - 1.0 - $realtime);
+    presetn = 1'b0;
+    repeat (PRESET_HOLD_PCLK) @(posedge pclk);
+    presetn <= 1'b1;
+    u_apb.busy = 1'b0;
+    reset_shadow();
+    epoch_pending = FLIGHT_EPOCH_CYCLES;
+    $display("presetn before a strobe: fall %0.3f ns before the end of the strobe's cycle, lead of %0d cycles",
+             edge_time(end_edge) - edge_pclk + 1.0, lead);
+    if (last_strobe_cycle + 1 != end_edge) begin
+      fail($sformatf("presetn before a strobe: strobe at cycle %0d, %0d expected", last_strobe_cycle,
+                     end_edge - 1));
+    end
+
+    // Power-down
+    wait_status(0, 1'b0, 60000, "power-down after presetn before a strobe");
+    wait_status(1, 1'b0, 60000, "power sequence after presetn before a strobe");
+    expect_register(ADDR_STATUS, 32'h10, "STATUS after presetn before a strobe");
+    if (pwr_sw_req !== 1'b0) begin
+      fail("pwr_sw_req high after presetn before a strobe");
+    end
+    drain(3000);
+    read_ok(ADDR_DISCARDED_SUMS, count);
+    if (count > discarded + 1) begin
+      fail($sformatf("presetn before a strobe: DISCARDED_SUMS went from %0d to %0d", discarded, count));
+    end
+    expect_no_words(words, "presetn before a strobe");
+    expect_packets(cut, 0);
+
+    // Reset length at the next strobe, which comes on time
+    wait_strobe();
+    if (last_strobe_cycle + 1 != end_edge + MIN_EPOCH_CYCLES) begin
+      fail($sformatf("presetn before a strobe: next strobe %0d cycles later, %0d expected",
+                     last_strobe_cycle + 1 - end_edge, MIN_EPOCH_CYCLES));
+    end
+    commit_cycle = last_strobe_cycle;
+    wait_status(4, 1'b0, 2000, "commit of the reset length after presetn before a strobe");
+    set_epoch_cycles(MIN_EPOCH_CYCLES);
+
+    // Next start
+    power_up();
+    foreach (kept[c]) begin
+      configure_channel(c, kept[c]);
+    end
+    reload_codes();
+    start_run("after presetn before a strobe");
+    wait_strobe();
+    if (last_strobe_cycle - commit_cycle != FLIGHT_EPOCH_CYCLES) begin
+      fail($sformatf("presetn before a strobe: epoch of %0d cycles from the reset length's commit, %0d expected",
+                     last_strobe_cycle - commit_cycle, FLIGHT_EPOCH_CYCLES));
+    end
+    wait_strobe();
+    stop_run();
+    drain(5000);
+    expect_packets(session, 1);
+    expect_counter(ADDR_LOST_SAMPLES, 0, "LOST_SAMPLES after presetn before a strobe");
+    expect_counter(ADDR_DISCARDED_SUMS, count, "DISCARDED_SUMS after the start that follows presetn before a strobe");
+  endtask
+
   // A stop while the start still fetches the configuration, and one while it
   // waits for its first strobe. The correlator must be idle again, and the
   // strobe that would have begun epoch 0 must start nothing.
@@ -2530,6 +2699,7 @@
     expect_packets(sessions[0], 1);
     expect_packets(session, 1);
     test_mode_pulse();
+    presetn_across_commit();
     test_mode_reset_in_fetch();
   endtask
 
@@ -2610,6 +2780,169 @@
     test_mode = 1'b0;
   endtask
 
+  // --------------------------------------------------------------------------
+  // presetn as the timebase takes a new length
+  // --------------------------------------------------------------------------
+
+  // With the partition off, the correlator stopped and 7,000 cycles in force,
+  // EPOCH_CYCLES = 7,980 is written 52 us before a strobe, and presetn falls
+  // shortly before the edge that ends that strobe's cycle and is held for 19
+  // pclk cycles. The strobe takes 7,980 or drops it, the next one takes the
+  // reset length, and STATUS.epoch_pending reads 1 until then. The strobe
+  // monitor commits neither request at the strobe that presetn meets.
+  //
+  // The first trial also arms channel 3, which must take both armed values at
+  // that strobe or keep both old ones. The start after the reset length's
+  // epoch, which is watched in full, shows which. Both delays are short,
+  // because epoch 0 of a start sees samples only through delays shorter than
+  // the samples it holds. The second trial ends the part and watches 8,980
+  // cycles of the reset length's epoch.
+  //
+  // The timebase takes a requested length on the clk edge three cycles before
+  // the end of the strobe's cycle and acknowledges it through two synchronizer
+  // flops on pclk. presetn reaches the register file on the third pclk edge
+  // after its fall, which is placed so that this edge is the first pclk edge
+  // after the take, while the acknowledge is still crossing. The first trial
+  // falls 4 ns into its pclk cycle. The second falls 4 or 16 ns into it,
+  // whichever lies farther from the first trial's lead on the strobe's edge,
+  // so that the two falls also differ against clk.
+  localparam int          OVERLAP_LENGTH       = 7980;
+  localparam int          OVERLAP_LEAD_CYCLES  = 5980;
+  localparam int          OVERLAP_HOLD_PCLK    = 19;
+  localparam int          OVERLAP_STATUS_PCLK  = 200;
+  localparam int          OVERLAP_WATCH_CYCLES = OVERLAP_LENGTH + 1000;
+  localparam int          OVERLAP_CHANNEL      = 3;
+  localparam int          OVERLAP_DELAY        = DELAY_MIN + 8;
+  localparam logic [31:0] OVERLAP_DOPPLER      = 32'h0004_0000;
+  localparam string       OVERLAP_NAME         = "presetn as the timebase takes a length";
+
+  task automatic presetn_across_commit();
+    channel_config_t kept [CHANNELS];
+    steering_t       armed;
+    velour_session   check;
+    longint          commit_cycle;
+    real             first_lead;
+    real             second_lead;
+    int              seen;
+
+    kept = shadow_config;
+    power_down();
+
+    // Steering of channel 3 before and across the reset
+    set_steering(OVERLAP_CHANNEL, OVERLAP_DELAY, OVERLAP_DOPPLER);
+    arm(8'h01 << OVERLAP_CHANNEL);
+    wait_strobe();
+    wait_cycles(100);
+    armed.delay   = OVERLAP_DELAY + 32;
+    armed.doppler = OVERLAP_DOPPLER + 32'h0100_0000;
+    set_steering(OVERLAP_CHANNEL, armed.delay, armed.doppler);
+
+    // First trial, with the arm
+    overlap_trial({OVERLAP_NAME, ", first trial"}, -1.0, 1'b1, first_lead, commit_cycle);
+
+    // The reset length's epoch, then a start at 7,000 cycles with channel 3
+    // unarmed
+    set_epoch_cycles(MIN_EPOCH_CYCLES);
+    power_up();
+    foreach (kept[c]) begin
+      configure_channel(c, kept[c]);
+    end
+    reload_codes();
+    start_run("after presetn across an arm", 8'hFF & ~(8'h01 << OVERLAP_CHANNEL));
+    check                     = session;
+    check.alternative_channel = OVERLAP_CHANNEL;
+    check.alternative         = armed;
+    wait_strobe();
+    if (last_strobe_cycle - commit_cycle != FLIGHT_EPOCH_CYCLES) begin
+      fail($sformatf("%s, first trial: epoch of %0d cycles from the reset length's commit, %0d expected",
+                     OVERLAP_NAME, last_strobe_cycle - commit_cycle, FLIGHT_EPOCH_CYCLES));
+    end
+    wait_strobe();
+    stop_run();
+    drain(5000);
+    expect_packets(check, 1);
+    active[OVERLAP_CHANNEL] = check.epochs[0].steering[OVERLAP_CHANNEL];
+    power_down();
+
+    // Second trial
+    overlap_trial({OVERLAP_NAME, ", second trial"}, first_lead, 1'b0, second_lead, commit_cycle);
+    seen = strobe_count;
+    wait_cycles(OVERLAP_WATCH_CYCLES);
+    if (strobe_count != seen) begin
+      fail($sformatf("%s, second trial: strobe %0d cycles after the reset length's commit", OVERLAP_NAME,
+                     last_strobe_cycle - commit_cycle));
+    end
+    expect_register(ADDR_STATUS, 32'h0, {OVERLAP_NAME, ", second trial: STATUS in the reset length's epoch"});
+    power_up();
+  endtask
+
+  function automatic real distance(real first, real second);
+    return (first > second) ? first - second : second - first;
+  endfunction
+
+  // One trial, given the earlier trial's lead or -1. Returns the fall's lead
+  // on the strobe's edge and the cycle of the strobe that took the reset
+  // length
+  task automatic overlap_trial(string what, real earlier_ns, bit with_arm, output real lead_ns,
+                               output longint commit_cycle);
+    longint  end_edge;
+    longint  met_cycle;
+    realtime reset_edge;
+    int      taken;
+
+    if (cycles_to_strobe() < OVERLAP_LEAD_CYCLES + 200) begin
+      wait_strobe();
+    end
+    end_edge = next_strobe_edge();
+    wait_edge(end_edge - OVERLAP_LEAD_CYCLES);
+    set_epoch_cycles(OVERLAP_LENGTH);
+    if (with_arm) begin
+      arm(8'h01 << OVERLAP_CHANNEL);
+    end
+
+    // Fall and release
+    reset_edge = pclk_edge_after(edge_time(end_edge - 3));
+    lead_ns    = edge_time(end_edge) - (reset_edge - 3.0 * pclk_edge_ns + 4.0);
+    if (earlier_ns >= 0.0 && distance(lead_ns - 12.0, earlier_ns) > distance(lead_ns, earlier_ns)) begin
+      lead_ns = lead_ns - 12.0;
+    end
+    wait_edge(end_edge - 100);
+    claim_apb();
+    arm_pending   = '0;
+    epoch_pending = 0;
+    #(edge_time(end_edge) - lead_ns - $realtime);
+    presetn = 1'b0;
+    repeat (OVERLAP_HOLD_PCLK) @(posedge pclk);
+    presetn <= 1'b1;
+    u_apb.busy = 1'b0;
+    reset_shadow();
+    epoch_pending = FLIGHT_EPOCH_CYCLES;
+    met_cycle     = last_strobe_cycle;
+    $display("%s: fall %0.3f ns before the end of the strobe's cycle, taken on the pclk edge %0.3f ns before it",
+             what, lead_ns, edge_time(end_edge) - reset_edge);
+    if (met_cycle + 1 != end_edge) begin
+      fail($sformatf("%s: strobe at cycle %0d, %0d expected", what, met_cycle, end_edge - 1));
+    end
+
+    // Reset length pending until the next strobe
+    repeat (OVERLAP_STATUS_PCLK) @(posedge pclk);
+    expect_register(ADDR_STATUS, 32'h10, {what, ": STATUS after the release"});
+    expect_register(ADDR_EPOCH_CYCLES, FLIGHT_EPOCH_CYCLES, {what, ": EPOCH_CYCLES after the release"});
+    expect_register(ADDR_ARM, 32'h0, {what, ": ARM after the release"});
+    wait_edge(end_edge + MIN_EPOCH_CYCLES - 200);
+    expect_register(ADDR_STATUS, 32'h10, {what, ": STATUS before the next strobe"});
+    wait_strobe();
+    taken = int'(last_strobe_cycle - met_cycle);
+    $display("%s: epoch of %0d cycles from the strobe that presetn met", what, taken);
+    if (taken != OVERLAP_LENGTH && taken != MIN_EPOCH_CYCLES) begin
+      fail($sformatf("%s: epoch of %0d cycles from the strobe that presetn met, %0d or %0d expected", what, taken,
+                     OVERLAP_LENGTH, MIN_EPOCH_CYCLES));
+    end
+    commit_cycle = last_strobe_cycle;
+    wait_status(4, 1'b0, 2000, {what, ": commit of the reset length"});
+    expect_register(ADDR_EPOCH_CYCLES, FLIGHT_EPOCH_CYCLES, {what, ": EPOCH_CYCLES after the commit"});
+  endtask
+
   // --------------------------------------------------------------------------
   // stream: backpressure and an overrun that drops a sum
   // --------------------------------------------------------------------------
--- a/tb/velour_tb_pkg.sv
+++ b/tb/velour_tb_pkg.sv
@@ -186,6 +186,11 @@
     int              last_offset;
     velour_packet    last_packet;
 
+    // A channel that may hold other steering, both values alike, until the
+    // first packet tells which
+    int              alternative_channel;
+    steering_t       alternative;
+
     function new(string session_name, int start_window_first, int start_window_last);
       name            = session_name;
       sample_zero     = -1;
@@ -201,6 +206,7 @@
       estimated_ends  = 0;
       first_offset    = start_window_first;
       last_offset     = start_window_last;
+      alternative_channel = -1;
     endfunction
 
     // ------------------------------------------------------------------------
@@ -339,6 +345,35 @@
       return mismatches;
     endfunction
 
+    // The channel keeps the recorded steering in every epoch if the packet
+    // matches it, else the alternative if that matches
+    function void settle_alternative(velour_packet packet, int first);
+      int        zero;
+      int        channel;
+      steering_t recorded [$];
+      zero    = (sample_zero >= 0) ? sample_zero : zero_edge;
+      channel = alternative_channel;
+      alternative_channel = -1;
+      if (mismatches_at(packet, first, zero) == 0) begin
+        $display("%s: channel %0d keeps its steering (DELAY %0d, DOPPLER 0x%08h)", name, channel,
+                 epochs[0].steering[channel].delay, epochs[0].steering[channel].doppler);
+        return;
+      end
+      foreach (epochs[i]) begin
+        recorded.push_back(epochs[i].steering[channel]);
+        epochs[i].steering[channel] = alternative;
+      end
+      if (mismatches_at(packet, first, zero) == 0) begin
+        $display("%s: channel %0d has the alternative steering (DELAY %0d, DOPPLER 0x%08h)", name, channel,
+                 alternative.delay, alternative.doppler);
+        return;
+      end
+      foreach (epochs[i]) begin
+        epochs[i].steering[channel] = recorded[i];
+      end
+      $display("%s: channel %0d matches neither its steering nor the alternative", name, channel);
+    endfunction
+
     function void check_packet(velour_packet packet);
       int          first;
       bit [31:0]   expected [$];
@@ -365,6 +400,9 @@
                name, packet.last_ns, first, incoh, last_sum_epoch));
       end
       last_sum_epoch = first;
+      if (alternative_channel >= 0) begin
+        settle_alternative(packet, first);
+      end
 
       // A bench that counts the sample_clk edges after the enable gives sample
       // 0 its edge, and the first packet must match it there. The two edges on
