# STAGES RELEASED
# The band stages that stages.tcl held through global placement go back to PLACED, so that
# detailed placement can legalize them
set block [ord::get_db_block]
foreach name $::stage_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 949 "Band stage cell $name is gone after global placement."
  }
  $inst setPlacementStatus PLACED
}
utl::info FLW 948 "[llength $::stage_cells] band stage cells released."

# SCAN CHAINS
source $::env(FLOW_LIB)/scan_stitch.tcl
