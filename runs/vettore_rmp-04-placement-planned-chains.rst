vettore_rmp 04: the top placed with planned chains
==================================================

Run 04 placed the top from an exported snapshot of 8c64cfe, which holds the first
area rounds of the sequencer (15828ef, f5e5ccd) and the reorder window (356ffb8,
8c64cfe). The partitions came in as views of a trial placement of the partition with
the scan changes of 481b150 (chains planned by domain, scan ports buffered, views with
scan_en free). It ran on one core beside the partition's detailed route of run
rmp_port-06, so its run times are not comparable with run 03.

.. code-block:: text

   [INFO FLW-0915] Scan domain core_clk: 55647 flops.
   [INFO FLW-0915] Scan domain reg_clk: 87 flops.
   [INFO FLW-0916] Stitched 55734 flops into 8 chains of up to 7950 with 0 lockup latches.
   Design area 237901 um^2 60% utilization.
   cells 233907 (taps aside), LVT 82133, RVT 151774, SLVT 0
   wns max -638.38
   tns max -370247.50
   g_port[6].u_down_stage -> u_port6     103  -638.4  g_port[6].u_down_stage/q[13] -> u_port6/dn_frame_data[8]
   u_sequencer -> u_sequencer            415  -574.7  .../g_channel[3].u_channel/b_op[2] -> u_sequencer/u_ring/ring_out_addr[13]
   g_port[5].u_up_stage -> g_port[5].u_up_stage  2  -528.4  g_port[5].u_up_stage/reset_n -> g_port[5].u_up_stage/q[2]
   (port) -> u_port7                       2  -493.1  tx_rst_n -> u_port7/tx_rst_n
   u_reorder -> u_reorder               1823  -489.0  .../g_walker[3].u_walker/delivery_kind[1] -> u_reorder/u_memory/u_high/u_macro/addr_in[3]

What it shows
-------------

* The planned chains work at the top: seven core_clk chains and the 87 reg_clk flops
  on chain 39, with no lockup latch.
* The top's own cells fell from 248,014 to 233,907 placed, by the two area rounds and
  the partition views; its synthesized count is 196,172, of which 29,942 are the
  inverters behind flops that have only an inverted output.
* Timing is worse than run 03 (-638.4 ps against -422.5 ps, TNS -370 ns against
  -123 ns). The worst groups are wires, not logic. The down band stage of port 6
  spreads from x = 775 um to 1,782 um with its mean at 1,169 um, while its partition
  starts at 1,416 um, so its hop into the partition crosses up to 640 um; the raw
  transmit reset to ports 6 and 7 crosses half the die as well. The sequencer's ring
  address (-574.7 ps) and the walker's payload address (-489 ps) are logic of the
  area rounds, which measured their own units at -553 ps and about -490 ps.
* The band stages need a place near their partitions (a fence or a region per port),
  and the raw resets a buffer tree of their own, before timing at the top can be
  judged by logic alone.

Not run: the top's clock tree, global route and the floorplan rule check on this
database. The partition views are from a trial placement, not from the routed run 06.
