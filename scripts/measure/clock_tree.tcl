set measure_name clock_tree
source [file join [file dirname [info script]] load.tcl]

if {!$measure_tree_built} {
  measure_stop clock-tree "stage $measure_stage has no clock tree, so no latency can be read"
}
load_design

set insertion_limit 595.0
set core_skew_limit 100.0
set partition_skew_limit 80.0
set tag "$measure_mode $measure_corner"

# The latency is taken midway between the early and the late arrival, so that the SDC's 5% derates do not widen it
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# The latest and the earliest of a list of {time pin} pairs, and the spread between them
proc spread_of {arrivals} {
  set sorted [lsort -real -index 0 $arrivals]
  lassign [lindex $sorted 0] early_time early_name
  lassign [lindex $sorted end] late_time late_name
  return [list $late_time $late_name $early_time $early_name [expr {$late_time - $early_time}]]
}

# PARTITION CLOCK PINS
# A clock's arrival at a pin of a partition copy, read at the first cells inside the copy
proc pin_arrival {inst port clock} {
  set loads {}
  set pins [[get_pins $inst/$port] connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load] && [string first "$inst/" [get_full_name $other]] == 0} {
      lappend loads $other
    }
  }
  $pins finish
  set times {}
  foreach load $loads {
    if {$clock in [clock_names $load] && [set time [latency $load]] ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return [list "" [llength $loads]]
  }
  return [list [tcl::mathfunc::max {*}$times] [llength $loads]]
}

# SHIFT MODE
# scan_clk at the 24 partition clock pins
if {$measure_mode eq "shift"} {
  if {$measure_block ne "vettore_rmp"} {
    measure_stop shift-arrival "the partition clock pins are measured at the top"
  }
  set arrivals {}
  set expected 0
  foreach inst $partitions {
    foreach port {core_clk tx_clk rx_clk} {
      if {$port ne "rx_clk"} {
        incr expected
      }
      lassign [pin_arrival $inst $port scan_clk] time loads
      if {$time eq ""} {
        measure_info shift-arrival "$inst/$port none ($loads loads inside, no scan_clk)"
        continue
      }
      lappend arrivals [list $time $inst/$port]
      measure_info shift-arrival [format "%s %.1f ps" $inst/$port $time]
    }
  }

  # The receive pins are held low in shift, where each copy's receive mux takes its tx_clk pin
  set clocked [llength [lsearch -all -not -glob -index 1 $arrivals */rx_clk]]
  measure_judge [expr {$clocked == $expected && $expected == 16}] shift-arrival \
    "$clocked of $expected core_clk and tx_clk pins of the partitions carry scan_clk ($tag)"
  if {[llength $arrivals]} {
    lassign [spread_of $arrivals] late_time late_name early_time early_name spread
    measure_info shift-spread [format "%.1f ps over %d pins, from %.1f ps at %s to %.1f ps at %s (%s)" \
      $spread [llength $arrivals] $early_time $early_name $late_time $late_name $tag]
  }
  measure_close
}

# TRUNKS
# The top's core_clk and tx_clk trunks end at one insertion target at every partition pin
if {$measure_block eq "vettore_rmp"} {
  foreach port {core_clk tx_clk} {
    set arrivals {}
    foreach inst $partitions {
      lassign [pin_arrival $inst $port $port] time loads
      if {$time eq ""} {
        measure_fail $port-trunk "$inst/$port has no $port arrival ($loads loads inside)"
        continue
      }
      lappend arrivals [list $time $inst/$port]
    }
    if {[llength $arrivals]} {
      lassign [spread_of $arrivals] late_time late_name early_time early_name spread
      measure_info $port-trunk [format "%.1f to %.1f ps at the %d partition pins, from %s to %s (%s)" \
        $early_time $late_time [llength $arrivals] $early_name $late_name $tag]
    }
  }
}

# FUNCTIONAL MODE
# Every sink's latency, grouped by clock and by the partition copy that holds it
set groups [dict create]
set unclocked {}
set sinks [clock_sinks]
foreach pin $sinks {
  set name [get_full_name $pin]
  set clocks [clock_names $pin]
  set time [latency $pin]
  if {![llength $clocks] || $time eq ""} {
    lappend unclocked $name
    continue
  }
  foreach clock $clocks {
    dict lappend groups [list $clock [partition_of $name]] [list $time $name]
  }
}
measure_judge [expr {[llength $unclocked] == 0}] sinks \
  "[llength $unclocked] of [llength $sinks] register and macro clock pins without a clock ([lrange $unclocked 0 2])"

proc arrivals_of {clock_pattern {partition *}} {
  set found {}
  dict for {key arrivals} $::groups {
    lassign $key clock holder
    if {[string match $clock_pattern $clock] && [string match $partition $holder]} {
      lappend found {*}$arrivals
    }
  }
  return $found
}

# CORE CLOCK THROUGH THE HIERARCHY
# At the partition the latency counts from its own core_clk pin, and the top adds its trunk
set core [arrivals_of core_clk]
if {![llength $core]} {
  measure_stop core_clk "no sink is clocked by core_clk"
}
lassign [spread_of $core] late_time late_name early_time early_name spread
measure_judge [expr {$late_time <= $insertion_limit}] core_clk-insertion \
  [format "%.1f ps at %s, at most %.0f ps (%d sinks, %s)" $late_time $late_name $insertion_limit [llength $core] $tag]
measure_judge [expr {$spread <= $core_skew_limit}] core_clk-skew \
  [format "%.1f ps, from %.1f ps at %s to %.1f ps at %s, at most %.0f ps (%s)" \
    $spread $early_time $early_name $late_time $late_name $core_skew_limit $tag]

# TRANSMIT AND RECEIVE CLOCKS IN EACH PARTITION
set holders [expr {$measure_block eq "vettore_rmp" ? $partitions : {""}}]
foreach holder $holders {
  set index [expr {$holder eq "" ? "" : [string range $holder end end]}]
  set label [expr {$holder eq "" ? $measure_block : $holder}]
  foreach clock [list tx_clk rx_clk$index] {
    set arrivals [arrivals_of $clock $holder]
    if {![llength $arrivals]} {
      measure_fail $clock-skew "$label: no sink is clocked by $clock"
      continue
    }
    lassign [spread_of $arrivals] late_time late_name early_time early_name spread
    measure_judge [expr {$spread <= $partition_skew_limit}] $clock-skew \
      [format "%s %.1f ps, from %.1f ps at %s to %.1f ps at %s, at most %.0f ps (%d sinks, %s)" $label \
        $spread $early_time $early_name $late_time $late_name $partition_skew_limit [llength $arrivals] $tag]
  }
}

# OTHER CLOCKS
dict for {key arrivals} $groups {
  lassign $key clock holder
  if {$clock eq "core_clk" || ($holder ne "" && [regexp {^(tx_clk|rx_clk\d*)$} $clock])} {
    continue
  }
  if {$holder eq "" && $measure_block eq "rmp_port" && [regexp {^(tx_clk|rx_clk)$} $clock]} {
    continue
  }
  lassign [spread_of $arrivals] late_time late_name early_time early_name spread
  measure_info $clock-latency [format "%s %.1f to %.1f ps over %d sinks (%s)" \
    [expr {$holder eq "" ? $measure_block : $holder}] $early_time $late_time [llength $arrivals] $tag]
}
measure_close
