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
