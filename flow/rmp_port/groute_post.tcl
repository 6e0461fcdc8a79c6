# CLOCK LEAF SLEW
# A net whose slowest register clock pin is over the limit at SS on the global route's estimate
# gets its driver one buffer size up, in the same threshold voltage. At rmp_port-15 a leaf that
# the tree stage had left under 45 ps on placement estimates reached 60.006 ps at TT once routed.
set block [ord::get_db_block]
set sizes {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
global_route -start_incremental
set resized 0
foreach net [$block getNets] {
  set worst 0.0
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin ne ""} {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
          utl::error FLW 973 "No slew at [$iterm getName]."
        }
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  if {$driver eq {} || $worst <= $::env(GROUTE_CLOCK_SLEW)} {
    continue
  }
  set master [[$driver getMaster] getName]
  set index -1
  if {[regexp {^BUFx([0-9]+f?)_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
    set index [lsearch -exact $sizes $size]
  }
  if {$index < 0 || $index == [llength $sizes] - 1} {
    utl::warn FLW 971 "Clock net [$net getName] at [format %.1f $worst] ps at SS: its driver $master is not a buffer with a larger size."
    continue
  }
  set next BUFx[lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$vt
  # Through the timer, so that the estimated parasitics follow the new cell
  replace_cell [get_cells [$driver getName]] $next
  incr resized
  utl::info FLW 970 "Clock net [$net getName] at [format %.1f $worst] ps at SS: [$driver getName] from $master to $next."
}
utl::info FLW 972 "$resized clock net drivers sized up."

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock.rpt

# AFTER
# The stronger leaves move their registers' clock edges by a few ps, inside the hold margin; a
# second timing repair here stops with EST-0104 (inconsistent parasitics state)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
