# ============================================================================
# handoff_sdc.tcl
# Port constraints of one mode, a file per corner
# ============================================================================

set top        $::env(TOP)
set mode       $::env(HANDOFF_MODE)
set corners    $::env(CORNERS)
set source_sdc $::env(HANDOFF_SDC_IN)
set output_dir $::env(HANDOFF_SDC_DIR)

proc stop {text} {
  puts "FAIL hand-off SDC $::mode: $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Both routed levels at every corner
# ----------------------------------------------------------------------------

# Flat timing, as for the timing models, so that the arrivals below count
# every register of the block, the partition's included
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIB_FILES_$corner) {
    if {![file readable $lib]} {
      stop "library $lib cannot be read"
    }
    read_liberty -corner $corner $lib
  }
}
foreach netlist $::env(NETLISTS) {
  if {![file readable $netlist]} {
    stop "netlist $netlist cannot be read"
  }
  read_verilog $netlist
}
if {![link_design -hier -no_black_boxes $top]} {
  stop "$top does not link"
}

# ----------------------------------------------------------------------------
# Recorded constraints
# ----------------------------------------------------------------------------

# Each port-level command of the committed constraints is recorded and then
# passed on, so the session times exactly what sign-off timed. Commands that
# constrain paths inside the block run but are not carried over. A port-level
# command without a rule here stops the generator rather than vanish from
# the hand-off
namespace eval handoff {
  variable clocks      {}
  variable uncertainty {}
  variable cases       {}
  variable drivers     {}
  variable loads       {}
  variable delays      {}
}

# Options and operands of one command. Flags take no value
proc handoff::parse {command arguments keys flags} {
  set options  [dict create]
  set operands {}
  while {[llength $arguments] > 0} {
    set arguments [lassign $arguments word]
    if {$word in $keys} {
      set arguments [lassign $arguments value]
      dict set options $word $value
    } elseif {$word in $flags} {
      dict set options $word 1
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      ::stop "$command $word has no rule in the hand-off"
    } else {
      lappend operands $word
    }
  }
  return [list $options $operands]
}

proc handoff::port_names {objects} {
  set names {}
  foreach object [concat {*}$objects] {
    if {[catch {sta::object_type $object} type] || $type ne "Port"} {
      ::stop "a port-level command names [sta::get_full_name $object], which is not a port"
    }
    lappend names [sta::get_full_name $object]
  }
  return $names
}

# The original stays in its own namespace, where its body resolves, and the
# global name that imported it is pointed at the wrapper
# A clock is given by name or as an object
proc handoff::clock_name {clock} {
  if {$clock in [lmap defined [all_clocks] {sta::get_name $defined}]} {
    return $clock
  }
  return [sta::get_name $clock]
}

proc handoff::wrap {command body} {
  rename ::sta::$command ::sta::handoff_original_$command
  proc ::sta::$command {args} "$body\n  ::sta::handoff_original_$command {*}\$args"
  if {[info commands ::$command] ne ""} {
    rename ::$command ""
  }
  interp alias {} ::$command {} ::sta::$command
}

handoff::wrap create_clock {
  lassign [handoff::parse create_clock $args {-name -period -waveform} {-add}] options operands
  if {[dict exists $options -waveform] || [dict exists $options -add]} {
    ::stop "create_clock with -waveform or -add has no rule in the hand-off"
  }
  lappend handoff::clocks [list [dict get $options -name] [dict get $options -period] [handoff::port_names $operands]]
}

handoff::wrap set_clock_uncertainty {
  lassign [handoff::parse set_clock_uncertainty $args {} {-setup -hold}] options operands
  lassign $operands value clocks
  set side [expr {[dict exists $options -setup] ? "setup" : "hold"}]
  foreach clock $clocks {
    dict set handoff::uncertainty [handoff::clock_name $clock] $side $value
  }
}

handoff::wrap set_case_analysis {
  lassign $args value objects
  foreach port [handoff::port_names [list $objects]] {
    dict set handoff::cases $port $value
  }
}

