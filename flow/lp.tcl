# ============================================================================
# lp.tcl
# Release 2.0 settings on top of each level's
# ============================================================================

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The chip's floorplan does not change: pins stay where release 1.2 put them
set pin_table [file dirname [info script]]/${design}_pins.txt

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Placed with the new implementation rather than by an ECO
set spare_cells 1

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The sample side's enable, back into clk, lay 600 um from its source in
# release 1.2. Both stages go beside the source
if {$design eq "corr_sw"} {
  set crossing_neighbours {
    {u_sample_fifo.u_enable_sync.q$_DFF_PN0_ u_sample_fifo.u_enable_seen_sync.stage_1$_DFF_PN0_
     u_sample_fifo.u_enable_seen_sync.q$_DFF_PN0_}
  }
}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The router joined this spare tie net with a patch that sign-off's
# extraction does not read, which left the net's parasitics in two pieces.
# The ECO stage routes it again
if {$design eq "corr_sw"} {
  set eco_reroute_nets {spare_x10y1_low_8}
}
