set ::rmp_test_pins_free 1
source constraints/vettore_rmp.func.sdc

# SCAN CLOCK
# With scan_mode free, scan_clk passes every clock mux beside the functional clock that it replaces in shift
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
# A mux passes either scan_clk or its functional clock, never both
set_clock_groups -logically_exclusive -group scan_clk -group [get_clocks {core_clk tx_clk reg_clk rx_clk*}]

# SCAN ENABLE
# Shift mode leaves scan_en 6 ns of the 10 ns scan_clk period after the tester's 4 ns, and the
# flow times it so: its tree spans the whole die, which one core period cannot cross. Against
# the functional clocks it is not timed, since each clock mux passes only one of them.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# In shift the partitions' receive flops take their tx_clk pins through the receive mux, and that
# path is timed. Against rx_clkP itself, whose period differs by 100 ppm, the timer would find a
# sliver of a cycle for a signal that never changes in functional mode.
set_false_path -from [get_ports scan_en] -to [get_clocks rx_clk*]
