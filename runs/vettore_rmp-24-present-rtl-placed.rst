vettore_rmp 24: the present RTL placed with the chain plan and the taller die
=============================================================================

Run 24 synthesizes the top's RTL of 42f5eb8 (the window's tag offers mended) and places it
with the flow of d1537a7: the die of 2000.16 x 256.23 um, the MAC transmit registers held
below their pins (as in run 23), scan_en timed from core_clk in the flow SDC, and the chain
plan of six core_clk chains, one tx_clk chain for the transmit registers and one reg_clk
chain, with no lockup latch. The partitions come in as views written from the placed
partition of run rmp_port-14 (``3_place``), since its routed database was not ready.

Results
-------

=====================================  ===================  ===================
figure, SS, placement parasitics       run 23 (d6e745c)     run 24 (42f5eb8)
=====================================  ===================  ===================
synthesized cells                      211,092 (run 21)     211,251
placed cells, taps aside               230,702              231,943
worst register path                    -328.9 ps            -218.9 ps
port 7 slot-free into sequencer        -328.9 ps            -218.9 ps
window internal (exit copy to memory)  not in the list      -214.3 ps
raw core reset into u_port7            -413.3 ps            met
scan_en into SE, against core_clk      not timed            -788.5 ps
scan_en latest pin in shift            8,358.3 ps (7f17f23  1,660.3 ps, slack
                                       placement)           +4,250.8 ps
lockup latches                         1                    0
=====================================  ===================  ===================

.. code-block:: text

   [INFO FLW-0952] 1552 MAC transmit registers held below their pins.
   [INFO FLW-0916] Stitched 62615 flops into 8 chains of up to 10163 with 0 lockup latches.
   PASS scan-enable 1660.3 ps to the latest pin mac0_tx_data[0]$_DFF_P_/SE, slack 4250.8 ps, 0 pins late, against the 6000 ps that the tester's 4000 ps leave of 10000 ps (shift SS)

* The flow SDC now times scan_en from core_clk with no input delay, so every SE pin is an
  endpoint at 960 ps. Its 63,656 pins make up nearly all of the placed TNS (-7,795 ns),
  and the worst, -788.5 ps, is the MAC transmit registers at the end of the south margin.
  Against the shift window the same tree has 4.25 ns to spare (``make
  measure-scan_enable-vettore_rmp MEASURE_STAGE=3_place MEASURE_SOURCE=database``), where
  the placement of 7f17f23, with scan_en untimed, strung its buffers along the die and
  reached 8,358.3 ps.
* The worst register paths are still the east ports' slot-free bit into the sequencer
  (-218.9, -203.4 and -200.7 ps for ports 7, 5 and 6) and a path inside the window
  (-214.3 ps); the raw reset into ``u_port7`` meets with the new partition views.
* The chains are as planned: 62,615 flops in eight chains of up to 10,163, no lockup latch.

What failed or was not checked
------------------------------

* The partition views are those of the placed partition of run rmp_port-14, whose routed
  database was not ready; the tree stage needs the routed views and their latency file, so
  nothing after placement ran except the global route probe.
* Functional TNS is not separated from the scan_en endpoints in the flow's report.
* No timing repair ran at placement.
* The global route probe overflows badly, where run 23's left 276 edges:

  .. code-block:: text

     M2             8092561       2824729           34.91%            10 /  1 / 32320
     M3            10572390       2535646           23.98%             1 /  4 / 7685
     Total         44763438       10504009           23.47%            22 /  8 / 46386

  Of the congestion report's 16,027 boxes, 14,271 lie below y = 20 um, in the south margin
  under ports 1 to 3 and 5 to 7, on buffer nets and the MAC transmit nets. The design area
  is 247,868 um2 against run 23's 238,842. The likely cause is the scan_en timing of this
  run: against one core period its 63,656 endpoints are the most critical of the design,
  so timing-driven placement weights and sizes its tree, whose end lies in the margin at
  the transmit registers. Not yet tried: timing scan_en from scan_clk with the tester's
  4 ns in the flow SDC, the shift window itself, so that it weighs no more than it needs.
