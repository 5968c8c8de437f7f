// ============================================================================
// reset_xcheck_tb.sv
// Four-state check of control outputs after every reset
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam realtime CLK_PERIOD    = 8.695ns;
  localparam realtime PCLK_PERIOD   = 20ns;
  localparam realtime SAMPLE_PERIOD = 81.459ns;
  localparam realtime REGULATOR     = 300ns;
  localparam int      WAIT_LIMIT    = 4000;

  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_POWER  = 12'h00C;

  logic        clk          = 1'b0;
  logic        pclk         = 1'b0;
  logic        sample_clk   = 1'b0;
  logic        rst_n        = 1'bx;
  logic        presetn      = 1'bx;
  logic        sample_rst_n = 1'bx;
  logic [1:0]  sample_i     = 2'b00;
  logic [1:0]  sample_q     = 2'b00;
  logic [11:0] paddr        = '0;
  logic        psel         = 1'b0;
  logic        penable      = 1'b0;
  logic        pwrite       = 1'b0;
  logic [31:0] pwdata       = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        pwr_sw_req;
  logic        pwr_sw_ack   = 1'b0;
  logic [31:0] tdata;
  logic        tvalid;
  logic        tlast;
  logic        tready       = 1'b0;
  logic        epoch_strobe;
  logic [9:0]  scan_out;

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
    .s_apb_pstrb   (4'hF),
    .s_apb_pprot   (3'b000),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (10'h000),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;
  always #(SAMPLE_PERIOD / 2) sample_clk = ~sample_clk;

  always @(posedge sample_clk) begin
    sample_i <= 2'($urandom);
    sample_q <= 2'($urandom);
  end

  // ==========================================================================
  // Regulator and the switched supply
  // ==========================================================================

  always @(pwr_sw_req) begin
    pwr_sw_ack <= #(REGULATOR) (pwr_sw_req === 1'b1);
  end

  // VDD_SW counts as off from the fall of the request until the next
  // acknowledge. While it is off every partition output is unknown, its flops
  // ignore the partition resets, so that they come up unknown, and its
  // assertions are off
  logic sw_on;

  assign sw_on = (pwr_sw_req === 1'b1) && (pwr_sw_ack === 1'b1);

  initial begin
    forever begin
      if (sw_on) begin
        $asserton(0, dut.u_sw);
        release dut.u_sw.rst_n;
        release dut.u_sw.sample_rst_n;
        release dut.sw_scan_out;
        release dut.sw_cfg_req;
        release dut.sw_cfg_addr;
        release dut.sw_ctl_stopped;
        release dut.sw_cs_ack;
        release dut.sw_cs_rdata;
        release dut.sw_dump_valid;
        release dut.sw_dump_ch;
        release dut.sw_dump_lag;
        release dut.sw_dump_power;
        release dut.sw_dump_first;
        release dut.sw_dump_last;
        release dut.sw_dump_partial;
        release dut.sw_dump_stamp;
        release dut.sw_sts_lost;
        release dut.sw_sts_stamp;
        release dut.sw_sts_phase;
        release dut.sw_sts_busy;
        release dut.sw_sts_batches;
      end else begin
        $assertoff(0, dut.u_sw);
        force dut.u_sw.rst_n          = 1'b1;
        force dut.u_sw.sample_rst_n   = 1'b1;
        force dut.sw_scan_out         = 'x;
        force dut.sw_cfg_req          = 'x;
        force dut.sw_cfg_addr         = 'x;
        force dut.sw_ctl_stopped      = 'x;
        force dut.sw_cs_ack           = 'x;
        force dut.sw_cs_rdata         = 'x;
        force dut.sw_dump_valid       = 'x;
        force dut.sw_dump_ch          = 'x;
        force dut.sw_dump_lag         = 'x;
        force dut.sw_dump_power       = 'x;
        force dut.sw_dump_first       = 'x;
        force dut.sw_dump_last        = 'x;
        force dut.sw_dump_partial     = 'x;
        force dut.sw_dump_stamp       = 'x;
        force dut.sw_sts_lost         = 'x;
        force dut.sw_sts_stamp        = 'x;
        force dut.sw_sts_phase        = 'x;
        force dut.sw_sts_busy         = 'x;
        force dut.sw_sts_batches      = 'x;
      end
      @(sw_on);
    end
  end

  // ==========================================================================
  // Unknown-value monitor
  // ==========================================================================

  string   phase    = "power-on";
  bit      checking = 1'b0;
  string   phases [$];
  int      samples         [string];
  int      off_samples     [string];
  int      sw_unknown      [string];
  int      unknowns        [string];
  string   first_name      [string];
  realtime first_time      [string];
  int      signal_unknowns [string];

  task automatic check(string name, logic [255:0] value);
    samples[phase]++;
    if ($isunknown(value)) begin
      if (unknowns[phase] == 0) begin
        first_name[phase] = name;
        first_time[phase] = $realtime;
        $display("%0.1f ns  %s: %s is unknown (%h)", $realtime / 1ns, phase, name, value);
      end
      unknowns[phase]++;
      signal_unknowns[name]++;
    end
  endtask

  // Block outputs on their own clocks
  always @(negedge clk) begin
    if (checking) begin
      check("m_axis_tvalid", 256'(tvalid));
      check("m_axis_tlast", 256'(tlast));
      check("epoch_strobe", 256'(epoch_strobe));
      check("ctl_stopped", 256'(dut.ctl_stopped));
      check("cfg_req", 256'(dut.cfg_req));
      check("cs_ack", 256'(dut.cs_ack));
      check("dump_valid", 256'(dut.dump_valid));
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      check("pwr_sw_req", 256'(pwr_sw_req));
      check("s_apb_pready", 256'(pready));
      check("s_apb_pslverr", 256'(pslverr));
    end
  end

  // Flags of the partition's outputs at all times, their data and the clamps
  // themselves while VDD_SW is off. Dump data is qualified by dump_valid and
  // may be unknown while the partition is on and idle
  always @(negedge clk) begin
    if (checking) begin
      check("dump_first", 256'(dut.dump_first));
      check("dump_last", 256'(dut.dump_last));
      check("dump_partial", 256'(dut.dump_partial));
    end
    if (checking && !sw_on) begin
      off_samples[phase]++;
      if ($isunknown(dut.sw_dump_valid) && $isunknown(dut.sw_ctl_stopped)) begin
        sw_unknown[phase]++;
      end
      check("clamp u_iso_data", 256'(dut.u_isolation.held));
      check("clamp u_iso_stopped", 256'(dut.u_isolation.stopped_held));
      check("clamp u_iso_scan", 256'(dut.scan_held));
      check("cfg_addr", 256'(dut.cfg_addr));
      check("cs_rdata", 256'(dut.cs_rdata));
      check("dump_ch", 256'(dut.dump_ch));
      check("dump_lag", 256'(dut.dump_lag));
      check("dump_power", 256'(dut.dump_power));
      check("dump_stamp", 256'(dut.dump_stamp));
      check("sts_lost", 256'(dut.sts_lost));
      check("sts_stamp", 256'(dut.sts_stamp));
      check("sts_phase", 256'(dut.sts_phase));
      check("sts_busy", 256'(dut.sts_busy));
      check("sts_batches", 256'(dut.sts_batches));
    end
  end

  task automatic enter(string name);
    phase = name;
    phases.push_back(name);
    samples[name]     = 0;
    unknowns[name]    = 0;
    off_samples[name] = 0;
    sw_unknown[name]  = 0;
    $display("%0.1f ns  phase %s", $realtime / 1ns, name);
  endtask

  // ==========================================================================
  // APB
  // ==========================================================================

  task automatic apb_access(logic write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waits = 0;
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < WAIT_LIMIT);
    if (pready !== 1'b1) begin
      $error("APB access to %h never completed", addr);
    end
    rdata = prdata;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    apb_access(1'b1, addr, wdata, unused);
  endtask

  task automatic wait_status(int bit_index, logic value, string what);
    logic [31:0] status;
    int          polls = 0;
    do begin
      apb_access(1'b0, ADDR_STATUS, '0, status);
      polls++;
    end while (status[bit_index] !== value && polls < WAIT_LIMIT);
    if (status[bit_index] !== value) begin
      $error("%s: STATUS bit %0d never reached %b", what, bit_index, value);
    end
  endtask

  // Sequencer off: not powered, no sequence, regulator answered low
  task automatic wait_off(string what);
    wait_status(1, 1'b0, what);
    wait_status(0, 1'b0, what);
    wait (pwr_sw_ack === 1'b0);
    repeat (50) @(posedge pclk);
  endtask

  task automatic power_up_and_run(string name);
    enter(name);
    apb_write(ADDR_POWER, 32'h1);
    wait_status(0, 1'b1, "power-up");
    apb_write(ADDR_CTRL, 32'h1);
    wait_status(2, 1'b1, "start");
    repeat (3000) @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence of resets
  // ==========================================================================

  initial begin
    int failed;

    // Chip power-on: the reset ports fall just after time 0, once VDD_SW is
    // modelled off, so that the partition's flops stay unknown until its
    // first power-up
    enter("power-on");
    #1;
    rst_n        = 1'b0;
    presetn      = 1'b0;
    sample_rst_n = 1'b0;
    repeat (2) @(posedge pclk);
    checking = 1'b1;
    repeat (10) @(posedge pclk);
    rst_n        = 1'b1;
    presetn      = 1'b1;
    sample_rst_n = 1'b1;
    repeat (200) @(posedge pclk);

    power_up_and_run("VDD_SW power-up 1");

    enter("sample_rst_n");
    @(posedge sample_clk);
    sample_rst_n = 1'b0;
    repeat (4) @(posedge sample_clk);
    sample_rst_n = 1'b1;
    repeat (3000) @(posedge clk);

    enter("presetn");
    @(posedge pclk);
    #3;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    wait_off("presetn");

    power_up_and_run("VDD_SW power-up 2");

    enter("rst_n");
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    wait_off("rst_n");

    power_up_and_run("VDD_SW power-up 3");

    enter("POWER.ON cleared");
    apb_write(ADDR_POWER, 32'h0);
    wait_off("power-down");

    // Verdict per phase
    failed = 0;
    foreach (phases[index]) begin
      automatic string name = phases[index];
      if (off_samples[name] != sw_unknown[name]) begin
        $display("FAIL %s: partition outputs known in %0d of %0d cycles with VDD_SW off",
                 name, off_samples[name] - sw_unknown[name], off_samples[name]);
        failed++;
      end
      if (unknowns[name] == 0) begin
        $display("PASS %s: %0d samples, %0d with VDD_SW off, none unknown", name, samples[name], off_samples[name]);
      end else begin
        $display("FAIL %s: %0d samples, %0d with VDD_SW off, %0d unknown, first %s at %0.1f ns",
                 name, samples[name], off_samples[name], unknowns[name], first_name[name], first_time[name] / 1ns);
        failed++;
      end
    end
    foreach (signal_unknowns[name]) begin
      $display("UNKNOWN %s %0d", name, signal_unknowns[name]);
    end
    $display("FIGURE reset_xcheck_time_us %0.1f", $realtime / 1us);
    if (failed > 0) begin
      $error("unknown control outputs after %0d of %0d resets", failed, phases.size());
    end else begin
      $display("PASS all %0d resets", phases.size());
    end
    $finish;
  end

endmodule
