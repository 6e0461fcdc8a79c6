rmp_port 07: two repair rounds on the routed partition
======================================================

Run 07 took the routed database of run 06 (RTL 3f5c94b, 5_3_fillcell.odb) through two
repair rounds on the extracted layout and a new detailed route, and through the whole
sign-off. The rounds met every timing and electrical miss of run 06, but the new route
broke the spacing and via rules at thousands of places, so the release stays on the
layout of run 06 and the rounds are off again (ROUTE_REPAIR = 0).

Causes and fixes
----------------

* Shift hold -405 ps from scan_in[3] into the receive chain. The tree builder's latency
  balancing had put 14 BUFx12 delay buffers (330 ps at SS) ahead of the receive mux's
  tx_clk input, which carries scan_clk in shift only, so the receive registers came
  330 ps after the core registers in shift. The shift round
  (flow/lib/route_repair_shift.tcl) puts the mux input back on the chain's source net,
  reads the shift SDC as sign-off does, after the parasitics and with the tree built,
  and repairs hold in shift.

  .. code-block:: text

     [INFO FLW-0951] Removed 14 delay buffers ahead of the receive mux, now on clknet_leaf_5_tx_clk.
     worst slack min -82.74
     [INFO RSZ-0032] Inserted 35 hold buffers.
     worst slack min 8.05

* Clock slew 64 ps at TT on ten registers of u_rx_parse: their leaf net carried a
  dummy load (an INVx6 with an open output) that the tree builder hangs on light nets.
  The functional round takes the dummy load off any leaf net whose registers see more
  than 60 ps at SS.

  .. code-block:: text

     [INFO FLW-0952] Dummy load clkload113 taken off clknet_leaf_43_core_clk_regs, clock slew 61.8 ps at SS.
     [INFO FLW-0952] Dummy load clkload203 taken off clknet_2_3__leaf_u_rx_parse\/header_clk, clock slew 68.2 ps at SS.

* Setup -10.9 ps, data slew 328.7 ps: the functional round repairs slew, hold (8 ps
  margin, 246 buffers) and setup (10 ps margin) on the extracted layout.

  .. code-block:: text

     worst slack max -10.90
     [INFO RSZ-0038] Inserted 7 buffers in 7 nets.
     [INFO RSZ-0032] Inserted 246 hold buffers.
     [INFO RSZ-0051] Resized 56 instances: 2 up, 0 up match, 0 down, 54 VT
     worst slack max 10.02
     worst slack min 8.02

The routing of the edits did not work:

* Incremental detailed routing, with guides on every net, laid every net out again over
  the routed wires (878,855 markers after 30% of the first iteration). With guides left
  only on the 400 nets to be drawn, the first iteration still ended with 2.2 million
  markers, and the router reported untouched nets open ("pin not visited",
  "checkConnectivity break") and zero-length segments while it read the routed wires
  back from the database.
* Every wire was then drawn again from the guides of the incremental global route. The
  router ran 90 minutes (24 GB) and ended its last iteration with one marker, but
  sign-off, which reads the wires back through DEF, found about 22,000 rule breaks
  (corner spacing on M2 to M6, end-of-line keep-out, V1 enclosure by M2 at 16,896
  places) and 21 shapes missing from the GDS. The same finish and checks passed on the
  route of run 06, whose global and detailed route ran in separate sessions as the stock
  flow runs them; here both ran in the repair session. We have not found the cause.

Results
-------

Sign-off of the repaired layout (the run's own report was overwritten by the run-06
sign-off that followed; the lines are from its log):

.. code-block:: text

   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.023291 ns (at least 0), abort_peer[4]$_DFF_P_/QN to u_replay_engine/u_tags/g_slot[41].slot_valid$_DFF_P_/D; 6 of 21496 endpoints miss
           fail hold/shift/TT: -0.000677 ns (at least 0), scan_in[0] to u_rx_elastic/beat_data[47]$_DFF_P_/SI; 1 of 21290 endpoints miss
           fail hold/shift/FF: -0.005471 ns (at least 0), scan_in[0] to u_rx_elastic/beat_data[47]$_DFF_P_/SI; 1 of 21290 endpoints miss
   FAIL  drc          2 of 9 items passed
           fail rule/V1.M2.EN.2: 16896 of 'enclosure of V1 by M2 on one side : 5nm'
   SIGNOFF FAIL rmp_port (not signed off): 18 passed; failed: coverage, gatesim, drc, lvs, clocks, electrical, record; open: mutants, routing, slack

(coverage, gatesim, clocks and electrical failed only because their pending rows had
nothing left under them.)

=====================================  ====================  ======================
figure                                 rmp_port-06           rmp_port-07
=====================================  ====================  ======================
setup WNS, func SS (sign-off)          -10.9 ps, 9 ep        -23.3 ps, 6 ep
hold, shift (sign-off)                 -405 SS, -251 FF ps   met SS, -0.7 TT, -5.5 FF
clock slew at TT (sign-off)            64.0 ps, 10 pins      met
data slew over 320 ps (sign-off)       4 pins, 328.7 ps      met
routing rules (sign-off)               1 marker (M4)         about 22,000
DRC, LVS                               pass                  fail
detailed route                         108 min, 24 GB        90 min, 24 GB
=====================================  ====================  ======================

The setup miss after the new route is the cost of drawing every wire again: the
repair left +10.0 ps against the flow's constraints, the new route -29.2 ps (the
flow's worst path is scan_en into clock gates, which sign-off holds constant), and
sign-off measured -23.3 ps.

What failed or went unchecked
-----------------------------

* The new route is not usable, and the cause is not known. The next attempt splits the
  round as the stock flow does: the repairs and the incremental global route write a
  database, and a session of its own routes it.
* The tree builder's delay buffers ahead of the receive mux and its dummy loads are
  still made at the clock tree stage; the shift round removes them afterwards.
* The functional round's hold repair saw 254 endpoints at its 8 ps margin, against 14
  at 4 ps; their share of the cell area was not measured on this layout.
