# ============================================================================
# eco_repair.tcl
# Repairs in one mode on the ECO's extracted wires
# ============================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage

set stage repair
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/eco_common.tcl

set_dont_use $dont_use_cells

set setup_target 0.0
set hold_target  $routed_hold_margin

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

extract_wires routed
report_stage routed
set found [find_violations routed $setup_target $hold_target]
record_figure [format "eco targets setup %.3f ns hold %.3f ns" $setup_target $hold_target]

set electrical [expr {[dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout]}]
set repairs    [expr {$electrical + [dict get $found setup] + [dict get $found hold]}]

# With nothing to repair the database and its DEF are passed on as they are
if {$repairs == 0} {
  file copy -force $::env(STAGE_IN) $result_dir/${design}_repair.odb
  file copy -force [file rootname $::env(STAGE_IN)].def $result_dir/${design}_repair.def
  record_figure "eco cells added 0 removed 0 resized 0 moved 0, nets rerouted 0"
  stage_done
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set state_before [instance_state]
set pins_before  [net_pins]
set fillers      [take_fill]

if {$electrical > 0} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
if {[dict get $found setup] > 0} {
  repair_timing -setup -setup_margin $setup_target
}
if {[dict get $found hold] > 0} {
  repair_timing -hold -hold_margin [expr {$hold_target + 0.01}]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}

record_figure "eco cells put back [restore_places $state_before]"
set locked [lock_cells $state_before]
detailed_placement
unlock_cells $locked
restore_fill $fillers [changed_cells $state_before] ECO_FILLER_M_

set rerouted [unwire_changed $pins_before]
report_changes $state_before $rerouted
route_changed repair

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_wires repaired
report_stage repaired
find_violations repaired $setup_target $hold_target
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $result_dir/${design}_repair_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $result_dir/${design}_repair_hold.rpt

save_stage repair
stage_done
