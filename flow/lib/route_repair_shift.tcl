source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/route_edits.tcl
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
# The tree builder balances the receive mux's tx_clk input against the transmit registers with
# a chain of delay buffers. That input carries scan_clk in shift only, where the chain put the
# receive registers 330 ps behind the core registers at SS (rmp_port-06). The mux input goes
# back onto the chain's source net.
set chain [get_cells -quiet u_rx_clock_mux/delaybuf_*]
if {[llength $chain] > 0} {
  set names {}
  foreach cell $chain {
    lappend names [get_full_name $cell]
  }
  set source_net ""
  foreach name $names {
    set input_net [[[$block findInst $name] findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $names [[$driver getInst] getName]] < 0} {
      set source_net $input_net
    }
  }
  foreach name $names {
    set output_net [[[$block findInst $name] findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[lsearch -exact $names [[$iterm getInst] getName]] < 0} {
        $iterm disconnect
        $iterm connect $source_net
      }
    }
  }
  foreach name $names {
    set inst [$block findInst $name]
    set output_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  lappend extra [$source_net getName]
  odb::dbWire_destroy [$source_net getWire]
  utl::info FLW 951 "Removed [llength $names] delay buffers ahead of the receive mux, now on [$source_net getName]."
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
