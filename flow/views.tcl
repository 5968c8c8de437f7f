# ============================================================================
# views.tcl
# Abstract and timing views of the partition
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage

set view $::env(VIEW)

if {$view eq "lef"} {

  # Every layer that the partition uses is closed over its area, so the
  # top routes over it on TopMetal2 alone
  write_abstract_lef -bloat_occupied_layers $result_dir/$design.lef

  # A blockage over the whole TopMetal1 also covers the supply pins, where
  # the top's grid then places no via. TopMetal1 is therefore closed only
  # between the supply straps, which are full-height pins
  set block   [ord::get_db_block]
  set die     [$block getDieArea]
  set straps  {}
  foreach net [list $power_net $ground_net] {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
          lappend straps [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }
  set closed {}
  set from [$die xMin]
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap low high
    if {$low > $from} {
      lappend closed [list $from $low]
    }
    set from [expr {max($from, $high)}]
  }
  if {$from < [$die xMax]} {
    lappend closed [list $from [$die xMax]]
  }
  set top    [ord::dbu_to_microns [$die yMax]]
  set rects  ""
  foreach gap $closed {
    lassign $gap low high
    append rects [format "      RECT %.3f 0 %.3f %.3f ;\n" [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] $top]
  }
  set file [open $result_dir/$design.lef r]
  set text [read $file]
  close $file
  set obs   [string first "\n  OBS" $text]
  set tail  [string range $text $obs end]
  regsub {(\n\s*LAYER TopMetal1 ;\n)\s*RECT[^;]*;\n} $tail "\\1$rects" tail
  set text  "[string range $text 0 [expr {$obs - 1}]]$tail"
  set file [open $result_dir/$design.lef w]
  puts -nonewline $file $text
  close $file

} else {

  # One corner a session, so that each view holds its own corner's delays.
  # A routed partition is timed on the wires that its final stage extracted,
  # a placed one on estimates
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    read_spef [file rootname $::env(STAGE_IN)]_$view.spef
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${design}_$view $result_dir/${design}_$view.lib
}
