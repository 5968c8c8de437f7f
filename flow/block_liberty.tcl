# ============================================================================
# block_liberty.tcl
# Liberty timing view of the whole block
# ============================================================================

source $::env(FLOW_SETTINGS)

set corner       $::env(CORNER)
set mode         $::env(MODEL_MODE)
set top          $::env(TOP)
set partition    $::env(PARTITION_INSTANCE)
set liberty_file $::env(LIBERTY_FILE)
set result_dir   [file dirname $liberty_file]
set func_file    $result_dir/${top}_${corner}_func.lib
file mkdir $result_dir

# The scan ports carry data in shift alone, where test_mode holds the clamps
# and clock gates open. Their arcs are therefore taken from a shift-mode
# model, since the functional ones run through the clamp enables
set scan_buses   {scan_in scan_out}

proc stop {text} {
  puts "FAIL block liberty: $text"
  exit 1
}

proc read_text {name} {
  set handle [open $name r]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {name text} {
  set handle [open $name w]
  puts -nonewline $handle $text
  close $handle
}

# First and last line of the group that opens at a line matching the pattern
proc group_span {lines pattern} {
  set first [lsearch -regexp $lines $pattern]
  if {$first < 0} {
    return {}
  }
  set depth 0
  for {set index $first} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      return [list $first $index]
    }
  }
  stop "group at line [expr {$first + 1}] does not close"
}

if {$mode ni {func shift}} {
  stop "unknown mode $mode"
}
if {$mode eq "shift" && ![file readable $func_file]} {
  stop "functional model $func_file cannot be read"
}

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------

