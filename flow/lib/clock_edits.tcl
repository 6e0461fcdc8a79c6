# RECEIVE MUX INPUT
# The tree builder balances the receive mux's tx_clk input against the transmit registers with
# a chain of delay buffers. That input carries scan_clk in shift only, where the chain put the
# receive registers 330 ps behind the core registers at SS (rmp_port-06). The mux input goes
# back onto the chain's source net, whose name is returned (empty when there is no chain).
proc bypass_delay_chain {block pattern} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    return ""
  }
  set source_net ""
  foreach name $names {
    set input_net [[[$block findInst $name] findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $names [[$driver getInst] getName]] < 0} {
      set source_net $input_net
    }
  }
  if {$source_net eq ""} {
    utl::error FLW 950 "The delay chain $pattern has no source outside itself."
  }
  foreach name $names {
    set output_net [[[$block findInst $name] findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[lsearch -exact $names [[$iterm getInst] getName]] < 0} {
        $iterm disconnect
        $iterm connect $source_net
      }
    }
  }
  foreach name $names {
    set inst [$block findInst $name]
    set output_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  utl::info FLW 951 "Removed [llength $names] delay buffers of $pattern, their loads now on [$source_net getName]."
  return [$source_net getName]
}
