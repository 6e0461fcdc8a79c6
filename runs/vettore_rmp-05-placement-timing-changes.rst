vettore_rmp 05: the top placed with the sequencer and window timing changes
===========================================================================

Run 05 placed the top from an exported snapshot of 30f6a02: the timing changes of
dc479df, ae2214e and 7ed12de (the ring node's registered channel select and status, the
egress's registered ready terms, the payload memory's one-hot walker pick) and the
guarded assertions, with the views of the routed partition of run rmp_port-06. It ran on
three cores beside the partition's sign-off.

.. code-block:: text

   [INFO FLW-0916] Stitched 55180 flops into 8 chains of up to 7871 with 0 lockup latches.
   Design area 234023 um^2 59% utilization.
   cells 201275 (taps aside), LVT 72772, RVT 128503, SLVT 0
   wns max -450.09
   tns max -80600.82
   u_sequencer -> u_reorder          36  -450.1  u_sequencer/u_ring/command_valid[2] -> u_reorder/g_bank[2].u_bank/u_macro/raddr_in[1]
   u_sequencer -> u_sequencer       307  -392.1  u_sequencer/u_ring/command_valid[2] -> .../g_channel[2].u_channel/rq_issued[2]
   g_port[0].u_up_stage -> u_reorder  190  -271.2  g_port[0].u_up_stage/q[8] -> u_reorder/g_port[0].u_port/exit_delivered
   u_reorder -> u_reorder           351  -245.0  .../g_walker[0].u_walker/first_frame[1] -> u_reorder/u_tags/key[27]

=====================================  ====================  ====================
figure                                 vettore_rmp-04        vettore_rmp-05
=====================================  ====================  ====================
RTL                                    8c64cfe               30f6a02
top's own cells, synthesized           196,172               182,219
cells placed (taps aside)              233,907               201,275
WNS at SS, placed, no repair           -638.4 ps             -450.1 ps
TNS at SS                              -370 ns               -80.6 ns
worst band stage to partition          -638.4 ps (port 6)    -58.5 ps (port 7)
=====================================  ====================  ====================

What it shows
-------------

* The band stages now sit near their partitions without any constraint: the worst hop
  from a stage into its partition is -58.5 ps, against -638.4 ps at run 04, where the
  down stage of port 6 spread over 1,000 um. The new RTL gives the stages' fan-in fewer
  cells to pull them towards the centre; we have not separated that from the placer's
  run-to-run spread.
* The worst path is now the ring's command_valid, registered at dc479df, fanned out to
  the reorder window's bank read address and to the four channels' issue logic
  (-450.1 and -392.1 ps). The register has one copy for all four channels, and its
  wires cross the centre column.
* The raw resets no longer appear among the worst groups.

What failed or went unchecked
-----------------------------

* Two placements with the band stages fenced above their partitions failed. With
  inclusive regions the size of the band above each partition, the detailed placer
  could not legalize 11,864 cells (DPL-0036): it keeps every other cell out of a region,
  and global placement had put repair buffers and centre logic there. With exclusive
  strips 8 and 10 um tall the global placer diverged at its first iteration (GPL-0304)
  after setting each region's target density to zero. Neither fence is in the flow.
* No timing repair, clock tree or route was run on this placement. The top still needs about
  65 GB for a detailed route on a 47 GB machine (24 GB for the 73,000 instances of the
  partition, scaled).
