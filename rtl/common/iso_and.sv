// ============================================================================
// iso_and.sv
// Isolation clamp to 0, one AND cell per bit
// ============================================================================

module iso_and #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in,
  input  logic             clamp,
  output logic [WIDTH-1:0] out
);

  logic pass;

  assign pass = ~clamp;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_and2_1 u_cell (
      .A (in[i]),
      .B (pass),
      .X (out[i])
    );
  end

endmodule
