// ============================================================================
// power_wait_tb.sv
// Power sequencer's wait for the regulator after pwr_req falls
// ============================================================================

`timescale 1ns / 1ps

module power_wait_tb;

  localparam realtime PCLK_PERIOD   = 20ns;
  localparam realtime CLAMP_DELAY   = 30ns;
  localparam realtime RELEASE_DELAY = 40ns;
  localparam realtime STOP_DELAY    = 200ns;
  localparam realtime TIME_LIMIT    = 1ms;

  // pclk cycles from pwr_ack low to pwr_req high with POWER.ON held
  localparam real LATENCY_LIMIT = 5.0;

  // Answer times of the regulator in ns. The fall delays are spread over
  // several wraps of the 16-value settle count
  localparam int FALL_DELAYS [12] = '{300, 450, 640, 810, 1000, 1230, 1470, 1660, 1900, 2150, 2330, 2500};
  localparam int UP_RISE_DELAY    = 400;
  localparam int STALE_FALL_DELAY = 500;

  // Rise delays of the withdrawn request, from two cycles before the edge on
  // which pwr_req falls to one cycle after it
  localparam int STALE_RISE_FIRST = 20;
  localparam int STALE_RISE_LAST  = 100;

  // ==========================================================================
  // Clock and sequencer
  // ==========================================================================

  logic pclk      = 1'b0;
  logic rst_n     = 1'b0;
  logic aon_rst_n = 1'b0;
  logic power_on  = 1'b0;
  logic stopped   = 1'b1;
  logic pwr_ack;
  logic clamp_engaged;
  logic core_released;
  logic pwr_req;
  logic partition_release;
  logic clamp_req;
  logic powered;
  logic sequencing;

  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  power_sequencer u_sequencer (
    .pclk              (pclk),
    .rst_n             (rst_n),
    .aon_rst_n         (aon_rst_n),
    .test_mode         (1'b0),
    .power_on          (power_on),
    .stopped           (stopped),
    .pwr_ack           (pwr_ack),
    .clamp_engaged     (clamp_engaged),
    .core_released     (core_released),
    .pwr_req           (pwr_req),
    .partition_release (partition_release),
    .clamp_req         (clamp_req),
    .powered           (powered),
    .sequencing        (sequencing)
  );

  // ==========================================================================
  // Regulator, clamps and partition
  // ==========================================================================

  realtime rise_delay = UP_RISE_DELAY * 1ns;
  realtime fall_delay = FALL_DELAYS[0] * 1ns;

  // The answer follows a request level that has held for its delay, polled
  // every 1 ns. It is written nonblocking: an answer due on the pclk edge
  // that drops pwr_req is given while pwr_req is still high, and the first
  // synchronizer flop misses it, as after a metastable sample that settled
  // low. That edge is the case which the three low cycles of the wait cover
  initial begin
    logic    answer;
    logic    level;
    realtime due;
    answer  = 1'b0;
    pwr_ack = 1'b0;
    forever begin
      if (pwr_req === answer) begin
        @(pwr_req);
      end else begin
        level = pwr_req;
        due   = $realtime + (level ? rise_delay : fall_delay);
        while ($realtime < due && pwr_req === level) begin
          #1;
        end
        if (pwr_req === level) begin
          answer = level;
          pwr_ack <= level;
        end
      end
    end
  end

  initial clamp_engaged = 1'b1;

  always @(clamp_req) begin
    clamp_engaged <= #(CLAMP_DELAY) clamp_req;
  end

  // The core reset is seen released only with the supply up
  initial core_released = 1'b0;

  always @(partition_release or pwr_ack) begin
    core_released <= #(RELEASE_DELAY) partition_release && pwr_ack;
  end

  // The correlator runs once powered and stops some time after POWER.ON
  // is cleared
  always @(posedge powered) begin
    stopped <= 1'b0;
  end

  always @(negedge power_on) begin
    stopped <= #(STOP_DELAY) 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int    checks   = 0;
  int    failures = 0;
  string setting  = "reset";
  real   worst    = 0.0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", message);
    end
  endfunction

  // A rise of the request on an answer that is still high from the previous
  // request would be taken as the new answer
  always @(posedge pwr_req) begin
    check(pwr_ack !== 1'b1,
          $sformatf("stale, %s: pwr_req rose at %0.0f ns with pwr_ack still high", setting, $realtime));
  end

  // With POWER.ON written back, pwr_req must rise within the limit of the
  // fall of pwr_ack. A request already high has been checked as stale
  task automatic check_latency();
    realtime fell;
    real     cycles;
    wait (pwr_ack === 1'b0 || pwr_req === 1'b1);
    if (pwr_req === 1'b1) begin
      return;
    end
    fell = $realtime;
    wait (pwr_req === 1'b1);
    cycles = ($realtime - fell) / PCLK_PERIOD;
    if (cycles > worst) begin
      worst = cycles;
    end
    check(cycles <= LATENCY_LIMIT,
          $sformatf("latency, %s: pwr_req rose %0.1f pclk cycles after pwr_ack fell at %0.0f ns, limit %0.0f",
                    setting, cycles, fell, LATENCY_LIMIT));
  endtask

  // ==========================================================================
  // Sequence steps
  // ==========================================================================

  task automatic power_up();
    @(negedge pclk);
    power_on = 1'b1;
    wait (powered === 1'b1);
  endtask

  task automatic power_off();
    @(negedge pclk);
    power_on = 1'b0;
    @(negedge pclk);
    wait (powered === 1'b0 && sequencing === 1'b0 && pwr_ack === 1'b0);
  endtask

  // POWER.ON written back to 1 once pwr_req has fallen
  task automatic power_down_and_back(int fall_ns);
    fall_delay = fall_ns * 1ns;
    setting    = $sformatf("fall delay %0d ns", fall_ns);
    @(negedge pclk);
    power_on = 1'b0;
    @(negedge pwr_req);
    @(negedge pclk);
    power_on = 1'b1;
    check_latency();
    wait (powered === 1'b1);
  endtask

  // POWER.ON cleared for one cycle while the sequencer waits for the
  // answer, so that pwr_req falls four edges after it rose
  task automatic withdrawn_request(int rise_ns);
    rise_delay = rise_ns * 1ns;
    setting    = $sformatf("rise delay %0d ns", rise_ns);
    @(negedge pclk);
    power_on = 1'b1;
    @(posedge pwr_req);
    repeat (3) @(negedge pclk);
    power_on = 1'b0;
    @(negedge pclk);
    power_on = 1'b1;
    @(negedge pwr_req);
    #1;
    if (pwr_ack === 1'b1) begin
      check_latency();
    end
    wait (powered === 1'b1);
    power_off();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    repeat (4) @(negedge pclk);
    aon_rst_n = 1'b1;
    rst_n     = 1'b1;
    wait (sequencing === 1'b0);

    // Power-downs with POWER.ON written back
    power_up();
    foreach (FALL_DELAYS[i]) begin
      power_down_and_back(FALL_DELAYS[i]);
    end

    // Requests withdrawn around the regulator's answer
    rise_delay = UP_RISE_DELAY * 1ns;
    fall_delay = STALE_FALL_DELAY * 1ns;
    power_off();
    for (int rise_ns = STALE_RISE_FIRST; rise_ns <= STALE_RISE_LAST; rise_ns++) begin
      withdrawn_request(rise_ns);
    end

    finish();
  end

  task automatic finish();
    $display("FIGURE power_wait_worst_latency_cycles %0.2f", worst);
    $display("FIGURE power_wait_time_us %0.1f", $realtime / 1us);
    if (failures == 0) begin
      $display("PASS all %0d checks", checks);
    end else begin
      $display("FAIL %0d failures in %0d checks", failures, checks);
      $error("power sequencer wait differs from the power-down sequence");
    end
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT);
    check(1'b0, $sformatf("no verdict within %0t, %s", TIME_LIMIT, setting));
    finish();
  end

endmodule
