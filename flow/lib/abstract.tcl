source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# ONE CORNER
# With several corners loaded, every view gets the slow clock-to-output, which hides hold at the top
set corner $::env(ABSTRACT_CORNER)
switch $corner {
  slow {set libraries $::env(SLOW_LIB_FILES)}
  fast {set libraries $::env(FAST_LIB_FILES)}
  typical {set libraries $::env(TYPICAL_LIB_FILES)}
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# FUNCTIONAL CONSTRAINTS WITHOUT DRIVERS
# write_timing_model counts an input's driving cell into every arc, so the views are written without them
set ::rmp_abstract 1
set stage $::env(ABSTRACT_STAGE)
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)

# PARASITICS
source $::env(LAYER_PARASITICS_FILE)
if {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

set views $::env(RESULTS_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}

# TREE LATENCY
# The top delays each partition's clock pins so that the partition's registers meet its own
if {$corner eq "slow" && $stage eq "6_final" && [info exists ::env(ABSTRACT_LATENCY_CLOCKS)]} {
  set latency [open $views/$::env(DESIGN_NAME)_clock.txt w]
  foreach clock $::env(ABSTRACT_LATENCY_CLOCKS) {
    lassign [::clock_arrival::measure $clock] name pins means
    # One corner is loaded, under the timer's default corner name
    if {[dict size $means] != 1} {
      utl::error FLW 940 "Expected one corner's arrival for $clock, found [dict keys $means]."
    }
    puts $latency "$clock [format %.1f [expr {[lindex [dict values $means] 0] * 1e12}]]"
  }
  close $latency
}
