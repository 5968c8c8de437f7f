# ============================================================================
# cts.tcl
# Clock trees, then setup and hold repair
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage

set stage cts
source [file dirname [info script]]/reports.tcl

set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Sign-off wants a buffer at each port that switches, also where the port
# meets its boundary register directly
buffer_ports -inputs -outputs

# buffer_ports passes by the reset ports, whose loads are only their
# synchronizers, and a buffer that placement put there may be taken out by
# later repairs. Each reset port keeps one buffer of its own
foreach name {rst_n sample_rst_n presetn} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  set first  [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![string match "sg13g2_buf_*" [[$first getMaster] getName]]} {
    insert_buffer -net $name -buffer_cell sg13g2_buf_4 -buffer_name ${name}_port
  }
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set_dont_touch [get_cells [$buffer getName]]
}
detailed_placement

estimate_parasitics -placement
report_stage placed

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# No tree cell goes into a column of macros. A clock wire there can't
# cross the macros on the lower metals and detours round their ends, which
# the tree's estimates don't see: the delay-line column came out up to
# 0.3 ns late once routed. Sinks in its channels are fed from outside
set keepouts {}
if {[info exists cts_keepout_masters]} {
  set block [ord::get_db_block]
  set halo  [ord::microns_to_dbu $macro_halo]
  set box   {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cts_keepout_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set bbox [$inst getBBox]
    set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {$box eq {}} {
      set box $edges
    }
    lassign $box x1 y1 x2 y2
    set box [list [expr {min($x1, [lindex $edges 0])}] [expr {min($y1, [lindex $edges 1])}] \
                  [expr {max($x2, [lindex $edges 2])}] [expr {max($y2, [lindex $edges 3])}]]
  }
  lassign $box x1 y1 x2 y2
  lappend keepouts [odb::dbBlockage_create $block [expr {$x1 - $halo}] [expr {$y1 - $halo}] \
    [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
}

# The cells' fanout limit of 8 binds the tree too, so no leaf cluster is
# larger. The skew bound keeps the builder from spending skew on timing
clock_tree_synthesis \
  -sink_clustering_size $cts_cluster_size \
  -max_skew             $cts_max_skew \
  -max_sink_slew        $cts_max_sink_slew

foreach keepout $keepouts {
  odb::dbBlockage_destroy $keepout
}

# Port budgets count from the built tree's mean arrival, so the constraints
# are read again with the tree in place
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew and load keep a margin for the difference between these estimates
# and the sign-off extraction at its maximum wire values
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# The SRAMs' address and data hold about 0.9 ns at the slow corner, which
# a register's clock-to-output does not cover, so hold keeps a margin
set before_hold [instance_names]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
lassign [added_cells $before_hold] hold_count hold_area
record_figure [format "hold cells %d area %.1f um2" $hold_count $hold_area]

detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage cts
report_clock_latency -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $result_dir/${design}_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $result_dir/${design}_cts_hold.rpt

save_stage cts
stage_done
