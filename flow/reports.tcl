# ============================================================================
# reports.tcl
# Slack, repair and runtime figures of a stage
# ============================================================================

# Each stage script names itself in stage before it sources this file
set stage_start  [clock milliseconds]
set figures_file $result_dir/${design}_${stage}_figures.txt
file delete $figures_file

# Setup and hold at each loaded corner, one line a corner, also kept in the
# stage's figures file
proc report_stage {label} {
  global figures_file
  set corners [lmap corner [sta::corners] {$corner name}]
  set file [open $figures_file a]
  foreach corner $corners {
    set setup_wns [worst_slack -max -corner $corner]
    set setup_tns [total_negative_slack -max -corner $corner]
    set hold_wns  [worst_slack -min -corner $corner]
    set hold_tns  [total_negative_slack -min -corner $corner]
    set line [format "%-12s %-5s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f TNS %10.3f" \
      $label $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    puts "figures: $line"
    puts $file $line
  }
  close $file
}

proc record_figure {text} {
  global figures_file
  puts "figures: $text"
  set file [open $figures_file a]
  puts $file $text
  close $file
}

# Instance names, to tell the cells that a repair adds
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Count and area of the instances that are not in an earlier name list
proc added_cells {before} {
  set count 0
  set area  0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    incr count
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [list $count $area]
}

proc stage_done {} {
  global stage_start stage
  record_figure [format "%-12s runtime %.0f s" $stage [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
}
