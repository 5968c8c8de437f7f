// ============================================================================
// status_reset_tb.sv
// Status counters after each reset, before a start
// ============================================================================

`timescale 1ns / 1ps

module status_reset_tb;

  import velour_pkg::*;

  localparam realtime CLK_PERIOD    = 8.695ns;
  localparam realtime PCLK_PERIOD   = 20ns;
  localparam realtime SAMPLE_PERIOD = 81.459ns;
  localparam realtime TIME_LIMIT    = 8ms;
  localparam int      STATUS_LIMIT  = 60000;

  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_POWER        = 12'h00C;
  localparam logic [11:0] ADDR_EPOCH_CYCLES = 12'h010;
  localparam logic [11:0] ADDR_INCOH_EPOCHS = 12'h014;

  localparam int STATUS_POWERED    = 0;
  localparam int STATUS_SEQUENCING = 1;
  localparam int STATUS_RUNNING    = 2;

  // ==========================================================================
  // Status counters
  // ==========================================================================

  localparam int COUNTERS = 7;

  localparam int LOST_SAMPLES   = 0;
  localparam int DROPPED_SUMS   = 1;
  localparam int DISCARDED_SUMS = 2;
  localparam int EPOCH_STAMP    = 3;
  localparam int STROBE_PHASE   = 4;
  localparam int BUSY_CYCLES    = 5;
  localparam int BATCHES        = 6;

  string       counter_name [COUNTERS] = '{"LOST_SAMPLES", "DROPPED_SUMS", "DISCARDED_SUMS", "EPOCH_STAMP",
                                           "STROBE_PHASE", "BUSY_CYCLES", "BATCHES"};
  logic [11:0] counter_address [COUNTERS] = '{12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038};
  bit          from_partition [COUNTERS]  = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1};

  // What a counter must read: 0, its value before the reset, or 0 with
  // PSLVERR while the partition is off. Unchecked is for a value that the
  // interface leaves open at that moment
  typedef enum {ZERO, KEPT, REFUSED, UNCHECKED} rule_t;

  typedef rule_t rules_t [COUNTERS];

  // ==========================================================================
  // Clocks, ports and bench units
  // ==========================================================================

  logic clk          = 1'b0;
  logic pclk         = 1'b0;
  logic sample_clk   = 1'b0;
  logic rst_n        = 1'b1;
  logic presetn      = 1'b1;
  logic sample_rst_n = 1'b1;
  logic test_mode    = 1'b1;

  initial begin
    #1;
    forever begin
      #(CLK_PERIOD / 2);
      clk = ~clk;
    end
  end

  initial begin
    #2;
    forever begin
      #(PCLK_PERIOD / 2);
      pclk = ~pclk;
    end
  end

  initial begin
    #3;
    forever begin
      #(SAMPLE_PERIOD / 2);
      sample_clk = ~sample_clk;
    end
  end

  logic [1:0]  sample_i = 2'b00;
  logic [1:0]  sample_q = 2'b00;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [3:0]  pstrb;
  logic [2:0]  pprot;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        pwr_sw_req;
  logic        pwr_sw_ack;
  logic [31:0] tdata;
  logic        tvalid;
  logic        tlast;
  logic        tready = 1'b1;
  logic        epoch_strobe;
  logic [9:0]  scan_out;

  always @(posedge sample_clk) begin
    sample_i <= 2'($urandom);
    sample_q <= 2'($urandom);
  end

  velour_corr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .sample_clk    (sample_clk),
    .sample_rst_n  (sample_rst_n),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .s_apb_paddr   (paddr),
    .s_apb_psel    (psel),
    .s_apb_penable (penable),
    .s_apb_pwrite  (pwrite),
    .s_apb_pwdata  (pwdata),
    .s_apb_pstrb   (pstrb),
    .s_apb_pprot   (pprot),
    .s_apb_prdata  (prdata),
    .s_apb_pready  (pready),
    .s_apb_pslverr (pslverr),
    .pwr_sw_req    (pwr_sw_req),
    .pwr_sw_ack    (pwr_sw_ack),
    .m_axis_tdata  (tdata),
    .m_axis_tvalid (tvalid),
    .m_axis_tlast  (tlast),
    .m_axis_tready (tready),
    .epoch_strobe  (epoch_strobe),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (10'h000),
    .scan_out      (scan_out)
  );

  apb_master u_apb (
    .pclk    (pclk),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .pstrb   (pstrb),
    .pprot   (pprot),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  power_regulator u_regulator (
    .req (pwr_sw_req),
    .ack (pwr_sw_ack)
  );

  int strobes = 0;

  always @(posedge clk) begin
    if (epoch_strobe === 1'b1) begin
      strobes++;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  int failures = 0;
  int readings = 0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL %s", message);
  endfunction

  task automatic read(logic [11:0] address, output logic [31:0] data, output bit error);
    u_apb.transfer(1'b0, address, 32'h0, 4'h0, 1'b0, 1'b0, data, error);
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    u_apb.transfer(1'b1, address, data, 4'hF, 1'b0, 1'b0, unused, error);
    if (error) begin
      fail($sformatf("write of 0x%08h to 0x%03h ended with PSLVERR", data, address));
    end
  endtask

  task automatic wait_status(int bit_index, bit value, string what);
    logic [31:0] data;
    bit          error;
    int          waited;
    waited = 0;
    read(ADDR_STATUS, data, error);
    while (data[bit_index] !== value && waited < STATUS_LIMIT) begin
      #200;
      waited += 200;
      read(ADDR_STATUS, data, error);
    end
    if (data[bit_index] !== value) begin
      fail($sformatf("%s: STATUS[%0d] not %0d after %0d ns (0x%08h)", what, bit_index, value, STATUS_LIMIT, data));
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_strobes(int count);
    int seen;
    seen = strobes;
    wait (strobes >= seen + count);
    @(posedge clk);
  endtask

  // ==========================================================================
  // Power and runs
  // ==========================================================================

  task automatic power_up();
    write(ADDR_POWER, 32'h1);
    wait_status(STATUS_POWERED, 1'b1, "power-up");
  endtask

  task automatic wait_off(string what);
    wait_status(STATUS_POWERED, 1'b0, what);
    wait_status(STATUS_SEQUENCING, 1'b0, what);
  endtask

  task automatic power_down();
    write(ADDR_POWER, 32'h0);
    wait_off("power-down");
  endtask

  // A start, the given number of strobes and 3,000 cycles more, so that the
  // last strobe's dump is done, then a stop
  task automatic run(int epochs);
    write(ADDR_CTRL, 32'h1);
    wait_strobes(epochs);
    wait_cycles(3000);
    write(ADDR_CTRL, 32'h0);
    wait_status(STATUS_RUNNING, 1'b0, "stop");
  endtask

  // ==========================================================================
  // Readings
  // ==========================================================================

  logic [31:0] held [COUNTERS];

  function automatic rules_t rules(rule_t partition, rule_t always_on);
    rules_t result;
    foreach (result[i]) begin
      result[i] = from_partition[i] ? partition : always_on;
    end
    return result;
  endfunction

  task automatic snapshot(string moment);
    bit error;
    foreach (held[i]) begin
      read(counter_address[i], held[i], error);
      if (error) begin
        fail($sformatf("before %s: %s read ended with PSLVERR", moment, counter_name[i]));
      end
    end
    $display("before %s: BATCHES %0d, BUSY_CYCLES %0d, DROPPED_SUMS %0d, DISCARDED_SUMS %0d", moment,
             held[BATCHES], held[BUSY_CYCLES], held[DROPPED_SUMS], held[DISCARDED_SUMS]);
  endtask

  // A counter that reads 0 before a reset shows nothing after it
  task automatic require_counts(string moment, int counters [$]);
    foreach (counters[k]) begin
      if (held[counters[k]] === '0) begin
        fail($sformatf("before %s: %s reads 0, so the reset clears nothing", moment, counter_name[counters[k]]));
      end
    end
  endtask

  task automatic check_counters(string moment, rules_t rule);
    logic [31:0] data;
    bit          error;
    int          wrong;
    wrong = 0;
    readings++;
    foreach (rule[i]) begin
      if (rule[i] == UNCHECKED) begin
        continue;
      end
      read(counter_address[i], data, error);
      case (rule[i])
        ZERO: begin
          if (error || data !== '0) begin
            fail($sformatf("%s: %s reads 0x%08h (PSLVERR %0d), expected 0", moment, counter_name[i], data, error));
            wrong++;
          end
        end
        KEPT: begin
          if (error || data !== held[i]) begin
            fail($sformatf("%s: %s reads 0x%08h (PSLVERR %0d), expected its 0x%08h from before", moment,
                           counter_name[i], data, error, held[i]));
            wrong++;
          end
        end
        REFUSED: begin
          if (!error || data !== '0) begin
            fail($sformatf("%s: %s reads 0x%08h (PSLVERR %0d) with the partition off, expected PSLVERR and 0",
                           moment, counter_name[i], data, error));
            wrong++;
          end
        end
        default: ;
      endcase
    end
    if (wrong == 0) begin
      $display("PASS %s", moment);
    end
  endtask

  // The same readings with test_mode high, where every clock gate is open and
  // every status register follows its source in each cycle. The ports behave
  // in every mode as in release 1.2, whose status registers loaded in every
  // cycle (Velour-CORR Interface, section 13). test_mode changes only where
  // clk, pclk and sample_clk are all high, so that no gate opens in a low
  // phase and adds an edge
  task automatic all_clocks_high();
    @(posedge sample_clk);
    @(posedge pclk);
    @(posedge clk);
    #0.1;
  endtask

  // The register file's gates open as well, and INCOH_EPOCHS then takes
  // pwdata at every pclk edge, so it is written back before the next start
  task automatic check_in_test_mode(string moment, rules_t rule);
    logic [31:0] epochs;
    bit          error;
    read(ADDR_INCOH_EPOCHS, epochs, error);
    all_clocks_high();
    test_mode = 1'b1;
    wait_cycles(8);
    check_counters({moment, ", test mode"}, rule);
    all_clocks_high();
    test_mode = 1'b0;
    wait_cycles(8);
    write(ADDR_INCOH_EPOCHS, epochs);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The documented values: the partition's counters are 0 after the
  // partition reset and hold while the correlator is stopped, the always-on
  // counters are cleared by rst_n alone, and a partition counter read with
  // the partition off ends with PSLVERR and returns 0 (Velour-CORR Interface,
  // sections 4, 5.6, 6 and 12.6)
  initial begin
    rules_t after_sample_reset;

    // Every reset falls before the first clock edge, while test_mode still
    // passes them around their synchronizers
    #1;
    rst_n        = 1'b0;
    presetn      = 1'b0;
    sample_rst_n = 1'b0;
    #1;
    test_mode    = 1'b0;
    #98;
    rst_n        = 1'b1;
    presetn      = 1'b1;
    sample_rst_n = 1'b1;
    wait_cycles(20);

    // Power-on
    check_counters("power-on, partition off", rules(REFUSED, ZERO));
    power_up();
    check_counters("power-on, power-up", rules(ZERO, ZERO));
    check_in_test_mode("power-on, power-up", rules(ZERO, ZERO));

    // Power-down and power-up after a run whose readout is held, so that
    // sums are dropped. The first strobe after rst_n commits the short epoch
    write(ADDR_EPOCH_CYCLES, MIN_EPOCH_CYCLES);
    tready = 1'b0;
    run(4);
    snapshot("power-down");
    require_counts("power-down", '{BATCHES, BUSY_CYCLES, DROPPED_SUMS});
    power_down();
    power_up();
    check_counters("power-down, power-up", rules(ZERO, KEPT));
    check_in_test_mode("power-down, power-up", rules(ZERO, KEPT));

    // sample_rst_n while stopped, after a run stopped inside a sum of two
    // epochs, which is discarded
    tready = 1'b1;
    write(ADDR_INCOH_EPOCHS, 32'd2);
    run(2);
    snapshot("sample_rst_n");
    require_counts("sample_rst_n", '{BATCHES, BUSY_CYCLES, DISCARDED_SUMS});
    @(posedge sample_clk);
    #(SAMPLE_PERIOD / 2);
    sample_rst_n = 1'b0;
    #300;
    @(posedge sample_clk);
    #(SAMPLE_PERIOD / 2);
    sample_rst_n = 1'b1;
    repeat (4) @(posedge sample_clk);

    // The sample side's reset leaves the counters alone. The stamp and phase
    // of a stopped correlator are not given
    after_sample_reset = rules(KEPT, KEPT);
    after_sample_reset[EPOCH_STAMP]  = UNCHECKED;
    after_sample_reset[STROBE_PHASE] = UNCHECKED;
    check_counters("sample_rst_n while stopped", after_sample_reset);
    check_in_test_mode("sample_rst_n while stopped", after_sample_reset);

    // presetn powers the partition down without a stop
    snapshot("presetn");
    require_counts("presetn", '{BATCHES, BUSY_CYCLES});
    wait (!u_apb.busy);
    presetn = 1'b0;
    wait_cycles(30);
    @(posedge pclk);
    presetn <= 1'b1;
    wait_cycles(10);
    wait_off("power-down after presetn");
    check_counters("presetn, partition off", rules(REFUSED, KEPT));
    power_up();
    check_counters("presetn, power-up", rules(ZERO, KEPT));
    check_in_test_mode("presetn, power-up", rules(ZERO, KEPT));

    // rst_n after a run. presetn left the flight length to be committed at
    // the next strobe, which starts this run
    run(1);
    snapshot("rst_n");
    require_counts("rst_n", '{BATCHES, BUSY_CYCLES, DROPPED_SUMS, DISCARDED_SUMS});
    wait (!u_apb.busy);
    @(posedge clk);
    #(CLK_PERIOD / 2);
    rst_n = 1'b0;
    wait_cycles(30);
    @(posedge clk);
    #(CLK_PERIOD / 2);
    rst_n = 1'b1;
    wait_cycles(20);
    wait_off("power-down after rst_n");
    check_counters("rst_n, partition off", rules(REFUSED, ZERO));
    power_up();
    check_counters("rst_n, power-up", rules(ZERO, ZERO));
    check_in_test_mode("rst_n, power-up", rules(ZERO, ZERO));

    finish();
  end

  task automatic finish();
    failures += velour_tb_pkg::failures;
    $display("FIGURE status_reset_time_us %0.1f", $realtime / 1us);
    if (failures == 0) begin
      $display("PASS all %0d readings", readings);
    end else begin
      $display("FAIL %0d failures in %0d readings", failures, readings);
      $error("status counters differ from the documented values");
    end
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT);
    fail($sformatf("no verdict within %0t", TIME_LIMIT));
    finish();
  end

endmodule
