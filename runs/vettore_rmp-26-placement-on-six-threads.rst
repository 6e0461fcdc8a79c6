vettore_rmp 26: the same top placed on six threads
==================================================

Run 26 places the top again (RTL of 42f5eb8, the flow of b7e6ad6, whose top settings and stage
inputs are those of run 25) against the placed views of rmp_port-16, which shares run 14's RTL,
placement settings and thread count. The top's stages ran on six threads, where run 25 ran on
four. It was meant to go on into the tree stage, which stopped (below).

Results
-------

===================================  ==================  ==================
figure, SS, placed                   vettore_rmp-25      vettore_rmp-26
===================================  ==================  ==================
threads                              4                   6
cells synthesized (own report)       211,251             211,233
cells placed, taps aside             231,324             242,051
LVT / RVT                            81,862 / 149,462    81,849 / 160,202
design area                          238,853 um2 (47%)   249,104 um2 (49%)
worst register path                  -237.3 ps           -565.5 ps
TNS                                  -68.0 ns            -166.9 ns
scan_en, latest pin (shift, SS)      not measured        2,104.8 ps, 3,808.0
                                                         ps to spare
===================================  ==================  ==================

.. code-block:: text

   wns max -565.45
   tns max -166949.83
   u_reorder -> u_reorder          480    -565.5  u_reorder/u_regs/response_timeout[4]$_SDFF_PN0_/QN -> u_reorder/u_timer/tick_copy[6]$_SDFF_PN0_/D
   u_sequencer -> u_sequencer      312    -393.1  u_sequencer/u_ring/in_peer_start$_DFF_P_/QN -> u_sequencer/u_ring/ring_out_data[26]$_DFF_P_/D
   u_sequencer -> g_port[6].u_down_stage  110  -278.5  ...active_mask$_SDFF_PN0_/QN -> g_port[6].u_down_stage/q[79]$_DFF_P_/D
   PASS scan-enable 2104.8 ps to the latest pin mac0_tx_data[0]$_DFF_P_/SE, slack 3808.0 ps, 0 pins late, against the 6000 ps that the tester's 4000 ps leave of 10000 ps (shift SS)

The same RTL and settings give a placement 10,727 cells larger and 328 ps worse. The
synthesized netlists differ by 18 cells, so the larger part of the change most likely comes
from global placement and its repair, whose results change with the thread count; we did not
run six threads twice or four threads again to confirm it. The worst path of run 26, from the
window's response timeout register into its timer, is not among the worst of run 25. One
placement of the top therefore says little about its timing, and the flow's top figures are
quoted with the thread count they were made with. scan_en, timed from scan_clk, meets its shift
window on this placement with 3.8 ns to spare (``make measure-scan_enable-vettore_rmp`` on
3_place).

What failed or was not checked
------------------------------

* The tree stage stopped after 22 minutes, when flow/vettore_rmp/clock.tcl read the partition's
  clock insertion from rmp_port_clock.txt, which only the routed partition's views carry. The
  top's tree waits for them, and the stage could check for the file before it starts.
* No global route probe was run on this placement.
