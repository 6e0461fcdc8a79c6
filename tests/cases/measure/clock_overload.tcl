# ONE CLOCK NET OVERLOADED
# The busiest core_clk leaf net is driven through a BUFx2 that also carries 100 BUFx24 inputs
set busiest ""
set most 0
foreach pin [all_registers -clock_pins] {
  if {"core_clk" ni [clock_names $pin]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set count [llength [get_pins -of_objects $net]]
  if {$count > $most && [[get_cells -of_objects $pin] parent] eq [sta::top_instance]} {
    set most $count
    set busiest $net
  }
}
if {$busiest eq ""} {
  error "no core_clk leaf net at the top of the level"
}
set loads {}
foreach pin [get_pins -of_objects $busiest] {
  if {[get_property $pin direction] eq "input"} {
    lappend loads $pin
  }
}
edit make_instance overload_driver [get_lib_cells */BUFx2_ASAP7_75t_R]
set overload [edit make_net overload_net]
foreach pin $loads {
  edit disconnect_pin $busiest $pin
  edit connect_pin $overload $pin
}
edit connect_pin $busiest overload_driver/A
edit connect_pin $overload overload_driver/Y
for {set index 0} {$index < 100} {incr index} {
  edit make_instance overload_load_$index [get_lib_cells */BUFx24_ASAP7_75t_R]
  edit connect_pin $overload overload_load_$index/A
}
puts "[get_full_name $busiest]: [llength $loads] loads moved behind a BUFx2 with 100 BUFx24 inputs"
