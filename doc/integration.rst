VETTORE-RMP integration notes
=============================

VETTORE-RMP is placed in the chip as one hard block, ``vettore_rmp``, between
the MAC row on its south side and the host NoC on its north side. Inside it,
eight copies of one hardened partition, ``rmp_port``, stand along the south
edge, and the top's own logic fills the centre column and the band along the
north edge. The behaviour at the ports is specified in doc/interface.rst and
the design in doc/spec.rst. These notes cover what the chip needs to place,
clock, reset, test and power the block.

Levels and instances
--------------------

=====================  =====================================  ====================  ==========
level                  instances                              outline, um           layers
=====================  =====================================  ====================  ==========
``vettore_rmp``        the block                              2000.16 x 250.02      M1 to M7
``rmp_port``           ``g_port[0].u_port`` to                178.848 x 135         M1 to M6
                       ``g_port[7].u_port``
=====================  =====================================  ====================  ==========

Ports 0 to 3 are placed west of the centre column in R0, and ports 4 to 7 east
of it mirrored (MY), so that every partition's bus pins face the centre. The
top adds only M7, which runs north-south, over the partitions.

The block holds 50 macros, all from the kit's fake SRAM and register-file
set:

===========================  =====  =======================================
macro                        count  use
===========================  =====  =======================================
``fakeram_256x128``          16     replay buffer, two per partition
``fakeram_256x64``           16     replay buffer, two per partition
``fakeregfile_128x64``       8      replay descriptors, one per partition
``fakeram7_64x256``          2      reorder payload, in the centre column
``fakeregfile_64x64``        8      sequencer and reorder peer banks
===========================  =====  =======================================

The macro timing views of the kit are typical-only, so every timing figure
that passes through a macro is an estimate until characterized views exist.

Clocks
------

==============  =====================  ==========  ===========================================
pin             enters                 period      notes
==============  =====================  ==========  ===========================================
``core_clk``    middle of north edge   960 ps      fabric PLL
``tx_clk``      middle of south edge   960 ps      same PLL as core_clk, in phase at the pins,
                                                   timed both ways
``rx_clk0-7``   south edge, below      959.9 ps    recovered by each MAC, asynchronous. The
                each partition                     MAC must drive its local reference while
                                                   the link is down.
``reg_clk``     west edge              10 ns       control bus, asynchronous
``scan_clk``    middle of north edge,  10 ns       tester, shift mode only
                beside core_clk
==============  =====================  ==========  ===========================================

Eleven clock muxes select scan_clk while ``scan_mode`` is high: core, tx and
reg at the top, and one receive mux in each partition, which takes the
partition's own tx_clk pin in shift. The tester holds ``rx_clk0-7`` low in
shift mode. The core_clk trunk runs along the band from the middle of the
north edge, and the tx_clk trunk along the south margin from the middle of
the south edge. Both are binary trees of ``BUFx12_ASAP7_75t_L`` built by
the flow before the tree builder; the first of them (run vettore_rmp-09) put
the top's core_clk registers at a mean of 962.4 ps at SS, against the 595 ps
of the specification.

Resets
------

Each clock domain has its own active-low reset pin. A reset may be asserted
and released at any time, without regard to the clock, because both edges
pass a two-flop synchronizer in every domain that it reaches. Every clock
must run while its reset is asserted.

================  ====================  ===================================================
pin               minimum length        effect
================  ====================  ===================================================
``core_rst_n``    16 core cycles        core and transmit logic of the top and every
``tx_rst_n``                            partition. Either pin resets both, and every
                                        peer is closed.
``rx_rst_n0-7``   16 core cycles        the receive path of one port
``reg_rst_n``     8 reg_clk cycles      the register port and its handshake. The
                                        registers keep their values.
================  ====================  ===================================================

