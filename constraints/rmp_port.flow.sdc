set ::rmp_test_pins_free 1
source constraints/rmp_port.func.sdc

# RECEIVE MUX
# With scan_mode free both rx_clk and the tx_clk pin pass the receive mux, and no logic is clocked by both at once
set_clock_groups -logically_exclusive -group rx_clk -group tx_clk

# SCAN ENABLE
# Shift mode leaves scan_en 6 ns of a 10 ns period after the tester's 4 ns. The flow times it
# from the core clock edge, so that its tree to every scan flop and clock gate is built early.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# In shift the receive flops take the partition's tx_clk through their mux, and that path is
# timed. Against rx_clk itself, whose period differs by 100 ppm, the timer would find a sliver
# of a cycle for a signal that never changes in functional mode.
set_false_path -from [get_ports scan_en] -to [get_clocks rx_clk]
