source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set report_file $::env(REPORTS_DIR)/groute_cuts.txt
global_route -allow_congestion -verbose -congestion_iterations $::env(GROUTE_ITERATIONS) \
  -congestion_report_file $::env(REPORTS_DIR)/groute_congestion.rpt

# OVERFLOW AT THE CUTS
# Every signal that runs east-west crosses the vertical lines beside the centre column. For
# each horizontal layer, sum the global router's capacity and usage over the column of
# gcells that each line passes through.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set columns [$grid getGridX]
set rows [llength [$grid getGridY]]

proc column_at {columns x} {
  set index 0
  foreach left $columns {
    if {$left > $x} {
      break
    }
    set column $index
    incr index
  }
  return $column
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rmp_port"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set cuts {}
if {[llength $partitions] == 8} {
  set west [$block findInst [lindex $partitions 3]]
  set east [$block findInst [lindex $partitions 4]]
  lappend cuts "west of centre" [expr {[[$west getBBox] xMax] + 1}]
  lappend cuts "east of centre" [expr {[[$east getBBox] xMin] - 1}]
} else {
  lappend cuts "middle" [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
}

set report [open $report_file w]
puts $report [format "%-16s %-6s %9s %9s %9s" cut layer capacity usage overflow]
foreach {name x} $cuts {
  set column [column_at $columns $x]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} {
      continue
    }
    if {[$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
      continue
    }
    set capacity 0
    set usage 0
    set overflow 0
    for {set row 0} {$row < $rows} {incr row} {
      set cell_capacity [$grid getCapacity $layer $column $row]
      set cell_usage [$grid getUsage $layer $column $row]
      set capacity [expr {$capacity + $cell_capacity}]
      set usage [expr {$usage + $cell_usage}]
      set overflow [expr {$overflow + max(0, $cell_usage - $cell_capacity)}]
    }
    puts $report [format "%-16s %-6s %9.0f %9.0f %9.0f" $name [$layer getName] $capacity $usage $overflow]
  }
  puts $report "  at x = [ord::dbu_to_microns $x] um"
}
close $report
puts [exec cat $report_file]

orfs_write_db $::env(RESULTS_DIR)/3_groute.odb
