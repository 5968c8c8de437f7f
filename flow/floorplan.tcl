# ============================================================================
# floorplan.tcl
# Outline, rows, tracks, macros and pins
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

lassign $core_margin margin_y margin_x
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site      $site

# The kit's own track file has the x and y pitches swapped on the lower
# metals, which slows routing by a third
make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Macros, rows and pins
# ----------------------------------------------------------------------------

source [file dirname [info script]]/macros.tcl

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

if {[info exists pin_table]} {
  source [file dirname [info script]]/pins_kept.tcl
} else {
  source [file dirname [info script]]/pins.tcl
}

save_stage floorplan