At power-up we assert every reset with every clock running, hold them for the
minimum lengths above, and release them in any order. After the core reset
ends, a 64-cycle sweep clears the peer banks, and ``noc_req_ready`` rises
only once it has finished. The host must wait for ``noc_req_ready`` rather
than count cycles. Software then sets the timeouts and opens each peer with
PEER_START and PEER_CMD, and polls PEER_STATUS until the peer is open.

``scan_mode`` holds every synchronized reset inactive, so it must be low in
functional use. A reset asserted while ``scan_mode`` is high has no effect.

Scan
----

===================  =====  ================================================
pin                  dir    use
===================  =====  ================================================
``scan_mode``        in     1 in test: every clock mux takes scan_clk
``scan_en``          in     1 in shift, 0 in capture and functional use
``scan_in[39:0]``    in     chain inputs, 4p to 4p+3 for partition p, 32 to
                            39 for the top
``scan_out[39:0]``   out    chain outputs, numbered as scan_in
===================  =====  ================================================

The functional mode holds ``scan_mode`` and ``scan_en`` at 0, and the shift
mode holds both at 1. Each partition has four chains, with its pins on the
partition's south edge and the block's pins straight below them. The top has
eight chains with pins on the north edge just east of the centre column.
Chains are stitched per clock domain, and every domain has chains of its own,
so no chain changes domain and the block holds no lockup latch. In shift every
chain runs on scan_clk. The functional SDC counts each scan port from the
functional clock of its chain:

============  ========  ===========================================  ============  =======
chains        clock     holds                                        flops         lockups
============  ========  ===========================================  ============  =======
4p, 4p+1      core_clk  partition p, its core_clk flops              2,993, 2,992  none
4p+2          tx_clk    partition p, its tx_clk flops                2,663         none
4p+3          rx_clkP   partition p, its receive flops               1,782         none
32 to 37      core_clk  the top's core_clk flops                     10,171 each   none
38            tx_clk    the top's MAC transmit registers             1,552         none
39            reg_clk   the register port's reg_clk flops            87            none
============  ========  ===========================================  ============  =======

The counts are those of doc/spec.rst, where their source is given. The longest
chain, one of the top's six on core_clk, sets the shift length of a pattern.
In shift the tester holds every MAC receive input low, and it must drive
``scan_en`` within the same 4 ns as every other input, because the block's
scan enable tree is allowed the remaining 6 ns of the 10 ns period.

The RTL ties ``scan_out`` low. The flow swaps in the scan flops after the
floorplan and stitches the chains at the end of global placement, at both
levels.

Pins and budgets
----------------

=======  ==============================================================
edge     pins
=======  ==============================================================
north    the host NoC (2,068 pins over the centre column only, on
         alternate M5 and M7 tracks), ``core_clk``, ``scan_clk`` and
         ``core_rst_n`` at the middle, top scan chains east of the
         centre column
south    each port's MAC pins, ``rx_clkP``, ``rx_rst_nP`` and chain pins
         below its partition, on M5; ``tx_clk``, ``tx_rst_n``,
         ``scan_mode`` and ``scan_en`` at the middle
west     the register port, ``reg_clk`` and ``reg_rst_n``, on M4 and M6,
         within the band's height
east     none
=======  ==============================================================

The block is timed against these budgets, measured from the mean clock
arrival at its registers. Every input is assumed driven by
``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF.

=====================  =========  ====================================
interface              clock      outside delay
=====================  =========  ====================================
NoC, both ways         core_clk   480 ps
MAC transmit           tx_clk     385 ps
MAC receive            rx_clkP    385 ps
register port          reg_clk    4 ns each way
every port in shift    scan_clk   4 ns each way
=====================  =========  ====================================

The register handshake crosses into core_clk through synchronizers, with its
fields held stable while ``reg_req`` is high. The raw resets are bounded to
one core period and not timed for hold.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains or
switches. Its supply pins are the top's M7 straps (0.544 um wide at a 10.8 um
pitch), which run north-south over the whole die. Under them the top has M5
and M6 stripes at a 5.4 um pitch and M1 and M2 rails where its own cells sit.
Each partition has rails on M1 and M2 and M5 and M6 stripes at a 5.4 um
pitch, and its M6 stripes are the pins that the top's M7 straps connect to.
The macros' supplies are M4 straps, reached from the M5 stripes above them.

