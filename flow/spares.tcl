# ============================================================================
# spares.tcl
# Spare cell groups for metal-only changes
# ============================================================================

# Sourced after the edits of a stage and before its incremental route, or
# on a final database alone. It runs in a scope of its own, so that the
# caller's variables stay as they were
apply {{} {

  # A flow stage has its level's settings, and a bare session takes them
  # from the name of the database's block
  if {[info exists ::design]} {
    foreach setting {design power_net ground_net fill_cells} {
      upvar #0 $setting $setting
    }
  } else {
    source [file join [file dirname [info script]] [[ord::get_db_block] getName].tcl]
  }

  set block [ord::get_db_block]
  set core  [$block getCoreArea]

  # A database that has its spares already keeps them as they are
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      puts "spares: the database holds spare cells already, none added"
      return
    }
  }

  # --------------------------------------------------------------------------
  # Group contents
  # --------------------------------------------------------------------------

  # Counts follow each level's logic cell mix in release 1.0, without fill,
  # ties, antenna cells, clock tree and repair buffers. The mix has almost
  # no mux or buffer, but each group keeps one of each, since a mux builds
  # any function of two inputs and a buffer mends a slow or a short path
  set contents [dict create full [dict get {
    corr_sw {
      sg13g2_sdfrbpq_1 6
      sg13g2_a22oi_1   5
      sg13g2_nand2_1   4
      sg13g2_o21ai_1   3
      sg13g2_inv_1     2
      sg13g2_a21oi_1   1
      sg13g2_xnor2_1   1
      sg13g2_nor2_1    1
      sg13g2_mux2_1    1
      sg13g2_buf_2     1
    }
    velour_corr {
      sg13g2_sdfrbpq_1 8
      sg13g2_a22oi_1   5
      sg13g2_nand2_1   3
      sg13g2_inv_1     2
      sg13g2_nor2_1    2
      sg13g2_o21ai_1   1
      sg13g2_a21oi_1   1
      sg13g2_xnor2_1   1
      sg13g2_mux2_1    1
      sg13g2_buf_2     1
    }
  } $design]]

  # Nearly full rows, as in the channels between the delay line SRAMs, get
  # a reduced group without flops, with one cell of each other kind
  dict for {name count} [dict get $contents full] {
    if {![string match sg13g2_sdf* $name]} {
      dict set contents reduced $name 1
    }
  }

  # Liberty gives every output a fanout limit of 8, the tie cells' too, so
  # a group has one tie cell for each eight inputs
  set tie_master [[ord::get_db] findMaster sg13g2_tielo]
  set tie_loads  8

  # Area of each group with its ties, and its widest kind
  foreach size {full reduced} {
    set area   0.0
    set inputs 0
    set width  0
    dict for {name count} [dict get $contents $size] {
      set master [[ord::get_db] findMaster $name]
      set area [expr {$area + $count * double([$master getWidth]) * [$master getHeight]}]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          incr inputs $count
        }
      }
      if {[$master getWidth] > $width} {
        set width [$master getWidth]
        dict set widest_count $size $count
      }
    }
    set ties [expr {($inputs + $tie_loads - 1) / $tie_loads}]
    dict set group_area $size [expr {$area + $ties * double([$tie_master getWidth]) * [$tie_master getHeight]}]
    dict set widest $size $width
  }

  # --------------------------------------------------------------------------
  # Grid
  # --------------------------------------------------------------------------

  # The core is cut into boxes of at most the pitch, and a box that holds
  # logic gets a group at its centre, or at the nearest free row inside it
  # where a macro or blockage covers the centre. Groups keep the clearance
  # from macros, so that the SRAM pin channels stay open
  set pitch      [ord::microns_to_dbu 200.0]
  set clearance  [ord::microns_to_dbu 10.0]
  set columns    [expr {int(ceil(double([$core dx]) / $pitch))}]
  set lines      [expr {int(ceil(double([$core dy]) / $pitch))}]
  set box_width  [expr {[$core dx] / $columns}]
  set box_height [expr {[$core dy] / $lines}]

  # Clock tree, repair and antenna cells carry these names, and count as
  # no logic that a change could need
  set inserted {^(clkbuf|clkload|cts_|rebuffer|hold|fanout|load_slew|max_cap|max_length|input|output|split|wire|partition_antenna|spare_)}

  # Cells and fillers by bins of 20 um, for the room around each group
  set bin_size  [ord::microns_to_dbu 20.0]
  set cells     [dict create]
  set fillers   [dict create]
  set logic     [dict create]
  set filled    0
  set obstacles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    if {[$master isBlock]} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    set bin [list [expr {([$box xMin] - [$core xMin]) / $bin_size}] [expr {([$box yMin] - [$core yMin]) / $bin_size}]]
    if {[$master getType] eq "CORE_SPACER"} {
      dict lappend fillers $bin $inst
      set filled 1
      continue
    }
    dict lappend cells $bin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$master getType] eq "CORE" && ![string match sg13g2_tie* [$master getName]] &&
        ![regexp $inserted [$inst getName]]} {
      dict incr logic [list [expr {min($columns - 1, ([$box xMin] - [$core xMin]) / $box_width)}] \
                            [expr {min($lines - 1, ([$box yMin] - [$core yMin]) / $box_height)}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # --------------------------------------------------------------------------
  # Group places
  # --------------------------------------------------------------------------

  set groups {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
      if {![dict exists $logic [list $column $line]]} {
        continue
      }
      set left   [expr {[$core xMin] + $column * $box_width}]
      set bottom [expr {[$core yMin] + $line * $box_height}]
      set right  [expr {$left + $box_width}]
      set top    [expr {$bottom + $box_height}]
      set x      [expr {$left + $box_width / 2}]
      set y      [expr {$bottom + $box_height / 2}]

      # Free stretches of each row in the box, the nearest point of which
      # wins
      set best {}
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $bottom || [$row_box yMax] > $top} {
          continue
        }
        set free [list [list [expr {max($left, [$row_box xMin])}] [expr {min($right, [$row_box xMax])}]]]
        foreach obstacle $obstacles {
          lassign $obstacle ox0 oy0 ox1 oy1
          if {[$row_box yMax] <= $oy0 - $clearance || [$row_box yMin] >= $oy1 + $clearance} {
            continue
          }
          set cut {}
          foreach span $free {
            lassign $span a b
            if {$b <= $ox0 - $clearance || $a >= $ox1 + $clearance} {
              lappend cut $span
              continue
            }
            if {$a < $ox0 - $clearance} {
              lappend cut [list $a [expr {$ox0 - $clearance}]]
            }
            if {$b > $ox1 + $clearance} {
              lappend cut [list [expr {$ox1 + $clearance}] $b]
            }
          }
          set free $cut
        }
        set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
        foreach span $free {
          lassign $span a b
          if {$b - $a < 2 * $clearance} {
            continue
          }
          set spot_x   [expr {min(max($x, $a), $b)}]
          set distance [expr {abs($spot_x - $x) + abs($row_y - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $spot_x $row_y]
          }
        }
      }
      if {$best eq ""} {
        puts "spares: box x${column}y$line holds logic and no free row, no group"
        continue
      }
      lappend groups [list x${column}y$line [lindex $best 1] [lindex $best 2]]
    }
  }

  # --------------------------------------------------------------------------
  # Room for each group
  # --------------------------------------------------------------------------

  # A window around the place grows until its gaps hold twice the group
  # and twice its widest cells, and loses its fillers. A full group must
  # fit in a window of 0.6 times the pitch, a reduced one in the pitch
  set removed [dict create]
  set placed  {}
  foreach group $groups {
    lassign $group name x y
    set side [expr {sqrt(2.0 * [dict get $group_area full])}]
    while 1 {
      set x0 [expr {max([$core xMin], round($x - $side / 2))}]
      set y0 [expr {max([$core yMin], round($y - $side / 2))}]
      set x1 [expr {min([$core xMax], round($x + $side / 2))}]
      set y1 [expr {min([$core yMax], round($y + $side / 2))}]
      set bins {}
      for {set i [expr {($x0 - [$core xMin]) / $bin_size - 1}]} {$i <= ($x1 - [$core xMin]) / $bin_size} {incr i} {
        for {set j [expr {($y0 - [$core yMin]) / $bin_size - 1}]} {$j <= ($y1 - [$core yMin]) / $bin_size} {incr j} {
          lappend bins [list $i $j]
        }
      }
      set boxes {}
      foreach bin $bins {
        if {[dict exists $cells $bin]} {
          lappend boxes {*}[dict get $cells $bin]
        }
      }

      # Free area, and the places for each size's widest kind in the gaps
      set free  0.0
      set slots [dict create full 0 reduced 0]
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y   [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
        set a       [expr {max($x0, [$row_box xMin])}]
        set b       [expr {min($x1, [$row_box xMax])}]
        if {$row_y < $y0 || $row_y > $y1 || $b <= $a} {
          continue
        }
        set taken {}
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {$by0 < [$row_box yMax] && $by1 > [$row_box yMin] && $bx1 > $a && $bx0 < $b} {
            lappend taken [list $bx0 $bx1]
          }
        }
        lappend taken [list $b $b]
        set edge $a
        foreach span [lsort -integer -index 0 $taken] {
          lassign $span from to
          if {$from > $edge} {
            set free [expr {$free + double($from - $edge) * [$row_box dy]}]
            foreach size {full reduced} {
              dict incr slots $size [expr {($from - $edge) / [dict get $widest $size]}]
            }
          }
          set edge [expr {max($edge, $to)}]
        }
      }
      set fits [dict create]
      foreach size {full reduced} {
        dict set fits $size [expr {$free >= 2.0 * [dict get $group_area $size] &&
                                   [dict get $slots $size] >= 2 * [dict get $widest_count $size]}]
      }
      dict set fits full [expr {[dict get $fits full] && $side <= 0.6 * $pitch}]
      if {[dict get $fits full] || ([dict get $fits reduced] && $side > 0.6 * $pitch) || $side > $pitch} {
        break
      }
      set side [expr {$side * 1.25}]
    }
    if {[dict get $fits full]} {
      lappend placed [list $name $x $y full]
    } elseif {[dict get $fits reduced]} {
      lappend placed [list $name $x $y reduced]
    } else {
      puts "spares: box $name has [format %.0f [expr {$free / 1e6}]] um2 free near its place, no group"
      continue
    }

    foreach bin $bins {
      if {![dict exists $fillers $bin]} {
        continue
      }
      foreach inst [dict get $fillers $bin] {
        if {[dict exists $removed $inst]} {
          continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          dict set removed $inst 1
          odb::dbInst_destroy $inst
        }
      }
    }
  }

  # --------------------------------------------------------------------------
  # Spare cells and tie nets
  # --------------------------------------------------------------------------

  # Every cell already there is locked while the spares are legalized, and
  # set back afterwards. A caller's own new cells must be legal by then
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  set spares   {}
  set tie_nets {}
  set places   [dict create]
  foreach group $placed {
    lassign $group name x y size
    set loads {}
    dict for {master_name count} [dict get $contents $size] {
      set master [[ord::get_db] findMaster $master_name]
      regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1} kind
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$n]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend spares $inst
        dict set places $inst [list $x $y]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend loads $iterm
          }
        }
      }
    }

    # Clock and reset tie low as well, so that a spare flop holds 0 and
    # never toggles
    for {set n 0} {$n * $tie_loads < [llength $loads]} {incr n} {
      set tie [odb::dbInst_create $block $tie_master spare_${name}_tie_$n]
      $tie setLocation [expr {$x - [$tie_master getWidth] / 2}] [expr {$y - [$tie_master getHeight] / 2}]
      $tie setPlacementStatus PLACED
      lappend spares $tie
      dict set places $tie [list $x $y]
      set net [odb::dbNet_create $block spare_${name}_low_$n]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $loads [expr {$n * $tie_loads}] [expr {($n + 1) * $tie_loads - 1}]] {
        $iterm connect $net
      }
      lappend tie_nets $net
    }
  }

  detailed_placement

  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The legalizer takes a spare as far as it must, so a crowded group can
  # spill
  set far 0
  dict for {inst place} $places {
    lassign [$inst getLocation] x y
    if {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) > $pitch / 4} {
      incr far
    }
  }
  if {$far > 0} {
    puts "spares: $far spares lie over [ord::dbu_to_microns [expr {$pitch / 4}]] um from their group's place"
  }

  # --------------------------------------------------------------------------
  # Fill and supplies
  # --------------------------------------------------------------------------

  # A filled database gets its holes filled again. Where the caller removed
  # the fill first, its own fill step closes them
  if {$filled} {
    filler_placement -prefix FILLER_ECO_ $fill_cells
  }

  global_connect

  foreach inst $spares {
    foreach {pin net} [list VDD $power_net VSS $ground_net] {
      set supply [[$inst findITerm $pin] getNet]
      if {$supply eq "NULL" || [$supply getName] ne $net} {
        error "spares: [$inst getName] $pin is not on $net"
      }
    }
  }

  # dont_touch goes on last, since it also bars new connections. A change
  # that takes a spare clears it on the cell and on its tie net first
  foreach inst $spares {
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  # --------------------------------------------------------------------------
  # Summary
  # --------------------------------------------------------------------------

  set area 0.0
  foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  foreach group $placed {
    lassign $group name x y size
    puts [format "spares: group %-6s %-7s at %8.2f %8.2f" $name $size [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts [format "spares: %d groups in boxes of %.1f x %.1f um, %d cells, %d tie nets, %.1f um2 (%.2f%% of the core)" \
    [llength $placed] [ord::dbu_to_microns $box_width] [ord::dbu_to_microns $box_height] \
    [llength $spares] [llength $tie_nets] $area [expr {100.0 * $area / $core_area}]]
}}
