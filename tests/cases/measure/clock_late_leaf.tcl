# THIRTY BUFFERS AHEAD OF ONE CORE FLOP
# One core_clk register of the level is clocked through a chain of extra buffers
set chosen ""
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[$inst parent] eq [sta::top_instance] && "core_clk" in [clock_names $pin]} {
    set chosen $pin
    break
  }
}
if {$chosen eq ""} {
  error "no core_clk register at the top of the level"
}
set net [get_nets -of_objects $chosen]
edit disconnect_pin $net $chosen
for {set step 0} {$step < 30} {incr step} {
  edit make_instance late_leaf_$step [get_lib_cells */BUFx2_ASAP7_75t_R]
  edit connect_pin $net late_leaf_$step/A
  set net [edit make_net late_leaf_net_$step]
  edit connect_pin $net late_leaf_$step/Y
}
edit connect_pin $net $chosen
puts "[get_full_name $chosen] clocked through 30 added buffers"
