vettore_rmp 06 to 08: placement repair, the first top clock tree, two new placements
====================================================================================

Four runs of the top, all with the views of the routed partition of rmp_port-06.

Placement repair (run 05's placement, RTL 30f6a02)
--------------------------------------------------

The stock flow's repair after placement (3_6_place_repair_timing, two threads, 32 minutes)
on the placed database of run 05 met the specification's placement target within 6 ps:

.. code-block:: text

   repair_timing -repair_tns 100
       final |      85 |    1231 |       34 |      5 |    45 |    +0.0% |  -54.504 |    -1775.3 |    -3857.8 |    306
   [INFO RSZ-0032] Inserted 1981 hold buffers.
   wns max -53.80
   tns max -4845.61
   g_port[0].u_up_stage -> u_reorder        114   -53.8  g_port[0].u_up_stage/q[7] -> u_reorder/g_port[0].u_port/exit_delivered
   u_ack_router -> g_port[3].u_down_stage     4   -42.4  u_ack_router/map[236] -> g_port[3].u_down_stage/q[175]
   u_reorder -> u_reorder                   159   -41.6  u_reorder/g_port[6].u_port/phase[3] -> u_reorder/g_port[5].u_port/phase[4]
   u_sequencer -> u_sequencer                57   -39.4  .../g_port[0].u_port/pending_valid -> .../u_pending_gate/u_cell/ENA
   u_sequencer -> u_reorder                   2    -9.9  u_sequencer/u_ring/command_valid[2] -> u_reorder/g_bank[2].u_bank/u_macro/raddr_in[1]

The ring's command_valid, worst before repair at -450.1 ps, is -9.9 ps after it: its fanout
was wire that buffering mends. What is left is the long run from port 0's up stage to the
window, and paths of a few gates across the centre column.

First top clock tree (vettore_rmp-06, same placement)
-----------------------------------------------------

* The first try stopped in the tree step's core and transmit balancing (FLW-0923, no
  slow-corner arrival for tx_clk): the top clocks no register on tx_clk. The partition pins
  of both clocks now take their target from the top's core_clk registers (9901b24).
* The second try set those targets and was stopped there, because the tree itself is far
  from the specification. The tree builder put 996 sinks on its macro tree (the clock gates,
  SRAMs and partition pins) and 12,033 on the register tree, and balanced them with 605
  delay buffers, which put the top's core_clk registers at a mean of 1,324.5 ps at SS
  against 595 ps of insertion over all levels.

  .. code-block:: text

     [INFO CTS-0011]  Clock net "core_clock" for macros has 996 sinks.
     [INFO CTS-0011]  Clock net "core_clock_regs" for registers has 12033 sinks.
     [INFO CTS-0033] Balancing latency for clock core_clk
     [INFO CTS-0036]  inserted 605 delay buffers
     [INFO FLW-0934] core_clk: core_clk top registers 1324.5 ps, partition tree 274.2 ps, pin target 1050.3 ps, 0 stages at the top root.

  The top needs its own trunk to the partition pins and the clock gates kept off the macro
  tree before its tree can be judged.

New RTL placed (vettore_rmp-07, RTL 6219912; vettore_rmp-08, RTL e7e4061)
------------------------------------------------------------------------

=====================================  ==============  ==============  ==============
figure                                 vettore_rmp-05  vettore_rmp-07  vettore_rmp-08
=====================================  ==============  ==============  ==============
RTL                                    30f6a02         6219912         e7e4061
top's own cells, synthesized           182,219         185,563         207,480
cells placed (taps aside)              201,275         215,867         254,843
WNS at SS, placed, before repair       -450.1 ps       -644.9 ps       -1,882.6 ps
TNS at SS, before repair               -80.6 ns        -83.3 ns        -541.3 ns
WNS at SS after placement repair       -53.8 ps        stopped         not finished
=====================================  ==============  ==============  ==============

* Run 07 has the top timing changes. Its worst paths are again the band stages, which the
  placer put far from partitions 7 and 0 (-644.9 and -418.1 ps into u_port7 and u_port0),
  as in run 04. Its repair had not finished its first pass after 55 minutes and was stopped.
* Run 08 adds the read throughput changes (four frame registers per port, +9,446 cells in the
  window alone; 207,480 cells and 61,097 flops of the top's own, the window 103,254 of them
  against 84,528 at run 07) and set each port's band stages down halfway between its
  partition and the centre after global placement. Both went wrong. The centre logic spread into the band, and
  a path of the sequencer's port backlog took 35 cells, a placement buffer after each gate
  (-1,882.6 ps). The stages halfway left the partition side short: the stage of port 6 to
  its dn_ack_seq pins is -614.9 ps, against -58.5 ps with the stages beside the partitions
  at run 05. The halfway placement is not in the flow.

What failed or went unchecked
-----------------------------

* No top tree, route, GDS or sign-off. The top's size (207,480 synthesized cells of its
  own at e7e4061, against the 40,000 check), its clock tree and the placement of the larger
  window are the open work.
* The repairs of runs 07 and 08 did not finish in this session. Run 05's placement, with
  the RTL of 30f6a02, is the last whose repaired timing was measured.
