vettore_rmp 22: up band stages and ring return stages placed along their paths
================================================================================

Run 21 placed every up band stage beside its partition and both ring return stages beside
``rmp_regs``, so the end ports' beats still crossed up to 900 um of band into the window in
the cycle after the stage, and port 7's ring transfer crossed the whole band into the first
return stage. Run 22 takes run 21's synthesized netlist (d6e745c) through the floorplan,
placement and the tree with the stages placed by the flow of 9749904.

Fix
---

``flow/vettore_rmp/stages.tcl`` (the hook ahead of global placement) puts the up band
stages of ports 0 to 2 and 5 to 7 halfway between their partition's centre and the near
edge of the centre column, 20 um into the band, and the ring's two return stages at two
thirds and one third of the way from port 7's stage to the west edge. The stage cells are
held FIRM while the placer places the rest, and ``stages_release.tcl`` releases them for
detailed placement. The down stages stay by their partitions, whose inputs are the
tighter leg. Placement regions were tried first, and the placer's Nesterov step diverged
on them at its first iteration:

.. code-block:: text

   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Results
-------

=================================  ===================  ===================
figure, SS, placement parasitics   run 21               run 22
=================================  ===================  ===================
placed WNS, functional             -283.4 ps            -348.4 ps
placed TNS                         -47.2 ns             -57.1 ns
placed, port 0 into the window     -283.4 ps (311)      -163.0 ps (66)
placed, port 1 into the window     -209.1 ps (258)      -109.5 ps (51)
placed, ring into its first stage  -241.6 ps (32)       met
placed, port 7 into the sequencer  met                  -348.4 ps (56)
tree WNS, functional               -610.4 ps            -621.8 ps
tree TNS                           -508.6 ns            -366.4 ns
tree hold                          -113.8 ps            -113.7 ps
core_clk registers' mean arrival   848.1 ps             839.2 ps
=================================  ===================  ===================

Counts of failing endpoints in parentheses. The worst groups after the tree:

.. code-block:: text

   g_port[7].u_up_stage -> u_sequencer      70  -621.8  ... q[5] -> u_sequencer/g_channel[3].u_channel/g_port[0].u_port/u_pending_gate/u_cell/ENA
   g_port[6].u_up_stage -> u_sequencer      64  -562.9
   g_port[5].u_up_stage -> u_sequencer      61  -489.4
   g_port[0].u_up_stage -> u_reorder      2224  -474.7  ... -> u_reorder/g_port[0].u_port/g_register[1].g_data[0].u_data_gate/u_cell/ENA
   g_port[1].u_up_stage -> u_reorder      1266  -449.9

* Moving the stages shortens the window's paths and the ring's, but the sequencer's
  per-port logic for the east ports stays near their partitions, pulled by the down
  stages, so the slot-free bit (``q[5]``) now runs back east from the moved stage into the
  pending gates of channels 1 to 3. The total falls by 28% at the tree stage; the worst path
  does not.
* The window's data gates still take the beat's valid from the stage with a clock that
  comes ahead of their registers.

What failed or was not checked
------------------------------

* Global route was started and stopped at once, since the MAC transmit registers are placed
  as in run 21, whose global route overflowed at them.
* No repair ran after the tree.
* Next: rows for the MAC transmit registers below each partition's pins; the sequencer's
  per-port slot-free logic placed with the moved stage, or a stage position chosen per
  destination; a second up band stage for the end ports, as the plan allows.
