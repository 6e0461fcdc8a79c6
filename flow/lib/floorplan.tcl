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

# Spread ports evenly from one point of an edge to another, in um from the south-west
# corner, taking the layers in turn so that neighbours on one layer stand two steps apart.
proc place_ports {names edge from to layers} {
  if {![llength $names]} {
    utl::error FLW 910 "No ports to place on the $edge edge."
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set west [ord::dbu_to_microns [$die xMin]]
  set east [ord::dbu_to_microns [$die xMax]]
  set south [ord::dbu_to_microns [$die yMin]]
  set north [ord::dbu_to_microns [$die yMax]]
  set step [expr {double($to - $from) / [llength $names]}]

  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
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
