// ============================================================================
// iso_or.sv
// Isolation clamp to 1, one OR cell per bit
// ============================================================================

module iso_or #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in,
  input  logic             clamp,
  output logic [WIDTH-1:0] out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_or2_1 u_cell (
      .A (in[i]),
      .B (clamp),
      .X (out[i])
    );
  end

endmodule
