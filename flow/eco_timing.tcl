# ============================================================================
# eco_timing.tcl
# Slack of a database in one mode at both corners
# ============================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage

set stage timing_$::env(MODE)
source [file dirname [info script]]/reports.tcl

# A routed database is timed on its final extraction. A placed one takes
# estimates, and the released extraction where the patch left a net's pins
# as they were, as the change stage copied it
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)} {
  estimate_parasitics -placement
}
read_corner_spefs $::env(SPEF_FILE)

report_stage $::env(MODE)
foreach corner [lmap corner [sta::corners] {$corner name}] {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $result_dir/${design}_$::env(MODE)_${corner}_setup.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $result_dir/${design}_$::env(MODE)_${corner}_hold.rpt
}
report_wns -digits 3
report_tns -digits 3
report_wns -min -digits 3
report_tns -min -digits 3
stage_done
