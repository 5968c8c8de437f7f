# ============================================================================
# block_views.tcl
# Abstract and supply netlist of a routed level
# ============================================================================

source $::env(FLOW_SETTINGS)
read_db $::env(STAGE_IN)

set result_dir $::env(RESULT_DIR)
file mkdir $result_dir

set view   $::env(VIEW)
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]

proc stop {text} {
  puts "FAIL block views: $text"
  exit 1
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc header {file_name description} {
  return [join [list \
    "# [string repeat = 76]" \
    "# [file tail $file_name]" \
    "# $description" \
    "# [string repeat = 76]" \
    "# Written by flow/block_views.tcl from the final database of $::design" \
    ""] "\n"]
}

# ----------------------------------------------------------------------------
# Supply netlist
# ----------------------------------------------------------------------------

# Fill cells hold no devices and are left out, as in the netlist that LVS
# compared. Each level is written alone, and the two are joined later
if {$view eq "verilog"} {
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $result_dir/${design}_level_pg.v
  exit 0
}

if {$view ne "lef"} {
  stop "VIEW is $view, not lef or verilog"
}

# ----------------------------------------------------------------------------
# Source points
# ----------------------------------------------------------------------------

# Taps sit on the sign-off source points, read from the sign-off source
# file rather than computed again, so the two never drift apart
source [file dirname [info script]]/read_sources.tcl
if {[catch {read_sources $::env(SOURCES_FILE)} points]} {
  stop $points
}
foreach net_name [list $switched_net $ground_net $power_net] {
  if {![dict exists $points $net_name]} {
    stop "$::env(SOURCES_FILE) has no source point of $net_name"
  }
}

# ----------------------------------------------------------------------------
# Tap pins
# ----------------------------------------------------------------------------

# Each tap takes 30 um of its 6 um strap, centred on the source point. That
# keeps the chip's feed within 15 um of the point that the IR analysis
# assumed, and under the 50 um parallel run past which the kit's spacing
# table asks 5 um of TopMetal2 space instead of 2
set tap_length 30.0
set tap_layer  [$tech findLayer TopMetal2]

# Strap under a tap, as {y_low y_high}
proc strap_under {net_name x y} {
  global tap_length
  set half [dbu [expr {$tap_length / 2.0}]]
  set x    [dbu $x]
  set y    [dbu $y]
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2" || [$wire getDX] <= [$wire getDY]} {
        continue
      }
      if {[$wire yMin] < $y && [$wire yMax] > $y && [$wire xMin] <= $x - $half && [$wire xMax] >= $x + $half} {
        return [list [$wire yMin] [$wire yMax]]
      }
    }
  }
  stop "no TopMetal2 strap of $net_name holds a $tap_length um tap at ([um $x], [um $y])"
}

set taps {}
foreach net_name [list $switched_net $ground_net $power_net] {
  set index 0
  foreach point [dict get $points $net_name] {
    lassign $point layer x y
    incr index
    if {$layer ne "TopMetal2"} {
      stop "source point $index of $net_name is on $layer"
    }
    lassign [strap_under $net_name $x $y] low high
    if {abs(($low + $high) / 2.0 - [dbu $y]) > 10} {
      stop "source point $index of $net_name at y = $y is off the centre of its strap"
    }
    set half [dbu [expr {$tap_length / 2.0}]]
    lappend taps [list ${net_name}_$index $net_name $x $y \
      [list [expr {[dbu $x] - $half}] $low [expr {[dbu $x] + $half}] $high]]
  }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer in use is closed over the die, since the chip routes nothing
# over the block
set lef_file $result_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set file [open $lef_file r]
set text [read $file]
close $file

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        stop "signal pin [$bterm getName] lies on TopMetal2"
      }
    }
  }
}

