Runs
====

One row per run that decided something. Setup figures are at the slow corner (SS,
0.63 V, 100 C) with 30 ps of setup uncertainty and 5% derates; hold at FF. Until
rmp_port-05 they come from the flow's own reports; the routed row of rmp_port-05 is
sign-off's. Each record beside this file gives the cause, the fix and the report lines.

=============================  ===========  ============  ===================  =========  ===========  =========  =====  ============
run                            RTL          stage         WNS                  TNS        hold         overflow   DRC    cell area
=============================  ===========  ============  ===================  =========  ===========  =========  =====  ============
rmp_port-01 164 x 124 um       cdf1ed3+     placed        -352.6 ps            -264.5 ns  not judged   not run    none   7,620 um2
rmp_port-02 164 x 124 um       2459331      placed        -159.7 ps            -58.6 ns   not judged   not run    none   7,542 um2
rmp_port-02, place repair      2459331      repaired      -3.0 ps              -10.1 ps   not judged   not run    none   13,135 um2 \*
rmp_port-04 178.8 x 135 um     8b8fd54+     placed        -153.4 ps            -63.3 ns   not judged   not run    none   13,168 um2 \*
rmp_port-04, place repair      8b8fd54+     repaired      -0.4 ps              -0.4 ps    not judged   not run    none   13,180 um2 \*
vettore_rmp-01                 1d5134e      synthesized   not timed            not timed  not judged   not run    none   27,520 um2
vettore_rmp-02                 see record   placed        -790.1 ps            -1,717 ns  not judged   not run    none   233,124 um2 \*
vettore_rmp-02 global route    see record   groute        not timed            none       not judged   147        none   233,124 um2 \*
reorder-01 window estimate     12509e3      own placing   -1,479 ps            -3,750 ns  not judged   not run    none   78,136 cells
reorder-01 window estimate     0b5aa24      own placing   -763 ps              -1,230 ns  not judged   not run    none   78,291 cells
bench-01, 11 of 12 runs pass   43660b9      RTL bench     not timed            not timed  not judged   not run    none   not counted
rmp_port-05, clock tree        26937c0      4_cts         -0.4 ps              --         +14.2 ps     --         none   13,180 um2 \*
rmp_port-05, global route      26937c0      5_1_grt       +0.1 ps              0.0        +15.0 ps     0          none   --
rmp_port-05, routed, sign-off  26937c0      6_final       -44.3 ps             --         -368 ps +    --         1      9,655.5 um2
rmp_port-06, clock tree        3f5c94b      4_cts         -0.2 ps              --         +8.0 ps      --         none   --
rmp_port-06, global route      3f5c94b      5_1_grt       not kept             --         not kept     0          none   --
rmp_port-06, routed, sign-off  3f5c94b      6_final       -10.9 ps             --         -405 ps +    --         1      9,126.1 um2
vettore_rmp-03                 9c80d34      placed        -422.5 ps            -123 ns    not judged   not run    none   236,779 um2 \*
vettore_rmp-04                 8c64cfe      placed        -638.4 ps            -370 ns    not judged   not run    none   237,901 um2 \*
rmp_port-07, repair rounds     3f5c94b      routed again  -23.3 ps             --         -5.5 ps +    --         22k    9,152.3 um2
vettore_rmp-05                 30f6a02      placed        -450.1 ps            -80.6 ns   not judged   not run    none   234,023 um2 \*
vettore_rmp-05, place repair   30f6a02      repaired      -53.8 ps             -4.8 ns    not judged   not run    none   234,227 um2 \*
rmp_port-08, clock tree        3f5c94b      4_cts         +21.4 ps             --         +8.0 ps      --         none   --
rmp_port-08, global route      3f5c94b      5_1_grt       +20.3 ps             0.0        +8.0 ps      0          none   --
rmp_port-08, routed, sign-off  3f5c94b      6_final       +5.3 ps              --         -10.4 ps +   --         1      9,094.4 um2
rmp_port-09, clock tree        3f5c94b      4_cts         +20.2 ps             --         +12.0 ps     --         none   --
rmp_port-09, global route      3f5c94b      5_1_grt       +20.2 ps             0.0        +12.0 ps     0          none   --
rmp_port-09, routed, sign-off  3f5c94b      6_final       +14.3 ps             --         -18.4 ps +   --         0      9,228.3 um2
vettore_rmp-06, clock tree     30f6a02      stopped       not timed            --         not judged   not run    none   --
vettore_rmp-07                 6219912      placed        -644.9 ps            -83.3 ns   not judged   not run    none   236,044 um2 \*
vettore_rmp-08                 e7e4061      placed        -1,882.6 ps          -541 ns    not judged   not run    none   243,111 um2 \*
rmp_port-10, global route      3f5c94b      5_1_grt       +20.2 ps             0.0        +12.0 ps     0          none   --
rmp_port-10, routed, sign-off  3f5c94b      6_final       +12.3 ps             --         +6.1 ps      --         0      9,228.6 um2
vettore_rmp-09                 0ab7028      placed        -576.0 ps            -119 ns    not judged   not run    none   240,702 um2 \*
vettore_rmp-09, clock tree     0ab7028      stopped       -964.2 ps            -187 ns    not judged   not run    none   --
vettore_rmp-09 global route    0ab7028      groute        not timed            --         not judged   32,676     none   --
vettore_rmp-10                 1e978a3      placed        -1,393.3 ps          -577 ns    not judged   not run    none   240,319 um2 \*
vettore_rmp-10, tree, no fix   1e978a3      4_cts         -1,410.9 ps          --         -245.2 ps    not run    none   --
vettore_rmp-10 global route    1e978a3      5_1_grt       not timed            --         not judged   125,059    none   --
rmp_port-11, tree settings     3f5c94b      4_cts again   +20.4 ps             --         +12.0 ps     not run    none   --
vettore_rmp-11, scan order     1e978a3      4_cts again   -1,410.7 ps          --         -143.8 ps    not run    none   --
vettore_rmp-12, density 0.55   592b0b7      placed        -1,225.1 ps          -216 ns    not judged   not run    none   240,152 um2 \*
vettore_rmp-12, density 0.40   592b0b7      placed        -396.8 ps            -177 ns    not judged   66,988 p   none   237,950 um2 \*
vettore_rmp-12, density 0.33   592b0b7      placed        -633.5 ps            -562 ns    not judged   stopped    none   238,961 um2 \*
vettore_rmp-12, 250 um die     592b0b7      placed        -489.2 ps            -369 ns    not judged   10,607 p   none   238,877 um2 \*
vettore_rmp-12, tree, 223 um   592b0b7      4_cts         -990.7 ps            --         -212.0 ps    not run    none   --
vettore_rmp-12, tree, 250 um   592b0b7      4_cts         -1,243.5 ps          --         -250.3 ps    not run    none   --
vettore_rmp-12, grt, 250 um    592b0b7      5_1_grt       not timed            --         not judged   stopped    none   --
vettore_rmp-13, 2000 um die    592b0b7      placed        -444.0 ps            -85 ns     not judged   321 p      none   238,338 um2 \*
vettore_rmp-13, tree           592b0b7      4_cts         -1,933.2 ps          -1,404 ns  -270.7 ps    not run    none   241,040 um2 \*
vettore_rmp-13, grt            592b0b7      5_1_grt       not timed            --         not judged   0          none   --
vettore_rmp-13, droute         592b0b7      stopped       not timed            --         not judged   0          --     --
vettore_rmp-14, taps by count  592b0b7      4_cts         -1,613.8 ps          --         -617.2 ps    not run    none   --
vettore_rmp-15, rebuild        592b0b7      4_cts         -1,613.8 ps          --         -617.2 ps    not run    none   --
vettore_rmp-16, grt            592b0b7      5_1_grt       not timed            --         not judged   0          none   --
vettore_rmp-16, droute r       592b0b7      6_final       -1,557.7 ps flat     -1,651 ns  -750.6 ps f  --         1,013  --
vettore_rmp-17, sign-off       592b0b7      6_final       -1,557.7 ps          -1,464 ns  -715.0 ps    --         14 r   --
rmp_port-12, sign-off again    de43130      6_final       +12.3 ps             --         +6.1 ps      --         0      9,228.6 um2
vettore_rmp-18, spine tree     592b0b7      4_cts         not timed            --         not judged   not run    none   --
vettore_rmp-19, sign-off       592b0b7      stopped       -1,557.7 ps          -1,464 ns  -715.0 ps    --         14 r   --
vettore_rmp-20, names          9563403      placed        -314.5 ps            -82.2 ns   not judged   not run    none   235,549 um2 \*
vettore_rmp-20, tree           9563403      4_cts         -766.0 ps            -1,492 ns  -117.1 ps    not run    none   241,683 um2 \*
vettore_rmp-20, grt            9563403      5_1_grt       not timed            --         not judged   0          none   --
rmp_port-13, sign-off again    9563403      6_final       +12.3 ps             --         +6.1 ps      --         0      9,228.6 um2
vettore_rmp-21, RTL round      d6e745c      placed        -283.4 ps s          -47.2 ns   not judged   not run    none   239,317 um2 \*
vettore_rmp-21, tree           d6e745c      4_cts         -610.4 ps s          -509 ns    -113.8 ps    not run    none   242,375 um2 \*
vettore_rmp-21, grt            d6e745c      stopped       not timed            --         not judged   16,437 g   none   --
vettore_rmp-22, stages placed  d6e745c      placed        -348.4 ps s          -57.1 ns   not judged   not run    none   238,928 um2 \*
vettore_rmp-22, tree           d6e745c      4_cts         -621.8 ps s          -366 ns    -113.7 ps    not run    none   241,899 um2 \*
vettore_rmp-23, MAC rows       d6e745c      placed        -328.9 ps s t        -55.7 ns   not judged   276 p      none   238,842 um2 \*
rmp_port-14, loss record       685be3d      placed        -86.95 ps            -7.1 ns    not judged   not run    none   13,663 um2 \*
rmp_port-14, tree              685be3d      4_cts         +19.52 ps            --         +12.00 ps    not run    none   --
rmp_port-14, global route      685be3d      5_1_grt       met                  0.0        not judged   0          none   15,068 um2 \*
rmp_port-14, detailed route    685be3d      stopped d     not judged           --         not judged   --         4,105  --
vettore_rmp-24, present RTL    42f5eb8      placed        -218.9 ps s e        -7,795 ns  not judged   46,386 p   none   247,868 um2 \*
rmp_port-15, detailed route    685be3d      5_route       not judged           --         not judged   --         0      --
rmp_port-15, sign-off          685be3d      6_final       -34.0 ps             -1.35 ns   -0.9 ps +    --         0      10,498 um2
vettore_rmp-25, scan_clk       42f5eb8      placed        -237.3 ps            -68.0 ns   not judged   20 p       none   238,853 um2 \*
vettore_rmp-26, six threads    42f5eb8      placed        -565.5 ps            -167 ns    not judged   not run    none   249,104 um2 \*
rmp_port-16, global route      685be3d      5_1_grt       -22.71 ps            -0.53 ns   +9.72 ps     0          none   --
rmp_port-16, sign-off          685be3d      6_final       -39.1 ps             -1.30 ns   +3.97 ps +   --         0      10,519 um2
rmp_port-16 with SLVT, grt     685be3d      5_1_grt       +11.87 ps            0.0        +7.82 ps     0          none   --
vettore_rmp-27, tag mend       834606f      placed        -426.2 ps            -94.6 ns   not judged   not run    none   248,681 um2 \*
rmp_port-17, global route      685be3d      5_1_grt       +49.04 ps            0.0        +9.34 ps     0          none   --
rmp_port-17, sign-off          685be3d      6_final       +21.75 ps            0.0        -2.8 ps      --         0      10,450 um2
rmp_port-17, ECO, sign-off     685be3d      6_final       +21.75 ps            0.0        +3.6 ps      --         0      10,450 um2
vettore_rmp-28, tag choices    75635b8      placed        -224.6 ps t          -62.1 ns   not judged   not run    none   248,182 um2 \*
rmp_port-18, global route      00f25b9      5_1_grt       +53.88 ps            0.0        +9.84 ps     0          none   --
rmp_port-18, ECO, sign-off     00f25b9      6_final       +19.44 ps            0.0        -2.2 ps      --         0      10,611 um2
vettore_rmp-29, tree           75635b8      4_cts         -1,222.4 ps s        -399.7 ns  -119.07 ps   not run    none   251,291 um2 \*
=============================  ===========  ============  ===================  =========  ===========  =========  =====  ============

