# Port names that match any of the glob patterns, in bus order.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread ports over a stretch of one edge, in um from the south-west corner. The layers share
# the ports in proportion to their track density, in bus order, and each layer's ports are
# spread evenly on their own so that neighbours on one layer stand at least two tracks apart.
proc place_ports {names edge from to layers} {
  if {![llength $names]} {
    utl::error FLW 910 "No ports to place on the $edge edge."
  }
  set die [[ord::get_db_block] getDieArea]
  set west [ord::dbu_to_microns [$die xMin]]
  set east [ord::dbu_to_microns [$die xMax]]
  set south [ord::dbu_to_microns [$die yMin]]
  set north [ord::dbu_to_microns [$die yMax]]

  set density 0.0
  foreach layer $layers {
    set pitch [track_pitch $layer $edge]
    dict set pitches $layer $pitch
    set density [expr {$density + 1.0 / $pitch}]
  }
  set shares {}
  set given 0.0
  foreach name $names {
    set best ""
    foreach layer $layers {
      set behind [expr {[llength [dict_list $shares $layer]] - ($given + 1) / [dict get $pitches $layer] / $density}]
      if {$best eq "" || $behind < $best_behind} {
        set best $layer
        set best_behind $behind
      }
    }
    dict lappend shares $best $name
    set given [expr {$given + 1}]
  }

  dict for {layer group} $shares {
    set step [expr {double($to - $from) / [llength $group]}]
    if {$step < 2 * [dict get $pitches $layer]} {
      utl::error FLW 911 "[llength $group] ports on $layer do not fit between $from and $to um on the $edge edge."
    }
    set index 0
    foreach name $group {
      set along [expr {$from + ($index + 0.5) * $step}]
      switch $edge {
        north {set location [list $along $north]}
        south {set location [list $along $south]}
        west {set location [list $west $along]}
        east {set location [list $east $along]}
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size [pin_size $layer $edge] -force_to_die_boundary
      incr index
    }
  }
}

proc dict_list {dictionary key} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : {}}]
}

# Track pitch of a layer along an edge.
proc track_pitch {layer edge} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set positions [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  return [ord::dbu_to_microns [expr {[lindex $positions 1] - [lindex $positions 0]}]]
}

# Minimum width across the edge, and enough length into the die to meet the layer's minimum area.
proc pin_size {layer edge} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set length [expr {max(4 * $width, 0.2)}]
  if {$edge in {north south}} {
    return [list $width $length]
  }
  return [list $length $width]
}

# A coordinate rounded down to a grid, such as the site width or a track pitch.
proc on_grid {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
