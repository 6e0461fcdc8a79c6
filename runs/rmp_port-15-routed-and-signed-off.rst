rmp_port 15: the partition routed and judged by sign-off
========================================================

Run 15 takes the global route of run 14 (RTL 685be3d, flow a3a8efd) through detailed
routing alone on eight threads, then the finish, the views of each corner in a session of
their own, and the full sign-off of the partition. The route converged, and sign-off fails
by small margins on three items.

Route
-----

The router's violations by iteration were 27,986, 4,440, 3,719, 128, 1, 1 and 0, in 2 h 30 min
and 26.4 GB. Run 14 had been stopped in its third iteration beside two other flow runs; alone
the same route converges. The finish gives 162,060 instances with fill, and the flow's own
static IR drop 0.79% on VDD and 1.02% on VSS. The views give a core_clk insertion of 250.7 ps
and tx_clk 242.3 ps at SS.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL rmp_port: 25 passed; failed: slack, clocks, record

* slack, setup in functional mode at SS: -34.0 ps, 81 of 23,303 endpoints, -1.347 ns in all.
  The worst path runs from ``u_replay_engine/u_loss/stage_ack[0]`` to ``check_alive[78]``
  through about 25 cells, most of them LVT, a path of the per-peer loss record. The global
  route had met it with its 20 ps margin.
* slack, hold in shift mode at FF: -0.9 ps from ``scan_in[3]`` to
  ``u_rx_elastic/g_entry[4].stored[2]/SI``, behind the input buffer and its two HB4xp67
  delays.
* clocks: 60.006 ps of slew at TT on ``u_replay_engine/g_queue[2].stored[42]/CLK`` in both
  modes, against 60 ps.
* record: the figures differ from runs/signoff.csv (wire length 537,590 um against
  427,352 um), which is updated only from a passing run.

Figures of the run: 61,436 cells synthesized, die 25,255 um2, core 25,001 um2, cell area
10,498 um2, 38.291 mW, 47,320 timed endpoints, store_cycles 3 and frame_cycles 6.053.

Fix
---

We first tried to repair the routed database as a scripted stage, and both forms failed on
the tools:

* In the router's own session, after ``detailed_route``, ``repair_timing`` ends in a
  segmentation fault inside the router's pin access (FlexPA), which follows every cell edit.
  The same happens on the platform's small gcd design.
* In a session of its own on the routed database, ``repair_timing`` stops with RSZ-0074
  (a global-route tree that reaches one pin of two) once its edits start the incremental
  global route, again on gcd as well. Run 07 had found that a new session's incremental
  detailed route does not take up the routed wires either.

So the fixes go in ahead of the route, each sized from this run's misses:

* The global route's setup repair aims 60 ps past zero (flow/rmp_port/groute_pre.tcl), since
  a 20 ps margin came to -34.0 ps once routed.
* After the global route, any clock net whose slowest register clock pin is over 50 ps at SS
  on the route's estimate gets its driver one buffer size up (flow/rmp_port/groute_post.tcl).
  The tree stage had left every leaf under 45 ps on placement estimates, and one still reached
  60.006 ps at TT once routed.
* The scan ports' shift hold budget after the tree goes from 50 to 60 ps.

These make run 16, which starts again from the tree.

What failed or was not checked
------------------------------

* The build folder of this run was lost with its machine before the database, the reports or
  a picture were copied into runs/. The lines and figures above were read from them at the
  time.
* Neither repair of the routed database works (above); their scripts were not kept.
* The partition was not signed off, so the top still has no routed partition views.
