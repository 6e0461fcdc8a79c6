rmp_port 17: SLVT, a geometric leaf split and long wires buffered
=================================================================

Run 17 takes the partition's RTL of 685be3d to GDS with the flow of d6d148f on eight threads,
then the full sign-off. Synthesis, floorplan and placement are those of the SLVT run of
rmp_port-16 (the same inputs, taken over by their digests). Against run 16 it changes four
things, each from that run's misses (runs/rmp_port-16-margins-before-route.rst):

* ``ASAP7_USE_VT = LVT RVT SLVT``, for the loss record's paths that LVT and RVT left 39.1 ps
  short.
* Setup repaired 50 ps past zero after the tree, in place of 20. In the SLVT run the global
  route's repair met its 60 ps margin, and its hold repair and the clock sizing hook then
  took 48 ps of it.
* A slow clock leaf is cut at the median of its loads along its longer side, and each buffer
  stands at the centre of its half (flow/lib/clock_post.tcl). Run 16's split by distance from
  the driver left a register 74 um from its new buffer.
* Wires over 80 um are buffered before the global route (flow/rmp_port/groute_pre.tcl). Run
  16's worst data slew was a 12-load net of 161 um that read 121 ps on placement estimates and
  351.8 ps once routed.

Tree, global route and route
----------------------------

.. code-block:: text

   [INFO FLW-0937] 31 clock leaf nets split.
   worst slack max 51.04              (after the tree)
   [INFO RSZ-0037] Found 509 long wires.
   [INFO RSZ-0038] Inserted 547 buffers in 509 nets.
   final |  0 | 359 | 51 | 4 | 16 | +0.0% | 60.296 | 0.0 | 0.0 | 0 | u_replay_engine/u_tags/g_slot\[32\].slot_missing$_DFF_P_/D
   [INFO RSZ-0032] Inserted 408 hold buffers.
   [INFO FLW-0972] 5 clock net drivers sized up.
   worst slack max 49.04              (global route)
   worst slack min 9.34

The global route has no overflow. The router's violations by iteration were 28,798, 4,635,
3,626, 104 and 0, in 1 h 54 min and 26.9 GB.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 12 pins over; worst u_replay_engine/u_loss/_12505_/A1 0.3217 ns (at most 0.32)
           fail slew/func/FF: 29 pins over; worst u_replay_engine/u_loss/_12505_/A1 0.3325 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.002797 ns (at least 0), u_tx/send_seq[2]$_DFF_P_/QN to u_replay_engine/u_tags/g_slot[53].slot_window[2]$_DFF_P_/D; 1 of 23295 endpoints miss
   PASS  clocks       16 of 16 items passed
   SIGNOFF FAIL rmp_port (not signed off): 25 passed; failed: slack, electrical, record

* Setup meets at every corner: +21.75 ps at SS, on the loss record's paths that missed by
  39.1 ps at run 16. The global route's +49.04 ps lost 27 ps to the route.
* Clock slew meets: 49.47 ps at TT at the worst pin, against 64.564 ps at run 16.
* One register misses hold at FF by 2.8 ps, in both modes; TT and SS hold meet (+10.4 and
  +16.3 ps).
* Data slew misses at 12 pins at SS (at most 321.7 ps) and 29 at FF (332.5 ps), all on one
  net of 93 um in ``u_replay_engine/u_loss``, driven by the placement buffer ``place9699``
  (BUFx10) with 99 loads.
* DRC, LVS, the router's check, IR drop (0.72%), power (38.45 mW), the gate-level runs, the
  bench, coverage (99.68% and 99.64% with both benches) and mutants (26 of 30, 17 of 20)
  pass. record fails, as at runs 15 and 16, since runs/signoff.csv takes only a passing run.

=====================================  ==================  ==================
figure                                 rmp_port-16         rmp_port-17
=====================================  ==================  ==================
global route, worst setup, SS          -22.71 ps           +49.04 ps
global route, hold                     +9.72 ps            +9.34 ps
detailed route                         2 h 22 min          1 h 54 min
sign-off setup, func, SS               -39.1 ps            +21.75 ps
sign-off hold, func and shift, FF      +6.6 / +3.97 ps     -2.8 ps, 1 endpoint;
                                                           +3.6 ps after the ECO
sign-off clock slew, TT                64.564 ps           49.47 ps
sign-off data slew, SS                 351.8 ps, 7 pins    321.7 ps, 12 pins
placed cells                           76,878              75,833
cell area                              10,519 um2          10,450 um2
power, workload, TT                    38.31 mW            38.45 mW
static IR drop                         0.97%               0.72%
=====================================  ==================  ==================

ECO on the routed database
--------------------------

The edit is a scripted stage (flow/lib/route_eco.tcl, ``ROUTE_ECO = 1``), run by ``make
route-rmp_port`` after the route and before the finish. Its first form added cells: a second
BUFx10 for the 50 farther of the slow net's 99 loads, and a BUFx2 ahead of each of 31
register inputs under 8 ps of hold. Two things stopped it:

* a path search (``find_timing_paths``) over the hold endpoints crashed the session (Signal
  11) once the extracted parasitics were read. Pin slacks serve in its place.
* the router's incremental mode, with only the 64 touched nets unrouted, reported 1,158,979
  violations a third of the way through its first iteration at 30 GB, and was stopped.

The stage now only swaps cells for their twins of another threshold voltage, which share
layout and pins, so no wire is drawn again. The session's extraction gives the sign-off slack
to the 0.01 ps (-2.80 ps at FF), and the three registers that launch the paths under 2 ps of
hold go from LVT to RVT. Written from the same session, the database's GDS lost nine short
M2 patches (``gds/wires`` in lvs), since the extraction rewrites the wires' encoding. The
choice is therefore written as a script, which a second session
(flow/lib/route_eco_apply.tcl) runs on the database as routed. The first session's lines, and
the timer's figures after the swaps in the earlier one-session form:

.. code-block:: text

   [INFO FLW-0963] u_replay_engine/u_tags/g_slot[53].slot_window[2]$_DFF_P_/D: hold -2.8 ps, u_tx/send_seq\[2\]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R.
   [INFO FLW-0963] u_replay_engine/u_tags/g_slot[89].slot_window[1]$_DFF_P_/D: hold 1.2 ps, u_tx/send_seq\[1\]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R.
   [INFO FLW-0963] u_replay_engine/u_tags/g_slot[89].slot_window[3]$_DFF_P_/D: hold 1.2 ps, u_tx/send_seq\[3\]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R.
   worst slack max 21.75
   worst slack min 3.65

A swap cannot mend the slow net: an SLVT driver took its worst pin only from 332.5 to 329.8
ps at FF in a probe session, since the wire, not the driver, sets the slew.

The sign-off of the result:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   9 of 13 items passed
           fail slew/func/FF: 29 pins over; worst u_replay_engine/u_loss/_12505_/A1 0.3325 ns (at most 0.32)
   SIGNOFF FAIL rmp_port (not signed off): 26 passed; failed: electrical, record

Hold is +16.3, +12.9 and +3.6 ps at SS, TT and FF in both modes, and setup, clock slew, DRC,
IR drop and power are as before the ECO.

What failed or was not checked
------------------------------

* Data slew on the one ``u_loss`` net stays over its limit. Mending it needs a new driver
  and a route of its nets, which the router's incremental mode did not give here. Long-wire
  buffering before the global route did not reach the net either: its wire is 93 um routed,
  and its slew comes from 99 loads on one driver.
* The stage's hold check reads the functional constraints only; shift hold was judged by
  sign-off.
