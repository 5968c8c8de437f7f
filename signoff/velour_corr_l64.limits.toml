# The 64-lag derivative (LAGS = 64): the top keeps the bars of the 48-lag
# top, with an outline of its own.
kind = "block"
kit = "ihp-sg13g2"
cells = 8000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk"
modes = ["func", "aon"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "pclk"
modes = ["func", "aon"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "sample_clk"
modes = ["func", "aon"]
period_ns = 81.459
uncertainty_ns = [0.05, 2.444]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "sample_*"
modes = ["func", "aon"]
input_ns = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "s_apb_*"
modes = ["func", "aon"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "pwr_*"
modes = ["func", "aon"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "m_axis_*"
modes = ["func", "aon"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "epoch_strobe"
modes = ["func", "aon"]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["func", "aon"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_sample_cycles"
max = 8.2

# Outline of the 64-lag derivative: release 2.0's function cells
# (1.24 mm2, run r15), sixteen more lanes at 603 to 642 synthesized cells
# each (run r01's counts at 64 and 48 lags) and 23.2 um2 of placed area per
# synthesized cell, with the 1.048 mm2 of SRAM, at 52% and 2:1 give a die
# of about 4.86 to 4.93 mm2. The bound is about 50.5 to 51% at those areas.
[[goal]]
figure = "die_area_um2"
max = 5000000
