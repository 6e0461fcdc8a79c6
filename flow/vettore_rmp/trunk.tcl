source $::env(FLOW_LIB)/clock_pre.tcl

# CLOCK TRUNKS
# The tree builder's own tree of core_clk over the 1.8 mm die was 22 buffers deep and put the
# top's registers 1,324 ps after the pin. We build both trunks by hand and leave the builder only
# the trees below the taps. core_clk runs as a spine along the band with taps in sixteen columns;
# tx_clk, which clocks no top register, runs as a binary tree to the partitions' pins in the
# south margin.
set block [ord::get_db_block]
set db [ord::get_db]

# Every clock net that drives no register is routed on M6 and M7 (MIN_CLK_ROUTING_LAYER), and the
# trunk at double width. A line of BUFx16f from the mux to x = 100 um, 993 um of wire, took
# 562 ps at SS with repeaters every 120 um on M5's estimate, 465 ps every 180 um on M6's and
# 379 ps every 240 um on M6 at double width, against 385 ps every 180 um. BUFx24 was slower
# at every spacing (vettore_rmp-18).
set_wire_rc -clock -layer M6
set ::trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set ::trunk_spacing 240.0
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]

proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::trunk_master $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# One edge of a trunk: repeaters every trunk_spacing um, then a buffer at the far end
proc trunk_edge {name from_x to_x y input} {
  set length [expr {abs($to_x - $from_x)}]
  if {$length < 10.0} {
    return $input
  }
  set segments [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
  set net $input
  for {set index 1} {$index <= $segments} {incr index} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / $segments}]
    set net [trunk_buffer "${name}_$index" $x $y $net]
  }
  return $net
}

# A binary tree over leaf positions sorted west to east: each node stands midway between the
# outermost leaves of its half, so both children of a node are the same distance away. The
# last node drives its two leaves' wires itself. Returns the net that reaches each leaf, in
# leaf order.
proc trunk_tree {name from_x y input leaves} {
  if {[llength $leaves] == 1} {
    return [list $input]
  }
  set west [lindex $leaves 0]
  set east [lindex $leaves end]
  set node_x [expr {($west + $east) / 2.0}]
  set net [trunk_edge $name $from_x $node_x $y $input]
  set half [expr {[llength $leaves] / 2}]
  set outputs [trunk_tree "${name}w" $node_x $y $net [lrange $leaves 0 [expr {$half - 1}]]]
  lappend outputs {*}[trunk_tree "${name}e" $node_x $y $net [lrange $leaves $half end]]
  return $outputs
}

proc output_net {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "No clock mux $inst_name."
  }
  return [[$inst findITerm Y] getNet]
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  utl::error FLW 975 "[$net getName] has no driver."
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc bounding_centre {points} {
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]]
}

proc is_partition {inst} {
  return [expr {[[$inst getMaster] isBlock] && ![string match fake* [[$inst getMaster] getName]]}]
}

# CORE TRUNK
# The trunk runs along the band, 15 um above the partitions' core_clk pins. The root buffer
# stands beside the core clock mux, so the mux drives one short wire, and a branch buffer
# below it on the trunk's line drives both halves. Without it the root drove 293 um, and the
# tree builder's net repair put a buffer ahead of the west half only, which left every west
# column 45 ps behind its east twin at SS.
set core_net [output_net u_core_clock_mux/u_mux]
set mux [[driver_of_net $core_net] getInst]
lassign [$mux getLocation] mux_x mux_y
set mux_x [ord::dbu_to_microns $mux_x]
set mux_y [ord::dbu_to_microns $mux_y]

# The trunk ends at sixteen columns at a uniform pitch
set column_count 16
set pitch [expr {($core_east - $core_west) / $column_count}]
set ::trunk_columns [list $column_count $core_west $pitch]

