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
--- a/tb/velour_corr_tb.sv
+++ b/tb/velour_corr_tb.sv
@@ -898,11 +898,12 @@
     int watchdog_us;
     #0;
     case (test_name)
-      "workload": watchdog_us = 3600;
-      "steering": watchdog_us = 24000;
-      "stops":    watchdog_us = 5000;
-      "resets":   watchdog_us = 3500;
-      default:    watchdog_us = 3000;
+      "workload":     watchdog_us = 3600;
+      "steering":     watchdog_us = 24000;
+      "stops":        watchdog_us = 5000;
+      "resets":       watchdog_us = 3500;
+      "stale_enable": watchdog_us = 5000;
+      default:        watchdog_us = 3000;
     endcase
     void'($value$plusargs("watchdog_us=%d", watchdog_us));
     fork
@@ -2445,81 +2446,495 @@
   endtask
 
   // --------------------------------------------------------------------------
-  // stale_enable: a stop and the next start's strobe with sample_clk stopped
+  // stale_enable: starts after a stop taken with sample_clk stopped
   // --------------------------------------------------------------------------
 
-  // The sample side marks its first sample only after it has seen its enable
-  // low on a sample_clk edge. Here it never does, so the batch buffer waits
-  // for a mark that does not come and the start correlates nothing. This run
-  // is a known miss of both releases and stays out of the sign-off runs.
-  localparam int STALE_RUN_CYCLES   = 2000;
-  localparam int STALE_WATCH_CYCLES = 6000;
+  // A stop taken with sample_clk stopped leaves the sample side's enable high
+  // as the sample side sees it, and the next start must wait until sample_clk
+  // runs again and the sample side has seen the enable low. Every case begins
+  // in that state, with the last run's counters recorded, and its start ends
+  // in it again with a stop after epoch 0.
+  localparam int STALE_RUN_CYCLES  = 2000;
+  localparam int STALE_HALT_CYCLES = 500;
+  localparam int STALE_LATE_LEAD   = 30;
+
+  // RUN cleared in the wait: STATUS.running falls after the request, the
+  // top's 16 cycles of settling and the report, with no drain between them
+  localparam int STALE_IDLE_CYCLES = STOP_REQUEST_CYCLES + 16 + STOP_REPORT_CYCLES;
+
+  localparam logic [31:0] STATUS_WAITING = 32'h5;
+  localparam string       MATCHED        = "epoch 0 matches the model";
+
+  logic [31:0] stale_batches;
+  logic [31:0] stale_busy;
+  logic [31:0] stale_lost;
+  logic [31:0] stale_discarded;
+  int          stale_words;
+
+  string       case_name;
+  string       case_reason;
+  int          case_failures;
+
+  // Case verdicts
+  function automatic void case_begin(string name);
+    case_name     = name;
+    case_reason   = "";
+    case_failures = failures;
+    $display("stale enable %s: begins at cycle %0d", name, cycle_count);
+  endfunction
 
