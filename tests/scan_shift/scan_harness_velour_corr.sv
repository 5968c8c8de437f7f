// ============================================================================
// scan_harness_velour_corr.sv
// Top level held in scan shift for the chain test
// ============================================================================

module scan_harness (
  input  logic       shift_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [9:0] scan_in,
  output logic [9:0] scan_out
);

  velour_corr dut (
    .clk           (shift_clk),
    .rst_n         (1'b1),
    .pclk          (shift_clk),
    .presetn       (1'b1),
    .sample_clk    (shift_clk),
    .sample_rst_n  (1'b1),
    .sample_i      (2'b00),
    .sample_q      (2'b00),
    .s_apb_paddr   (12'h000),
    .s_apb_psel    (1'b0),
    .s_apb_penable (1'b0),
    .s_apb_pwrite  (1'b0),
    .s_apb_pwdata  (32'h0000_0000),
    .s_apb_pstrb   (4'h0),
    .s_apb_pprot   (3'b000),
    .s_apb_prdata  (),
    .s_apb_pready  (),
    .s_apb_pslverr (),
    .pwr_sw_req    (),
    .pwr_sw_ack    (1'b0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (1'b0),
    .epoch_strobe  (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
