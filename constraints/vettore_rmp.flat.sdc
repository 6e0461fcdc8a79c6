# RECEIVE CROSSINGS OF THE PARTITIONS
# Sign-off at the top sees each partition as its Liberty view, so the top's SDC bounds no path
# between rx_clkP and core_clk. Read flat, each copy's elastic buffer is timed on those clocks as
# if they were synchronous. The partition's own exceptions between rx_clk and core_clk are therefore
# applied again on every copy's receive clock, read from its SDC so that the two cannot drift apart.
set partition_sdc constraints/rmp_port.func.sdc
set file [open $partition_sdc]
set receive_exceptions {}
foreach line [split [read $file] \n] {
  if {[regexp {^set_(max_delay|false_path) .*\[get_clocks rx_clk\]} $line]} {
    lappend receive_exceptions $line
  }
}
close $file

# Exactly a bound and a hold false path each way, or the partition's scheme has changed
set forms {}
foreach line $receive_exceptions {
  if {[regexp {^set_max_delay [0-9.]+ -ignore_clock_latency -from \[get_clocks (rx_clk|core_clk)\] -to \[get_clocks (rx_clk|core_clk)\]$} $line -> from to]} {
    lappend forms "bound $from $to"
  } elseif {[regexp {^set_false_path -hold -from \[get_clocks (rx_clk|core_clk)\] -to \[get_clocks (rx_clk|core_clk)\]$} $line -> from to]} {
    lappend forms "hold $from $to"
  } else {
    error "$partition_sdc: unexpected exception on rx_clk: $line"
  }
}
set expected [list "bound core_clk rx_clk" "bound rx_clk core_clk" "hold core_clk rx_clk" "hold rx_clk core_clk"]
if {[lsort $forms] ne $expected} {
  error "$partition_sdc holds [join [lsort $forms] {, }] on rx_clk, not a bound and a hold false path each way"
}

for {set port 0} {$port < 8} {incr port} {
  foreach line $receive_exceptions {
    eval [string map [list {[get_clocks rx_clk]} "\[get_clocks rx_clk$port\]"] $line]
  }
}
