// ============================================================================
// port_buffer.sv
// Kit buffer cells on a top-level port
// ============================================================================

module port_buffer #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_buf_4 u_cell (
      .A (in[i]),
      .X (out[i])
    );
  end

endmodule
