# ============================================================================
# flat_timing.tcl
# Flat timing of the top with its partition
# ============================================================================

set step       $::env(FLAT_STEP)
set result_dir $::env(RESULT_DIR)
file mkdir $result_dir

proc stop {text} {
  puts "FAIL flat timing: $text"
  exit 1
}

proc figure {value} {
  if {$value eq "" || $value eq "-"} {
    return [format %10s "-"]
  }
  return [format %10.3f $value]
}

# Slack as a summary field, "-" where no path was timed
proc field {value} {
  return [expr {$value eq "" ? "-" : [format %.4f $value]}]
}

proc negative {value} {
  return [expr {$value ne "-" && $value < 0}]
}

# ----------------------------------------------------------------------------
# Table of all modes and corners
# ----------------------------------------------------------------------------

# Runs in plain Tcl on the summaries that the timing sessions leave. A mode
# or corner without its closing line counts as a failure, as does a
# negative slack
if {$step eq "table"} {
  set modes   $::env(MODES)
  set corners $::env(CORNERS)
  set clock_rows    {}
  set crossing_rows {}
  set failures      {}
  foreach corner $corners {
    set summary_file $result_dir/flat_timing_$corner.txt
    if {![file readable $summary_file]} {
      lappend failures "no summary for corner $corner"
      continue
    }
    set file [open $summary_file r]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    foreach mode $modes {
      if {[lsearch -exact $lines "done $mode $corner"] < 0} {
        lappend failures "no complete result for mode $mode at corner $corner"
      }
    }
    foreach line $lines {
      switch -- [lindex $line 0] {
        clock    {lappend clock_rows    [lrange $line 1 end]}
        crossing {lappend crossing_rows [lrange $line 1 end]}
      }
    }
  }
  if {[llength $clock_rows] == 0} {
    lappend failures "no clock rows in any summary"
  }

  set table_file $result_dir/flat_timing_final.txt
  set table [open $table_file w]
  puts $table "Setup and hold by capture clock, worst path to each endpoint, in ns."
  puts $table ""
  puts $table [format "%-6s %-5s %-11s %10s %10s %10s %10s %8s  %s" \
    Mode Corner Clock "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" Failing Result]
  foreach row $clock_rows {
    lassign $row mode corner clock setup_wns setup_tns setup_failing - hold_wns hold_tns hold_failing -
    set result pass
    if {[negative $setup_wns] || [negative $hold_wns]} {
      set result FAIL
      lappend failures "$mode $corner $clock: setup WNS $setup_wns ns, hold WNS $hold_wns ns"
    }
    puts $table [format "%-6s %-5s %-11s %s %s %s %s %8d  %s" $mode $corner $clock [figure $setup_wns] \
      [figure $setup_tns] [figure $hold_wns] [figure $hold_tns] [expr {$setup_failing + $hold_failing}] $result]
  }
  puts $table ""
  puts $table "Paths through the partition's pins, worst path to each endpoint, in ns."
  puts $table ""
  puts $table [format "%-6s %-5s %-17s %10s %10s %8s  %s" \
    Mode Corner Direction "Setup WNS" "Hold WNS" Timed Result]
  foreach row $crossing_rows {
    lassign $row mode corner direction setup_wns - - setup_timed hold_wns
    set result pass
    if {[negative $setup_wns] || [negative $hold_wns]} {
      set result FAIL
      lappend failures "$mode $corner $direction: setup WNS $setup_wns ns, hold WNS $hold_wns ns"
    }
    puts $table [format "%-6s %-5s %-17s %s %s %8d  %s" $mode $corner [string map {_ " "} $direction] \
      [figure $setup_wns] [figure $hold_wns] $setup_timed $result]
  }
  close $table

  set file [open $table_file r]
  puts [read $file]
  close $file
  foreach failure $failures {
    puts "FAIL flat timing: $failure"
  }
  if {[llength $failures] > 0} {
    exit 1
  }
  puts "PASS flat timing: [llength $clock_rows] clock rows over modes $modes and corners $corners"
  exit 0
}

# ----------------------------------------------------------------------------
# Wires of one placed level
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
# Inputs
# ----------------------------------------------------------------------------

