# SCAN CHAINS
# Stitched by location after global placement. Flops are grouped by the clock root that
# feeds them (a clock port or a clock mux), each group is walked in strips across the core,
# and each domain's walk is cut into its share of the SCAN_CHAINS chains. A lockup latch on the
# launching domain's root clock sits wherever a chain changes domain. A synchronizer's first stage is
# always followed by its own second stage, so no chain ends on it and its output reaches only
# that stage.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)
set strip [expr {int(5.4 * [$block getDbUnitsPerMicron])}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return {}
}

# Clock root of a clock pin, through clock gates, buffers and clock muxes
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $net]
      }
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      utl::error FLW 910 "Clock net [$net getName] has no driver."
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match AO22* $master]} {
      # A clock mux: the domain takes the name of its functional clock, A1
      return [list [lindex [clock_root [[$inst findITerm A1] getNet]] 0] $net]
    } else {
      utl::error FLW 911 "Clock net [$net getName] is driven by [$inst getName] ($master)."
    }
  }
  utl::error FLW 912 "Clock net [$net getName] is more than 32 cells from its root."
}

# Flops that a QN output reaches through at most two gates (an inverter and the reset gate)
proc next_flops {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  set depths [list 0]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $load
      } elseif {![string match SDF* $master] && [lindex $depths $index] < 2} {
        foreach output [$load getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
            lappend depths [expr {[lindex $depths $index] + 1}]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# DOMAINS AND SYNCHRONIZER PAIRS
set domains {}
array set root_net {}
array set members {}
array set second_stage {}
set seconds {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] domain net
  if {![info exists root_net($domain)]} {
    set root_net($domain) $net
    lappend domains $domain
    set members($domain) {}
  }
  lappend members($domain) $inst

  # rmp_sync and rmp_reset_sync name their first stage "stage"
  if {[regexp {/stage(\\\[[0-9]+\\\])?\$} [$inst getName]]} {
    set next [next_flops $inst]
    if {[llength $next] != 1} {
      utl::error FLW 913 "Synchronizer stage [$inst getName] drives [llength $next] flops, not one."
    }
    set second_stage([$inst getName]) [lindex $next 0]
    lappend seconds [[lindex $next 0] getName]
  }
}
set seconds [lsort $seconds]

# WALK BY LOCATION
# Each domain is walked in strips of one power-stripe pitch, alternating direction
set order {}
foreach domain $domains {
  set walk($domain) {}
  set points {}
  foreach inst $members($domain) {
    if {[lsearch -sorted $seconds [$inst getName]] >= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend points [list $row $key $inst]
  }
  foreach point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
    set inst [lindex $point 2]
    lappend walk($domain) [list $domain $inst]
    if {[info exists second_stage([$inst getName])]} {
      lappend walk($domain) [list $domain $second_stage([$inst getName])]
    }
  }
  lappend order {*}$walk($domain)
}

# CHAINS PER DOMAIN
# SCAN_CHAIN_DOMAINS plans the domain of each chain, in port order, so that the SDC can give each
# scan port its chain's clock. A plan must give every domain a chain of its own, because the
# shortest chain that a left-over domain would join may run on a clock asynchronous to it. Without
# a plan each domain gets chains in proportion to its flops, at least one if it holds half a
# chain's worth, and a domain without a chain joins the shortest one behind a lockup latch. A cut
# never falls between the two stages of a synchronizer.
set total [llength $order]
set large {}
set small {}
if {[info exists ::env(SCAN_CHAIN_DOMAINS)] && [llength $::env(SCAN_CHAIN_DOMAINS)] > 0} {
  # The config plans one clock domain for each chain
  if {[llength $::env(SCAN_CHAIN_DOMAINS)] != $chain_count} {
    utl::error FLW 917 "SCAN_CHAIN_DOMAINS names [llength $::env(SCAN_CHAIN_DOMAINS)] chains, not $chain_count."
  }
  foreach domain $::env(SCAN_CHAIN_DOMAINS) {
    if {[lsearch -exact $domains $domain] < 0} {
      utl::error FLW 917 "SCAN_CHAIN_DOMAINS names $domain, which clocks no scan flop."
    }
    if {[lsearch -exact $large $domain] < 0} {
      lappend large $domain
      set allotted($domain) 0
    }
    incr allotted($domain)
  }
  foreach domain $domains {
    if {[lsearch -exact $large $domain] < 0} {
      utl::error FLW 917 "SCAN_CHAIN_DOMAINS gives no chain to $domain, which clocks [llength $members($domain)] scan flops."
    }
  }
} else {
  set sizes {}
  foreach domain $domains {
    lappend sizes [list [llength $walk($domain)] $domain]
  }
  set remainders {}
  foreach entry [lsort -integer -decreasing -index 0 $sizes] {
    lassign $entry size domain
    set share [expr {double($size) * $chain_count / $total}]
    if {$share >= 0.5 && [llength $large] < $chain_count} {
      lappend large $domain
      set allotted($domain) [expr {max(1, int($share))}]
      lappend remainders [list [expr {$share - $allotted($domain)}] $domain]
    } else {
      lappend small $domain
    }
  }
  set spare $chain_count
  foreach domain $large {
    incr spare -$allotted($domain)
  }
  foreach entry [lsort -real -decreasing -index 0 $remainders] {
    if {$spare <= 0} {
      break
    }
    incr allotted([lindex $entry 1])
    incr spare -1
  }
  if {$spare != 0} {
    utl::error FLW 917 "Scan chain allotment left $spare of $chain_count chains over."
  }
}

set plan {}
if {[info exists ::env(SCAN_CHAIN_DOMAINS)] && [llength $::env(SCAN_CHAIN_DOMAINS)] > 0} {
  set plan $::env(SCAN_CHAIN_DOMAINS)
} else {
  foreach domain $large {
    lappend plan {*}[lrepeat $allotted($domain) $domain]
  }
}
foreach domain $large {
  set domain_walk $walk($domain)
  set domain_total [llength $domain_walk]
  set piece_length [expr {($domain_total + $allotted($domain) - 1) / $allotted($domain)}]
  set pieces($domain) {}
  set start 0
  for {set piece 0} {$piece < $allotted($domain)} {incr piece} {
    set end [expr {min($start + $piece_length, $domain_total)}]
    if {$end < $domain_total && [info exists second_stage([[lindex $domain_walk $end-1 1] getName])]} {
      incr end
    }
    lappend pieces($domain) [lrange $domain_walk $start $end-1]
    set start $end
  }
}
set chains {}
foreach domain $plan {
  lappend chains [lindex $pieces($domain) 0]
  set pieces($domain) [lrange $pieces($domain) 1 end]
}
foreach domain $small {
  set shortest 0
  for {set index 1} {$index < [llength $chains]} {incr index} {
    if {[llength [lindex $chains $index]] < [llength [lindex $chains $shortest]]} {
      set shortest $index
    }
  }
  lset chains $shortest [concat [lindex $chains $shortest] $walk($domain)]
}
set length 0
foreach elements $chains {
  if {[llength $elements] == 0} {
    utl::error FLW 918 "A scan chain came out empty."
  }
  set length [expr {max($length, [llength $elements])}]
}

# Each scan port meets a buffer of its own beside its pin
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]
proc pin_location {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
      set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
      return [list $x $y]
    }
  }
  utl::error FLW 919 "Scan port [$bterm getName] has no pin."
}

