set measure_name scan_enable
source [file join [file dirname [info script]] load.tcl]

if {$measure_mode ne "shift"} {
  measure_stop scan-enable "scan_en is measured in shift mode, where the tester drives it"
}
load_design
set tag "$measure_mode $measure_corner"

# TESTER WINDOW
# The tester drives scan_en with the 4 ns that it takes on every other input in shift, which
# leaves the rest of the scan_clk period to its tree
set tester_delay 4000.0
set period [get_property [get_clocks scan_clk] period]
set window [expr {$period - $tester_delay}]

# SCAN ENABLE PINS
# Every SE pin of a scan flop or clock gate, and the scan_en pin of each partition copy that is
# read as its Liberty view. read_mode holds the flops' SE pins at 1, which is undone here so that
# scan_en's arrival reaches them.
set enables [get_pins -hierarchical -filter "lib_pin_name == SE" *]
set flop_enables {}
set gate_enables 0
foreach pin $enables {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr gate_enables
  } else {
    lappend flop_enables $pin
  }
}
if {[llength $flop_enables]} {
  unset_case_analysis $flop_enables
}
foreach inst $partitions {
  set pin [get_pins -quiet $inst/scan_en]
  if {[llength $pin] && ![get_property $pin is_hierarchical]} {
    lappend enables $pin
  }
}
if {![llength $enables]} {
  measure_stop scan-enable "no SE pin found ($tag)"
}

set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max $tester_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set mean [mean_clock_arrival scan_clk]
measure_info scan-enable-pins "[llength $flop_enables] scan flops, $gate_enables clock gates,\
 [expr {[llength $enables] - [llength $flop_enables] - $gate_enables}] partition pins ($tag)"

# SLACK AT EVERY PIN
set unconstrained {}
set late 0
set worst ""
set worst_hold ""
set worst_slew ""
foreach pin $enables {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e12} {
    lappend unconstrained [get_full_name $pin]
    continue
  }
  if {$slack < 0} {
    incr late
  }
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack $pin]
  }
  set hold [get_property $pin slack_min]
  if {[string is double -strict $hold] && abs($hold) < 1e12 && ($worst_hold eq "" || $hold < [lindex $worst_hold 0])} {
    set worst_hold [list $hold [get_full_name $pin]]
  }
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && ($worst_slew eq "" || $slew > [lindex $worst_slew 0])} {
    set worst_slew [list $slew [get_full_name $pin]]
  }
}
measure_judge [expr {![llength $unconstrained]}] scan-enable-timed \
  "[llength $unconstrained] of [llength $enables] pins without a setup check against scan_clk ([lrange $unconstrained 0 2]) ($tag)"
if {$worst eq ""} {
  measure_stop scan-enable "no pin has a setup check ($tag)"
}

# WORST PIN
# The arrival counts from the scan_en port, which the budget drives at the registers' mean clock arrival
lassign $worst slack pin
set arrival ""
foreach edge {rise fall} {
  set time [get_property $pin arrival_max_$edge]
  if {[string is double -strict $time] && abs($time) < 1e12 && ($arrival eq "" || $time > $arrival)} {
    set arrival $time
  }
}
if {$arrival eq ""} {
  measure_stop scan-enable "no arrival at [get_full_name $pin] ($tag)"
}
set arrival [expr {$arrival - $mean - $tester_delay}]
set figure [format "%.1f ps to the latest pin %s, slack %.1f ps, %d pins late, against the %.0f ps that the tester's %.0f ps leave of %.0f ps (%s)" \
  $arrival [get_full_name $pin] $slack $late $window $tester_delay $period $tag]
if {$measure_corner eq "SS"} {
  measure_judge [expr {$slack >= 0}] scan-enable $figure
} else {
  measure_info scan-enable "$figure, judged at SS only"
}
if {$worst_slew ne ""} {
  measure_info scan-enable-slew [format "worst %.1f ps at %s (%s)" {*}$worst_slew $tag]
}
if {$worst_hold ne ""} {
  measure_info scan-enable-hold [format "worst %.1f ps at %s, against the tester's 0 ps, not judged (%s)" {*}$worst_hold $tag]
}
measure_close
