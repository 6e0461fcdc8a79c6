vettore_rmp 28: the lanes' tag choices placed
=============================================

Run 28 places the top with the RTL of 75635b8, in which each reorder lane selects its tag
between two choices that the tag table makes from its flops (runs/vettore_rmp-27-tag-sharing-
placed.rst). Flow, partition views and thread count are those of run 27.

The path of run 27 is gone. The window's worst path now ends in the tag table's own
bookkeeping, the reserved set, at -178.6 ps, and the top's worst register paths are again
the partitions' up band stages into the sequencer, as at run 25:

.. code-block:: text

   wns max -341.08
   tns max -62082.13
   (port) -> u_port0                    2    -341.1  core_rst_n -> u_port0/core_rst_n
   g_port[6].u_up_stage -> u_sequencer  56   -224.6  g_port[6].u_up_stage/q[5]$_SDFF_PN0_/QN -> u_sequencer/g_channel[2].u_channel/g_port[0].u_port/pending_valid$_SDFF_PN0_/D
   u_reorder -> u_reorder              145   -178.6  u_reorder/u_west/distance[2]$_DFF_P_/QN -> u_reorder/u_tags/reserved[16]$_SDFF_PN0_/D
   PASS scan-enable 2500.5 ps to the latest pin mac0_tx_data[0]$_DFF_P_/SE, slack 3432.0 ps, 0 pins late, against the 6000 ps that the tester's 4000 ps leave of 10000 ps (shift SS)

===================================  ==================  ==================  ==================
figure, SS, placed                   vettore_rmp-25      vettore_rmp-27      vettore_rmp-28
===================================  ==================  ==================  ==================
RTL                                  42f5eb8             834606f             75635b8
cells synthesized (own report)       211,251             211,336             211,207
cells placed, taps aside             231,324             237,439             233,967
design area                          238,853 um2 (47%)   248,681 um2 (49%)   248,182 um2 (49%)
worst register path                  -237.3 ps           -426.2 ps           -224.6 ps
window's worst path                  --                  -426.2 ps           -178.6 ps
TNS                                  -68.0 ns            -94.6 ns            -62.1 ns
scan_en, latest pin (shift, SS)      not measured        not measured        2,500.5 ps, 3,432.0
                                                                             ps to spare
===================================  ==================  ==================  ==================

What failed or was not checked
------------------------------

* The raw core reset into the end partitions misses its 960 ps bound by 341.1 and 310.3 ps
  (220.0 and 204.9 ps at run 26 with the LVT partition views). It crosses half the die
  through 16 buffers; no register stage on its way has been tried.
* The top's tree, route and sign-off wait for the routed partition's views, as at run 26.
  No global route probe was run on this placement.
