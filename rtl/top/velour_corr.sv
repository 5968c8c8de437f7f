// ============================================================================
// velour_corr.sv
// Velour-CORR top level with the always-on logic
// ============================================================================

module velour_corr
  import velour_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic [1:0]  sample_i,
  input  logic [1:0]  sample_q,

  input  logic [11:0] s_apb_paddr,
  input  logic        s_apb_psel,
  input  logic        s_apb_penable,
  input  logic        s_apb_pwrite,
  input  logic [31:0] s_apb_pwdata,
  input  logic [3:0]  s_apb_pstrb,
  input  logic [2:0]  s_apb_pprot,
  output logic [31:0] s_apb_prdata,
  output logic        s_apb_pready,
  output logic        s_apb_pslverr,

  output logic        pwr_sw_req,
  input  logic        pwr_sw_ack,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic        epoch_strobe,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Port side
  logic        clk_b;
  logic        rst_n_b;
  logic        pclk_b;
  logic        presetn_b;
  logic        sample_clk_b;
  logic        sample_rst_n_b;
  logic [1:0]  sample_i_b;
  logic [1:0]  sample_q_b;
  logic [11:0] paddr_b;
  logic        psel_b;
  logic        penable_b;
  logic        pwrite_b;
  logic [31:0] pwdata_b;
  logic [3:0]  pstrb_b;
  logic [31:0] prdata_core;
  logic        pready_core;
  logic        pslverr_core;
  logic        pwr_req_core;
  logic        pwr_ack_b;
  logic [31:0] tdata_core;
  logic        tvalid_core;
  logic        tlast_core;
  logic        tready_b;
  logic        strobe;
  logic        early_strobe;
  logic        test_mode_b;
  logic        scan_en_b;
  logic        gate_test;
  logic [9:0]  scan_in_b;
  logic [9:0]  scan_out_core;

  // Resets
  logic        clk_rst_n;
  logic        clk_apb_rst_n;
  logic        clk_link_rst_n;
  logic        pclk_rst_n;
  logic        aon_rst_n;
  logic        pclk_both_rst_n;
  logic        partition_release;
  logic        sw_rst_n;
  logic        sw_sample_rst_n;
  logic        core_released;

  // Power and run control
  logic        power_on;
  logic        powered;
  logic        sequencing;
  logic        stopped;
  logic        clamp_req;
  logic        clamp_engaged;
  logic        run_req;
  logic        run_sync;
  logic        start;
  logic        idle;

  // Partition ports, partition side
  logic [6:0]  sw_scan_out;
  logic        sw_cfg_req;
  logic [5:0]  sw_cfg_addr;
  logic        sw_ctl_stopped;
  logic        sw_cs_ack;
  logic [31:0] sw_cs_rdata;
  logic        sw_dump_valid;
  logic [2:0]  sw_dump_ch;
  logic [5:0]  sw_dump_lag;
  logic [31:0] sw_dump_power;
  logic        sw_dump_first;
  logic        sw_dump_last;
  logic        sw_dump_partial;
  logic [31:0] sw_dump_stamp;
  logic [15:0] sw_sts_lost;
  logic [31:0] sw_sts_stamp;
  logic [9:0]  sw_sts_phase;
  logic [31:0] sw_sts_busy;
  logic [31:0] sw_sts_batches;

  // Partition ports, top side registers
  logic [6:0]  scan_held;
  logic        cfg_req;
  logic [5:0]  cfg_addr;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic        ctl_run;
  logic        ctl_epoch;
  logic        ctl_stopped;
  logic        cs_req;
  logic        cs_we;
  logic [10:0] cs_addr;
  logic [31:0] cs_wdata;
  logic        cs_ack;
  logic [31:0] cs_rdata;
  logic        dump_valid;
  logic [2:0]  dump_ch;
  logic [5:0]  dump_lag;
  logic [31:0] dump_power;
  logic        dump_first;
  logic        dump_last;
  logic        dump_partial;
  logic [31:0] dump_stamp;
  logic [15:0] sts_lost;
  logic [31:0] sts_stamp;
  logic [9:0]  sts_phase;
  logic [31:0] sts_busy;
  logic [31:0] sts_batches;

  // Register file
  logic [CHANNELS-1:0]        arm_req;
  logic [CHANNELS-1:0]        arm_ack;
  logic [CHANNELS-1:0][11:0]  stage_delay;
  logic [CHANNELS-1:0][31:0]  stage_doppler;
  logic [CHANNELS-1:0][11:0]  active_delay;
  logic [CHANNELS-1:0][31:0]  active_doppler;
  logic                       epoch_req;
  logic                       epoch_ack;
  logic [31:0]                epoch_cycles;
  logic [CHANNELS-1:0][31:0]  ch_cfg;
  logic [CHANNELS-1:0][31:0]  code_rate;
  logic [CHANNELS-1:0][31:0]  code_phase;
  logic [CHANNELS-1:0][31:0]  ca_state;
  logic [CHANNELS-1:0][31:0]  carr_phase;
  logic [7:0]                 incoh_epochs;
  logic                       cs_start;
  logic                       cs_cancel;
  logic                       cs_write;
  logic [10:0]                cs_word;
  logic [31:0]                cs_wdata_hold;
  logic                       cs_done;
  logic [31:0]                cs_result;
  logic                       snap_start;
  logic                       snap_cancel;
  logic [2:0]                 snap_select;
  logic                       snap_done;
  logic [31:0]                snap_data;

  // Incoherent sum and stream
  logic [1:0]                 full;
  logic [1:0][7:0]            sum_epochs;
  logic [1:0]                 sum_lost;
  logic [1:0]                 sum_saturated;
  logic [1:0]                 sum_partial;
  logic [1:0][31:0]           sum_stamp;
  logic                       read_en;
  logic                       read_buffer;
  logic [8:0]                 read_addr;
  logic [1:0][31:0]           read_data;
  logic                       release_en;
  logic                       release_buffer;
  logic [31:0]                dropped;
  logic [31:0]                discarded;

  // ==========================================================================
  // Port buffers
  // ==========================================================================

  // s_apb_pprot is ignored and has no buffer
  port_buffer #(.WIDTH(1))  u_buf_clk          (.in(clk),           .out(clk_b));
  port_buffer #(.WIDTH(1))  u_buf_rst_n        (.in(rst_n),         .out(rst_n_b));
  port_buffer #(.WIDTH(1))  u_buf_pclk         (.in(pclk),          .out(pclk_b));
  port_buffer #(.WIDTH(1))  u_buf_presetn      (.in(presetn),       .out(presetn_b));
  port_buffer #(.WIDTH(1))  u_buf_sample_clk   (.in(sample_clk),    .out(sample_clk_b));
  port_buffer #(.WIDTH(1))  u_buf_sample_rst_n (.in(sample_rst_n),  .out(sample_rst_n_b));
  port_buffer #(.WIDTH(2))  u_buf_sample_i     (.in(sample_i),      .out(sample_i_b));
  port_buffer #(.WIDTH(2))  u_buf_sample_q     (.in(sample_q),      .out(sample_q_b));
  port_buffer #(.WIDTH(12)) u_buf_paddr        (.in(s_apb_paddr),   .out(paddr_b));
  port_buffer #(.WIDTH(1))  u_buf_psel         (.in(s_apb_psel),    .out(psel_b));
  port_buffer #(.WIDTH(1))  u_buf_penable      (.in(s_apb_penable), .out(penable_b));
  port_buffer #(.WIDTH(1))  u_buf_pwrite       (.in(s_apb_pwrite),  .out(pwrite_b));
  port_buffer #(.WIDTH(32)) u_buf_pwdata       (.in(s_apb_pwdata),  .out(pwdata_b));
  port_buffer #(.WIDTH(4))  u_buf_pstrb        (.in(s_apb_pstrb),   .out(pstrb_b));
  port_buffer #(.WIDTH(32)) u_buf_prdata       (.in(prdata_core),   .out(s_apb_prdata));
  port_buffer #(.WIDTH(1))  u_buf_pready       (.in(pready_core),   .out(s_apb_pready));
  port_buffer #(.WIDTH(1))  u_buf_pslverr      (.in(pslverr_core),  .out(s_apb_pslverr));
  port_buffer #(.WIDTH(1))  u_buf_pwr_sw_req   (.in(pwr_req_core),  .out(pwr_sw_req));
  port_buffer #(.WIDTH(1))  u_buf_pwr_sw_ack   (.in(pwr_sw_ack),    .out(pwr_ack_b));
  port_buffer #(.WIDTH(32)) u_buf_tdata        (.in(tdata_core),    .out(m_axis_tdata));
  port_buffer #(.WIDTH(1))  u_buf_tvalid       (.in(tvalid_core),   .out(m_axis_tvalid));
  port_buffer #(.WIDTH(1))  u_buf_tlast        (.in(tlast_core),    .out(m_axis_tlast));
  port_buffer #(.WIDTH(1))  u_buf_tready       (.in(m_axis_tready), .out(tready_b));
  port_buffer #(.WIDTH(1))  u_buf_epoch_strobe (.in(strobe),        .out(epoch_strobe));
  port_buffer #(.WIDTH(1))  u_buf_test_mode    (.in(test_mode),     .out(test_mode_b));
  port_buffer #(.WIDTH(1))  u_buf_scan_en      (.in(scan_en),       .out(scan_en_b));
  port_buffer #(.WIDTH(10)) u_buf_scan_in      (.in(scan_in),       .out(scan_in_b));
  port_buffer #(.WIDTH(10)) u_buf_scan_out     (.in(scan_out_core), .out(scan_out));

  // Chains 7 to 9 are stitched by the flow
  assign scan_out_core = {3'b000, scan_held};

  // Clock gates pass the clock through scan and test capture
  assign gate_test = test_mode_b | scan_en_b;

  // ==========================================================================
  // Resets
  // ==========================================================================

  rst_sync u_clk_rst (
    .clk       (clk_b),
    .rst_in_n  (rst_n_b),
    .test_mode (test_mode_b),
    .rst_out_n (clk_rst_n)
  );

  rst_sync u_clk_apb_rst (
    .clk       (clk_b),
    .rst_in_n  (presetn_b),
    .test_mode (test_mode_b),
    .rst_out_n (clk_apb_rst_n)
  );

  rst_sync u_pclk_rst (
    .clk       (pclk_b),
    .rst_in_n  (presetn_b),
    .test_mode (test_mode_b),
    .rst_out_n (pclk_rst_n)
  );

  rst_sync u_aon_rst (
    .clk       (pclk_b),
    .rst_in_n  (rst_n_b),
    .test_mode (test_mode_b),
    .rst_out_n (aon_rst_n)
  );

  // clk receivers of pclk requests follow either reset, pclk state owned by the
  // sequencer follows either reset
  assign clk_link_rst_n  = clk_rst_n & clk_apb_rst_n;
  assign pclk_both_rst_n = pclk_rst_n & aon_rst_n;

  // Partition resets; corr_sw synchronizes them inside
  assign sw_rst_n        = rst_n_b & partition_release;
  assign sw_sample_rst_n = sample_rst_n_b & partition_release;

  // Copy of the partition's core reset synchronizer, seen back by the sequencer
  rst_sync u_core_monitor (
    .clk       (clk_b),
    .rst_in_n  (sw_rst_n),
    .test_mode (test_mode_b),
    .rst_out_n (core_released)
  );

  // ==========================================================================
  // Switched partition
  // ==========================================================================

  corr_sw u_sw (
    .clk          (clk_b),
    .sample_clk   (sample_clk_b),
    .rst_n        (sw_rst_n),
    .sample_rst_n (sw_sample_rst_n),
    .test_mode    (test_mode_b),
    .scan_en      (scan_en_b),
    .scan_in      (scan_in_b[6:0]),
    .scan_out     (sw_scan_out),
    .sample_i     (sample_i_b),
    .sample_q     (sample_q_b),
    .cfg_req      (sw_cfg_req),
    .cfg_addr     (sw_cfg_addr),
    .cfg_rdata    (cfg_rdata),
    .cfg_rvalid   (cfg_rvalid),
    .ctl_run      (ctl_run),
    .ctl_epoch    (ctl_epoch),
    .ctl_stopped  (sw_ctl_stopped),
    .cs_req       (cs_req),
    .cs_we        (cs_we),
    .cs_addr      (cs_addr),
    .cs_wdata     (cs_wdata),
    .cs_ack       (sw_cs_ack),
    .cs_rdata     (sw_cs_rdata),
    .dump_valid   (sw_dump_valid),
    .dump_ch      (sw_dump_ch),
    .dump_lag     (sw_dump_lag),
    .dump_power   (sw_dump_power),
    .dump_first   (sw_dump_first),
    .dump_last    (sw_dump_last),
    .dump_partial (sw_dump_partial),
    .dump_stamp   (sw_dump_stamp),
    .sts_lost     (sw_sts_lost),
    .sts_stamp    (sw_sts_stamp),
    .sts_phase    (sw_sts_phase),
    .sts_busy     (sw_sts_busy),
    .sts_batches  (sw_sts_batches)
  );

  isolation u_isolation (
    .clk             (clk_b),
    .rst_n           (clk_rst_n),
    .test_mode       (test_mode_b),
    .clamp_req       (clamp_req),
    .clamp_engaged   (clamp_engaged),
    .sw_scan_out     (sw_scan_out),
    .sw_cfg_req      (sw_cfg_req),
    .sw_cfg_addr     (sw_cfg_addr),
    .sw_ctl_stopped  (sw_ctl_stopped),
    .sw_cs_ack       (sw_cs_ack),
    .sw_cs_rdata     (sw_cs_rdata),
    .sw_dump_valid   (sw_dump_valid),
    .sw_dump_ch      (sw_dump_ch),
    .sw_dump_lag     (sw_dump_lag),
    .sw_dump_power   (sw_dump_power),
    .sw_dump_first   (sw_dump_first),
    .sw_dump_last    (sw_dump_last),
    .sw_dump_partial (sw_dump_partial),
    .sw_dump_stamp   (sw_dump_stamp),
    .sw_sts_lost     (sw_sts_lost),
    .sw_sts_stamp    (sw_sts_stamp),
    .sw_sts_phase    (sw_sts_phase),
    .sw_sts_busy     (sw_sts_busy),
    .sw_sts_batches  (sw_sts_batches),
    .scan_out        (scan_held),
    .cfg_req         (cfg_req),
    .cfg_addr        (cfg_addr),
    .ctl_stopped     (ctl_stopped),
    .cs_ack          (cs_ack),
    .cs_rdata        (cs_rdata),
    .dump_valid      (dump_valid),
    .dump_ch         (dump_ch),
    .dump_lag        (dump_lag),
    .dump_power      (dump_power),
    .dump_first      (dump_first),
    .dump_last       (dump_last),
    .dump_partial    (dump_partial),
    .dump_stamp      (dump_stamp),
    .sts_lost        (sts_lost),
    .sts_stamp       (sts_stamp),
    .sts_phase       (sts_phase),
    .sts_busy        (sts_busy),
    .sts_batches     (sts_batches)
  );

  // ==========================================================================
  // pclk: registers and power sequencing
  // ==========================================================================

  apb_regfile u_regfile (
    .pclk          (pclk_b),
    .rst_n         (pclk_rst_n),
    .aon_rst_n     (aon_rst_n),
    .both_rst_n    (pclk_both_rst_n),
    .test_enable   (gate_test),
    .paddr         (paddr_b),
    .psel          (psel_b),
    .penable       (penable_b),
    .pwrite        (pwrite_b),
    .pwdata        (pwdata_b),
    .pstrb         (pstrb_b),
    .prdata        (prdata_core),
    .pready        (pready_core),
    .pslverr       (pslverr_core),
    .powered       (powered),
    .sequencing    (sequencing),
    .power_on      (power_on),
    .stopped       (stopped),
    .clk_ready     (clk_rst_n),
    .run_ack       (ctl_run),
    .idle          (idle),
    .run_req       (run_req),
    .arm_req       (arm_req),
    .arm_ack       (arm_ack),
    .stage_delay   (stage_delay),
    .stage_doppler (stage_doppler),
    .epoch_req     (epoch_req),
    .epoch_ack     (epoch_ack),
    .epoch_cycles  (epoch_cycles),
    .ch_cfg        (ch_cfg),
    .code_rate     (code_rate),
    .code_phase    (code_phase),
    .ca_state      (ca_state),
    .carr_phase    (carr_phase),
    .incoh_epochs  (incoh_epochs),
    .cs_start      (cs_start),
    .cs_cancel     (cs_cancel),
    .cs_write      (cs_write),
    .cs_addr       (cs_word),
    .cs_wdata      (cs_wdata_hold),
    .cs_done       (cs_done),
    .cs_rdata      (cs_result),
    .snap_start    (snap_start),
    .snap_cancel   (snap_cancel),
    .snap_select   (snap_select),
    .snap_done     (snap_done),
    .snap_data     (snap_data)
  );

  power_sequencer u_power_sequencer (
    .pclk              (pclk_b),
    .rst_n             (pclk_both_rst_n),
    .aon_rst_n         (aon_rst_n),
    .test_mode         (test_mode_b),
    .power_on          (power_on),
    .stopped           (stopped),
    .pwr_ack           (pwr_ack_b),
    .clamp_engaged     (clamp_engaged),
    .core_released     (core_released),
    .pwr_req           (pwr_req_core),
    .partition_release (partition_release),
    .clamp_req         (clamp_req),
    .powered           (powered),
    .sequencing        (sequencing)
  );

  // ==========================================================================
  // pclk to clk crossings
  // ==========================================================================

  cs_bridge u_cs_bridge (
    .pclk      (pclk_b),
    .p_rst_n   (pclk_rst_n),
    .aon_rst_n (aon_rst_n),
    .start     (cs_start),
    .cancel    (cs_cancel),
    .write     (cs_write),
    .addr      (cs_word),
    .wdata     (cs_wdata_hold),
    .done      (cs_done),
    .rdata     (cs_result),
    .clk       (clk_b),
    .c_rst_n   (clk_link_rst_n),
    .ack_in    (cs_ack),
    .rdata_in  (cs_rdata),
    .cs_req    (cs_req),
    .cs_we     (cs_we),
    .cs_addr   (cs_addr),
    .cs_wdata  (cs_wdata)
  );

  status_snapshot u_status_snapshot (
    .pclk      (pclk_b),
    .p_rst_n   (pclk_rst_n),
    .aon_rst_n (aon_rst_n),
    .start     (snap_start),
    .cancel    (snap_cancel),
    .select    (snap_select),
    .done      (snap_done),
    .data      (snap_data),
    .clk       (clk_b),
    .c_rst_n   (clk_link_rst_n),
    .lost      (sts_lost),
    .dropped   (dropped),
    .discarded (discarded),
    .stamp     (sts_stamp),
    .phase     (sts_phase),
    .busy      (sts_busy),
    .batches   (sts_batches)
  );

  // ==========================================================================
  // clk: timebase, steering, run control, config port
  // ==========================================================================

  epoch_timebase u_epoch_timebase (
    .clk          (clk_b),
    .rst_n        (clk_rst_n),
    .link_rst_n   (clk_link_rst_n),
    .commit_req   (epoch_req),
    .epoch_cycles (epoch_cycles),
    .commit_ack   (epoch_ack),
    .strobe       (strobe),
    .early_strobe (early_strobe)
  );

  steering u_steering (
    .clk            (clk_b),
    .rst_n          (clk_rst_n),
    .link_rst_n     (clk_link_rst_n),
    .test_enable    (gate_test),
    .strobe         (strobe),
    .arm_req        (arm_req),
    .stage_delay    (stage_delay),
    .stage_doppler  (stage_doppler),
    .arm_ack        (arm_ack),
    .active_delay   (active_delay),
    .active_doppler (active_doppler)
  );

  run_control u_run_control (
    .clk        (clk_b),
    .rst_n      (clk_rst_n),
    .link_rst_n (clk_link_rst_n),
    .run_req    (run_req),
    .strobe     (early_strobe),
    .stopped    (ctl_stopped),
    .run_sync   (run_sync),
    .ctl_run    (ctl_run),
    .ctl_epoch  (ctl_epoch),
    .start      (start),
    .idle       (idle)
  );

  config_port u_config_port (
    .clk            (clk_b),
    .rst_n          (clk_rst_n),
    .test_enable    (gate_test),
    .req            (cfg_req),
    .addr           (cfg_addr),
    .run            (run_sync),
    .ch_cfg         (ch_cfg),
    .code_rate      (code_rate),
    .code_phase     (code_phase),
    .ca_state       (ca_state),
    .carr_phase     (carr_phase),
    .active_delay   (active_delay),
    .active_doppler (active_doppler),
    .rvalid         (cfg_rvalid),
    .rdata          (cfg_rdata)
  );

  // ==========================================================================
  // clk: incoherent sum and stream
  // ==========================================================================

  incoherent_sum u_incoherent_sum (
    .clk            (clk_b),
    .rst_n          (clk_rst_n),
    .dump_valid     (dump_valid),
    .dump_ch        (dump_ch),
    .dump_lag       (dump_lag),
    .dump_power     (dump_power),
    .dump_first     (dump_first),
    .dump_last      (dump_last),
    .dump_partial   (dump_partial),
    .dump_stamp     (dump_stamp),
    .stopped        (ctl_stopped),
    .lost           (sts_lost),
    .start          (start),
    .incoh_epochs   (incoh_epochs),
    .full           (full),
    .sum_epochs     (sum_epochs),
    .sum_lost       (sum_lost),
    .sum_saturated  (sum_saturated),
    .sum_partial    (sum_partial),
    .sum_stamp      (sum_stamp),
    .read_en        (read_en),
    .read_buffer    (read_buffer),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .release_en     (release_en),
    .release_buffer (release_buffer),
    .dropped        (dropped),
    .discarded      (discarded)
  );

  stream_out u_stream_out (
    .clk            (clk_b),
    .rst_n          (clk_rst_n),
    .test_enable    (gate_test),
    .full           (full),
    .sum_epochs     (sum_epochs),
    .sum_lost       (sum_lost),
    .sum_saturated  (sum_saturated),
    .sum_partial    (sum_partial),
    .sum_stamp      (sum_stamp),
    .read_en        (read_en),
    .read_buffer    (read_buffer),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .release_en     (release_en),
    .release_buffer (release_buffer),
    .tdata          (tdata_core),
    .tvalid         (tvalid_core),
    .tlast          (tlast_core),
    .tready         (tready_b)
  );

endmodule
