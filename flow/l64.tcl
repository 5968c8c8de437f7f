# ============================================================================
# l64.tcl
# Release 3.0 settings on top of each level's
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Function cells expected once routed (um2), from the first synthesis at
# LAGS = 64 scaled by release 2.0's routed to synthesized area, per level
set outline_cells {1090580.3 299088.8}

# The level's settings again, so that every size follows the new outline
source $::env(FLOW_SETTINGS)

# ----------------------------------------------------------------------------
# Release 2.0 settings
# ----------------------------------------------------------------------------

# Spares, crossings and the ECO's reroutes as in release 2.0. The pins are
# placed anew on the new outline, on the same sides
source [file dirname [info script]]/lp.tcl
unset pin_table
if {[info exists eco_reroute_nets]} {
  unset eco_reroute_nets
}
