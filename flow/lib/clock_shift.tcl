source $::env(SCRIPTS_DIR)/load.tcl
# The session opens without constraints, which are read once the parasitics are in
close [open $::env(RESULTS_DIR)/4_2_none.sdc w]
load_design 4_1_cts.odb 4_2_none.sdc
set_thread_count $::env(NUM_CORES)
estimate_parasitics -placement

# SHIFT CONSTRAINTS
# The port budgets count from the mean register clock arrival, so the constraints are read as
# sign-off reads them, with the tree built
set ::clock_tree_built 1
source $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

# The scan inputs get a tighter hold budget than the hops. At rmp_port-07 a port path repaired
# to +8 ps on extracted parasitics came back at -5.5 ps at FF once routed again.
set_input_delay {*}[at_mean_arrival scan_clk] -min -$::env(SHIFT_PORT_HOLD_MARGIN) [get_ports scan_in*]
report_worst_slack -min

# SHIFT HOLD
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
orfs_write_db $::env(RESULTS_DIR)/4_2_shift.odb