proc column_of {x} {
  lassign $::trunk_columns count west pitch
  return [expr {min($count - 1, max(0, int(floor(($x - $west) / $pitch))))}]
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# GATES SPLIT BY COLUMN
# A clock gate whose registers spread over more than a column gets a copy for each further column,
# placed at the centre of that column's registers, so that every copy hangs on its own column's tap.
# Left to itself the tree builder clones such a gate onto the original's tap net: at vettore_rmp-16
# three clones of the ring's slot gate, at x = 9 to 585 um, sat on tap 6, whose tree then spanned
# 870 um and clocked all 1,040 of its sinks about 550 ps late. A copy takes the original's enable
# and scan_en nets, which repair_design buffers after the tree. Every gate, copy or not, stands at
# the centre of its loads: an ICGx1 left beside its enable logic drove 28 fF of wire to its tree
# with a 435 ps edge, and its registers came 430 ps after its clock pin.
set gate_copies 0
set gates_moved 0
foreach iterm [$core_net getITerms] {
  set gate [$iterm getInst]
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set groups [dict create]
  set xs {}
  foreach load [$gated getITerms] {
    if {[$load getIoType] ne "INPUT"} {
      continue
    }
    lassign [location_of [$load getInst]] x y
    lappend xs $x
    dict lappend groups [column_of $x] [list $x $y $load]
  }
  if {[dict size $groups] < 2 || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $pitch} {
    lassign [bounding_centre [concat {*}[dict values $groups]]] x y
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    incr gates_moved
    continue
  }

  # The original keeps its largest group
  set largest {}
  dict for {column group} $groups {
    if {$largest eq {} || [llength $group] > [llength [dict get $groups $largest]]} {
      set largest $column
    }
  }
  dict for {column group} $groups {
    if {$column == $largest} {
      lassign [bounding_centre $group] x y
      $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      incr gates_moved
      continue
    }
    set name clock_gate_copy_$gate_copies
    incr gate_copies
    set copy [odb::dbInst_create $block $master $name]
    lassign [bounding_centre $group] x y
    $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach entry $group {
      set load [lindex $entry 2]
      $load disconnect
      $load connect $copy_net
    }
    utl::info FLW 985 "[$gate getName] column $column: [llength $group] loads on $name at ([format %.1f $x], [format %.1f $y]) um."
  }
}
utl::info FLW 986 "$gates_moved clock gates moved to the centre of their loads, $gate_copies copies."

# The gates go onto legal sites before they are held
detailed_placement

# GATES AND MUXES HELD
# The builder clones no gate or mux whose cell is FIRM. clock.tcl sets them PLACED again once the
# tree is built.
set ::trunk_held {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || [string match *clock_mux/u_mux [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend ::trunk_held [$inst getName]
    }
  }
}
utl::info FLW 987 "[llength $::trunk_held] clock gates and muxes held FIRM for the tree builder."

set ::trunk_partition_pins {}
set sinks {}
foreach iterm [$core_net getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} {
    continue
  }
  set inst [$iterm getInst]
  if {[is_partition $inst]} {
    lappend ::trunk_partition_pins [list [$inst getName] [[$iterm getMTerm] getName] [pin_x $iterm]]
    set trunk_y [expr {[ord::dbu_to_microns [[$iterm getBBox] yMax]] + 15.0}]
  }
  lappend sinks $iterm
}
foreach iterm $sinks {
  $iterm disconnect
}

set column_sinks [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[is_partition $inst]} {
    continue
  }
  lassign [location_of $inst] x y
  dict lappend column_sinks [column_of $x] [list $x $y $iterm]
}

