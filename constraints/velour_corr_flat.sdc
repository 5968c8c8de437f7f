# ============================================================================
# velour_corr_flat.sdc
# Both levels timed flat, functional mode
# ============================================================================
set flat_constraints [file dirname [info script]]

source $flat_constraints/velour_corr_func.sdc
source $flat_constraints/velour_corr_flat_crossings.sdc
