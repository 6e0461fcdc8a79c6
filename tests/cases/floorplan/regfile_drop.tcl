read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# MOVE THE DESCRIPTORS AWAY FROM THE NORTH PINS
# The register file drops about 20 um, four times the distance that the rule allows.
set regfile NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set regfile $inst
  }
}
if {$regfile eq "NULL"} {
  error "no fakeregfile_128x64 in the database"
}
set box [$regfile getBBox]
$regfile setPlacementStatus PLACED
$regfile setLocation [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu 20.16]}]
$regfile setPlacementStatus LOCKED

# CLEAR ITS NEW HALO
# Rows and taps under the new halo go, as the flow would have cut them, so that only the
# descriptor rule sees the move.
set box [$regfile getBBox]
set x0 [expr {[$box xMin] - [ord::microns_to_dbu 2.5]}]
set y0 [expr {[$box yMin] - [ord::microns_to_dbu 2.16]}]
set x1 [expr {[$box xMax] + [ord::microns_to_dbu 2.5]}]
set y1 [expr {[$box yMax] + [ord::microns_to_dbu 2.16]}]
proc inside {object x0 y0 x1 y1} {
  set box [$object getBBox]
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
foreach row [$block getRows] {
  if {[inside $row $x0 $y0 $x1 $y1]} {
    odb::dbRow_destroy $row
  }
}
foreach inst [$block getInsts] {
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED} && [[$inst getMaster] getType] ne "BLOCK"}]
  if {$fixed && [inside $inst $x0 $y0 $x1 $y1]} {
    odb::dbInst_destroy $inst
  }
}

write_db $::env(FAULT_OUT)
