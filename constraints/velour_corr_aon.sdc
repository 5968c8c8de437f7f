# ============================================================================
# velour_corr_aon.sdc
# Top-level constraints, switched domain off
# ============================================================================
set constraints [file dirname [info script]]

set clk_period        8.695
set pclk_period       20.0
set sample_clk_period 81.459
source $constraints/velour_corr_clocks.sdc

# ----------------------------------------------------------------------------
# Test logic
# ----------------------------------------------------------------------------
# Always-on mode is a functional mode: reset bypasses, sequencer overrides and
# clock gate test enables off.
set_case_analysis 0 [get_ports test_mode]

# Always-on mode is a functional mode: scan flops capture.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clamps
# ----------------------------------------------------------------------------
# Each clamp is one kit gate per bit inside an iso_and or iso_or wrapper. The
# gate's B pin carries the inverted clamp enable (AND) or the enable itself
# (OR). Holding them engaged ties every partition output to its idle value, so
# nothing is timed out of the switched domain while VDD_SW is off.
set clamp_and [get_cells -hierarchical *g_bit*u_cell -filter "ref_name == sg13g2_and2_1"]
set clamp_or  [get_cells -hierarchical *g_bit*u_cell -filter "ref_name == sg13g2_or2_1"]
set_case_analysis 0 [get_pins -of_objects $clamp_and -filter "lib_pin_name == B"]
set_case_analysis 1 [get_pins -of_objects $clamp_or  -filter "lib_pin_name == B"]

source $constraints/velour_corr_ports.sdc
source $constraints/velour_corr_crossings.sdc
