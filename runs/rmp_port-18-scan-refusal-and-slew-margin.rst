rmp_port 18: the scan refusal mend, a wider slew margin and path swaps
======================================================================

Run 18 takes the partition's RTL of 00f25b9 (the timeout walk's refusal voids the two walk
reads behind it) to GDS on eight threads, with the flow of rmp_port-17 and two changes, both
from run 17's misses:

* The repair after the global route aims 45% below the slew limit
  (``GROUTE_SLEW_MARGIN``) in place of 30%. On run 17's databases the detailed route raised
  the slowest nets' slew over the global route's estimate by up to 1.62 times at SS
  (``u_matcher/net7138``, 180.5 to 293.1 ps), and by 1.50 on the 99-load loss net that
  failed (214.8 to 321.7 ps). That net's wire capacitance was 13.5 fF on placement
  estimates and 16.0 fF routed, and its driver's output slew 122.5 and 117.6 ps, so the rise
  comes from the resistance of its 92.5 um of M2, M3 and M4 wire.
* The ECO stage swaps the LVT and SLVT cells of a hold path, not only its launching
  register, then tries the capturing register's twins and the buffer that drives its clock,
  and swaps the driver of a clock pin over ``ECO_CLOCK_SLEW`` ps at SS to SLVT.

Tree, global route and route
----------------------------

.. code-block:: text

   [INFO FLW-0937] 29 clock leaf nets split.
   worst slack max 50.05              (after the tree)
   repair_design -verbose -slew_margin 45
   [INFO RSZ-0034] Found 592 slew violations.
   [INFO RSZ-0038] Inserted 831 buffers in 456 nets.
   [INFO RSZ-0032] Inserted 372 hold buffers.
   worst slack max 53.88              (global route)
   worst slack min 9.84

The global route has no overflow. The router's violations by iteration were 27,193, 4,530,
3,543, 96, 10, 7, 7 and 0, in 2 h 19 min and 26.4 GB.

ECO and sign-off
----------------

The ECO stage of run 17 found no register to swap: every endpoint under 2 ps of hold was a
``dn_ack_*`` input into the replay engine's record registers, behind an input buffer. Its
first new form swapped those input buffers from LVT to RVT and the capturing registers where
that was not enough, and its session read -4.0 ps before and +1.65 ps after. Sign-off of that
database:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 36 items passed
           fail hold/func/FF: -0.004337 ns (at least 0), dn_ack_map[20] to u_replay_engine/record_map[20]$_DFF_P_/D; 21 of 23299 endpoints miss, by 0.04702 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 61.78 ps (at most 60), u_replay_engine/u_tags/g_slot[17].slot_window[0]$_DFF_P_/CLK; 2 of 11304 pins over
   SIGNOFF FAIL rmp_port (not signed off): 25 passed; failed: slack, clocks, record

Data slew now passes. The hold gap between the stage and sign-off came from the
constraints, not the extraction: the top buses' delays are set at the mean register clock
arrival, and the stage read the constraints before its extraction, so that mean came from
placement estimates, 6 ps later than sign-off's at FF (180.2 against 174.2 ps). The stage now
reads them after the extraction, and then finds the input paths 3 to 4 ps worse than before:
it swaps 55 cells and one clock driver, and leaves two endpoints under zero with no cell left
to swap.

.. code-block:: text

   [WARNING FLW-0962] u_replay_engine/record_map[20]$_DFF_P_/D: hold -2.3 ps, no cell of its path left to swap.
   [WARNING FLW-0962] u_replay_engine/record_map[7]$_DFF_P_/D: hold -0.1 ps, no cell of its path left to swap.
   [INFO FLW-0964] 55 cells swapped for hold.
   [INFO FLW-0968] u_replay_engine/u_tags/g_slot[17].slot_window[0]$_DFF_P_/CLK: clock slew 68.0 ps, clkbuf_2_3_0_u_replay_engine\/u_tags\/g_slot\[17\].tag_clk from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, 65.3 ps.
   worst slack max 19.44
   worst slack min -2.31

Sign-off of the result:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail hold/func/FF: -0.002207 ns (at least 0), dn_ack_map[20] to u_replay_engine/record_map[20]$_DFF_P_/D; 1 of 23299 endpoints miss, by 0.002207 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 60.464 ps (at most 60), u_replay_engine/u_tags/g_slot[17].slot_window[0]$_DFF_P_/CLK; 2 of 11304 pins over
   PASS  electrical   13 of 13 items passed
   SIGNOFF FAIL rmp_port (not signed off): 25 passed; failed: slack, clocks, record

* Setup meets at +19.44 ps at SS. Hold meets in shift mode at every corner (+24.4, +15.0
  and +3.0 ps at SS, TT and FF) and in functional mode at SS and TT (+24.4 and +7.6 ps); at
  FF one register misses by 2.2 ps, as the stage predicted.
* Data slew meets at every corner, on the loss net that failed at run 17 as well.
* Clock slew misses on the two registers of one tag slot's leaf by 0.46 ps at TT. The SLVT
  driver took the pin from 68.0 to 65.3 ps at SS in the stage and from 61.78 to 60.464 ps at
  TT in sign-off, so the ratio of TT to SS that set ``ECO_CLOCK_SLEW`` (0.909) was 0.926 on
  the swapped driver.
* DRC, LVS, the router's check, IR drop (0.88%), power (38.58 mW), the gate-level runs, the
  bench, coverage and mutants (26 of 30 and 18 of 20 with both benches) pass. record fails,
  since runs/signoff.csv takes only a passing run.


=====================================  ==================  ==================
figure                                 rmp_port-17         rmp_port-18
=====================================  ==================  ==================
global route, worst setup, SS          +49.04 ps           +53.88 ps
global route, hold                     +9.34 ps            +9.84 ps
detailed route                         1 h 54 min          2 h 19 min
sign-off setup, func, SS               +21.75 ps           +19.44 ps
sign-off hold, func, FF                +3.6 ps after ECO   -2.2 ps, 1 endpoint
sign-off hold, shift, FF               +3.6 ps after ECO   +3.0 ps
sign-off clock slew, TT                49.47 ps            60.464 ps, 2 pins
sign-off data slew                     332.5 ps at FF      met
placed cells                           75,833              77,271
SLVT share of cells                    13.9%               15.1%
hold buffers, share of cell area       not measured        9.12%
cell area                              10,450 um2          10,611 um2
power, workload, TT                    38.45 mW            38.58 mW
static IR drop                         0.72%               0.88%
=====================================  ==================  ==================

``make abstract-rmp_port`` wrote the partition's LEF and Liberty from this database, one
corner a session, with a clock insertion of 300.8 ps on core_clk and 262.5 ps on tx_clk
(313.2 and 258.8 ps at run 17). No top run has used them yet.

What failed or was not checked
------------------------------

* Hold at FF on ``record_map[20]`` (-2.2 ps) and clock slew at TT on one leaf (60.464 ps)
  keep the partition from SIGNOFF PASS.
* The ``dn_ack_*`` inputs reach the record registers through an input buffer and one gate,
  and with every cell of the path at RVT two of them stay short of hold at FF. Mending them
  needs delay cells on those inputs and a route of their nets, which the router's
  incremental mode did not give on run 17's database.
* The leaf buffer of ``record_map[20]`` (``clkbuf_leaf_50_core_clk_regs``) was already
  SLVT from the swap for ``record_map[14]``, so the stage passed it over without a warning.
  The buffer above it (``clkbuf_4_0__f_core_clk_regs``, ten leaves) was not tried.
* The stage checks hold with the functional constraints only; shift hold is judged by
  sign-off.
