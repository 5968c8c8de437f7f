# ============================================================================
# corr_sw.upf
# Power intent of the switched partition
# ============================================================================

upf_version 2.1

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

create_supply_port VDD_SW -direction in
create_supply_port VSS    -direction in

create_supply_net  VDD_SW
create_supply_net  VSS

connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

create_supply_set  SS_SW -function {power VDD_SW} -function {ground VSS}

# ----------------------------------------------------------------------------
# Domain
# ----------------------------------------------------------------------------

# Every cell of the partition, its SRAMs and clock tree included, is on VDD_SW
create_power_domain PD_SW -include_scope -supply {primary SS_SW}

# ----------------------------------------------------------------------------
# Power states
# ----------------------------------------------------------------------------

# VDD_SW is removed by the chip regulator, never by a switch in the block
add_power_state SS_SW \
  -state ON  {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

add_power_state PD_SW \
  -state ON  {-logic_expr {SS_SW == ON}} \
  -state OFF {-logic_expr {SS_SW == OFF}}
