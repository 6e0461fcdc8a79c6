# MACRO CLOCK PINS
# Each detached pin joins the nearest clock buffer output in the tree of its old net
set block [ord::get_db_block]

proc tree_root_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return {}
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set flops 0
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0} {
    lappend leaves [list $inst [tree_root_of [$output getNet]]]
  }
}

# A buffer of its own beside the pin takes the leaf buffer's input, so the macro sees the
# leaf's arrival with a sharp edge instead of a long leaf wire.
set macro_drivers {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf buffer root
    if {$root ne $net_name} {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    utl::warn FLW 921 "No register-tree leaf of $net_name for $inst_name/$pin_name, so it goes back on the root."
    $iterm connect [$block findNet $net_name]
    continue
  }
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "macro_clock_[llength [$block getInsts]]"]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block "[$driver getName]_net"]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  $iterm connect $net
  lappend macro_drivers [list $driver "$inst_name/$pin_name"]
  utl::info FLW 922 "$inst_name/$pin_name driven from the input of [$best getName], [expr {$best_distance / 1000.0}] um away."
}
global_connect

# TREE ARRIVALS
# Port budgets take the tree's mean arrival as their reference once the tree exists
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means slow]} {
    utl::error FLW 923 "No slow-corner arrival for $clock."
  }
  return [expr {[dict get $means slow] * 1e12}]
}

# Delay buffers between a clock port and its tree
proc delay_clock {clock count} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock] getNet]
  set loads [$net getITerms]
  set anchor [[lindex $loads 0] getInst]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master "clock_delay_${clock}_[clock clicks]_$index"]
    $buffer setLocation {*}[$anchor getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "[$buffer getName]_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  global_connect
}

# MACRO CLOCK ARRIVALS
# A macro pin that comes more than half a stage after its clock's mean register arrival
# takes its buffer's input one level further up the tree, at most three levels.
proc slow_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {[dict size $found] != 1} {
    utl::error FLW 925 "$pin_name has [dict size $found] clocks, not one."
  }
  set clock [lindex [dict keys $found] 0]
  return [list $clock [expr {[dict get $found $clock slow] * 1e12}]]
}

for {set round 0} {$round < 3 && [llength $macro_drivers] > 0} {incr round} {
  set moved 0
  foreach entry $macro_drivers {
    lassign $entry driver pin_name
    lassign [slow_arrival $pin_name] clock arrival
    set late [expr {$arrival - [mean_arrival $clock]}]
    set tap [[$driver findITerm A] getNet]
    set upstream [driver_of $tap]
    if {$late < 15 || $upstream eq {} || ![regexp {^BUF} [[[$upstream getInst] getMaster] getName]]} {
      continue
    }
    set above [[[$upstream getInst] findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $above
    utl::info FLW 926 "$pin_name was [format %.1f $late] ps after the mean of $clock, so its buffer moves to [$above getName]."
    incr moved
  }
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}

# PORT REGISTERS NEAR THE MEAN
# Registers on port paths must clock within 5% of the period of their tree's mean. Those of
# the clocks in CLOCK_PORT_ALIGN that come early get BUFx12 stages of their own on each leaf.
set aligned [expr {[info exists ::env(CLOCK_PORT_ALIGN)] ? $::env(CLOCK_PORT_ALIGN) : {}}]
if {[llength $aligned] > 0} {
  # Registers that a port reaches through logic, or that reach a port, found in the netlist
  proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|ICG)} [$master getName]]}]
  }
  set port_registers {}
  set clock_nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_nets [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_nets || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen [dict create [$net getName] 1]
    for {set index 0} {$index < [llength $queue] && $index < 4000} {incr index} {
      foreach iterm [[lindex $queue $index] getITerms] {
        set inst [$iterm getInst]
        set direction [$iterm getIoType]
        if {($forward && $direction ne "INPUT") || (!$forward && $direction ne "OUTPUT")} {
          continue
        }
        if {[is_register $inst]} {
          dict set port_registers [string map {\\ {}} [$inst getName]] $inst
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other getIoType] eq $direction || [dict exists $seen [$other_net getName]]} {
            continue
          }
          if {[$other_net getSigType] in {POWER GROUND}} {
            continue
          }
          dict set seen [$other_net getName] 1
          lappend queue $other_net
        }
      }
    }
  }
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set stage_delay 28.0
  foreach clock $aligned {
    set mean [mean_arrival $clock]
    array unset early
    set matched 0
    dict for {pin corners} [dict get $latencies $clock] {
      # The timer's names carry no escapes, the database's do
      set inst_name [string map {\\ {}} [get_full_name [$pin instance]]]
      if {![dict exists $port_registers $inst_name]} {
        continue
      }
      incr matched
      set gap [expr {$mean - [dict get $corners slow] * 1e12}]
      if {$gap < $stage_delay / 2} {
        continue
      }
      set inst [dict get $port_registers $inst_name]
      set iterm [$inst findITerm [get_name [$pin port]]]
      lappend early([[$iterm getNet] getName]) [list $iterm $gap]
    }
    if {$matched == 0} {
      utl::error FLW 929 "No register of $clock lies on a port path."
    }
    utl::info FLW 928 "$matched registers of $clock on port paths, [array size early] of their leaf nets early."
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    foreach net_name [array names early] {
      set gaps {}
      set sum_x 0
      set sum_y 0
      foreach entry $early($net_name) {
        lassign $entry iterm gap
        lappend gaps $gap
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $gaps]
      set stages [expr {min(3, int(round([tcl::mathop::+ {*}$gaps] / $count / $stage_delay)))}]
      if {$stages == 0} {
        continue
      }
      set net [$block findNet $net_name]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $master "port_clock_[llength [$block getInsts]]"]
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "[$buffer getName]_net"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
      }
      foreach entry $early($net_name) {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
      }
      utl::info FLW 927 "$count port registers of $clock on $net_name get $stages stages."
    }
  }
  global_connect
  estimate_parasitics -placement
}