handoff::wrap set_driving_cell {
  lassign [handoff::parse set_driving_cell $args {-lib_cell -pin} {}] options operands
  lappend handoff::drivers [list [dict get $options -lib_cell] [dict get $options -pin] [handoff::port_names $operands]]
}

handoff::wrap set_load {
  lassign [handoff::parse set_load $args {} {}] options operands
  lassign $operands value objects
  lappend handoff::loads [list $value [handoff::port_names [list $objects]]]
}

foreach direction {input output} {
  handoff::wrap set_${direction}_delay [string map [list DIRECTION $direction] {
    lassign [handoff::parse set_DIRECTION_delay $args {-clock -reference_pin} {-max -min -add_delay}] options operands
    lassign $operands value objects
    set sides {}
    foreach side {max min} {
      if {[dict exists $options -$side]} {
        lappend sides $side
      }
    }
    if {$sides eq ""} {
      set sides {max min}
    }
    set clock [handoff::clock_name [dict get $options -clock]]
    set referenced [dict exists $options -reference_pin]
    foreach port [handoff::port_names [list $objects]] {
      foreach side $sides {
        dict set handoff::delays DIRECTION $port $side [list $clock $value $referenced]
      }
    }
  }]
}

foreach command {set_input_transition set_drive set_fanout_load set_port_fanout_number
                 create_generated_clock set_clock_latency set_clock_transition set_clock_groups} {
  handoff::wrap $command "::stop \"$command has no rule in the hand-off\""
}

# ----------------------------------------------------------------------------
# Committed constraints and wires
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
if {![file readable $source_sdc]} {
  stop "constraints $source_sdc cannot be read"
}
read_sdc $source_sdc
foreach corner $corners {
  foreach {path spef} $::env(SPEF_FILES_$corner) {
    if {![file readable $spef]} {
      stop "SPEF $spef cannot be read"
    }
    if {$path eq "."} {
      read_spef -corner $corner $spef
    } else {
      read_spef -corner $corner -path $path $spef
    }
  }
}

if {[llength $handoff::clocks] == 0} {
  stop "$source_sdc defines no clock"
}
if {[dict size $handoff::delays] == 0} {
  stop "$source_sdc sets no port delay"
}

# ----------------------------------------------------------------------------
# Insertion delays
# ----------------------------------------------------------------------------

# Arrival of each clock at the register that the block's budgets count from,
# at each corner, rounded to the picosecond. Sign-off's at_mean_arrival names
# the register nearest the mean arrival at the block's registers, macros
# aside, and the block's own timing counts from it, so the hand-off counts
# from the same register. Where the registers' arrivals cluster, it can lie
# tens of picoseconds from the mean. Sign-off loads one corner at a time,
# and so must this script, for the same register to be named. A clock that
# reaches no register keeps its budgets at the port
if {[llength $corners] != 1} {
  stop "one corner a session, as sign-off names the register corner by corner"
}
set insertion      [dict create]
set reference_pins [dict create]
foreach clock $handoff::clocks {
  set name [lindex $clock 0]
  set arrivals [::clock_arrival::sinks $name]
  set named [dict create {*}[at_mean_arrival $name]]
  foreach corner $corners {
    if {![dict exists $named -reference_pin]} {
      dict set insertion $name $corner 0.0
      continue
    }
    set pin [dict get $named -reference_pin]
    if {![dict exists $arrivals $corner $pin]} {
      stop "no arrival of $name at [get_full_name $pin] at the $corner corner"
    }
    set arrival [dict get $arrivals $corner $pin]
    dict set insertion $name $corner [expr {round($arrival * 1000.0) / 1000.0}]
    dict set reference_pins $name [get_full_name $pin]
  }
}

proc port_value {corner direction clock budget referenced} {
  if {!$referenced} {
    return [format %.3f $budget]
  }
  set shift [dict get $::insertion $clock $corner]
  if {$direction eq "input"} {
    return [format %.3f [expr {$budget + $shift}]]
  }
  return [format %.3f [expr {$budget - $shift}]]
}

