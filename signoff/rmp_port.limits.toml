# Port partition, placed eight times: the specification's limits
kind = "block"
kit = "asap7"
cells = 46000                  # twice the partition's estimate of 23,000

[limits]
ir_drop_pct = 1.5              # the partition's share of the 3% static drop; the top holds the other 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# CLOCKS
[[timing.clock]]
name = ["core_clk", "tx_clk"]
modes = ["func"]
period_ns = 0.96               # 1.0417 GHz
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 0.9599             # 960 ps less 100 ppm
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]
