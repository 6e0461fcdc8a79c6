# FORTY BUFFERS ON A PARTITION INPUT
# The top's driver of bit 0 of the fourth copy's frame bus reaches it through a chain of extra buffers
set edge [get_pins "[lindex $partitions 3]/dn_frame_data\[0\]"]
set driver ""
set pins [$edge connected_pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {[$pin is_leaf] && [$pin is_driver]} {
    set driver $pin
  }
}
$pins finish
if {$driver eq ""} {
  error "no driver of [get_full_name $edge]"
}

# The chain stands in the driver's own module, so that it connects without crossing a level
set parent [get_full_name [[get_cells -of_objects $driver] parent]]
set prefix [expr {[[get_cells -of_objects $driver] parent] eq [sta::top_instance] ? "" : "$parent/"}]
set net [get_nets -of_objects $driver]
edit disconnect_pin $net $driver
set first [edit make_net ${prefix}slow_edge_net]
edit connect_pin $first $driver
set previous $first
for {set step 0} {$step < 40} {incr step} {
  edit make_instance ${prefix}slow_edge_$step [get_lib_cells */BUFx2_ASAP7_75t_R]
  edit connect_pin $previous ${prefix}slow_edge_$step/A
  if {$step < 39} {
    set previous [edit make_net ${prefix}slow_edge_net_$step]
  } else {
    set previous $net
  }
  edit connect_pin $previous ${prefix}slow_edge_$step/Y
}
puts "[get_full_name $driver] reaches [get_full_name $edge] through 40 added buffers"
