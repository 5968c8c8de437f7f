# ============================================================================
# eco_change.tcl
# Cone patch, placement and routing on a released database
# ============================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage

set stage change
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/eco_common.tcl

set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db    [ord::get_db]

set state_before [instance_state]
set pins_before  [net_pins]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Cone patch
# ----------------------------------------------------------------------------

source $::env(ECO_PATCH)

# A net kept from repairs, such as a clamp input at the top, takes its new
# pin all the same
proc connect_pin {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

set created [dict create]

proc patch_net {end} {
  global block created
  lassign $end kind name
  set net [$block findNet $name]
  if {$kind eq "new"} {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      dict set created $name 1
    } elseif {![dict exists $created $name]} {
      error "eco: new net $name of the patch is in the database already"
    }
  } elseif {$net eq "NULL"} {
    error "eco: net $name of the patch is not in the database"
  }
  return $net
}

set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin end} $pins {
    connect_pin [$inst findITerm $pin] [patch_net $end]
  }
  lappend new_insts $inst
}

set dead_nets {}
foreach reconnect $eco_reconnects {
  lassign $reconnect inst_name pin end
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: $inst_name of the patch is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set net   [patch_net $end]
  set old   [$iterm getNet]
  if {$old eq $net} {
    continue
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend dead_nets [$old getName]
  }
  connect_pin $iterm $net
}
global_connect
record_figure [format "eco patch cells %d, reconnected pins %d" [llength $new_insts] [llength $eco_reconnects]]

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# A cell whose outputs drive nothing is removed, and then the cells behind
# it. Registers, macros, clock gates, clock-tree cells, port buffers, spare
# cells and kept cells stay, since only the patch's own logic may go
set sweepable [dict create]
foreach master $eco_combinational_masters {
  dict set sweepable $master 1
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc sweepable_inst {inst} {
  global sweepable
  if {![dict exists $sweepable [[$inst getMaster] getName]] || [$inst isDoNotTouch] ||
      [string match -nocase *spare* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return 1
}

set swept       [dict create]
set swept_names {}
while {[llength $dead_nets] > 0} {
  set net [$block findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if {$net eq "NULL" || [net_loads $net] > 0} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && ![sweepable_inst $driver]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      dict incr swept [[$inst getMaster] getName]
      odb::dbInst_destroy $inst
    }
  }
  if {$driver ne "NULL"} {
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
        lappend dead_nets [$input getName]
      }
    }
    dict incr swept [[$driver getMaster] getName]
    lappend swept_names [$driver getName]
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

set swept_count 0
dict for {master count} $swept {
  record_figure [format "eco swept %-24s %d" $master $count]
  incr swept_count $count
}
record_figure "eco swept cells $swept_count"
set file [open $result_dir/${design}_swept.txt w]
puts $file "# generated by flow/eco_change.tcl"
puts $file [join [lsort $swept_names] "\n"]
close $file

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the cells that it connects to,
# new cells taking their own estimates, a few rounds over
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set estimate [dict create]
foreach inst $new_insts {
  dict set estimate $inst {}
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [[$peer getMaster] getType] eq "CORE_ANTENNACELL"} {
          continue
        }
        if {[dict exists $estimate $peer]} {
          set place [dict get $estimate $peer]
          if {$place eq {}} {
            continue
          }
        } else {
          set place [inst_center $peer]
        }
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
      }
    }
    if {[llength $xs] > 0} {
      dict set estimate $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $new_insts {
  set place [dict get $estimate $inst]
  if {$place eq {}} {
    set place [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  $inst setLocation [lindex $place 0] [lindex $place 1]
  $inst setPlacementStatus PLACED
}

set fillers [take_fill]

# Only new and resized cells may move: every other cell is locked around
# the legalization and placed again after it
set locked [lock_cells $state_before]
detailed_placement

# Spare cells, where the project has them, come from their own script,
# which wants the new cells legal and places the spares with the rest locked
set spares_script [file dirname [info script]]/spares.tcl
if {[file exists $spares_script]} {
  set before_spares [instance_names]
  source $spares_script
  lassign [added_cells $before_spares] spare_count spare_area
  record_figure [format "eco spare cells %d area %.1f um2" $spare_count $spare_area]
} else {
  puts "eco: no [file tail $spares_script], spare cells skipped"
  record_figure "eco spare cells skipped"
}

unlock_cells $locked
set restored [restore_fill $fillers [changed_cells $state_before] ECO_FILLER_]
record_figure [format "eco fill kept %d of %d" $restored [llength $fillers]]
save_stage placed

# ----------------------------------------------------------------------------
# Timing before routing
# ----------------------------------------------------------------------------

set setup_target 0.0
set hold_target  $routed_hold_margin

# Nets whose pins stayed keep their released extraction, and the rest take
# estimates from the placement. A net that gained a far load must not keep
# its old values: read so, the patch looked 1.9 ns better than once routed
proc read_released_spefs {spef} {
  global result_dir design pins_before
  set changed [dict create]
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set changed [string map {\\ {}} $name] 1
    }
  }
  foreach corner [sta::corners] {
    set in       [open [file rootname $spef]_[$corner name].spef r]
    set copy     $result_dir/${design}_released_[$corner name].spef
    set out      [open $copy w]
    set skipped  [dict create]
    set skipping 0
    while {[gets $in line] >= 0} {
      if {$skipping} {
        if {[string match {\*END*} $line]} {
          set skipping 0
        }
        continue
      }
      if {[string match {\*D_NET *} $line] && [dict exists $skipped [lindex $line 1]]} {
        set skipping 1
        continue
      }
      if {[string match {\*[0-9]*} $line] && [dict exists $changed [string map {\\ {}} [lindex [split $line] 1]]]} {
        dict set skipped [lindex [split $line] 0] 1
      }
      puts $out $line
    }
    close $in
    close $out
    read_spef -corner [$corner name] $copy
  }
  return [dict size $changed]
}

estimate_parasitics -placement
record_figure "eco nets on estimates [read_released_spefs $::env(RELEASE_SPEF)]"
report_stage placed
set setup_fails [failing_endpoints max $setup_target]
set hold_fails  [failing_endpoints min $hold_target]
record_figure [format "placed       violations setup %d hold %d" $setup_fails $hold_fails]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $result_dir/${design}_placed_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $result_dir/${design}_placed_hold.rpt

if {[info exists ::env(ECO_PLACE_ONLY)] && $::env(ECO_PLACE_ONLY)} {
  stage_done
  exit
}

# ----------------------------------------------------------------------------
# Repair of the patch
# ----------------------------------------------------------------------------

# A repair may touch only the new cells and their nets, since the rest of
# the released layout is signed off
if {$setup_fails + $hold_fails > 0} {
  set fillers [take_fill]
  set new_names [dict create]
  foreach inst $new_insts {
    dict set new_names [$inst getName] 1
  }
  set kept_insts {}
  set kept_nets  {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept_insts $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set patched 0
    foreach iterm [$net getITerms] {
      if {[dict exists $new_names [[$iterm getInst] getName]]} {
        set patched 1
        break
      }
    }
    if {!$patched} {
      $net setDoNotTouch 1
      lappend kept_nets $net
    }
  }

  # The repair's own legalization may push neighbours aside, so every other
  # cell is locked until the detailed placement
  set before_repair [instance_state]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  if {$setup_fails > 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold_fails > 0} {
    repair_timing -hold -hold_margin [expr {$hold_target + 0.01}]
  }
  lassign [added_cells $before_repair] repair_count repair_area
  record_figure [format "eco repair cells %d area %.1f um2" $repair_count $repair_area]

  foreach inst $kept_insts {
    $inst setDoNotTouch 0
  }
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }

  # The patch's own cells may give way to the repair's
  foreach name [dict keys $new_names] {
    dict unset before_repair $name
  }
  record_figure "eco cells put back [restore_places $before_repair]"
  set locked [lock_cells $before_repair]
  detailed_placement
  unlock_cells $locked
  restore_fill $fillers [changed_cells $before_repair] ECO_FILLER_R_
  report_stage repaired
}

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------

set rerouted [unwire_changed $pins_before]
if {$rerouted > 0} {
  route_changed change
}
report_changes $state_before $rerouted

save_stage change
stage_done
