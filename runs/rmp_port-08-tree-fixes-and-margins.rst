rmp_port 08: the tree step's fixes, a new route and the whole sign-off
======================================================================

Run 08 took the partition of run 06 (RTL 3f5c94b, the same synthesis and floorplan) again
from placement to GDS, with the fixes that the repair rounds of run 07 found moved into the
clock tree step, where the stock flow's own global and detailed route follow them. It is
the partition's layout from commit 0e0f734 on.

Causes and fixes
----------------

* Shift hold, -405 ps at run 06. The tree builder's latency balancing puts a chain of
  BUFx12 delay buffers ahead of the receive mux's tx_clk input, which carries scan_clk in
  shift only. The tree step now takes the chain out before its repairs
  (flow/lib/clock_edits.tcl, called from flow/rmp_port/clock.tcl), and a session of its own
  after the tree (flow/lib/clock_shift.tcl) reads the shift constraints as sign-off does and
  repairs hold in shift, with the scan inputs 15 ps tighter than the hops.

  .. code-block:: text

     [INFO FLW-0951] Removed 14 delay buffers of u_rx_clock_mux/delaybuf_*, their loads now on clknet_leaf_5_tx_clk.
     worst slack min -123.17
     [INFO RSZ-0032] Inserted 12 hold buffers.
     worst slack min 8.00

* Clock slew 64 ps at TT on ten registers of u_rx_parse: the tree is built with
  -dont_use_dummy_load, so no INVx6 hangs on a leaf net any more.
* Setup -10.9 ps into a replay queue clock gate's enable, met at global route and missed
  once routed: setup is repaired 20 ps past zero at the tree and at global route
  (SETUP_SLACK_MARGIN = 20). Global route ended at +20.3 ps.
* Data slew 328.7 ps at four pins of the replay tags: the slew margin goes from 20% to
  30% (SLEW_MARGIN = 30).

Results
-------

The detailed route took 100 minutes (23.7 GB) and ended, like runs 05 and 06, with one M4
marker beside u_bank0_high. Whole sign-off of the layout with the RTL of 6219912 (the
partition's RTL is unchanged; the top's bench around it carries the top timing changes):

.. code-block:: text

   FAIL  slack        32 of 37 items passed
           fail hold/func/FF: -0.003706 ns (at least 0), u_tx/send_seq[1]$_DFF_P_/QN to u_replay_engine/u_tags/g_slot[7].slot_window[1]$_DFF_P_/D; 6 of 21488 endpoints miss
           fail hold/shift/FF: -0.010384 ns (at least 0), scan_in[0] to u_rx_elastic/beat_data[47]$_DFF_P_/SI; 7 of 21290 endpoints miss
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 60.164 ps (at most 60), u_rx_parse/header_session[1]$_DFF_P_/CLK; 4 of 10431 pins over
   OPEN  routing      5 of 6 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF FAIL rmp_port (not signed off): 22 passed; failed: slack, electrical, record; open: mutants, routing, clocks

The electrical fail is only the pending row of the data slew, which nothing fails under any
more, and the record fail is the shift hold figure's change from run 06. With those rows
updated, the partition's bench at twelve runs (the skew run passes on the RTL of e7e4061)
and the record written again, the second whole run ends open on pending rows alone:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   figures: bench_store_cycles=3 bench_frame_cycles=7.026 synth_cells=54728 ... setup_slack_ns=0.005296 hold_slack_ns=-0.010384
   SIGNOFF OPEN rmp_port (not signed off): 23 passed; open: mutants, routing, slack, clocks

The bench's twelve runs took 42 s, over the 40 s that the specification gives them; sign-off
notes it and passes the bench.

=====================================  ==================  ==================
item                                   rmp_port-06         rmp_port-08
=====================================  ==================  ==================
setup, SS                              -10.9 ps            +5.3 ps
hold, func, FF                         met                 -3.7 ps, 6 endpoints
hold, shift, SS / TT / FF              -405 / -305 / -251  -0.6 / -7.1 / -10.4
clock slew at TT                       64.0 ps, 10 pins    60.164 ps, 4 pins
data slew at SS                        328.7 ps            met
router markers                         1 (M4)              1 (M4, same place)
hold buffers, share of cell area       6.70%               6.98%
core_clk insertion / skew, SS          314.1 / 60.6 ps     331.9 / 55.2 ps
tx_clk / rx_clk skew, SS               77.4 / 19.2 ps      74.9 / 22.6 ps
cell area                              9,126.1 um2         9,094.4 um2
=====================================  ==================  ==================

What is left, and why:

* The shift hold miss moved from scan_in[3] to scan_in[0], into the first SI of the core
  chain in the receive elastic buffer. The shift session left it at +8 ps with the 15 ps
  tighter budget, on placement estimates; the routed wires took back about 33 ps at FF.
* Six functional hold endpoints at FF, from the transmit sequence into the replay tags'
  windows, were repaired to +8 ps at global route and came 11.7 ps worse once extracted.
* The clock slew left is on the gated clock header_clk, whose 54 registers stand 68 um apart
  in height. The tree builder gave its leaves 51 um of wire a sink on average.
* The M4 marker comes from the floorplan: the two 256x64 SRAMs are stacked flush, and the
  upper one's rd_out[0] pin sits 48 nm above the lower one's edge, so its wire cannot keep
  the spacing.

The partition's views were not written from this layout while the top's runs read the
run-06 views.
