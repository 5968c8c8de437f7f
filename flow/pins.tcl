# ============================================================================
# pins.tcl
# Pin sides: sample port west, the rest east
# ============================================================================

set block   [ord::get_db_block]
set die     [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set middle  [expr {$die_top / 2.0}]

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# The sample port enters at the central gap between the delay-line pairs
set west_ports [get_ports $west_pins]
set west_low   [expr {$middle - $west_pin_span / 2.0}]
set west_high  [expr {$middle + $west_pin_span / 2.0}]
set_io_pin_constraint -pin_names $west_ports -region left:$west_low-$west_high

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------

set east_ports {}
foreach port [get_ports *] {
  if {[lsearch -exact $west_ports $port] < 0} {
    lappend east_ports $port
  }
}
set east_low  [expr {$middle - $east_pin_span / 2.0}]
set east_high [expr {$middle + $east_pin_span / 2.0}]
set_io_pin_constraint -pin_names $east_ports -region right:$east_low-$east_high

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
