# SIXTY BUFFERS ON ONE GRAY POINTER BIT OF THE FOURTH COPY
# The first synchronizer stage of one write pointer bit of u_port3's elastic buffer takes its
# data through a chain of extra buffers, past the partition's 900 ps bound
set chosen ""
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[string match "[lindex $partitions 3]/*write_code_sync*stage*" $name] && [get_property $pin lib_pin_name] eq "D"} {
    set chosen $pin
    break
  }
}
if {$chosen eq ""} {
  error "no first stage of the write pointer's synchronizer in [lindex $partitions 3]"
}

set parent [[get_cells -of_objects $chosen] parent]
set prefix [expr {$parent eq [sta::top_instance] ? "" : "[get_full_name $parent]/"}]
set net [get_nets -of_objects $chosen]
edit disconnect_pin $net $chosen
for {set step 0} {$step < 60} {incr step} {
  edit make_instance ${prefix}slow_pointer_$step [get_lib_cells */BUFx2_ASAP7_75t_R]
  edit connect_pin $net ${prefix}slow_pointer_$step/A
  set net [edit make_net ${prefix}slow_pointer_net_$step]
  edit connect_pin $net ${prefix}slow_pointer_$step/Y
}
edit connect_pin $net $chosen
puts "[get_full_name $chosen] takes its data through 60 added buffers"
