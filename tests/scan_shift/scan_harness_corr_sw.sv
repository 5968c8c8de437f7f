// ============================================================================
// scan_harness_corr_sw.sv
// Partition held in scan shift for the chain test
// ============================================================================

module scan_harness (
  input  logic       shift_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [9:0] scan_in,
  output logic [9:0] scan_out
);

  assign scan_out[9:7] = 3'b000;

  corr_sw dut (
    .clk          (shift_clk),
    .sample_clk   (shift_clk),
    .rst_n        (1'b1),
    .sample_rst_n (1'b1),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6:0]),
    .scan_out     (scan_out[6:0]),
    .sample_i     (2'b00),
    .sample_q     (2'b00),
    .cfg_req      (),
    .cfg_addr     (),
    .cfg_rdata    (32'h0000_0000),
    .cfg_rvalid   (1'b0),
    .ctl_run      (1'b0),
    .ctl_epoch    (1'b0),
    .ctl_stopped  (),
    .cs_req       (1'b0),
    .cs_we        (1'b0),
    .cs_addr      (11'h000),
    .cs_wdata     (32'h0000_0000),
    .cs_ack       (),
    .cs_rdata     (),
    .dump_valid   (),
    .dump_ch      (),
    .dump_lag     (),
    .dump_power   (),
    .dump_first   (),
    .dump_last    (),
    .dump_partial (),
    .dump_stamp   (),
    .sts_lost     (),
    .sts_stamp    (),
    .sts_phase    (),
    .sts_busy     (),
    .sts_batches  ()
  );

endmodule
