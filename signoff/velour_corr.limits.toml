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

# Outline at RTL freeze: 2:1, 52% utilization of the r09 cell and SRAM
# areas is a die of about 4.36 mm2; the bound is 51.5% at those areas.
[[goal]]
figure = "die_area_um2"
max = 4400000
