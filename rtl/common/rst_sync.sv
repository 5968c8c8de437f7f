// ============================================================================
// rst_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  // Asynchronous assert, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // In test mode the port drives the reset directly so that scan shift never
  // pulses it. The bypass is a kit cell, so that synthesis keeps the raw reset
  // out of the logic behind the synchronizer
  sg13g2_mux2_1 u_bypass (
    .A0 (stages[1]),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
