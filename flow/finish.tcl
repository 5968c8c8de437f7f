# ============================================================================
# finish.tcl
# Final database, netlist, parasitics and sign-off reports
# ============================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage

set stage final
source [file dirname [info script]]/reports.tcl

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF are
# written first
write_db      $result_dir/$design.odb
write_def     $result_dir/$design.def
write_verilog $result_dir/$design.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The timer takes extracted wires only through a SPEF
extraction_vias
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(PLATFORM_DIR)/setRC.tcl
write_spef $result_dir/$design.spef
write_corner_spefs $result_dir/$design.spef
read_corner_spefs  $result_dir/$design.spef

report_stage final
report_clock_latency -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $result_dir/${design}_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $result_dir/${design}_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/${design}_final_electrical.rpt

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

set cell_area  0.0
set cells      0
set fill_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    if {![info exists partition_master] || [$master getName] ne $partition_master} {
      set macro_area [expr {$macro_area + $area}]
    }
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
record_figure [format "final cells %d area %.1f um2, fill area %.1f um2" $cells $cell_area $fill_area]

set file [open $result_dir/${design}_area.txt w]
puts $file "cell_area_um2  [format %.1f $cell_area]"
puts $file "macro_area_um2 [format %.1f $macro_area]"
close $file

# Utilization of the core by cells and macros, fill left out. The top counts
# the routed partition's content in place of its outline
if {[info exists ::env(PARTITION_AREA)]} {
  set file [open $::env(PARTITION_AREA)]
  foreach {name value} [read $file] {
    set cell_area [expr {$cell_area + $value}]
  }
  close $file
}
set core      [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
record_figure [format "final utilization %.2f%% of a core of %.1f um2" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area]

stage_done
