# ============================================================================
# eco_common.tcl
# Procedures shared by the ECO stages
# ============================================================================

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

# Cell, place and orientation of every instance but the fill
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Each net's pins with the place, orientation and cell of their instance.
# A net whose list changes has lost its wire's ends
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Instances that are new, resized or moved since a state
proc changed_cells {state} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $state $name] ||
        [dict get $state $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every placed cell of a state that kept its cell type is locked, so that
# only new and resized cells move
proc lock_cells {state} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $state $name] &&
        [lindex [dict get $state $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# A repair's own legalization may push neighbours aside: each cell that
# kept its type goes back to its place
proc restore_places {state} {
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $state $name]} {
      continue
    }
    lassign [dict get $state $name] master location orient
    if {$master eq [[$inst getMaster] getName] && ([$inst getLocation] ne $location || [$inst getOrient] ne $orient)} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr restored
    }
  }
  return $restored
}

proc unlock_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# Fill is taken out and put back afterwards wherever no new or moved cell
# stands, so that only the fill that the change needs is lost
proc take_fill {} {
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lassign [$inst getLocation] x y
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
  }
  remove_fillers
  return $fillers
}

proc restore_fill {fillers cells prefix} {
  global fill_cells
  set block [ord::get_db_block]
  set taken [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set clear 1
    if {[dict exists $taken $y]} {
      set width [$master getWidth]
      foreach span [dict get $taken $y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  filler_placement -prefix $prefix $fill_cells
  global_connect
  check_placement
  return $restored
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Each net whose pins changed or moved loses its wire, and the incremental
# global route, started before the change, gives it new guides
proc unwire_changed {pins_before} {
  set block   [ord::get_db_block]
  set unwired 0
  dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr unwired
  }
  global_route -end_incremental
  return $unwired
}

# Detailed route of the unwired nets. Rerouted nets can break the antenna
# rule again, and diodes take free sites like any new cell
proc route_changed {label} {
  global signal_layers result_dir design antenna_cell antenna_margin
  lassign [split $signal_layers -] bottom_layer top_layer
  set drc_report $result_dir/${design}_${label}_drc.rpt
  set options [list \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $drc_report \
    -verbose 1]
  file delete $drc_report
  detailed_route {*}$options

  set violations [check_antennas]
  record_figure "antenna violations after $label route $violations"
  if {$violations > 0} {
    global_route -start_incremental
    set pins_before [net_pins]
    set state       [instance_state]
    set fillers     [take_fill]
    set locked      [lock_cells $state]
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    unlock_cells $locked
    set diodes [changed_cells $state]
    restore_fill $fillers $diodes ECO_FILLER_A_
    record_figure "antenna diodes [llength $diodes], nets rerouted [unwire_changed $pins_before]"
    detailed_route {*}$options
  }
  global_connect
  check_placement

  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report r]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $file
  }
  record_figure "router violations $markers"
  record_figure "antenna violations after $label [check_antennas -report_file $result_dir/${design}_${label}_antennas.rpt]"
}

# Added, removed, resized and moved cells since a state, fill aside
proc report_changes {state rerouted} {
  set added   0
  set resized 0
  set moved   0
  set now [instance_state]
  dict for {name after} $now {
    if {![dict exists $state $name]} {
      incr added
      continue
    }
    lassign [dict get $state $name] master location orient
    if {[lindex $after 0] ne $master} {
      incr resized
    } elseif {[lindex $after 1] ne $location || [lindex $after 2] ne $orient} {
      incr moved
    }
  }
  set removed 0
  foreach name [dict keys $state] {
    if {![dict exists $now $name]} {
      incr removed
    }
  }
  record_figure [format "eco cells added %d removed %d resized %d moved %d, nets rerouted %d" \
    $added $removed $resized $moved $rerouted]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

proc failing_endpoints {delay target} {
  set endpoints [dict create]
  foreach end [find_timing_paths -path_delay $delay -slack_max $target \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    dict set endpoints [get_full_name [get_property $end endpoint]] 1
  }
  return [dict size $endpoints]
}

# The timer takes extracted wires only through a SPEF, one a corner
proc extract_wires {name} {
  global result_dir design
  set spef $result_dir/${design}_$name.spef
  extraction_vias
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  source $::env(PLATFORM_DIR)/setRC.tcl
  write_spef $spef
  write_corner_spefs $spef
  read_corner_spefs $spef
}

# The SRAM views give their data outputs a capacitance limit of 6.4e-14 pF,
# which no load meets and no repair can mend. Limits under 1 fF are counted
# apart as waived, so that they never start a repair
proc electrical_violations {check} {
  global result_dir design stage
  set waived_capacitance 0.001
  set report_file $result_dir/${design}_${stage}_$check.rpt
  report_check_types -$check -violators -digits 6 -no_line_splits > $report_file
  set file [open $report_file r]
  set found  0
  set waived 0
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*\S+\s+(\S+)\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> limit]} {
      continue
    }
    if {$check eq "max_capacitance" && [string is double -strict $limit] && $limit < $waived_capacitance} {
      incr waived
    } else {
      incr found
    }
  }
  close $file

  # A report that was not read in full must not pass for a clean one
  set expected [sta::${check}_violation_count]
  if {$found + $waived != $expected} {
    error "eco: $report_file lists [expr {$found + $waived}] $check violations, the timer counts $expected"
  }
  return [list $found $waived]
}

proc find_violations {label setup_target hold_target} {
  set setup [failing_endpoints max $setup_target]
  set hold  [failing_endpoints min $hold_target]
  lassign [electrical_violations max_slew] slew -
  lassign [electrical_violations max_capacitance] capacitance waived
  lassign [electrical_violations max_fanout] fanout -
  record_figure [format "%-12s violations setup %d hold %d slew %d capacitance %d (%d waived) fanout %d" \
    $label $setup $hold $slew $capacitance $waived $fanout]
  return [dict create setup $setup hold $hold slew $slew capacitance $capacitance fanout $fanout]
}
