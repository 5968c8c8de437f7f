// ============================================================================
// corr_sw.sv
// Switched-domain correlator partition
// ============================================================================

module corr_sw
  import velour_pkg::BATCH;
#(
  parameter int LAGS = velour_pkg::LAGS
) (
  input  logic        clk,
  input  logic        sample_clk,
  input  logic        rst_n,
  input  logic        sample_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [6:0]  scan_in,
  output logic [6:0]  scan_out,

  input  logic [1:0]  sample_i,
  input  logic [1:0]  sample_q,

  output logic        cfg_req,
  output logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_rvalid,

  input  logic        ctl_run,
  input  logic        ctl_epoch,
  output logic        ctl_stopped,

  input  logic        cs_req,
  input  logic        cs_we,
  input  logic [10:0] cs_addr,
  input  logic [31:0] cs_wdata,
  output logic        cs_ack,
  output logic [31:0] cs_rdata,

  output logic        dump_valid,
  output logic [2:0]  dump_ch,
  output logic [5:0]  dump_lag,
  output logic [31:0] dump_power,
  output logic        dump_first,
  output logic        dump_last,
  output logic        dump_partial,
  output logic [31:0] dump_stamp,

  output logic [15:0] sts_lost,
  output logic [31:0] sts_stamp,
  output logic [9:0]  sts_phase,
  output logic [31:0] sts_busy,
  output logic [31:0] sts_batches
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic               core_rst_n;
  logic               sample_side_rst_n;
  logic               gate_test;

  logic [31:0]        cfg_rdata_in;
  logic               cfg_rvalid_in;
  logic               ctl_run_in;
  logic               ctl_epoch_in;
  logic               cs_req_in;
  logic               cs_we_in;
  logic [10:0]        cs_addr_in;
  logic [31:0]        cs_wdata_in;

  logic               seq_cfg_req;
  logic [5:0]         seq_cfg_addr;
  logic               seq_stopped;
  logic               store_cs_ack;
  logic [31:0]        store_cs_rdata;

  logic               sample_ready;
  logic               fifo_valid;
  logic [3:0]         fifo_data;
  logic               fifo_mark;
  logic               fifo_pop;
  logic               sampling;
  logic               batch_ready;
  logic [4*BATCH-1:0] batch_data;
  logic [31:0]        batch_stamp;
  logic               batch_take;
  logic [15:0]        lost;

  logic               load_valid;
  logic [2:0]         load_ch;
  logic [2:0]         load_field;
  logic [31:0]        load_data;
  logic               gen_start;
  logic [2:0]         gen_ch;
  logic [6:0]         position;
  logic               rep_valid;
  logic [4:0]         rep_index;
  logic [2:0]         rep_ch;
  logic [1:0]         rep_code;
  logic [2:0]         rep_phase;
  logic               code_rd_en;
  logic [8:0]         code_rd_row;
  logic [63:0]        code_rd_b;
  logic [63:0]        code_rd_c;

  logic [3:0]         round_sample;
  logic               w_valid;
  logic signed [4:0]  w_i;
  logic signed [4:0]  w_q;

  logic               tap_swap;
  logic               zero_start;
  logic               writeback;
  logic [2:0]         slot_ch;
  logic               store_go;
  logic [1:0]         store_mode;
  logic [2:0]         store_ch;
  logic               prefetch;
  logic [2:0]         prefetch_ch;
  logic [12:0]        prefetch_start;
  logic               prefetch_full;

  logic               read_valid;
  logic [2:0]         read_ch;
  logic [7:0]         read_address;
  logic [31:0]        read_data;
  logic [1:0]         head_sample;
  logic               shadow_tap_load;
  logic [2*LAGS-1:0]  shadow_taps;

  logic               writeback_valid;
  logic [7:0]         writeback_address;
  logic [31:0]        writeback_data_0;
  logic [31:0]        writeback_data_1;
  logic [31:0]        reload_data_0;
  logic [31:0]        reload_data_1;
  logic               word_valid;
  logic [31:0]        word;
  logic [2:0]         word_ch;
  logic [5:0]         word_lag;

  logic [31:0]        epoch_stamp;
  logic               epoch_partial;
  logic [9:0]         seq_phase;
  logic [31:0]        seq_busy;
  logic [31:0]        seq_batches;

  logic               power_valid;
  logic [2:0]         power_ch;
  logic [5:0]         power_lag;
  logic [31:0]        power_word;
  logic               power_first;
  logic               power_last;
  logic               power_partial;
  logic [31:0]        power_stamp;

  // --------------------------------------------------------------------------
  // Resets and test
  // --------------------------------------------------------------------------

  rst_sync u_rst_sync_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  rst_sync u_rst_sync_sample (
    .clk       (sample_clk),
    .rst_in_n  (sample_rst_n),
    .test_mode (test_mode),
    .rst_out_n (sample_side_rst_n)
  );

  assign gate_test = test_mode | scan_en;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_rvalid_in <= 1'b0;
      ctl_run_in    <= 1'b0;
      ctl_epoch_in  <= 1'b0;
      cs_req_in     <= 1'b0;
      cs_we_in      <= 1'b0;
      cs_addr_in    <= '0;
    end else begin
      cfg_rvalid_in <= cfg_rvalid;
      ctl_run_in    <= ctl_run;
      ctl_epoch_in  <= ctl_epoch;
      cs_req_in     <= cs_req;
      cs_we_in      <= cs_we;
      cs_addr_in    <= cs_addr;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata_in <= cfg_rdata;
    cs_wdata_in  <= cs_wdata;
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_req      <= 1'b0;
      cfg_addr     <= '0;
      ctl_stopped  <= 1'b1;
      cs_ack       <= 1'b0;
      cs_rdata     <= '0;
      dump_valid   <= 1'b0;
      dump_ch      <= '0;
      dump_lag     <= '0;
      dump_power   <= '0;
      dump_first   <= 1'b0;
      dump_last    <= 1'b0;
      dump_partial <= 1'b0;
      dump_stamp   <= '0;
      sts_lost     <= '0;
      sts_stamp    <= '0;
      sts_phase    <= '0;
      sts_busy     <= '0;
      sts_batches  <= '0;
    end else begin
      cfg_req      <= seq_cfg_req;
      cfg_addr     <= seq_cfg_addr;
      ctl_stopped  <= seq_stopped;
      cs_ack       <= store_cs_ack;
      cs_rdata     <= store_cs_rdata;
      dump_valid   <= power_valid;
      dump_ch      <= power_ch;
      dump_lag     <= power_lag;
      dump_power   <= power_word;
      dump_first   <= power_valid && power_first;
      dump_last    <= power_valid && power_last;
      dump_partial <= power_valid && power_partial;
      dump_stamp   <= power_stamp;
      sts_lost     <= lost;
      sts_stamp    <= epoch_stamp;
      sts_phase    <= seq_phase;
      sts_busy     <= seq_busy;
      sts_batches  <= seq_batches;
    end
  end

  // --------------------------------------------------------------------------
  // Sample side
  // --------------------------------------------------------------------------

  sample_fifo u_sample_fifo (
    .sample_clk   (sample_clk),
    .sample_rst_n (sample_side_rst_n),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .enable       (sampling),
    .sample_ready (sample_ready),
    .rd_valid     (fifo_valid),
    .rd_data      (fifo_data),
    .rd_mark      (fifo_mark),
    .rd_pop       (fifo_pop)
  );

  batch_buffer u_batch_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (gate_test),
    .fifo_valid  (fifo_valid),
    .fifo_data   (fifo_data),
    .fifo_mark   (fifo_mark),
    .fifo_pop    (fifo_pop),
    .run         (sampling),
    .batch_ready (batch_ready),
    .batch_data  (batch_data),
    .batch_stamp (batch_stamp),
    .batch_pop   (batch_take),
    .lost        (lost)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  corr_sequencer #(
    .LAGS (LAGS)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ctl_run        (ctl_run_in),
    .ctl_epoch      (ctl_epoch_in),
    .ctl_stopped    (seq_stopped),
    .sample_ready   (sample_ready),
    .cfg_req        (seq_cfg_req),
    .cfg_addr       (seq_cfg_addr),
    .cfg_rvalid     (cfg_rvalid_in),
    .cfg_rdata      (cfg_rdata_in),
    .load_valid     (load_valid),
    .load_ch        (load_ch),
    .load_field     (load_field),
    .load_data      (load_data),
    .gen_start      (gen_start),
    .gen_ch         (gen_ch),
    .position       (position),
    .sampling       (sampling),
    .batch_ready    (batch_ready),
    .batch_stamp    (batch_stamp),
    .batch_take     (batch_take),
    .tap_swap       (tap_swap),
    .zero_start     (zero_start),
    .writeback      (writeback),
    .slot_ch        (slot_ch),
    .store_go       (store_go),
    .store_mode     (store_mode),
    .store_ch       (store_ch),
    .prefetch       (prefetch),
    .prefetch_ch    (prefetch_ch),
    .prefetch_start (prefetch_start),
    .prefetch_full  (prefetch_full),
    .epoch_stamp    (epoch_stamp),
    .epoch_partial  (epoch_partial),
    .sts_phase      (seq_phase),
    .sts_busy       (seq_busy),
    .sts_batches    (seq_batches)
  );

  // --------------------------------------------------------------------------
  // Replica
  // --------------------------------------------------------------------------

  replica_gen u_replica_gen (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (gate_test),
    .load_valid  (load_valid),
    .load_ch     (load_ch),
    .load_field  (load_field),
    .load_data   (load_data),
    .gen_start   (gen_start),
    .gen_ch      (gen_ch),
    .rep_valid   (rep_valid),
    .rep_index   (rep_index),
    .rep_ch      (rep_ch),
    .rep_code    (rep_code),
    .rep_phase   (rep_phase),
    .cs_rd_en    (code_rd_en),
    .cs_rd_row   (code_rd_row),
    .cs_rd_b     (code_rd_b),
    .cs_rd_c     (code_rd_c)
  );

  code_store u_code_store (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .cs_req   (cs_req_in),
    .cs_we    (cs_we_in),
    .cs_addr  (cs_addr_in),
    .cs_wdata (cs_wdata_in),
    .cs_ack   (store_cs_ack),
    .cs_rdata (store_cs_rdata),
    .rd_en    (code_rd_en),
    .rd_row   (code_rd_row),
    .rd_b     (code_rd_b),
    .rd_c     (code_rd_c)
  );

  delay_line u_delay_line (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rep_valid    (rep_valid),
    .rep_index    (rep_index),
    .rep_ch       (rep_ch),
    .rep_code     (rep_code),
    .position     (position),
    .read_valid   (read_valid),
    .read_ch      (read_ch),
    .read_address (read_address),
    .read_data    (read_data)
  );

  replica_window #(
    .LAGS (LAGS)
  ) u_replica_window (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .prefetch        (prefetch),
    .prefetch_ch     (prefetch_ch),
    .prefetch_start  (prefetch_start),
    .prefetch_full   (prefetch_full),
    .read_valid      (read_valid),
    .read_ch         (read_ch),
    .read_address    (read_address),
    .read_data       (read_data),
    .tap_swap        (tap_swap),
    .head_sample     (head_sample),
    .shadow_tap_load (shadow_tap_load),
    .shadow_taps     (shadow_taps)
  );

  // --------------------------------------------------------------------------
  // Wipe-off and lanes
  // --------------------------------------------------------------------------

  sample_select u_sample_select (
    .clk        (clk),
    .take       (batch_take),
    .batch_data (batch_data),
    .index      (rep_index),
    .sample     (round_sample)
  );

  carrier_wipe u_carrier_wipe (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (rep_valid),
    .sample    (round_sample),
    .phase_idx (rep_phase),
    .out_valid (w_valid),
    .w_i       (w_i),
    .w_q       (w_q)
  );

  lane_array #(
    .LAGS (LAGS)
  ) u_lane_array (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (gate_test),
    .w_valid           (w_valid),
    .w_i               (w_i),
    .w_q               (w_q),
    .tap_swap          (tap_swap),
    .zero_start        (zero_start),
    .writeback         (writeback),
    .slot_ch           (slot_ch),
    .head_sample       (head_sample),
    .shadow_tap_load   (shadow_tap_load),
    .shadow_taps       (shadow_taps),
    .reload_data_0     (reload_data_0),
    .reload_data_1     (reload_data_1),
    .writeback_valid   (writeback_valid),
    .writeback_address (writeback_address),
    .writeback_data_0  (writeback_data_0),
    .writeback_data_1  (writeback_data_1)
  );

  coherent_store #(
    .LAGS (LAGS)
  ) u_coherent_store (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .store_go          (store_go),
    .store_mode        (store_mode),
    .store_ch          (store_ch),
    .writeback_valid   (writeback_valid),
    .writeback_address (writeback_address),
    .writeback_data_0  (writeback_data_0),
    .writeback_data_1  (writeback_data_1),
    .reload_data_0     (reload_data_0),
    .reload_data_1     (reload_data_1),
    .word_valid        (word_valid),
    .word              (word),
    .word_ch           (word_ch),
    .word_lag          (word_lag)
  );

  dump_power #(
    .LAGS (LAGS)
  ) u_dump_power (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .word_valid    (word_valid),
    .word          (word),
    .word_ch       (word_ch),
    .word_lag      (word_lag),
    .epoch_stamp   (epoch_stamp),
    .epoch_partial (epoch_partial),
    .dump_valid    (power_valid),
    .dump_ch       (power_ch),
    .dump_lag      (power_lag),
    .dump_power    (power_word),
    .dump_first    (power_first),
    .dump_last     (power_last),
    .dump_partial  (power_partial),
    .dump_stamp    (power_stamp)
  );

endmodule
