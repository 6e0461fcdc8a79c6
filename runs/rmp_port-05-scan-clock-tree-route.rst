rmp_port 05: scan chains, clock tree and routing
================================================

Run 05 takes the partition of commit 26937c0 (partition RTL unchanged since 8b8fd54)
from synthesis to GDS with the chains stitched and the clock trees built by the
project's own hooks. Three clock tree attempts decided the hooks.

Scan chains
-----------

Stitching at the end of global placement put the 10,430 scan flops into four chains of
2,608, 2,608, 2,608 and 2,606 flops, with two lockup latches (core_clk to tx_clk in
chain 2, tx_clk to rx_clk in chain 3):

.. code-block:: text

   [INFO FLW-0915] Scan domain core_clk: 5985 flops.
   [INFO FLW-0915] Scan domain tx_clk: 2663 flops.
   [INFO FLW-0915] Scan domain rx_clk: 1782 flops.
   [INFO FLW-0916] Stitched 10430 flops into 4 chains of up to 2608 with 2 lockup latches.

The floorplan and scan rule check passed all ten rules on 3_3_place_gp, the chain rule
now included, and its new fault case (one open SI pin) failed only that rule.

Clock tree, first attempt
-------------------------

The first tree gave -13.8 ps of setup and -88.5 ps of hold after repair. The worst hold
path ran from u_replay_engine/now into u_tx/send_time, from core_clk into tx_clk, and
the cause was the transmit tree: 483 ps of insertion at SS against 264 ps for core_clk.
With scan_mode free, tx_clk also passes the receive clock mux, and the builder had put
six delay buffers at the transmit root to match the receive tree behind the mux. A
first, aborted run also showed a hold repair that could never finish on scan_en into
the receive flops, which the timer read against rx_clk (100 ppm apart from core_clk).

Fixes: the trees are built with scan_mode held at 0, the flow SDC takes scan_en out of
rx_clk's paths (in shift those flops take tx_clk through the mux, which stays timed),
and the earlier of core_clk and tx_clk gets BUFx12 stages at its root until their mean
arrivals agree:

.. code-block:: text

   [INFO FLW-0924] Mean arrival core_clk minus tx_clk: -28.5 ps.
   [INFO FLW-0924] Mean arrival core_clk minus tx_clk: -22.9 ps.
   [INFO FLW-0924] Mean arrival core_clk minus tx_clk: -0.5 ps.

Clock tree, second attempt
--------------------------

Setup was -0.4 ps, but hold was -67.8 ps at the descriptor register file's write data.
Its wclk hung on a leaf 65 um away, so the clock reached the macro 64 ps after the leaf
with a 146 ps edge, against a 50 ps hold requirement of the macro. Each macro clock pin
now gets a BUFx12 of its own beside it, fed from the input of the nearest leaf buffer.
One pass of hold repair visits each endpoint once and left 2,978 endpoints, so the hook
runs a second pass.

Results
-------

===============================  ==============  ==============  ==============
figure (SS setup, FF hold)       CTS attempt 1   CTS attempt 2   CTS attempt 3
===============================  ==============  ==============  ==============
tx_clk later than core_clk         219 ps *         0.1 ps          -0.5 ps
setup WNS after repair           -13.8 ps        -0.4 ps         -0.4 ps
hold WNS after repair            -88.5 ps        -67.8 ps        14.2 ps
hold endpoints before repair     12,028          10,965          10,823
===============================  ==============  ==============  ==============

\* At one path's two flops (483 ps against 264 ps of insertion at SS), not a mean.

Global routing of attempt 3 had no overflow (M2 42%, M3 42%, M4 24% of capacity used),
and its repair ended at +0.1 ps of setup and +15.0 ps of hold with 360 more hold
buffers.

