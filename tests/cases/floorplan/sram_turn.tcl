read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# TURN ONE REPLAY SRAM
# The macro keeps its outline, so only the side its pins face changes.
set macro NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set macro $inst
    break
  }
}
if {$macro eq "NULL"} {
  error "no fakeram_256x128 in the database"
}
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
set turned [expr {[$macro getOrient] eq "R0" ? "MY" : "R0"}]
$macro setPlacementStatus PLACED
$macro setOrient $turned
$macro setLocation $x $y
$macro setPlacementStatus LOCKED
puts "[$macro getName] turned to $turned at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"

write_db $::env(FAULT_OUT)
