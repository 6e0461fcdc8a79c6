source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# The flow's own SDC is read afresh, so that a name matching nothing shows as a warning here
with_output_to_variable sdc_log {read_sdc $::env(SDC_FILE)}
puts $sdc_log
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING STA-\d+.*not found} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# ENDPOINTS
# check_setup also lists the first stage of each reset synchronizer, whose only path is a
# set_max_delay from an asynchronous port with hold cut, so an endpoint passes when some
# setup path reaches it with a finite required time. Scan inputs without a driver wait for
# the chains and are counted apart.
estimate_parasitics -placement
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set unstitched 0
set chain_starts 0
set bounded 0
foreach line [split $unconstrained \n] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
    continue
  }
  set pin [get_pins -quiet $endpoint]
  if {[llength $pin] && [get_property $pin lib_pin_name] eq "SI" && [$pin net] eq "NULL"} {
    incr unstitched
    continue
  }

  # A chain's first SI hangs on its scan_in port's buffer, and the port's functional paths are
  # false. The SI behind a lockup latch takes the latch's half cycle. Shift mode times both
  # against scan_clk.
  if {[llength $pin] && [get_property $pin lib_pin_name] eq "SI"} {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set from_port [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]
    set driver_name [expr {$driver eq "" ? "" : [get_full_name [$driver instance]]}]
    if {$from_port || [string match scan_lockup_* $driver_name] || [string match scan_in_buffer_* $driver_name]} {
      incr chain_starts
      continue
    }
  }
  set paths [find_timing_paths -to $pin -path_delay max]
  if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e30} {
    incr bounded
    continue
  }
  lappend failures "unconstrained endpoint $endpoint"
}
puts "$bounded endpoints are timed by set_max_delay alone"
puts "$chain_starts scan inputs after a scan port or a lockup latch are left to shift mode"
if {$unstitched} {
  puts "NOT JUDGED $unstitched scan inputs, which have no driver until the chains are stitched"
}

# MACROS
# Every macro stands where the floorplan put it, inside the core, on the manufacturing grid, clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed by the floorplan"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend macros $name $box
}
puts "[expr {[llength $macros] / 2}] macros checked"

# SUPPLIES
# The connection rules are applied again, because timing-driven placement adds buffers.
# Cells are not on rows before detailed placement, so the grid is checked without them.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid of $net: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 930 "[llength $failures] flow checks failed on [file tail $::env(RESULTS_DIR)/3_3_place_gp.odb]."
}
puts "Flow checks passed: constraints, endpoints, macros and supplies."
