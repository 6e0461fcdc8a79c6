read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# ADD A PORT THAT NO SIDE RULE NAMES
# It stands on the north edge beside core_clk, so only the coverage rule can see it.
set net [odb::dbNet_create $block stray]
set bterm [odb::dbBTerm_create $net stray]
$bterm setIoType INPUT
set clock [lindex [[$block findBTerm core_clk] getBPins] 0]
set box [lindex [$clock getBoxes] 0]
set shift [ord::microns_to_dbu 2.0]
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
  [expr {[$box xMax] + $shift}] [$box yMax]
$pin setPlacementStatus PLACED

write_db $::env(FAULT_OUT)
