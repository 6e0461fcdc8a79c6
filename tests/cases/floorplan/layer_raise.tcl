read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# RAISE THE TOP ROUTING LAYER
set layer [$block getMaxRoutingLayer]
if {$layer <= 0} {
  error "the database has no top routing layer"
}
$block setMaxRoutingLayer [expr {$layer + 1}]
puts "top routing layer raised from M$layer to M[$block getMaxRoutingLayer]"

write_db $::env(FAULT_OUT)
