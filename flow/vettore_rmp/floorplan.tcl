source $::env(FLOW_LIB)/floorplan.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]

proc instances_of {master {pattern *}} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

# The lowest x at or above a target where the macro's first pin falls on an M5 track of
# the top, so that the mirrored copies line up with the top's wiring as the others do.
proc on_track {master x orientation} {
  set cell [[ord::get_db] findMaster $master]
  set pin_x ""
  foreach mterm [$cell getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M5"} {
          set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
          break
        }
      }
      if {$pin_x ne ""} break
    }
    if {$pin_x ne ""} break
  }
  set cell_width [ord::dbu_to_microns [$cell getWidth]]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
  set track_origin [ord::dbu_to_microns [lindex [$grid getGridX] 0]]
  set candidate [on_grid $x 0.054]
  for {set step 0} {$step < 64} {incr step} {
    set placed_x [expr {$orientation eq "MY" ? $candidate + $cell_width - $pin_x : $candidate + $pin_x}]
    set offset [expr {fmod($placed_x - $track_origin + 1e-6, 0.048)}]
    if {$offset < 2e-6} {
      return $candidate
    }
    set candidate [expr {$candidate + 0.054}]
  }
  utl::error FLW 940 "No track-aligned place for $master near $x."
}

# PARTITIONS
# The partitions are found by their master and taken in port order. West to east ports 0
# to 3, the centre column and ports 4 to 7 stand on the south edge behind a 5 um margin with
# 10 um channels. The east four are mirrored so that their buses face the centre. Whatever
# length the die has beyond that is the centre column.
set margin 5.0
set channel 10.0
set partitions [instances_of rmp_port]
if {[llength $partitions] != 8} {
  utl::error FLW 941 "Expected eight rmp_port partitions, found [llength $partitions]."
}
lassign [macro_size rmp_port] partition_width partition_height
set partition_south [expr {ceil($margin / 0.27 - 1e-6) * 0.27}]
set centre_width [expr {$width - 2 * $margin - 8 * $partition_width - 8 * $channel}]
if {$centre_width < 120} {
  utl::error FLW 942 "The centre column would be [format %.1f $centre_width] um wide: widen the die."
}

set x $margin
foreach partition [lrange $partitions 0 3] {
  set x [on_track rmp_port $x R0]
  place_macro -macro_name $partition -location [list $x $partition_south] -orientation R0
  set x [expr {$x + $partition_width + $channel}]
}
set centre_west $x
set centre_east [expr {$centre_west + $centre_width}]
set x [expr {$centre_east + $channel}]
foreach partition [lrange $partitions 4 7] {
  set x [on_track rmp_port $x MY]
  place_macro -macro_name $partition -location [list $x $partition_south] -orientation MY
  set x [expr {$x + $partition_width + $channel}]
}
set band_south [expr {$partition_south + $partition_height}]
utl::info FLW 943 "Centre column [format %.1f $centre_west] to [format %.1f $centre_east] um, band from [format %.1f $band_south] um."

# CHANNELS
# Soft blockages keep global placement out of the 10 um channels beside every partition up to
# the band, so that the band's wiring can turn down into them and into the centre column. The
# first top route overflowed at the corners where the band meets the channels beside the centre.
set edges {}
foreach partition $partitions {
  set box [[$block findInst $partition] getBBox]
  lappend edges [list [$box xMin] [$box xMax]]
}
set edges [lsort -integer -index 0 $edges]
set channel_bottom [$core yMin]
set channel_top [ord::microns_to_dbu $band_south]
for {set index 0} {$index < 7} {incr index} {
  set west_edge [lindex $edges $index 1]
  set east_edge [lindex $edges [expr {$index + 1}] 0]
  if {$index == 3} {
    set centre_blockages [list $west_edge [ord::microns_to_dbu $centre_west] [ord::microns_to_dbu $centre_east] $east_edge]
    foreach {from to} $centre_blockages {
      [odb::dbBlockage_create $block $from $channel_bottom $to $channel_top] setSoft
    }
    continue
  }
  [odb::dbBlockage_create $block $west_edge $channel_bottom $east_edge $channel_top] setSoft
}

