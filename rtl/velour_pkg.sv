// ============================================================================
// velour_pkg.sv
// Sizes and limits shared by both levels
// ============================================================================

package velour_pkg;

  // Sizing
  localparam int LAGS              = 48;
  localparam int CHANNELS          = 8;
  localparam int BATCH             = 32;
  localparam int BATCH_SLOTS       = 6;

  // Register limits
  localparam int MIN_EPOCH_CYCLES    = 7000;
  localparam int FLIGHT_EPOCH_CYCLES = 115000;
  localparam int DELAY_MIN           = 32;
  localparam int DELAY_MAX           = 4097 - LAGS;
  localparam logic [31:0] CODE_RATE_MAX = 32'h4000_0000;

  // Unit latencies
  localparam int GEN_LATENCY   = 7;
  localparam int CS_RD_LATENCY = 3;

endpackage
