vettore_rmp 11: hold misses by kind, and the scan order after the tree
=======================================================================

Run 10 left hold unrepaired after the tree with 45,326 failing endpoints, and hold repair
had not converged on them. This run sorts those misses by kind on the same tree database
(``4_cts.odb`` of run 10 with the SDC that the flow wrote beside it), then orders the top's
scan chains again by clock arrival and measures the same database after the new order.
Hold repair stays off, as in run 10.

Hold misses by kind
-------------------

``make measure-hold_kinds-vettore_rmp MEASURE_STAGE=4_cts MEASURE_SOURCE=database``
(``scripts/measure/hold_kinds.tcl``) reads one corner a session, with wires estimated from
placement and the stage's own SDC, in which ``scan_en`` is free and ``scan_mode`` is held at
0 as in the tree session. A scan hop is an SI endpoint whose startpoint is the previous
element of its chain in ``scan_chains.txt``. Every failing endpoint fell into one of the
kinds in the results table below. At SS the session closed with:

.. code-block:: text

   INFO kind functional D 5039 endpoints, worst -134.0 ps, total -166.1 ns
   INFO kind partition pin 1560 endpoints, worst -113.2 ps, total -156.4 ns
   INFO kind scan hop 10099 endpoints, worst -245.2 ps, total -468.4 ns
   INFO kind all 16698 endpoints, worst -245.2 ps, total -790.9 ns

The SS total of -790.9 ns and worst of -245.2 ps are those of run 10. Scan hops are 65% of
the endpoints at FF and 60% at SS, and more than half of the negative slack at both
corners. Of 60,945 hops, 53,244 joined flops on different leaf clock nets. On those the
miss follows the arrival difference between capture and launch: at FF, 16% of the hops
between different tree roots failed with the capture clock 0 to 5 ps earlier, 40% with it
0 to 5 ps later, and 89% with it 5 to 10 ps later. Hops within one leaf never failed, and
of the 5,433 hops between two leaves of one root (one trunk tap or one clock gate) with
the capture clock at most 5 ps later, 6 failed.

The functional misses are short paths into registers whose clock comes late:

===================================  =========  ===========  ==========  ======================
start and end unit (FF)              endpoints  worst (ps)   total (ns)  capture later by (ps)
===================================  =========  ===========  ==========  ======================
``g_channel[0].u_ingress`` to        1,700      -73.5        -79.5       53 / 65 / 95
``u_sequencer``
within ``g_channel[3].u_ingress``    1,346      -74.5        -35.1       32 / 49 / 58
within ``g_channel[2].u_ingress``    892        -51.4        -17.5       32 / 41 / 63
``g_port[1].u_up_stage`` to          638        -96.4        -12.4       29 / 42 / 75
``u_reorder``
``noc_req_data`` to the ingress      757        -57.6        -28.8       port, no launch clock
units
within ``u_reorder``                 555        -99.6        -10.8       -7 / 60 / 140
===================================  =========  ===========  ==========  ======================

The arrival difference is given as minimum, median and maximum over the endpoints. At SS the
same pairs lead, with the capture clock about 60 to 140 ps later. Inside an ingress unit,
registers on the ungated tree of trunk tap 7 feed the slot registers behind the slot clock
gates (``g_slot[*].low_clock`` and ``high_clock``). From ingress to sequencer, the slot
registers feed the entry registers behind the sequencer's gates
(``g_pool[*].entry_clock``). In both cases the capturing leaves come later.

The partition pins are the MAC receive inputs, 195 for each port (``macP_rx_data``,
``macP_rx_tag`` and ``macP_rx_error``), with 1,560 endpoints at -86.7 ps at FF and
-113.2 ps at SS. No top register is clocked by ``rx_clkP``, so
``at_mean_arrival`` in the SDC finds no reference pin and the input delay of 0 counts from
the ideal edge, while the partition's Liberty view asks for hold behind its own receive
tree (FF, after the new order, which leaves these paths as they were):

.. code-block:: text

    0.0    0.0 v input external delay
   13.6   14.3 v input919/Y (BUFx2_ASAP7_75t_R)
    0.2   14.5 v u_port0/mac_rx_data[0] (rmp_port)
    6.9    6.9 ^ rx_clk0 (in)
    0.0    6.9 ^ u_port0/rx_clk (rmp_port)
   82.6   99.6   library hold time
          -85.0   slack (VIOLATED)

