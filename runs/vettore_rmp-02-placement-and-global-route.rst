vettore_rmp 02: the top placed, and a global route stopped
===========================================================

The top was placed in 1786.752 x 223.29 um with the eight partitions as macros (views
written from the placed partition of rmp_port-04), on the RTL of the working tree of
about 07:00 (between df34d78 and 72e2517; the flow's snapshot was not recorded). The
partitions were still named ``g_port[p].u_port`` in that netlist; 5bc6a06 later renamed
them ``u_port0`` to ``u_port7``, so the top's floorplan rules were not run on it.

.. code-block:: text

   Design area 233124 um^2 59% utilization.
   cells 233738 (taps aside), LVT 80401, RVT 153337, SLVT 0
   wns max -790.07
   tns max -1717446.75
   u_sequencer -> u_reorder      284   -790.1  u_sequencer/sweep_count[6] -> u_reorder/u_regs/drop_count[4]
   u_sequencer -> u_sequencer    901   -717.6  .../owed_count[1][36] -> .../u_ackqueue/count[2]
   u_reorder -> u_reorder       5392   -708.1  u_reorder/u_west/active -> g_walker[2].u_walker/spilled[4]
   u_sequencer -> g_port[6].u_down_stage  8  -205.6  u_sequencer/u_abort/notify_peer[43] -> .../q[196]

Diagnosis
---------

* The worst paths are logic inside the sequencer and the reorder window, not wire. The
  reorder window's own placed estimates (rtl/top/rmp_reorder* commits 0ba9254 to
  43660b9) went from -1,479 ps to between -763 and -899 ps since this netlist.
* Paths from the sequencer to the far down band stages (-100 to -206 ps) are wire: the
  band stages sit beside the centre, so the far partitions' pins are one long hop away.
* The global route, started to measure overflow at the two cuts beside the centre
  column (review finding R12), ran 70 minutes on 8 threads and reached its 24th extra
  iteration to remove overflow without finishing. It was stopped, so no overflow
  figure exists yet. That it needed extra iterations at all says the first placement
  leaves overflow somewhere; where has not been read.

Next
----

* Timing closure of the reorder window and the sequencer in the RTL, then placement
  repair of the top, before another global route.
* Band stages placed by the floorplan at the midpoint of each partition's wire, not
  left to the placer.
* A global route with the congestion report written per region, so that the cuts
  beside the centre can be read without waiting for the extra iterations.

====================================  ==============  ==============
figure                                vettore_rmp-01  vettore_rmp-02
====================================  ==============  ==============
top's own cells                       201,782 synth   233,738 placed
WNS at SS                             not timed       -790.1 ps
TNS at SS                             not timed       -1,717 ns
overflow at the centre cuts           not run         not measured
====================================  ==============  ==============

Global route, second try
------------------------

With the extra rounds against overflow capped at ten (a9b33ee), the global route of the
same placed top finished in 28 minutes and reported the cuts beside the centre column:

.. code-block:: text

   Total         29488826       7882243           26.73%            10 / 11 / 147
   cut              layer   capacity     usage  overflow
   west of centre   M2          5725      2989         0
   west of centre   M4          4652      2476         0
   west of centre   M6          3489      2001         1
   east of centre   M2          5725      2957         3
   east of centre   M4          4652      2470         2
   east of centre   M6          3489      2112         0

The band carries its signals at about half of its capacity at both cuts, so its width
holds. The 147 overflows sit at the band's corners beside the centre column, which the
soft blockages of 242d47b address; that floorplan has not been placed or routed yet.
