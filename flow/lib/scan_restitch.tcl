# SCAN ORDER AFTER THE TREE
# The chains were stitched by location before the tree, so a hop could run from an early
# branch to a late one and miss hold by the skew between them. Each chain keeps its flops,
# ports, domains, lockup latches and synchronizer pairs, and its flops are walked again: leaf
# clock nets from the latest arrival to the earliest in steps of step_ps, the leaves of one
# step swept across the core, and the flops of one leaf by location.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set step_ps 20.0

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return {}
}

proc restitch_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc restitch_distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc restitch_pin_location {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  utl::error FLW 985 "Scan port [$bterm getName] has no pin."
}

# CHAIN TRACE
# Walks one chain back from its scan_out port to its scan_in port through buffers, scan flops
# (SI) and lockup latches (D). Returns {elements head tail}: the flops and latches from scan_in
# to scan_out, the head as {net cell location} (the net that feeds the first element and the
# buffer beside the scan_in port that drives it, if any) and the tail as {load cell location}
# (the input that the last element drives, a buffer's or the scan_out port's, and that buffer).
# On a break it returns {error reason}.
proc restitch_trace {port_index limit} {
  set block [ord::get_db_block]
  set scan_out [$block findBTerm "scan_out\[$port_index\]"]
  set scan_in_name "scan_in\[$port_index\]"
  if {$scan_out eq "NULL"} {
    return [list error "no port scan_out\[$port_index\]"]
  }
  set net [$scan_out getNet]
  set tail [list $scan_out {} [restitch_pin_location $scan_out]]
  set elements {}
  set seen [dict create]
  set head {}
  set last_buffer {}
  while {$head eq {}} {
    if {$net eq "NULL"} {
      return [list error "undriven net after [llength $elements] elements"]
    }
    set ports {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend ports $bterm
      }
    }
    if {[llength $ports] > 0} {
      set names {}
      foreach bterm $ports {
        lappend names [$bterm getName]
      }
      if {$names ne [list $scan_in_name]} {
        return [list error "reaches ports $names instead of $scan_in_name"]
      }
      if {$last_buffer ne {}} {
        set head [list [[$last_buffer findITerm Y] getNet] [$last_buffer getName] [$last_buffer getLocation]]
      } else {
        set head [list $net {} [restitch_pin_location [lindex $ports 0]]]
      }
      break
    }
    set driver [restitch_driver $net]
    if {$driver eq {}} {
      return [list error "net [$net getName] has no driver after [llength $elements] elements"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $seen [$inst getName]]} {
      return [list error "meets [$inst getName] twice"]
    }
    dict set seen [$inst getName] 1
    if {[dict size $seen] > $limit} {
      return [list error "more than $limit cells"]
    }
    if {[string match SDF* $master]} {
      if {[[$driver getMTerm] getName] ne "QN"} {
        return [list error "[$inst getName] drives the chain from [[$driver getMTerm] getName]"]
      }
      lappend elements $inst
      set net [[$inst findITerm SI] getNet]
      set last_buffer {}
    } elseif {[string match DLL* $master]} {
      lappend elements $inst
      set net [[$inst findITerm D] getNet]
      set last_buffer {}
    } elseif {[restitch_is_buffer $inst]} {
      # The buffer beside the scan_out port stays as the chain's tail
      if {[llength $elements] == 0 && [lindex $tail 1] eq {}} {
        set tail [list [$inst findITerm A] [$inst getName] [$inst getLocation]]
      }
      set last_buffer $inst
      set net [[$inst findITerm A] getNet]
    } else {
      return [list error "stops at [$inst getName] ($master)"]
    }
  }
  return [list [lreverse $elements] $head $tail]
}