This is a matter of the receive budget at the top, not of repair inside the top. At FF
another 20 partition pins are inputs of ``u_port3`` fed from its band stage
``g_port[3].u_down_stage`` (-18.0 ps). The macro pins are
121 write-data pins of the reorder window's macros at FF, 114 on its register-file banks and
7 on a payload SRAM (-49.3 ps).

Scan order after the tree
-------------------------

``flow/lib/scan_restitch.tcl`` runs in the top's POST_CTS_TCL after the trunk and
partition pins are set and before any repair (``SCAN_RESTITCH = 1`` in the CLOCK TREE
section). For each chain it:

* traces the chain in the database from its scan_out port back to its scan_in port, through
  buffers, flops and lockup latches, and stops with FLW-0988 unless the flops traced are
  exactly those of the chain in ``scan_chains.txt``;
* takes each register's clock arrival from the timer at every corner of the session and
  orders by the slow one;
* groups the flops of each segment (between lockup latches or domain changes) by leaf clock
  net, puts each leaf in a 20 ps step of its latest arrival, and visits the steps from the
  latest; within a step the leaves are swept across the core, alternating direction from
  step to step, with a step back costing three times its length and a change of tree root
  50 um, and the flops of a leaf are walked nearest first;
* keeps every synchronizer's first stage directly ahead of its second stage, and every
  lockup latch where it was;
* reconnects every SI (and latch D) in odb, removes the placement's buffers that drove only
  scan inputs, and puts BUFx4 stages every 100 um on a longer hop, since no net repair
  follows the tree;
* traces every chain again and stops with FLW-0991 unless each runs from its scan_in port to
  its scan_out port through exactly the planned flops, once each and in order;
* writes ``scan_chains.txt`` again in the same format.

The chains keep their flop sets, so their lengths are unchanged. A hop between leaves goes
to a leaf whose latest arrival is less than one 20 ps step later than that of the leaf
before it.

We ran it on a copy of the run 10 tree database, legalized the hop buffers with
``detailed_placement``, and measured the result with the same script:

.. code-block:: text

   [INFO FLW-0993] Scan chains reordered: wire 160906.7 to 258076.2 um, hops over 20.0 ps late
   slow 8770 to 5, fast 5812 to 9, 218 hop buffers added, 153 buffers removed.

Results
-------

=====================================  ==================  ==================
item (estimates after the tree)        before              after
=====================================  ==================  ==================
scan wire (sum of hop distances)       160.9 mm            258.1 mm
hops over 20 ps late, SS / FF          8,770 / 5,812       5 / 9
buffers driving only scan inputs       153                 218
FF scan hops                           18,632, -157.6 ps,  778, -62.0 ps,
                                       -409.5 ns           -5.4 ns
FF functional D                        8,477, -99.6 ps,    8,300, -99.0 ps,
                                       -211.0 ns           -208.0 ns
FF partition pins                      1,580, -86.7 ps,    1,575, -86.7 ps,
                                       -124.6 ns           -124.6 ns
FF macro pins                          121, -49.3 ps,      121, -52.0 ps,
                                       -1.9 ns             -1.9 ns
FF all                                 28,810, -157.6 ps,  10,774, -99.0 ps,
                                       -746.9 ns           -339.9 ns
SS scan hops                           10,099, -245.2 ps,  143, -79.2 ps,
                                       -468.4 ns           -2.2 ns
SS functional D                        5,039, -134.0 ps,   4,975, -140.3 ps,
                                       -166.1 ns           -162.2 ns
SS partition pins                      1,560, -113.2 ps,   1,560, -113.2 ps,
                                       -156.4 ns           -156.4 ns
SS all                                 16,698, -245.2 ps,  6,678, -140.3 ps,
                                       -790.9 ns           -320.9 ns
=====================================  ==================  ==================

Each hold entry gives failing endpoints, worst slack and total negative slack. The scan
wire grows by 60%, which is about 1.4% of the 6,714 mm that global route gave the top at
run 10. The scan misses left are mostly a few ps. Every one of them at FF joins leaves of
different roots, and the 52 worse than -20 ps have the capture clock between 11 ps earlier
and 28 ps later at FF (median 6 ps later). The worst of them runs from a reorder register
on trunk tap 8 to an ingress slot register on tap 7. The two taps sit on opposite halves of
the trunk, so the clock paths share only the trunk root and the early and late derates act
on nearly all of them:

