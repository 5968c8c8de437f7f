# ============================================================================
# tight_clock.sdc
# Functional flat constraints with clk cut to 6 ns
# ============================================================================
source [file join [file dirname [info script]] .. .. .. constraints velour_corr_flat.sdc]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
# About 2.7 ns under the period that the layout was built for, which the
# worst clk paths cannot meet.
create_clock -name clk -period 6.0 [get_ports clk]
set_propagated_clock [get_clocks clk]
