# DATABASE
if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "FAIL rule slvt-share (no readable database in CHECK_DB)"
  puts "0 passed, 1 failed"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set limit 0.25

# COUNT BY FLAVOUR
# Taps, end caps and fillers carry no logic and are left out, as are the macros.
set count [dict create R 0 L 0 SL 0 SRAM 0]
set area [dict create R 0.0 L 0.0 SL 0.0 SRAM 0.0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr count $flavour
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set area $flavour [expr {[dict get $area $flavour] + $cell_area}]
}

set cells [tcl::mathop::+ {*}[dict values $count]]
set total_area [tcl::mathop::+ {*}[dict values $area]]
if {[llength $unknown] || !$cells} {
  puts "FAIL rule slvt-share (cannot evaluate: $cells cells, [llength $unknown] of unknown flavour: [lrange [lsort -unique $unknown] 0 4])"
  puts "0 passed, 1 failed"
  exit 1
}

# REPORT
puts "[$block getName]: $::env(CHECK_DB)"
puts [format "%-8s %8s %7s %10s %7s" flavour cells share "area um2" share]
foreach flavour {SL L R SRAM} {
  puts [format "%-8s %8d %6.1f%% %10.1f %6.1f%%" $flavour [dict get $count $flavour] \
    [expr {100.0 * [dict get $count $flavour] / $cells}] [dict get $area $flavour] \
    [expr {100.0 * [dict get $area $flavour] / $total_area}]]
}

# JUDGE
# The limit is on the share of cells by count, and the area share is given beside it.
set share [expr {double([dict get $count SL]) / $cells}]
set area_share [expr {[dict get $area SL] / $total_area}]
set figure [format "%.1f%% of %d cells, %.1f%% of %.0f um2" [expr {100 * $share}] $cells \
  [expr {100 * $area_share}] $total_area]
if {$share > $limit} {
  puts "FAIL rule slvt-share SLVT at most 25% of cells ($figure)"
  puts "0 passed, 1 failed"
  exit 1
}
puts "PASS rule slvt-share SLVT at most 25% of cells ($figure)"
puts "1 passed, 0 failed"
