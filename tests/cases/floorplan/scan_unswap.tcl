read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# PUT BACK ONE PLAIN FLOP
# The first scan flop is rebuilt as the DFFHQN it came from, under its own name and place.
set flop NULL
foreach inst [$block getInsts] {
  if {[regexp {^SDFH(x[0-9]+)_ASAP7_75t_([LRS]+)$} [[$inst getMaster] getName] -> drive flavour]} {
    set flop $inst
    break
  }
}
if {$flop eq "NULL"} {
  error "no scan flop in the database"
}
set connections {}
foreach pin {D CLK QN} {
  lappend connections $pin [[$flop findITerm $pin] getNet]
}

# Once chains exist, the chain closes around the flop so that only the swap rule sees it
set scan_net [[$flop findITerm SI] getNet]
set chain_loads {}
foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend chain_loads $iterm
  }
}
foreach bterm [[[$flop findITerm QN] getNet] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    lappend chain_loads $bterm
  }
}
if {$scan_net ne "NULL"} {
  foreach load $chain_loads {
    $load disconnect
    $load connect $scan_net
  }
}
set name [$flop getName]
set box [$flop getBBox]
odb::dbInst_destroy $flop

set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQN${drive}_ASAP7_75t_$flavour] $name]
foreach {pin net} $connections {
  [$plain findITerm $pin] connect $net
}
$plain setLocation [$box xMin] [$box yMin]
$plain setPlacementStatus PLACED
puts "$name is now [[$plain getMaster] getName]"

write_db $::env(FAULT_OUT)
