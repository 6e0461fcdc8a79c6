# VERDICTS
set measure_passed 0
set measure_failed 0

proc measure_pass {item figure} {
  incr ::measure_passed
  puts "PASS $item $figure"
}

proc measure_fail {item figure} {
  incr ::measure_failed
  puts "FAIL $item $figure"
}

proc measure_judge {ok item figure} {
  if {$ok} {
    measure_pass $item $figure
  } else {
    measure_fail $item $figure
  }
}

proc measure_info {item figure} {
  puts "INFO $item $figure"
}

# The closing line is what make reads, so a session that stops early never passes
proc measure_close {} {
  puts "$::measure_name: $::measure_passed passed, $::measure_failed failed"
  exit [expr {$::measure_failed > 0}]
}

proc measure_stop {item reason} {
  measure_fail $item $reason
  measure_close
}

# SETTINGS
foreach variable {MEASURE_BLOCK MEASURE_FLOW MEASURE_STAGE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    measure_stop inputs "$variable is not set"
  }
}
set measure_block $::env(MEASURE_BLOCK)
set measure_stage $::env(MEASURE_STAGE)
set measure_corner [expr {[info exists ::env(MEASURE_CORNER)] ? $::env(MEASURE_CORNER) : "TT"}]
set measure_mode [expr {[info exists ::env(MEASURE_MODE)] ? $::env(MEASURE_MODE) : "func"}]
set measure_root [pwd]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
if {$measure_block ni {rmp_port vettore_rmp}} {
  measure_stop inputs "unknown block $measure_block"
}
if {$measure_corner ni {SS TT FF}} {
  measure_stop inputs "unknown corner $measure_corner"
}
if {$measure_mode ni {func shift}} {
  measure_stop inputs "unknown mode $measure_mode"
}

proc results_of {block} {
  return $::env(MEASURE_FLOW)/$block/results/asap7/$block/base
}

# A stage before the clock tree has ideal clocks, so latencies and tree slews mean nothing there
set measure_tree_built [expr {![regexp {^[123]_} $measure_stage]}]
set measure_routed [expr {$measure_stage eq "6_final"}]

proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    if {$::measure_routed} {
      measure_stop inputs "$path is missing or empty: the routed layout of this level does not exist yet"
    }
    measure_stop inputs "$path is missing or empty"
  }
  return $path
}

# LIBERTY
# One corner a session. Standard cells come first, so that the session's units are the kit's ps and fF.
proc read_corner_libraries {} {
  foreach flavour {R L SL} {
    foreach family {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
      set name asap7sc7p5t_[format $family ${flavour}VT_${::measure_corner}_nldm]
      read_liberty [require_file $::platform_dir/lib/NLDM/$name]
    }
  }

  # The macros have typical views only, which the SDC derates by 10%
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256 fakeregfile_64x64} {
    set ::macro_library($macro) [require_file $::platform_dir/lib/NLDM/$macro.lib]
    read_liberty $::macro_library($macro)
  }
  set_cmd_units -time ps -capacitance fF
}

# OpenSTA applies no default_max_transition to a macro's input pins, so it is read from the macro's Liberty
proc macro_slew_limit {cell_name} {
  if {![info exists ::macro_library($cell_name)]} {
    return ""
  }
  set file [open $::macro_library($cell_name)]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1(ns|ps)"} $text -> unit] || ![regexp {default_max_transition\s*:\s*([\d.]+)} $text -> limit]} {
    return ""
  }
  return [expr {$unit eq "ns" ? 1000.0 * $limit : $limit}]
}

# PARTITION COPIES
# The top holds the partition eight times, as u_port0 to u_port7
proc partition_instances {} {
  set found {}
  foreach inst [get_cells -filter "ref_name == rmp_port" *] {
    lappend found [get_full_name $inst]
  }
  return [lsort $found]
}

proc check_partition_names {} {
  set found [partition_instances]
  set expected {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}
  measure_judge [expr {$found eq $expected}] partitions "instances of rmp_port: $found"
}

# NETLIST
# The top is read flat, the partition's netlist for each copy and its parasitics by -path
proc load_netlists {} {
  read_corner_libraries
  set partition [require_file [results_of rmp_port]/$::measure_stage.v]
  read_verilog $partition
  if {$::measure_block eq "vettore_rmp"} {
    read_verilog [require_file [results_of vettore_rmp]/$::measure_stage.v]
  }
  link_design $::measure_block
  set ::partitions [expr {$::measure_block eq "vettore_rmp" ? [partition_instances] : {}}]
  set ::measure_flat [expr {$::measure_block eq "vettore_rmp"}]

  if {$::measure_routed} {
    if {$::measure_block eq "vettore_rmp"} {
      set partition_spef [require_file [results_of rmp_port]/6_final.spef]
      foreach inst [partition_instances] {
        read_spef -path $inst $partition_spef
      }
    }
    read_spef [require_file [results_of $::measure_block]/6_final.spef]
  } else {
    measure_info parasitics "none: stage $::measure_stage is read as a netlist without wires"
  }
}

# DATABASE
# A database before routing gets its wires estimated from placement, with the flow's own layer figures
proc load_database {} {
  read_corner_libraries
  if {$::measure_block eq "vettore_rmp"} {
    set view [dict get {SS slow TT typical FF fast} $::measure_corner]
    read_liberty [require_file [results_of rmp_port]/rmp_port_$view.lib]
  }
  read_db [require_file [results_of $::measure_block]/$::measure_stage.odb]
  set ::partitions [expr {$::measure_block eq "vettore_rmp" ? [partition_instances] : {}}]
}