# STITCH
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lockups 0
set chain 0
foreach elements $chains {
  set port_index [expr {$first_port + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port_index\]"]
  set scan_out [$block findBTerm "scan_out\[$port_index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 914 "No scan port pair with index $port_index."
  }

  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$port_index\]"]
    $scan_in connect $port_net
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$port_index"]
  $buffer setLocation {*}[pin_location $scan_in]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_buffered_$port_index"]
  [$buffer findITerm Y] connect $net

  set previous {}
  set position 0
  foreach element $elements {
    lassign $element domain inst
    if {$previous ne {} && $previous ne $domain} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect $root_net($previous)
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
      [$latch findITerm Q] connect $net
      puts $report "$chain $position [$latch getName] DLLx1_ASAP7_75t_R $previous"
      incr position
      incr lockups
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    puts $report "$chain $position [$inst getName] [[$inst getMaster] getName] $domain"
    incr position
    set net [[$inst findITerm QN] getNet]
    set previous $domain
  }

  # The RTL ties the scan outputs low until the chains exist. The tie cell and any buffer
  # behind it go once the port leaves them.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$port_index"]
  $buffer setLocation {*}[pin_location $scan_out]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_buffered_$port_index"]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  while {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
      break
    }
    set tie_driver [driver_of $tie_net]
    if {[llength [$tie_net getITerms]] != 1 || $tie_driver eq {}} {
      break
    }
    set tie_inst [$tie_driver getInst]
    set input_net "NULL"
    foreach iterm [$tie_inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $tie_inst
    odb::dbNet_destroy $tie_net
    set tie_net $input_net
  }
  incr chain
}
close $report

foreach domain $domains {
  utl::info FLW 915 "Scan domain $domain: [llength $members($domain)] flops."
}
utl::info FLW 916 "Stitched $total flops into $chain_count chains of up to $length with $lockups lockup latches."
