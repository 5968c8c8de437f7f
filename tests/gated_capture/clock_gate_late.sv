// ============================================================================
// clock_gate_late.sv
// Clock gate whose edge follows same-step register updates
// ============================================================================

// The gated clock is written with a nonblocking assignment, so its edge falls
// after the registers that step on the same clk edge. A register behind it
// that takes a value stepped on that edge sees the new value.
module clock_gate (
  input  logic enable,
  input  logic test_enable,
  input  logic clk,
  output logic gclk
);

  logic open;

  always_latch begin
    if (!clk) begin
      open = enable | test_enable;
    end
  end

  always @(clk or open) begin
    gclk <= clk & open;
  end

endmodule
