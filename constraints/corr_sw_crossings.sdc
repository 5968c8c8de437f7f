# ============================================================================
# corr_sw_crossings.sdc
# Partition bounds on asynchronous resets and clock crossings
# ============================================================================
# clk and sample_clk are asynchronous. Every crossing goes through a
# synchronizer or the sample FIFO's Gray pointers, so it is bounded rather
# than cut. 8.0 ns stays under one clk period, so a Gray pointer or a FIFO
# word has settled before the next change can follow it.
set crossing_bound 8.0

# ----------------------------------------------------------------------------
# Reset ports
# ----------------------------------------------------------------------------
set reset_ports [get_ports {rst_n sample_rst_n}]

# Both resets assert asynchronously and release through a synchronizer in
# their own domain (or straight from the port in test mode), so they get a
# bound. The top takes 2.5 ns of the 8.0 ns from its reset ports to these
# pins, so in test mode the reset tree behind them keeps 5.5 ns.
set top_reset_share 2.5
set_max_delay [expr {$crossing_bound - $top_reset_share}] -ignore_clock_latency -from $reset_ports

# No hold or removal check against a clock that the reset does not follow.
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# sample_clk and clk
# ----------------------------------------------------------------------------
# Sample FIFO write pointer and the words that it qualifies.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks clk]

# Asynchronous clocks, so no hold relation between them.
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks clk]

# Sample FIFO read pointer and the sequencer's enable.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sample_clk]

# Asynchronous clocks, so no hold relation between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks sample_clk]
