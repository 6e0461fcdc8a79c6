rmp_port 09: SRAM stack gap, wider hold margins, split clock leaves
==================================================================

Run 09 took the partition of run 08 (RTL 3f5c94b, the same synthesis) again from the
floorplan, with the flow of 2fe75c9, to meet the misses that run 08 left. It is the
partition's layout from that commit on.

Causes and fixes
----------------

* One M4 marker beside u_bank0_high at runs 05, 06 and 08: the two 256x64 SRAMs were
  stacked flush, and the upper one's rd_out[0] pin sits 48 nm above the lower one's edge.
  The floorplan leaves 0.96 um between them. The detailed route ended with no marker.
* Hold -3.7 ps at FF on six endpoints, repaired to +8 ps at global route: the hold margin
  goes from 8 to 12 ps. Hold buffers rose from 8,702 to 10,400 (6.98% to 8.22% of the cell
  area, under the 10% limit).
* Clock slew 60.164 ps at TT on four registers of the gated header_clk: after the tree,
  every net of a tree buffer slower than 45 ps at SS on placement estimates has its
  farther half of loads moved to a second BUFx12. The step split 31 nets, trunk nets
  among them, since it takes any net of a tree buffer and not only leaves. The clock slew
  limit is met, and skew went down (tx_clk 74.9 to 65.9 ps at SS).

  .. code-block:: text

     [INFO FLW-0936] clkbuf_2_3__f_u_rx_parse\/header_clk: 49.8 ps at SS, 5 of 10 loads moved to clock_leaf_split_58652.
     [INFO FLW-0937] 31 clock leaf nets split.

* Shift hold -10.4 ps at FF from scan_in[0]: the shift session after the tree repaired the
  scan inputs with a 50 ps tighter budget (15 before). This did not work. Sign-off finds
  scan_in[0] into the chain's first SI, u_rx_elastic/beat_data[58], at -18.4 ps at SS,
  with no hold buffer on the path. The capture register sits behind the elastic buffer's
  clock gate, 49.7 ps after the register that sign-off takes as the mean, and the session,
  which times placement estimates with both corners loaded, saw that path above its
  margin.

  .. code-block:: text

     0.2929 v input external delay           (reference u_rx_parse/frame_data[54] CLK)
     0.3368 v scan_in_buffer_0/Y (BUFx2_ASAP7_75t_R)
     0.3417 v u_rx_elastic/beat_data[58]$_DFF_P_/SI
     0.3426 ^ u_rx_elastic/beat_data[58]$_DFF_P_/CLK
    -0.0184   slack (VIOLATED)

  A fixed delay on each scan input's path, which the 4 ns shift budget and the 100 ps
  functional budget both allow, would not depend on that estimate. It is not in the flow.

Results
-------

The detailed route took 95 minutes (24.0 GB) and ended with no marker.

=====================================  ==================  ==================
item                                   rmp_port-08         rmp_port-09
=====================================  ==================  ==================
setup, SS                              +5.3 ps             +14.3 ps
hold, func, FF                         -3.7 ps, 6          met
hold, shift, SS / TT / FF              -0.6/-7.1/-10.4 ps  -18.4/-19.0/-17.1
clock slew at TT                       60.164 ps, 4 pins   met
router markers                         1 (M4)              0
hold buffers, share of cell area       6.98%               8.22%
core_clk insertion / skew, SS          331.9 / 55.2 ps     335.9 / 47.2 ps
tx_clk / rx_clk skew, SS               74.9 / 22.6 ps      65.9 / 21.6 ps
cell area                              9,094.4 um2         9,228.3 um2
mutants (partition draw)               24 of 30            23 of 30
=====================================  ==================  ==================

Whole sign-off of the layout with the RTL and bench of 8c27abe (the record written again):

.. code-block:: text

   FAIL  slack        33 of 37 items passed
           fail hold/shift/SS: -0.018449 ns (at least 0), scan_in[0] to u_rx_elastic/beat_data[58]$_DFF_P_/SI; 1 of 21290 endpoints miss
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   figures: ... cell_area_um2=9228.3 ... setup_slack_ns=0.014251 hold_slack_ns=-0.019003
   SIGNOFF FAIL rmp_port (not signed off): 23 passed; failed: routing, slack, clocks; open: mutants

The routing, clocks and functional hold fails are the pending rows of run 08, which
nothing fails under any more; those rows are removed. A run of those three checks alone
with the rows updated:

.. code-block:: text

   OPEN  slack        33 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed The shift hold row and the mutants
row take this run's figures. Our own checks pass on this layout: clock insertion, skew
and slew at SS, TT and FF, hold buffers 8.22%, the floorplan and scan rules (11 of 11)
and the scan flush of all four chains.

What failed or went unchecked:

* The shift hold miss above, on one endpoint at every corner.
* The partition's mutants fell from 24 to 23 of 30: survivor 22 (slot 93's resend compare)
  is new since the directed run's lost frames moved between channels at 8c27abe, which
  took the top's draw from 25 to 28 of 30.
* The leaf split takes trunk nets too. It met the slew limit and lowered skew here, but it
  was not meant for them.
