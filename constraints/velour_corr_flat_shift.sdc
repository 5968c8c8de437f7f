# ============================================================================
# velour_corr_flat_shift.sdc
# Both levels timed flat, scan shift at 25 MHz
# ============================================================================
set flat_constraints [file dirname [info script]]

source $flat_constraints/velour_corr_shift.sdc
source $flat_constraints/velour_corr_flat_crossings.sdc
