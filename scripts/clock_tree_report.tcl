# ============================================================================
# clock_tree_report.tcl
# Insertion delay and skew over every clock sink
# ============================================================================

set report_file $::env(REPORT_FILE)
set result_dir  [file dirname $report_file]

proc stop {text} {
  puts "FAIL clock tree report: $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Design and wires
# ----------------------------------------------------------------------------

# A level is read from its stage database, with the SPEF that its final
# stage wrote, or with wires estimated from the placement. The flat design
# links the top with the partition's netlist in place of its timing view
if {[info exists ::env(NETLISTS)]} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  set design $::env(TOP)
  if {![link_design -hier -no_black_boxes $design]} {
    stop "$design does not link"
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  foreach {path spef} $::env(SPEF_FILES) {
    if {$path eq "."} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
  set wires "extracted, [join [lmap {path spef} $::env(SPEF_FILES) {file tail $spef}] {, }]"
} else {
  source [file dirname [info script]]/../flow/setup.tcl
  set ::clock_tree_built 1
  load_stage
  set spef [file rootname $::env(STAGE_IN)]_slow.spef
  if {[file exists $spef]} {
    read_spef $spef
    set wires "extracted, [file tail $spef]"
  } else {
    estimate_parasitics -placement
    set wires "estimated from placement"
  }
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every register and SRAM clock pin of each clock, with its late and early
# arrival of the rising edge. The late arrival is the insertion delay
proc sink_kind {pin} {
  set cell [get_cells -of_objects $pin]
  if {[info exists ::partition_master] && [get_property $cell ref_name] eq $::partition_master} {
    return "partition pin"
  }
  set kind [expr {[get_property $cell is_memory] ? "sram" : "register"}]
  if {[info exists ::env(PARTITION_INSTANCE)]} {
    set level [expr {[string match $::env(PARTITION_INSTANCE)/* [get_full_name $pin]] ? "partition" : "top"}]
    set kind "$level $kind"
  }
  return $kind
}

proc spread {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {$high - $low}]]
}

set report [open $report_file w]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
puts $report "Clock tree of $design at the $corner corner, propagated clocks, wires $wires"
puts $report "Latency is the late arrival of the rising edge, derates included. Mean skew is the spread of"
puts $report "(early + late) / 2, which leaves out the early and late derates."
puts $report ""
puts $report [format "%-12s %-20s %7s %9s %9s %9s %9s" Clock Sinks Count "Min ns" "Max ns" "Skew ns" "Mean skew"]

set summary {}
set totals  [dict create]
set partition_pins [dict create]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set late  [dict create]
  set mean  [dict create]
  set worst [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -clock_pins] {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![string is double -strict $max] || ![string is double -strict $min]} {
      continue
    }
    # A hardened partition's clock pin is no sink. Its latency is listed,
    # and the flat report counts the sinks behind it
    set kind [sink_kind $pin]
    if {$kind eq "partition pin"} {
      dict set partition_pins [get_full_name $pin] $max
      continue
    }
    foreach group [list all $kind] {
      dict lappend late $group $max
      dict lappend mean $group [expr {($max + $min) / 2.0}]
    }
    if {![dict exists $worst late] || $max > [lindex [dict get $worst late] 0]} {
      dict set worst late [list $max [get_full_name $pin]]
    }
    if {![dict exists $worst early] || $max < [lindex [dict get $worst early] 0]} {
      dict set worst early [list $max [get_full_name $pin]]
    }
  }
  if {![dict exists $late all]} {
    puts $report [format "%-12s %-20s %7d" $clock none 0]
    continue
  }
  foreach group [concat all [lsort [lsearch -all -inline -not [dict keys $late] all]]] {
    lassign [spread [dict get $late $group]] low high skew
    lassign [spread [dict get $mean $group]] - - mean_skew
    puts $report [format "%-12s %-20s %7d %9.3f %9.3f %9.3f %9.3f" $clock $group \
      [llength [dict get $late $group]] $low $high $skew $mean_skew]
    if {$group eq "all"} {
      dict set totals $clock [list $high $skew]
      lappend summary [format "clock tree %s: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns (mean %.3f ns)" \
        $clock [llength [dict get $late $group]] $low $high $skew $mean_skew]
    }
  }
  puts $report [format "%-12s earliest sink %.3f ns %s" "" {*}[dict get $worst early]]
  puts $report [format "%-12s latest sink   %.3f ns %s" "" {*}[dict get $worst late]]
}
if {[dict size $partition_pins] > 0} {
  puts $report ""
  puts $report "Clock pins of the hardened partition, late arrival of the rising edge:"
  dict for {pin latency} $partition_pins {
    puts $report [format "  %-24s %9.3f" $pin $latency]
  }
}
close $report

foreach line $summary {
  puts $line
}
puts "clock tree report: $report_file"

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Each entry names a clock, its largest insertion and its largest skew, in ns
if {[info exists ::env(CLOCK_LIMITS)]} {
  set misses 0
  foreach {clock insertion_limit skew_limit} $::env(CLOCK_LIMITS) {
    if {![dict exists $totals $clock]} {
      puts "FAIL clock tree $clock: no sink measured"
      incr misses
      continue
    }
    lassign [dict get $totals $clock] insertion skew
    foreach {name value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
      set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
      puts [format "%s clock tree %s at the %s corner: %s %.3f ns, at most %.3f ns" \
        $verdict $clock $corner $name $value $limit]
      if {$verdict eq "FAIL"} {
        incr misses
      }
    }
  }
  if {$misses > 0} {
    exit 1
  }
}
