set measure_name hold_buffers
source [file join [file dirname [info script]] load.tcl]

if {!$measure_tree_built} {
  measure_stop hold-share "stage $measure_stage comes before hold repair"
}
load_database
apply_fault
read_mode

set block [ord::get_db_block]
set limit 0.10
set trace_limit 20000

proc area_of {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# CELL AREA AND HOLD BUFFERS
# The level's own standard cells, without macros, partitions, taps and fillers. Hold repair names
# each buffer it inserts hold<N>.
set cell_area 0.0
set holds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    dict set holds [$inst getId] $inst
  }
}
if {$cell_area == 0} {
  measure_stop hold-share "no standard cell in [$block getName]"
}

# Anything named like a hold buffer must be one, or the names have changed under us
set strangers {}
set masters [dict create]
dict for {id inst} $holds {
  set name [[$inst getMaster] getName]
  dict incr masters $name
  set cell [get_lib_cells -quiet */$name]
  if {$cell eq "" || ![get_property $cell is_buffer]} {
    lappend strangers "[$inst getName] ($name)"
  }
}
measure_judge [expr {![llength $strangers]}] hold-cells \
  "[dict size $holds] hold buffers of [dict size $masters] kinds ([lsort [dict keys $masters]]), [llength $strangers] not buffers ([lrange $strangers 0 2])"

# CLOCKS OF REGISTERS, CLOCK GATES AND MACROS
set clocks_of [dict create]
foreach pin [clock_sinks] {
  set id [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getId]
  set known [expr {[dict exists $clocks_of $id] ? [dict get $clocks_of $id] : {}}]
  dict set clocks_of $id [lsort -unique [concat $known [clock_names $pin]]]
}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  dict set clocks_of [[sta::sta_to_db_inst $gate] getId] [clock_names $clock_pin]
}

proc is_partition {inst} {
  return [expr {[[$inst getMaster] getName] eq "rmp_port"}]
}

proc is_endpoint {inst} {
  return [expr {[dict exists $::clocks_of [$inst getId]] || [[$inst getMaster] isBlock]}]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

# WHAT A CHAIN DRIVES
# Forward through combinational cells to registers, clock gates, macros, partition pins and output ports
proc trace_loads {iterms bterms} {
  set found [dict create scan 0 data 0 macro 0 boundary 0 clocks {} cut 0]
  set queue {}
  set seen [dict create]
  foreach bterm $bterms {
    dict set found boundary 1
  }
  foreach iterm $iterms {
    lappend queue $iterm
  }
  while {[llength $queue]} {
    set iterm [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getId]]} {
      continue
    }
    dict set seen [$inst getId] 1
    if {[dict size $seen] > $::trace_limit} {
      dict set found cut 1
      break
    }
    if {[is_partition $inst]} {
      dict set found boundary 1
    } elseif {[[$inst getMaster] isBlock]} {
      dict set found macro 1
    } elseif {[is_endpoint $inst]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        dict set found scan 1
        continue
      }
      dict set found data 1
      dict set found clocks [lsort -unique [concat [dict get $found clocks] [dict get $::clocks_of [$inst getId]]]]
    } else {
      foreach output [signal_iterms $inst out] {
        set net [$output getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]]} {
          dict set found boundary 1
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend queue $load
          }
        }
      }
    }
  }
  return $found
}

# WHAT DRIVES A CHAIN
# Backward through combinational cells to registers, macros, partition pins and input ports
proc trace_drivers {net} {
  set found [dict create boundary 0 clocks {} cut 0]
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    if {[dict size $seen] > $::trace_limit} {
      dict set found cut 1
      break
    }
    if {[llength [$net getBTerms]]} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          dict set found boundary 1
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_partition $inst]} {
        dict set found boundary 1
      } elseif {[dict exists $::clocks_of [$inst getId]]} {
        dict set found clocks [lsort -unique [concat [dict get $found clocks] [dict get $::clocks_of [$inst getId]]]]
      } elseif {![[$inst getMaster] isBlock]} {
        foreach input [signal_iterms $inst in] {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $found
}

# CHAINS
# A chain starts at a hold buffer whose driver is no hold buffer and takes in every hold buffer behind it
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set causes {crossing boundary sram scan other}
foreach cause $causes {
  set count($cause) 0
  set area($cause) 0.0
}
set cut 0
set chains 0
dict for {id inst} $holds {
  set input_net [[lindex [signal_iterms $inst in] 0] getNet]
  set driver [driver_of $input_net]
  if {$driver ne "NULL" && [dict exists $holds [$driver getId]]} {
    continue
  }
  incr chains

  set members {}
  set stack [list $inst]
  set loads {}
  set ports {}
  while {[llength $stack]} {
    set member [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend members $member
    set net [[lindex [signal_iterms $member out] 0] getNet]
    foreach bterm [$net getBTerms] {
      lappend ports $bterm
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[dict exists $holds [[$load getInst] getId]]} {
        lappend stack [$load getInst]
      } else {
        lappend loads $load
      }
    }
  }

  set ends [trace_loads $loads $ports]
  set starts [trace_drivers $input_net]
  if {[dict get $ends cut] || [dict get $starts cut]} {
    incr cut
  }
  set crossing 0
  foreach start [dict get $starts clocks] {
    foreach end [dict get $ends clocks] {
      if {$start ne $end} {
        set crossing 1
      }
    }
  }
  if {[dict get $ends macro]} {
    set cause sram
  } elseif {[dict get $ends boundary] || [dict get $starts boundary]} {
    set cause boundary
  } elseif {[dict get $ends scan] && ![dict get $ends data]} {
    set cause scan
  } elseif {$crossing} {
    set cause crossing
  } else {
    set cause other
  }
  foreach member $members {
    incr count($cause)
    set area($cause) [expr {$area($cause) + [area_of [$member getMaster]]}]
  }
}

# REPORT
# A chain that feeds several kinds of endpoint counts once, under the first of: macro input, partition
# boundary, scan hop (SI pins only), clock-domain crossing between its launching and its data endpoints, other.
set labels {scan "scan hops (SI pins)" sram "SRAM and register-file inputs" boundary "partition boundary (ports)"
  crossing "clock-domain crossings" other "other"}
set hold_area 0.0
foreach cause $causes {
  set hold_area [expr {$hold_area + $area($cause)}]
  measure_info hold-$cause [format "%s: %d buffers, %.2f um2, %.2f%% of cell area" \
    [dict get $labels $cause] $count($cause) $area($cause) [expr {100.0 * $area($cause) / $cell_area}]]
}
measure_info hold-chains "$chains chains, $cut traced only up to $trace_limit cells"
set share [expr {$hold_area / $cell_area}]
measure_judge [expr {$share < $limit}] hold-share \
  [format "%s: %.2f um2 of hold buffers in %.2f um2 of cells, %.2f%%, under %.0f%% (%s)" \
    [$block getName] $hold_area $cell_area [expr {100.0 * $share}] [expr {100.0 * $limit}] $measure_stage]
measure_close
