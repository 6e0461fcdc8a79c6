rmp_port 06: planned chains, tree fixes and a second route
==========================================================

Run 06 takes the partition of commit 3f5c94b (the ack record registered ahead of the
matcher, the elastic buffer's entries unpacked) from synthesis to GDS with the flow of
481b150 to f628ed3, and through the whole sign-off. It answers the misses of run 05.

Causes and fixes
----------------

* Setup -44.3 ps (partner_valid into the slot tags): the record select and its 62 mux
  bits sat between the partner flop and the fanout to 102 slots. The engine now
  registers the chosen record one cycle earlier, with the same record in every cycle.
* Shift hold -368 ps on the MAC receive inputs: the kit's scan flop keeps one hold
  check at D with no condition on SE. Shift now holds the MAC receive inputs low by case
  analysis, and the scan flush changes every functional input in every shift cycle, so
  that a flop that took its D input in shift would break its chain (the new fault case
  holds one receive flop out of shift and fails its chain).
* The core_clk to tx_clk lockup crossing and the scan ports without buffers: chains are
  now planned per domain (two core_clk, one tx_clk, one rx_clk), each scan port meets a
  BUFx2, and the SDC counts each scan port from its chain's clock.

  .. code-block:: text

     [INFO FLW-0916] Stitched 10431 flops into 4 chains of up to 2993 with 0 lockup latches.

* Receive port registers 54 ps early against the tree's mean: after the tree, the early
  port registers of rx_clk get BUFx12 stages of their own on each leaf. The MAC inputs
  reach the whole receive side through logic, so all 1,782 rx_clk registers count as
  port registers, and 18 early leaves got two stages each.
* Transmit skew 93 ps from a late replay SRAM clock: each SRAM's own clock buffer moves
  one level up the tree while it comes more than 15 ps after its clock's mean.

  .. code-block:: text

     [INFO FLW-0926] u_replay_engine/u_descriptors/u_macro/wclk was 48.7 ps after the mean of tx_clk, so its buffer moves to clknet_2_1_0_tx_clk_regs.
     [INFO FLW-0928] 1782 registers of rx_clk on port paths, 18 of their leaf nets early.

* Hold buffers at 10.95% of the cell area, 8.5 points of them on scan hops: the hold
  margin went from 15 to 8 ps. The flow's slew margin of 20% answers the routed data
  slews.

A repair round on the extracted routed database was written and run once. Its
incremental global route handed the detailed router guides for all 65,494 nets, which
it drew again over the routed wires (1.9 million markers in the first iteration). The
round was stopped and is off (ROUTE_REPAIR = 0) until it is mended, so the finish
started from the router's own database.

Results
-------

=====================================  ====================  ====================
figure                                 rmp_port-05           rmp_port-06
=====================================  ====================  ====================
setup WNS, func SS (sign-off)          -44.3 ps, 20 ep       -10.9 ps, 9 ep
hold, shift SS (sign-off)              -368 ps, 201 ep       -405 ps, 6 ep
hold, func SS / TT / FF (sign-off)     met                   met
rx port register skew (sign-off)       54 ps (48 allowed)    met
data slew over 320 ps (sign-off)       45 pins, 333 ps       4 pins, 328.7 ps
scan ports without a buffer            4                     0
power and IR drop (sign-off)           not built             pass
tx_clk skew at SS (own)                93.0 ps               77.4 ps
rx_clk skew at SS (own)                67.5 ps               19.2 ps
core_clk insertion / skew at SS (own)  307 / 53 ps           314.1 / 60.6 ps
hold buffers (own, routed)             10.95% at 4_cts       6.70%
router markers                         1 (M4)                1 (M4, same place)
detailed route                         106 min               108 min, 24 GB
=====================================  ====================  ====================

The new shift hold miss runs from scan_in[3] into the receive chain's first SI. The
flow times scan_in only in functional mode, where it is a false path, so nothing
repairs its shift hold into the receive tree, which comes late in shift.

Sign-off of the first whole run:

.. code-block:: text

   FAIL  slack        32 of 37 items passed
           fail hold/shift/SS: -0.40495 ns (at least 0), scan_in[3] to u_rx_elastic/rx_data[1]$_DFF_P_/SI; 6 of 21290 endpoints miss
           fail setup/func/SS: -0.01091 ns (at least 0), u_replay_engine/decide_slot[1]$_DFF_P_/QN to u_replay_engine/g_queue[1].u_gate/u_cell/ENA; 9 of 21496 endpoints miss
   FAIL  clocks       14 of 17 items passed
           fail slew/func/TT: 63.982 ps (at most 60), u_rx_parse/header_seq[4]$_DFF_P_/CLK; 10 of 10431 pins over
   OPEN  coverage     2 of 3 items passed
           fail branches: 87.554 % (at least 90), 204 of 233 covered
   OPEN  mutants      0 of 2 items passed
           fail all: 23.333 % (at least 85), 7 of 30 caught
   OPEN  gatesim      0 of 2 items passed
           fail synth/test=workload: ... rmp_ack_router.sv:99: Assertion failed ... ack record of port 1 held or lost in the router

That run also failed on stale configuration (a lockup latch allowance and a scan_out[3]
crossing entry that the new chains no longer need, the top's two macros missing from
the partition's design file) and on pending rows that nothing failed under any more
(bench, power, IR, port skew, port buffers). Those were corrected, and a second whole
run on the same layout, with the first run's figures recorded in runs/signoff.csv,
ended:

.. code-block:: text

   SIGNOFF OPEN rmp_port (not signed off): 21 passed; open: coverage, mutants, gatesim, routing, slack, clocks, electrical

Every open item is a row of signoff/pending with its figure; LVS, DRC, equivalence,
crossings, power, IR drop, the bench and the record pass.

What failed or went unchecked
-----------------------------

* The gate-level runs stop at time 0 on RTL assertions of the top that check registers
  from random start values before reset. The ack router's check now waits for a reset;
  a gatesim-only run then stopped on the reorder abort's one-hot check. The others are
  not guarded yet.
* The partition's coverage and mutants use the workload run alone, because each of its
  gate-level runs takes about 90 s.
* The repair round on the routed database does not work yet (above).
