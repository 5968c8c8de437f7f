# ============================================================================
# grt.tcl
# Global route, timing repair, antennas and fill
# ============================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage

set stage grt
source [file dirname [info script]]/reports.tcl

set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Crowding Metal2 slows detailed routing most, so it and Metal3 keep more
# capacity in reserve than the layers above
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Antenna cells at a hardened block
# ----------------------------------------------------------------------------

# The block's abstract carries no antenna values, so the router cannot see
# a long net into or out of it. A diode stands next to each of its inputs
# and next to every gate that it drives
if {[info exists partition_instance]} {
  set block     [ord::get_db_block]
  set diode     [[ord::get_db] findMaster $antenna_cell]
  set partition [$block findInst $partition_instance]
  set guarded   0
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set places {}
    if {[$iterm isInputSignal]} {
      lappend places [$iterm getBBox]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $partition} {
          lappend places [$load getBBox]
        }
      }
    }
    foreach box $places {
      set cell [odb::dbInst_create $block $diode "partition_antenna_$guarded"]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      # A clamp input is dont_touch against repairs, not against its diode
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$cell findITerm A] connect $net
      $net setDoNotTouch $kept
      incr guarded
    }
  }
  global_connect
  detailed_placement
  record_figure "partition antenna cells $guarded"
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The router may use the reserve that the adjustments hold back and still
# finish, so its log is read before detailed routing: no gcell edge may
# carry more wires than it has tracks. The report maps the crowded edges
global_route -congestion_report_file $result_dir/${design}_congestion.rpt

estimate_parasitics -global_routing
report_stage routed

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Only a failing side is repaired, since each new cell lands in a crowded
# SRAM pin channel. The design is then routed afresh, because an incremental
# route left a few gcell edges over their tracks at the channel mouths
set before_repair [instance_names]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $routed_hold_margin
}
lassign [added_cells $before_repair] repair_count repair_area
record_figure [format "global route repair cells %d area %.1f um2" $repair_count $repair_area]

if {$repair_count > 0} {
  detailed_placement
  global_route -congestion_report_file $result_dir/${design}_congestion_repaired.rpt
  estimate_parasitics -global_routing
  report_stage repaired
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
record_figure "antenna violations after repair [check_antennas -report_file $result_dir/${design}_antennas.rpt]"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only. Decap cells break the Metal1 spacing rule M1.b
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage grt
report_clock_latency -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $result_dir/${design}_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $result_dir/${design}_grt_hold.rpt

write_guides $result_dir/${design}_grt.guide
save_stage grt
stage_done
