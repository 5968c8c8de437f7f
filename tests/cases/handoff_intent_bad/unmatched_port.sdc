# ============================================================================
# unmatched_port.sdc
# Functional hand-off constraints with a misspelt port
# ============================================================================
create_clock -name clk        -period   8.695 [get_ports clk]
create_clock -name pclk       -period  20.000 [get_ports pclk]
create_clock -name sample_clk -period  81.459 [get_ports sample_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group pclk -group sample_clk
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# m_axis_ready is not a port of the block (m_axis_tready is)
set_input_delay -clock clk -max 6.489 [get_ports m_axis_ready]
set_input_delay -clock clk -min 0.915 [get_ports m_axis_ready]
