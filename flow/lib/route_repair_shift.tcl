source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/route_edits.tcl
source $::env(FLOW_LIB)/clock_edits.tcl
# The session opens without constraints, which are read once the parasitics are in
close [open $::env(RESULTS_DIR)/5_4_none.sdc w]
load_design 5_3_fillcell.odb 5_4_none.sdc
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set before [snapshot_instances $block]
set extra {}

# RECEIVE MUX INPUT
# Built since rmp_port-08 without the chain; an older tree still has it
set source_net [bypass_delay_chain $block u_rx_clock_mux/delaybuf_*]
if {$source_net ne ""} {
  lappend extra $source_net
  odb::dbWire_destroy [[$block findNet $source_net] getWire]
}

# SHIFT CONSTRAINTS
# The port budgets count from the mean register clock arrival, so the constraints are read as
# sign-off reads them, after the parasitics and with the tree built.
extract_both_corners 5_4_shift
set ::clock_tree_built 1
source $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min

# SHIFT HOLD
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_worst_slack -min
detailed_placement
check_placement -verbose

# The functional round routes what this round touched, with the guides written here
unroute_touched $block $before $extra
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_4_shift.odb
