# ============================================================================
# 01_stop_bound.patch
# Stop inside a dump bounded without batches, with its tests
# ============================================================================

--- a/rtl/corr_sw/corr_sequencer.sv
+++ b/rtl/corr_sw/corr_sequencer.sv
@@ -143,6 +143,7 @@
   logic        decide;
   logic        boundary;
   logic        inside_dump;
+  logic        stalled;
   logic        stop_now;
   logic        go_insert;
   logic        go_round;
@@ -197,7 +198,11 @@
 
   assign boundary    = (in_round && (slot == 3'd7) && slot_end) || (in_insert && slot_end) || (state == WAIT);
   assign inside_dump = (epoch_change && dump_due) || (strobe_seen && !epoch_change);
-  assign stop_now    = boundary && (stop_pending || run_fell) && !inside_dump;
+
+  // A stop inside a dump waits for the dump's batch only until no round has
+  // begun for 1,023 cycles, so that a power-down ends with sample_clk stopped
+  assign stalled     = (phase == 10'h3FF);
+  assign stop_now    = boundary && (stop_pending || run_fell) && (!inside_dump || stalled);
   assign go_insert   = boundary && !stop_now && strobe_seen;
   assign go_round    = boundary && !stop_now && !strobe_seen && batch_ready;
 
--- a/model/velour_model_pkg.sv
+++ b/model/velour_model_pkg.sv
@@ -33,6 +33,12 @@
   localparam int GALILEO_CODE_LENGTH = 4092;
   localparam int CODE_ROWS           = 512;
 
+  // A stop inside a dump waits for a batch until the round phase saturates,
+  // and ctl_stopped rises once the pipeline has drained
+  localparam int STOP_WAIT_PHASE   = 1023;
+  localparam int STOP_DRAIN_CYCLES = 64;
+  localparam int STOP_BOUND_CYCLES = STOP_WAIT_PHASE + 1 + STOP_DRAIN_CYCLES;
+
   // ==========================================================================
   // C/A code generator
   // ==========================================================================
--- a/tb/velour_corr_tb.sv
+++ b/tb/velour_corr_tb.sv
@@ -1518,6 +1518,7 @@
     expect_counter(ADDR_LOST_SAMPLES, 0, "LOST_SAMPLES");
     power_down();
     run_power_without_samples();
+    run_power_stop_bound();
     run_long_epoch();
   endtask
 
@@ -1669,6 +1670,7 @@
       fail("the stop slots do not straddle the dump of epoch 0");
     end
     expect_counter(ADDR_LOST_SAMPLES, 0, "LOST_SAMPLES");
+    run_stops_stop_bound();
   endtask
 
   // A stop while the start still fetches the configuration, and one while it
@@ -1712,6 +1714,338 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // stop bound: stops that wait inside a dump for a batch that does not come
+  // --------------------------------------------------------------------------
+
+  // STATUS.running answers ctl_stopped through the partition's output
+  // register, the top's registers, two pclk synchronizer flops and the STATUS
+  // read that sees it. The request needs one pclk, two synchronizer flops and
+  // two boundary registers to reach the partition.
+  localparam int STOP_REQUEST_CYCLES = 8;
+  localparam int STOP_REPORT_CYCLES  = 24;
+
+  // Strobe phases in a round
+  localparam int LAST_ON_TIME_PHASE = 7 * BATCH + GEN_LATENCY;
+  localparam int LAST_LATE_PHASE    = 8 * BATCH - 1;
+  localparam int LATE_AIM_PHASE     = (LAST_ON_TIME_PHASE + 1 + LAST_LATE_PHASE) / 2;
+
+  // Start of the wait for the dump's batch
+  function automatic int dump_wait_start(int phase);
+    if (phase <= LAST_ON_TIME_PHASE) begin
+      return 7 * BATCH + 2 * LAGS - phase;
+    end
+    if (phase <= LAST_LATE_PHASE) begin
+      return 8 * BATCH + 2 * LAGS - phase;
+    end
+    return 2 * LAGS + 1;
+  endfunction
+
+  // Earliest STATUS.running 0 after the bound
+  function automatic longint bound_stop_cycle(longint strobe_cycle, int phase);
+    return strobe_cycle - phase + STOP_WAIT_PHASE + STOP_DRAIN_CYCLES;
+  endfunction
+
+  // sample_clk stopped before the next strobe. A lead under one batch period
+  // leaves the round that the strobe finds as the last one.
+  task automatic halt_samples(int lead);
+    wait_until_cycle(cycle_count + cycles_to_strobe() - lead);
+    sample_clk_running = 1'b0;
+  endtask
+
+  // First STATUS read with running 0
+  task automatic watch_running(longint until_cycle, output longint fall_cycle);
+    logic [31:0] data;
+    fall_cycle = -1;
+    do begin
+      read_ok(ADDR_STATUS, data);
+      if (data[2] === 1'b0) begin
+        fall_cycle = cycle_count;
+      end
+    end while (fall_cycle < 0 && cycle_count < until_cycle);
+  endtask
+
+  task automatic hold_running(longint until_cycle, string what);
+    logic [31:0] data;
+    while (cycle_count < until_cycle) begin
+      read_ok(ADDR_STATUS, data);
+      if (data[2] !== 1'b1) begin
+        fail($sformatf("%s: STATUS 0x%08h with RUN set", what, data));
+        return;
+      end
+    end
+  endtask
+
+  // The stop must come once the round phase has saturated, and within the
+  // bound after the request reached the partition
+  function automatic void check_bound_stop(string what, longint request_cycle, longint strobe_cycle, int phase,
+                                           longint fall_cycle);
+    longint due;
+    due = bound_stop_cycle(strobe_cycle, phase);
+    $display("%s: strobe at round phase %0d, STATUS.running 0 after %0d cycles, %0d after the phase saturated",
+             what, phase, fall_cycle - request_cycle, fall_cycle - due);
+    if (fall_cycle < due || fall_cycle > due + STOP_REPORT_CYCLES) begin
+      fail($sformatf("%s: STATUS.running fell %0d cycles after the phase saturated, 0 to %0d expected", what,
+                     fall_cycle - due, STOP_REPORT_CYCLES));
+    end
+    if (fall_cycle - request_cycle > STOP_BOUND_CYCLES + STOP_REQUEST_CYCLES + STOP_REPORT_CYCLES) begin
+      fail($sformatf("%s: STATUS.running fell %0d cycles after the request, over the bound of %0d", what,
+                     fall_cycle - request_cycle, STOP_BOUND_CYCLES));
+    end
+  endfunction
+
+  task automatic expect_no_words(int words, string what);
+    if (u_sink.words_taken != words) begin
+      fail($sformatf("%s: %0d stream words", what, u_sink.words_taken - words));
+    end
+  endtask
+
+  // A power-down through POWER.ON while the stop waits in a dump with
+  // sample_clk stopped must end at the bound. The start after the next
+  // power-up is stopped in a dump at half the sample rate, where the bound
+  // must not act, and a last start gets sample_clk back within the bound.
+  task automatic run_power_stop_bound();
+    logic [31:0] discarded;
+    logic [31:0] phase;
+    logic [31:0] stamp;
+    int          words;
+    longint      strobe_cycle;
+    longint      request_cycle;
+    longint      fall_cycle;
+    real         nominal_ns;
+
+    // Power-down in a stalled dump
+    power_up();
+    reload_codes();
+    start_run("power-down in a stalled dump");
+    wait_strobe();
+    read_ok(ADDR_DISCARDED_SUMS, discarded);
+    halt_samples(50);
+    words = u_sink.words_taken;
+    wait_strobe();
+    strobe_cycle = last_strobe_cycle;
+    write_ok(ADDR_CTRL, 32'h0);
+    request_cycle   = cycle_count;
+    session.running = 1'b0;
+    read_ok(ADDR_STROBE_PHASE, phase);
+    write_ok(ADDR_POWER, 32'h0);
+    watch_running(request_cycle + STOP_BOUND_CYCLES + STOP_REQUEST_CYCLES + STOP_REPORT_CYCLES, fall_cycle);
+    if (fall_cycle < 0) begin
+      fail($sformatf("stalled power-down: STATUS.running still 1 %0d cycles after the request",
+                     cycle_count - request_cycle));
+      wait_status(1, 1'b0, 20000, "stalled power-down sequence");
+      return;
+    end
+    check_bound_stop("stalled power-down", request_cycle, strobe_cycle, int'(phase), fall_cycle);
+    wait_status(0, 1'b0, 60000, "stalled power-down");
+    wait_status(1, 1'b0, 60000, "stalled power-down sequence");
+    if (pwr_sw_req !== 1'b0) begin
+      fail("pwr_sw_req high after a stalled power-down");
+    end
+    expect_counter(ADDR_DISCARDED_SUMS, discarded + 1, "DISCARDED_SUMS after a stalled power-down");
+    expect_no_words(words, "stalled power-down");
+
+    // Start after the power-up, stop at half the sample rate
+    sample_clk_running = 1'b1;
+    power_up();
+    reload_codes();
+    start_run("after a stalled power-down");
+    wait_strobe();
+    wait_until_cycle(cycle_count + cycles_to_strobe() - 1600);
+    nominal_ns       = sample_period_ns;
+    sample_period_ns = 2.0 * nominal_ns;
+    wait_strobe();
+    stop_run();
+    sample_period_ns = nominal_ns;
+    read_ok(ADDR_STROBE_PHASE, phase);
+    read_ok(ADDR_EPOCH_STAMP, stamp);
+    $display("stop at half the sample rate: strobe at round phase %0d, EPOCH_STAMP %0d", phase, stamp);
+    if (stamp == 0) begin
+      fail("stop at half the sample rate took effect before the dump's first round");
+    end
+    drain(5000);
+    expect_packets(session, 1);
+    expect_counter(ADDR_DISCARDED_SUMS, discarded + 1, "DISCARDED_SUMS after a stop at half the sample rate");
+
+    // sample_clk back within the bound
+    start_run("sample clock back in a stalled dump");
+    wait_strobe();
+    halt_samples(50);
+    wait_strobe();
+    strobe_cycle = last_strobe_cycle;
+    write_ok(ADDR_CTRL, 32'h0);
+    read_ok(ADDR_STROBE_PHASE, phase);
+    wait_until_cycle(strobe_cycle + dump_wait_start(int'(phase)) + 30);
+    expect_register(ADDR_STATUS, 32'h5, "STATUS in a stalled dump before sample_clk comes back");
+    sample_clk_running = 1'b1;
+    wait_status(2, 1'b0, 20000, "stop after sample_clk came back");
+    session.running = 1'b0;
+    read_ok(ADDR_EPOCH_STAMP, stamp);
+    if (stamp == 0) begin
+      fail("stop with sample_clk back took effect before the dump's first round");
+    end
+    drain(5000);
+    expect_packets(session, 1);
+    expect_counter(ADDR_DISCARDED_SUMS, discarded + 1, "DISCARDED_SUMS after a dump finished late");
+    power_down();
+  endtask
+
+  // Stops that wait in a dump with sample_clk stopped: RUN set again within
+  // the bound, a late strobe that meets a pending stop, and sample_rst_n
+  // within the bound
+  task automatic run_stops_stop_bound();
+    run_again_in_wait();
+    late_strobe_in_wait();
+    sample_reset_in_wait();
+  endtask
+
+  // The request is held, so the stop ends the wait at the bound and counts the
+  // cut sum, STATUS.running stays 1, and the start that follows runs from
+  // the next strobe once sample_clk is back
+  task automatic run_again_in_wait();
+    logic [31:0]   discarded;
+    logic [31:0]   phase;
+    int            words;
+    longint        strobe_cycle;
+    longint        due;
+    velour_session stalled;
+
+    start_run("RUN set again in a stalled dump");
+    stalled = session;
+    wait_strobe();
+    read_ok(ADDR_DISCARDED_SUMS, discarded);
+    halt_samples(50);
+    words = u_sink.words_taken;
+    wait_strobe();
+    strobe_cycle = last_strobe_cycle;
+    write_ok(ADDR_CTRL, 32'h0);
+    stalled.running = 1'b0;
+    read_ok(ADDR_STROBE_PHASE, phase);
+    write_ok(ADDR_CTRL, 32'h1);
+    open_session("start after a stalled dump");
+
+    // Stop at the bound, start after it
+    due = bound_stop_cycle(strobe_cycle, int'(phase));
+    hold_running(due - 100, "RUN set again in a stalled dump");
+    expect_counter(ADDR_DISCARDED_SUMS, discarded, "DISCARDED_SUMS before the bound with RUN set again");
+    hold_running(due + 200, "RUN set again in a stalled dump");
+    expect_counter(ADDR_DISCARDED_SUMS, discarded + 1, "DISCARDED_SUMS after the bound with RUN set again");
+    sample_clk_running = 1'b1;
+    wait_strobes(2);
+    expect_no_words(words, "RUN set again in a stalled dump");
+  endtask
+
+  // The running session has just ended its epoch 0. A pause of sample_clk
+  // moves the rounds so that the next strobe arrives late in slot 7 of the
+  // last round, after the stop request has reached the partition. The
+  // insertion runs, the wait goes on from it with the phase unchanged, and
+  // the stop at the bound discards both epochs.
+  task automatic late_strobe_in_wait();
+    logic [31:0]   discarded;
+    logic [31:0]   phase;
+    logic [31:0]   batches;
+    logic [31:0]   busy;
+    logic [31:0]   lost;
+    int            words;
+    int            steps;
+    real           shift;
+    longint        strobe_cycle;
+    longint        request_cycle;
+    longint        fall_cycle;
+    velour_session stalled;
+
+    stalled = session;
+    read_ok(ADDR_STROBE_PHASE, phase);
+    read_ok(ADDR_DISCARDED_SUMS, discarded);
+    read_ok(ADDR_LOST_SAMPLES, lost);
+    strobe_cycle = last_strobe_cycle;
+
+    // Steps of half a sample period, taken once the dump's backlog is gone
+    shift = real'(epoch_in_effect + int'(phase) - LATE_AIM_PHASE);
+    shift = shift - batch_cycles * $floor(shift / batch_cycles);
+    steps = $rtoi(shift * clk_edge_ns / (sample_period_ns / 2.0) + 0.5);
+    wait_until_cycle(strobe_cycle + epoch_in_effect - 2000);
+    @(posedge sample_clk);
+    sample_clk_running = 1'b0;
+    #((real'(steps) + 1.5) * sample_period_ns / 2.0);
+    sample_clk_running = 1'b1;
+
+    // Request inside the last round
+    wait_until_cycle(strobe_cycle + epoch_in_effect - 140);
+    words = u_sink.words_taken;
+    write_ok(ADDR_CTRL, 32'h0);
+    request_cycle   = cycle_count;
+    stalled.running = 1'b0;
+    halt_samples(100);
+    wait_strobe();
+    strobe_cycle = last_strobe_cycle;
+    read_ok(ADDR_STROBE_PHASE, phase);
+    if (phase <= LAST_ON_TIME_PHASE || phase > LAST_LATE_PHASE) begin
+      fail($sformatf("late strobe in a stalled dump: strobe at round phase %0d, %0d to %0d wanted", phase,
+                     LAST_ON_TIME_PHASE + 1, LAST_LATE_PHASE));
+    end
+    // Stop at the bound
+    wait_until_cycle(strobe_cycle + dump_wait_start(int'(phase)) + 20);
+    read_ok(ADDR_BATCHES, batches);
+    read_ok(ADDR_BUSY_CYCLES, busy);
+    watch_running(request_cycle + STOP_BOUND_CYCLES + STOP_REQUEST_CYCLES + STOP_REPORT_CYCLES, fall_cycle);
+    if (fall_cycle < 0) begin
+      fail($sformatf("late strobe in a stalled dump: STATUS.running still 1 %0d cycles after the request",
+                     cycle_count - request_cycle));
+    end else begin
+      check_bound_stop("late strobe in a stalled dump", request_cycle, strobe_cycle, int'(phase), fall_cycle);
+    end
+    expect_counter(ADDR_DISCARDED_SUMS, discarded + 1, "DISCARDED_SUMS after a late strobe in a stalled dump");
+    expect_counter(ADDR_BATCHES, batches, "BATCHES after a stop at the bound");
+    expect_counter(ADDR_BUSY_CYCLES, busy, "BUSY_CYCLES after a stop at the bound");
+    expect_counter(ADDR_LOST_SAMPLES, lost, "LOST_SAMPLES after a stop at the bound");
+    sample_clk_running = 1'b1;
+    drain(3000);
+    expect_no_words(words, "late strobe in a stalled dump");
+    expect_packets(stalled, 1);
+  endtask
+
+  // sample_rst_n within the bound stops the correlator at once and counts
+  // the cut sum; with RUN clear nothing starts after its release
+  task automatic sample_reset_in_wait();
+    logic [31:0] discarded;
+    logic [31:0] phase;
+    int          words;
+    longint      strobe_cycle;
+    longint      reset_cycle;
+    longint      fall_cycle;
+
+    start_run("sample_rst_n in a stalled dump");
+    wait_strobe();
+    read_ok(ADDR_DISCARDED_SUMS, discarded);
+    halt_samples(50);
+    words = u_sink.words_taken;
+    wait_strobe();
+    strobe_cycle = last_strobe_cycle;
+    write_ok(ADDR_CTRL, 32'h0);
+    session.running = 1'b0;
+    read_ok(ADDR_STROBE_PHASE, phase);
+    wait_until_cycle(strobe_cycle - int'(phase) + STOP_WAIT_PHASE - 400);
+    sample_rst_n = 1'b0;
+    reset_cycle  = cycle_count;
+    watch_running(reset_cycle + 2 * STOP_DRAIN_CYCLES, fall_cycle);
+    if (fall_cycle < 0) begin
+      fail($sformatf("sample_rst_n in a stalled dump: STATUS.running still 1 %0d cycles after the reset",
+                     cycle_count - reset_cycle));
+    end else begin
+      $display("sample_rst_n in a stalled dump: STATUS.running 0 %0d cycles after the reset",
+               fall_cycle - reset_cycle);
+    end
+    expect_counter(ADDR_DISCARDED_SUMS, discarded + 1, "DISCARDED_SUMS after sample_rst_n in a stalled dump");
+    sample_clk_running = 1'b1;
+    @(posedge sample_clk);
+    #(sample_period_ns / 2.0);
+    sample_rst_n = 1'b1;
+    wait_cycles(500);
+    expect_register(ADDR_STATUS, 32'h1, "STATUS after sample_rst_n with RUN clear");
+    expect_no_words(words, "sample_rst_n in a stalled dump");
+  endtask
+
+  // --------------------------------------------------------------------------
   // saturation: two-epoch sums whose powers overflow 32 bits (R9)
   // --------------------------------------------------------------------------
 
