vettore_rmp 23: MAC transmit registers held below their pins
=============================================================

Run 21's global route overflowed by 16,437 gcell edges after ten rounds, on the MAC transmit
nets of ports 0, 3 and 4, whose registers the placer had put into the 10 um channels beside the
partitions. Run 23 synthesizes the top's RTL of d6e745c again on this machine (it is unchanged
up to 401cb85) and places it with the flow of 7f17f23, against partition views written from
the partition's own placed database (``PARTITION_VIEW_STAGE=3_place``), then runs the global
route probe of ten rounds.

Fix
---

``flow/vettore_rmp/stages.tcl`` now also takes every ``macP_tx_data`` and ``macP_tx_tag``
port, walks back from it through at most two cells to its register, and puts the register
(and any inverter on the way) under the port's pin in the south margin, spread over six of the
margin's nine rows. The cells are held FIRM through global placement and released with the
band stages for detailed placement.

.. code-block:: text

   [INFO FLW-0952] 1552 MAC transmit registers held below their pins.

After detailed placement all 1,552 transmit registers stand in the margin, below 5 um, and
none in a channel (a query of ``3_place.odb``).

Results
-------

=================================  ===================  ===================
figure, SS, placement parasitics   run 22               run 23
=================================  ===================  ===================
global route probe, ten rounds     not run (run 21:     276 gcell edges
                                   16,437)
placed TNS                         -57.1 ns             -55.7 ns
port 7 slot-free into sequencer    -348.4 ps            -328.9 ps
placed cells, taps aside           not kept             230,702
=================================  ===================  ===================

.. code-block:: text

   M3            10448541       2328221           22.28%             0 /  1 / 236
   M6             4998569       1323103           26.47%             1 /  0 / 36
   Total         44263342       9221573           20.83%             3 /  2 / 276
   [INFO GRT-0303] Global routing runtime = 00:19:53

* Every one of the 236 M3 boxes of the congestion report lies at x = 100 to 150 um, over
  ``u_port0``, and names one net, ``reg_clock``: the reg_clk chain 39 ended in a lockup latch
  beside ``mac0_tx_data[0]`` in the margin, and its clock crossed the partition to reach it.
  The chain plan of the next RTL and flow round gives the transmit registers a tx_clk chain
  of their own, so neither the latch nor that net remains.
* The placed worst, -413.3 ps, is ``core_rst_n`` into ``u_port7``'s reset pin against the
  960 ps bound on raw resets. The placed partition's view sets 124.5 ps of setup on that pin,
  since it has no clock tree yet; the routed view of run rmp_port-10 counts the partition's
  tree latency against it. It is an artifact of the early views, and the next run takes the
  routed ones.

What failed or was not checked
------------------------------

* The probe leaves 276 edges; the full global route (up to 30 rounds) was not run on this
  placement, and nothing after placement ran, because the RTL and chain plan of the next
  round change the netlist and the placement stage.
* The scan hop from the latch into ``mac0_tx_data[0]`` misses by 76.2 ps placed; it goes
  with the latch.
