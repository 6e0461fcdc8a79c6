source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 960 [get_ports core_clk]
create_clock -name tx_clk -period 960 [get_ports tx_clk]
create_clock -name rx_clk -period 959.9 [get_ports rx_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# The flow sources this file with both test pins free, so that shift paths also get hold repair
if {![info exists ::rmp_test_pins_free]} {
  # Functional mode holds the receive mux on rx_clk and the synchronized resets live
  set_case_analysis 0 [get_ports scan_mode]
  # Functional mode holds every scan flop on its D input. The views leave scan_en free, so
  # that the top finds the arcs of its scan inputs into the chains.
  if {![info exists ::rmp_abstract]} {
    set_case_analysis 0 [get_ports scan_en]
  }
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macros [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# DRIVERS AND LOADS
# The abstract is written without driving cells, because write_timing_model folds them into every arc
if {![info exists ::rmp_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# TOP BUSES
# Every dn_* input and up_* output is registered at the pins, and the band stage at the top is at most 400 um of wire away.
# The top gets 60% of the period for that wire and the skew between levels, the partition's pin registers the other 40%.
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports dn_*]
set core_outputs [get_ports up_*]
set_input_delay {*}$outside -max 576 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 576 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# STATIC INPUTS
# port_id is tied at the top, so no register launches it. Its 100 ps stand for the tie cell and its wire.
set_input_delay {*}$outside -max 100 [get_ports port_id*]
set_input_delay {*}$outside -min 0 [get_ports port_id*]

# MAC TRANSMIT
set outside [at_mean_arrival tx_clk]
set_output_delay {*}$outside -max 385 [get_ports mac_tx_*]
set_output_delay {*}$outside -min 0 [get_ports mac_tx_*]

# MAC RECEIVE
set outside [at_mean_arrival rx_clk]
set_input_delay {*}$outside -max 385 [get_ports mac_rx_*]
set_input_delay {*}$outside -min 0 [get_ports mac_rx_*]

# RESETS
# Raw resets are asynchronous and reach only the first stage of each rmp_reset_sync, so they are bounded instead of timed
set resets [get_ports {core_rst_n tx_rst_n rx_rst_n}]
set_max_delay 480 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# RECEIVE TO CORE
# The elastic buffer's Gray pointer, the entries it qualifies and the receive reset cross through rmp_sync. The bound keeps pointer bits within one write period of each other
set_max_delay 900 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# CORE TO RECEIVE
# The core and transmit resets enter the receive side of the elastic buffer through rmp_sync
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# SCAN PORTS
# The flow plans chains 0 and 1 on core_clk, chain 2 on tx_clk and chain 3 on rx_clk (SCAN_CHAIN_DOMAINS),
# so each scan port pair counts from its own chain's clock.
foreach {clock bits} {core_clk {0 1} tx_clk 2 rx_clk 3} {
  set outside [at_mean_arrival $clock]
  foreach bit $bits {
    set_input_delay {*}$outside -max 100 [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$outside -max 100 [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$bit\]"]
  }
}
# The tester drives scan_in and reads scan_out only in shift mode, whose own constraints time them against scan_clk.
# Functional mode holds scan_en at 0, so no SI value is ever taken. The views keep these arcs, so that the top's
# own false paths on its scan ports find them.
if {![info exists ::rmp_abstract]} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}
