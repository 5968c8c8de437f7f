# ============================================================================
# 07_fault_tests.patch
# Tests of the power, read and reset faults
# ============================================================================

--- a/tb/power_regulator.sv
+++ b/tb/power_regulator.sv
@@ -15,11 +15,15 @@
   int fall_max_ns = 2500;
   int changes     = 0;
 
+  // With hold_rise set the rise waits for answer_now, so that a test can
+  // place it to the picosecond
+  bit hold_rise = 1'b0;
+
   initial begin
     ack = 1'b0;
     forever begin
-      if (req === ack) begin
-        @(req);
+      if (req === ack || (req === 1'b1 && hold_rise)) begin
+        @(req or hold_rise);
       end else begin
         logic target;
         int   delay_ns;
@@ -39,4 +43,12 @@
     end
   end
 
+  // The regulator answers only a request that is still high
+  function automatic void answer_now();
+    if (req === 1'b1 && ack !== 1'b1) begin
+      ack = 1'b1;
+      changes++;
+    end
+  endfunction
+
 endmodule
--- a/tb/velour_corr_tb.sv
+++ b/tb/velour_corr_tb.sv
@@ -1267,6 +1267,8 @@
     logic [31:0] discarded;
     bit          error;
 
+    reads_cut_by_rst_n();
+
     // sample_rst_n alone while a sum of two epochs holds one: the correlator
     // stops, counts the sum, and starts afresh at the next strobe
     power_up();
@@ -1409,6 +1411,54 @@
     expect_register(ADDR_CS_ADDR, 32'h0, "CS_ADDR after a short presetn");
   endtask
 
+  // Powered and stopped, a STATUS read returns 0x1, and a CS_DATA or
+  // BATCHES read follows, with rst_n asserted between two and three pclk
+  // cycles into its wait states. The read must end with PSLVERR and PRDATA 0,
+  // not with the STATUS word. Every cut powers the partition down, and the
+  // first strobe comes one flight epoch after the release, as after reset.
+  task automatic reads_cut_by_rst_n();
+    logic [11:0] targets [2];
+    string       names [2];
+
+    targets = '{ADDR_CS_DATA, ADDR_BATCHES};
+    names   = '{"CS_DATA", "BATCHES"};
+    foreach (targets[i]) begin
+      logic [31:0] data;
+      bit          error;
+      bit          cut;
+      string       what;
+      what = {names[i], " read cut by rst_n"};
+      power_up();
+      expect_register(ADDR_STATUS, 32'h1, {"STATUS before the ", what});
+      fork
+        begin
+          u_apb.transfer(1'b0, targets[i], 32'h0, 4'h0, 1'b0, 1'b0, data, error);
+          cut = (rst_n === 1'b0);
+        end
+        begin
+          do begin
+            @(posedge pclk);
+          end while (!(psel === 1'b1 && penable === 1'b1 && paddr === targets[i]));
+          @(posedge pclk);
+          #(5 + 10 * i);
+          rst_n = 1'b0;
+        end
+      join
+      if (!cut) begin
+        fail($sformatf("%s: the read ended before rst_n was asserted", what));
+      end else if (!error || data !== 32'h0) begin
+        fail($sformatf("%s: PSLVERR %0d, PRDATA 0x%08h (PSLVERR with PRDATA 0 expected)", what, error, data));
+      end
+      wait_cycles(5);
+      @(posedge clk);
+      #(clk_period_ns / 2.0);
+      rst_n = 1'b1;
+      release_cycle = cycle_count;
+      wait_status(0, 1'b0, 60000, {"power-down after the ", what});
+      wait_status(1, 1'b0, 60000, {"power sequence after the ", what});
+    end
+  endtask
+
   task automatic claim_apb();
     while (u_apb.busy) begin
       @(posedge pclk);
@@ -1426,6 +1476,22 @@
     request_before <= pwr_sw_req;
   end
 
+  // Last rise of each handshake signal, and request rises on a high answer
+  realtime request_rise_ns = 0.0;
+  realtime answer_rise_ns  = 0.0;
+  int      stale_requests  = 0;
+
+  always @(posedge pwr_sw_req) begin
+    request_rise_ns = $realtime;
+    if (pwr_sw_ack === 1'b1) begin
+      stale_requests++;
+    end
+  end
+
+  always @(posedge pwr_sw_ack) begin
+    answer_rise_ns = $realtime;
+  end
+
   task automatic wait_power_settled(int limit_cycles);
     int waited;
     waited = 0;
@@ -1482,6 +1548,8 @@
       fail($sformatf("epoch strobe period wrong while off (%0d of %0d gaps)", gap_errors, strobe_gaps.size()));
     end
 
+    withdrawn_power_up();
+
     // Up, codes loaded and read back, delays 32 and 4000 (R3)
     power_up();
     reload_codes();
@@ -1526,6 +1594,73 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Power-up withdrawn while the regulator answers
+  // --------------------------------------------------------------------------
+
+  // POWER.ON is written 1, then 0 and at once 1 again. The regulator raises
+  // pwr_sw_ack for the first request 5 to 75 ns after the setup phase of the
+  // POWER.ON = 0 write begins, in 10 ns steps, so that in some steps the
+  // sequencer's acknowledge synchronizer still shows the old level when the
+  // request falls. An answer after the fall is never given. The new request
+  // must wait for pwr_sw_ack low, and STATUS.powered must follow a fresh
+  // answer.
+  localparam int WITHDRAWN_STEPS = 8;
+
+  task automatic withdrawn_power_up();
+    int rise_min_ns;
+    int rise_max_ns;
+    int fall_min_ns;
+    int fall_max_ns;
+
+    rise_min_ns = u_regulator.rise_min_ns;
+    rise_max_ns = u_regulator.rise_max_ns;
+    fall_min_ns = u_regulator.fall_min_ns;
+    fall_max_ns = u_regulator.fall_max_ns;
+    u_regulator.rise_min_ns = 200;
+    u_regulator.rise_max_ns = 400;
+    u_regulator.fall_min_ns = 200;
+    u_regulator.fall_max_ns = 400;
+
+    for (int step = 0; step < WITHDRAWN_STEPS; step++) begin
+      int    answer_ns;
+      int    stale_before;
+      string what;
+      answer_ns = 5 + 10 * step;
+      what      = $sformatf("power-up withdrawn with the answer %0d ns after the setup phase", answer_ns);
+      u_regulator.hold_rise = 1'b1;
+      write_ok(ADDR_POWER, 32'h1);
+      wait (pwr_sw_req === 1'b1);
+      stale_before = stale_requests;
+      fork
+        begin
+          write_ok(ADDR_POWER, 32'h0);
+          write_ok(ADDR_POWER, 32'h1);
+        end
+        begin
+          wait (psel === 1'b1 && pwrite === 1'b1 && paddr === ADDR_POWER && pwdata === 32'h0);
+          #(answer_ns);
+          u_regulator.answer_now();
+        end
+      join
+      u_regulator.hold_rise = 1'b0;
+      wait_status(0, 1'b1, 20000, what);
+      if (stale_requests != stale_before) begin
+        fail($sformatf("%s: pwr_sw_req rose while pwr_sw_ack was still high", what));
+      end
+      if (answer_rise_ns < request_rise_ns) begin
+        fail($sformatf("%s: STATUS.powered without a pwr_sw_ack rise after the request at %0t", what,
+                       request_rise_ns));
+      end
+      power_down();
+    end
+
+    u_regulator.rise_min_ns = rise_min_ns;
+    u_regulator.rise_max_ns = rise_max_ns;
+    u_regulator.fall_min_ns = fall_min_ns;
+    u_regulator.fall_max_ns = fall_max_ns;
+  endtask
+
+  // --------------------------------------------------------------------------
   // Power-up held in test mode
   // --------------------------------------------------------------------------
 
@@ -1698,6 +1833,63 @@
     end
     expect_counter(ADDR_LOST_SAMPLES, 0, "LOST_SAMPLES");
     run_stops_stop_bound();
+    presetn_in_first_round();
+  endtask
+
+  // presetn alone, asserted 20 cycles after the strobe that ends epoch 0 and
+  // held for 70 pclk cycles, while the first round of epoch 1 fetches the
+  // channels' DELAY and DOPPLER. The partition's sequencer asserts that every
+  // config answer meets its request, and that assertion is the check of the
+  // cut itself, so this part relies on the bench running with the RTL's
+  // assertions on. At the ports the block must power down, count at most the
+  // one sum that the dump of epoch 0 opened, power up again and correlate
+  // from the next strobe. The part comes last, because presetn returns
+  // EPOCH_CYCLES to the flight length and no short epoch follows it.
+  localparam int PRESET_STROBE_CYCLES = 20;
+  localparam int PRESET_HOLD_PCLK     = 70;
+
+  task automatic presetn_in_first_round();
+    channel_config_t kept [CHANNELS];
+    velour_session   cut;
+    logic [31:0]     discarded;
+    logic [31:0]     count;
+
+    kept = shadow_config;
+    read_ok(ADDR_DISCARDED_SUMS, discarded);
+    start_run("presetn in the first round of epoch 1");
+    cut = session;
+    wait_strobes(2);
+    wait_until_cycle(last_strobe_cycle + PRESET_STROBE_CYCLES);
+    cut.running = 1'b0;
+    claim_apb();
+    presetn = 1'b0;
+    repeat (PRESET_HOLD_PCLK) @(posedge pclk);
+    presetn <= 1'b1;
+    u_apb.busy = 1'b0;
+    reset_shadow();
+    epoch_pending = FLIGHT_EPOCH_CYCLES;
+    wait_status(0, 1'b0, 60000, "power-down after presetn in the first round");
+    wait_status(1, 1'b0, 60000, "power sequence after presetn in the first round");
+    drain(3000);
+    read_ok(ADDR_DISCARDED_SUMS, count);
+    if (count > discarded + 1) begin
+      fail($sformatf("presetn in the first round: DISCARDED_SUMS went from %0d to %0d", discarded, count));
+    end
+
+    // Recovery, at the flight length from the next strobe on
+    power_up();
+    foreach (kept[c]) begin
+      configure_channel(c, kept[c]);
+    end
+    start_run("after presetn in the first round");
+    wait_strobe();
+    wait_cycles(1500);
+    read_ok(ADDR_BATCHES, count);
+    if (count == 0) begin
+      fail("after presetn in the first round: no batch correlated 1,500 cycles after the start strobe");
+    end
+    expect_counter(ADDR_LOST_SAMPLES, 0, "LOST_SAMPLES after presetn in the first round");
+    stop_run();
   endtask
 
   // A stop while the start still fetches the configuration, and one while it
@@ -2221,6 +2413,7 @@
       write_ok(ADDR_POWER, 32'h1);
     end
     wait_status(0, 1'b1, 60000, "power-up after a POWER.ON during power-down");
+    running_from_run_write();
 
     // Code store write and read-back, CS_ADDR increments
     load_code(6);
@@ -2321,6 +2514,35 @@
     test_mode_reset_in_fetch();
   endtask
 
+  // STATUS.running reads 1 from the CTRL.RUN = 1 write on, here in the eight
+  // STATUS reads of the next 500 ns, and 0 only once the correlator is
+  // stopped, so that a static register write is then accepted. Each start is
+  // abandoned before any strobe.
+  localparam int RUNNING_STARTS = 8;
+  localparam int RUNNING_READS  = 8;
+
+  task automatic running_from_run_write();
+    logic [31:0] data;
+
+    for (int start = 0; start < RUNNING_STARTS; start++) begin
+      if (cycles_to_strobe() < 3000) begin
+        wait_strobe();
+        wait_cycles(20);
+      end
+      write_ok(ADDR_CTRL, 32'h1);
+      for (int read = 0; read < RUNNING_READS; read++) begin
+        read_ok(ADDR_STATUS, data);
+        if (data[2] !== 1'b1) begin
+          fail($sformatf("start %0d: STATUS 0x%08h in read %0d after the RUN write, running 1 expected", start,
+                         data, read));
+        end
+      end
+      write_ok(ADDR_CTRL, 32'h0);
+      wait_status(2, 1'b0, 20000, $sformatf("stop of start %0d before its strobe", start));
+      write_ok(ADDR_INCOH_EPOCHS, shadow_incoh);
+    end
+  endtask
+
   // In test mode every reset follows its port, so with all resets released a
   // short test_mode pulse must leave the partition's state alone. The pulse is
   // placed where clk, pclk and sample_clk are all high, because every clock
