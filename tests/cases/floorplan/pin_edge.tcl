read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# MOVE A NORTH PIN SOUTH
# up_ack_valid goes under the replay group, where the south edge has no other pins.
set bterm [$block findBTerm up_ack_valid]
if {$bterm eq "NULL"} {
  error "port up_ack_valid is missing"
}
place_pin -pin_name up_ack_valid -layer M5 -location {20 0} -pin_size {0.024 0.2} -force_to_die_boundary

write_db $::env(FAULT_OUT)
