# ============================================================================
# outline.tcl
# Top core size, from which both levels derive
# ============================================================================

# Grid of the rows and sites
set site_width       0.48
set row_height       3.78

# ----------------------------------------------------------------------------
# Areas at RTL freeze
# ----------------------------------------------------------------------------

# Standard cells of the routed levels of run r09, fill left out. A release
# on an outline of its own gives its estimate in outline_cells
if {[info exists outline_cells]} {
  lassign $outline_cells partition_cells top_cells
} else {
  set partition_cells  905541.6
  set top_cells        297329.4
}

# SRAM outlines from the kit's abstracts, with their counts
set sram_area [expr {
  8 * 416.64 * 118.78 +
  2 * 702.83 * 136.97 +
  2 * 784.48 * 191.34 +
  2 * 416.64 * 191.34
}]

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

# A 2:1 core at 52% utilization, on the row and site grid
set utilization      0.52
set aspect_ratio     2.0
set core_area        [expr {($partition_cells + $top_cells + $sram_area) / $utilization}]
set top_core_height  [format %.2f [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]]
set top_core_width   [format %.2f [expr {round($aspect_ratio * $top_core_height / $site_width) * $site_width}]]
set core_margin      {3.78 1.92}
set ring_width       30.0
