# ============================================================================
# velour_corr.upf
# Power intent of the top with its switched partition
# ============================================================================

upf_version 2.1

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

# Both files sit in one folder, in the repository and in the hand-off
load_upf corr_sw.upf -scope u_sw

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

create_supply_port VDD_AO -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS    -direction in

create_supply_net  VDD_AO
create_supply_net  VDD_SW
create_supply_net  VSS

connect_supply_net VDD_AO -ports VDD_AO
connect_supply_net VDD_SW -ports {VDD_SW u_sw/VDD_SW}
connect_supply_net VSS    -ports {VSS u_sw/VSS}

create_supply_set  SS_AO -function {power VDD_AO} -function {ground VSS}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

# The always-on domain holds every top-level cell and both incoherent buffers
create_power_domain PD_AO -include_scope -supply {primary SS_AO}

# ----------------------------------------------------------------------------
# Clamp enable
# ----------------------------------------------------------------------------

# The enable is u_isolation.clamp of the RTL, the clamp flop and not test_mode.
# It is named by the input of the OR clamp that the RTL ties to it, because
# the clamp is a kit cell of the RTL whose name and pins every synthesis
# keeps, where the net itself is renamed. The AND clamps take its complement
# through one inverter and a buffer tree
set clamp_enable {u_isolation.u_iso_stopped.g_bit[0].u_cell/B}

# ----------------------------------------------------------------------------
# Power states
# ----------------------------------------------------------------------------

add_power_state SS_AO \
  -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}

# The regulator's sequence, in the order of a power-down, read backwards for a
# power-up (Velour-CORR Specification, sections 8.3 and 8.4). VDD_SW may be at
# any level while the regulator has not yet answered a changed request, so
# those two states leave the partition's state open. test_mode holds the
# clamps open and pwr_sw_req high, which is ACTIVE with VDD_SW on
add_power_state PD_AO \
  -state ACTIVE        "-logic_expr {SS_AO == ON && u_sw/PD_SW == ON  && pwr_sw_req == 1 && pwr_sw_ack == 1 && $clamp_enable == 0}" \
  -state CLAMPED       "-logic_expr {SS_AO == ON && u_sw/PD_SW == ON  && pwr_sw_req == 1 && pwr_sw_ack == 1 && $clamp_enable == 1}" \
  -state POWERING_DOWN "-logic_expr {SS_AO == ON                      && pwr_sw_req == 0 && pwr_sw_ack == 1 && $clamp_enable == 1}" \
  -state PARTITION_OFF "-logic_expr {SS_AO == ON && u_sw/PD_SW == OFF && pwr_sw_req == 0 && pwr_sw_ack == 0 && $clamp_enable == 1}" \
  -state POWERING_UP   "-logic_expr {SS_AO == ON                      && pwr_sw_req == 1 && pwr_sw_ack == 0 && $clamp_enable == 1}"

# ----------------------------------------------------------------------------
# Isolation
# ----------------------------------------------------------------------------

# The clamps are kit AND and OR cells already in the RTL, in the parent on
# VDD_AO. Names are those of the final netlist, where the top is flat and a
# path of the RTL is joined with dots

# Partition outputs in the order of the data clamp's input, most significant
# first, with their widths
set data_outputs {
  cfg_req      1   cfg_addr      6   cs_ack        1   cs_rdata     32
  dump_valid   1   dump_ch       3   dump_lag      6   dump_power   32
  dump_first   1   dump_last     1   dump_partial  1   dump_stamp   32
  sts_lost    16   sts_stamp    32   sts_phase    10   sts_busy     32
  sts_batches 32
}

set low_clamps {}
set data_bits  239
set bit        $data_bits
foreach {port width} $data_outputs {
  for {set index [expr {$width - 1}]} {$index >= 0} {incr index -1} {
    incr bit -1
    if {$width == 1} {
      set pin u_sw/$port
    } else {
      set pin "u_sw/$port\[$index\]"
    }
    lappend low_clamps [list "u_isolation.u_iso_data.g_bit\[$bit\].u_cell" $pin]
  }
}
if {$bit != 0} {
  error "data clamp widths add up to [expr {$data_bits - $bit}], not $data_bits"
}
for {set index 0} {$index < 7} {incr index} {
  lappend low_clamps [list "u_isolation.u_iso_scan.g_bit\[$index\].u_cell" "u_sw/scan_out\[$index\]"]
}

# Every output but ctl_stopped clamps to 0
set_isolation ISO_SW_LOW \
  -domain               u_sw/PD_SW \
  -applies_to           outputs \
  -exclude_elements     {u_sw/ctl_stopped} \
  -isolation_supply_set SS_AO \
  -clamp_value          0 \
  -isolation_signal     $clamp_enable \
  -isolation_sense      high \
  -location             parent \
  -instance             $low_clamps

# ctl_stopped clamps to 1, so that the always-on side sees the partition stopped
set_isolation ISO_SW_HIGH \
  -domain               u_sw/PD_SW \
  -applies_to           outputs \
  -elements             {u_sw/ctl_stopped} \
  -isolation_supply_set SS_AO \
  -clamp_value          1 \
  -isolation_signal     $clamp_enable \
  -isolation_sense      high \
  -location             parent \
  -instance             {{u_isolation.u_iso_stopped.g_bit[0].u_cell u_sw/ctl_stopped}}

# Inputs driven from VDD_AO into an unpowered partition need no clamp
set_isolation ISO_SW_INPUTS \
  -domain     u_sw/PD_SW \
  -applies_to inputs \
  -no_isolation

# ----------------------------------------------------------------------------
# Level shifters
# ----------------------------------------------------------------------------

# Both domains run at the same voltage
set_level_shifter LS_SW \
  -domain     u_sw/PD_SW \
  -applies_to both \
  -no_shift
