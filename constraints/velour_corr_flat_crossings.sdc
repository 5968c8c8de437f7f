# ============================================================================
# velour_corr_flat_crossings.sdc
# Partition crossings that only flat timing sees
# ============================================================================
# With the partition's netlist linked in, the sample FIFO's Gray pointers and
# its qualified words cross from sample_clk into clk inside u_sw. The
# partition's own constraints bound them in every mode; the top's never see
# them, because the partition is a macro there.
set flat_crossing_bound 8.0

# ----------------------------------------------------------------------------
# sample_clk to clk
# ----------------------------------------------------------------------------
# Sample FIFO write pointer and the words that it qualifies.
set_max_delay $flat_crossing_bound -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks clk]

# Asynchronous clocks, so no hold relation between them.
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks clk]
