# VETTORE-RMP top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000                  # twice the top's own estimate of 20,000

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% static drop; the port partition holds the other 1.5%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# CLOCKS
[[timing.clock]]
name = ["core_clk", "tx_clk"]
modes = ["func"]
period_ns = 0.96               # 1.0417 GHz
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 0.9599             # 960 ps less 100 ppm
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# PORT BUDGETS
[[timing.port]]
name = ["noc_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["mac*_tx_*"]
modes = ["func"]
output_ns = [0.0, 0.385]

[[timing.port]]
name = ["mac*_rx_*"]
modes = ["func"]
input_ns = [0.0, 0.385]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]                   # the tester's budget for every port that shift mode times
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# THROUGHPUT
[[goal]]
figure = "bench_store_cycles"  # core cycles per store accepted on the slowest host channel, sustained
max = 3.0

[[goal]]
figure = "bench_frame_cycles"  # core cycles per 64-byte frame on the slowest MAC port, sustained
max = 6.0
