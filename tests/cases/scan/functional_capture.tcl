# The receive flop behind mac_rx_data[4] loses its scan enable to a tie-low cell, so in shift it captures the MAC input
set block [ord::get_db_block]
set net [[$block findBTerm "mac_rx_data\[4\]"] getNet]
set flop {}
for {set depth 0} {$depth < 4 && $flop eq {}} {incr depth} {
  set next {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      set flop $inst
    } elseif {[regexp {^BUF} $master]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  if {$next eq {}} {
    break
  }
  set net $next
}
if {$flop eq {}} {
  utl::error FLW 932 "No scan flop takes mac_rx_data\[4\] at its D input."
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] functional_capture_tie]
set low [odb::dbNet_create $block functional_capture_low]
[$tie findITerm L] connect $low
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
utl::info FLW 933 "Tied the scan enable of [$flop getName] low."