\* Design area as the flow reports it, macros included.

p Overflow of the global route probe of the placed database, ten rounds.

s Worst functional endpoint; scan hops between transmit registers, which only the flow times
(shift runs at 10 ns and sign-off's functional mode holds scan_en at 0), reach -449.6 ps
placed and -1,302.7 ps after the tree at run 21, and -1,438.7 ps after the tree at run 22.

t Worst register path; the placed partition's views, with no tree, put -413.3 ps on the raw
core reset into ``u_port7`` (see the record).

d The detailed router's own count halfway through its third iteration, when it was
stopped unfinished; the first two ended at 27,986 and 4,440.

e Worst register path; the scan_en endpoints, which the flow now times against core_clk,
reach -788.5 ps and make up nearly all of the TNS.

g Gcell edges in the congestion report after ten rounds against overflow; the route was
stopped in its twelfth extra round.

r DRC rules broken in the windows that sign-off drew (1,046 of 5,226), none of them broken by stock blocks.

r The DRC figure is the detailed router's own count after its last iteration, not
sign-off's.

f Flat timing by scripts/measure/flat_timing.tcl through both netlists and every copy's
SPEF, hold at FF; its parasitics check failed on 3,734 partly annotated drivers (see the
record).

The top's tree rows give the tree stage's own worst hold over its two corners, which at
vettore_rmp-10 and 11 came at SS.

\+ Shift mode, functional hold passed at every corner: on the MAC receive inputs at
rmp_port-05, from scan_in[3] into the receive chain at rmp_port-06, from scan_in[0] at FF
at rmp_port-07. At rmp_port-08 shift hold is -10.4 ps at FF from scan_in[0], and
functional hold -3.7 ps at FF on six endpoints; at rmp_port-09 functional hold passes and
shift hold is -18.4 ps at SS from scan_in[0]. The DRC count of rmp_port-07 is sign-off's, about 22,000 rule breaks in
the routing read back; that layout was not kept.

\+ The working tree of about 06:10, whose partition RTL was that of 8b8fd54; the flow's
snapshot of the tree was not recorded.

s Scan hop between two partitions' MAC transmit registers; the worst functional path is
-564.6 ps, with no repair after the tree.

Pictures: rmp_port_routed.png (the routed partition of run 18 after its ECO, written by
``make picture-rmp_port PICTURE_STAGE=6_final``), vettore_rmp_routed.png (the routed top of
run 16, the flow's final report's image scaled to 2,400 pixels), rmp_port_placed.png (the
partition after placement, replay SRAMs on the west edge, descriptor regfile at the north
edge) and vettore_rmp_placed.png (the top after placement in run 28, eight partitions on the
south edge, the centre column between u_port3 and u_port4). The placed pictures are written
by ``make picture-rmp_port`` and ``make picture-vettore_rmp``.

runs/signoff.csv holds the main figures of the partition's whole sign-off run at
rmp_port-10 with the RTL and benches of 3e55e56 around it, written by ``signoff run
--record``; sign-off's record check compares later runs with it. That run ended in
SIGNOFF PASS with 27 checks passed (see the run's record for the release caveat on
mutants).
