# Chain 1 loses the SI connection of its middle flop
set block [ord::get_db_block]
set flops {}
set chain_list [open $::env(SCAN_CHAIN_LIST)]
while {[gets $chain_list line] >= 0} {
  lassign [split $line " "] chain order instance master
  if {$chain == 1 && [string match SDFH* $master]} {
    lappend flops $instance
  }
}
close $chain_list

set name [lindex $flops [expr {[llength $flops] / 2}]]
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  utl::error FLW 930 "Chain 1 names $name, which the database does not hold."
}
[$inst findITerm SI] disconnect
utl::info FLW 931 "Cut the scan input of $name, flop [expr {[llength $flops] / 2}] of chain 1."
