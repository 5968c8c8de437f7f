# The 64-lag derivative (LAGS = 64): the partition keeps the bars of the
# 48-lag partition. Its cells ceiling is twice the estimate of 27,000
# switched cells of the specification.
kind = "block"
kit = "ihp-sg13g2"
cells = 54000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "sample_clk"
modes = ["func"]
period_ns = 81.459
uncertainty_ns = [0.05, 2.444]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
