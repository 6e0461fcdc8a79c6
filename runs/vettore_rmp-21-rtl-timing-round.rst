vettore_rmp 21: MAC transmit registers, ring return stages and the window's header flag
=========================================================================================

Run 20's tree stage left four classes of path that no repair could reach. We changed the RTL
for each (d6e745c, after the freeze, with run 20's tree stage report as the reason), took the
new netlist through synthesis, placement and the tree with run 20's settings, tried global
route, and checked the synthesized netlist against the RTL with sign-off's ``rtl`` check.

Cause
-----

Run 20's report at the tree stage (SS, placement parasitics, no repair):

.. code-block:: text

   u_sequencer -> clock_gate_copy_1          1  -757.4  u_sequencer/u_ring/in_peer_cmd$_DFF_P_/QN -> clock_gate_copy_1/ENA
   u_port1 -> (port)                       194  -665.4  u_port1/mac_tx_data[181] -> mac1_tx_data[181]
   g_port[1].u_up_stage -> u_reorder      1910  -566.0  ... -> u_reorder/g_port[1].u_port/g_register[0].u_header_gate/u_cell/ENA
   g_port[7].u_up_stage -> u_regs           33  -475.9  g_port[7].u_up_stage/q[3]$_SDFF_PN0_/QN -> u_regs/returned_valid$_SDFF_PN0_/D

* MAC outputs. Sign-off counts the 385 ps transmit budget from the mean arrival of the top's
  own tx_clk registers, and the top had none, since the partitions' registers lie behind
  their Liberty views. The budget therefore counted from the ideal edge, while every beat left
  a partition register behind the whole tx_clk trunk and the partition's tree (about 850 ps).
  No layout could meet it.
* The ring's slot gate clocks 81 registers that stand beside the channels and the window
  across the band. The flow gives such a gate a copy in each column, and each copy's clock
  comes ahead of its registers while its enable crosses the band from the ring node.
* The window's header gates take their enable from the type, channel and length of a beat
  that arrives from the up band stage of port 0 or 1, 700 to 900 um away, through about
  400 ps of decode after the wire.
* The ring comes back from ``u_port7`` at the east end to ``rmp_regs`` at the west edge,
  about 1.8 mm, in one cycle.

Fix
---

* Each MAC output leaves a top register on tx_clk beside its pins (1,552 flops). Sign-off's
  mean for tx_clk is now that of these registers. The flow's trunk gives each partition's
  transmit registers a tap on the trunk net of that partition's pin, and they join chain 39
  behind a lockup latch.
* The slot registers load by enable, with no gate.
* The header test is made ahead of the up band stage and passes it as one flag per port.
  The window takes the flag and the beat's valid first, and asserts that the flag equals its
  own test of the beat.
* Two band stages carry the ring's return.

The bench passes 26 of 26 with the change (store_cycles 3.0, frame_cycles 6.053), and the
``rtl`` check on the synthesized netlist passes (scratch copy of the configuration with
``odb`` set to ``1_synth.odb``, ``--only rtl``, two threads):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1121 s
           note: not a full proof: 12 of 196830 compare points rest on 20000 random cycles

Synthesis gives 211,092 cells and 62,855 flops (208,546 and 61,193 before). Global placement
took 44 min and scan stitching 23 min on four threads beside other jobs; the tree stage ran
from 11:51 to 13:11.

Results
-------

=================================  ===================  ===================
figure, SS, placement parasitics   run 20 (9563403)     run 21 (d6e745c)
=================================  ===================  ===================
placed WNS, all endpoints          -314.5 ps            -449.6 ps (scan hop)
placed WNS, functional             -314.5 ps            -283.4 ps
placed TNS                         -82.2 ns             -47.2 ns
tree WNS, all endpoints            -766.0 ps            -1,302.7 ps (scan hop)
tree WNS, functional               -757.4 ps            -610.4 ps
tree TNS                           -1,492 ns            -508.6 ns
tree hold                          -117.1 ps            -113.8 ps
MAC outputs after the tree         -665.4 ps            met
ring into ``rmp_regs``             -475.9 ps            -344.6 ps (first return stage)
core_clk registers' mean arrival   852.4 ps             848.1 ps
cells after the tree               243,490              246,151
=================================  ===================  ===================

The worst groups after the tree:

.. code-block:: text

   g_port[1].u_up_stage -> u_reorder      1780  -610.4  ... -> u_reorder/g_port[1].u_port/g_register[3].g_data[1].u_data_gate/u_cell/ENA
   g_port[0].u_up_stage -> u_reorder      2118  -429.1  g_port[0].u_up_stage/q[260]$_DFF_P_/QN -> u_reorder/g_port[0].u_port/keep$_SDFFE_PN0P_/D
   g_port[7].u_up_stage -> g_ring_return[0].u_stage  32  -344.6
   u_reorder -> u_reorder                  692  -298.2  u_reorder/u_regs/response_timeout[4] -> u_reorder/u_timer/tick_copy[7]
   u_sequencer -> u_sequencer              898  -284.0  ... -> u_sequencer/g_channel[3].u_channel/g_pool[1].u_gate/u_cell/ENA

* The header gates left the list, but the window's data gates behind the same band stages
  take their place: their enable is the beat's valid with local state, so the wire from the
  end ports' stages and the gate's early clock remain (-610.4 ps on port 1).
* Both ring return stages were placed beside ``rmp_regs`` at x = 250 to 640 um, so the first
  of them still takes the whole band from port 7 in one cycle. The placer sees no reason to
  spread a chain of registers along its wire.
* The worst figure over all endpoints is a scan hop between transmit registers of different
  partitions, which the scan order after the tree strings together across the die (-1,302.7
  ps at 960 ps). Shift runs at 10 ns, and sign-off's functional mode holds scan_en at 0, so
  only the flow's own report counts these hops.
* The tx_clk partition pins now lie 24.9 ps early to 38.9 ps late against their target
  (-11.9 to +23.5 ps at run 20), since each transmit tap loads the trunk net of its
  partition's pin.

Global route
------------

Global route did not converge. After ten rounds against overflow its congestion report named
16,437 gcell edges (37 at run 20), and we stopped it in its twelfth extra round:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:mac3_tx_data[133]
           comment: capacity:0 usage:1 overflow:1
           bbox = (703.3800, 31.9200) - (703.9500, 32.4900) on Layer -

Nearly every edge carries a MAC transmit net of port 4, 3 or 0 (8,097, 6,241 and 5,859
mentions), between x = 0 and 100 um, 600 and 800 um and 1,200 and 1,400 um, below y = 50 um.
The south margin under the partitions is 4.6 um, most of it inside the partitions' halo, so
the placer put those ports' transmit registers into the 10 um channels beside the partitions
and the corners of the centre column, up to 79 um north of the pins, and their nets then run
along channels that carry the band's wiring down. The registers need rows of their own below
each partition's MAC pins, which the present margin does not give.

Tool rows tried again
---------------------

Beside this run, two of sign-off's tool rows were tried again on run 16's routed layout with
signoff 1.6d:

.. code-block:: text

   OPEN  gatesim      12 of 24 items passed, 745 s
           fail final/test=directed: ... power-up: noc_req_ready is 0000 105 cycles after the reset release

The synthesized netlist's twelve runs pass and the routed netlist's fail as in run 17. The
timing audit alone (``--only clocks,constrained,sdc,exceptions``, two cores) wrote its first
census of 5,343 ports in about 2 h 15 min, about 40 a minute against 23 beside a whole
sign-off run, and had reached 1,713 ports of its second census when we stopped it after
5 h 8 min, with the shift session still to come.

What failed or was not checked
------------------------------

* No repair ran after the tree (``CLOCK_SETUP_REPAIR`` and ``CLOCK_HOLD_REPAIR`` are 0).
* Global route was stopped without a result; the layout was not timed after it.
* The end ports' up band stages and the ring's return stages are placed by hand in run 22.
* The gate enables behind the end ports' band stages are not fixed: they need a second band
  stage for the end ports, as the plan allows (one per 400 um).
