vettore_rmp 27: the tag sharing mend placed
===========================================

Run 27 places the top with the reorder tag mend of 834606f (a lane's offer goes to the other
lane whenever its own arrival needs no tag, and a freed tag is a candidate in its cycle), the
flow of d6d148f and the placed views of the SLVT partition of rmp_port-17. The top ran on four
threads, as run 25 did.

Cause
-----

The mend made the lane's need (``usable & ahead & ~held``, from the lane's second stage) an
input of the tag table's lending, so a path ran from the lane's distance register through its
map select into ``u_tags``, back into the lane's hold decision, and into the spill choice. The
lanes and the tag table stand apart, and the placed path carries ten wire and placement
buffers:

.. code-block:: text

   wns max -426.17
   tns max -94594.67
   u_reorder -> u_reorder          477    -426.2  u_reorder/u_west/distance[0]$_DFF_P_/QN -> u_reorder/spill_blocked[2]$_SDFF_PN0_/D
   (port) -> u_port0                 2    -353.6  core_rst_n -> u_port0/core_rst_n
   g_port[7].u_up_stage -> u_sequencer  56  -240.4  g_port[7].u_up_stage/q[5]$_SDFF_PN0_/QN -> u_sequencer/g_channel[3].u_channel/w0_data[11]$_SDFF_PP0_/D

Fix (75635b8)
-------------

The tag table now gives each lane two choices from its own flops, one for the other lane
needing no tag and one for it needing one too, and the lane selects between them with the
other lane's need. The need then goes only from one lane to the other, and the table's own
bookkeeping takes it at its flops. A spill takes a lane's own tag unless the other lane, short
of a tag, holds an arrival ahead of its gap, so the spill choice reads only flops and the
lanes' holding flags. Assertions in ``rmp_reorder`` check every cycle that the lanes' choices
and the spills equal the table's. The bench gives the same results as with 834606f
(``tag_beside_discard`` 0 of 48 trials dropped, store_cycles 3, frame_cycles 6.053).

Results
-------

===================================  ==================  ==================
figure, SS, placed                   vettore_rmp-25      vettore_rmp-27
===================================  ==================  ==================
RTL                                  42f5eb8             834606f
partition views                      rmp_port-16, LVT    rmp_port-17, SLVT
threads                              4                   4
cells synthesized (own report)       211,251             211,336
cells placed, taps aside             231,324             237,439
design area                          238,853 um2 (47%)   248,681 um2 (49%)
worst register path                  -237.3 ps           -426.2 ps
TNS                                  -68.0 ns            -94.6 ns
===================================  ==================  ==================

What failed or was not checked
------------------------------

* The reset input ``core_rst_n`` reaches two partitions 353.6 and 304.5 ps late against its
  960 ps bound (220.0 and 204.9 ps at run 26). It runs through 16 buffers along the south
  edge.
* No global route probe and no scan_en measurement were run on this placement.
