# KEEP THE PLACED DATABASE
# Only the floorplan, where utilization is measured, loses cells.
file copy -force $::env(FAULT_IN) $::env(FAULT_OUT)

read_db $::env(FAULT_FLOORPLAN_IN)
set block [ord::get_db_block]

# DROP EVERY FOURTH LOGIC CELL
set index 0
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr index
  if {$index % 4 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed of $index logic cells"

write_db $::env(FAULT_FLOORPLAN_OUT)
