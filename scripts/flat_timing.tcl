# ============================================================================
# flat_timing.tcl
# Flat slow-corner timing of the top and its partition
# ============================================================================

set step       $::env(FLAT_STEP)
set result_dir $::env(RESULT_DIR)
file mkdir $result_dir

proc stop {text} {
  puts "FAIL flat timing: $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Wires of one level
# ----------------------------------------------------------------------------

# Each level's wires are estimated in a session of its own, from its placed
# database, or from its DEF where only that can be read. A level whose SPEF
# cannot be written is left to ideal wires in the flat step, which says so.
if {$step eq "parasitics"} {
  source [file dirname [info script]]/../flow/setup.tcl
  if {[info exists ::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
  } else {
    read_def $::env(DEF_FILE)
  }
  if {[ord::get_db_block] eq "NULL"} {
    stop "no placed design read for $design"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl

  set spef_file $result_dir/$design.spef
  file delete $spef_file
  if {[catch {estimate_parasitics -placement -spef_file $spef_file} message] || ![file exists $spef_file]} {
    puts "flat timing: no SPEF written for $design ($message)"
  } else {
    puts "flat timing: wires of $design estimated from placement into $spef_file"
  }
  exit 0
}

if {$step ne "timing"} {
  stop "unknown step $step"
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

# The design is linked from Liberty alone, so that the partition instance
# takes the placed netlist of the partition rather than its timing view
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  if {![file readable $netlist]} {
    stop "netlist $netlist cannot be read"
  }
  read_verilog $netlist
}
set top       $::env(TOP)
set partition $::env(PARTITION_INSTANCE)
if {![link_design -hier -no_black_boxes $top]} {
  stop "$top does not link"
}
if {[llength [get_cells -quiet $partition/*]] == 0} {
  stop "$partition holds no cells after linking"
}
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set top_spef       $result_dir/$top.spef
set partition_spef $result_dir/$::env(PARTITION).spef
set estimated {}
set ideal     {}
if {[file exists $top_spef]} {
  read_spef $top_spef
  lappend estimated "$top from $top_spef"
} else {
  lappend ideal $top
}
if {[file exists $partition_spef]} {
  read_spef -path $partition $partition_spef
  lappend estimated "$partition from $partition_spef"
} else {
  lappend ideal $partition
}
if {[llength $estimated] == 0} {
  set wires "Ideal wires: no SPEF could be written from either level's placement"
} elseif {[llength $ideal] > 0} {
  set wires "Wires estimated from placement for [join $estimated {, }]; ideal wires for [join $ideal {, }], whose SPEF could not be written"
} else {
  set wires "Wires estimated from placement for [join $estimated {, }]"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report_file $result_dir/flat_timing.rpt
set report [open $report_file w]
puts $report $wires
puts $report "Design $top with $partition linked flat, slow corner, ideal clocks, constraints $::env(SDC_FILE)"
puts $report ""

# Worst slack, total negative slack and failing endpoints of a set of path
# ends. An endpoint that ends paths of several groups counts once, with its
# worst slack.
proc slack_figures {ends} {
  set worst_at [dict create]
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack    [get_property $end slack]
    if {![dict exists $worst_at $endpoint] || $slack < [dict get $worst_at $endpoint]} {
      dict set worst_at $endpoint $slack
    }
  }
  set worst ""
  set total 0.0
  set failing 0
  foreach slack [dict values $worst_at] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing [dict size $worst_at]]
}

proc figure {value} {
  if {$value eq ""} {
    return [format %10s "-"]
  }
  return [format %10.3f $value]
}

set all_ends {-group_path_count 1000000 -endpoint_path_count 1}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] == 0} {
  stop "the constraints define no clock"
}

puts $report "1 Clocks"
puts $report ""
puts $report "Setup and hold by capture clock, all path groups, in ns."
puts $report ""
puts $report [format "  %-12s %10s %10s %8s %8s %10s %10s %8s" \
  Clock "Setup WNS" "Setup TNS" Failing Timed "Hold WNS" "Hold TNS" Failing]
set untimed   {}
set summaries {}
foreach clock $clocks {
  lassign [slack_figures [find_timing_paths -path_delay max -to [get_clocks $clock] {*}$all_ends]] \
    setup_worst setup_total setup_failing setup_timed
  lassign [slack_figures [find_timing_paths -path_delay min -to [get_clocks $clock] {*}$all_ends]] \
    hold_worst hold_total hold_failing
  if {$setup_timed == 0} {
    lappend untimed $clock
  }
  puts $report [format "  %-12s %s %s %8d %8d %s %s %8d" $clock \
    [figure $setup_worst] [figure $setup_total] $setup_failing $setup_timed \
    [figure $hold_worst] [figure $hold_total] $hold_failing]
  if {$setup_timed == 0} {
    lappend summaries "flat timing $clock: no timed path"
  } else {
    lappend summaries [format "flat timing %s: setup WNS %.3f ns, TNS %.3f ns, %d of %d endpoints failing" \
      $clock $setup_worst $setup_total $setup_failing $setup_timed]
  }
}
puts $report ""

# Launch and capture clock of each setup endpoint's worst path, which shows
# the crossings that no exception bounds
puts $report "Setup by launch and capture clock, worst path to each endpoint, in ns."
puts $report ""
puts $report [format "  %-12s %-12s %10s %10s %8s %8s" Launch Capture WNS TNS Failing Timed]
set pairs  [dict create]
set groups [dict create]
foreach end [find_timing_paths -path_delay max {*}$all_ends] {
  set launch  [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  set launch  [expr {$launch eq "" ? "-" : [get_name $launch]}]
  set capture [expr {$capture eq "" ? "-" : [get_name $capture]}]
  dict lappend pairs [list $launch $capture] $end
  dict lappend groups [$end path_group] $end
}
foreach pair [lsort [dict keys $pairs]] {
  lassign [slack_figures [dict get $pairs $pair]] worst total failing timed
  puts $report [format "  %-12s %-12s %s %s %8d %8d" {*}$pair [figure $worst] [figure $total] $failing $timed]
}
puts $report ""

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

puts $report "2 Path groups"
puts $report ""
puts $report "Setup by the timer's path groups, in ns."
puts $report ""
puts $report [format "  %-14s %10s %10s %8s %8s" Group WNS TNS Failing Timed]
foreach group [lsort [dict keys $groups]] {
  lassign [slack_figures [dict get $groups $group]] worst total failing timed
  puts $report [format "  %-14s %s %s %8d %8d" $group [figure $worst] [figure $total] $failing $timed]
}
puts $report ""

# ----------------------------------------------------------------------------
# Boundary crossings
# ----------------------------------------------------------------------------

set top_registers       {}
set partition_registers {}
foreach register [all_registers -cells] {
  if {[string match $partition/* [get_full_name $register]]} {
    lappend partition_registers $register
  } else {
    lappend top_registers $register
  }
}

puts $report "3 Boundary crossings"
puts $report ""
puts $report "Register to register setup and recovery paths across the boundary of $partition, worst path to each endpoint, in ns."
puts $report ""
set crossings [list \
  "top to partition" $top_registers $partition_registers \
  "partition to top" $partition_registers $top_registers]
set worst_crossings {}
foreach {direction from to} $crossings {
  set ends [find_timing_paths -path_delay max -from $from -to $to {*}$all_ends]
  lassign [slack_figures $ends] worst total failing timed
  puts $report [format "  %-18s WNS %s  TNS %s  %d of %d endpoints failing" \
    $direction [figure $worst] [figure $total] $failing $timed]
  set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
  lappend worst_crossings $direction $from $to [lmap entry [lrange $ranked 0 9] {lindex $entry 1}]
}
puts $report ""

foreach {direction from to ends} $worst_crossings {
  puts $report "Worst $direction paths:"
  puts $report ""
  puts $report [format "  %10s  %-10s %-10s %s" Slack Launch Capture "Startpoint -> endpoint"]
  foreach end $ends {
    set launch  [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    puts $report [format "  %10.3f  %-10s %-10s %s -> %s" [get_property $end slack] \
      [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  puts $report ""
}

# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------

# Drivers that no SPEF covers are mostly tie cells and the buffers behind
# them, whose nets never switch. Those that reach a timed endpoint are listed.
set annotation_file $result_dir/flat_timing_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set file [open $annotation_file r]
set unannotated {}
foreach line [split [read $file] "\n"] {
  set name [string trim $line]
  if {[string first / $name] > 0 || [llength [get_ports -quiet $name]] > 0} {
    lappend unannotated $name
  }
}
close $file
set timed_unannotated {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    lappend timed_unannotated "$name [format %.3f $slack]"
  }
}

puts $report "4 Parasitic annotation"
puts $report ""
if {[llength $estimated] == 0} {
  puts $report "No SPEF was read, so every net is timed as an ideal wire."
} else {
  puts $report "[llength $unannotated] drivers have no estimated wire, [llength $timed_unannotated] of them on timed paths."
  foreach entry [lrange $timed_unannotated 0 19] {
    puts $report "  $entry"
  }
}
puts $report ""

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

puts $report "5 Worst paths"
puts $report ""
close $report

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report_file
foreach {direction from to ends} $worst_crossings {
  if {[llength $ends] > 0} {
    set report [open $report_file a]
    puts $report "Worst $direction path:"
    close $report
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $report_file
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts $wires
foreach line $summaries {
  puts $line
}
puts "flat timing report: $report_file"
if {[llength $untimed] > 0} {
  stop "no timed path captured by [join $untimed {, }]"
}