# TAPS BY SINK COUNT
# At vettore_rmp-13 most of the top's logic sat in four of the sixteen columns, and the tap of
# 4,162 sinks reached its registers 107 ps after the next latest and 359 ps after the earliest,
# so every other tap was delayed to match it. A column's clock gates and its registers go on
# taps of their own, because a gate's tree below it puts its registers 200 to 370 ps after
# those on the same tap without a gate, which the builder does not balance (vettore_rmp-18).
# Gates are sorted by the size of their tree, up to 12 loads, up to 80 and more.
# Each kind is split at the median in y, then in x, into two or four groups of equal count
# while it has more than tap_sinks sinks. Each tap is placed at the centre of its sinks, where
# the tree builder puts the tree's root. It is held FIRM, because the builder moves a PLACED
# tap onto that root and, where the rows are full, on to the nearest free site: at
# vettore_rmp-13 the tap of column 6 ended 58 um away at the edge of u_port3's halo, behind
# two repair buffers.
set tap_sinks 1100
set columns {}
foreach column [lsort -integer [dict keys $column_sinks]] {
  set kinds [dict create]
  foreach sink [dict get $column_sinks $column] {
    set inst [[lindex $sink 2] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
      set kind [expr {$loads <= 13 ? "small gates" : $loads <= 81 ? "gates" : "large gates"}]
    } else {
      set kind registers
    }
    dict lappend kinds $kind $sink
  }
  set groups {}
  dict for {kind sinks_of_kind} $kinds {
    set parts [list $sinks_of_kind]
    set axis 1
    while {[llength $parts] < 4 && [llength [lindex $parts 0]] > $tap_sinks} {
      set halves {}
      foreach part $parts {
        set sorted [lsort -real -index $axis $part]
        set half [expr {[llength $sorted] / 2}]
        lappend halves [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
      }
      set parts $halves
      set axis [expr {1 - $axis}]
    }
    foreach part $parts {
      lappend groups [list $kind $part]
    }
  }
  set centres [lmap group $groups {bounding_centre [lindex $group 1]}]
  lappend columns [list $column $groups $centres [lindex [bounding_centre $centres] 0]]
}

# CORE SPINE
# A line of trunk buffers runs each way from the branch buffer towards the outermost partition
# pin, whose own driver is the line's last stage. At vettore_rmp-16 a binary tree gave every
# column the same 937 um of trunk, so the centre columns, whose trees are the deepest, came last
# and set the target for the whole die. Now only the end partitions take the full length, and
# the taps nearer the mux come early and are delayed in line after the tree (trunk_post.tcl).
# Every column and partition pin has a buffer of its own on the spine, because with the taps hung
# on the spine directly a 234 um stage took 125 to 130 ps at SS instead of about 100.
set pin_xs [lmap entry $::trunk_partition_pins {lindex $entry 2}]
set ::trunk_mux_x $mux_x
set root_net [trunk_buffer clock_trunk_core_root $mux_x $mux_y $core_net]
set branch_net [trunk_buffer clock_trunk_core_branch $mux_x $trunk_y $root_net]
foreach side {west east} extreme [list [tcl::mathfunc::min {*}$pin_xs] [tcl::mathfunc::max {*}$pin_xs]] {
  set spans [list [list $mux_x $branch_net]]
  set length [expr {abs($extreme - $mux_x)}]
  set segments [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
  set net $branch_net
  for {set index 1} {$index < $segments} {incr index} {
    set x [expr {$mux_x + ($extreme - $mux_x) * $index / $segments}]
    set net [trunk_buffer clock_trunk_core_${side}_$index $x $trunk_y $net]
    lappend spans [list $x $net]
  }
  set ::trunk_spine($side) $spans
}

# The spine net that passes above x: the last one that starts between the mux and x
proc spine_net {x} {
  set side [expr {$x < $::trunk_mux_x ? "west" : "east"}]
  set found {}
  foreach span $::trunk_spine($side) {
    lassign $span start net
    if {abs($start - $::trunk_mux_x) <= abs($x - $::trunk_mux_x) + 0.5} {
      set found $net
    }
  }
  return $found
}

set ::trunk_taps {}
set tap_nets {}
set tap 0
foreach entry $columns {
  lassign $entry column groups centres feed_x
  set input [trunk_buffer clock_trunk_core_feed_$column $feed_x $trunk_y [spine_net $feed_x]]
  foreach group $groups centre $centres {
    lassign $group kind sinks_of_tap
    set name clock_trunk_tap_$tap
    lassign $centre x y
    set net [trunk_buffer $name $x $y $input]
    [$block findInst $name] setPlacementStatus FIRM
    foreach sink $sinks_of_tap {
      [lindex $sink 2] connect $net
    }
    lappend ::trunk_taps $name
    lappend tap_nets [$net getName]
    utl::info FLW 971 "core_clk tap $tap of column $column at ([format %.1f $x], [format %.1f $y]) um: [llength $sinks_of_tap] $kind."
    incr tap
  }
}

# PARTITION PINS
# Each core_clk pin has a driver of its own on the spine, so that no spine net drives a macro
# pin: such a net counts as a leaf, which the router takes down to M2 and the estimate times on
# the signal layers' wire
foreach entry $::trunk_partition_pins {
  lassign $entry inst_name pin_name x
  set net [trunk_buffer clock_trunk_core_pin_$inst_name $x $trunk_y [spine_net $x]]
  [[$block findInst $inst_name] findITerm $pin_name] connect $net
}
utl::info FLW 988 "core_clk spine of [expr {[llength $::trunk_spine(west)] + [llength $::trunk_spine(east)] - 2}] buffers, [llength $::trunk_taps] taps and [llength $::trunk_partition_pins] partition pins."

# TRANSMIT TRUNK
# In the south margin, 2 um above the core's edge, from the tx_clk mux to each partition's pin.
# The top's own tx_clk registers are the MAC transmit registers, which stand between each
# partition and its pins.
set tx_net [output_net u_tx_clock_mux/u_mux]
set tx_mux [[driver_of_net $tx_net] getInst]
lassign [$tx_mux getLocation] tx_mux_x tx_mux_y
set tx_mux_x [ord::dbu_to_microns $tx_mux_x]
set tx_y [expr {[ord::dbu_to_microns [$core yMin]] + 2.0}]
set tx_pins {}
set tx_registers {}
foreach iterm [$tx_net getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} {
    continue
  }
  set inst [$iterm getInst]
  if {[is_partition $inst]} {
    lappend tx_pins [list [pin_x $iterm] $iterm]
  } elseif {[string match SDF* [[$inst getMaster] getName]]} {
    lappend tx_registers $iterm
  } else {
    utl::error FLW 972 "tx_clk reaches [$inst getName], which is neither a partition nor a scan flop."
  }
}
set tx_pins [lsort -real -index 0 $tx_pins]
foreach entry $tx_pins {
  [lindex $entry 1] disconnect
}
foreach iterm $tx_registers {
  $iterm disconnect
}
set tx_root [trunk_buffer clock_trunk_tx_root $tx_mux_x $tx_y $tx_net]
set tx_leaves {}
foreach entry $tx_pins {
  lappend tx_leaves [lindex $entry 0]
}
set tx_outputs [trunk_tree clock_trunk_tx_ $tx_mux_x $tx_y $tx_root $tx_leaves]
foreach entry $tx_pins output $tx_outputs {
  [lindex $entry 1] connect $output
}
utl::info FLW 973 "tx_clk trunk to [llength $tx_pins] partition pins."

# TRANSMIT TAPS
# Each partition's MAC transmit registers get a tap on the trunk net of that partition's pin,
# placed at their centre and held FIRM like the core taps. The builder makes their trees.
set tx_groups [dict create]
foreach iterm $tx_registers {
  lassign [location_of [$iterm getInst]] x y
  set nearest 0
  for {set index 1} {$index < [llength $tx_pins]} {incr index} {
    if {abs([lindex $tx_pins $index 0] - $x) < abs([lindex $tx_pins $nearest 0] - $x)} {
      set nearest $index
    }
  }
  dict lappend tx_groups $nearest [list $x $y $iterm]
}
set tx_tap_nets {}
dict for {index group} $tx_groups {
  set inst_name [[[lindex $tx_pins $index 1] getInst] getName]
  set name clock_trunk_tap_tx_$inst_name
  lassign [bounding_centre $group] x y
  set net [trunk_buffer $name $x $y [lindex $tx_outputs $index]]
  [$block findInst $name] setPlacementStatus FIRM
  foreach entry $group {
    [lindex $entry 2] connect $net
  }
  lappend tx_tap_nets [$net getName]
  utl::info FLW 995 "tx_clk tap of $inst_name at ([format %.1f $x], [format %.1f $y]) um: [llength $group] registers."
}

# TRUNK WIRES
# Double width and spacing on every routing layer. The estimate takes the single width of M6,
# which also serves the trees' nets between buffers, so the flow's arrivals leave out the wider
# rule's gain, about 100 ps to the end partitions.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer {M2 M3 M4 M5 M6 M7} {
  set routing_layer [$tech findLayer $layer]
  lappend widths $layer [expr {2.0 * [ord::dbu_to_microns [$routing_layer getWidth]]}]
  lappend spacings $layer [expr {2.0 * [ord::dbu_to_microns [$routing_layer getSpacing]]}]
}
create_ndr -name clock_trunk_2w2s -width $widths -spacing $spacings
set trunk_nets [list [$core_net getName] [$tx_net getName]]
foreach inst [$block getInsts] {
  if {[regexp {^clock_trunk_(core|tx)_} [$inst getName]]} {
    lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk_2w2s -net $net
}
utl::info FLW 984 "Trunk rule clock_trunk_2w2s on [llength $trunk_nets] nets."

# TREES BELOW THE TAPS
# The builder takes only the nets it is given: the taps, the register port's clock and every
# gated clock below them. Without the list it would buffer the trunks again.
set clock_nets [concat $tap_nets $tx_tap_nets]
lappend clock_nets [[output_net u_reg_clock_mux/u_mux] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend clock_nets [$gated getName]
    }
  }
}
# The names go in as plain words: a Tcl list would brace those with escaped brackets
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets { }]}"
utl::info FLW 974 "The tree builder takes [llength $clock_nets] clock nets."
