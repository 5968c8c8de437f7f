# ============================================================================
# corr_sw_clocks.sdc
# Partition clocks, uncertainty and on-chip variation
# ============================================================================
# Setup uncertainty is 3% of the period, rounded up to the picosecond.
# The mode file sets clk_period and sample_clk_period first.

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {ceil(30.0 * $clk_period) / 1000.0}]       [get_clocks clk]
set_clock_uncertainty -hold  0.05                                             [get_clocks clk]

# ----------------------------------------------------------------------------
# Sample clock
# ----------------------------------------------------------------------------
create_clock -name sample_clk -period $sample_clk_period [get_ports sample_clk]
set_clock_uncertainty -setup [expr {ceil(30.0 * $sample_clk_period) / 1000.0}] [get_clocks sample_clk]
set_clock_uncertainty -hold  0.05                                             [get_clocks sample_clk]

# ----------------------------------------------------------------------------
# Built tree
# ----------------------------------------------------------------------------
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
