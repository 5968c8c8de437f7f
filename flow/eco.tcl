# ============================================================================
# eco.tcl
# Last timing and electrical repairs on the routed database
# ============================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage

set stage eco
source [file dirname [info script]]/reports.tcl

set_dont_use $dont_use_cells

# Slack under these targets counts as a violation. Hold keeps a small
# margin over sign-off, whose extraction the corner SPEFs follow. A run may
# set both through the environment to rehearse a repair
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 0.0}]
set hold_target  [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : $routed_hold_margin}]

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

proc failing_endpoints {delay target} {
  set endpoints [dict create]
  foreach end [find_timing_paths -path_delay $delay -slack_max $target \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    dict set endpoints [get_full_name [get_property $end endpoint]] 1
  }
  return [dict size $endpoints]
}

# The SRAM views give their data outputs a capacitance limit of 6.4e-14 pF,
# which no load meets and no repair can mend. Limits under 1 fF are counted
# apart as waived, so that they never start a repair
set waived_capacitance 0.001

proc electrical_violations {check} {
  global result_dir design stage waived_capacitance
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

proc find_violations {label} {
  global setup_target hold_target
  set setup [failing_endpoints max $setup_target]
  set hold  [failing_endpoints min $hold_target]
  lassign [electrical_violations max_slew] slew -
  lassign [electrical_violations max_capacitance] capacitance waived
  lassign [electrical_violations max_fanout] fanout -
  record_figure [format "%-12s violations setup %d hold %d slew %d capacitance %d (%d waived) fanout %d" \
    $label $setup $hold $slew $capacitance $waived $fanout]
  return [dict create setup $setup hold $hold slew $slew capacitance $capacitance fanout $fanout]
}

extract_wires routed
report_stage routed
set found [find_violations routed]
record_figure [format "eco targets setup %.3f ns hold %.3f ns" $setup_target $hold_target]

set electrical [expr {[dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout]}]
set repairs    [expr {$electrical + [dict get $found setup] + [dict get $found hold]}]

# ----------------------------------------------------------------------------
# Nothing to repair
# ----------------------------------------------------------------------------

# The routed database and its DEF are passed on as they are, so that the
# final stage sees exactly the router's result
if {$repairs == 0 && ![info exists eco_reroute_nets]} {
  file copy -force $::env(STAGE_IN) $result_dir/${design}_eco.odb
  file copy -force [file rootname $::env(STAGE_IN)].def $result_dir/${design}_eco.def
  record_figure "eco cells added 0 removed 0 resized 0 moved 0, nets rerouted 0"
  stage_done
  exit
}

# ----------------------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------------------

proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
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

# Only new and resized cells may move: every other cell that the placer
# may touch is locked around the legalization and placed again after it.
# Each net whose pins changed or moved then loses its wire, and the
# incremental global route gives it new guides
proc place_and_unwire {state_before pins_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $state_before $name] &&
        [lindex [dict get $state_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set block    [ord::get_db_block]
  set unwired  0
  dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins &&
        !([info exists ::eco_reroute_nets] && $name in $::eco_reroute_nets)} {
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

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set state_before [instance_state]
set pins_before  [net_pins]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew and length repair strings small buffers along a long net that the
# functional constraints leave loose, such as a reset that only test mode
# times across the die, and repair_timing cannot take back a chain of
# dozens. Such chains on a failing path are removed first, and the net is
# buffered again below
proc chain_buffers {target} {
  set chains [dict create]
  foreach end [find_timing_paths -path_delay max -slack_max $target \
                 -group_path_count 1000 -endpoint_path_count 1] {
    set buffers {}
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $inst]
      if {[regexp {^(rebuffer|load_slew|max_length)\d+$} $name] &&
          [string match sg13g2_buf_* [get_name [$inst cell]]] &&
          [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] == 1} {
        lappend buffers $name
      }
    }
    if {[llength $buffers] > $::chain_length} {
      foreach name $buffers {
        dict set chains $name 1
      }
    }
  }
  return [dict keys $chains]
}

set chain_length 8
set chain [chain_buffers $setup_target]
record_figure "eco chain buffers removed [llength $chain]"
if {[llength $chain] > 0} {
  remove_buffers {*}[get_cells $chain]
  set electrical 1
}

if {$electrical > 0} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
if {[dict get $found setup] > 0} {
  repair_timing -setup -setup_margin $setup_target
}
if {[dict get $found hold] > 0} {
  repair_timing -hold -hold_margin [expr {$hold_target + 0.01}]

  # A delay cell that drives an SRAM address pin over a long wire can break
  # the pin's slew limit, which the check after the reroute found
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
set rerouted [place_and_unwire $state_before $pins_before]

set added   0
set resized 0
set moved   0
set state_after [instance_state]
dict for {name now} $state_after {
  if {![dict exists $state_before $name]} {
    incr added
    continue
  }
  lassign [dict get $state_before $name] master location orient
  if {[lindex $now 0] ne $master} {
    incr resized
  } elseif {[lindex $now 1] ne $location || [lindex $now 2] ne $orient} {
    incr moved
  }
}
set removed [llength [lmap name [dict keys $state_before] {
  if {[dict exists $state_after $name]} continue
  set name
}]]
record_figure [format "eco cells added %d removed %d resized %d moved %d, nets rerouted %d" \
  $added $removed $resized $moved $rerouted]

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $result_dir/${design}_eco_drc.rpt \
  -verbose 1]
detailed_route {*}$route_options

# Rerouted nets can break the antenna rule again. Diodes are placed and
# routed like the repair's own cells
set antenna_violations [check_antennas]
record_figure "antenna violations after eco route $antenna_violations"
if {$antenna_violations > 0} {
  global_route -start_incremental
  set state_before [instance_state]
  set pins_before  [net_pins]
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  record_figure "antenna nets rerouted [place_and_unwire $state_before $pins_before]"
  detailed_route {*}$route_options
}

# Repairs before the route are judged on the wires of the first route. What
# the new route still leaves over a slew, capacitance or fanout limit gets
# another round on its own extracted wires
for {set round 1} {$round <= 2} {incr round} {
  extract_wires round$round
  set left [find_violations "round $round"]
  if {[dict get $left slew] + [dict get $left capacitance] + [dict get $left fanout] == 0} {
    break
  }
  global_route -start_incremental
  set state_before [instance_state]
  set pins_before  [net_pins]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  record_figure "eco round $round nets rerouted [place_and_unwire $state_before $pins_before]"
  detailed_route {*}$route_options
}

filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set markers 0
if {[file exists $result_dir/${design}_eco_drc.rpt]} {
  set file [open $result_dir/${design}_eco_drc.rpt r]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
}
record_figure "router violations $markers"
record_figure "antenna violations after eco [check_antennas -report_file $result_dir/${design}_eco_antennas.rpt]"

# Extraction drops the router's patches, so the database is written first
save_stage eco
extract_wires repaired
report_stage repaired
find_violations repaired
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $result_dir/${design}_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $result_dir/${design}_eco_hold.rpt

stage_done
