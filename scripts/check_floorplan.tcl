# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

source $::env(FLOW_SETTINGS)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set misses 0
proc verdict {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::misses
  }
}
proc um {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macros    {}
set cells     {}
# A hardened partition counts with the cells and macros inside it, which
# its own placement recorded
set partition_content 0.0
if {[info exists ::env(PARTITION_AREA)]} {
  set file [open $::env(PARTITION_AREA)]
  foreach {name value} [read $file] {
    set partition_content [expr {$partition_content + $value}]
  }
  close $file
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set partition_content [expr {$partition_content * $dbu * $dbu}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists partition_master] && [$master getName] eq $partition_master} {
    set cell_area [expr {$cell_area + $partition_content}]
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
lassign $utilization_range low high
verdict [expr {$utilization >= $low && $utilization <= $high}] \
  [format "utilization %.1f%% within %s to %s%%" $utilization $low $high]

# ----------------------------------------------------------------------------
# Macros: orientation and keep-outs
# ----------------------------------------------------------------------------

set halo [ord::microns_to_dbu $macro_halo]
set turned {}
set intruders 0
foreach macro $macros {
  if {[$macro getOrient] ni $macro_orientations} {
    lappend turned "[$macro getName] [$macro getOrient]"
  }
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$cell getName] lies within the keep-out of [$macro getName]"
      }
    }
  }
}
verdict [expr {[llength $turned] == 0}] "[llength $macros] macros in [join $macro_orientations { or }] $turned"
verdict [expr {$intruders == 0}] "no cell within $macro_halo um of a macro ($intruders found)"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set die    [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
set span   [ord::microns_to_dbu [expr {$west_pin_span / 2.0}]]
set wrong  {}
set west_count 0
set east_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set west 0
  foreach pattern $west_pins {
    if {[string match $pattern $name]} {
      set west 1
    }
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set y   [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$west} {
      incr west_count
      if {[$box xMin] != [$die xMin] || abs($y - $middle) > $span} {
        lappend wrong "$name ([um [$box xMin]], [um $y])"
      }
    } else {
      incr east_count
      if {[$box xMax] != [$die xMax]} {
        lappend wrong "$name ([um [$box xMin]], [um $y])"
      }
    }
  }
}
verdict [expr {[llength $wrong] == 0}] \
  "$west_count pins of $west_pins on the west edge within $west_pin_span um of the middle, $east_count on the east edge [lrange $wrong 0 5]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech       [ord::get_db_tech]
lassign [split $signal_layers -] lowest highest
set top_level  [[$tech findLayer $highest] getRoutingLevel]
set high_shapes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_shapes "[$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [odb::getWireShapes $wire] {
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend high_shapes "[$net getName] [[$shape getTechLayer] getName]"
      break
    }
  }
}
verdict [expr {$signal_layers eq "Metal1-Metal5" && [llength $high_shapes] == 0}] \
  "signals on $signal_layers [lrange $high_shapes 0 5]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Port that clocks a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        foreach pin {CLK A} {
          set next [[$candidate getInst] findITerm $pin]
          if {$next ne "NULL"} {
            break
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# The scan loads of a net, looking through buffers that repair added
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $found
}

# Spare flops (section 10.5 of the specification) stay off the chains until
# an ECO uses them, so they are counted apart
set plain_flops 0
set scan_flops  0
set spare_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  } elseif {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  }
}
verdict [expr {$plain_flops == 0}] "every flop is a scan flop ($scan_flops scan, $plain_flops plain, $spare_flops spare flops apart)"

set chained 0
set chain_count 0
foreach group $scan_groups {
  set clock  [dict get $group clock]
  set supply [dict get $group supply]
  foreach chain [dict get $group chains] {
    incr chain_count
    set in_port  [$block findBTerm "$scan_in_port\[$chain\]"]
    set problems {}
    set length 0
    set last ""
    set net [expr {$in_port eq "NULL" ? "NULL" : [$in_port getNet]}]
    set reached 0
    while {$net ne "NULL" && $length <= $scan_flops} {
      set loads [scan_loads $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      set ports [lsearch -all -inline -index 0 $loads port]
      set scan_port [lsearch -inline -index 1 $ports "$scan_out_port\\\[$chain\\\]"]
      if {[llength $flops] > 1 || ([llength $flops] == 1 && $scan_port ne "")} {
        lappend problems "a link forks to [llength $flops] flops and [llength $ports] ports"
        break
      }
      if {[llength $flops] == 0} {
        set reached [expr {$scan_port ne ""}]
        break
      }
      set last [lindex $flops 0 1]
      incr length
      set flop_clock [clock_root [$last findITerm CLK]]
      if {$flop_clock ne $clock} {
        lappend problems "[$last getName] on clock $flop_clock"
      }
      set flop_supply [[$last findITerm VDD] getNet]
      if {$flop_supply eq "NULL" || [$flop_supply getName] ne $supply} {
        lappend problems "[$last getName] off supply $supply"
      }
      set net [[$last findITerm Q] getNet]
    }
    if {$last ne ""} {
      foreach pattern $first_stage_patterns {
        if {[regexp $pattern [$last getName]]} {
          lappend problems "ends on synchronizer first stage [$last getName]"
        }
      }
    }
    if {!$reached && [llength $problems] == 0} {
      lappend problems "does not reach $scan_out_port\[$chain\]"
    }
    incr chained $length
    verdict [expr {[llength $problems] == 0 && $length > 0}] \
      "chain $chain: $length flops on $clock and $supply [lrange $problems 0 3]"
  }
}
verdict [expr {$chained == $scan_flops}] "$chain_count chains hold $chained of $scan_flops scan flops"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$misses > 0} {
  puts "check_floorplan: $misses targets missed"
  exit 1
}
puts "check_floorplan: all targets met"
