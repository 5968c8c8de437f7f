# ============================================================================
# corr_sw_ports.sdc
# Partition drivers, loads and boundary budgets on clk
# ============================================================================
# Budgets count from the mean clock arrival at the registers, so they are set
# after the clocks, the case analysis and the loads.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# The top drives every input from a register or a buffer and loads every
# output with one clamp gate and a short wire.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside        [at_mean_arrival clk]
set sample_clk_outside [at_mean_arrival sample_clk]

# ----------------------------------------------------------------------------
# Boundary registers (clk)
# ----------------------------------------------------------------------------
# Every port below has a register on both sides of the boundary. The top's
# share at the slow corner, with the 5% derate, is
#
#   into the partition              out of the partition
#   top register clock-to-Q  0.35   wire to the clamp            0.10
#   wire and one repeater    0.40   clamp (and2_1 or or2_1)      0.20
#   skew against the mean    0.30   wire and one repeater        0.30
#                                   top register setup           0.35
#                                   skew against the mean        0.30
#   total                    1.05   total                        1.25
#
# and each side gets 1.5 ns. At the fast corner the top register's 0.12 ns
# clock-to-Q covers 0.10 ns of skew, so inputs hold from 0.0 ns. Outputs hold
# until 0.1 ns after the mean edge, where 0.10 ns of skew and the top
# register's hold, less the clamp's 0.08 ns, need 0.02 ns.
set boundary_budget 1.5

set boundary_inputs [get_ports {cfg_rdata[*] cfg_rvalid ctl_run ctl_epoch
                                cs_req cs_we cs_addr[*] cs_wdata[*]}]
set_input_delay {*}$clk_outside -max $boundary_budget $boundary_inputs
set_input_delay {*}$clk_outside -min 0.0              $boundary_inputs

set boundary_outputs [get_ports {cfg_req cfg_addr[*] ctl_stopped cs_ack cs_rdata[*]
                                 dump_* sts_*}]
set_output_delay {*}$clk_outside -max $boundary_budget $boundary_outputs
set_output_delay {*}$clk_outside -min -0.1             $boundary_outputs
