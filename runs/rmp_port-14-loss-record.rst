rmp_port 14: the partition with the loss detection record and a taller outline
===============================================================================

The replay engine's loss detection now keeps per peer the highest sequence on its port that
a map has acknowledged (685be3d), and the timeout walk goes back to a due slot that the full
resend queue refused (f106147). Run 14 takes the partition's RTL at 685be3d from synthesis to
detailed routing with the flow of a3a8efd, eight threads.

Cause and fix
-------------

The record added 6,708 cells: 61,436 synthesized against 54,728, and 11,302 flops against
10,431. On the old 178.848 x 135 um outline that was 56.4% of the core, outside the start
utilization of 54% and its two points. 23 rows more height (141.21 um) give 53.9%, and the
floorplan check passes 10 of 10:

.. code-block:: text

   PASS rule utilization start utilization 54% within 2 points (53.9%: cells 8974 um2, macros 4494 um2, core 25001 um2, cells over the core the macros leave 43.8%)

The top's die grows by the same 6.21 um to 256.23 um, so the band above the partitions keeps
its 109.9 um.

Results
-------

========================================  ==================  ==================
figure, SS                                rmp_port-10         rmp_port-14
========================================  ==================  ==================
synthesized cells                         54,728              61,436
placed cells, taps aside                  not kept            62,296
placed WNS / TNS before repair            not kept            -86.95 ps / -7.1 ns
after the tree, setup / hold              not kept            +19.52 / +12.00 ps
global route overflow                     0                   0
global route, setup                       met                 met (no endpoint
                                                              below 0)
cells after global route, taps aside      not kept            76,744 (60% of
                                                              the core)
routed setup at sign-off                  +12.3 ps            not routed
========================================  ==================  ==================

The repair at global route ended 21.9 ps short of its 20 ps setup margin at its worst
endpoint (``u_replay_engine/u_loss/check_alive[26]``, a path of the new record), and the
stage's own report shows no negative slack at SS.

What failed or was not checked
------------------------------

* Detailed routing (eight threads, beside two other flow runs) ended its first iteration
  at 27,986 violations after about 26 minutes and its second at 4,440, and was stopped
  unfinished halfway through its third, at 4,105; rmp_port-10's router took 91
  minutes to none.
* The partition's views, its sign-off and the top's use of them wait for the routed
  database.