Static IR drop is budgeted at 1.5% of the supply in each level, 3% in all,
at 1.5 mW per SRAM and 2.5 mW per ``fakeram_256x128`` or ``fakeram7_64x256``.
It has not been analysed yet.

Views and builds
----------------

The flow runs under make from the block's checkout. Results of a block are
written under ``build/flow/BLOCK/results/asap7/BLOCK/base/``.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - view
     - made by
     - state
   * - ``rmp_port`` synthesized netlist (``1_2_yosys.v``)
     - ``make synth-rmp_port``
     - built
   * - ``rmp_port`` placed database (``3_place.odb``)
     - ``make place-rmp_port``
     - built
   * - ``rmp_port`` routed database, netlist, SPEF and GDS (``6_final.*``)
     - ``make final-rmp_port``
     - built and signed off (run rmp_port-10)
   * - ``rmp_port.lef``, ``rmp_port_slow.lib``, ``rmp_port_fast.lib``,
       ``rmp_port_typical.lib``
     - ``make abstract-rmp_port``
     - built from the routed database with its SPEF, one corner a session
   * - ``vettore_rmp`` synthesized netlist and placed database
     - ``make place-vettore_rmp``
     - built (runs vettore_rmp-05 to -22)
   * - constraints for the functional and shift modes
       (``constraints/*.func.sdc``, ``constraints/*.shift.sdc``), and the
       flow's own (``constraints/*.flow.sdc``)
     - in the checkout
     - written
   * - ``vettore_rmp`` clock tree, routed database, netlist, SPEF and GDS
       (``6_final.*``)
     - ``make final-vettore_rmp``
     - built once, with the router's violations left and no timing repair
       (run vettore_rmp-16); not signed off
   * - ``vettore_rmp.lef``, ``vettore_rmp_slow.lib``,
       ``vettore_rmp_fast.lib``, ``vettore_rmp_typical.lib``
     - ``make abstract-vettore_rmp``
     - written from the routed database with its SPEF, one corner a
       session; not yet built, since no routed top of the present RTL
       exists
   * - every view above
     - ``make views``
     - both levels' LEF and Liberty and the top's routed netlist, SPEF
       and GDS

The partition views keep ``scan_en`` free and the scan arcs, so that the top
finds the paths of its scan ports into the chains. CI writes them from the
placed partition, with estimated parasitics.

Not yet delivered
-----------------

At this commit the block is not ready to hand over. We list what is missing
so that chip integration can plan around it:

- The partition's sign-off (SIGNOFF PASS, runs rmp_port-12 and 13) is of
  its RTL before the loss detection record of 685be3d. The present RTL is
  laid out on the 178.848 x 141.21 um outline (run rmp_port-14) and not yet
  signed off, so its views are not yet written from a routed database.
- The top has no signed-off layout and no routed layout of the present RTL.
  Run vettore_rmp-16 routed the RTL of 592b0b7 on the 2000.16 x 250.02 um die
  without timing repair, with 1,013 of the detailed router's violations
  left, and its full sign-off (run vettore_rmp-17) ends in SIGNOFF FAIL. The
  die is now 2000.16 x 256.23 um.
- Reads to peers chosen at random reach 3.26 to 3.33 cycles per read
  response on a channel against 3.0 (the bench's ``random_reads``, which
  fails).
- core_clk insertion cannot meet 595 ps on this die as built: the best trunk
  measured reaches the partition pins at about 400 ps and the partition's own
  tree takes 289 to 336 ps (runs vettore_rmp-10 and rmp_port-11).
- The cell counts are far above the estimates (211,251 at the top and
  61,436 per partition), and the read throughput goal is missed by 0.9%
  (frame_cycles 6.053 against 6.0).
  The known limitations are listed at the end of doc/spec.rst.
