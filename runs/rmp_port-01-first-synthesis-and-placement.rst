rmp_port 01: first synthesis and placement
==========================================

The first synthesis of the port partition (working tree of cdf1ed3, with edits in
progress) gave 56,773 cells and 10,958 flops against the plan's 23,000 cells and
about 4,900 flops. The outline was sized from it and the partition placed.

.. code-block:: text

   unit                  cells    flops   area_um2
   u_replay_engine       34938     4146     4344.7
   u_tx                  11322     3332     1676.2
   u_rx_elastic           5767     1991      893.8
   u_rx_parse             2232      838      370.7
   total                 56773    10958     7619.8
   scan flops add                           798.8

Diagnosis
---------

* The replay engine (tags and matcher) is 1.5 times the plan's whole partition. The
  elastic buffer alone has 1,991 flops (8 entries of about 195 bits, written on
  rx_clk), which the plan did not count.
* At 164.16 x 124.2 um the logic cells fill 54% of the core that the macros leave,
  which is how the CI floorplan check measures utilization. The plan's 140 x 108 um
  counted the macros in.
* Placed timing at SS, before any repair: WNS -352.6 ps, TNS -264.5 ns. The worst
  path runs from the engine's own held ack record through the record select, the
  broadcast to 102 slot comparators and the slot update (25 gates, fanout 16 to 24
  on the broadcast).
* scan_en reached 4,000 SE pins 63 ps late, because the flow SDC gave it 480 ps of
  input delay and nothing repairs setup before the clock tree.
* port_id, tied at the top, missed by 22 ps into the ring node's decode at the top
  buses' 576 ps input delay.

Fix
---

* Outline 164.16 x 124.2 um (multiples of the 0.432 um site and M5 grid, so the
  mirrored copies stay on the top's tracks).
* The flow times scan_en from the clock edge (shift mode itself allows 6 ns).
* port_id is timed from the clock edge in every mode, because nothing launches it.
* The matcher path went to the RTL owners (module rmp_replay_engine and rmp_slot_tags).

========================  ==========  ==========
figure                    run 01      run 02
========================  ==========  ==========
cells (placed, no taps)   59,496      57,102
utilization (ORFS)        66%         65%
WNS placed, SS            -352.6 ps   -159.7 ps
TNS placed, SS            -264.5 ns   -58.6 ns
WNS after place repair    not run     -3.0 ps
========================  ==========  ==========

Run 02 is the same outline on later RTL (the working tree moved under the run,
so synthesis was repeated before placement). Hold was not judged: clocks are ideal
before the tree. Scan chains are not stitched, so SI pins are not timed.