# REORDER PAYLOAD
# The two halves of each payload side by side on the south margin of the centre column, pins
# facing each other across a shared channel that runs north into the reorder logic.
set payload_channel 12.0
set payloads [instances_of fakeram7_64x256]
lassign [macro_size fakeram7_64x256] payload_width payload_height
set middle [expr {($centre_west + $centre_east) / 2}]
set macro_south [expr {[on_grid $partition_south 0.048] + 0.048}]
set x [on_grid [expr {$middle - $payload_channel / 2 - $payload_width}] 0.054]
place_macro -macro_name [lindex $payloads 0] -location [list $x $macro_south] -orientation MY
set x [on_grid [expr {$middle + $payload_channel / 2}] 0.054]
place_macro -macro_name [lindex $payloads 1] -location [list $x $macro_south] -orientation R0

# CONTEXT BANKS
# A row above the payload: the sequencer's four banks west of the payload channel and the
# reorder window's four east of it, in pairs whose pins face a 4 um channel between them.
set bank_channel 4.0
set bank_south [on_grid [expr {$macro_south + $payload_height + 4.0}] 0.048]
lassign [macro_size fakeregfile_64x64] bank_width bank_height
set sequencer_banks [instances_of fakeregfile_64x64 *sequencer*]
set reorder_banks [instances_of fakeregfile_64x64 *reorder*]
if {[llength $sequencer_banks] != 4 || [llength $reorder_banks] != 4} {
  utl::error FLW 944 "Expected four sequencer and four reorder banks, found $sequencer_banks and $reorder_banks."
}

proc place_pairs {banks x y bank_width channel} {
  foreach {west east} $banks {
    place_macro -macro_name $west -location [list [on_grid $x 0.054] $y] -orientation MY
    set x [expr {$x + $bank_width + $channel}]
    place_macro -macro_name $east -location [list [on_grid $x 0.054] $y] -orientation R0
    set x [expr {$x + $bank_width + $channel}]
  }
}
set group_width [expr {4 * $bank_width + 4 * $bank_channel}]
place_pairs $sequencer_banks [expr {$middle - $payload_channel / 2 - $group_width}] $bank_south $bank_width $bank_channel
place_pairs $reorder_banks [expr {$middle + $payload_channel / 2}] $bank_south $bank_width $bank_channel

# NORTH PINS
# The NoC only over the centre column, on alternate M5 and M7 tracks, so that its wiring drops
# straight into the centre logic. core_clk, scan_clk and the core reset enter at the middle of
# the edge, the top's own chains just east of the NoC.
set noc [ports_matching {noc_*}]
set half [expr {[llength $noc] / 2}]
place_ports [lrange $noc 0 [expr {$half - 1}]] north [expr {$centre_west + 1}] [expr {$middle - 2}] {M5 M7}
place_ports [lrange $noc $half end] north [expr {$middle + 2}] [expr {$centre_east - 1}] {M5 M7}
place_ports {scan_clk core_clk core_rst_n} north [expr {$middle - 1.5}] [expr {$middle + 1.5}] M5
set top_chains {}
foreach name [ports_matching {scan_in* scan_out*}] {
  if {[regexp {\[([0-9]+)\]} $name -> bit] && $bit >= 32} {
    lappend top_chains $name
  }
}
place_ports $top_chains north [expr {$centre_east + 1}] [expr {$centre_east + 5}] M5

# WEST PINS
# The register port on the west edge of the band
set register [ports_matching {reg_*}]
place_ports $register west [expr {$band_south + 2}] [expr {$height - 2}] {M4 M6}

# SOUTH PINS
# Each partition's MAC, receive clock and reset, and chain ports straight below its own pins,
# which lie 5 um north. tx_clk, its reset and the shared test pins enter at the middle of the
# south edge, where the trunk along the south margin starts.
foreach index {0 1 2 3 4 5 6 7} {
  set inst [$block findInst [lindex $partitions $index]]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pin_name ""
    if {[regexp "^mac${index}_(.*)$" $name -> rest]} {
      set pin_name mac_$rest
    } elseif {$name in [list rx_clk$index rx_rst_n$index]} {
      set pin_name [string trimright $name 0123456789]
    } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> way bit] && $bit / 4 == $index} {
      set pin_name "scan_$way\[[expr {$bit % 4}]\]"
    }
    if {$pin_name eq ""} {
      continue
    }
    set box [[$inst findITerm $pin_name] getBBox]
    set along [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size [pin_size M5 south] -force_to_die_boundary
  }
}
place_ports {tx_rst_n tx_clk scan_mode scan_en} south [expr {$middle - 2}] [expr {$middle + 2}] M5

# Every port needs a place before the power grid and placement
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 945 "Port [$bterm getName] has no place on the outline."
  }
}
