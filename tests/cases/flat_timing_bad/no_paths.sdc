# ============================================================================
# no_paths.sdc
# Functional flat constraints with every path cut
# ============================================================================
source [file join [file dirname [info script]] .. .. .. constraints velour_corr_flat.sdc]

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------
# Every clocked startpoint, every input and every output is false, so no
# path is left to time.
set_false_path -from [all_clocks]
set_false_path -from [all_inputs]
set_false_path -to   [all_outputs]