-  task automatic run_stale_enable();
-    logic [31:0] batches;
-    logic [31:0] status;
-    longint      strobe_cycle;
-    int          failures_before;
+  function automatic void case_end(string result);
+    if (failures == case_failures) begin
+      $display("PASS stale enable %s: %s", case_name, result);
+    end else if (case_reason != "") begin
+      $display("FAIL stale enable %s: %s (%0d failed checks)", case_name, case_reason, failures - case_failures);
+    end else begin
+      $display("FAIL stale enable %s: %0d failed checks", case_name, failures - case_failures);
+    end
+  endfunction
+
+  function automatic void stale_fail(string message);
+    fail($sformatf("stale enable %s: %s", case_name, message));
+    if (case_reason == "") begin
+      case_reason = message;
+    end
+  endfunction
+
+  task automatic stale_expect(logic [11:0] address, logic [31:0] value, string what);
+    logic [31:0] data;
+    read_ok(address, data);
+    if (data !== value) begin
+      stale_fail($sformatf("%s reads 0x%0h, 0x%0h expected", what, data, value));
+    end
+  endtask
+
+  // Stop taken with sample_clk stopped, then the counters that a wait keeps
+  task automatic stop_without_samples();
+    sample_clk_running = 1'b0;
+    wait_cycles(STALE_HALT_CYCLES);
+    stop_run();
+    drain(5000);
+    read_ok(ADDR_BATCHES, stale_batches);
+    read_ok(ADDR_BUSY_CYCLES, stale_busy);
+    read_ok(ADDR_LOST_SAMPLES, stale_lost);
+    read_ok(ADDR_DISCARDED_SUMS, stale_discarded);
+    stale_words = u_sink.words_taken;
+  endtask
+
+  // RUN set at least 3,000 cycles before the next strobe. The steering of the
+  // first start stays active, so nothing is armed
+  task automatic set_run_waiting();
+    if (cycles_to_strobe() < 3000) begin
+      wait_strobe();
+      wait_cycles(20);
+    end
+    write_ok(ADDR_CTRL, 32'h1);
+  endtask
 
+  // Idle with RUN set: the last run's counters, no strobe taken, no word sent
+  task automatic expect_waiting(string when, logic [31:0] status, bit after_strobe);
+    stale_expect(ADDR_STATUS, status, {"STATUS ", when});
+    stale_expect(ADDR_BATCHES, stale_batches, {"BATCHES ", when});
+    stale_expect(ADDR_BUSY_CYCLES, stale_busy, {"BUSY_CYCLES ", when});
+    stale_expect(ADDR_LOST_SAMPLES, stale_lost, {"LOST_SAMPLES ", when});
+    stale_expect(ADDR_DISCARDED_SUMS, stale_discarded, {"DISCARDED_SUMS ", when});
+    if (after_strobe) begin
+      stale_expect(ADDR_STROBE_PHASE, STOP_WAIT_PHASE, {"STROBE_PHASE ", when});
+    end
+    if (u_sink.words_taken != stale_words) begin
+      stale_fail($sformatf("%0d stream words %s", u_sink.words_taken - stale_words, when));
+    end
+  endtask
+
+  // Returns the cycle of the first rising edge
+  task automatic resume_samples(output longint edge_cycle);
+    sample_clk_running = 1'b1;
+    @(posedge sample_clk);
+    edge_cycle = cycle_count;
+  endtask
+
+  // The start takes the next strobe, correlates from it and matches the model
+  // in epoch 0. A stop with sample_clk stopped ends it
+  task automatic correlate_from_next_strobe(string name, output int strobe_number, output logic [31:0] batches);
+    velour_session owner;
+
+    open_session(name);
+    owner = session;
+    wait_strobe();
+    strobe_number = strobe_count;
+    wait_cycles(STALE_RUN_CYCLES);
+    read_ok(ADDR_BATCHES, batches);
+    if (batches == 0) begin
+      stale_fail($sformatf("no batch correlated in %0d cycles after strobe %0d", STALE_RUN_CYCLES, strobe_number));
+    end
+    wait_strobe();
+    wait_cycles(3000);
+    stop_without_samples();
+    if (owner.packets_checked != 1 || owner.errors != 0) begin
+      stale_fail($sformatf("epoch 0 from strobe %0d: %0d packets checked, %0d mismatching, 1 matching expected",
+                           strobe_number, owner.packets_checked, owner.errors));
+    end
+  endtask
+
+  task automatic run_stale_enable();
     power_up();
     set_epoch_cycles(MIN_EPOCH_CYCLES);
     workload_setup(10, 30, 0.3, 1'b0);
     reload_codes();
 
-    // Stop taken with sample_clk stopped
-    start_run("stopped with sample_clk stopped");
+    // First start, stopped with sample_clk stopped
+    start_run("first start");
     wait_strobe();
     wait_cycles(STALE_RUN_CYCLES);
-    sample_clk_running = 1'b0;
-    wait_cycles(500);
-    stop_run();
-    read_ok(ADDR_BATCHES, batches);
-    $display("first start: %0d batches correlated, stopped with sample_clk stopped", batches);
+    stop_without_samples();
+    $display("first start: %0d batches correlated, stopped with sample_clk stopped", stale_batches);
 
-    // Next start's strobe before sample_clk returns
-    start_run("sample_clk back after the strobe");
+    stale_after_strobe();
+    stale_before_strobe();
+    stale_in_fetch();
+    stale_run_again();
+    stale_stop_bound();
+    stale_power_down();
+    stale_sample_reset();
+    stale_test_mode();
+    stale_reset();
+    stale_apb_reset();
+  endtask
+
+  // a: sample_clk back only after the strobe that follows RUN
+  task automatic stale_after_strobe();
+    longint      edge_cycle;
+    int          strobe_number;
+    logic [31:0] batches;
+
+    case_begin("a (sample_clk back after the strobe)");
+    set_run_waiting();
+    wait_strobe();
+    wait_cycles(100);
+    expect_waiting("after a strobe in the wait", STATUS_WAITING, 1'b1);
+    resume_samples(edge_cycle);
+    $display("stale enable a: sample_clk back %0d cycles after strobe %0d", edge_cycle - last_strobe_cycle,
+             strobe_count);
+    correlate_from_next_strobe("a, sample_clk back after the strobe", strobe_number, batches);
+    case_end($sformatf("strobe %0d passed in the wait, %0d batches from strobe %0d, %s", strobe_number - 1, batches,
+                       strobe_number, MATCHED));
+  endtask
+
+  // b and g: the first rising edge leads the strobe by the start's bound and
+  // its fetch, so this strobe must start the correlation
+  task automatic stale_before_strobe();
+    longint      edge_cycle;
+    longint      lead;
+    int          bound;
+    int          strobe_number;
+    logic [31:0] batches;
+
+    case_begin("b (sample_clk back before the strobe, at the start's bound)");
+    bound = $rtoi($ceil(real'(START_SEEN_PERIODS) * sample_period_ns / clk_edge_ns)) + START_SEEN_CYCLES +
+            START_FETCH_CYCLES;
+    set_run_waiting();
+    wait_cycles(100);
+    expect_waiting("in the wait before a strobe", STATUS_WAITING, 1'b0);
+
+    // The first edge comes within half a sample period of the resume
+    wait_until_cycle(cycle_count + cycles_to_strobe() - bound - 5);
+    resume_samples(edge_cycle);
+    lead = last_strobe_cycle + epoch_in_effect - edge_cycle;
+    if (lead < bound) begin
+      stale_fail($sformatf("first rising edge only %0d cycles before the strobe, %0d wanted", lead, bound));
+    end
+    correlate_from_next_strobe("b, sample_clk back before the strobe", strobe_number, batches);
+    case_end($sformatf("first rising edge %0d cycles before strobe %0d (bound %0d with the fetch), %0d batches, %s",
+                       lead, strobe_number, bound, batches, MATCHED));
+  endtask
+
+  // g: the first rising edge just before the strobe. The start follows, but
+  // the strobe falls in its fetch and starts nothing, so the next one does
+  task automatic stale_in_fetch();
+    longint      edge_cycle;
+    longint      lead;
+    int          strobe_number;
+    logic [31:0] batches;
+
+    case_begin("g (sample_clk back inside the start's fetch)");
+    set_run_waiting();
+    wait_until_cycle(cycle_count + cycles_to_strobe() - STALE_LATE_LEAD);
+    resume_samples(edge_cycle);
+    lead = last_strobe_cycle + epoch_in_effect - edge_cycle;
+    wait_strobe();
+    wait_cycles(1000);
+
+    // The start has cleared the counters, and no round has begun
+    stale_expect(ADDR_BUSY_CYCLES, 0, "BUSY_CYCLES after a strobe in the fetch");
+    stale_expect(ADDR_BATCHES, 0, "BATCHES after a strobe in the fetch");
+    stale_expect(ADDR_STATUS, STATUS_WAITING, "STATUS after a strobe in the fetch");
+    correlate_from_next_strobe("g, sample_clk back inside the fetch", strobe_number, batches);
+    case_end($sformatf("first rising edge %0d cycles before strobe %0d, which started nothing, start at strobe %0d, %s",
+                       lead, strobe_number - 1, strobe_number, MATCHED));
+  endtask
+
+  // c: RUN cleared and set again while the sample side has not answered
+  task automatic stale_run_again();
+    longint      edge_cycle;
+    longint      request_cycle;
+    longint      fall_cycle;
+    int          strobe_number;
+    logic [31:0] batches;
+
+    case_begin("c (RUN cleared and set again in the wait)");
+    set_run_waiting();
+    wait_cycles(100);
+
+    // Cleared and set again at once: the wait goes on
+    write_ok(ADDR_CTRL, 32'h0);
+    write_ok(ADDR_CTRL, 32'h1);
+    wait_cycles(100);
+    expect_waiting("after RUN was cleared and set again", STATUS_WAITING, 1'b0);
+
+    // Cleared for longer: nothing to stop, so no drain
+    write_ok(ADDR_CTRL, 32'h0);
+    request_cycle = cycle_count;
+    watch_running(request_cycle + STOP_BOUND_CYCLES + STOP_REQUEST_CYCLES + STOP_REPORT_CYCLES, fall_cycle);
+    if (fall_cycle < 0) begin
+      stale_fail($sformatf("STATUS.running still 1 %0d cycles after RUN was cleared in the wait",
+                           cycle_count - request_cycle));
+    end else if (fall_cycle - request_cycle > STALE_IDLE_CYCLES) begin
+      stale_fail($sformatf("STATUS.running fell %0d cycles after RUN was cleared in the wait, %0d at most expected",
+                           fall_cycle - request_cycle, STALE_IDLE_CYCLES));
+    end
+    expect_waiting("with RUN cleared in the wait", 32'h1, 1'b0);
+
+    write_ok(ADDR_CTRL, 32'h1);
+    wait_strobe();
+    wait_cycles(100);
+    expect_waiting("after a strobe with RUN set again", STATUS_WAITING, 1'b1);
+    resume_samples(edge_cycle);
+    correlate_from_next_strobe("c, RUN cleared and set again in the wait", strobe_number, batches);
+    case_end($sformatf("STATUS.running 0 %0d cycles after RUN was cleared, start at strobe %0d, %s",
+                       fall_cycle - request_cycle, strobe_number, MATCHED));
+  endtask
+
+  // d: a stop inside a dump with sample_clk stopped ends at release 1.1's
+  // bound although the sample side has not answered, and the start after it
+  // waits for sample_clk
+  task automatic stale_stop_bound();
+    logic [31:0]   discarded;
+    logic [31:0]   phase;
+    logic [31:0]   batches;
+    longint        edge_cycle;
+    longint        strobe_cycle;
+    longint        request_cycle;
+    longint        fall_cycle;
+    int            strobe_number;
+    velour_session stalled;
+
+    case_begin("d (stop at the bound with sample_clk stopped, then a start)");
+    set_run_waiting();
+    resume_samples(edge_cycle);
+    open_session("d, stopped in a stalled dump");
+    stalled = session;
+    wait_strobe();
+    read_ok(ADDR_DISCARDED_SUMS, discarded);
+    halt_samples(50);
     wait_strobe();
     strobe_cycle = last_strobe_cycle;
-    wait_cycles(200);
-    sample_clk_running = 1'b1;
-    wait_cycles(STALE_WATCH_CYCLES);
-    read_ok(ADDR_BATCHES, batches);
-    read_ok(ADDR_STATUS, status);
-    $display("FIGURE stale_enable_cycles %0d", cycle_count - strobe_cycle);
-    $display("FIGURE stale_enable_batches %0d", batches);
-    if (batches == 0) begin
-      failures++;
-      $display("FAIL stale enable: no batch correlated in %0d cycles after the start (STATUS 0x%08h)",
-               cycle_count - strobe_cycle, status);
+    write_ok(ADDR_CTRL, 32'h0);
+    request_cycle   = cycle_count;
+    stalled.running = 1'b0;
+    read_ok(ADDR_STROBE_PHASE, phase);
+    watch_running(request_cycle + STOP_BOUND_CYCLES + STOP_REQUEST_CYCLES + STOP_REPORT_CYCLES, fall_cycle);
+    if (fall_cycle < 0) begin
+      stale_fail($sformatf("STATUS.running still 1 %0d cycles after a stop in a stalled dump",
+                           cycle_count - request_cycle));
     end else begin
-      $display("PASS stale enable: %0d batches correlated in %0d cycles after the start", batches,
-               cycle_count - strobe_cycle);
+      check_bound_stop("stale enable d", request_cycle, strobe_cycle, int'(phase), fall_cycle);
     end
+    stale_expect(ADDR_DISCARDED_SUMS, discarded + 1, "DISCARDED_SUMS after the stop at the bound");
+    drain(3000);
+    expect_packets(stalled, 0);
 
-    // Software recovery: RUN cleared and set again once sample_clk runs
-    failures_before = failures;
-    stop_run();
-    start_run("restarted with sample_clk back");
+    // The sample side still holds its enable
+    read_ok(ADDR_BATCHES, stale_batches);
+    read_ok(ADDR_BUSY_CYCLES, stale_busy);
+    read_ok(ADDR_LOST_SAMPLES, stale_lost);
+    read_ok(ADDR_DISCARDED_SUMS, stale_discarded);
+    stale_words = u_sink.words_taken;
+    write_ok(ADDR_CTRL, 32'h1);
     wait_strobe();
-    strobe_cycle = last_strobe_cycle;
-    wait_cycles(STALE_WATCH_CYCLES);
-    read_ok(ADDR_BATCHES, batches);
-    if (batches == 0) begin
-      fail($sformatf("restart: no batch correlated in %0d cycles after the start", cycle_count - strobe_cycle));
+    wait_cycles(100);
+    expect_waiting("after a strobe that follows a stop at the bound", STATUS_WAITING, 1'b1);
+    resume_samples(edge_cycle);
+    correlate_from_next_strobe("d, start after a stop at the bound", strobe_number, batches);
+    case_end($sformatf("stop %0d cycles after the request (bound %0d), next start at strobe %0d, %s",
+                       fall_cycle - request_cycle, STOP_BOUND_CYCLES, strobe_number, MATCHED));
+  endtask
+
+  // d: a power-down through POWER.ON in the wait finds the correlator idle
+  task automatic stale_power_down();
+    longint      edge_cycle;
+    longint      request_cycle;
+    longint      fall_cycle;
+    longint      off_cycle;
+    int          strobe_number;
+    logic [31:0] batches;
+
+    case_begin("d (power-down through POWER.ON in the wait)");
+    set_run_waiting();
+    wait_cycles(100);
+    write_ok(ADDR_POWER, 32'h0);
+    request_cycle = cycle_count;
+    watch_running(request_cycle + STOP_BOUND_CYCLES + STOP_REQUEST_CYCLES + STOP_REPORT_CYCLES, fall_cycle);
+    if (fall_cycle < 0) begin
+      stale_fail($sformatf("STATUS.running still 1 %0d cycles after the power-down request",
+                           cycle_count - request_cycle));
+    end else if (fall_cycle - request_cycle > STALE_IDLE_CYCLES) begin
+      stale_fail($sformatf("STATUS.running fell %0d cycles after the power-down request, %0d at most expected",
+                           fall_cycle - request_cycle, STALE_IDLE_CYCLES));
+    end
+    wait_status(0, 1'b0, 60000, "power-down in the wait");
+    wait_status(1, 1'b0, 60000, "power-down sequence in the wait");
+    off_cycle = cycle_count;
+    if (pwr_sw_req !== 1'b0) begin
+      stale_fail("pwr_sw_req high after the power-down");
     end
+    stale_expect(ADDR_CTRL, 32'h0, "CTRL after the power-down");
+    stale_expect(ADDR_DISCARDED_SUMS, stale_discarded, "DISCARDED_SUMS after the power-down");
+
+    // Power-up with sample_clk still stopped resets the sample side, which
+    // then answers at once
+    power_up();
+    reload_codes();
+    set_run_waiting();
     wait_strobe();
-    wait_cycles(3000);
-    stop_run();
-    drain(5000);
-    expect_packets(session, 1);
-    expect_counter(ADDR_LOST_SAMPLES, 0, "LOST_SAMPLES");
-    if (failures == failures_before) begin
-      $display("PASS stale enable restart: %0d batches correlated in %0d cycles, epoch 0 matches the model", batches,
-               STALE_WATCH_CYCLES);
-    end else begin
-      $display("FAIL stale enable restart: %0d failures after RUN was cleared and set again",
-               failures - failures_before);
+    wait_cycles(100);
+    stale_expect(ADDR_STATUS, STATUS_WAITING, "STATUS after a strobe with the sample side in reset");
+    if (u_sink.words_taken != stale_words) begin
+      stale_fail("stream words with the sample side in reset");
+    end
+    resume_samples(edge_cycle);
+    correlate_from_next_strobe("d, start after a power-down in the wait", strobe_number, batches);
+    case_end($sformatf("STATUS.running 0 after %0d cycles, sequencer off after %0d, start at strobe %0d, %s",
+                       fall_cycle - request_cycle, off_cycle - request_cycle, strobe_number, MATCHED));
+  endtask
+
+  // e: sample_rst_n in the wait, released while sample_clk is still stopped
+  task automatic stale_sample_reset();
+    longint      edge_cycle;
+    int          strobe_number;
+    logic [31:0] batches;
+
+    case_begin("e (sample_rst_n in the wait)");
+    set_run_waiting();
+    wait_cycles(100);
+    sample_rst_n = 1'b0;
+    #300;
+    sample_rst_n = 1'b1;
+    wait_strobe();
+    wait_cycles(100);
+    expect_waiting("after sample_rst_n and a strobe without sample_clk", STATUS_WAITING, 1'b1);
+    resume_samples(edge_cycle);
+    correlate_from_next_strobe("e, start after sample_rst_n in the wait", strobe_number, batches);
+    case_end($sformatf("no start while the sample side waited for sample_clk, start at strobe %0d, %s", strobe_number,
+                       MATCHED));
+  endtask
+
+  // f: a test_mode pulse in the wait. A longer test mode would open every
+  // clock gate and load the registers behind them, so the pulse falls
+  // where clk and pclk are high
+  task automatic stale_test_mode();
+    longint      edge_cycle;
+    int          strobe_number;
+    logic [31:0] batches;
+
+    case_begin("f (test_mode pulse in the wait)");
+    set_run_waiting();
+    wait_cycles(100);
+    @(posedge pclk);
+    @(posedge clk);
+    #0.1;
+    test_mode = 1'b1;
+    #1;
+    test_mode = 1'b0;
+    wait_strobe();
+    wait_cycles(100);
+    expect_waiting("after a test_mode pulse and a strobe", STATUS_WAITING, 1'b1);
+    resume_samples(edge_cycle);
+    correlate_from_next_strobe("f, start after a test_mode pulse in the wait", strobe_number, batches);
+    case_end($sformatf("the wait held over the pulse and strobe %0d, start at strobe %0d, %s", strobe_number - 1,
+                       strobe_number, MATCHED));
+  endtask
+
+  // e: rst_n in the wait powers the partition down. The start after the
+  // power-up takes the timebase's first strobe
+  task automatic stale_reset();
+    longint      edge_cycle;
+    int          strobe_number;
+    logic [31:0] batches;
+
+    case_begin("e (rst_n in the wait)");
+    set_run_waiting();
+    wait_cycles(100);
+    rst_n = 1'b0;
+    #50;
+    if (pwr_sw_req !== 1'b0) begin
+      stale_fail("pwr_sw_req still high while rst_n is asserted");
+    end
+    wait_cycles(5);
+    @(posedge clk);
+    #(clk_period_ns / 2.0);
+    rst_n = 1'b1;
+    last_strobe_cycle = cycle_count;
+    epoch_in_effect   = FLIGHT_EPOCH_CYCLES;
+    epoch_pending     = shadow_epoch_cycles;
+    stale_expect(ADDR_CTRL, 32'h0, "CTRL after rst_n");
+    stale_expect(ADDR_POWER, 32'h0, "POWER after rst_n");
+    wait_status(0, 1'b0, 60000, "power-down after rst_n in the wait");
+    wait_status(1, 1'b0, 60000, "power sequence after rst_n in the wait");
+    if (pwr_sw_req !== 1'b0) begin
+      stale_fail("pwr_sw_req high after rst_n");
+    end
+
+    resume_samples(edge_cycle);
+    power_up();
+    reload_codes();
+    arm(8'hFF);
+    write_ok(ADDR_CTRL, 32'h1);
+    correlate_from_next_strobe("e, start after rst_n in the wait", strobe_number, batches);
+    case_end($sformatf("the partition powered down, start after power-up at strobe %0d, %s", strobe_number, MATCHED));
+  endtask
+
+  // e: presetn in the wait powers the partition down without a stop
+  task automatic stale_apb_reset();
+    logic [31:0] data;
+    bit          error;
+    longint      reset_cycle;
+
+    case_begin("e (presetn in the wait)");
+    set_run_waiting();
+    wait_cycles(100);
+    claim_apb();
+    presetn = 1'b0;
+    reset_cycle = cycle_count;
+    wait_cycles(30);
+    @(posedge pclk);
+    presetn <= 1'b1;
+    u_apb.transfer(1'b0, ADDR_ID, 32'h0, 4'h0, 1'b1, 1'b1, data, error);
+    reset_shadow();
+    epoch_pending = FLIGHT_EPOCH_CYCLES;
+    stale_expect(ADDR_CTRL, 32'h0, "CTRL after presetn");
+    stale_expect(ADDR_POWER, 32'h0, "POWER after presetn");
+    wait_status(0, 1'b0, 60000, "power-down after presetn in the wait");
+    wait_status(1, 1'b0, 60000, "power sequence after presetn in the wait");
+    wait_cycles(400);
+    if (pwr_sw_req !== 1'b0) begin
+      stale_fail("pwr_sw_req high after presetn");
+    end
+    stale_expect(ADDR_DISCARDED_SUMS, stale_discarded, "DISCARDED_SUMS after presetn in the wait");
+    if (u_sink.words_taken != stale_words) begin
+      stale_fail("stream words after presetn in the wait");
     end
+    case_end($sformatf("the partition powered down %0d cycles after presetn with sample_clk stopped",
+                       cycle_count - reset_cycle - 400));
   endtask
 
 endmodule
--- a/model/velour_model_pkg.sv
+++ b/model/velour_model_pkg.sv
@@ -39,6 +39,14 @@
   localparam int STOP_DRAIN_CYCLES = 64;
   localparam int STOP_BOUND_CYCLES = STOP_WAIT_PHASE + 1 + STOP_DRAIN_CYCLES;
 
+  // A start after a stop taken with sample_clk stopped waits until the sample
+  // side has seen the stop, within two sample periods and four cycles of the
+  // first rising edge of sample_clk. Its configuration fetch then takes 46
+  // cycles before a strobe can start the correlation
+  localparam int START_SEEN_PERIODS = 2;
+  localparam int START_SEEN_CYCLES  = 4;
+  localparam int START_FETCH_CYCLES = 46;
+
   // ==========================================================================
   // C/A code generator
   // ==========================================================================
