# ============================================================================
# check_place.tcl
# Constraints, macros and supplies of a placed level
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_db $::env(STAGE_IN)

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Each query of the constraints is watched while they are read, so that one
# that finds nothing is caught wherever it stands
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  rename $query watched_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [watched_QUERY {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
  rename $query {}
  rename watched_$query $query
}
foreach entry $unmatched {
  fail "constraint matches nothing: $entry"
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Unconstrained endpoints and clocks
# ----------------------------------------------------------------------------

if {![check_setup -verbose -unconstrained_endpoints]} {
  fail "unconstrained endpoints"
}
# Spare flops (section 10.5 of the specification) have their clock tied off
# until an ECO uses them, so only other unclocked registers fail
if {![check_setup -verbose -no_clock]} {
  set clocked [dict create]
  foreach clock [all_clocks] {
    foreach cell [all_registers -cells -clock [get_full_name $clock]] {
      dict set clocked [get_full_name $cell] 1
    }
  }
  set spare_flops 0
  set unclocked   {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[dict exists $clocked $name]} {
      continue
    }
    if {[string match spare_* $name]} {
      incr spare_flops
    } else {
      lappend unclocked $name
    }
  }
  puts "unclocked registers: $spare_flops spare flops, [llength $unclocked] others"
  if {[llength $unclocked] > 0} {
    fail "unclocked registers ([llength $unclocked]: [lrange $unclocked 0 4])"
  }
}
if {![check_setup -verbose -loops]} {
  fail "combinational loops"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni $macro_orientations} {
    fail "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name_a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] name_b bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      fail "macros $name_a and $name_b overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "[expr {$open_supplies - 10}] more supply pins are not connected"
}
set supplies [list $power_net $ground_net]
if {[info exists switched_net]} {
  lappend supplies $switched_net
}
foreach net $supplies {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply net $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "check_place: [llength $failures] failures"
  exit 1
}
puts "check_place: constraints, macros and supplies pass"
