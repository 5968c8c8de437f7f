# ============================================================================
# velour_corr_func.sdc
# Top-level constraints, functional mode
# ============================================================================
set constraints [file dirname [info script]]

set clk_period        8.695
set pclk_period       20.0
set sample_clk_period 81.459
source $constraints/velour_corr_clocks.sdc

# ----------------------------------------------------------------------------
# Test logic
# ----------------------------------------------------------------------------
# Functional mode: reset bypasses, sequencer overrides and clock gate test
# enables off.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flops capture.
set_case_analysis 0 [get_ports scan_en]

source $constraints/velour_corr_ports.sdc
source $constraints/velour_corr_crossings.sdc
