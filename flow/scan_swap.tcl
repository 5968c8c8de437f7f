# ============================================================================
# scan_swap.tcl
# Every flip-flop becomes its scan twin
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage

set block  [ord::get_db_block]
set db     [ord::get_db]

# Each plain flop has a scan twin with the same data, clock, reset and
# output pins, plus the scan data and enable pins SCD and SCE
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "scan enable net $scan_enable_port not found"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $plain]]
  set name [$inst getName]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# Flops that synthesis already made scan flops have the enable tied off
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set sce [$inst findITerm SCE]
  if {[$sce getNet] ne $scan_enable} {
    $sce disconnect
    $sce connect $scan_enable
  }
}

puts "scan swap: $swapped flops"

save_stage scan
