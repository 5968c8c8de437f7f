# ============================================================================
# synth.tcl
# Synthesis of one level to the slow corner
# ============================================================================

# Settings come as name and value pairs: top, netlist, sdc, stages, files,
# libs (standard cells first), lefs, and optionally blackbox and threads
set blackbox   {}
set threads    4
foreach {name value} $argv {
  set $name $value
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set_thread_count $threads

# Standard cells come first, since the first library sets the units
foreach lib $libs {
  read_liberty $lib
}

# The technology LEF replaces the library's wire-load model, which more than
# doubles the area of a large block on this kit
foreach lef $lefs {
  read_lef $lef
}

# Scan flops come in after the floorplan, and the pad-type and probe cells
# are for other uses
set_dont_use {
  sg13g2_sdfrbp_*
  sg13g2_sdfrbpq_*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$blackbox ne {}} {
  read_rtl -blackbox $blackbox
}
read_rtl -top $top $files

# Registers keep their names and polarity so that equivalence and the
# sign-off RTL check can pair them with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file mkdir $stages
synthesize -stages $stages

report_results
report_cell_usage > [file rootname $netlist].cells.rpt
report_design_area
write_netlist $netlist
