# ============================================================================
# check_views.tcl
# Read-back of the hand-off views
# ============================================================================

set views_dir $::env(VIEWS_DIR)
set design    $::env(DESIGN)
set failures  0

proc fail {text} {
  global failures
  puts "FAIL views: $text"
  incr failures
}

proc pass {text} {
  puts "PASS views: $text"
}

proc stop {text} {
  puts "FAIL views: $text"
  puts "FAIL views read back"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    stop "$path cannot be read"
  }
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

# Names in the first set and not in the second
proc missing {from in} {
  set absent {}
  foreach name $from {
    if {[lsearch -exact $in $name] < 0} {
      lappend absent $name
    }
  }
  return $absent
}

proc compare {what expected found} {
  set absent [missing $expected $found]
  set extra  [missing $found $expected]
  if {[llength $absent] == 0 && [llength $extra] == 0} {
    pass "$what: [llength $found] match"
    return
  }
  if {[llength $absent] > 0} {
    fail "$what: [llength $absent] missing ([lrange $absent 0 7])"
  }
  if {[llength $extra] > 0} {
    fail "$what: [llength $extra] not expected ([lrange $extra 0 7])"
  }
}

# ----------------------------------------------------------------------------
# Supplies of the power intent
# ----------------------------------------------------------------------------

# The block's own supply ports, outside any scope that the top loads
set supplies {}
foreach line [split [read_text $views_dir/$::env(UPF_FILE)] "\n"] {
  if {[regexp {^\s*create_supply_port\s+(\S+)} $line -> name]} {
    lappend supplies $name
  }
}
set supplies [lsort -unique $supplies]
if {[llength $supplies] == 0} {
  stop "no create_supply_port in $::env(UPF_FILE)"
}
puts "power intent supplies: $supplies"

# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------

# Bit names of the ports of one module, from a structural netlist
proc netlist_ports {path module} {
  set text   [read_text $path]
  set start  [string first "\nmodule $module " "\n$text"]
  if {$start < 0} {
    stop "$path has no module $module"
  }
  set end    [string first "endmodule" $text $start]
  set bits   {}
  foreach line [split [string range $text $start $end] "\n"] {
    if {![regexp {^\s*(input|output|inout)\s} $line]} {
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+)\s*;\s*$} $line -> direction high low name]} {
      for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
        lappend bits "$name\[$index\]"
      }
    } elseif {[regexp {^\s*(input|output|inout)\s+(\S+)\s*;\s*$} $line -> direction name]} {
      lappend bits $name
    } else {
      stop "$path: port declaration not understood: [string trim $line]"
    }
  }
  return [lsort -unique $bits]
}

set ports [netlist_ports $views_dir/$::env(NETLIST) $design]
if {[llength $ports] == 0} {
  stop "$::env(NETLIST) declares no port of $design"
}
puts "netlist ports: [llength $ports]"

# Every supply of the power-aware netlist is one of the power intent's, and
# its signal ports are the other netlist's
set power_ports [netlist_ports $views_dir/$::env(POWER_NETLIST) $design]
compare "supply ports of $::env(POWER_NETLIST) against the power intent" $supplies [missing $power_ports $ports]
compare "signal ports of $::env(POWER_NETLIST) against $::env(NETLIST)" $ports [missing $power_ports $supplies]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

foreach lef $::env(TECH_LEFS) {
  read_lef $lef
}
if {[catch {read_lef $views_dir/$::env(LEF)} message]} {
  stop "$::env(LEF) does not load: $message"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  stop "$::env(LEF) has no macro $design"
}
if {[$master getType] ne "BLOCK"} {
  fail "$::env(LEF): $design is of class [$master getType], not BLOCK"
}
puts [format "abstract: %.2f x %.2f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]

set lef_signals  {}
set lef_supplies {}
set taps         [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend lef_supplies [$mterm getName]
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $::env(SUPPLY_LAYER)} {
          fail "$::env(LEF): supply pin [$mterm getName] has a shape on [[$box getTechLayer] getName]"
        }
      }
      incr shapes
    }
    dict set taps [$mterm getName] $shapes
  } else {
    lappend lef_signals [$mterm getName]
  }
}
compare "supply pins of $::env(LEF) against the power intent" $supplies [lsort $lef_supplies]
compare "signal pins of $::env(LEF) against $::env(NETLIST)" $ports [lsort $lef_signals]

foreach {net count} $::env(TAPS) {
  if {![dict exists $taps $net]} {
    continue
  }
  if {[dict get $taps $net] != $count} {
    fail "$::env(LEF): $net has [dict get $taps $net] taps on $::env(SUPPLY_LAYER), not $count"
  } else {
    pass "$::env(LEF): $net has $count taps on $::env(SUPPLY_LAYER)"
  }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  set library ${design}_$corner
  set lib     $views_dir/$library.lib
  if {![file readable $lib]} {
    fail "$library.lib cannot be read"
    continue
  }
  if {[catch {read_liberty $lib} message]} {
    fail "$library.lib does not load: $message"
    continue
  }
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} {
    fail "$library.lib has no cell $design"
    continue
  }

  set lib_signals  {}
  set lib_supplies {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      lappend lib_supplies [$port name]
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend lib_signals [[$members next] name]
      }
      $members finish
    } else {
      lappend lib_signals [$port name]
    }
  }
  $iterator finish

  compare "supply pins of $library.lib against the power intent" $supplies [lsort -unique $lib_supplies]
  compare "signal pins of $library.lib against $::env(NETLIST)" $ports [lsort -unique $lib_signals]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "FAIL views read back: $failures failures"
  exit 1
}
puts "PASS views read back"