# Placed levels are timed with ideal clocks, and a level without a SPEF
# with ideal wires. Routed levels must bring their extracted SPEF and are
# timed with propagated clocks
set routed    [expr {$::env(FLAT_STAGE) eq "final"}]
set top       $::env(TOP)
set partition $::env(PARTITION_INSTANCE)
set corner    $::env(CORNER)
set modes     $::env(MODES)
set report_file  $::env(REPORT_FILE)
set summary_file [file rootname $report_file].txt
file delete $summary_file

foreach lib $::env(LIB_FILES) {
  if {![file readable $lib]} {
    stop "library $lib cannot be read"
  }
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  if {![file readable $netlist]} {
    stop "netlist $netlist cannot be read"
  }
  read_verilog $netlist
}
foreach {mode sdc} $modes {
  if {![file readable $sdc]} {
    stop "constraints $sdc of mode $mode cannot be read"
  }
}

set spef_files {}
set ideal      {}
foreach {path spef} $::env(SPEF_FILES) {
  if {[file readable $spef] && [file size $spef] > 0} {
    lappend spef_files $path $spef
  } elseif {$routed} {
    stop "SPEF $spef of [expr {$path eq {.} ? $top : $path}] cannot be read"
  } else {
    lappend ideal [expr {$path eq "." ? $top : $path}]
  }
}