.. code-block:: text

   607.6 ^ u_reorder/g_port[0].u_port/g_register[2].g_data[0].data[105]$_DFF_P_/CLK
   640.1 v g_channel[3].u_ingress/g_slot[1].low[81]$_DFF_P_/SI
   696.4 ^ g_channel[3].u_ingress/g_slot[1].low[81]$_DFF_P_/CLK
    -8.9   clock reconvergence pessimism
   -62.0   slack (VIOLATED)

A root cost that grows with the distance between the two roots in the trunk is the next
thing to try for them. The functional worst at SS moved from -134.0 to -140.3 ps on
``g_port[1].u_up_stage`` to ``u_reorder``. We did not trace why.

After the new order, hold after the tree is no longer a scan problem. The misses left are
the functional paths into late gated leaves of the ingress and sequencer, and the MAC
receive inputs at the partition pins, whose figure comes from the constraint.

In the tree stage
-----------------

The clock tree stage (``do-4_1_cts``) was then run with this flow from the placed database
of run 10, on three threads. It builds the committed trunk, so its tree differs from run
10's (the core_clk registers' mean arrival is 947.8 ps at SS against 999.6). The restitch
ran between the partition pins and the macro clock pins, and the stage ended after
44 minutes at 6.9 GB:

.. code-block:: text

   [INFO FLW-0993] Scan chains reordered: wire 160906.7 to 261227.6 um, hops over 20.0 ps late
   slow 8888 to 1, fast 5935 to 5, 242 hop buffers added, 153 buffers removed.
   [INFO FLW-0938] Hold repair after the tree is left out (CLOCK_HOLD_REPAIR = 0).
   worst slack max -1410.71
   worst slack min -143.75

Measured on its database with the same script, hold by kind is:

================  ===============================  ===============================
kind              FF                               SS
================  ===============================  ===============================
scan hop          712, -57.2 ps, -4.6 ns           101, -62.0 ps, -1.8 ns
functional D      8,002, -112.7 ps, -215.9 ns      4,803, -143.8 ps, -179.6 ns
partition pin     1,589, -86.7 ps, -124.7 ns       1,560, -113.2 ps, -156.4 ns
macro pin         81, -42.6 ps, -1.0 ns            none
all               10,384, -112.7 ps, -346.2 ns     6,464, -143.8 ps, -337.7 ns
================  ===============================  ===============================

The stage's tree without the restitch was not built, so this table has no before column.

The check on a bad list
-----------------------

``tests/cases/scan/restitch_swap.sh`` swaps the middle flops of chains 0 and 1 in a copy
of the chain list. The restitch, run on the run 10 tree database with
``SCAN_RESTITCH_LIST`` naming that copy, stopped before changing anything:

.. code-block:: text

   [ERROR FLW-0988] Chain 0 holds 8696 elements in the database and 8696 in .../swapped.txt:
   1 not listed ({u_reorder/g_walker\[1\].u_walker/delivery_peer\[0\]$_DFF_P_}), 1 not in
   the database ({u_reorder/u_timer/g_channel\[1\].g_peer\[42\].peer_count\[4\]$_DFF_P_}).

What failed or went unchecked
-----------------------------

* Every figure rests on placement estimates of the wires and on the macros' typical-only
  views, so all of them are estimates.
* Hold repair was not run on the new order, so the buffers it would now need are not known.
  The tree stage ran with CLOCK_HOLD_REPAIR = 0, as the config has it.
* The scan flush (``make scan-flush-vettore_rmp``) was not run on the new chains, and shift
  mode was not timed.
* After the restitch, ``scan_chains.txt`` describes the tree database and later ones, not
  ``3_place.odb``. A flush of the placed database, which the flush uses when no routed one
  exists, would no longer match the list.
* At the commit of this run ``flow/lib/stamp.sh`` did not digest
  ``flow/lib/scan_restitch.tcl``, so a change to that file alone did not restart the clock
  tree stage. From bec9f67 it does, for a block whose clock hook sources it.
* Of the 52 scan hops worse than -20 ps at FF only the worst was reported in full.
* The check after the rewiring (FLW-0991) has not been seen to fail, since the bad list
  stops the run before it.
* The tree stage's database was not taken on to routing, and the floorplan check's chain
  rule was not run on it.
