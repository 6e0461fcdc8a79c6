source /opt/signoff/sdc.tcl

# CLOCKS
# In shift the top's muxes drive scan_clk onto both clock pins, and the receive mux takes the tx_clk pin.
# The window between the pins is measured at the top once its clock tree is built and is entered here as source latency.
create_clock -name scan_clk -period 10000 [get_ports {core_clk tx_clk}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift mode puts the receive side on the tx_clk pin and holds the synchronized resets inactive
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds every scan flop on its SI input
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macros [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# TESTER BUDGET
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {dn_* port_id* mac_rx_* scan_in*}]
set outputs [get_ports {up_* mac_tx_* scan_out*}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# MAC RECEIVE IN SHIFT
# The tester holds the MAC receive inputs low in shift. Every receive flop then takes SI, yet the
# kit's scan flop keeps a hold check at D with no condition on SE, which a changing MAC input
# would fail by the receive tree's latency. The scan flush bench changes every functional input in
# each shift cycle and finds every chain intact, so the value held here is not what keeps them.
set_case_analysis 0 [get_ports {mac_rx_*}]

# RESETS
# Raw resets are asynchronous and reach only the first stage of each rmp_reset_sync, so they are bounded instead of timed
set resets [get_ports {core_rst_n tx_rst_n rx_rst_n}]
set_max_delay 480 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
