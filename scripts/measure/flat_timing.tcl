set measure_name flat_timing
source [file join [file dirname [info script]] load.tcl]

if {$measure_block ne "vettore_rmp"} {
  measure_stop flat "flat timing is read at the top, which holds the partitions"
}
load_design
set tag "$measure_mode $measure_corner"
set path_count 12

# SLACK
# Setup is judged at the slow corner and hold at every corner, in both modes
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value] || abs($value) > 1e12} {
    measure_stop flat-slack "cannot read a slack ($setup_wns $setup_tns $hold_wns $hold_tns, $tag)"
  }
}
set setup_figure [format "WNS %.1f ps, TNS %.1f ps (%s)" $setup_wns $setup_tns $tag]
if {$measure_corner eq "SS"} {
  measure_judge [expr {$setup_wns >= 0}] flat-setup $setup_figure
} else {
  measure_info flat-setup "$setup_figure, judged at SS only"
}
measure_judge [expr {$hold_wns >= 0}] flat-hold [format "WNS %.1f ps, TNS %.1f ps (%s)" $hold_wns $hold_tns $tag]

# RECEIVE CROSSINGS
# Each copy's paths between its rx_clk and core_clk, within the partition's bounds. Both ways
# must have a path, or the bounds in the flat session no longer meet the elastic buffer.
if {$measure_mode eq "func" && !([info exists measure_flat] && $measure_flat)} {
  measure_fail flat-receive "the partitions are read as Liberty views, which hide their receive crossings ($tag)"
} elseif {$measure_mode eq "func"} {
  set worst ""
  set missing {}
  foreach inst $partitions {
    set port [string range $inst end end]
    set figures {}
    foreach {from to} [list rx_clk$port core_clk core_clk rx_clk$port] {
      set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 1]
      if {![llength $ends]} {
        lappend missing "$from to $to"
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e12} {
        lappend missing "$from to $to"
        continue
      }
      lappend figures [format "%s to %s %.1f ps" $from $to $slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
    measure_info flat-receive "$inst: [join $figures {, }] ($tag)"
  }
  if {[llength $missing] || $worst eq ""} {
    measure_fail flat-receive "no bounded path for [join $missing {, }] ($tag)"
  } else {
    lassign $worst slack start finish
    set figure [format "worst %.1f ps from %s to %s (%s)" $slack $start $finish $tag]
    if {$measure_corner eq "SS"} {
      measure_judge [expr {$slack >= 0}] flat-receive $figure
    } else {
      measure_info flat-receive "$figure, judged at SS only"
    }
  }
}

# An unclocked start, such as a constant or an input without a delay, has no clock
proc clock_of {clock} {
  if {$clock in {"" NULL}} {
    return "unclocked"
  }
  return [get_property $clock full_name]
}

# PATHS ACROSS A PARTITION EDGE
# Every path through a pin of a partition copy, from the top into a copy, out of it, or from one copy to another
set edges {}
foreach inst $partitions {
  lappend edges {*}[get_pins $inst/*]
}
if {![llength $edges]} {
  measure_stop flat-edges "no partition pin found"
}
# Paths of one bus, or of one bus in each copy, are alike, so only the worst path of each such pair of
# start and end is listed
foreach side {max min} {
  set kind [dict get {max setup min hold} $side]
  set ends [find_timing_paths -through $edges -path_delay $side -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    measure_fail flat-edge-$kind "no constrained path crosses a partition edge ($tag)"
    continue
  }
  set listed [dict create]
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set bus_pair [regsub -all {\[\d+\]} [regsub -all {\m(u_port|mac)\d} "$start $finish" {\1*}] {[*]}]
    if {[dict exists $listed $bus_pair]} {
      continue
    }
    if {[dict size $listed] == $path_count} {
      break
    }
    dict set listed $bus_pair 1
    set launch [clock_of [get_property $end startpoint_clock]]
    set capture [clock_of [get_property $end endpoint_clock]]
    measure_info flat-edge-$kind [format "%.1f ps from %s (%s) to %s (%s), %s" \
      [get_property $end slack] $start $launch $finish $capture $tag]
  }
}
measure_close
