# LIBRARIES AND DATABASE
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}
read_db $::env(SCAN_DB)

# The fault cases edit the database here, before the netlist is written
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

# NETLIST
# Taps, fillers and decaps have only supply pins and no simulation model
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $::env(SCAN_NETLIST)
