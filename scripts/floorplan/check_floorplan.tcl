# INPUTS
foreach name {CHECK_DB CHECK_FLOORPLAN_DB CHECK_RULES CHECK_SETTINGS CHECK_STAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL rule inputs ($name is not set)"
    puts "0 passed, 1 failed"
    exit 1
  }
}
foreach name {CHECK_DB CHECK_RULES CHECK_SETTINGS} {
  if {![file readable $::env($name)]} {
    puts "FAIL rule inputs ($::env($name) cannot be read)"
    puts "0 passed, 1 failed"
    exit 1
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(CHECK_SETTINGS)

# HELPERS
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc setting {name} {
  if {![info exists ::setting($name)] || $::setting($name) eq ""} {
    error "flow setting $name is missing"
  }
  return $::setting($name)
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc die_box {} {
  set die [$::block getDieArea]
  return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}

proc core_box {} {
  set core [$::block getCoreArea]
  return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

# Gap between two boxes, zero when they touch or overlap
proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  return [expr {max($dx, $dy)}]
}

proc is_placed {inst} {
  return [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
}

# Cells that count as logic, leaving out taps, end caps, fillers and macros
proc is_logic_cell {master} {
  return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}}]
}

proc insts_of_masters {block masters} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return $found
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is missing"
  }
  return $inst
}

proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched 0
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found $bterm
        set matched 1
      }
    }
    if {!$matched} {
      error "no port matches $pattern"
    }
  }
  return [lsort -unique $found]
}

# Die edge that a port's pin shapes touch, or "none"
proc port_edge {bterm} {
  lassign [die_box] west south east north
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == $north} {lappend edges north}
      if {[$box yMin] == $south} {lappend edges south}
      if {[$box xMin] == $west} {lappend edges west}
      if {[$box xMax] == $east} {lappend edges east}
    }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1} {
    return none
  }
  return $edges
}

