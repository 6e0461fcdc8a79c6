# ONE WIRE WITHOUT PARASITICS
# A buffer goes in front of one register's D pin, so its new net has no extracted wire
set chosen [lindex [all_registers -data_pins] 0]
set net [get_nets -of_objects $chosen]
edit disconnect_pin $net $chosen
edit make_instance unannotated_buffer [get_lib_cells */BUFx2_ASAP7_75t_R]
edit connect_pin $net unannotated_buffer/A
set net [edit make_net unannotated_net]
edit connect_pin $net unannotated_buffer/Y
edit connect_pin $net $chosen
puts "[get_full_name $chosen] takes its data through a buffer whose output net has no parasitics"
