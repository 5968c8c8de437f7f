# ============================================================================
# check_block_lef.tcl
# Block abstract against the routed top and the source points
# ============================================================================

source [file dirname [info script]]/read_sources.tcl

set block_lef $::env(BLOCK_LEF)
set failures  0

proc fail {text} {
  global failures
  puts "FAIL block abstract: $text"
  incr failures
}

proc stop {text} {
  puts "FAIL block abstract: $text"
  exit 1
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc rect_text {box} {
  return [join [lmap value $box {format %.3f [um $value]}] " "]
}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

# The abstract must read without a warning together with the kit's own
# technology LEF, which a chip team starts from. It goes into a database
# of its own, beside the routed top that the flow's LEFs describe
set abstract_db [odb::dbDatabase_create]
utl::teeStringBegin
set status [catch {
  odb::read_lef $abstract_db $::env(TECH_LEF)
  odb::read_lef $abstract_db $block_lef
} problem]
set log [utl::teeStringEnd]
if {$status} {
  stop "read_lef: $problem"
}
foreach warning [regexp -all -line -inline {^\[(?:WARNING|ERROR)[^\n]*} $log] {
  fail "read_lef: $warning"
}

set master ""
foreach library [$abstract_db getLibs] {
  set found [$library findMaster velour_corr]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  stop "$block_lef has no macro velour_corr"
}
if {[$master getType] ne "BLOCK"} {
  fail "class is [$master getType], not BLOCK"
}
set tap_layer [[$abstract_db getTech] findLayer TopMetal2]

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "size [um [$master getWidth]] by [um [$master getHeight]], die [um [$die dx]] by [um [$die dy]]"
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

proc mterm_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

set ports   [dict create]
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  incr signals
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set ports [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
}

set signal_pins 0
set layers      [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  incr signal_pins
  set name [$mterm getName]
  set shapes [mterm_shapes $mterm]
  foreach shape $shapes {
    dict incr layers [lindex $shape 0]
  }
  if {![dict exists $ports $name]} {
    fail "pin $name is no port of the routed top"
    continue
  }
  lassign [dict get $ports $name] direction port_shapes
  if {[$mterm getIoType] ne $direction} {
    fail "pin $name is [$mterm getIoType], the port $direction"
  }
  if {$shapes ne $port_shapes} {
    fail "pin $name shapes {$shapes} differ from the routed port {$port_shapes}"
  }
  if {[lsearch -index 0 $shapes TopMetal2] >= 0} {
    fail "signal pin $name lies on TopMetal2"
  }
  dict unset ports $name
}
foreach name [dict keys $ports] {
  fail "port $name of the routed top has no pin"
}
puts "block abstract: $signal_pins signal pins of $signals ports, by layer: $layers"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

if {[catch {read_sources $::env(SOURCES_FILE)} points]} {
  stop $points
}

# Horizontal TopMetal2 straps of a net in the routed top
proc straps {net_name} {
  set found {}
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    return {}
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2" && [$wire getDX] > [$wire getDY]} {
        lappend found [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $found
}

set taps     {}
set lengths  {}
set supplies 0
set counts   {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type eq "SIGNAL"} {
    continue
  }
  incr supplies
  set name [$mterm getName]
  if {![dict exists $points $name]} {
    fail "supply pin $name has no source point"
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getSigType] ne $type} {
    fail "supply pin $name is $type, the routed top's port [$bterm getSigType]"
  }
  if {$type ni {POWER GROUND}} {
    fail "supply pin $name is $type"
  }
  if {[$mterm getIoType] ne "INOUT"} {
    fail "supply pin $name is [$mterm getIoType], not INOUT"
  }

  set expected [dict get $points $name]
  set mpins    [$mterm getMPins]
  lappend counts "$name [llength $mpins]"
  if {[llength $mpins] != [llength $expected]} {
    fail "supply pin $name has [llength $mpins] ports, the source file [llength $expected] points"
  }
  set straps [straps $name]
  set index 0
  foreach mpin $mpins {
    incr index
    set boxes [$mpin getGeometry]
    if {[llength $boxes] != 1 || [[[lindex $boxes 0] getTechLayer] getName] ne "TopMetal2"} {
      fail "port $index of $name is not one TopMetal2 rectangle"
      continue
    }
    set box  [lindex $boxes 0]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend taps [list $name $rect]
    lappend lengths [$box getDX]

    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set match ""
    foreach point $expected {
      lassign $point layer x y
      if {$layer eq "TopMetal2" && abs($centre_x - [ord::microns_to_dbu $x]) <= 5 && abs($centre_y - [ord::microns_to_dbu $y]) <= 5} {
        set match $point
      }
    }
    if {$match eq ""} {
      fail "port $index of $name at ([rect_text $rect]) is on no source point"
    } else {
      set expected [lsearch -all -inline -not -exact $expected $match]
    }

    set on_strap 0
    foreach strap $straps {
      lassign $strap x_low y_low x_high y_high
      if {$y_low == [$box yMin] && $y_high == [$box yMax] && $x_low <= [$box xMin] && $x_high >= [$box xMax]} {
        set on_strap 1
      }
    }
    if {!$on_strap} {
      fail "port $index of $name at ([rect_text $rect]) does not cover the full width of a $name strap"
    }
  }
  foreach point $expected {
    fail "source point [lrange $point 1 2] of $name has no port"
  }
  dict unset points $name
}
foreach name [dict keys $points] {
  fail "source net $name has no supply pin"
}
if {[llength [lsort -unique $lengths]] > 1} {
  fail "taps differ in length: [lsort -unique [lmap length $lengths {um $length}]] um"
}
puts "block abstract: $supplies supply pins ([join $counts {, }] ports), [llength $taps] taps of [um [lindex $lengths 0]] um"

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# The die is cut on every rectangle edge into cells, and each cell is
# checked whole: closed where it should be closed, open at the taps
proc coverage {layer_name holes} {
  global master die
  set closed {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer_name} {
      lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set xs [list [$die xMin] [$die xMax]]
  set ys [list [$die yMin] [$die yMax]]
  foreach rect [concat $closed $holes] {
    lassign $rect x_low y_low x_high y_high
    lappend xs $x_low $x_high
    lappend ys $y_low $y_high
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set open_cells   0
  set closed_holes 0
  foreach y_low [lrange $ys 0 end-1] y_high [lrange $ys 1 end] {
    set y [expr {($y_low + $y_high) / 2.0}]
    if {$y < [$die yMin] || $y > [$die yMax]} {
      continue
    }
    foreach x_low [lrange $xs 0 end-1] x_high [lrange $xs 1 end] {
      set x [expr {($x_low + $x_high) / 2.0}]
      if {$x < [$die xMin] || $x > [$die xMax]} {
        continue
      }
      set in_hole 0
      foreach hole $holes {
        lassign $hole a b c d
        if {$x > $a && $x < $c && $y > $b && $y < $d} {
          set in_hole 1
        }
      }
      set covered 0
      foreach rect $closed {
        lassign $rect a b c d
        if {$x > $a && $x < $c && $y > $b && $y < $d} {
          set covered 1
          break
        }
      }
      if {$in_hole && $covered} {
        incr closed_holes
      } elseif {!$in_hole && !$covered} {
        incr open_cells
      }
    }
  }
  return [list [llength $closed] $open_cells $closed_holes]
}

foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  lassign [coverage $layer_name {}] count open_cells
  if {$count == 0 || $open_cells > 0} {
    fail "$layer_name is not closed over the whole die ($count rectangles)"
  }
}

# Each tap is kept clear of the obstruction by the spacing that the kit's
# table gives for the tap's width and length
set holes {}
foreach tap $taps {
  lassign [lindex $tap 1] x_low y_low x_high y_high
  set spacing [$tap_layer getSpacing [expr {$y_high - $y_low}] [expr {$x_high - $x_low}]]
  lappend holes [list [expr {$x_low - $spacing}] [expr {$y_low - $spacing}] \
                      [expr {$x_high + $spacing}] [expr {$y_high + $spacing}]]
}
lassign [coverage TopMetal2 $holes] count open_cells closed_holes
if {$closed_holes > 0} {
  fail "the TopMetal2 obstruction comes within [um $spacing] um of a tap"
}
if {$open_cells > 0} {
  fail "TopMetal2 is open away from the taps"
}
puts "block abstract: TopMetal2 obstruction of $count rectangles, [llength $holes] openings of [um $spacing] um"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "FAIL block abstract: $failures problems in [file tail $block_lef]"
  exit 1
}
puts "PASS block abstract: [file tail $block_lef], $signal_pins signal pins, $supplies supply pins with [llength $taps] taps"
