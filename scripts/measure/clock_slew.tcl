set measure_name clock_slew
source [file join [file dirname [info script]] load.tcl]

if {!$measure_tree_built} {
  measure_stop clock-slew "stage $measure_stage has no clock tree"
}
load_design

set tag "$measure_mode $measure_corner"

# CLOCK NETS
# Every net that reaches a clock pin, from the root through buffers, gates and muxes to the sinks
set nets [dict create]
foreach pin [get_pins -hierarchical -filter "is_clock == 1 && is_hierarchical == 0" *] {
  set net [get_nets -of_objects $pin]
  dict set nets [get_full_name $net] $net
}
if {![dict size $nets]} {
  measure_stop clock-slew "no clock net found ($tag)"
}

# SLEW AGAINST LIMIT
# The limit at each pin is the one OpenSTA checks, the SDC's max transition where it sets one and
# the Liberty's otherwise, the tighter of the two where both apply.
set measured [dict create]
set objects [dict create]
dict for {name net} $nets {
  set net_pins [get_pins -of_objects $net]
  foreach pin $net_pins {
    dict set objects [get_full_name $pin] $pin
  }
  set count [llength $net_pins]
  sta::redirect_string_begin
  report_check_types -max_slew -verbose -net $net -max_count [expr {max($count, 1)}]
  set report [sta::redirect_string_end]
  set blocks [regexp -all -inline {Pin (\S+) [\^v]\s+max slew\s+(-?[\d.]+)\s+slew\s+(-?[\d.]+)\s+-+\s+Slack\s+(-?[\d.]+)} $report]
  set lines [regexp -all {Pin } $report]
  if {[llength $blocks] != 5 * $lines} {
    measure_stop clock-slew "cannot read the slew report of net $name: [string range $report 0 300]"
  }
  foreach {all pin limit slew slack} $blocks {
    dict set measured $pin [list $slew $limit]
  }
}

# Every clock pin must have been read, or its slew went unchecked. A macro's clock pin takes its Liberty's default.
set unread {}
set from_macros 0
foreach pin [get_pins -hierarchical -filter "is_clock == 1 && is_hierarchical == 0" *] {
  set name [get_full_name $pin]
  if {[dict exists $measured $name]} {
    continue
  }
  set limit [macro_slew_limit [get_property [get_cells -of_objects $pin] ref_name]]
  set slew [get_property $pin slew_max]
  if {$limit eq "" || ![string is double -strict $slew]} {
    lappend unread $name
    continue
  }
  dict set objects $name $pin
  dict set measured $name [list $slew $limit]
  incr from_macros
}
measure_judge [expr {![llength $unread]}] clock-pins \
  "[dict size $measured] tree pins read, $from_macros of them macro pins at their Liberty default,\
 [llength $unread] clock pins without a slew limit ([lrange $unread 0 2]) ($tag)"

# BY CLOCK
set by_clock [dict create]
dict for {name figures} $measured {
  set pin [expr {[dict exists $objects $name] ? [dict get $objects $name] : [get_pins $name]}]
  set clocks [clock_names $pin]
  if {![llength $clocks]} {
    set clocks {(none)}
  }
  foreach clock $clocks {
    dict lappend by_clock $clock [list $name {*}$figures]
  }
}
dict for {clock pins} $by_clock {
  set over {}
  set worst ""
  foreach entry $pins {
    lassign $entry name slew limit
    if {$slew > $limit} {
      lappend over $entry
    }
    if {$worst eq "" || $limit - $slew < [lindex $worst 2] - [lindex $worst 1]} {
      set worst $entry
    }
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    lassign $entry name slew limit
    measure_info $clock-over [format "%s %.1f ps, limit %.1f ps" $name $slew $limit]
  }
  lassign $worst name slew limit
  measure_judge [expr {![llength $over]}] $clock-slew \
    [format "%d of %d pins over their limit, worst %.1f ps against %.1f ps at %s (%s)" \
      [llength $over] [llength $pins] $slew $limit $name $tag]
}
measure_close
