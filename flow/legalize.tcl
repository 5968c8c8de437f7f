# ============================================================================
# legalize.tcl
# Scan stitch, electrical repair and legal placement
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage

set_dont_use $dont_use_cells

source [file dirname [info script]]/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# A partition output meets its clamp with no cell between. An always-on
# buffer there would see a floating input while VDD_SW is off, so no repair
# from here on may touch those nets
if {[info exists clamp_cells]} {
  set clamped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $clamp_cells [$inst getName]]} {
      [[$inst findITerm A] getNet] setDoNotTouch 1
      incr clamped
    }
  }
  puts "legalize: $clamped clamp inputs kept as they are"
}

# A synchronizer whose source lies far away moves beside it, so that the
# crossing wire is short. The legalizer then finds it a site
if {[info exists crossing_neighbours]} {
  set block [ord::get_db_block]
  foreach group $crossing_neighbours {
    set source [$block findInst [lindex $group 0]]
    if {$source eq "NULL"} {
      error "legalize: no crossing source [lindex $group 0]"
    }
    lassign [$source getLocation] x y
    foreach name [lrange $group 1 end] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "legalize: no synchronizer stage $name"
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    puts "legalize: [expr {[llength $group] - 1}] synchronizer stages moved beside [lindex $group 0]"
  }
}

# The scan enable fans out to every flop and gets its buffer tree here
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Spare cell groups of a new implementation, in the gaps of the legal
# placement. Releases that add their spares by ECO leave them out here
if {[info exists spare_cells] && $spare_cells} {
  source [file dirname [info script]]/spares.tcl
  check_placement
}

# New buffers take their supplies from the rules of the power grid stage
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $result_dir/${design}_placed_setup.rpt
report_checks -path_delay max -group_path_count 10 -format end > $result_dir/${design}_placed_ends.rpt
report_worst_slack -max
report_tns
report_design_area
puts "placed instances [llength [[ord::get_db_block] getInsts]]"

# Area of cells and macros, which the top counts for a hardened partition
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}
set file [open $result_dir/${design}_area.txt w]
puts $file "cell_area_um2  [format %.1f $cell_area]"
puts $file "macro_area_um2 [format %.1f $macro_area]"
close $file

save_stage placed
write_verilog $result_dir/${design}_placed.v
