# UP BAND STAGES
# Left to the placer, each port's up band stage stood beside its partition, and the end ports'
# response beats then crossed 700 to 900 um of band from the stage into the window within a
# cycle (-283.4 ps placed at vettore_rmp-21). The leg from the partition's pins to the stage
# has about 740 ps for wire and the leg on into the window about 510, so ahead of global
# placement the stages of the three outer ports on each side are put halfway to the centre
# column, and the ring's two return stages at a third and two thirds of the way from port 7's
# stage to the west edge, where the register port is. They are held FIRM while the placer
# places the rest around them, and released before detailed placement (stages_release.tcl).
# The down stages stay by the partitions, whose inputs are the tighter leg. The placer's regions
# were tried for this first, and its Nesterov step diverged on them (GPL-0304).
set block [ord::get_db_block]
set ::stage_cells {}

proc stage_move {prefix x y} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 946 "No instance under $prefix."
  }
  set columns [expr {int(ceil(sqrt([llength $members])))}]
  set index 0
  foreach inst $members {
    set column_x [expr {$x + (($index % $columns) - $columns / 2) * 0.8}]
    set row_y [expr {$y + (($index / $columns) - $columns / 2) * 0.8}]
    $inst setLocation [ord::microns_to_dbu $column_x] [ord::microns_to_dbu $row_y]
    $inst setPlacementStatus FIRM
    lappend ::stage_cells [$inst getName]
    incr index
  }
  utl::info FLW 947 "$prefix: [llength $members] cells held at ([format %.1f $x], [format %.1f $y]) um."
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fake* [[$inst getMaster] getName]]} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lsort -dictionary -index 0 $partitions]
set centre_west [ord::dbu_to_microns [[[lindex $partitions 3 1] getBBox] xMax]]
set centre_east [ord::dbu_to_microns [[[lindex $partitions 4 1] getBBox] xMin]]
set band_south [ord::dbu_to_microns [[[lindex $partitions 0 1] getBBox] yMax]]
set core_west [ord::dbu_to_microns [[$block getCoreArea] xMin]]

set stage_y [expr {$band_south + 20.0}]
foreach port {0 1 2 5 6 7} {
  set box [[lindex $partitions $port 1] getBBox]
  set partition_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set edge [expr {$port < 4 ? $centre_west : $centre_east}]
  set stage_x($port) [expr {($partition_x + $edge) / 2.0}]
  stage_move "g_port\[$port\].u_up_stage/" $stage_x($port) $stage_y
}
foreach stage {0 1} fraction {0.6667 0.3333} {
  set x [expr {$core_west + ($stage_x(7) - $core_west) * $fraction}]
  stage_move "g_ring_return\[$stage\].u_stage/" $x [expr {$band_south + 60.0}]
}

# MAC TRANSMIT REGISTERS
# Left to the placer, the transmit registers of ports 0, 3 and 4 went into the channels beside
# their partitions, and their nets overflowed the channels' global route by 16,437 gcell edges
# (vettore_rmp-21). Each register, with any inverter between it and its MAC pin, is held below
# its pin in the south margin's rows, spread over the rows between the tx_clk trunk and the
# partitions' halo, and released with the band stages.
set core_south [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set margin_rows {3 4 5 6 7 8}
set held 0
foreach bterm [$block getBTerms] {
  if {![regexp {^mac[0-7]_tx_(data|tag)} [$bterm getName]]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set net [$bterm getNet]
  set cells {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend cells $driver
    if {[[$driver getMaster] isSequential]} {
      break
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      break
    }
    set net $input
  }
  if {[llength $cells] == 0 || ![[[lindex $cells end] getMaster] isSequential]} {
    utl::error FLW 951 "[$bterm getName] is not driven by a register through at most two cells."
  }
  set row [lindex $margin_rows [expr {$held % [llength $margin_rows]}]]
  set row_y [expr {$core_south + $row * 0.27}]
  foreach inst $cells {
    $inst setLocation [ord::microns_to_dbu [expr {round(($pin_x - 0.5) / 0.054) * 0.054}]] [ord::microns_to_dbu $row_y]
    $inst setPlacementStatus FIRM
    lappend ::stage_cells [$inst getName]
  }
  incr held
}
if {$held != 8 * 194} {
  utl::error FLW 953 "Expected 1,552 MAC transmit pins, found $held."
}
utl::info FLW 952 "$held MAC transmit registers held below their pins."
