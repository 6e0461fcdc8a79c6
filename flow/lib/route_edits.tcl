# EXTRACTED PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same SPEF. Nets that a repair
# adds or changes have no extracted values, and the resizer takes wire load models for them:
# placement or global-route estimates, once set, stop every later netlist edit of the session
# with EST-0104.
proc extract_both_corners {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# INSTANCES BEFORE THE EDITS
proc snapshot_instances {block} {
  set before {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $before
}

# TOUCHED NETS
# Every net of a new, resized or moved cell, what is left of the nets of a removed one and the
# nets named in extra lose their wires, so that the router draws them again
proc unroute_touched {block before {extra {}}} {
  set touched {}
  foreach name $extra {
    dict set touched $name 1
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
      foreach net_name [lindex $entry 2] {
        dict set touched $net_name 1
      }
    }
  }
  set rewired 0
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  utl::info FLW 950 "Edits touched [dict size $touched] nets, $rewired of them routed before."
  return [dict keys $touched]
}
