# ============================================================================
# bad_clamp.upf
# Top power intent whose clamp names a missing cell
# ============================================================================

upf_version 2.1

load_upf corr_sw.upf -scope u_sw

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

create_power_domain PD_AO -include_scope -supply {primary SS_AO}

# The stopped clamp has one bit, g_bit[0]
set_isolation ISO_SW_HIGH \
  -domain               u_sw/PD_SW \
  -applies_to           outputs \
  -elements             {u_sw/ctl_stopped} \
  -isolation_supply_set SS_AO \
  -clamp_value          1 \
  -isolation_signal     {u_isolation.u_iso_stopped.g_bit[0].u_cell/B} \
  -isolation_sense      high \
  -location             parent \
  -instance             {{u_isolation.u_iso_stopped.g_bit[1].u_cell u_sw/ctl_stopped}}
