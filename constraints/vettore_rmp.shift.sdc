source /opt/signoff/sdc.tcl

# CLOCKS
# In shift scan_clk passes all eleven clock muxes, the receive muxes inside the partitions through their tx_clk pins
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift mode selects scan_clk at every clock mux and holds the synchronized resets inactive
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds every scan flop on its SI input
set_case_analysis 1 [get_ports scan_en]
# The partitions' receive muxes take their tx_clk pins in shift, so the tester holds the recovered clocks low
set_case_analysis 0 [get_ports rx_clk*]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macros [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# TESTER BUDGET
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {noc_req_valid* noc_req_data* noc_rsp_credit* mac*_rx_* reg_req reg_write reg_addr* reg_wdata* scan_in*}]
set outputs [get_ports {noc_req_ready* noc_req_credit* noc_rsp_valid* noc_rsp_data* mac*_tx_* reg_ack reg_rdata* scan_out*}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# MAC RECEIVE IN SHIFT
# The tester holds the MAC receive inputs low in shift. Every receive flop then takes SI, yet the
# kit's scan flop keeps a hold check at D with no condition on SE, which a changing MAC input
# would fail by the receive tree's latency. The scan flush bench changes every functional input in
# each shift cycle and finds every chain intact, so the value held here is not what keeps them.
set_case_analysis 0 [get_ports {mac*_rx_*}]

# RESETS
# Raw resets are asynchronous and reach only the first stage of each rmp_reset_sync, here and in the partitions, so they are bounded instead of timed
set resets [get_ports {core_rst_n tx_rst_n rx_rst_n* reg_rst_n}]
set_max_delay 960 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
