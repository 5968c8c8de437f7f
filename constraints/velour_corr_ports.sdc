# ============================================================================
# velour_corr_ports.sdc
# Top-level port budgets by interface, functional modes
# ============================================================================
# Budgets count from the mean clock arrival at the registers, so they are set
# after the clocks, the case analysis and the loads.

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
# Sample port (sample_clk)
# ----------------------------------------------------------------------------
set sample_inputs [get_ports {sample_i[*] sample_q[*]}]
set_input_delay {*}$sample_clk_outside -max 30.0 $sample_inputs
set_input_delay {*}$sample_clk_outside -min  0.0 $sample_inputs

# ----------------------------------------------------------------------------
# APB and power handshake (pclk)
# ----------------------------------------------------------------------------
set apb_inputs  [get_ports {s_apb_paddr[*] s_apb_psel s_apb_penable s_apb_pwrite
                            s_apb_pwdata[*] s_apb_pstrb[*] s_apb_pprot[*] pwr_sw_ack}]
set apb_outputs [get_ports {s_apb_prdata[*] s_apb_pready s_apb_pslverr pwr_sw_req}]
set_input_delay  {*}$pclk_outside -max 9.0 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 9.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# ----------------------------------------------------------------------------
# Stream and epoch strobe (clk)
# ----------------------------------------------------------------------------
set_input_delay  {*}$clk_outside -max 4.3 [get_ports m_axis_tready]
set_input_delay  {*}$clk_outside -min 0.0 [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$clk_outside -max 3.5 $stream_outputs
set_output_delay {*}$clk_outside -min 0.0 $stream_outputs
set_output_delay {*}$clk_outside -max 4.3 [get_ports epoch_strobe]
set_output_delay {*}$clk_outside -min 0.0 [get_ports epoch_strobe]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 0 to 5 and 7 run on clk, chain 6 on sample_clk, chains 8 and 9 on
# pclk. Scan ports carry nothing outside shift. They keep a nominal 2.5 ns on
# the clock of their chain so that the chain ends stay constrained.
set scan_budget 2.5

set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[7]}]
set_input_delay  {*}$clk_outside -max $scan_budget $clk_scan_in
set_input_delay  {*}$clk_outside -min 0.0          $clk_scan_in
set_output_delay {*}$clk_outside -max $scan_budget $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0          $clk_scan_out

set_input_delay  {*}$sample_clk_outside -max $scan_budget [get_ports {scan_in[6]}]
set_input_delay  {*}$sample_clk_outside -min 0.0          [get_ports {scan_in[6]}]
set_output_delay {*}$sample_clk_outside -max $scan_budget [get_ports {scan_out[6]}]
set_output_delay {*}$sample_clk_outside -min 0.0          [get_ports {scan_out[6]}]

set pclk_scan_in  [get_ports {scan_in[8] scan_in[9]}]
set pclk_scan_out [get_ports {scan_out[8] scan_out[9]}]
set_input_delay  {*}$pclk_outside -max $scan_budget $pclk_scan_in
set_input_delay  {*}$pclk_outside -min 0.0          $pclk_scan_in
set_output_delay {*}$pclk_outside -max $scan_budget $pclk_scan_out
set_output_delay {*}$pclk_outside -min 0.0          $pclk_scan_out
