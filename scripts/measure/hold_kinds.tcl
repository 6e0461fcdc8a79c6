set measure_name hold_kinds
source [file join [file dirname [info script]] load.tcl]

if {!$measure_tree_built} {
  measure_stop hold-kinds "stage $measure_stage has ideal clocks"
}
load_database
estimate_wires

# The stage's own constraints as the flow wrote them, with scan_en free, so that scan hops are
# timed as the flow's hold repair sees them
source /opt/signoff/sdc.tcl
read_sdc [require_file [results_of $measure_block]/$measure_stage.sdc]
apply_fault
measure_info session "$measure_block $measure_stage $measure_corner, the stage's own SDC"

# CLOCK ARRIVALS AND CHAINS
set arrival [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict set arrival [get_full_name [$pin instance]] [expr {$seconds * 1e12}]
    }
  }
}

# Each element's predecessor in its chain, by the timer's names
set chain_file [require_file [results_of $measure_block]/scan_chains.txt]
set predecessor [dict create]
set file [open $chain_file]
set previous {}
set previous_chain {}
while {[gets $file line] >= 0} {
  if {![regexp {^([0-9]+) [0-9]+ (\S+) \S+ \S+$} $line -> chain name]} {
    measure_stop chains "unreadable line in $chain_file: $line"
  }
  set name [string map {\\ {}} $name]
  if {$chain eq $previous_chain} {
    dict set predecessor $name $previous
  }
  set previous $name
  set previous_chain $chain
}
close $file

proc unit_of {name} {
  set slash [string first / $name]
  return [expr {$slash < 0 ? "top level" : [string range $name 0 $slash-1]}]
}

# KINDS
# Scan hops end on SI and start at the chain's previous element; functional paths end on a
# flop's D. Partition and macro pins, clock gates and ports are kinds of their own.
set limit 500000
set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count $limit -endpoint_path_count 1]
measure_judge [expr {[llength $ends] < $limit}] endpoints "[llength $ends] failing hold endpoints read, limit $limit"

set kinds [dict create]
set pairs [dict create]
set unsorted {}
foreach path_end $ends {
  set end_pin [get_property $path_end endpoint]
  set start_pin [get_property $path_end startpoint]
  set slack [expr {[$path_end slack] * 1e12}]
  set end_name [get_full_name $end_pin]
  set start_name [get_full_name $start_pin]
  set start_cell [expr {[get_property $start_pin is_port] ? "" : [get_full_name [get_cells -of_objects $start_pin]]}]

  if {[get_property $end_pin is_port]} {
    set kind "output port"
  } else {
    set cell [get_cells -of_objects $end_pin]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set pin_name [get_property $end_pin lib_pin_name]
    if {[string match SDF* $master] && $pin_name eq "SI"} {
      set from_chain [expr {[dict exists $predecessor $cell_name] && [dict get $predecessor $cell_name] eq $start_cell}]
      set kind [expr {$from_chain ? "scan hop" : "scan input off the chain order"}]
    } elseif {[string match SDF* $master] && $pin_name eq "D"} {
      set kind "functional D"
    } elseif {[string match SDF* $master]} {
      set kind "flop $pin_name"
    } elseif {[string match fake* $master]} {
      set kind "macro pin"
    } elseif {$master eq "rmp_port"} {
      set kind "partition pin"
    } elseif {[string match ICG* $master]} {
      set kind "clock gate"
    } elseif {[string match DLL* $master]} {
      set kind "lockup latch"
    } else {
      set kind other
      lappend unsorted $end_name
    }
  }
  dict lappend kinds $kind $slack

  # Units and clock arrival difference of the functional and pin kinds
  if {$kind in {"functional D" "macro pin" "partition pin" "clock gate"}} {
    # A port counts by its bus, a partition copy as a unit of its own
    set from [expr {$start_cell eq "" ? "port [regsub {\[[0-9]+\]$} $start_name {}]" : [unit_of $start_cell]}]
    set to [expr {$kind eq "partition pin" ? $cell_name : [unit_of $cell_name]}]
    set skew {}
    if {$start_cell ne "" && [dict exists $arrival $start_cell] && [dict exists $arrival $cell_name]} {
      set skew [expr {[dict get $arrival $cell_name] - [dict get $arrival $start_cell]}]
    }
    dict lappend pairs [list $kind $from $to] [list $slack $skew]
  }
}
measure_judge [expr {[llength $unsorted] == 0}] kinds "[llength $unsorted] endpoints of no known kind ([lrange $unsorted 0 2])"

# REPORT
proc summary {values} {
  set sum 0.0
  set worst 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
    set worst [expr {min($worst, $value)}]
  }
  return [format "%d endpoints, worst %.1f ps, total %.1f ns" [llength $values] $worst [expr {$sum / 1000.0}]]
}

set all {}
foreach kind [lsort [dict keys $kinds]] {
  measure_info "kind $kind" [summary [dict get $kinds $kind]]
  lappend all {*}[dict get $kinds $kind]
}
measure_info "kind all" [summary $all]

set ranked {}
dict for {key entries} $pairs {
  set slacks {}
  set skews {}
  foreach entry $entries {
    lassign $entry slack skew
    lappend slacks $slack
    if {$skew ne ""} {
      lappend skews $skew
    }
  }
  set total [tcl::mathop::+ 0.0 {*}$slacks]
  set text [summary $slacks]
  if {[llength $skews] > 0} {
    set skews [lsort -real $skews]
    append text [format ", capture clock later by %.0f / %.0f / %.0f ps (min / median / max)" \
      [lindex $skews 0] [lindex $skews [expr {[llength $skews] / 2}]] [lindex $skews end]]
  }
  lappend ranked [list $total "[lindex $key 0]: [lindex $key 1] to [lindex $key 2]" $text]
}
foreach entry [lsort -real -index 0 $ranked] {
  measure_info "units [lindex $entry 1]" [lindex $entry 2]
}
measure_close