# Buffers left with no load after the old order went away are removed, up to the first cell
# that still drives something or is not a buffer
proc restitch_prune {net keep} {
  set removed 0
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      break
    }
    set driver [restitch_driver $net]
    if {$driver eq {}} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    if {![restitch_is_buffer $inst] || [dict exists $keep [$inst getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# One hop: the load joins the net, through buffers spaced along it when the hop is long
proc restitch_connect {net from load to name} {
  set block [ord::get_db_block]
  set distance [restitch_distance $from $to]
  set count [expr {int(ceil(double($distance) / $::restitch_hop_limit)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set x [expr {int([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}]
    set y [expr {int([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]
    set buffer [odb::dbInst_create $block $::restitch_hop_master "${name}_$index"]
    if {$buffer eq "NULL"} {
      utl::error FLW 986 "Cannot create the scan hop buffer ${name}_$index."
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_${index}_net"]
    [$buffer findITerm Y] connect $net
    incr ::restitch_buffers
  }
  $load connect $net
}

# Hop figures of one order: wire from head to tail, and the hops within one domain whose
# capture clock comes more than step_ps after the launch clock, at each corner
proc restitch_figures {head elements tail arrival corners step} {
  set wire [restitch_distance [lindex $head 2] [[lindex $elements 0] getLocation]]
  set wire [expr {$wire + [restitch_distance [[lindex $elements end] getLocation] [lindex $tail 2]]}]
  set late [dict create]
  foreach corner $corners {
    dict set late $corner 0
  }
  set previous {}
  foreach inst $elements {
    if {$previous ne {}} {
      set wire [expr {$wire + [restitch_distance [$previous getLocation] [$inst getLocation]]}]
      set from [$previous getName]
      set to [$inst getName]
      if {[dict exists $arrival $from] && [dict exists $arrival $to]} {
        foreach corner $corners {
          if {[dict get $arrival $to $corner] - [dict get $arrival $from $corner] > $step} {
            dict incr late $corner
          }
        }
      }
    }
    set previous $inst
  }
  return [list $wire $late]
}

# CHAIN LIST
# The list gives each element's domain and each chain's flop set. The order is read from the
# database, since a stage that starts again from the placed database meets the old order there.
set chain_count $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)
set chain_list [expr {[info exists ::env(SCAN_RESTITCH_LIST)] ? $::env(SCAN_RESTITCH_LIST) : "$::env(RESULTS_DIR)/scan_chains.txt"}]
if {![file readable $chain_list]} {
  utl::error FLW 987 "No scan chain list $chain_list."
}
set listed [dict create]
set domain_of [dict create]
set file [open $chain_list]
while {[gets $file line] >= 0} {
  if {![regexp {^([0-9]+) ([0-9]+) (\S+) (\S+) (\S+)$} $line -> chain position name master domain]} {
    utl::error FLW 987 "Unreadable line in $chain_list: $line"
  }
  dict lappend listed $chain $name
  dict set domain_of $name $domain
}
close $file
if {[dict size $listed] != $chain_count} {
  utl::error FLW 987 "$chain_list holds [dict size $listed] chains, not $chain_count."
}

# CHAINS BEFORE
set total 0
dict for {chain names} $listed {
  incr total [llength $names]
}
set limit [expr {2 * $total + 100}]
set before [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set trace [restitch_trace [expr {$first_port + $chain}] $limit]
  if {[lindex $trace 0] eq "error"} {
    utl::error FLW 988 "Chain $chain before the new order: [lindex $trace 1]."
  }
  set names {}
  foreach inst [lindex $trace 0] {
    lappend names [$inst getName]
  }
  if {[lsort $names] ne [lsort [dict get $listed $chain]]} {
    set extra {}
    set missing {}
    foreach name $names {
      if {[lsearch -exact [dict get $listed $chain] $name] < 0} {
        lappend extra $name
      }
    }
    foreach name [dict get $listed $chain] {
      if {[lsearch -exact $names $name] < 0} {
        lappend missing $name
      }
    }
    utl::error FLW 988 "Chain $chain holds [llength $names] elements in the database and [llength [dict get $listed $chain]] in $chain_list: [llength $extra] not listed ([lrange $extra 0 2]), [llength $missing] not in the database ([lrange $missing 0 2])."
  }
  dict set before $chain $trace
}

# CLOCK ARRIVALS
# Every register's clock pin, midway between early and late, at each corner of the session.
# The order follows the slow corner, where the tree's spread is widest.
if {[info commands ::clock_arrival::latencies] eq ""} {
  utl::error FLW 989 "The SDC did not load the clock arrival procedures."
}
estimate_parasitics -placement
set arrival [dict create]
set corners {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin times} $pins {
    set name [get_full_name [$pin instance]]
    dict for {corner seconds} $times {
      dict set arrival $clock $name $corner [expr {$seconds * 1e12}]
      if {$corner ni $corners} {
        lappend corners $corner
      }
    }
  }
}
set order_corner [expr {"slow" in $corners ? "slow" : [lindex $corners 0]}]

# Arrival by database name, on the clock that names the element's domain
set flop_arrival [dict create]
dict for {chain trace} $before {
  foreach inst [lindex $trace 0] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set domain [dict get $domain_of $name]
    set timer_name [string map {\\ {}} $name]
    if {![dict exists $arrival $domain $timer_name]} {
      utl::error FLW 989 "No $domain arrival at [$inst getName]."
    }
    dict set flop_arrival $name [dict get $arrival $domain $timer_name]
  }
}

# LEAVES AND ROOTS
# The tree builder names its nets clknet_*, so a leaf's root is the first net above it that
# the builder did not make: a trunk tap or a clock gate's output
proc restitch_root {net} {
  for {set depth 0} {$depth < 64 && [string match clknet_* [$net getName]]} {incr depth} {
    set driver [restitch_driver $net]
    if {$driver eq {} || ![regexp {^(BUF|INV|HB|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}

# NEW ORDER
# Segments between lockup latches or domain changes are ordered on their own, and latches
# stay where they are. A synchronizer's first stage keeps its own second stage behind it.
# A step back against the sweep costs three times its length, and a change of tree root
# 50 um: on the tree of vettore_rmp-10, hops within 5 ps between leaves of one root failed
# hold at FF as rarely as hops within a leaf, and hops between roots 16 to 40% of the time.
set ::restitch_back_weight 3
set ::restitch_root_cost [expr {50 * $units}]
set root_of [dict create]
set after [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [dict get $before $chain] elements head tail
  set segments {}
  set segment {}
  set domain {}
  foreach inst $elements {
    set name [$inst getName]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      lappend segments [list flops $segment] [list latch $inst]
      set segment {}
      set domain {}
      continue
    }
    if {$domain ne {} && [dict get $domain_of $name] ne $domain} {
      lappend segments [list flops $segment]
      set segment {}
    }
    set domain [dict get $domain_of $name]
    lappend segment $inst
  }
  lappend segments [list flops $segment]

  set here [lindex $head 2]
  set order {}
  foreach entry $segments {
    lassign $entry kind content
    if {$kind eq "latch"} {
      lappend order $content
      set here [$content getLocation]
      continue
    }

    # Flops to place, each first stage carrying its second stage
    set partner [dict create]
    set movable {}
    for {set index 0} {$index < [llength $content]} {incr index} {
      set inst [lindex $content $index]
      lappend movable $inst
      if {[regexp {/stage(\\\[[0-9]+\\\])?\$} [$inst getName]]} {
        if {$index + 1 >= [llength $content]} {
          utl::error FLW 990 "Synchronizer stage [$inst getName] ends a segment of chain $chain."
        }
        incr index
        dict set partner [$inst getName] [lindex $content $index]
      }
    }

    # Leaves, each with its latest arrival, centre and root
    set members [dict create]
    foreach inst $movable {
      set leaf [[$inst findITerm CLK] getNet]
      if {$leaf eq "NULL"} {
        utl::error FLW 990 "[$inst getName] has no clock net."
      }
      dict lappend members [$leaf getName] $inst
      if {![dict exists $root_of [$leaf getName]]} {
        dict set root_of [$leaf getName] [restitch_root $leaf]
      }
    }
    set steps [dict create]
    dict for {leaf insts} $members {
      set latest {}
      set sum_x 0
      set sum_y 0
      foreach inst $insts {
        set time [dict get $flop_arrival [$inst getName] $order_corner]
        if {$latest eq {} || $time > $latest} {
          set latest $time
        }
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set centre($leaf) [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
      dict lappend steps [expr {int(floor($latest / $step_ps))}] $leaf
    }

    # Steps from the latest, each swept in the direction opposite to the one before
    set direction 1
    foreach step [lsort -integer -decreasing [dict keys $steps]] {
      set left [dict get $steps $step]
      set root {}
      while {[llength $left] > 0} {
        set best -1
        set best_cost 0
        for {set index 0} {$index < [llength $left]} {incr index} {
          set leaf [lindex $left $index]
          lassign $centre($leaf) x y
          set forward [expr {($x - [lindex $here 0]) * $direction}]
          set cost [expr {($forward >= 0 ? $forward : -$::restitch_back_weight * $forward) + abs($y - [lindex $here 1])}]
          if {[dict get $root_of $leaf] ne $root} {
            set cost [expr {$cost + $::restitch_root_cost}]
          }
          if {$best < 0 || $cost < $best_cost} {
            set best $index
            set best_cost $cost
          }
        }
        set leaf [lindex $left $best]
        set left [lreplace $left $best $best]
        set root [dict get $root_of $leaf]

        # The leaf's own flops, nearest first
        set remaining [dict get $members $leaf]
        while {[llength $remaining] > 0} {
          set nearest 0
          set nearest_distance -1
          for {set index 0} {$index < [llength $remaining]} {incr index} {
            set distance [restitch_distance $here [[lindex $remaining $index] getLocation]]
            if {$nearest_distance < 0 || $distance < $nearest_distance} {
              set nearest $index
              set nearest_distance $distance
            }
          }
          set inst [lindex $remaining $nearest]
          set remaining [lreplace $remaining $nearest $nearest]
          lappend order $inst
          set here [$inst getLocation]
          if {[dict exists $partner [$inst getName]]} {
            set second [dict get $partner [$inst getName]]
            lappend order $second
            set here [$second getLocation]
          }
        }
      }
      set direction [expr {-$direction}]
    }
  }
  if {[llength $order] != [llength $elements]} {
    utl::error FLW 990 "Chain $chain came out with [llength $order] elements, not [llength $elements]."
  }
  dict set after $chain $order
}

# REWIRE
# Every scan input of the chains leaves its net first, and buffers that then drive nothing go,
# except the cells beside the scan ports. A new hop longer than 100 um gets BUFx4 stages along
# it, since no net repair follows the tree.
set ::restitch_hop_limit [expr {100 * $units}]
set ::restitch_hop_master [$db findMaster BUFx4_ASAP7_75t_R]
set ::restitch_buffers 0
set keep [dict create]
set touched {}
dict for {chain trace} $before {
  lassign $trace elements head tail
  foreach end [list $head $tail] {
    if {[lindex $end 1] ne {}} {
      dict set keep [lindex $end 1] 1
    }
  }
  foreach inst $elements {
    set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [[$iterm getNet] getName]
    }
    $iterm disconnect
  }
  set load [lindex $tail 0]
  if {[$load getNet] ne "NULL"} {
    lappend touched [[$load getNet] getName]
  }
  $load disconnect
}
set removed 0
foreach name [lsort -unique $touched] {
  # A net may have gone with a buffer pruned before it
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr removed [restitch_prune $net $keep]
  }
}

dict for {chain trace} $before {
  lassign $trace elements head tail
  set net [lindex $head 0]
  set from [lindex $head 2]
  set position 0
  foreach inst [dict get $after $chain] {
    set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]
    restitch_connect $net $from [$inst findITerm $pin] [$inst getLocation] "scan_hop_${chain}_$position"
    set output [expr {$pin eq "D" ? "Q" : "QN"}]
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_hop_${chain}_${position}_q"]
      [$inst findITerm $output] connect $net
    }
    set from [$inst getLocation]
    incr position
  }
  restitch_connect $net $from [lindex $tail 0] [lindex $tail 2] "scan_hop_${chain}_$position"
}
global_connect

# CHAINS AFTER
# Each chain must again run from its scan_in port to its scan_out port through exactly its
# flops, once each, in the new order
dict for {chain order} $after {
  set trace [restitch_trace [expr {$first_port + $chain}] $limit]
  if {[lindex $trace 0] eq "error"} {
    utl::error FLW 991 "Chain $chain after the new order: [lindex $trace 1]."
  }
  set traced {}
  foreach inst [lindex $trace 0] {
    lappend traced [$inst getName]
  }
  set planned {}
  foreach inst $order {
    lappend planned [$inst getName]
  }
  if {$traced ne $planned} {
    utl::error FLW 991 "Chain $chain after the new order runs through [llength $traced] elements that differ from the [llength $planned] planned."
  }
  if {[lsort $traced] ne [lsort [dict get $listed $chain]]} {
    utl::error FLW 991 "Chain $chain after the new order holds other flops than before."
  }
}

# FIGURES AND CHAIN LIST
# Written beside the old list and renamed at the end, so that a stop never leaves half a list
set report [open $::env(RESULTS_DIR)/scan_chains.txt.new w]
set totals [dict create]
dict for {chain order} $after {
  lassign [dict get $before $chain] elements head tail
  lassign [restitch_figures $head $elements $tail $flop_arrival $corners $step_ps] wire_before late_before
  lassign [restitch_figures $head $order $tail $flop_arrival $corners $step_ps] wire_after late_after
  set text {}
  foreach corner $corners {
    lappend text "$corner [dict get $late_before $corner] to [dict get $late_after $corner]"
    dict incr totals "$corner before" [dict get $late_before $corner]
    dict incr totals "$corner after" [dict get $late_after $corner]
  }
  dict incr totals "wire before" $wire_before
  dict incr totals "wire after" $wire_after
  utl::info FLW 992 "Chain $chain: [llength $order] elements, scan wire [format %.1f [expr {double($wire_before) / $units}]] to [format %.1f [expr {double($wire_after) / $units}]] um, hops over $step_ps ps late [join $text {, }]."
  set position 0
  foreach inst $order {
    set name [$inst getName]
    puts $report "$chain $position $name [[$inst getMaster] getName] [dict get $domain_of $name]"
    incr position
  }
}
close $report
file rename -force $::env(RESULTS_DIR)/scan_chains.txt.new $::env(RESULTS_DIR)/scan_chains.txt
set text {}
foreach corner $corners {
  lappend text "$corner [dict get $totals "$corner before"] to [dict get $totals "$corner after"]"
}
utl::info FLW 993 "Scan chains reordered: wire [format %.1f [expr {double([dict get $totals "wire before"]) / $units}]] to [format %.1f [expr {double([dict get $totals "wire after"]) / $units}]] um, hops over $step_ps ps late [join $text {, }], $::restitch_buffers hop buffers added, $removed buffers removed."
estimate_parasitics -placement
