# ONE CLOCK GATE'S TEST ENABLE BEHIND 120 DELAY CELLS
# HB4xp67 takes about 70 ps at SS, so scan_en reaches the gate far outside its 6 ns
set chosen ""
foreach pin [get_pins -hierarchical -filter "lib_pin_name == SE" *] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set chosen $pin
    break
  }
}
if {$chosen eq ""} {
  error "no clock gate with a test enable in the level"
}

# The chain stands in the gate's own module, so that it connects without crossing a level
set parent [[get_cells -of_objects $chosen] parent]
set prefix [expr {$parent eq [sta::top_instance] ? "" : "[get_full_name $parent]/"}]
set net [get_nets -of_objects $chosen]
edit disconnect_pin $net $chosen
for {set step 0} {$step < 120} {incr step} {
  edit make_instance ${prefix}late_enable_$step [get_lib_cells */HB4xp67_ASAP7_75t_R]
  edit connect_pin $net ${prefix}late_enable_$step/A
  set net [edit make_net ${prefix}late_enable_net_$step]
  edit connect_pin $net ${prefix}late_enable_$step/Y
}
edit connect_pin $net $chosen
puts "[get_full_name $chosen] takes scan_en through 120 added delay cells"
