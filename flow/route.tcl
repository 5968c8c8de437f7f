# ============================================================================
# route.tcl
# Detailed route on the global route's guides
# ============================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage

set stage route
source [file dirname [info script]]/reports.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $::env(GUIDE_FILE)

lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $result_dir/${design}_route_drc.rpt \
  -verbose 1]
detailed_route {*}$route_options

# ----------------------------------------------------------------------------
# Antennas on the detailed routes
# ----------------------------------------------------------------------------

# Long port nets at the top still broke the rule after the router's own
# cure. Diodes need free sites, so the fill is taken out around the repair
set antenna_violations [check_antennas]
record_figure "antenna violations after first route $antenna_violations"
if {$antenna_violations > 0} {
  remove_fillers
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_options
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Violations left by the router, one marker a violation in its report
set markers 0
if {[file exists $result_dir/${design}_route_drc.rpt]} {
  set file [open $result_dir/${design}_route_drc.rpt r]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
}
record_figure "router violations $markers"
record_figure "antenna violations after route [check_antennas -report_file $result_dir/${design}_antennas.rpt]"

save_stage route
stage_done
