source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/route_edits.tcl
# The session opens without constraints, which are read once the parasitics are in
close [open $::env(RESULTS_DIR)/5_4_none.sdc w]
load_design 5_4_shift.odb 5_4_none.sdc
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

source $::env(FASTROUTE_TCL)
global_route -start_incremental
extract_both_corners 5_4_eco_before

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# CLOCK DUMMY LOADS
# The tree builder hangs inverters with open outputs on light leaf nets to even their delays.
# On a net whose registers see a slow clock edge the inverter is taken off: at rmp_port-06 one
# such INVx6 beside ten registers left their clock pins at 64 ps at TT.
set slow_limit $::env(CLOCK_SLEW_REPAIR)
set dummy_loads {}
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$inst getName]} {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  if {$worst > $slow_limit} {
    lappend dummy_loads [list [$inst getName] [$net getName] $worst]
  }
}
foreach entry $dummy_loads {
  lassign $entry name net_name worst
  utl::info FLW 952 "Dummy load $name taken off $net_name, clock slew [format %.1f $worst] ps at SS."
  odb::dbInst_destroy [$block findInst $name]
}


# REPAIR
# The routed slews and hold, then setup with what the hold buffers left, with margins for the
# difference that a new route of every net makes
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
report_worst_slack -max
report_worst_slack -min
detailed_placement
check_placement -verbose

# ROUTE
global_route -end_incremental

# Every wire is drawn again from the guides. The router cannot take up its own routing again
# from the database: on the routed partition its incremental mode left untouched nets open
# ("pin not visited", connectivity breaks) and 2.2 million markers after the first iteration.
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 955 "$unguided nets without guides: the incremental global route missed them."
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# AFTER
extract_both_corners 5_4_eco_after
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
