vettore_rmp 25: scan_en timed from scan_clk
===========================================

Run 24 timed the top's scan_en against one core period from core_clk. Its die-wide tree could
not meet that, so it became the design's most critical net, and its repair crowded the south
margin until the global route probe overflowed by 46,386 gcell edges. Shift runs at 10 ns and
the tester gives scan_en 4 ns, which leaves 6 ns to reach every SE and clock-gate test pin.

Fix
---

* The flow SDC times scan_en from scan_clk at the tester's 4 ns (a1be4fc), so its tree is
  built and repaired against the window it has in shift.
* The SDC change had not reached the floorplan at first, since ORFS's floorplan reads the copy
  of the SDC that synthesis keeps. flow/lib/stamp.sh now replaces that copy when the SDC
  changes and writes 1_synth.odb again from the same netlist (fc647b4).

Run 25 places the RTL of 42f5eb8 with the flow of fc647b4 against the placed partition's views
of run 14, on four threads.

Results
-------

===================================  ==================  ==================
figure, SS                           vettore_rmp-24      vettore_rmp-25
===================================  ==================  ==================
worst register path                  -218.9 ps           -237.3 ps
scan_en, worst                       -788.5 ps           not among the
                                                         worst paths
TNS                                  -7,795 ns           -68.0 ns
design area                          247,868 um2         238,853 um2 (47%)
global route probe overflow          46,386              20
probe wire length                    not kept            6,201,423 um
===================================  ==================  ==================

The placed top holds 231,324 cells without taps, 81,862 of them LVT and 149,462 RVT. The
worst paths are the sequencer's own: channel 3's reported session into its abort request
(-237.3 ps), the sequencer into port 6's downward band stage (-229.5 ps), port 7's upward band
stage into the sequencer (-179.1 ps), and the raw core reset into ``u_port0`` (-107.4 ps).

What failed or was not checked
------------------------------

* The tree stage was started and stopped at once, since it began to synthesize again. No tree
  or route of this placement exists.
* The build folder was lost with its machine before the picture or the reports were copied
  into runs/; the figures above were read from them at the time.
* scan_en was not measured against its window on this placement.