# A driving cell would count into every arc of the model, so the mode's
# constraints are read from copies without set_driving_cell
set sdc_source [file dirname $::env(SDC_FILE)]
set sdc_copy   $result_dir/sdc_${corner}_$mode
file delete -force $sdc_copy
file mkdir $sdc_copy
foreach sdc [glob -nocomplain $sdc_source/*.sdc] {
  set lines [split [read_text $sdc] "\n"]
  write_text $sdc_copy/[file tail $sdc] [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
}

# ----------------------------------------------------------------------------
# Flat design of this corner
# ----------------------------------------------------------------------------

# One corner a session. With several corners loaded the model takes the
# slow corner's delays, and the fast view would hide hold misses
foreach lib $::env(LIB_FILES) {
  if {![file readable $lib]} {
    stop "library $lib cannot be read"
  }
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  if {![file readable $netlist]} {
    stop "netlist $netlist cannot be read"
  }
  read_verilog $netlist
}
if {![link_design -hier -no_black_boxes $top]} {
  stop "$top does not link"
}
if {[llength [get_cells -quiet $partition/*]] == 0} {
  stop "$partition holds no cells after linking"
}

set ::clock_tree_built 1
read_sdc $sdc_copy/[file tail $::env(SDC_FILE)]

# scan_en is left free in the functional model so that it gets arcs of its
# own. test_mode stays at 0, since the shift-mode reset and clock gate
# bypasses would change functional arcs
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}

foreach {path spef} $::env(SPEF_FILES) {
  if {![file readable $spef]} {
    stop "SPEF $spef cannot be read"
  }
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# ----------------------------------------------------------------------------
# Supplies of the ports
# ----------------------------------------------------------------------------

# Every signal port must reach only cells of the top, which are on the
# always-on supply
set switched_ports {}
set signal_ports [get_ports *]
foreach port $signal_ports {
  set net [get_nets -quiet -of_objects $port]
  if {[llength $net] == 0} {
    stop "port [get_full_name $port] has no net"
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[string match $partition/* [get_full_name $pin]]} {
      lappend switched_ports [get_full_name $port]
      break
    }
  }
}
if {[llength $switched_ports] > 0} {
  stop "ports wired straight into $partition: [join $switched_ports {, }]"
}
puts "block liberty: [llength $signal_ports] ports, each on cells of the top ($power_net)"


# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Earliest early and latest late arrival of the rising edge over every
# register and SRAM clock pin
proc insertion_ranges {} {
  set ranges [dict create]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set arrivals [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -clock_pins] {
      foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} {
          dict lappend arrivals $property $value
        }
      }
    }
    if {[dict size $arrivals] < 4} {
      stop "clock $clock reaches no register"
    }
    lassign [lmap edge [[get_clocks $clock] waveform] {sta::time_sta_ui $edge}] rise fall
    dict set ranges $clock [list \
      [expr {[tcl::mathfunc::min {*}[dict get $arrivals arrival_min_rise]] - $rise}] \
      [expr {[tcl::mathfunc::min {*}[dict get $arrivals arrival_min_fall]] - $fall}] \
      [expr {[tcl::mathfunc::max {*}[dict get $arrivals arrival_max_rise]] - $rise}] \
      [expr {[tcl::mathfunc::max {*}[dict get $arrivals arrival_max_fall]] - $fall}] \
      [llength [dict get $arrivals arrival_max_rise]]]
  }
  return $ranges
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

set raw_file $result_dir/${top}_${corner}_${mode}_model.lib
file delete $raw_file
write_timing_model -library_name ${top}_$corner -cell_name $top $raw_file
if {![file exists $raw_file]} {
  stop "no $mode model written"
}

# The model's arcs carry no derate, and a chip tool applies its own to the
# view, so the clock tree values are measured underated as well. The
# derated range is logged for the integration notes
set insertion [dict create]
if {$mode eq "func"} {
  set derated [insertion_ranges]
  unset_timing_derate
  set insertion [insertion_ranges]
  dict for {clock range} $insertion {
    lassign $range early - late - sinks
    lassign [dict get $derated $clock] derated_early - derated_late
    puts [format "block liberty: %s insertion %.3f to %.3f ns underated, %.3f to %.3f ns derated (rising edge) over %d sinks at the %s corner" \
      $clock $early $late $derated_early $derated_late $sinks $corner]
  }
}

# ----------------------------------------------------------------------------
# Header, supplies and clock tree groups
# ----------------------------------------------------------------------------

# The supply voltage is the cell library's own at this corner
set cell_library [read_text [lindex $::env(LIB_FILES) 0]]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $cell_library -> voltage]} {
  stop "no nom_voltage in [lindex $::env(LIB_FILES) 0]"
}

set voltage_maps {}
foreach {supply level} [list $power_net $voltage $switched_net $voltage $ground_net 0.00] {
  lappend voltage_maps [format "  voltage_map(\"%s\", %s);" $supply $level]
}
set pg_pins {}
foreach {supply type} [list $power_net primary_power $switched_net primary_power $ground_net primary_ground] {
  lappend pg_pins [format "    pg_pin(\"%s\") {" $supply] "      pg_type : $type;" \
    "      voltage_name : \"$supply\";" "    }"
}

# Each clock pin states the flat insertion for balancing with the
# neighbors, in place of the model's own estimate
proc clock_tree_groups {range} {
  lassign $range early_rise early_fall late_rise late_fall
  set lines {}
  foreach {type rise fall} [list min_clock_tree_path $early_rise $early_fall max_clock_tree_path $late_rise $late_fall] {
    lappend lines "      timing() {" "        timing_sense : positive_unate;" "        timing_type : $type;"
    foreach {table value} [list cell_rise $rise cell_fall $fall] {
      lappend lines "        $table\(scalar) {" [format "          values(\"%.5f\");" $value] "        }"
    }
    lappend lines "      }"
  }
  return $lines
}

set lines [split [read_text $raw_file] "\n"]
if {[string match "/\\**" [lindex $lines 0]]} {
  set lines [lrange $lines 1 end]
}
set output [list \
  "/* [file tail $liberty_file]: timing view of $top at the $corner corner." \
  "   Generated by flow/block_liberty.tcl from both routed levels timed flat, the" \
  "   scan ports in shift mode and every other port in functional mode. Do not edit. */"]
set in_cell      0
set group        {}
set depth        0
set signal_pins  0
set clock_pins   {}
set clock_pin    ""
foreach line $lines {

  # A timing group is held until it closes, and a clock tree group dropped.
  # The flat insertion goes ahead of the clock pin's first timing group
  if {[llength $group] == 0 && $clock_pin ne "" && [regexp {^\s*timing\(\) \{$} $line]} {
    lappend output {*}[clock_tree_groups [dict get $insertion $clock_pin]]
    lappend clock_pins $clock_pin
    set clock_pin ""
  }
  if {[llength $group] > 0 || [regexp {^\s*(timing\(\)|pg_pin\([^)]*\)) \{$} $line]} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      if {![regexp {timing_type : (min|max)_clock_tree_path;|pg_type} [join $group "\n"]]} {
        lappend output {*}$group
      }
      set group {}
    }
    continue
  }
  if {[regexp {^\s*voltage_map\(} $line]} {
    continue
  }
  lappend output $line

  if {[regexp {^\s*nom_voltage\s*:} $line]} {
    lappend output {*}$voltage_maps
  } elseif {[regexp {^\s*cell\s*\("?([^")]+)"?\)\s*\{$} $line -> cell] && $cell eq $top} {
    set in_cell 1
    lappend output {*}$pg_pins
  } elseif {$in_cell && [regexp {^\s*(pin|bus)\("([^"]+)"\) \{$} $line -> kind name]} {
    lappend output "      related_power_pin : \"$power_net\";" "      related_ground_pin : \"$ground_net\";"
    if {$kind eq "pin"} {
      incr signal_pins
    }
    if {[dict exists $insertion $name]} {
      set clock_pin $name
    }
  }
}
if {!$in_cell} {
  stop "no cell $top in the $mode model"
}
if {$signal_pins != [llength $signal_ports]} {
  stop "$signal_pins pins in the $mode model for [llength $signal_ports] ports"
}
foreach clock [dict keys $insertion] {
  if {$clock ni $clock_pins} {
    stop "no pin for clock $clock in the model"
  }
}
file delete $raw_file

if {$mode eq "func"} {
  write_text $func_file [join $output "\n"]
  puts "block liberty: $func_file"
  exit 0
}

# ----------------------------------------------------------------------------
# Scan ports from shift mode
# ----------------------------------------------------------------------------

# The shift model's tables keep their own templates, renamed apart from
# the functional model's
set view [split [read_text $func_file] "\n"]
set templates {}
foreach bus $scan_buses {
  foreach side {view output} {
    set span($side) [group_span [set $side] "^\\s*bus\\(\"$bus\"\\)"]
    if {[llength $span($side)] == 0} {
      stop "no bus $bus in the $side model"
    }
  }
  set shift_group [regsub -all {\mtemplate_(\d+)\M} [join [lrange $output {*}$span(output)] "\n"] {shift_template_\1}]
  lappend templates {*}[regexp -all -inline {\mshift_template_\d+\M} $shift_group]
  set view [lreplace $view {*}$span(view) {*}[split $shift_group "\n"]]
  foreach side {view output} {
    set type_span [group_span [set $side] "^\\s*type \\(\"$bus\"\\)"]
    set bus_type($side) [join [lrange [set $side] {*}$type_span] "\n"]
  }
  if {$bus_type(view) ne $bus_type(output)} {
    stop "bus $bus differs in width between the two models"
  }
}

set template_lines {}
foreach template [lsort -unique $templates] {
  regsub {^shift_} $template "" name
  set template_span [group_span $output "^\\s*lu_table_template\\($name\\)"]
  if {[llength $template_span] == 0} {
    stop "no template $name in the shift model"
  }
  lappend template_lines {*}[split [regsub {\mtemplate_} [join [lrange $output {*}$template_span] "\n"] shift_template_] "\n"]
}
set at [lsearch -regexp $view {^\s*type \(}]
set view [linsert $view $at {*}$template_lines]

write_text $liberty_file [join $view "\n"]
file delete $func_file
puts "block liberty: $liberty_file, [llength $scan_buses] scan buses and [llength [lsort -unique $templates]] templates from shift mode"
