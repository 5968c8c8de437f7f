# ============================================================================
# corr_sw_func.sdc
# Partition constraints, functional mode
# ============================================================================
set constraints [file dirname [info script]]

set clk_period        8.695
set sample_clk_period 81.459
source $constraints/corr_sw_clocks.sdc

# ----------------------------------------------------------------------------
# Test logic
# ----------------------------------------------------------------------------
# Functional mode: reset bypasses and clock gate test enables off.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flops capture.
set_case_analysis 0 [get_ports scan_en]

source $constraints/corr_sw_ports.sdc

# ----------------------------------------------------------------------------
# Sample port (sample_clk)
# ----------------------------------------------------------------------------
# The top's 30 ns at its west port, plus 0.5 ns for its port buffers and the
# always-on ring between them and these pins.
set sample_inputs [get_ports {sample_i[*] sample_q[*]}]
set_input_delay {*}$sample_clk_outside -max 30.5 $sample_inputs
set_input_delay {*}$sample_clk_outside -min 0.0  $sample_inputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 0 to 5 run on clk and chain 6 on sample_clk. The top keeps a nominal
# 2.5 ns at its scan ports outside shift, and 1.0 ns more covers its port
# buffers and the way across the always-on fifth to these pins.
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$clk_outside -max 3.5 $clk_scan_in
set_input_delay  {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max 3.5 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out

set_input_delay  {*}$sample_clk_outside -max 3.5 [get_ports {scan_in[6]}]
set_input_delay  {*}$sample_clk_outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$sample_clk_outside -max 3.5 [get_ports {scan_out[6]}]
set_output_delay {*}$sample_clk_outside -min 0.0 [get_ports {scan_out[6]}]

source $constraints/corr_sw_crossings.sdc
