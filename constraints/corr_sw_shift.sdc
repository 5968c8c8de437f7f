# ============================================================================
# corr_sw_shift.sdc
# Partition constraints, scan shift at 25 MHz
# ============================================================================
set constraints [file dirname [info script]]

set clk_period        40.0
set sample_clk_period 40.0
source $constraints/corr_sw_clocks.sdc

# ----------------------------------------------------------------------------
# Test logic
# ----------------------------------------------------------------------------
# Shift mode: resets straight from their ports, clock gates open.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: scan flops shift.
set_case_analysis 1 [get_ports scan_en]

source $constraints/corr_sw_ports.sdc

# ----------------------------------------------------------------------------
# Sample port (sample_clk)
# ----------------------------------------------------------------------------
# The top's 12 ns in shift, plus 0.5 ns as in functional mode.
set sample_inputs [get_ports {sample_i[*] sample_q[*]}]
set_input_delay {*}$sample_clk_outside -max 12.5 $sample_inputs
set_input_delay {*}$sample_clk_outside -min 0.0  $sample_inputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The top's 12 ns in shift, plus 1.0 ns as in functional mode.
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$clk_outside -max 13.0 $clk_scan_in
set_input_delay  {*}$clk_outside -min 0.0  $clk_scan_in
set_output_delay {*}$clk_outside -max 13.0 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0  $clk_scan_out

set_input_delay  {*}$sample_clk_outside -max 13.0 [get_ports {scan_in[6]}]
set_input_delay  {*}$sample_clk_outside -min 0.0  [get_ports {scan_in[6]}]
set_output_delay {*}$sample_clk_outside -max 13.0 [get_ports {scan_out[6]}]
set_output_delay {*}$sample_clk_outside -min 0.0  [get_ports {scan_out[6]}]

source $constraints/corr_sw_crossings.sdc
