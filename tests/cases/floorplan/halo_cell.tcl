read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# PUT A TAP CELL IN A HALO
# A fixed cell is used because the check judges loose cells only after legalization.
# It moves half a micron east of a replay SRAM, inside the row halo.
set macro NULL
set cell NULL
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$macro eq "NULL" && [[$inst getMaster] getName] eq "fakeram_256x128"} {
    set macro $inst
  }
  if {$cell eq "NULL" && $type eq "CORE_WELLTAP"} {
    set cell $inst
  }
}
if {$macro eq "NULL" || $cell eq "NULL"} {
  error "no fakeram_256x128 or no tap cell in the database"
}
set box [$macro getBBox]
set x [expr {[$box xMax] + [ord::microns_to_dbu 0.5]}]
set y [expr {[$box yMin] + [ord::microns_to_dbu 10.8]}]
$cell setPlacementStatus PLACED
$cell setLocation $x $y
$cell setPlacementStatus FIRM
puts "[$cell getName] moved to [ord::dbu_to_microns $x] [ord::dbu_to_microns $y], east of [$macro getName]"

write_db $::env(FAULT_OUT)
