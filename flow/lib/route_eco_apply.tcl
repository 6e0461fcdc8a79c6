source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# SWAPS
# A swap keeps the cell's layout and pins, so the wires stay as routed
proc swap_vt {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set old [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $master]
  utl::info FLW 966 "$name from $old to $master."
}
source $::env(RESULTS_DIR)/5_5_eco_swaps.tcl

orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
