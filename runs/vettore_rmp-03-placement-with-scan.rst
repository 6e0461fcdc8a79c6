vettore_rmp 03: the top placed again, with scan chains
======================================================

Run 03 placed the top from the exported snapshot of 9c80d34, which holds the reorder
window's rounds up to b827be8 (payload write stage, piggyback answer from flops, third
frame register per port) and the top units' round d8cfb71 (registered core reset tree,
registered inputs between units). The partitions came in as views of the placed
partition of rmp_port-04, because the routed partition of run 05 was not finished
when the top started. It ran on four threads beside the partition's detailed route.

.. code-block:: text

   [INFO FLW-0915] Scan domain core_clk: 55023 flops.
   [INFO FLW-0915] Scan domain reg_clk: 87 flops.
   [INFO FLW-0916] Stitched 55110 flops into 8 chains of up to 6889 with 1 lockup latches.
   Design area 236779 um^2 60% utilization.
   cells 248014 (taps aside), LVT 76591, RVT 171423, SLVT 0
   wns max -422.55
   tns max -123412.88
   u_reorder -> u_reorder             803   -422.5  u_reorder/g_walker[1].u_walker/delivery_kind[0] -> u_reorder/g_port[0].u_port/exit_delivered
   g_port[3].u_up_stage -> u_sequencer  15   -376.4  g_port[3].u_up_stage/q[5] -> u_sequencer/u_ring/ring_out_addr[4]
   u_sequencer -> u_sequencer         451   -304.7  .../u_ackqueue/head_at[2] -> .../u_ackqueue/count[3]
   u_sequencer -> u_reorder            33   -294.1  .../u_ackqueue/head_at[2] -> u_reorder/g_bank[3].u_bank/u_macro/ren_in
   (port) -> u_port0                    1   -176.5  core_rst_n -> u_port0/core_rst_n

What it shows
-------------

* Worst slack moved from -790 ps (run 02) to -422.5 ps, and total slack from -1,717 ns
  to -123 ns. The failing paths are now in four groups of a few hundred endpoints, all
  logic inside the reorder window and the sequencer, plus the raw core reset, which
  reaches the far partitions through 600 um of placement buffers.
* The sequencer's ring input from the up band stage (-376 ps) and its ack queue
  (-305 ps) were changed after this snapshot (c05b8a6, 22f5894); the reorder window's
  walker paths by ead448f. None of these is placed yet.
* Stitching the 55,110 top flops took 889 s of the global placement step, against
  seconds in the partition. The script sorts each domain's flops in one list, and the
  top's single core_clk domain holds 55,023 of them.
* The top's own cells (248,014 placed) are 4.1 times the size check's 60,000 and 12
  times the estimate. The partition's detailed route peaked at 22 GB for about 73,000
  instances (run rmp_port-05); scaled by instance count the top would need about
  70 GB, against the machine's 47 GB. Detailed routing of the top is therefore not
  possible as the top stands, and its cell count is the first thing to fix.

Not run: the top's clock tree, global route and the floorplan rule check on this
database.
