set ::rmp_test_pins_free 1
source constraints/vettore_rmp.func.sdc

# SCAN CLOCK
# With scan_mode free, scan_clk passes every clock mux beside the functional clock that it replaces in shift
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
# A mux passes either scan_clk or its functional clock, never both
set_clock_groups -logically_exclusive -group scan_clk -group [get_clocks {core_clk tx_clk reg_clk rx_clk*}]