# The grid made every strap a supply pin. Only the taps are kept
set supply_pins ""
foreach net_name [list $switched_net $ground_net $power_net] {
  set use [expr {$net_name eq $ground_net ? "GROUND" : "POWER"}]
  append supply_pins "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n"
  foreach tap $taps {
    lassign $tap name tap_net x y box
    if {$tap_net ne $net_name} {
      continue
    }
    append supply_pins "    PORT\n      LAYER TopMetal2 ;\n"
    append supply_pins [format "        RECT %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $box {um $value}]]
    append supply_pins "    END\n"
  }
  append supply_pins "  END $net_name\n"
}
foreach net_name [list $switched_net $ground_net $power_net] {
  if {![regsub "\n  PIN $net_name\n.*?\n  END $net_name\n" $text "\n" text]} {
    stop "the abstract has no pin $net_name"
  }
}
set obs [string first "\n  OBS\n" $text]
if {$obs < 0} {
  stop "the abstract has no obstructions"
}
set text "[string range $text 0 $obs]$supply_pins[string range $text [expr {$obs + 1}] end]"

# TopMetal2 is closed everywhere but around the taps, each opened by the
# spacing for its width and length. The die is cut into bands at every
# opening's edges, and each band is closed between its openings
set die    [$block getDieArea]
set holes  {}
foreach tap $taps {
  lassign [lindex $tap 4] x_low y_low x_high y_high
  set spacing [$tap_layer getSpacing [expr {$y_high - $y_low}] [expr {$x_high - $x_low}]]
  lappend holes [list [expr {$x_low - $spacing}] [expr {$y_low - $spacing}] \
                      [expr {$x_high + $spacing}] [expr {$y_high + $spacing}]]
}
set edges [list [$die yMin] [$die yMax]]
foreach hole $holes {
  lappend edges [lindex $hole 1] [lindex $hole 3]
}
set edges [lsort -integer -unique $edges]
set rects ""
foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
  set open {}
  foreach hole $holes {
    lassign $hole x_low y_low x_high y_high
    if {$y_low < $top && $y_high > $bottom} {
      lappend open [list $x_low $x_high]
    }
  }
  set from [$die xMin]
  foreach gap [lsort -integer -index 0 $open] {
    lassign $gap low high
    if {$low > $from} {
      append rects [format "      RECT %.3f %.3f %.3f %.3f ;\n" [um $from] [um $bottom] [um $low] [um $top]]
    }
    set from [expr {max($from, $high)}]
  }
  if {$from < [$die xMax]} {
    append rects [format "      RECT %.3f %.3f %.3f %.3f ;\n" [um $from] [um $bottom] [um [$die xMax]] [um $top]]
  }
}
set obs  [string first "\n  OBS\n" $text]
set tail [string range $text $obs end]
if {![regsub {(\n\s*LAYER TopMetal2 ;\n)\s*RECT[^;]*;\n} $tail "\\1$rects" tail]} {
  stop "the abstract has no TopMetal2 obstruction"
}
set text "[string range $text 0 [expr {$obs - 1}]]$tail"

# The writer's own first line gives way to the header
regsub {^#[^\n]*\n} $text "" text
set file [open $lef_file w]
puts -nonewline $file "[header $lef_file {Abstract of the block for chip integration}]$text"
close $file

# ----------------------------------------------------------------------------
# Tap report
# ----------------------------------------------------------------------------

set report_file $result_dir/${design}_taps.rpt
set file [open $report_file w]
puts $file [header $report_file {Supply tap pins of the abstract on TopMetal2}]
puts $file [format "# Tap length %.1f um, opening %.1f um around each tap" $tap_length [um $spacing]]
puts $file ""
puts $file [format "%-10s %-7s %9s %9s   %s" Tap Net "X (um)" "Y (um)" "Pin rectangle (um)"]
foreach tap $taps {
  lassign $tap name net_name x y box
  puts $file [format "%-10s %-7s %9.2f %9.2f   %s" $name $net_name $x $y \
    [join [lmap value $box {format %.3f [um $value]}] " "]]
}
close $file

set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr signal_count
  }
}
puts "block views: [file tail $lef_file], $signal_count signal pins, [llength $taps] taps"
