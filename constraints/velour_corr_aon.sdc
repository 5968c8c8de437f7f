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
# Each clamp is one kit gate per bit inside an iso_and or iso_or wrapper, with
# the partition's output on pin A and the clamp enable on pin B. With VDD_SW
# off the A pins carry nothing, so paths through them are false and only the
# enables are timed. The power sequencer lowers the supply request only behind
# engaged clamps and opens them only after power-up and the partition's reset,
# which its assertions check in every testbench run.
set clamp_and [get_cells -hierarchical *g_bit*u_cell -filter "ref_name == sg13g2_and2_1"]
set clamp_or  [get_cells -hierarchical *g_bit*u_cell -filter "ref_name == sg13g2_or2_1"]
set_false_path -through [get_pins -of_objects $clamp_and -filter "lib_pin_name == A"]
set_false_path -through [get_pins -of_objects $clamp_or  -filter "lib_pin_name == A"]

source $constraints/velour_corr_ports.sdc
source $constraints/velour_corr_crossings.sdc
