# ============================================================================
# check_liberty_timing.tcl
# Block timing views and hand-off SDC against flat timing
# ============================================================================

set step       $::env(CHECK_STEP)
set corner     $::env(CORNER)
set result_dir $::env(RESULT_DIR)
file mkdir $result_dir

# 30 ps is about 1% of the longest port path at the slow corner, and above
# the model's table interpolation and the clock port's driver load. A
# hand-off SDC differs from flat timing by its rounding to the picosecond and
# by the reference register's distance from the mean arrival, because the
# register is picked before the parasitics are read (up to 20 ps in release
# 1.0). Another corner's insertion would put it 0.2 ns or more off
set tolerance  [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 0.030}]

# Scan ports are compared in shift mode, every other port in func
set scan_buses {scan_in scan_out}

proc stop {text} {
  puts "FAIL liberty timing: $text"
  exit 1
}

proc read_parasitics {} {
  foreach {path spef} $::env(SPEF_FILES) {
    if {![file readable $spef]} {
      stop "SPEF $spef cannot be read"
    }
    if {$path eq "."} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}

proc read_lines {name} {
  if {![file readable $name]} {
    stop "$name cannot be read"
  }
  set handle [open $name r]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return $lines
}

proc bus_of {port} {
  regsub {\[[0-9]+\]$} $port "" bus
  return $bus
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Plain Tcl on the slack files of two timing steps, each compared side
# against flat timing. The compared side is the view or the hand-off SDC
if {$step eq "compare"} {
  set checked [expr {[info exists ::env(SIDE)] ? $::env(SIDE) : "view"}]
  if {$checked ni {view sdc}} {
    stop "unknown side $checked"
  }
  set subject [dict get {view "liberty timing" sdc "hand-off SDC timing"} $checked]
  set title   [dict get {view "the view" sdc "the hand-off SDC"} $checked]
  set offsets [dict create]
  foreach {side name} [list view $checked flat flat] {
    set slacks($side) [dict create]
    set file $result_dir/liberty_timing_${corner}_$name.txt
    foreach line [read_lines $file] {
      if {[lindex $line 0] eq "offsets"} {
        dict set offsets [lindex $line 1] [lindex $line 2]
        continue
      }
      lassign $line mode port direction setup hold clock loads setup_credit hold_credit
      dict set slacks($side) $mode $port [list $direction $setup $hold $clock $loads $setup_credit $hold_credit]
    }
    if {[dict size $slacks($side)] == 0} {
      stop "no slacks in $file"
    }
  }

  set groups   [dict create]
  set failures 0
  set unloaded {}
  set label [string totitle $checked]
  set port_lines [list [format "%-5s %-18s %-6s %-5s %9s %9s %9s %9s" \
    Mode Port Dir Check "Flat" "CRPR" $label "$label-flat"]]
  dict for {mode ports} $slacks(flat) {
    dict for {port figures} $ports {
      set bus [bus_of $port]
      set compared [expr {$bus in $scan_buses ? "shift" : "func"}]
      if {$mode ne $compared} {
        continue
      }
      if {![dict exists $slacks(view) $mode $port]} {
        puts "FAIL $subject: $port has no result in $title at $corner, mode $mode"
        incr failures
        continue
      }
      lassign $figures direction flat_setup flat_hold clock loads setup_credit hold_credit
      lassign [dict get $slacks(view) $mode $port] - view_setup view_hold

      # A port that reaches no pin needs no arc, and is listed as such
      if {$flat_setup eq "none" && $flat_hold eq "none" && $loads == 0} {
        if {$view_setup eq "none" && $view_hold eq "none"} {
          lappend unloaded $port
        } else {
          puts "FAIL $subject: $port reaches no pin but is timed in $title at $corner, mode $mode"
          incr failures
        }
        continue
      }
      if {$view_setup eq "none" && $view_hold eq "none"} {
        puts "FAIL $subject: $port has a budget and no path in $title at $corner, mode $mode"
        incr failures
        continue
      }

      # The view's slacks move onto the flat base by the reference
      # register's arrival: late for input setup and output hold, early for
      # input hold and output setup. The hand-off's delays count from the
      # mean arrival, midway between early and late, so its slacks exceed
      # flat ones by half the reference register's spread on every check
      if {![dict exists $offsets $mode $clock]} {
        stop "no reference arrival of clock $clock in mode $mode"
      }
      lassign [dict get $offsets $mode $clock] early late
      if {$checked eq "sdc"} {
        set half [expr {($late - $early) / 2.0}]
        set moves [list [expr {-$half}] [expr {-$half}]]
      } elseif {$direction eq "input"} {
        set moves [list [expr {-$late}] $early]
      } else {
        set moves [list $early [expr {-$late}]]
      }
      if {$view_setup ne "none"} {
        set view_setup [expr {$view_setup + [lindex $moves 0]}]
      }
      if {$view_hold ne "none"} {
        set view_hold [expr {$view_hold + [lindex $moves 1]}]
      }
      foreach {check flat view credit} [list setup $flat_setup $view_setup $setup_credit hold $flat_hold $view_hold $hold_credit] {
        if {$flat eq "none" || $view eq "none"} {
          if {$flat ne $view} {
            puts "FAIL $subject: $port $check is timed [expr {$flat eq {none} ? "in $title alone" : {flat alone}}] at $corner, mode $mode"
            incr failures
          }
          continue
        }
        set key [list $mode $bus $direction $check]
        set difference [expr {$view - $flat}]
        lappend port_lines [format "%-5s %-18s %-6s %-5s %9.4f %9.4f %9.4f %+9.4f" \
          $mode $port $direction $check [expr {$flat + $credit}] $credit $view $difference]
        if {![dict exists $groups $key]} {
          dict set groups $key [list 0 $flat $view 0.0 $port 0.0]
        }
        lassign [dict get $groups $key] count worst_flat worst_view worst_difference worst_port worst_credit
        incr count
        set worst_flat [expr {min($worst_flat, $flat)}]
        set worst_view [expr {min($worst_view, $view)}]
        set worst_credit [expr {max($worst_credit, $credit)}]
        if {abs($difference) >= abs($worst_difference)} {
          set worst_difference $difference
          set worst_port $port
        }
        dict set groups $key [list $count $worst_flat $worst_view $worst_difference $worst_port $worst_credit]
      }
    }
  }
  if {[dict size $groups] == 0} {
    stop "no port compared at $corner"
  }

  set handle [open $result_dir/liberty_timing_${corner}_${checked}_ports.txt w]
  puts $handle [join $port_lines "\n"]
  close $handle

  puts [format "%-5s %-5s %-16s %-6s %-5s %5s %9s %9s %9s %9s  %s" \
    Verdict Mode Port Dir Check Ports "Flat WNS" "CRPR" "$label WNS" "Worst" "at port"]
  foreach key [lsort [dict keys $groups]] {
    lassign $key mode bus direction check
    lassign [dict get $groups $key] count worst_flat worst_view worst_difference worst_port worst_credit
    set verdict [expr {abs($worst_difference) <= $tolerance ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "%-5s   %-5s %-16s %-6s %-5s %5d %9.3f %9.3f %9.3f %+9.3f  %s" \
      $verdict $mode $bus $direction $check $count $worst_flat $worst_credit $worst_view $worst_difference $worst_port]
  }
  if {[llength $unloaded] > 0} {
    puts "Ports with a budget that reach no pin, so have no arc: [join $unloaded {, }]"
  }
  if {$failures > 0} {
    puts "FAIL $subject at $corner: $failures failures, tolerance [format %.3f $tolerance] ns"
    exit 1
  }
  puts "PASS $subject at $corner: [dict size $groups] port groups within [format %.3f $tolerance] ns of flat timing"
  exit 0
}

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# Every port that an input or output delay names has a budget, on the
# clock that the delay names, and counted from the register that it names
set ::budgets    [dict create]
set ::references [dict create]
foreach command {set_input_delay set_output_delay} {
  rename $command ::budget_$command
  proc $command {args} [string map [list COMMAND $command] {
    set clock [get_name [get_clocks [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]]]
    set at [lsearch -exact $args -reference_pin]
    if {$at >= 0} {
      dict set ::references $clock [get_full_name [lindex $args [expr {$at + 1}]]]
    }
    foreach object [lindex $args end] {
      dict set ::budgets [get_full_name $object] $clock
    }
    uplevel 1 [list ::budget_COMMAND {*}$args]
  }]
}

set modes $::env(MODES)
foreach {mode sdc} $modes {
  if {![file readable $sdc]} {
    stop "constraints $sdc of mode $mode cannot be read"
  }
}
foreach lib $::env(LIB_FILES) {
  if {![file readable $lib]} {
    stop "library $lib cannot be read"
  }
  read_liberty $lib
}

# Worst slack between a port and the clock of its budget, "none" where no
# such path is timed. Paths to other clocks are crossings, which the
# budget does not cover
proc slack_field {port clock delay} {
  set clock [get_clocks $clock]
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -path_delay $delay -from $port -to $clock -group_path_count 1]
  } else {
    set ends [find_timing_paths -path_delay $delay -from $clock -to $port -group_path_count 1]
  }
  if {[llength $ends] == 0} {
    return none
  }
  set slack [get_property [lindex $ends 0] slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return none
  }
  return [format %.4f $slack]
}

# ----------------------------------------------------------------------------
# View in a wrapper
# ----------------------------------------------------------------------------

set top $::env(TOP)
set netlist_ports {}
foreach netlist $::env(NETLISTS) {
  set text [join [read_lines $netlist] "\n"]
  if {[regexp "module $top \\((.*?)\\);(.*?)endmodule" $text -> - body]} {
    foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $body] {
      lappend netlist_ports [list $direction $range $name]
    }
  }
}
if {[llength $netlist_ports] == 0} {
  stop "no ports of $top in $::env(NETLISTS)"
}

