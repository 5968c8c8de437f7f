# ============================================================================
# velour_corr_shift.sdc
# Top-level constraints, scan shift at 25 MHz
# ============================================================================
set constraints [file dirname [info script]]

set clk_period        40.0
set pclk_period       40.0
set sample_clk_period 40.0
source $constraints/velour_corr_clocks.sdc

# ----------------------------------------------------------------------------
# Test logic
# ----------------------------------------------------------------------------
# Shift mode: resets straight from their ports, sequencer outputs held,
# clamps open and clock gates open.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: scan flops shift.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside        [at_mean_arrival clk]
set pclk_outside       [at_mean_arrival pclk]
set sample_clk_outside [at_mean_arrival sample_clk]

# ----------------------------------------------------------------------------
# Ports on clk
# ----------------------------------------------------------------------------
# The tester gives every port 12 ns of the 40 ns period, each on the clock of
# the registers behind it.
set clk_inputs  [get_ports {m_axis_tready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[7]}]
set clk_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast epoch_strobe
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[7]}]
set_input_delay  {*}$clk_outside -max 12.0 $clk_inputs
set_input_delay  {*}$clk_outside -min 0.0  $clk_inputs
set_output_delay {*}$clk_outside -max 12.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0  $clk_outputs

# ----------------------------------------------------------------------------
# Ports on pclk
# ----------------------------------------------------------------------------
set pclk_inputs  [get_ports {s_apb_paddr[*] s_apb_psel s_apb_penable s_apb_pwrite
                             s_apb_pwdata[*] s_apb_pstrb[*] s_apb_pprot[*] pwr_sw_ack
                             scan_in[8] scan_in[9]}]
set pclk_outputs [get_ports {s_apb_prdata[*] s_apb_pready s_apb_pslverr pwr_sw_req
                             scan_out[8] scan_out[9]}]
set_input_delay  {*}$pclk_outside -max 12.0 $pclk_inputs
set_input_delay  {*}$pclk_outside -min 0.0  $pclk_inputs
set_output_delay {*}$pclk_outside -max 12.0 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0.0  $pclk_outputs

# ----------------------------------------------------------------------------
# Ports on sample_clk
# ----------------------------------------------------------------------------
set sample_clk_inputs  [get_ports {sample_i[*] sample_q[*] scan_in[6]}]
set_input_delay  {*}$sample_clk_outside -max 12.0 $sample_clk_inputs
set_input_delay  {*}$sample_clk_outside -min 0.0  $sample_clk_inputs
set_output_delay {*}$sample_clk_outside -max 12.0 [get_ports {scan_out[6]}]
set_output_delay {*}$sample_clk_outside -min 0.0  [get_ports {scan_out[6]}]

source $constraints/velour_corr_crossings.sdc
