# ============================================================================
# velour_corr_flat_aon.sdc
# Both levels timed flat, switched domain off
# ============================================================================
set flat_constraints [file dirname [info script]]

source $flat_constraints/velour_corr_aon.sdc
source $flat_constraints/velour_corr_flat_crossings.sdc
