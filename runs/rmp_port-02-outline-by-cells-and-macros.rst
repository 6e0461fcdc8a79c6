rmp_port 02: outline sized with the macros counted in
=====================================================

Runs 02 and 03 placed the partition in 164.16 x 124.2 um, where the logic cells take
54% of the core that the macros leave. The CI floorplan check now judges start
utilization as cells and macros over the core, which is how the plan sized the
partition, and failed that outline:

.. code-block:: text

   FAIL rule utilization start utilization 54% within 2 points (63.7%: cells 8347 um2,
        macros 4494 um2, core 20158 um2, cells over the core the macros leave 53.3%)

Run 04 uses 178.848 x 135 um (core 23,893 um2, 54% by that measure, 43% of the core
that the macros leave). The top was resized with it to 1786.752 x 223.29 um (8.0:1),
with a 266 um centre column and an 83 um band.

Run 03 repeated run 02 from the exported snapshot of 2459331, whose port RTL was the
same, and gave the same figures to the last digit (57,102 cells, WNS -159.68 ps), so
the flow repeats exactly with eight threads.

================================  ============  ============
figure                            run 03        run 04
================================  ============  ============
outline, um                       164.16x124.2  178.848x135
utilization after scan (ORFS)     64%           54%
global placement                  392 s         307 s
cells (placed, no taps)           57,102        57,143
WNS placed, SS                    -159.7 ps     -153.4 ps
TNS placed, SS                    -58.6 ns      -63.3 ns
================================  ============  ============

The worst path is logic, not wire: partner_valid (the dn_ack input register) through
the record select and the broadcast to the 102 slot matchers in rmp_slot_tags, so the
larger outline gained only 6 ps. Post-placement repair closed run 03 to -3.0 ps.