proc estimate_wires {} {
  if {$::measure_routed} {
    read_spef [require_file [results_of $::measure_block]/6_final.spef]
    return
  }
  set ::env(PLATFORM_DIR) $::platform_dir
  source $::measure_root/flow/lib/rc.tcl
  estimate_parasitics -placement
  measure_info parasitics "estimated from the placement of stage $::measure_stage, so every figure is an estimate"
}

# FAULT
# A fault case edits the design after its constraints are read, so it can pick objects by clock.
# OpenSTA's network edits return 0 instead of raising an error, so each one goes through edit.
proc edit {args} {
  set result [{*}$args]
  if {$result in {0 NULL ""}} {
    error "fault case: '$args' changed nothing"
  }
  return $result
}

proc apply_fault {} {
  if {[info exists ::env(MEASURE_FAULT)] && $::env(MEASURE_FAULT) ne ""} {
    uplevel #0 [list source [require_file $::env(MEASURE_FAULT)]]
    measure_info fault "[file tail $::env(MEASURE_FAULT)] applied"
  }
}

# CONSTRAINTS
proc read_mode {} {
  if {$::measure_tree_built} {
    set ::clock_tree_built 1
  }
  cd $::measure_root
  source [require_file constraints/$::measure_block.$::measure_mode.sdc]

  # Read flat, the partitions' receive crossings need the bounds of the partition's own SDC
  if {[info exists ::measure_flat] && $::measure_flat && $::measure_mode eq "func"} {
    source [require_file constraints/vettore_rmp.flat.sdc]
    measure_info receive-crossings "[llength $receive_exceptions] exceptions of the partition on each of rx_clk0 to rx_clk7"
  }
  if {$::measure_tree_built} {
    set_propagated_clock [all_clocks]
  }

  # OpenSTA passes no rising edge through an ICG whose SE is held at 1, which leaves every gated branch
  # unclocked in shift. The case analysis therefore moves from the scan_en port to the scan flops' SE pins.
  if {$::measure_mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set enables [get_pins -hierarchical -filter "lib_pin_name == SE" *]
    set flop_enables {}
    foreach pin $enables {
      if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend flop_enables $pin
      }
    }
    set_case_analysis 1 $flop_enables
    measure_info scan_en "held at 1 on [llength $flop_enables] scan flop SE pins and free at [expr {[llength $enables] - [llength $flop_enables]}] clock gates"
  }
  measure_info session "$::measure_block $::measure_stage $::measure_mode $::measure_corner"
}

# Unannotated nets in a routed session would be timed without wires
proc check_annotation {} {
  if {!$::measure_routed} {
    return
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    measure_stop parasitics "cannot read the annotation report: [string range $report 0 200]"
  }

  # Outputs that drive nothing have no wire to annotate: the tree's dummy loads and unused SRAM data bits
  set floating 0
  set loaded {}
  # A driver's line has one leading space; the loads listed under a partly annotated one have more
  foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    # A top input port drives the top net of its own name
    set pin [get_pins -quiet $name]
    if {[llength $pin] > 0} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] > 0} {
      set net [get_nets -quiet $name]
    } else {
      measure_stop parasitics "cannot find the unannotated driver $name"
    }
    if {[llength $net] == 0
        || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] == 0} {
      incr floating
      continue
    }
    lappend loaded $name
  }
  if {$floating + [llength $loaded] != $missing + $partial} {
    measure_stop parasitics "listed [expr {$floating + [llength $loaded]}] unannotated drivers, counted [expr {$missing + $partial}]"
  }
  measure_info floating "$floating unannotated drivers whose outputs drive nothing"
  measure_judge [expr {[llength $loaded] == 0}] parasitics \
    "[llength $loaded] loaded drivers without parasitics or partly without ([lrange $loaded 0 4])"
}

# SINKS
# Register clock pins and the macros' clock pins. Clock gates and muxes are part of the tree, not sinks.
proc memory_clock_pins {} {
  set found {}
  foreach cell [get_lib_cells */*] {
    if {![get_property $cell is_memory]} {
      continue
    }
    set name [get_property $cell name]
    foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $name" *] {
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock]} {
          lappend found $pin
        }
      }
    }
  }
  return $found
}

proc clock_sinks {} {
  return [concat [all_registers -clock_pins] [memory_clock_pins]]
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_property $clock full_name]
  }
  return [lsort -unique $names]
}

# The partition copy that holds an object, or "" for the top's own
proc partition_of {name} {
  foreach inst $::partitions {
    if {[string first "$inst/" $name] == 0} {
      return $inst
    }
  }
  return ""
}

# DESIGN
# MEASURE_SOURCE picks the flat netlists (sta) or one level's database (openroad)
proc load_design {} {
  set source [expr {[info exists ::env(MEASURE_SOURCE)] ? $::env(MEASURE_SOURCE) : "netlist"}]
  if {$source eq "database"} {
    load_database
    estimate_wires
  } elseif {$source eq "netlist"} {
    load_netlists
  } else {
    measure_stop inputs "unknown MEASURE_SOURCE $source"
  }
  if {$::measure_block eq "vettore_rmp"} {
    check_partition_names
  }
  read_mode
  apply_fault
  check_annotation
}
