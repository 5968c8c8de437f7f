# ============================================================================
# metal_route.tcl
# Router options for the nets of a metal-only change
# ============================================================================

# laypnr routes the nets given with -first_nets first, and with -no_timing
# they keep to their guides' layers. With timing, the two long nets of the
# release 1.2 change took Metal5, and without -first_nets fourteen nets
# changed instead of twelve. The layout script passes these options on to
# detailed_route
set metal_route_options [list -first_nets $touched -no_timing]
