# ============================================================================
# pdn.tcl
# Supply nets, rails, straps and SRAM connections
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage

# ----------------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VDD$}       -power
add_global_connection -net $power_net  -pin_pattern {^VDD!$}
add_global_connection -net $power_net  -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS!?$}     -ground

if {$design ne "corr_sw"} {
  add_global_connection -net $switched_net -inst_pattern $partition_instance -pin_pattern "^$switched_net\$" -power
  add_global_connection -net $ground_net   -inst_pattern $partition_instance -pin_pattern "^$ground_net\$"   -ground
}
global_connect

if {$design eq "corr_sw"} {

  set_voltage_domain -name CORE -power $power_net -ground $ground_net

  # --------------------------------------------------------------------------
  # Core grid
  # --------------------------------------------------------------------------

  # Rails run east to west like Metal5, so only the TopMetal1 straps join
  # them, and their pitch keeps one of each net in every channel between
  # macros. Metal5 straps between the macros left rail bands that the grid
  # generator could not reach (PDN-0179), so Metal5 is used over the SRAMs
  # alone. The TopMetal1 straps are also the partition's supply pins, which
  # the top joins from TopMetal2
  define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe  -grid core_grid -layer Metal1    -width $rail_width -followpins
  add_pdn_stripe  -grid core_grid -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
  add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

  # --------------------------------------------------------------------------
  # SRAM grid
  # --------------------------------------------------------------------------

  # SRAM supplies are upright Metal4 pins, which only Metal5 straps across
  # the macro reach
  define_pdn_grid -macro -name sram_grid -cells {RM_IHPSG13_.*}
  add_pdn_stripe  -grid sram_grid -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
  add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

} else {

  set_voltage_domain -name CORE -power $power_net -ground $ground_net -secondary_power $switched_net

  # --------------------------------------------------------------------------
  # Always-on grid
  # --------------------------------------------------------------------------

  # Rails stay in the always-on rows and TopMetal1 in the always-on region,
  # since the partition's own straps take its area
  define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
  add_pdn_stripe  -grid core_grid -layer Metal1    -width $rail_width -followpins
  add_pdn_stripe  -grid core_grid -layer TopMetal1 -width $topmetal1_width -spacing $topmetal1_spacing \
    -pitch $topmetal1_pitch -offset $topmetal1_offset -nets [list $power_net $ground_net]
  add_pdn_stripe  -grid core_grid -layer TopMetal2 -width $topmetal2_width -spacing $topmetal2_spacing \
    -pitch $topmetal2_pitch -offset $topmetal2_offset -nets [list $power_net $ground_net]
  add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

  # --------------------------------------------------------------------------
  # Incoherent buffers
  # --------------------------------------------------------------------------

  define_pdn_grid -macro -name sram_grid -cells {RM_IHPSG13_.*}
  add_pdn_stripe  -grid sram_grid -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
  add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

  # --------------------------------------------------------------------------
  # Partition
  # --------------------------------------------------------------------------

  # TopMetal2 over the partition carries the switched supply and ground and
  # lands on the partition's TopMetal1 pins. Its ground straps lie
  # partition_ground_rise above the always-on straps' tracks, and the
  # switched straps stand half a pitch away, off the always-on tracks
  set partition [[ord::get_db_block] findInst $partition_instance]
  set partition_bottom [ord::dbu_to_microns [[$partition getBBox] yMin]]
  set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
  set ground_center [expr {$core_bottom + $topmetal2_offset + $partition_ground_rise}]
  set partition_offset [expr {fmod($ground_center - $partition_bottom + 10 * $topmetal2_pitch, $topmetal2_pitch)}]
  define_pdn_grid -macro -name partition_grid -instances $partition_instance -halo $partition_halo \
    -starts_with GROUND
  add_pdn_stripe  -grid partition_grid -layer TopMetal2 -nets [list $ground_net $switched_net] \
    -width $topmetal2_width -spacing [expr {$topmetal2_pitch / 2.0 - $topmetal2_width}] \
    -pitch $topmetal2_pitch -offset $partition_offset -starts_with GROUND
  add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}
}

pdngen

if {$design ne "corr_sw"} {

  # --------------------------------------------------------------------------
  # Ground bridges
  # --------------------------------------------------------------------------

  # The grid generator ends each partition strap at the outermost pin of its
  # net and keeps the always-on straps clear of the partition's grid, which
  # leaves the partition's ground an island. Short ground straps on the
  # partition's ground tracks bridge that gap on both sides, each from the
  # outermost ground pin to past the partition edge, where they overlap the
  # always-on ground straps. Their run beside the always-on straps, 2 um
  # away, stays under the 50 um of TM2.bR. They are drawn after the grid
  # because the generator cuts its straps back to the last via before any
  # shape already there, which reopens the gap at the east edge
  set block     [ord::get_db_block]
  set ground    [$block findNet $ground_net]
  set bridges   [odb::dbSWire_create $ground ROUTED]
  set layer     [[ord::get_db_tech] findLayer TopMetal2]
  set box       [$partition getBBox]
  set reach     [ord::microns_to_dbu $bridge_reach]

  set west_pin  [$box xMax]
  set east_pin  [$box xMin]
  foreach pin [[$partition findITerm $ground_net] getGeometries] {
    lassign $pin pin_layer pin_box
    if {[$pin_layer getName] eq "TopMetal1"} {
      set west_pin [expr {min($west_pin, [$pin_box xMax])}]
      set east_pin [expr {max($east_pin, [$pin_box xMin])}]
    }
  }

  set half      [ord::microns_to_dbu [expr {$topmetal2_width / 2.0}]]
  set pitch     [ord::microns_to_dbu $topmetal2_pitch]
  set track     [expr {[$box yMin] + [ord::microns_to_dbu $partition_offset]}]
  while {$track + $half <= [$box yMax]} {
    foreach {low high} [list [expr {[$box xMin] - $reach}] $west_pin $east_pin [expr {[$box xMax] + $reach}]] {
      odb::dbSBox_create $bridges $layer $low [expr {$track - $half}] $high [expr {$track + $half}] STRIPE
    }
    incr track $pitch
  }

  # The generator's own check ran before the bridges and reports the
  # partition's ground as cut off (PDN-0259), so it is checked again here
  check_power_grid -net $ground_net

  # --------------------------------------------------------------------------
  # Switched supply pins
  # --------------------------------------------------------------------------

  # Pins of the switched supply on its TopMetal2 straps, which a macro grid
  # does not make by itself
  set net    [$block findNet $switched_net]
  set bterm  [odb::dbBTerm_create $net $switched_net]
  $bterm setSigType POWER
  $bterm setIoType INOUT
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
}

save_stage pdn