# CORE AND TRANSMIT IN PHASE
# core_clk and tx_clk are timed both ways, so the earlier tree gets BUFx12 stages at its
# root until the mean register arrivals at the slow corner are within one stage.
set balanced [expr {[info exists ::env(CLOCK_BALANCE)] ? $::env(CLOCK_BALANCE) : {}}]
if {[llength $balanced] == 2} {
  lassign $balanced first second
  for {set round 0} {$round < 4} {incr round} {
    set difference [expr {[mean_arrival $first] - [mean_arrival $second]}]
    utl::info FLW 924 "Mean arrival $first minus $second: [format %.1f $difference] ps."
    set stages [expr {int(round(abs($difference) / 25.0))}]
    if {$stages == 0} {
      break
    }
    delay_clock [expr {$difference > 0 ? $second : $first}] $stages
    estimate_parasitics -placement
  }
}

# SLOW LEAVES
# A gated clock whose registers stand far apart gets long leaf wires and a slow edge: at
# rmp_port-08 the 54 registers of u_rx_parse/header_clk, 68 um apart in height, saw 60.2 ps at
# TT against 60. A leaf net over CLOCK_LEAF_SLEW at SS is cut at the median of its loads along
# its longer side; the half farther from the driver goes to a second BUFx12 on the same input,
# and each buffer stands at the centre of its half. At rmp_port-16 a split by distance from the
# driver gave the new buffer loads on both sides of the old one, and left a register 74 um
# from it at 64.6 ps at TT.
proc centre_of {loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

if {[info exists ::env(CLOCK_LEAF_SLEW)]} {
  estimate_parasitics -placement
  set limit $::env(CLOCK_LEAF_SLEW)
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set slow_leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set loads {}
    set worst 0.0
    foreach iterm [$output getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lappend loads $iterm
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $limit && [llength $loads] >= 4} {
      lappend slow_leaves [list $inst $loads $worst]
    }
  }
  foreach entry $slow_leaves {
    lassign $entry inst loads worst
    set placed {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      lappend placed [list $iterm $load_x $load_y]
    }

    # Median cut along the longer side
    set xs [lmap load $placed {lindex $load 1}]
    set ys [lmap load $placed {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $placed]
    set middle [expr {[llength $sorted] / 2}]
    set first [lrange $sorted 0 [expr {$middle - 1}]]
    set second [lrange $sorted $middle end]

    # The half nearer the driver keeps it
    lassign [$inst getLocation] x y
    lassign [centre_of $first] first_x first_y
    lassign [centre_of $second] second_x second_y
    if {abs($first_x - $x) + abs($first_y - $y) > abs($second_x - $x) + abs($second_y - $y)} {
      lassign [list $first $second] second first
      lassign [list $first_x $first_y $second_x $second_y] second_x second_y first_x first_y
    }
    $inst setLocation $first_x $first_y

    set buffer [odb::dbInst_create $block $master "clock_leaf_split_[llength [$block getInsts]]"]
    $buffer setLocation $second_x $second_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    set net [odb::dbNet_create $block "[$buffer getName]_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach load $second {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    utl::info FLW 936 "[$inst getName]: [format %.1f $worst] ps at SS, [llength $second] of [llength $loads] loads moved to [$buffer getName]."
  }
  utl::info FLW 937 "[llength $slow_leaves] clock leaf nets split."
  global_connect
  estimate_parasitics -placement
}

# SLEW AND CAPACITANCE
# Only where CLOCK_DESIGN_REPAIR is set. The top's clock gates stand at the centre of their
# registers, and their copies share the original's enable and scan_en nets across the die.
if {[info exists ::env(CLOCK_DESIGN_REPAIR)] && $::env(CLOCK_DESIGN_REPAIR)} {
  repair_design_helper
  detailed_placement
  estimate_parasitics -placement
}

# TIMING REPAIR
# One pass of hold repair visits each endpoint once, and the scan hops behind clock gates need more
repair_timing_helper
detailed_placement
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