if {$routed} {
  set wires "extracted wires from [join [lmap {path spef} $spef_files {set spef}] {, }], propagated clocks"
} elseif {[llength $spef_files] == 0} {
  set wires "ideal wires, since no SPEF could be written from either level's placement, ideal clocks"
} elseif {[llength $ideal] > 0} {
  set wires "wires estimated from placement except for [join $ideal {, }], which has ideal wires, ideal clocks"
} else {
  set wires "wires estimated from placement, ideal clocks"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Worst slack, total negative slack, failing and timed endpoints of a set
# of path ends. An endpoint that ends paths of several groups counts once,
# with its worst slack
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

proc clock_name {clock} {
  return [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
}

# Path ends sorted into a dictionary by capture clock
proc ends_by_capture {ends} {
  set sorted [dict create]
  foreach end $ends {
    dict lappend sorted [clock_name [get_property $end endpoint_clock]] $end
  }
  return $sorted
}

proc worst_ends {ends count} {
  set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
  return [lmap entry [lrange $ranked 0 [expr {$count - 1}]] {lindex $entry 1}]
}

proc path_lines {ends} {
  set lines [list [format "  %10s  %-10s %-10s %s" Slack Launch Capture "Startpoint -> endpoint"]]
  foreach end $ends {
    lappend lines [format "  %10.3f  %-10s %-10s %s -> %s" [get_property $end slack] \
      [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  return $lines
}

# Warnings of one kind of check_setup, with the objects behind them. The
# timer's own warnings from the first update of the session go into the
# same file, so only the lines from check_setup's first warning on count
proc setup_warnings {check file} {
  check_setup -verbose $check > $file
  set handle [open $file r]
  set lines [split [read $handle] "\n"]
  close $handle
  set first [lsearch -regexp $lines {^Warning: }]
  if {$first < 0} {
    return ""
  }

  # Spare flops keep their clock pin tied low, off the tree, so a warning
  # that names only spare cells does not count
  set kept {}
  set block {}
  set objects 0
  foreach line [concat [lsearch -all -inline -not -regexp [lrange $lines $first end] {^\[}] [list "Warning: end"]] {
    if {[string match "Warning: *" $line]} {
      if {[llength $block] > 1 || ($block ne "" && $objects == 0)} {
        lappend kept {*}$block
      }
      set block [list $line]
      set objects 0
    } elseif {[string trim $line] ne ""} {
      incr objects
      if {![regexp {(^|/)spare_[^/]*/} [string trim $line]]} {
        lappend block $line
      }
    }
  }
  return [join $kept "\n"]
}

set all_ends {-group_path_count 1000000 -endpoint_path_count 1}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

set report [open $report_file w]
puts $report "Design $top with $partition linked flat, $corner corner, $wires."
puts $report "Modes: [join [lmap {mode sdc} $modes {format "%s (%s)" $mode $sdc}] {, }]."
puts $report ""
set section 0
set session_summary {}

foreach {mode sdc} $modes {
  incr section

  # Linking again drops the constraints and the parasitics of the last mode
  if {![link_design -hier -no_black_boxes $top]} {
    stop "$top does not link: a cell is in no library read"
  }
  if {[llength [get_cells -quiet $partition/*]] == 0} {
    stop "$partition holds no cells after linking"
  }

  # The wires are read before the constraints, whose port budgets choose
  # their reference register from the clock arrivals, and again after them,
  # so that their loads are timed with the SPEF
  set ::clock_tree_built $routed
  for {set pass 0} {$pass < 2} {incr pass} {
    if {$pass == 1} {
      read_sdc $sdc
    }
    foreach {path spef} $spef_files {
      if {$path eq "."} {
        read_spef $spef
      } else {
        read_spef -path $path $spef
      }
    }
  }

  # Clocks
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {[llength $clocks] == 0} {
    stop "mode $mode defines no clock"
  }
  set check_file $result_dir/flat_timing_${corner}_${mode}_check.txt
  foreach check {-no_clock -generated_clocks} {
    set warnings [setup_warnings $check $check_file]
    if {$warnings ne ""} {
      puts [join [lrange [split $warnings "\n"] 0 20] "\n"]
      stop "mode $mode at $corner: check_setup $check is not clean"
    }
  }
  set notes [setup_warnings -unconstrained_endpoints $check_file]

  # Parasitics: a routed driver without extracted wire must drive nothing
  set unannotated {}
  if {[llength $spef_files] > 0} {
    set annotation_file $result_dir/flat_timing_${corner}_${mode}_annotation.txt
    report_parasitic_annotation -report_unannotated > $annotation_file
    set handle [open $annotation_file r]
    foreach line [split [read $handle] "\n"] {
      set name [string trim $line]
      set pin  [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin] == 0} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0} {
        continue
      }
      set others [lsearch -all -inline -not -exact \
        [lmap other [get_pins -quiet -of_objects $net] {get_full_name $other}] $name]
      if {[llength $others] > 0} {
        lappend unannotated $name
      }
    }
    close $handle
    if {$routed && [llength $unannotated] > 0} {
      stop "mode $mode at $corner: [llength $unannotated] loaded drivers have no extracted wire, first [lindex $unannotated 0]"
    }
  }

  # Setup and hold by capture clock. Paths that end on no clock are bound
  # by a maximum delay alone and form a row of their own
  set setup_by_clock [ends_by_capture [find_timing_paths -path_delay max {*}$all_ends]]
  set hold_by_clock  [ends_by_capture [find_timing_paths -path_delay min {*}$all_ends]]
  if {[dict size $setup_by_clock] == 0} {
    stop "mode $mode at $corner: no timed path"
  }

  puts $report "$section Mode $mode"
  puts $report ""
  puts $report "$section.1 Clocks"
  puts $report ""
  puts $report "Setup and hold by capture clock, recovery and removal included, worst path to each endpoint, in ns."
  puts $report ""
  puts $report [format "  %-11s %10s %10s %8s %8s %10s %10s %8s %8s" \
    Clock "Setup WNS" "Setup TNS" Failing Timed "Hold WNS" "Hold TNS" Failing Timed]
  set captured [lsort -unique [concat $clocks [dict keys $setup_by_clock] [dict keys $hold_by_clock]]]
  foreach clock $captured {
    set setup_ends [expr {[dict exists $setup_by_clock $clock] ? [dict get $setup_by_clock $clock] : {}}]
    set hold_ends  [expr {[dict exists $hold_by_clock $clock] ? [dict get $hold_by_clock $clock] : {}}]
    lassign [slack_figures $setup_ends] setup_wns setup_tns setup_failing setup_timed
    lassign [slack_figures $hold_ends]  hold_wns hold_tns hold_failing hold_timed
    puts $report [format "  %-11s %s %s %8d %8d %s %s %8d %8d" $clock \
      [figure $setup_wns] [figure $setup_tns] $setup_failing $setup_timed \
      [figure $hold_wns] [figure $hold_tns] $hold_failing $hold_timed]
    if {$clock ne "unclocked" && ($setup_timed == 0 || $hold_timed == 0)} {
      close $report
      stop "mode $mode at $corner: clock $clock captures no [expr {$setup_timed == 0 ? {setup} : {hold}}] path"
    }
    lappend session_summary [format "clock %s %s %s %s %.4f %d %d %s %.4f %d %d" $mode $corner $clock \
      [field $setup_wns] $setup_tns $setup_failing $setup_timed [field $hold_wns] $hold_tns $hold_failing $hold_timed]
  }
  puts $report ""
  if {$notes ne ""} {
    puts $report "check_setup -unconstrained_endpoints:"
    foreach line [split $notes "\n"] {
      puts $report "  $line"
    }
    puts $report ""
  }

  # Paths through the partition's pins, clock pins aside
  set inputs  [get_pins -quiet $partition/* -filter "direction == input"]
  set outputs [get_pins -quiet $partition/* -filter "direction == output"]
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    stop "$partition shows no boundary pins"
  }
  puts $report "$section.2 Boundary"
  puts $report ""
  puts $report "Paths through the pins of $partition, worst path to each endpoint, in ns."
  puts $report ""
  puts $report [format "  %-17s %10s %10s %8s %8s %10s %10s %8s %8s" \
    Direction "Setup WNS" "Setup TNS" Failing Timed "Hold WNS" "Hold TNS" Failing Timed]
  set listings {}
  foreach {direction pins} [list into_partition $inputs out_of_partition $outputs] {
    set setup_ends [find_timing_paths -path_delay max -through $pins {*}$all_ends]
    set hold_ends  [find_timing_paths -path_delay min -through $pins {*}$all_ends]
    lassign [slack_figures $setup_ends] setup_wns setup_tns setup_failing setup_timed
    lassign [slack_figures $hold_ends]  hold_wns hold_tns hold_failing hold_timed
    puts $report [format "  %-17s %s %s %8d %8d %s %s %8d %8d" [string map {_ " "} $direction] \
      [figure $setup_wns] [figure $setup_tns] $setup_failing $setup_timed \
      [figure $hold_wns] [figure $hold_tns] $hold_failing $hold_timed]
    lappend session_summary [format "crossing %s %s %s %s %.4f %d %d %s %.4f %d %d" $mode $corner $direction \
      [field $setup_wns] $setup_tns $setup_failing $setup_timed [field $hold_wns] $hold_tns $hold_failing $hold_timed]
    lappend listings "setup, [string map {_ " "} $direction]" [worst_ends $setup_ends 10]
    lappend listings "hold, [string map {_ " "} $direction]" [worst_ends $hold_ends 10]
  }
  puts $report ""
  foreach {title ends} $listings {
    puts $report "Worst paths, $title:"
    puts $report ""
    foreach line [path_lines $ends] {
      puts $report $line
    }
    puts $report ""
  }

  # Worst paths in full
  puts $report "$section.3 Worst paths"
  puts $report ""
  close $report
  set path_options {-format full_clock_expanded -fields {slew cap fanout} -digits 3}
  report_checks -path_delay max -group_path_count 1 {*}$path_options >> $report_file
  report_checks -path_delay min -group_path_count 1 {*}$path_options >> $report_file
  foreach pins [list $inputs $outputs] {
    report_checks -path_delay max -through $pins {*}$path_options >> $report_file
    report_checks -path_delay min -through $pins {*}$path_options >> $report_file
  }
  set report [open $report_file a]

  lappend session_summary "done $mode $corner"
  set setup_slacks {}
  set hold_slacks  {}
  foreach line $session_summary {
    if {[lindex $line 0] eq "clock" && [lindex $line 1] eq $mode} {
      lappend setup_slacks [lindex $line 4]
      lappend hold_slacks  [lindex $line 8]
    }
  }
  set setup_slacks [lsearch -all -inline -not -exact $setup_slacks -]
  set hold_slacks  [lsearch -all -inline -not -exact $hold_slacks -]
  puts [format "flat timing %s %s: setup WNS %.3f ns, hold WNS %.3f ns" $mode $corner \
    [tcl::mathfunc::min {*}$setup_slacks] [tcl::mathfunc::min {*}$hold_slacks]]
}
close $report

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set handle [open $summary_file w]
puts $handle [join $session_summary "\n"]
close $handle
puts "flat timing report: $report_file"
