vettore_rmp 29: the tree stage with the routed partition's views
================================================================

Run 29 builds the top's clock tree on the placed database of run vettore_rmp-28 (RTL of
75635b8, four threads) with the views of the routed partition of rmp_port-17 after its ECO
(``PARTITION_VIEW_STAGE=6_final``: its LEF, its Liberty at SS, TT and FF, and its clock
insertion of 313.2 ps on core_clk and 258.8 ps on tx_clk). Until now the tree stage needed
that insertion and no routed partition of the present RTL existed. Synthesis and placement
were not run again: their inputs are unchanged, and the placed database was made with the
placed partition's views. The partition's replay engine changed after run 17 (00f25b9), but
not its pins or outline.

The tree stage took 1 h 12 min on four threads with a peak of 7.4 GB, most of it in the
top's own clock hook (4,136 s). Setup and hold repair after the tree stay off
(``CLOCK_SETUP_REPAIR = 0``, ``CLOCK_HOLD_REPAIR = 0``), so the figures are the tree's as
built, at SS on placement estimates.

Results
-------

.. code-block:: text

   wns max -1222.44
   tns max -399692.19
   mac0_tx_data[20]$_DFF_P_ -> mac6_tx_data[189]$_DFF_P_   1  -1222.4  .../QN -> mac6_tx_data[189]$_DFF_P_/SI
   g_port[6].u_up_stage -> u_sequencer                     68   -564.6  .../q[5]$_SDFF_PN0_/QN -> u_sequencer/g_channel[2].u_channel/g_port[0].u_port/u_pending_gate/u_cell/ENA
   g_port[2].u_up_stage -> u_reorder                      487   -460.0  .../q[0]$_SDFF_PN0_/QN -> u_reorder/g_port[2].u_port/g_register[0].g_data[0].u_data_gate/u_cell/ENA
   u_sequencer -> u_sequencer                             958   -348.1
   u_reorder -> u_reorder                                1145   -270.7
   (port) -> u_port0                                        2   -110.3  core_rst_n -> u_port0/core_rst_n
   INFO core_clk-trunk 594.8 to 647.1 ps at the 8 partition pins
   FAIL core_clk-insertion 977.4 ps at g_port[0].u_down_stage/q[210]$_DFF_P_/CLK, at most 595 ps (61012 sinks, func SS)
   FAIL core_clk-skew 382.6 ps, from 594.8 ps at u_port5/core_clk to 977.4 ps at g_port[0].u_down_stage/q[210]$_DFF_P_/CLK, at most 100 ps (func SS)
   PASS scan-enable 2564.8 ps to the latest pin mac0_tx_data[0]$_DFF_P_/SE, slack 3215.9 ps, 0 pins late

=====================================  ====================  ====================
figure, SS, placement parasitics       run 28, placed        run 29, tree
=====================================  ====================  ====================
worst register path                    -224.6 ps             -1,222.4 ps (scan hop)
worst functional path                  -224.6 ps             -564.6 ps
worst path in u_reorder                -178.6 ps             -270.7 ps
TNS                                    -62.1 ns              -399.7 ns
core reset into the end partitions     -341.1 ps             -110.3 ps
worst hold                             not judged            -119.07 ps
core_clk, latest top register          not built             977.4 ps (limit 595)
core_clk skew through the hierarchy    not built             382.6 ps (limit 100)
scan_en, latest pin / spare            2,500.5 / 3,432.0 ps  2,564.8 / 3,215.9 ps
cells (taps aside)                     233,967               247,376
=====================================  ====================  ====================

Cause
-----

* The partition pins take core_clk at 594.8 to 647.1 ps from the mux, which already spends
  the 595 ps that the specification gives the latest register, and the top's own registers
  reach 977.4 ps. The insertion limit cannot be met while the partition's pins are balanced
  with the top's registers at this depth.
* The worst functional paths start at the band's up stages and end at clock gate enables in
  the sequencer and the window. At run vettore_rmp-21 the tree stage gave -610.4 ps on an up
  stage into a window data gate.
* The two worst paths are scan hops between the MAC transmit registers of different
  partitions, which the chain order joins across the die.

What failed or was not checked
------------------------------

* Setup, hold and the tree's insertion and skew miss, as above; no repair was run after the
  tree, and no global route of it.
* ``make measure-clock_tree-vettore_rmp MEASURE_SOURCE=database`` fails in every corner,
  since its script runs in the standalone timer, which cannot read a database. The figures
  above come from the same script run in OpenROAD by hand, for func at SS only.
* The clock arrivals at the two ends of the worst paths were not read, so how much of each
  path is skew is not known.
* The placement is run 28's, made against the placed partition's views; the timing views of
  the partition after 00f25b9 (run rmp_port-18) were not used.