# ----------------------------------------------------------------------------
# Port lists
# ----------------------------------------------------------------------------

set all_input_names  [lsort [lmap port [all_inputs]  {get_full_name $port}]]
set all_output_names [lsort [lmap port [all_outputs] {get_full_name $port}]]
set all_port_names   [concat $all_input_names $all_output_names]

# A whole bus is written as name[*], other ports one by one
proc port_pattern {names} {
  set buses [dict create]
  set single {}
  foreach name $names {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
      dict lappend buses $bus $name
    } else {
      lappend single $name
    }
  }
  set words {}
  dict for {bus bits} $buses {
    set width [llength [lsearch -all -glob $::all_port_names "$bus\\\[*\\\]"]]
    if {[llength $bits] == $width} {
      lappend words "$bus\[*\]"
    } else {
      lappend words {*}[lsort -dictionary $bits]
    }
  }
  return [lsort -dictionary [concat $single $words]]
}

proc port_list {names} {
  if {[lsort $names] eq $::all_input_names} {
    return {[all_inputs]}
  }
  if {[lsort $names] eq $::all_output_names} {
    return {[all_outputs]}
  }
  set words [port_pattern $names]
  if {[llength $words] == 1 && ![string match {*\[*} $words]} {
    return "\[get_ports $words\]"
  }
  return "\[get_ports {[join $words { }]}\]"
}

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

set mode_titles {
  func  "functional mode"
  aon   "switched domain off"
  shift "scan shift"
}
set mode_title [expr {[dict exists $mode_titles $mode] ? [dict get $mode_titles $mode] : "mode $mode"}]
set corner_titles {
  slow "slow corner"
  typ  "typical corner"
  fast "fast corner"
}

set rule [string repeat - 76]
set bar  [string repeat = 76]

proc wrapped {text} {
  set lines {}
  set line "#"
  foreach word $text {
    if {[string length "$line $word"] > 78} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  return [concat $lines [list $line]]
}

proc section {title} {
  upvar lines lines
  lappend lines "" "# $::rule" "# $title" "# $::rule"
}

# Clocks whose budgets count from a register of the top
set shifted_clocks {}
set unshifted {}
foreach clock $handoff::clocks {
  set name [lindex $clock 0]
  set referenced 0
  dict for {direction ports} $handoff::delays {
    dict for {port sides} $ports {
      dict for {side entry} $sides {
        if {[lindex $entry 0] eq $name && [lindex $entry 2]} {
          set referenced 1
        }
      }
    }
  }
  if {$referenced} {
    lappend shifted_clocks $name
  } else {
    lappend unshifted $name
  }
}

# Inputs other than clocks and constants that carry no budget
set timed [dict keys [dict get $handoff::delays input]]
set free [lmap port $all_input_names {
  expr {$port in $timed || [dict exists $handoff::cases $port] || $port in [concat {*}[lmap clock $handoff::clocks {lindex $clock 2}]] ? [continue] : $port}
}]

set written {}
foreach corner $corners {
  set corner_title [expr {[dict exists $corner_titles $corner] ? [dict get $corner_titles $corner] : "corner $corner"}]
  set output_sdc $output_dir/${top}_${mode}_$corner.sdc
  set lines {}
  lappend lines "# $bar" "# [file tail $output_sdc]" "# Port constraints of $top, $mode_title, $corner_title" "# $bar"
  lappend lines "# Written by scripts/handoff_sdc.tcl from $source_sdc and both routed levels"

  set shifted [lmap name $shifted_clocks {format "%s %.3f ns" $name [dict get $insertion $name $corner]}]
  set named [lmap name $shifted_clocks {format "%s %s" $name [dict get $reference_pins $name]}]
  set reference "Every delay counts from the clock edge at the block's own clock port, with\
    the clocks propagated through the block. The block's budgets count from the clock\
    arrival at the register nearest the mean arrival at its registers ([join $named {, }]),\
    so the insertion delay at the $corner_title is added to each input delay and taken\
    from each output delay, for -max and -min alike ([join $shifted {, }]). The values\
    hold at the $corner_title only, and every other corner has a file of its own."
  if {[llength $unshifted] > 0} {
    append reference " The delays on [join $unshifted { and }] stand as the block set them,\
      because [expr {[llength $unshifted] > 1 ? {these clocks reach} : {it reaches}}] no register."
  }
  lappend lines {*}[wrapped $reference]

  section "Clocks"
  foreach clock $handoff::clocks {
    lassign $clock name period ports
    lappend lines [format "create_clock -name %-10s -period %7.3f %s" $name $period [port_list $ports]]
  }
  foreach clock $handoff::clocks {
    set name [lindex $clock 0]
    foreach side {setup hold} {
      if {![dict exists $handoff::uncertainty $name $side]} {
        stop "clock $name has no $side uncertainty"
      }
      lappend lines [format "set_clock_uncertainty -%-5s %5.3f \[get_clocks %s\]" $side \
        [dict get $handoff::uncertainty $name $side] $name]
    }
  }
  lappend lines "set_propagated_clock \[all_clocks\]"
  if {[llength $handoff::clocks] > 1} {
    lappend lines "" "# The clocks are asynchronous, and every crossing is bounded inside the block."
    lappend lines "set_clock_groups -asynchronous [join [lmap clock $handoff::clocks {format {-group %s} [lindex $clock 0]}]]"
  }

  section "Test logic"
  dict for {port value} $handoff::cases {
    lappend lines "set_case_analysis $value \[get_ports $port\]"
  }
  if {[llength $free] > 0} {
    lappend lines "" "# [join $free {, }]: asynchronous, released inside the block, no budget."
  }

  section "Drivers and loads"
  foreach driver $handoff::drivers {
    lassign $driver cell pin ports
    lappend lines "set_driving_cell -lib_cell $cell -pin $pin [port_list $ports]"
  }
  foreach load $handoff::loads {
    lassign $load value ports
    lappend lines [format "set_load %.3f %s" $value [port_list $ports]]
  }

  # Ports grouped by clock and by their pair of values
  foreach clock $handoff::clocks {
    set name [lindex $clock 0]
    set groups [dict create]
    foreach direction {input output} {
      if {![dict exists $handoff::delays $direction]} {
        continue
      }
      dict for {port sides} [dict get $handoff::delays $direction] {
        if {![dict exists $sides max] || ![dict exists $sides min]} {
          stop "$direction $port lacks a -max or a -min delay"
        }
        lassign [dict get $sides max] max_clock max_budget max_referenced
        lassign [dict get $sides min] min_clock min_budget min_referenced
        if {$max_clock ne $min_clock} {
          stop "$direction $port has its -max and -min delays on different clocks"
        }
        if {$max_clock ne $name} {
          continue
        }
        set max [port_value $corner $direction $name $max_budget $max_referenced]
        set min [port_value $corner $direction $name $min_budget $min_referenced]
        dict lappend groups [list $direction $max $min] $port
      }
    }
    if {[dict size $groups] == 0} {
      continue
    }
    section "Ports on $name"
    foreach key [lsort -index 0 [dict keys $groups]] {
      lassign $key direction max min
      set ports [port_list [dict get $groups $key]]
      foreach side {max min} {
        lappend lines [format "%-16s -clock %-10s -%s %7.3f %s" set_${direction}_delay $name $side [set $side] $ports]
      }
    }
  }

  file mkdir $output_dir
  set handle [open $output_sdc w]
  puts $handle [join $lines "\n"]
  close $handle
  lappend written "$corner ([join $shifted {, }])"
}

set counts [lmap direction {input output} {
  expr {[dict exists $handoff::delays $direction] ? [dict size [dict get $handoff::delays $direction]] : 0}
}]
puts "hand-off SDC $mode: [lindex $counts 0] inputs and [lindex $counts 1] outputs with delays, written to $output_dir\
  at [join $written {, }]"
