read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# CUT ONE CHAIN
# The scan input of a flop in the middle of a chain is left open.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      lappend flops $inst
    }
  }
}
if {[llength $flops] == 0} {
  error "no stitched scan flop in the database"
}
set flop [lindex $flops [expr {[llength $flops] / 2}]]
[$flop findITerm SI] disconnect
puts "[$flop getName] has no scan input"

write_db $::env(FAULT_OUT)
