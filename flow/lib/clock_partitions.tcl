# PARTITION CLOCK PINS
# A partition's registers sit the partition's own tree latency behind its clock pin, so each
# pin must see the top's mean register arrival less that latency. The tree builder puts the
# partitions' pins on its macro tree, which is early for the near partitions and late for none,
# so each pin gets BUFx12 stages in front of it. If a pin is already later than its target, the
# top's register tree is delayed at its root instead, and every pin moves with it.
set block [ord::get_db_block]
set stage_ps 20.0

set partition_latency {}
set file [open $::env(CLOCK_PARTITION_LATENCY)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+) ([0-9.]+)$} $line -> clock latency]} {
    utl::error FLW 930 "Unreadable partition latency line: $line"
  }
  dict set partition_latency $clock $latency
}
close $file

proc pin_arrival {pin_name clock} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 931 "No pin $pin_name."
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock slow]} {
    utl::error FLW 932 "No slow-corner arrival of $clock at $pin_name."
  }
  return [expr {[dict get $arrivals $clock slow] * 1e12}]
}

# BUFx12 stages in front of one pin, or in front of one driver's input
proc delay_pin {iterm count prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set net [$iterm getNet]
  set inst [$iterm getInst]
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${prefix}_${index}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}

# Pins of each clock on every partition
set pins {}
foreach clock [dict keys $partition_latency] {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match fake* [[$inst getMaster] getName]]} {
      dict lappend pins $clock [$inst findITerm $clock]
    }
  }
}

# Every pin counts from the reference clock's top registers, since the partition balances its
# other trees against that one. The top clocks no register of its own on tx_clk.
set reference $::env(CLOCK_PARTITION_REFERENCE)
proc pin_target {clock} {
  upvar reference reference partition_latency partition_latency
  return [expr {[mean_arrival $reference] - [dict get $partition_latency $clock]}]
}

# Top tree later if any pin is already late
set late 0.0
foreach clock [dict keys $partition_latency] {
  set target [pin_target $clock]
  foreach iterm [dict get $pins $clock] {
    set arrival [pin_arrival "[[$iterm getInst] getName]/$clock" $clock]
    set late [expr {max($late, $arrival - $target)}]
  }
}
set root_stages [expr {int(ceil($late / $stage_ps))}]
if {$root_stages > 0} {
  set root [tree_root_of [[lindex [dict get $pins $reference] 0] getNet]]
  set root_buffer [$block findInst "clkbuf_regs_0_$root"]
  if {$root_buffer eq "NULL"} {
    utl::error FLW 933 "No register-tree root buffer for $reference."
  }
  delay_pin [$root_buffer findITerm A] $root_stages "clock_top_delay_$reference"
  estimate_parasitics -placement
}

# Each pin up to its target
foreach clock [dict keys $partition_latency] {
  set target [pin_target $clock]
  utl::info FLW 934 "$clock: $reference top registers [format %.1f [mean_arrival $reference]] ps, partition tree [dict get $partition_latency $clock] ps, pin target [format %.1f $target] ps, $root_stages stages at the top root."
  foreach iterm [dict get $pins $clock] {
    set name "[[$iterm getInst] getName]/$clock"
    set stages [expr {int(round(($target - [pin_arrival $name $clock]) / $stage_ps))}]
    if {$stages > 0} {
      delay_pin $iterm $stages "clock_pin_delay_[[$iterm getInst] getName]_$clock"
    }
  }
}
estimate_parasitics -placement
foreach clock [dict keys $partition_latency] {
  set target [pin_target $clock]
  foreach iterm [dict get $pins $clock] {
    set name "[[$iterm getInst] getName]/$clock"
    utl::info FLW 935 "$name at [format %.1f [pin_arrival $name $clock]] ps against [format %.1f $target] ps."
  }
}
global_connect
