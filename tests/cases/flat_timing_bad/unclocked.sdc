# ============================================================================
# unclocked.sdc
# Functional clocks without pclk
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# pclk is left out, so the register file and the power sequencer have no
# clock.
create_clock -name clk        -period 8.695  [get_ports clk]
create_clock -name sample_clk -period 81.459 [get_ports sample_clk]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Test logic
# ----------------------------------------------------------------------------
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
