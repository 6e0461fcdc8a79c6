source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same SPEF
proc extract_both_corners {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
extract_both_corners 5_4_eco_before

# BEFORE THE EDITS
set before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# REPAIR
# The routed slews and the hold of both modes, then setup with what the hold buffers left
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose

# TOUCHED NETS
# Every net of a new, resized or moved cell, and what is left of the nets of a removed one,
# loses its wires, so that the router draws it again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    foreach net_name [lindex $entry 2] {
      dict set touched $net_name 1
    }
  }
}
set rewired 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
utl::info FLW 950 "Repair touched [dict size $touched] nets, $rewired of them routed before."

# ROUTE
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# AFTER
extract_both_corners 5_4_eco_after
file delete $::env(RESULTS_DIR)/5_4_eco_before.spef $::env(RESULTS_DIR)/5_4_eco_after.spef
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
