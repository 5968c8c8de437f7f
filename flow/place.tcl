# ============================================================================
# place.tcl
# Global placement with the macros fixed
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage

set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global
