# ============================================================================
# scan_stitch.tcl
# Scan chains by clock and location
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Port that clocks a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_first_stage {name} {
  foreach pattern $::first_stage_patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan port $port not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Flops by clock and supply
# ----------------------------------------------------------------------------

set flops_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set clock  [clock_root [$inst findITerm CLK]]
  set supply [[$inst findITerm VDD] getNet]
  set supply [expr {$supply eq "NULL" ? "" : [$supply getName]}]
  set box    [$inst getBBox]
  set x      [expr {([$box xMin] + [$box xMax]) / 2}]
  set y      [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend flops_of "$clock $supply" [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A group is cut into horizontal bands, one a chain. Each chain runs west
# along the upper half of its band and back east along the lower half, so
# that both of its ends lie near the east edge where the scan ports are
set chain_file [open $result_dir/${design}_chains.txt w]
set stitched 0
foreach group $scan_groups {
  set key    "[dict get $group clock] [dict get $group supply]"
  set chains [dict get $group chains]
  if {![dict exists $flops_of $key]} {
    error "no flops on clock and supply $key"
  }
  set flops  [lsort -integer -decreasing -index 2 [dict get $flops_of $key]]
  dict unset flops_of $key
  set count  [llength $flops]
  set bands  [llength $chains]

  # A group without a chain holds its state in shift
  if {$bands == 0} {
    puts $chain_file "unchained $key [llength $flops]"
    foreach entry $flops {
      set inst [lindex $entry 0]
      set scd  [$inst findITerm SCD]
      if {[$scd getNet] ne "NULL"} {
        $scd disconnect
      }
      $scd connect [net_of [$inst findITerm Q] "[$inst getName]_hold"]
      puts $chain_file "  [$inst getName]"
    }
    continue
  }

  for {set band 0} {$band < $bands} {incr band} {
    set first  [expr {$band * $count / $bands}]
    set last   [expr {($band + 1) * $count / $bands - 1}]
    set member [lrange $flops $first $last]
    set half   [expr {[llength $member] / 2}]
    set upper  [lsort -integer -decreasing -index 1 [lrange $member 0 [expr {$half - 1}]]]
    set lower  [lsort -integer -increasing -index 1 [lrange $member $half end]]
    set order  {}
    foreach entry [concat $upper $lower] {
      lappend order [lindex $entry 0]
    }

    # A chain must not end on a synchronizer's first stage
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [is_first_stage [[lindex $order $end] getName]]} {
      incr end -1
    }
    if {$end < 0} {
      error "chain [lindex $chains $band] holds only synchronizer first stages"
    }
    set tail  [lindex $order $end]
    set order [concat [lreplace $order $end $end] [list $tail]]

    # Stitch
    set chain  [lindex $chains $band]
    set source [port_net "$scan_in_port\[$chain\]"]
    set index  0
    foreach inst $order {
      set scd [$inst findITerm SCD]
      if {[$scd getNet] ne "NULL"} {
        $scd disconnect
      }
      $scd connect $source
      set source [net_of [$inst findITerm Q] "scan_chain_${chain}_$index"]
      incr index
    }

    # The port gets its own buffer in place of the constant that the RTL drives
    set port_net [port_net "$scan_out_port\[$chain\]"]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set old [$iterm getInst]
        $iterm disconnect
        set unused 1
        foreach other [$old getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set unused 0
          }
        }
        if {$unused} {
          foreach other [$old getITerms] {
            set input_net [$other getNet]
            $other disconnect
          }
          odb::dbInst_destroy $old
        }
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $port_net
    $buffer setLocation {*}[[$tail getBBox] xMin] [[$tail getBBox] yMin]
    $buffer setPlacementStatus PLACED

    puts $chain_file "chain $chain [dict get $group clock] [dict get $group supply] [llength $order]"
    foreach inst $order {
      puts $chain_file "  [$inst getName]"
    }
    incr stitched [llength $order]
  }
}
close $chain_file

if {[dict size $flops_of] > 0} {
  error "flops left out of every scan group: [dict keys $flops_of]"
}

# Tie cells whose last reader was a scan output
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set readers 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      incr readers [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$readers == 0} {
    odb::dbInst_destroy $inst
  }
}

puts "scan stitch: $stitched flops in [llength [concat {*}[lmap group $scan_groups {dict get $group chains}]]] chains"
