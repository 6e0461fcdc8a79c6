source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# CELLS BY UNIT
# A unit is the first level of hierarchy below the block. Macros are counted apart, and
# each flop's growth to its scan twin is added up for the floorplan.
set cells {}
set flops {}
set areas {}
set macro_area 0.0
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$inst getName]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(own)"}]
  if {![dict exists $cells $unit]} {
    dict set cells $unit 0
    dict set flops $unit 0
    dict set areas $unit 0.0
  }
  dict incr cells $unit
  dict set areas $unit [expr {[dict get $areas $unit] + [master_area $master]}]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    dict incr flops $unit
    set twin [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}

set report [open $::env(REPORTS_DIR)/synth_units.txt w]
puts $report [format "%-30s %8s %8s %10s" unit cells flops area_um2]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [lsort [dict keys $cells]] {
  puts $report [format "%-30s %8d %8d %10.1f" $unit [dict get $cells $unit] [dict get $flops $unit] [dict get $areas $unit]]
  incr total_cells [dict get $cells $unit]
  incr total_flops [dict get $flops $unit]
  set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $report [format "%-30s %8d %8d %10.1f" total $total_cells $total_flops $total_area]
puts $report [format "%-30s %8s %8s %10.1f" "macros" "" "" $macro_area]
puts $report [format "%-30s %8s %8s %10.1f" "scan flops add" "" "" $scan_growth]
puts $report "planned $::env(PLANNED_CELLS) cells, synthesized [format %.2f [expr {double($total_cells) / $::env(PLANNED_CELLS)}]] times that"
close $report
puts [exec cat $::env(REPORTS_DIR)/synth_units.txt]
