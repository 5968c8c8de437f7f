// ============================================================================
// clock_gate.sv
// Latch-based clock gate with test enable
// ============================================================================

module clock_gate (
  input  logic enable,
  input  logic test_enable,
  input  logic clk,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (test_enable),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
