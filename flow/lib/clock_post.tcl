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

# PARTITION CLOCK PINS
if {[info exists ::env(CLOCK_PARTITION_LATENCY)]} {
  source $::env(FLOW_LIB)/clock_partitions.tcl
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
