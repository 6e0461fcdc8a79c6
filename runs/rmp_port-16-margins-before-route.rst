rmp_port 16: margins set ahead of the route
===========================================

Run 16 takes the partition's RTL of 685be3d from synthesis to GDS with the flow of b7e6ad6 on
eight threads, then the full sign-off. Against run 15 it changes three things, each sized from
that run's misses (runs/rmp_port-15-routed-and-signed-off.rst): the scan ports' shift hold
budget after the tree (50 to 60 ps), the global route's setup repair margin (20 to 60 ps), and
a stronger driver for any clock net over 50 ps at SS on the global route's estimate.

Global route and route
----------------------

The repair at 60 ps margin stalls where run 14's did at 20 ps, on the loss record's paths:

.. code-block:: text

   final |  0 | 2115 | 182 | 36 | 159 | +0.3% | -21.819 | -70.8 | -491.4 | 631 | u_replay_engine/u_loss/check_alive\[26\]$_D
   [INFO RSZ-0051] Resized 2115 instances: 476 up, 0 up match, 0 down, 1639 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 341 hold buffers.
   [INFO FLW-0970] Clock net clock_leaf_split_66808_net at 63.5 ps at SS: clock_leaf_split_66808 from BUFx12_ASAP7_75t_L to BUFx12f_ASAP7_75t_L.
   [INFO FLW-0972] 6 clock net drivers sized up.
   worst slack max -22.71
   worst slack min 9.72

The margin buys nothing on those paths: they are about 25 cells deep and mostly LVT already,
and the repair runs out of moves at the same -21.8 ps. We started the route anyway, since the
clock and hold changes were the others under test. The router's violations by iteration were
27,843, 4,495, 3,503, 61, 10, 10 and 0, in 2 h 22 min and 26.5 GB. The finish gives the flow's
own static IR drop of 0.78% on VDD and 1.02% on VSS.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 7 pins over; worst u_replay_engine/u_matcher/place9028/A 0.3518 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.039104 ns (at least 0), u_replay_engine/u_loss/stage_ack[0]$_DFF_P_/QN to u_replay_engine/u_loss/check_alive[17]$_DFF_P_/D; 83 of 23303 endpoints miss, by 1.301 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 64.564 ps (at most 60), u_replay_engine/g_queue[2].stored[42]$_DFF_P_/CLK; 1 of 11302 pins over
   SIGNOFF FAIL rmp_port (not signed off): 24 passed; failed: slack, clocks, electrical, record

* Shift hold now meets: +3.97 ps at FF (-0.9 ps at run 15), and functional hold +6.6 ps at
  FF. DRC, LVS, the router's check, IR drop (0.97%), power (38.31 mW), the gate-level runs,
  the bench, coverage and mutants pass.
* Setup is 5 ps worse than at run 15 (-39.1 ps, 83 endpoints), on the same loss record
  paths, as the global route foretold.
* The clock pin that failed at run 15 is worse, at 64.564 ps at TT. Its net
  (``clock_leaf_split_66808_net``, five registers) is the one the global route hook sized up
  most (63.5 ps at SS on its estimate), but its driver stands about 74 um below the register,
  and the wire, not the driver, sets the slew. The leaf split must place its buffer among its
  registers.
* Data slew breaks its 320 ps limit at seven pins in the ack matcher, at most 351.8 ps at SS,
  behind a buffer that the global route's repair placed (``place9028``). Run 15 had none; the
  larger setup margin drove more sizing and buffering there.
* record fails as at run 15, since runs/signoff.csv holds the figures of rmp_port-10 and is
  updated only from a passing run.

SLVT
----

A probe session on this run's global route, with the SLVT cells read in beside the flow's
libraries, let the repair swap 231 cells to SLVT (225 remained, 0.3% of 76,878) and took the
worst setup slack on a fresh global route estimate from -121.1 ps to +20.2 ps at 20 ps margin.
A whole run with ``ASAP7_USE_VT = LVT RVT SLVT``, on four threads as far as the global route,
synthesizes 61,426 cells, places 61,030 with 10,278 SLVT (16.8%, against a limit of 25%),
meets setup when placed, and leaves +11.87 ps setup and +7.82 ps hold after the global route
at the same margins as run 16. It was not routed.

=====================================  ==================  ==================  ==================
figure, SS                             rmp_port-15         rmp_port-16         SLVT run
=====================================  ==================  ==================  ==================
global route, worst setup              none below 0 (14)   -22.71 ps           +11.87 ps
global route, hold                     not kept            +9.72 ps            +7.82 ps
clock drivers sized up                 none                6                   6
router's violations, last iteration    0                   0                   not routed
detailed route                         2 h 30 min          2 h 22 min          --
sign-off setup, func                   -34.0 ps            -39.1 ps            --
sign-off shift hold, FF                -0.9 ps             +3.97 ps            --
sign-off clock slew, TT                60.006 ps           64.564 ps           --
sign-off data slew, SS                 met                 351.8 ps, 7 pins    --
=====================================  ==================  ==================  ==================

What failed or was not checked
------------------------------

* The setup repair margin at the global route does not reach the loss record's paths; only
  faster cells or a change of the RTL do. At 60 ps it also left data slew misses. The SLVT
  run is the candidate for the next layout; its route, power and sign-off are not known.
* The clock leaf that fails is placed by our own leaf split (flow/lib/clock_post.tcl), which
  does not keep the buffer among its registers.
* The SLVT share of the SLVT run was read from the flow's placement report, not from our own
  ``slvt-rmp_port`` measurement.
