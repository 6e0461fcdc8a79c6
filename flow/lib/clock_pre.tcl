# MACRO CLOCK PINS
# The tree builder puts SRAMs on a tree of their own, clocked well before the flops that
# talk to them. Their clock pins leave the net here and join a leaf of the register tree
# once it is built.
set ::macro_clock_pins {}
# Hardened partitions stay on the tree: their pins are delayed after it is built
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 920 "Detached [llength $::macro_clock_pins] macro clock pins from the clock nets."

# FUNCTIONAL TREES
# With scan_mode free, tx_clk also passes the receive mux, and the builder delayed the whole
# transmit tree to match the receive tree behind it. The trees are built for the functional
# clocks. In shift, scan_clk reaches every mux input, and chains cross domains through lockup latches.
set_case_analysis 0 [get_ports scan_mode]
