source $::env(FLOW_LIB)/floorplan.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]

# Macro rows start on an M4 track, where the SRAM pins fall on tracks too
set macro_south [expr {[on_grid [ord::dbu_to_microns [$core yMin]] 0.048] + 0.048}]

# Instances of a macro, in name order.
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

# REPLAY BUFFER
# Three columns flush with the south-west corner. MY turns the pins, which sit on the
# macro's west edge, east toward the transmit logic. The 256x64 pair stands outermost,
# so the 256x128 columns, with twice the data pins, are nearest the logic. Their pins escape through 5 um
# channels that the row halo keeps free of cells.
set channel 5.0
set narrow [instances_of fakeram_256x64]
set wide [instances_of fakeram_256x128]
if {[llength $narrow] != 2 || [llength $wide] != 2} {
  utl::error FLW 920 "Expected two fakeram_256x64 and two fakeram_256x128, found $narrow and $wide."
}
lassign [macro_size fakeram_256x64] column_width narrow_height
lassign [macro_size fakeram_256x128] column_width wide_height

place_macro -macro_name [lindex $narrow 0] -location [list $core_west $macro_south] -orientation MY
# The upper SRAM's rd_out[0] pin sits 48 nm above its south edge, so a flush stack left its wire
# too close to the lower SRAM (an M4 spacing marker at rmp_port-05 to -08)
set stack_gap 0.96
place_macro -macro_name [lindex $narrow 1] -location [list $core_west [expr {$macro_south + $narrow_height + $stack_gap}]] -orientation MY
set x [on_grid [expr {$core_west + $column_width + $channel}] 0.054]
place_macro -macro_name [lindex $wide 1] -location [list $x $macro_south] -orientation MY
set x [on_grid [expr {$x + $column_width + $channel}] 0.054]
place_macro -macro_name [lindex $wide 0] -location [list $x $macro_south] -orientation MY
set logic_west [expr {$x + $column_width}]

# DESCRIPTORS
# The descriptor register file sits flush with the north edge between the replay engine
# and the north pins, its pins facing west toward the engine and the transmit side.
set descriptors [instances_of fakeregfile_128x64]
lassign [macro_size fakeregfile_128x64] regfile_width regfile_height
set x [on_grid [expr {($logic_west + $core_east - $regfile_width) / 2}] 0.054]
set y [on_grid [expr {$core_north - $regfile_height}] 0.048]
place_macro -macro_name [lindex $descriptors 0] -location [list $x $y] -orientation R0

# NORTH PINS
# The top's buses and core_clk. The configuration ring and the frame and abort buses run
# west of the clock, the ack records and the response frames east of it. core_clk sits at
# the middle of the edge, where the trunk along the band taps it.
set middle [expr {$width / 2}]
place_ports {core_clk core_rst_n} north [expr {$middle - 0.5}] [expr {$middle + 0.5}] M5
set west_buses [ports_matching {dn_cfg_* up_cfg_* dn_abort_* up_abort_* dn_frame_* up_tx_credit up_slot_free port_id*}]
place_ports $west_buses north 2 [expr {$middle - 1}] M5
set east_buses [ports_matching {dn_ack_* up_ack_* up_frame_*}]
place_ports $east_buses north [expr {$middle + 1}] [expr {$width - 2}] M5

# SOUTH PINS
# MAC transmit nearest the replay buffer, then the clocks, MAC receive beside the elastic
# buffer, and the scan ports at the east end.
set south [concat \
  [ports_matching mac_tx_*] {tx_clk tx_rst_n rx_clk rx_rst_n} \
  [ports_matching mac_rx_*] [ports_matching {scan_*}]]
place_ports $south south [expr {$logic_west + 2}] [expr {$width - 2}] M5

# Every port needs a place before the power grid and placement
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 921 "Port [$bterm getName] has no place on the outline."
  }
}