# Side of a macro that its signal pins sit on
proc pin_side {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    error "[$inst getName] has no signal pins"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distance [dict create west [expr {$x - $x0}] east [expr {$x1 - $x}] \
    south [expr {$y - $y0}] north [expr {$y1 - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

proc opposite {edge} {
  return [dict get {west east east west north south south north} $edge]
}

# Driver of a net, as an iterm or a bterm, or "NULL"
proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc is_bterm {term} {
  return [string match *dbBTerm $term]
}

# Single-input cell that a scan path or scan enable may pass through (buffers, inverters, hold buffers)
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

proc is_flop {master_name} {
  return [regexp {^(DFF|ASYNC_DFF|SDF)} $master_name]
}

proc is_scan_flop {master_name} {
  return [string match SDF* $master_name]
}

# RULES
# Each returns {pass|fail text figure}.

# Logic cell and macro area over the core area, on the floorplan database, as the plan sizes the partition
proc rule_utilization {target tolerance} {
  set path $::env(CHECK_FLOORPLAN_DB)
  if {![file readable $path]} {
    error "floorplan database $path cannot be read"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set floorplan [[$database getChip] getBlock]
  set core [$floorplan getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[is_logic_cell $master]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  odb::dbDatabase_destroy $database
  if {$cell_area == 0} {
    error "no logic cells in $path"
  }
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  set cell_utilization [expr {$cell_area / ($core_area - $macro_area)}]
  set status [expr {abs($utilization - $target) <= $tolerance + 1e-9 ? "pass" : "fail"}]
  set text [format "start utilization %.0f%% within %.0f points" [expr {100 * $target}] [expr {100 * $tolerance}]]
  set figure [format "%.1f%%: cells %.0f um2, macros %.0f um2, core %.0f um2, cells over the core the macros leave %.1f%%" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $cell_utilization}]]
  return [list $status $text $figure]
}

# Macro row halos, instance halos and placement blockages
proc keepout_zones {} {
  set grow_x [ord::microns_to_dbu [setting MACRO_ROWS_HALO_X]]
  set grow_y [ord::microns_to_dbu [setting MACRO_ROWS_HALO_Y]]
  set zones {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    lappend zones [list [$inst getName] [expr {$x0 - $grow_x}] [expr {$y0 - $grow_y}] \
      [expr {$x1 + $grow_x}] [expr {$y1 + $grow_y}]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend zones [list "[$inst getName] halo" [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
        [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
    }
  }
  # A soft blockage only steers global placement, and the top's channels keep their rows
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend zones [list "blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $zones]} {
    error "no macro or blockage to keep cells out of"
  }
  return $zones
}

# Objects whose boxes overlap a zone, by name
proc intruders {objects zones} {
  set found {}
  foreach object $objects {
    lassign [box_of $object] x0 y0 x1 y1
    foreach zone $zones {
      lassign $zone name zx0 zy0 zx1 zy1
      if {$x0 < $zx1 && $x1 > $zx0 && $y0 < $zy1 && $y1 > $zy0} {
        lappend found "[$object getName] in $name"
        break
      }
    }
  }
  return $found
}

# No row and no fixed cell (taps, end caps) inside a keep-out
proc rule_keepouts {} {
  set zones [keepout_zones]
  set rows [$::block getRows]
  set fixed {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend fixed $inst
    }
  }
  set found [concat [intruders $rows $zones] [intruders $fixed $zones]]
  set text "no row or fixed cell within the $::setting(MACRO_ROWS_HALO_X) x $::setting(MACRO_ROWS_HALO_Y) um macro halo or a blockage"
  set figure "[llength $rows] rows, [llength $fixed] fixed cells, [llength $zones] keep-outs"
  if {[llength $found]} {
    return [list fail $text "$figure, [llength $found] inside: [lrange $found 0 4]"]
  }
  return [list pass $text $figure]
}

# No placed cell inside a keep-out
proc rule_keepout_cells {} {
  set zones [keepout_zones]
  set cells {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" && [is_placed $inst]} {
      lappend cells $inst
    }
  }
  set found [intruders $cells $zones]
  set text "no cell within the $::setting(MACRO_ROWS_HALO_X) x $::setting(MACRO_ROWS_HALO_Y) um macro halo or a blockage"
  if {[llength $found]} {
    return [list fail $text "[llength $found] of [llength $cells] cells: [lrange $found 0 4]"]
  }
  return [list pass $text "[llength $cells] cells, [llength $zones] keep-outs"]
}

# Every port matched by the patterns stands on one edge, optionally between two instances
proc rule_pin_side {edge patterns args} {
  set ports [ports_matching $patterns]
  set bounds {}
  set text "[join $patterns] on the $edge edge"
  if {[llength $args]} {
    if {[lindex $args 0] ne "-between" || [llength $args] != 3} {
      error "pin_side takes only -between west_instance east_instance"
    }
    set west [lindex [box_of [find_inst [lindex $args 1]]] 2]
    set east [lindex [box_of [find_inst [lindex $args 2]]] 0]
    set bounds [list $west $east]
    append text " between [lindex $args 1] and [lindex $args 2]"
  }

  set wrong {}
  foreach bterm $ports {
    set found [port_edge $bterm]
    if {$found ne $edge} {
      lappend wrong "[$bterm getName] ($found)"
      continue
    }
    if {[llength $bounds]} {
      lassign [box_of $bterm] x0 y0 x1 y1
      if {$x0 < [lindex $bounds 0] || $x1 > [lindex $bounds 1]} {
        lappend wrong "[$bterm getName] (outside the span)"
      }
    }
  }
  if {[llength $wrong]} {
    return [list fail $text "[llength $wrong] of [llength $ports] ports: [lrange $wrong 0 4]"]
  }
  return [list pass $text "[llength $ports] ports"]
}

# Every signal port is named by some pin_side rule
proc rule_pins_covered {} {
  set named {}
  foreach entry $::rules {
    lassign $entry name kind arguments
    if {$kind eq "pin_side"} {
      foreach pattern [lindex $arguments 1] {
        lappend named $pattern
      }
    }
  }
  set missing {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set covered 0
    foreach pattern $named {
      if {[string match $pattern [$bterm getName]]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend missing [$bterm getName]
    }
  }
  set text "every signal port has a stated edge"
  if {[llength $missing]} {
    return [list fail $text "[llength $missing] of $count ports: [lrange $missing 0 4]"]
  }
  return [list pass $text "$count ports"]
}

# Macros form one group flush with the outer core edge and with the north or south core edge, pins
# facing inward. The core, not the die, is the reference, because the rows and end caps keep a margin.
proc rule_macro_group {masters count outer channel flush} {
  set macros [insts_of_masters $::block $masters]
  set text "[llength $masters] masters as one group flush with the $outer core edge, pins facing [opposite $outer]"
  if {[llength $macros] != $count} {
    return [list fail $text "found [llength $macros] of $count"]
  }
  foreach inst $macros {
    if {![is_placed $inst]} {
      return [list fail $text "[$inst getName] is not placed"]
    }
  }

  # Group outline
  set boxes {}
  foreach inst $macros {
    lappend boxes [box_of $inst]
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set gaps [dict create west [expr {$x0 - $core_x0}] east [expr {$core_x1 - $x1}] \
    south [expr {$y0 - $core_y0}] north [expr {$core_y1 - $y1}]]
  set outer_gap [um [dict get $gaps $outer]]
  set end_gap [um [expr {min([dict get $gaps south], [dict get $gaps north])}]]
  if {$outer in {north south}} {
    set end_gap [um [expr {min([dict get $gaps west], [dict get $gaps east])}]]
  }

  # One group: every macro reaches the others through channels no wider than the limit
  set limit [ord::microns_to_dbu $channel]
  set reached [list 0]
  set queue [list 0]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    for {set index 0} {$index < [llength $boxes]} {incr index} {
      if {$index ni $reached && [box_gap [lindex $boxes $current] [lindex $boxes $index]] <= $limit} {
        lappend reached $index
        lappend queue $index
      }
    }
  }

  set facing {}
  foreach inst $macros {
    set side [pin_side $inst]
    if {$side ne [opposite $outer]} {
      lappend facing "[$inst getName] [$inst getOrient] faces $side"
    }
  }

  set figure [format "%.2f um from the %s core edge, %.2f um from the nearer end, %d of %d joined" \
    $outer_gap $outer $end_gap [llength $reached] $count]
  if {[llength $facing]} {
    append figure ", [join $facing {, }]"
  }
  if {$outer_gap > $flush || $end_gap > $flush || [llength $reached] != $count || [llength $facing]} {
    return [list fail $text $figure]
  }
  return [list pass $text $figure]
}

# Each macro of a master stands within a distance of one core edge
proc rule_macro_edge {master count edge within} {
  set macros [insts_of_masters $::block [list $master]]
  set text "$master within $within um of the $edge core edge"
  if {[llength $macros] != $count} {
    return [list fail $text "found [llength $macros] of $count"]
  }
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set worst 0.0
  foreach inst $macros {
    if {![is_placed $inst]} {
      return [list fail $text "[$inst getName] is not placed"]
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set gap [um [dict get [dict create west [expr {$x0 - $core_x0}] east [expr {$core_x1 - $x1}] \
      south [expr {$y0 - $core_y0}] north [expr {$core_y1 - $y1}]] $edge]]
    set worst [expr {max($worst, $gap)}]
  }
  set status [expr {$worst <= $within ? "pass" : "fail"}]
  return [list $status $text [format "%.2f um" $worst]]
}

# Macros of some masters stand between two instances, west to east
proc rule_macros_between {masters count west east} {
  set macros [insts_of_masters $::block $masters]
  set low [lindex [box_of [find_inst $west]] 2]
  set high [lindex [box_of [find_inst $east]] 0]
  set text "[join $masters] between $west and $east"
  if {[llength $macros] != $count} {
    return [list fail $text "found [llength $macros] of $count"]
  }
  set outside {}
  foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    if {![is_placed $inst] || $x0 < $low || $x1 > $high} {
      lappend outside [$inst getName]
    }
  }
  if {[llength $outside]} {
    return [list fail $text "[llength $outside] outside: [lrange $outside 0 4]"]
  }
  return [list pass $text "$count macros"]
}

# Named instances have one orientation
proc rule_instance_orient {names orient} {
  set wrong {}
  foreach name $names {
    set inst [find_inst $name]
    if {[$inst getOrient] ne $orient} {
      lappend wrong "$name [$inst getOrient]"
    }
  }
  set text "[join $names] in $orient"
  if {[llength $wrong]} {
    return [list fail $text [join $wrong {, }]]
  }
  return [list pass $text "[llength $names] instances"]
}

# Die width over height
proc rule_outline_ratio {low high} {
  lassign [die_box] x0 y0 x1 y1
  set ratio [expr {double($x1 - $x0) / ($y1 - $y0)}]
  set status [expr {$ratio >= $low && $ratio <= $high ? "pass" : "fail"}]
  set figure [format "%.2f:1, %.1f x %.1f um" $ratio [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
  return [list $status "outline between $low:1 and $high:1" $figure]
}

# Channels between neighbouring instances, west to east
proc rule_channels {names widest} {
  set boxes {}
  foreach name $names {
    lappend boxes [list $name {*}[box_of [find_inst $name]]]
  }
  set boxes [lsort -integer -index 1 $boxes]
  set worst -1.0e9
  set widths {}
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set west [lindex $boxes [expr {$index - 1}]]
    set east [lindex $boxes $index]
    set width [um [expr {[lindex $east 1] - [lindex $west 3]}]]
    lappend widths [format "%s-%s %.2f" [lindex $west 0] [lindex $east 0] $width]
    set worst [expr {max($worst, $width)}]
    if {$width < 0} {
      return [list fail "channels at most $widest um" "[lindex $west 0] overlaps [lindex $east 0]"]
    }
  }
  set status [expr {$worst <= $widest ? "pass" : "fail"}]
  return [list $status "channels at most $widest um" "[join $widths {, }] um"]
}

# Every flop is a scan flop with its SE on scan_en
proc rule_scan_flops {} {
  set plain {}
  set scan 0
  set loose {}
  set scan_enable [$::block findBTerm scan_en]
  if {$scan_enable eq "NULL"} {
    error "port scan_en is missing"
  }
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {![is_flop $name]} {
      continue
    }
    if {![is_scan_flop $name]} {
      lappend plain "[$inst getName] ($name)"
      continue
    }
    incr scan
    set source [trace_back [$inst findITerm SE]]
    if {$source ne $scan_enable} {
      lappend loose [$inst getName]
    }
  }
  set text "every flop is a scan flop with SE on scan_en"
  set figure "scan $scan, plain [llength $plain], SE elsewhere [llength $loose]"
  if {[llength $plain]} {
    append figure ": [lrange $plain 0 4]"
  } elseif {[llength $loose]} {
    append figure ": [lrange $loose 0 4]"
  }
  if {!$scan || [llength $plain] || [llength $loose]} {
    return [list fail $text $figure]
  }
  return [list pass $text $figure]
}

# Follow an input pin back through buffers and inverters to the driving port or pin
proc trace_back {iterm} {
  # Placement buffers the top's scan_en as a string of 65 buffers along the die
  set term [net_driver [$iterm getNet]]
  for {set step 0} {$step < 1024} {incr step} {
    if {$term eq "NULL" || [is_bterm $term]} {
      return $term
    }
    set input [single_input [$term getInst]]
    if {$input eq "NULL"} {
      return $term
    }
    set term [net_driver [$input getNet]]
  }
  return NULL
}

# Every scan flop is on a chain from a scan_in port to a scan_out port. A chain may pass
# through a hardened block from its scan_out pin to the scan_in pin of the same number.
proc rule_chains {count} {
  set flops {}
  foreach inst [$::block getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] 0
    }
  }
  set outputs [ports_matching scan_out*]
  set broken {}
  set chains 0
  foreach bterm $outputs {
    set term [net_driver [$bterm getNet]]
    set length 0
    set ended ""
    while {$ended eq ""} {
      if {$term eq "NULL"} {
        set ended "undriven"
      } elseif {[is_bterm $term]} {
        set ended [expr {[string match scan_in* [$term getName]] ? "ok" : "reaches port [$term getName]"}]
      } else {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[is_scan_flop $master]} {
          if {[dict get $flops [$inst getName]]} {
            set ended "meets [$inst getName] twice"
          } else {
            dict set flops [$inst getName] 1
            incr length
            set term [net_driver [[$inst findITerm SI] getNet]]
          }
        } elseif {[[$inst getMaster] getType] eq "BLOCK" && [regexp {^scan_out\[([0-9]+)\]$} [[$term getMTerm] getName] -> bit]} {
          incr length
          set term [net_driver [[$inst findITerm "scan_in\[$bit\]"] getNet]]
        } elseif {[regexp {^D[HL]L} $master]} {
          set term [net_driver [[$inst findITerm D] getNet]]
        } elseif {[single_input $inst] ne "NULL"} {
          set term [net_driver [[single_input $inst] getNet]]
        } else {
          set ended "stops at [$inst getName] ($master)"
        }
      }
    }
    if {$ended eq "ok" && $length > 0} {
      incr chains
    } else {
      lappend broken "[$bterm getName] after $length flops: $ended"
    }
  }
  set off 0
  dict for {name on} $flops {
    if {!$on} {incr off}
  }
  set text "$count chains through every scan flop"
  set figure "whole chains $chains, scan flops [dict size $flops], off every chain $off"
  if {[llength $broken]} {
    append figure ", [lrange $broken 0 3]"
  }
  if {$chains != $count || $off || [llength $broken]} {
    return [list fail $text $figure]
  }
  return [list pass $text $figure]
}

# The flow's top routing layer, the database's, and every pin at or below it
proc rule_routing_layer {layer} {
  set expected [[$::tech findLayer $layer] getRoutingLevel]
  set flow [setting MAX_ROUTING_LAYER]
  set flow_layer [$::tech findLayer $flow]
  if {$flow_layer eq "NULL"} {
    error "flow layer $flow is not in the technology"
  }
  set stored [$::block getMaxRoutingLayer]
  set above {}
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $expected} {
          lappend above "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set stored_name [expr {$stored > 0 ? "M$stored" : "none"}]
  set figure "flow $flow, database $stored_name, [llength $above] pins above"
  if {[llength $above]} {
    append figure ": [lrange $above 0 4]"
  }
  set text "routing up to $layer"
  if {[$flow_layer getRoutingLevel] != $expected || $stored != $expected || [llength $above]} {
    return [list fail $text $figure]
  }
  return [list pass $text $figure]
}

# RULES FILE
set rules {}
set not_judged [dict create]

proc rule {name kind args} {
  if {[info commands rule_$kind] eq ""} {
    error "rule $name has an unknown kind $kind"
  }
  lappend ::rules [list $name $kind $args]
}

proc not_judged {name stages reason} {
  dict set ::not_judged $name [list $stages $reason]
}

if {[catch {source $::env(CHECK_RULES)} message]} {
  puts "FAIL rule rules-file ($message)"
  puts "0 passed, 1 failed"
  exit 1
}
foreach name [dict keys $not_judged] {
  if {$name ni [lmap entry $rules {lindex $entry 0}]} {
    puts "FAIL rule rules-file (not_judged names no rule $name)"
    puts "0 passed, 1 failed"
    exit 1
  }
}
if {![llength $rules]} {
  puts "FAIL rule rules-file (no rules in $::env(CHECK_RULES))"
  puts "0 passed, 1 failed"
  exit 1
}

# JUDGE
puts "[$block getName] at $::env(CHECK_STAGE): $::env(CHECK_DB)"
set passed 0
set failed 0
foreach entry $rules {
  lassign $entry name kind arguments
  if {[dict exists $not_judged $name]} {
    lassign [dict get $not_judged $name] stages reason
    if {$::env(CHECK_STAGE) in $stages} {
      puts "NOT JUDGED rule $name ($reason)"
      continue
    }
  }
  if {[catch {rule_$kind {*}$arguments} result]} {
    puts "FAIL rule $name (cannot evaluate: $result)"
    incr failed
    continue
  }
  lassign $result status text figure
  if {$status eq "pass"} {
    puts "PASS rule $name $text ($figure)"
    incr passed
  } else {
    puts "FAIL rule $name $text ($figure)"
    incr failed
  }
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
