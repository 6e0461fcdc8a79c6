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
# The constraints are read after the extraction, because the top buses' delays are set at the
# mean register clock arrival, which the placement estimate put 6 ps later than sign-off at FF
# (rmp_port-18)
extract_both_corners 5_5_eco_before
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# HOLD AT THE FAST CORNER
# A register input under ECO_HOLD_LIMIT ps of hold has the first LVT or SLVT cell of its
# path swapped to RVT, which is slower, when that cell's output has ECO_SETUP_ROOM ps of setup
# to spare: the launching register, or on a path from an input port the input buffer. The
# swap is made in this session too, and the next cell follows while the pin stays under the
# limit. Pin slacks are read, since a path search over every endpoint crashed this session
# (Signal 11) once the extracted parasitics were read.
proc setup_room {inst} {
  set room INF
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set room [expr {$room eq "INF" ? $slack : min($room, $slack)}]
    }
  }
  return $room
}

proc next_swap {pin} {
  set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $point_pin]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem vt]} {
      continue
    }
    set room [setup_room $inst]
    if {$room ne "INF" && $room < $::env(ECO_SETUP_ROOM)} {
      utl::warn FLW 962 "[get_full_name $pin]: [$inst getName] has $room ps of setup, left alone."
      continue
    }
    return [list $inst $master ${stem}R]
  }
  return {}
}

# With no data cell left to swap, the capturing register's twins are tried in this session,
# and the one that gives its input the most hold is kept, when its input and outputs keep
# ECO_SETUP_ROOM ps of setup. The threshold voltage changes the register's hold time.
proc capture_swap {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} $master -> stem vt]} {
    return {}
  }
  set best $master
  set best_hold [get_property $pin slack_min]
  foreach twin {R L SL} {
    set target $stem$twin
    set twin_master [[ord::get_db] findMaster $target]
    if {$target eq $master || $twin_master eq "NULL"} {
      continue
    }
    $inst swapMaster $twin_master
    set hold [get_property $pin slack_min]
    set room [setup_room $inst]
    set input_room [get_property $pin slack_max]
    if {$hold > $best_hold && ($room eq "INF" || $room >= $::env(ECO_SETUP_ROOM))
        && $input_room >= $::env(ECO_SETUP_ROOM)} {
      set best $target
      set best_hold $hold
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  if {$best eq $master} {
    return {}
  }
  return [list $inst $master $best]
}

# Last, the buffer that drives the capturing register's clock is tried as SLVT, which brings
# that clock earlier. It is kept when every register on its net keeps ECO_HOLD_LIMIT ps of hold
# on the paths it launches and ECO_SETUP_ROOM ps of setup at its inputs.
proc leaf_swap {pin} {
  set cell [get_cells -of_objects $pin]
  set clock_pin [lindex [get_pins -of_objects $cell -filter "is_clock"] 0]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] 0]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt]} {
    return {}
  }
  set target ${stem}SL
  set before [get_property $pin slack_min]
  $inst swapMaster [[ord::get_db] findMaster $target]
  set keep [expr {[get_property $pin slack_min] > $before}]
  set reason "no gain"
  foreach sink [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"] {
    set register [get_cells -of_objects $sink]
    foreach register_pin [get_pins -of_objects $register] {
      set direction [get_property $register_pin direction]
      if {$direction eq "output"} {
        set hold [get_property $register_pin slack_min]
        if {[string is double -strict $hold] && $hold < $::env(ECO_HOLD_LIMIT)} {
          set keep 0
          set reason "[get_full_name $register_pin] hold [format %.1f $hold] ps"
        }
      } elseif {$direction eq "input" && ![get_property $register_pin is_clock]} {
        set setup [get_property $register_pin slack_max]
        if {[string is double -strict $setup] && $setup < $::env(ECO_SETUP_ROOM)} {
          set keep 0
          set reason "[get_full_name $register_pin] setup [format %.1f $setup] ps"
        }
      }
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  if {!$keep} {
    utl::warn FLW 965 "[get_full_name $pin]: [$inst getName] left as $master ($reason with $target)."
    return {}
  }
  return [list $inst $master $target]
}

set swapped 0
set swaps [open $::env(RESULTS_DIR)/5_5_eco_swaps.tcl w]
foreach pin [all_registers -data_pins] {
  set hold [get_property $pin slack_min]
  while {[string is double -strict $hold] && $hold < $::env(ECO_HOLD_LIMIT)} {
    set swap [next_swap $pin]
    if {$swap eq {}} {
      set swap [capture_swap $pin]
    }
    if {$swap eq {}} {
      set swap [leaf_swap $pin]
    }
    if {$swap eq {}} {
      utl::warn FLW 962 "[get_full_name $pin]: hold [format %.1f $hold] ps, no cell of its path left to swap."
      break
    }
    lassign $swap inst master target
    $inst swapMaster [[ord::get_db] findMaster $target]
    puts $swaps "swap_vt [list [$inst getName]] $target"
    incr swapped
    utl::info FLW 963 "[get_full_name $pin]: hold [format %.1f $hold] ps, [$inst getName] from $master to $target."
    set hold [get_property $pin slack_min]
  }
}
utl::info FLW 964 "$swapped cells swapped for hold."

# CLOCK SLEW
# A clock pin over ECO_CLOCK_SLEW ps at SS has the buffer that drives its net swapped to SLVT,
# whose faster edge is kept when it brings the pin under the limit. Sign-off allows 60 ps at
# TT.
set clock_swaps 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $::env(ECO_CLOCK_SLEW)} {
    continue
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt]} {
    utl::warn FLW 967 "[get_full_name $pin]: clock slew [format %.1f $slew] ps, driven by $master, left alone."
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
  set after [get_property $pin slew_max]
  if {$after > $::env(ECO_CLOCK_SLEW)} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    utl::warn FLW 967 "[get_full_name $pin]: clock slew [format %.1f $slew] ps, [format %.1f $after] ps with ${stem}SL, left alone."
    continue
  }
  puts $swaps "swap_vt [list [$inst getName]] ${stem}SL"
  incr clock_swaps
  utl::info FLW 968 "[get_full_name $pin]: clock slew [format %.1f $slew] ps, [$inst getName] from $master to ${stem}SL, [format %.1f $after] ps."
}
utl::info FLW 969 "$clock_swaps clock drivers swapped to SLVT for slew."
report_worst_slack -max
report_worst_slack -min

close $swaps