The first detailed route was killed by the kernel at 22 GB, with another placement run
beside it on the machine. It had reached 21,537 violations after its first iteration.
The second ran alone (the kernel told to spare it), 21,537 violations after iteration
0, 2,922 after iteration 1, and stopped at iteration 64 with one marker left: an M4
spacing between ``u_replay_buffer/u_bank0_high/u_macro`` and net
``u_replay_buffer/bank1_high[0]`` at (16.92, 42.60) um. Fill, extraction and the GDS
followed. The detailed route took about 110 minutes on 8 threads.

Sign-off
--------

``signoff run signoff/rmp_port.toml`` on this GDS: SIGNOFF FAIL, 15 checks passed
(lock, placement, size, grid, structure, design, macros, parasitics, corners, equiv,
lvs, exceptions, sdc, rtl, drc). The failures, each in signoff/pending with its figure:

.. code-block:: text

   ERROR bench, coverage, gatesim, mutants, power, ir   the bench does not build: fakeram7_64x256 has no model
   FAIL  crossings    31003 crossings with no [[crossing]] entry (core_clk to tx_clk, mostly)
   FAIL  slack        setup/func/SS: -0.044266 ns, partner_valid to u_tags/g_slot[36].slot_valid
   FAIL  slack        hold/shift/SS: -0.36771 ns, mac_rx_tag[1] to u_rx_elastic/rx_tag[1]; 201 endpoints
   FAIL  clocks       port_skew/func/SS/rx_clk: 0.054 ns (at most 0.048)
   FAIL  electrical   slew 0.333 ns (at most 0.32), 45 pins; 4 scan ports with no buffer
   FAIL  constrained  core_clk to tx_clk: no bound on paths into scan-hop SI pins
   FAIL  routing      rules/Metal_Spacing/M4: 1
   ERROR record       runs/signoff.csv missing
   figures: synth_cells=54233 cell_area_um2=9655.5 wire_length_um=4.2189e+05 setup_slack_ns=-0.044266 hold_slack_ns=-0.36771

The macro models and the crossing entries were added to the configuration after the
run. A crossings-only run with them failed only where chain 3 ends on an elastic-buffer
entry (scan_out[3]), which now has an entry of its own; neither fix has had a whole
run.

Our own measurements on the routed partition
--------------------------------------------

=====================================  ===========  ===========  ===========  ========
figure (func)                          SS           TT           FF           limit
=====================================  ===========  ===========  ===========  ========
core_clk insertion                     307.1 ps     not read     185.4 ps     595 ps
core_clk skew                          53.1 ps      not read     36.0 ps      100 ps
tx_clk skew                            93.0 ps      not read     72.4 ps      80 ps
rx_clk skew                            67.5 ps      not read     38.0 ps      80 ps
=====================================  ===========  ===========  ===========  ========

The tx_clk miss is the replay SRAM ``u_bank0_high`` clock pin, 337 ps against 244 ps at
the earliest transmit flop: its own buffer hangs from the input of a leaf 49 um away.
Each session also failed its parasitics item (897 drivers without parasitics in the
6_final SPEF as the script reads it), which has not been looked into, and make
stopped there, so the clock slew and hold-buffer scripts did not run on the routed
database. On the first clock tree (4_cts) the hold buffers took 10.95% of the cell area
(14,443 BUFx2, 8.46 points of it on scan hops), against 10%: the hold margin of 15 ps
on every SI hop is the cause, since a hop between neighbours has about 28 ps of
clock-to-output at FF against 10 ps of uncertainty, the flop's hold and the margin.
The mean tree latencies written with the slow view are 273.4 ps (core_clk) and
237.6 ps (tx_clk), so routing moved them 36 ps apart after the tree balanced them to
0.5 ps.

The scan flush of the routed netlist passed: 4 of 4 chains, each marker out after
exactly its chain's length.

Next
----

* Hold margin of about 6 ps (flat timing reads 4 to 6 ps worse than the block alone),
  which should take most of the scan-hop buffers out; buffers at the scan ports.
* Macro clock buffers hung from the leaf whose flops talk to the macro, not the nearest.
* Shift-mode hold repair of the MAC receive inputs, and the last setup and routing
  markers, by a scripted ECO on the routed database.
* A whole sign-off run with the macro models and crossing entries.
