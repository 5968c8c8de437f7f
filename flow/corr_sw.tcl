# ============================================================================
# corr_sw.tcl
# Sizes, margins and layers of the switched partition
# ============================================================================

set design            corr_sw
set power_net         VDD_SW
set ground_net        VSS

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

source [file dirname [info script]]/outline.tcl

# West four fifths of the top core less the always-on ring on each side
set die_width         [format %.2f [expr {floor((0.8 * $top_core_width - 2 * $ring_width) / $site_width) * $site_width}]]
set die_height        [format %.2f [expr {floor(($top_core_height - 2 * $ring_width) / $row_height) * $row_height}]]
set site              CoreSite

# Placement density and the utilization that the floorplan check holds
set place_density     0.62
set utilization_range {45 65}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set delay_line_master    RM_IHPSG13_1P_256x32_c2_bm_bist
set code_store_master    RM_IHPSG13_1P_512x64_c2_bm_bist
set coherent_master      RM_IHPSG13_2P_256x32_c2_bm_bist

# Distances from the core edge and between macros
set macro_edge_margin    0.0
set delay_pair_channel   40.32
set delay_back_gap       18.90
set column_gap           70.0
set macro_halo           5.0
set macro_orientations   {R0 MX}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal2
set west_pins            {sample_*}
set west_pin_span        120.0
set east_pin_span        900.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width           0.44
set metal5_width         2.0
set metal5_pitch         50.40
set metal5_offset        10.0
set topmetal1_width      4.0
set topmetal1_pitch      50.4
set topmetal1_offset     12.6

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers        Metal1-Metal5
set clock_layers         Metal2-Metal5
set layer_adjustments    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

set antenna_cell         sg13g2_antennanp
set antenna_margin       30
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable_port     scan_en
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_out_buffer      sg13g2_buf_2

# First stages of the synchronizer and reset-synchronizer wrappers, which
# must never end a chain. The database keeps the netlist's escaped brackets
set first_stage_patterns {{\.stage_1(\\?\[[0-9]+\\?\])?(\$|$)} {\.stages\\?\[0\\?\](\$|$)}}

# Each group lists its clock port, the supply of its flops and its chains
set scan_groups {
  {clock clk        supply VDD_SW chains {0 1 2 3 4 5}}
  {clock sample_clk supply VDD_SW chains {6}}
}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

set cts_cluster_size     8
set cts_keepout_masters  [list $delay_line_master]
set cts_max_skew         0.15

# Sign-off holds clock pins to 150 ps at the typical corner. The tree is
# built at the slow corner, where the cells' edges are about 1.5 times slower
set cts_max_sink_slew    0.22
set setup_margin         0.05
set hold_margin          0.1
set slew_margin          20
set cap_margin           20

# Hold cells on global routes land in the SRAM pin channels, so this
# margin only covers the difference to the extracted wires
set routed_hold_margin   0.03
