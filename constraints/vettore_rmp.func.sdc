source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 960 [get_ports core_clk]
create_clock -name tx_clk -period 960 [get_ports tx_clk]
for {set port 0} {$port < 8} {incr port} {
  create_clock -name rx_clk$port -period 959.9 [get_ports rx_clk$port]
}
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# The flow sources this file with both test pins free, so that shift paths also get hold repair
if {![info exists ::rmp_test_pins_free]} {
  # Functional mode holds the eleven clock muxes on their functional clocks and the synchronized resets live
  set_case_analysis 0 [get_ports scan_mode]
  # Functional mode holds every scan flop on its D input
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macros [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# DRIVERS AND LOADS
# The top's views are written without drivers, since write_timing_model counts an input's
# driving cell into every arc
if {![info exists ::rmp_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# NOC
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 480 [get_ports {noc_req_valid* noc_req_data* noc_rsp_credit*}]
set_input_delay {*}$outside -min 0 [get_ports {noc_req_valid* noc_req_data* noc_rsp_credit*}]
set_output_delay {*}$outside -max 480 [get_ports {noc_req_ready* noc_req_credit* noc_rsp_valid* noc_rsp_data*}]
set_output_delay {*}$outside -min 0 [get_ports {noc_req_ready* noc_req_credit* noc_rsp_valid* noc_rsp_data*}]

# MAC TRANSMIT
set outside [at_mean_arrival tx_clk]
set_output_delay {*}$outside -max 385 [get_ports mac*_tx_*]
set_output_delay {*}$outside -min 0 [get_ports mac*_tx_*]

# MAC RECEIVE
for {set port 0} {$port < 8} {incr port} {
  set outside [at_mean_arrival rx_clk$port]
  set_input_delay {*}$outside -max 385 [get_ports mac${port}_rx_*]
  set_input_delay {*}$outside -min 0 [get_ports mac${port}_rx_*]
}

# REGISTER PORT
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]

# RESETS
# Raw resets are asynchronous and reach only the first stage of each rmp_reset_sync, here and in the partitions, so they are bounded instead of timed
set resets [get_ports {core_rst_n tx_rst_n rx_rst_n* reg_rst_n}]
set_max_delay 960 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# REGISTER PORT TO CORE
# The request level crosses through rmp_sync, and the fields it qualifies are held while it is high
set_max_delay 960 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# CORE TO REGISTER PORT
# The answer level crosses through rmp_sync, and the read data it qualifies is held while it is high
set_max_delay 960 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# SCAN PORTS
# Each scan port pair counts from its chain's clock. Partition p holds chains 4p to 4p+3 on core_clk,
# core_clk, tx_clk and its own rx_clk. The top's chains 32 to 37 run on core_clk, 38 on tx_clk
# through the MAC transmit registers, and 39 on reg_clk.
proc scan_budget {clock bits} {
  set outside [at_mean_arrival $clock]
  foreach bit $bits {
    set_input_delay {*}$outside -max 100 [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$outside -max 100 [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$bit\]"]
  }
}
for {set port 0} {$port < 8} {incr port} {
  scan_budget core_clk [list [expr {4 * $port}] [expr {4 * $port + 1}]]
  scan_budget tx_clk [expr {4 * $port + 2}]
  scan_budget rx_clk$port [expr {4 * $port + 3}]
}
scan_budget core_clk {32 33 34 35 36 37}
scan_budget tx_clk 38
scan_budget reg_clk 39
# The tester drives scan_in and reads scan_out only in shift mode, whose own constraints time them against scan_clk.
# Functional mode holds scan_en at 0, so no SI value is ever taken.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
