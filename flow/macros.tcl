# ============================================================================
# macros.tcl
# Macro placement along the data flow
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Instances of one master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

# Lower-left corners go on the site and row grid so that rows and rails
# line up beside every macro
proc place_on_grid {inst x y orientation} {
  global core_llx core_lly core_urx core_ury
  set width  [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set x [expr {$core_llx + round(($x - $core_llx) / 0.48) * 0.48}]
  set y [expr {$core_lly + round(($y - $core_lly) / 3.78) * 3.78}]
  if {$x + $width > $core_urx} {
    set x [expr {$x - 0.48}]
  }
  if {$y + $height > $core_ury} {
    set y [expr {$y - 3.78}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

if {$design eq "corr_sw"} {

  # --------------------------------------------------------------------------
  # West column: delay lines
  # --------------------------------------------------------------------------

  # Four face-to-face pairs share pin channels, two pairs above and two
  # below the central gap where the sample port enters
  lassign [master_size $delay_line_master] delay_width delay_height
  set pair_height [expr {2 * $delay_height + $delay_pair_channel}]
  set half_height [expr {2 * $pair_height + $delay_back_gap}]
  set delay_x     [expr {$core_llx + $macro_edge_margin}]
  set south_y     [expr {$core_lly + $macro_edge_margin}]
  set north_y     [expr {$core_ury - $macro_edge_margin - $half_height}]

  set pair_bottoms [list \
    [expr {$north_y + $pair_height + $delay_back_gap}] \
    $north_y \
    [expr {$south_y + $pair_height + $delay_back_gap}] \
    $south_y]

  set delay_lines [macros_of $delay_line_master]
  foreach {upper lower} $delay_lines bottom $pair_bottoms {
    place_on_grid $lower $delay_x $bottom MX
    place_on_grid $upper $delay_x [expr {$bottom + $delay_height + $delay_pair_channel}] R0
  }

  # --------------------------------------------------------------------------
  # Middle: code stores
  # --------------------------------------------------------------------------

  lassign [master_size $code_store_master] code_width code_height
  set code_x [expr {$delay_x + $delay_width + $column_gap}]
  lassign [macros_of $code_store_master] code_north code_south
  place_on_grid $code_north $code_x [expr {$core_ury - $macro_edge_margin - $code_height}] R0
  place_on_grid $code_south $code_x [expr {$core_lly + $macro_edge_margin}] MX

  # --------------------------------------------------------------------------
  # East: coherent stores
  # --------------------------------------------------------------------------

  # Flush with the east edge: the corners east of the stores were left
  # empty, and the lanes between the stores take that area instead
  lassign [master_size $coherent_master] coherent_width coherent_height
  set coherent_x [expr {$core_urx - $macro_edge_margin - $coherent_width}]
  lassign [macros_of $coherent_master] coherent_north coherent_south
  place_on_grid $coherent_north $coherent_x [expr {$core_ury - $macro_edge_margin - $coherent_height}] R0
  place_on_grid $coherent_south $coherent_x [expr {$core_lly + $macro_edge_margin}] MX

} else {

  # --------------------------------------------------------------------------
  # West four fifths: the partition inside its always-on ring
  # --------------------------------------------------------------------------

  set partition [lindex [macros_of $partition_master] 0]
  place_on_grid $partition [expr {$core_llx + $ring_width}] [expr {$core_lly + $ring_width}] R0

  # --------------------------------------------------------------------------
  # East fifth: incoherent buffers, pins facing the middle
  # --------------------------------------------------------------------------

  lassign [master_size $buffer_master] buffer_width buffer_height
  set buffer_x [expr {$core_urx - $macro_edge_margin - $buffer_width}]
  lassign [macros_of $buffer_master] buffer_north buffer_south
  place_on_grid $buffer_north $buffer_x [expr {$core_ury - $macro_edge_margin - $buffer_height}] R0
  place_on_grid $buffer_south $buffer_x [expr {$core_lly + $macro_edge_margin}] MX
}
