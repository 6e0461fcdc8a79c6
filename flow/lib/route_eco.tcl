source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/route_edits.tcl
# The session opens without constraints, which are read once the tree counts as built
close [open $::env(RESULTS_DIR)/5_5_none.sdc w]
load_design 5_route.odb 5_5_none.sdc
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# EXTRACTED PARASITICS
# This session only chooses the edits and writes them as a script, which
# flow/lib/route_eco_apply.tcl runs on the database as routed: the extraction rewrites the
# wires' encoding, and a database written after it lost nine short M2 patches from its GDS
# (rmp_port-17). Hold is judged with the functional sign-off constraints. The edits only swap a cell for its
# twin of another threshold voltage, whose layout and pins are the same, so that no wire is
# drawn again: the router's incremental mode on this database reached 1.16 million violations
# a third of the way through its first iteration, with 32 new cells (rmp_port-17).
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
extract_both_corners 5_5_eco_before
report_worst_slack -max
report_worst_slack -min

# HOLD AT THE FAST CORNER
# A register input under ECO_HOLD_LIMIT ps of hold has its launching register swapped from
# LVT or SLVT to RVT, which is slower, when that register's output has ECO_SETUP_ROOM ps of
# setup to spare. Pin slacks are read, since a path search over every endpoint crashed this
# session (Signal 11) once the extracted parasitics were read.
set swapped 0
set swaps [open $::env(RESULTS_DIR)/5_5_eco_swaps.tcl w]
foreach pin [all_registers -data_pins] {
  set hold [get_property $pin slack_min]
  if {![string is double -strict $hold] || $hold >= $::env(ECO_HOLD_LIMIT)} {
    continue
  }
  set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
  set start [get_property $path startpoint]
  set cell [get_cells -of_objects $start]
  set launch [sta::sta_to_db_inst $cell]
  set master [[$launch getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem vt]} {
    utl::warn FLW 962 "[get_full_name $pin]: hold [format %.1f $hold] ps, launched by $master, left alone."
    continue
  }
  set setup INF
  foreach out_pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $out_pin slack_max]
    if {[string is double -strict $slack]} {
      set setup [expr {$setup eq "INF" ? $slack : min($setup, $slack)}]
    }
  }
  if {$setup ne "INF" && $setup < $::env(ECO_SETUP_ROOM)} {
    utl::warn FLW 962 "[get_full_name $pin]: hold [format %.1f $hold] ps, [$launch getName] has $setup ps of setup, left alone."
    continue
  }
  puts $swaps "swap_vt [list [$launch getName]] ${stem}R"
  incr swapped
  utl::info FLW 963 "[get_full_name $pin]: hold [format %.1f $hold] ps, [$launch getName] from $master to ${stem}R."
}
utl::info FLW 964 "$swapped launching registers swapped to RVT."

close $swaps
