# TREE NETS WITHOUT THEIR RULE
# The tree builder gives its root nets a double-spacing rule. At vettore_rmp-10 the global
# router, finding overflow, then took the rule off a few dozen of them at a time and routed
# again, five times in 50 minutes with 412 nets done. Every tree net but the trunk's own is
# routed at the default rule from the start.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {[[$net getNonDefaultRule] getName] eq "clock_trunk_2w2s"} {
    continue
  }
  $net setNonDefaultRule NULL
  incr cleared
}
utl::info FLW 939 "Default rule on $cleared tree nets."

# TAPS ON THE SITE GRID
# trunk.tcl holds each core_clk tap FIRM at the centre of its sinks, which is off the site grid,
# and the legalizer leaves FIRM cells where they are: at vettore_rmp-15, 23 of the 25 taps
# failed the placement check here (DPL-0006), and put on the nearest site two of them overlapped
# a cell or left the rows. The tree is built by now, so the taps are legalized with the rest.
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    lappend taps $inst
  }
}
utl::info FLW 949 "[llength $taps] FIRM clock taps legalized with the other cells."

# STRAY CELLS UNDER THE PARTITIONS
# The rows of the south margin are there for the MAC port buffers, the tx_clk trunk and the
# scan_en string, all of which reach a port, a partition pin or a clock net, directly or through
# other margin cells. Placement also legalized a few band cells into the margin (at
# vettore_rmp-13 a band stage's inverter and its repeater under u_port3), whose nets then crossed
# the partition, where the top has only M7, and overflowed 236 gcells. Those go to the band above.
set ::partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::partition_boxes [$inst getBBox]
  }
}
set ::margin_top [[lindex $::partition_boxes 0] yMin]
set band_south [[lindex $::partition_boxes 0] yMax]

proc under_partition {inst} {
  lassign [$inst getLocation] x y
  foreach box $::partition_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y < $::margin_top} {
      return 1
    }
  }
  return 0
}

# Margin cells and the margin cells next to each
set margin {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [lindex [$inst getLocation] 1] < $::margin_top} {
    dict set margin $inst {}
  }
}
set anchored {}
dict for {inst unused} $margin {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      dict set anchored $inst 1
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[[$other_inst getMaster] isBlock]} {
        dict set anchored $inst 1
      } elseif {$other_inst ne $inst && [dict exists $margin $other_inst]} {
        dict lappend margin $inst $other_inst
      }
    }
  }
}

# Anchors reach their margin neighbours
set queue [dict keys $anchored]
while {[llength $queue]} {
  set queue [lassign $queue inst]
  foreach next [dict get $margin $inst] {
    if {![dict exists $anchored $next]} {
      dict set anchored $next 1
      lappend queue $next
    }
  }
}

set moved 0
dict for {inst unused} $margin {
  if {[dict exists $anchored $inst] || ![under_partition $inst]} {
    continue
  }
  utl::info FLW 947 "[$inst getName] moves from the margin under a partition to the band."
  $inst setLocation [lindex [$inst getLocation] 0] [expr {$band_south + [ord::microns_to_dbu 1.0]}]
  incr moved
}
detailed_placement
check_placement
foreach inst $taps {
  $inst setPlacementStatus FIRM
}
utl::info FLW 948 "$moved stray cells moved out of the margin under the partitions."

# NO INCREMENTAL ROUTE
# With SKIP_INCREMENTAL_REPAIR = 1 and RECOVER_POWER = 0 the stock script changes nothing
# between its incremental start and end after the first route. At vettore_rmp-10 that end
# stopped on the overflow the first route had kept (GRT-0116), so both calls are skipped.
rename ::global_route ::global_route_stock
proc ::global_route {args} {
  if {"-start_incremental" in $args || "-end_incremental" in $args} {
    utl::info FLW 946 "Incremental global route skipped: nothing changed since the first route."
    return
  }
  ::global_route_stock {*}$args
}