if {$step eq "view"} {
  set liberty $::env(LIBERTY_FILE)
  if {![file readable $liberty]} {
    stop "view $liberty cannot be read"
  }
  read_liberty $liberty

  # Every port of the netlist must be a pin of the view
  set missing {}
  foreach entry $netlist_ports {
    lassign $entry direction range name
    if {[llength [get_lib_pins -quiet $top/$name]] == 0 && [llength [get_lib_pins -quiet $top/$name\[*\]]] == 0} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    stop "ports missing from $liberty: [join $missing {, }]"
  }

  set wrapper ${top}_wrapper
  set wrapper_file $result_dir/${wrapper}_$corner.v
  set names [lmap entry $netlist_ports {lindex $entry 2}]
  set handle [open $wrapper_file w]
  puts $handle "// Wrapper of the $top view, written by scripts/check_liberty_timing.tcl"
  puts $handle "module $wrapper ([join $names {, }]);"
  foreach entry $netlist_ports {
    lassign $entry direction range name
    puts $handle "  $direction $range $name;"
  }
  puts $handle "  $top u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper_file
  if {![link_design $wrapper]} {
    stop "$wrapper does not link to the view"
  }
  if {[get_property [get_cells u_block] is_hierarchical]} {
    stop "u_block links to a module, not to the view"
  }
} elseif {$step in {flat sdc}} {
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
} else {
  stop "unknown step $step"
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

set output {}
foreach {mode sdc} $modes {
  set ::budgets    [dict create]
  set ::references [dict create]
  if {$step in {flat sdc}} {
    if {![link_design -hier -no_black_boxes $top]} {
      stop "$top does not link"
    }
  } else {
    link_design $wrapper
  }
  # The budgets' reference register is chosen from the clock arrivals when
  # the constraints are read, so the parasitics come first. They are read
  # again after the constraints, whose port loads a session times wrongly
  # until then
  if {$step in {flat sdc}} {
    read_parasitics
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  if {$step in {flat sdc}} {
    read_parasitics
  }

  # The hand-off leaves on-chip variation to the chip's own derates. The
  # block's are applied here, so that the two flat timings differ in their
  # port delays alone
  if {$step eq "sdc"} {
    set derates [lsearch -all -inline -regexp [read_lines $::env(DERATE_SDC)] {^\s*set_timing_derate\s}]
    if {[llength $derates] == 0} {
      stop "$::env(DERATE_SDC) sets no derate"
    }
    foreach line $derates {
      eval $line
    }
  }
  if {[dict size $::budgets] == 0} {
    stop "mode $mode sets no port budget"
  }

  # Flat timing counts each budget from the clock arrival at a reference
  # register, chosen when the constraints are read. The wrapper shows no
  # register, so there the budget counts from the edge at the block's clock
  # pin. The reference register's late and early arrival are kept to move
  # the view's slacks onto the same base
  set offsets [dict create]
  foreach clock [lsort -unique [dict values $::budgets]] {
    set referenced [dict exists $::references $clock]
    if {$step in {view sdc} && $referenced} {
      stop "mode $mode: the $step budgets on clock $clock name a reference register"
    } elseif {$step in {view sdc}} {
      dict set offsets $clock {0.0 0.0}
    } elseif {!$referenced} {
      stop "mode $mode: no reference register for clock $clock"
    } else {
      set pin [get_pins [dict get $::references $clock]]
      dict set offsets $clock [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }

  # Worst setup and hold slack of each budgeted port, and the pins that
  # its net reaches besides the port
  set slacks [dict create]
  dict for {name clock} $::budgets {
    set port [get_ports $name]
    dict set slacks $name [list [slack_field $port $clock max] [slack_field $port $clock min]]
  }

  # The view is compared with flat slacks less the clock reconvergence
  # pessimism credit, which a model cannot hold. A credit only adds slack,
  # so the view can never be optimistic against flat timing on that account
  set credits [dict create]
  if {$step eq "flat"} {
    set ::sta_crpr_enabled 0
    dict for {name clock} $::budgets {
      set port [get_ports $name]
      set plain [list [slack_field $port $clock max] [slack_field $port $clock min]]
      set credit {}
      foreach with [dict get $slacks $name] without $plain {
        lappend credit [expr {$with eq "none" || $without eq "none" ? 0.0 : $with - $without}]
      }
      dict set slacks $name $plain
      dict set credits $name $credit
    }
    set ::sta_crpr_enabled 1
  }
  dict for {name clock} $::budgets {
    set port [get_ports $name]
    set direction [get_property $port direction]
    lassign [dict get $slacks $name] setup hold
    set credit [expr {[dict exists $credits $name] ? [dict get $credits $name] : {0.0 0.0}}]
    set loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]
    lappend output [list $mode $name $direction $setup $hold $clock $loads \
      {*}[lmap value $credit {format %.4f $value}]]
  }
  if {$step eq "flat"} {
    lappend output [list offsets $mode $offsets]
  }
  puts "liberty timing $step $corner: mode $mode, [dict size $::budgets] ports with a budget"
}

set handle [open $result_dir/liberty_timing_${corner}_$step.txt w]
puts $handle [join $output "\n"]
close $handle
