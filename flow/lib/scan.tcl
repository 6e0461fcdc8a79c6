# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and flavour, with SE on scan_en.
# odb swaps masters only between cells of equal pins, so each flop is rebuilt under its own name.
# SI stays open until the chains are stitched by location after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set unswappable {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} {
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([LRS]+)$} $master -> drive flavour]} {
    lappend unswappable "[$inst getName] ($master)"
    continue
  }

  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst

  set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# A flop with no scan twin would leave a hole in the chains
if {[llength $unswappable]} {
  utl::error FLW 901 "No scan twin for [llength $unswappable] flops: [lrange $unswappable 0 9]"
}
utl::info FLW 902 "Swapped $swapped flops to scan flops with SE on scan_en."
