# ============================================================================
# velour_corr.tcl
# Sizes, margins and layers of the top level
# ============================================================================

set design             velour_corr
set power_net          VDD_AO
set switched_net       VDD_SW
set ground_net         VSS

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

source [file dirname [info script]]/outline.tcl

# The partition takes the west four fifths inside the always-on ring
lassign $core_margin margin_y margin_x
set die_width          [expr {$top_core_width + 2 * $margin_x}]
set die_height         [expr {$top_core_height + 2 * $margin_y}]
set site               CoreSite

set place_density      0.60
set utilization_range  {47 57}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set partition_master   corr_sw
set partition_instance u_sw
set buffer_master      RM_IHPSG13_1P_512x32_c2_bm_bist

set macro_edge_margin  0.0
set macro_halo         5.0
set macro_orientations {R0 MX}

# The partition grid reaches no further than the partition itself
set partition_halo     0.01

# Ground bridges reach this far past the partition edge
set bridge_reach       20.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal2
set west_pins            {sample_*}
set west_pin_span        120.0
set east_pin_span        1200.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.44
set metal5_width       2.0
set metal5_pitch       50.4
set metal5_offset      10.0

# A pair of TopMetal1 straps stands in the west ring, and a pair of
# TopMetal2 straps along the middle of the north and the south ring, since
# the rows there reach the grid through these alone
set topmetal1_width    4.0
set topmetal1_spacing  6.0
set topmetal1_pitch    50.4
set topmetal1_offset   4.0
#
# The kit's TopMetal2 rules ask 5 um of space beside a line wider than 5 um
# over a parallel run of more than 50 um (TM2.bR), so each ground strap of a
# pair stands 5 um from its always-on strap. The always-on straps, which
# hold the always-on supply taps, lie 8 um above the core's edge and a pitch
# apart. The partition's ground straps, which hold the ground taps, lie 8 um
# above them, 3 um below the always-on ground straps, and the ground bridges
# join the two
set topmetal2_width    6.0
set topmetal2_spacing  5.0
set topmetal2_offset   8.0
set partition_ground_rise 8.0
set topmetal2_span     [expr {$top_core_height - $ring_width}]
set topmetal2_pitch    [format %.2f [expr {$topmetal2_span / round($topmetal2_span / 60.0)}]]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers      Metal1-Metal5
set clock_layers       Metal2-Metal5
set layer_adjustments  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

set antenna_cell       sg13g2_antennanp
set antenna_margin     30
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_out_buffer    sg13g2_buf_2

set first_stage_patterns {{\.stage_1(\\?\[[0-9]+\\?\])?(\$|$)} {\.stages\\?\[0\\?\](\$|$)}}

# Chains 0 to 6 run inside the partition and pass the top's clamps
set scan_groups {
  {clock clk        supply VDD_AO chains {7}}
  {clock pclk       supply VDD_AO chains {8 9}}
}

# ----------------------------------------------------------------------------
# Isolation
# ----------------------------------------------------------------------------

# Clamp gates, whose A pins take the partition's outputs
set clamp_cells "u_isolation.u_iso_*.u_cell"

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

set cts_cluster_size   8
set cts_max_skew       0.15

# Sign-off holds clock pins to 150 ps at the typical corner. The tree is
# built at the slow corner, where the cells' edges are about 1.5 times slower
set cts_max_sink_slew  0.22
set setup_margin       0.05
set hold_margin        0.1
set slew_margin        20
set cap_margin         20

# Hold cells on global routes land in the SRAM pin channels, so this
# margin only covers the difference to the extracted wires
set routed_hold_margin 0.03
