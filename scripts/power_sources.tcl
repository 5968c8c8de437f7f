# ============================================================================
# power_sources.tcl
# Supply source points of both levels from the top grid
# ============================================================================

# The top's power grid database, with the partition placed in it
source $::env(FLOW_SETTINGS)
read_db $::env(STAGE_IN)

set block     [ord::get_db_block]
set partition [$block findInst $partition_instance]
set box       [$partition getBBox]
set origin_x  [ord::dbu_to_microns [$box xMin]]
set origin_y  [ord::dbu_to_microns [$box yMin]]
set width     [ord::dbu_to_microns [$box getDX]]
set height    [ord::dbu_to_microns [$box getDY]]
set core      [$block getCoreArea]

proc stop {text} {
  puts "FAIL power sources: $text"
  exit 1
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Straps and pins
# ----------------------------------------------------------------------------

# Horizontal TopMetal2 straps of a net, each as {y x_low x_high}
proc straps {net_name} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[$wire getDX] > [$wire getDY]} {
        lappend found [list [um [expr {([$wire yMin] + [$wire yMax]) / 2}]] [um [$wire xMin]] [um [$wire xMax]]]
      }
    }
  }
  if {[llength $found] == 0} {
    stop "no TopMetal2 strap on $net_name"
  }
  return $found
}

# Centres of the partition's upright TopMetal1 pins of a net, in partition
# coordinates
proc pin_columns {net_name} {
  global partition
  set columns {}
  foreach mterm [[$partition getMaster] getMTerms] {
    if {[$mterm getName] ne $net_name} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] eq "TopMetal1"} {
          lappend columns [um [expr {([$geometry xMin] + [$geometry xMax]) / 2}]]
        }
      }
    }
  }
  if {[llength $columns] == 0} {
    stop "the partition has no TopMetal1 pin of $net_name"
  }
  return [lsort -real -unique $columns]
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

# The strap of a net that crosses x and lies nearest to y
proc strap_at {net_name x y} {
  set best ""
  foreach strap [straps $net_name] {
    lassign $strap strap_y low high
    if {$x < $low || $x > $high} {
      continue
    }
    if {$best eq "" || abs($strap_y - $y) < abs($best - $y)} {
      set best $strap_y
    }
  }
  if {$best eq ""} {
    stop "no TopMetal2 strap of $net_name crosses x = $x"
  }
  return $best
}

# ----------------------------------------------------------------------------
# Source points
# ----------------------------------------------------------------------------

# Switched supply and ground: two columns at a quarter and three quarters
# of the partition's width, at a sixth, a half and five sixths of its height,
# each on a partition pin right below a top strap of the same net
set top_points       [dict create]
set partition_points [dict create]
foreach net_name [list $switched_net $ground_net] {
  set columns [pin_columns $net_name]
  foreach row {1 3 5} {
    foreach column {1 3} {
      set pin_x [nearest $columns [expr {$width * $column / 4.0}]]
      set x     [expr {$origin_x + $pin_x}]
      set y     [strap_at $net_name $x [expr {$origin_y + $height * $row / 6.0}]]
      dict lappend top_points $net_name [list TopMetal2 $x $y]
      dict lappend partition_points $net_name [list TopMetal1 $pin_x [expr {$y - $origin_y}]]
    }
  }
}

# Always-on supply: the middle of the always-on region east of the ring, at
# an eighth, three eighths, five eighths and seven eighths of the core
set east_x [expr {([um [$box xMax]] + $ring_width + [um [$core xMax]]) / 2.0}]
foreach row {1 3 5 7} {
  set y [strap_at $power_net $east_x [expr {[um [$core yMin]] + [um [$core dy]] * $row / 8.0}]]
  dict lappend top_points $power_net [list TopMetal2 $east_x $y]
}

# ----------------------------------------------------------------------------
# Configuration files
# ----------------------------------------------------------------------------

proc write_sources {file_name level points} {
  set file [open $file_name w]
  puts $file "# [string repeat = 76]"
  puts $file "# [file tail $file_name]"
  puts $file "# Supply source points, generated"
  puts $file "# [string repeat = 76]"
  puts $file "# Written by scripts/power_sources.tcl from the top level power grid; do not"
  puts $file "# edit, run make power-sources"
  puts $file "\[power.sources\]"
  dict for {net_name list} $points {
    set entries [lmap point $list {format {["%s", %8.2f, %8.2f]} {*}$point}]
    set lines {}
    for {set index 0} {$index < [llength $entries]} {incr index 2} {
      lappend lines [join [lrange $entries $index [expr {$index + 1}]] ", "]
    }
    puts $file [format "%-6s = \[%s\]" $net_name [join $lines ",\n          "]]
  }
  close $file
  puts "power sources: $level, [file tail $file_name]"
}

write_sources $::env(TOP_SOURCES) top $top_points
write_sources $::env(PARTITION_SOURCES) partition $partition_points
