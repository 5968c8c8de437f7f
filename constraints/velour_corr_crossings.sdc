# ============================================================================
# velour_corr_crossings.sdc
# Top-level bounds on asynchronous resets and clock crossings
# ============================================================================
# The three clocks are asynchronous. Every crossing goes through a
# synchronizer, a Gray pointer or a qualified handshake, so it is bounded
# rather than cut. 8.0 ns stays under one clk period, so a held word or a
# Gray pointer has settled before the next change can follow it.
set crossing_bound 8.0

# ----------------------------------------------------------------------------
# Reset ports
# ----------------------------------------------------------------------------
set reset_ports [get_ports {rst_n presetn sample_rst_n}]

# Resets assert asynchronously and release through a synchronizer in their
# own domain (or straight from the port in test mode), so they get a bound.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports

# No hold or removal check against a clock that the reset does not follow.
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Partition resets
# ----------------------------------------------------------------------------
set partition_resets [get_pins {u_sw/rst_n u_sw/sample_rst_n}]

# The sequencer's release (pclk) gates the reset ports into the partition,
# which synchronizes both resets itself, so they are bounded at its pins. In
# test mode a reset runs on past them into every flop within the 8.0 ns of
# its port, so the top keeps its share to 2.5 ns and the partition has 5.5.
set partition_reset_bound 2.5
set_max_delay $partition_reset_bound -ignore_clock_latency -to $partition_resets

# No hold or removal check at the partition's asynchronous inputs.
set_false_path -hold -to $partition_resets

# ----------------------------------------------------------------------------
# clk and pclk
# ----------------------------------------------------------------------------
# Register file to clk: run and arm synchronizers, the qualified steering copy
# and the static channel configuration read by the config port.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous clocks, so no hold relation between them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# clk to register file: clamp and stop status synchronizers and the snapshot
# words held under the request and acknowledge handshake.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous clocks, so no hold relation between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# clk and sample_clk
# ----------------------------------------------------------------------------
# The clamp enable (clk) gates scan_out[6], the end of chain 6 on sample_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sample_clk]

# Asynchronous clocks, so no hold relation between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks sample_clk]

# ----------------------------------------------------------------------------
# pclk and sample_clk
# ----------------------------------------------------------------------------
# The sequencer's release (pclk) resets the partition's sample side through
# its own reset synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks sample_clk]

# Asynchronous clocks, so no hold relation between them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks sample_clk]
