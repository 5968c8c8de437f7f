// ============================================================================
// switched_cells.sv
// Partition flop and clock-gate models on VDD_SW
// ============================================================================

`timescale 1ns / 10ps

package switched_supply_pkg;

  // Driven by the testbench. vdd_sw is high while VDD_SW is good, clock_on
  // follows it once every partition clock is low, and loss toggles at each
  // power-down
  logic vdd_sw   = 1'b0;
  logic clock_on = 1'b0;
  logic loss     = 1'b0;

endpackage

// ============================================================================
// Scan flop with asynchronous reset
// ============================================================================

// Built from the kit's tables, which the simulator evaluates far faster than
// a procedural model. A change on the notifier input sets the state unknown,
// so loss drives it. The clock is held low and the reset ignored while the
// supply is off, so that nothing reloads the state before power-up.
module switched_sdfrbpq (
  output Q,
  input  CLK,
  input  D,
  input  RESET_B,
  input  SCD,
  input  SCE
);

  wire loss     = switched_supply_pkg::loss;
  wire supply   = switched_supply_pkg::vdd_sw;
  wire clock_on = switched_supply_pkg::clock_on;
  wire data;
  wire clock;
  wire reset_level;
  wire reset;
  wire state;

  ihp_mux2 (data, D, SCD, SCE);
  and (clock, CLK, clock_on);
  not (reset_level, RESET_B);
  and (reset, reset_level, supply);
  ihp_dff_r (state, loss, clock, data, reset, 1'b0);
  buf (Q, state);

endmodule

// ============================================================================
// Clock gate: latch open while CLK is low, AND on the output
// ============================================================================

module switched_slgcp (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  wire loss     = switched_supply_pkg::loss;
  wire clock_on = switched_supply_pkg::clock_on;
  wire clock_low;
  wire open;
  wire request;
  wire enable;

  not (clock_low, CLK);
  and (open, clock_low, clock_on);
  or (request, GATE, SCE);
  ihp_latch (enable, loss, open, request);
  and (GCLK, CLK, enable);

endmodule
