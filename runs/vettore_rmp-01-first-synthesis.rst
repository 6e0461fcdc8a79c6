vettore_rmp 01: first synthesis of the top
==========================================

The top's own logic, with rmp_port read as its Liberty view, synthesized to 201,782
cells and 46,273 flops on the working tree of 1d5134e, against the plan's 20,000 cells
and the limits file's 40,000 (so 60,000 logic cells at most for the size check).

.. code-block:: text

   unit                          cells    flops   area_um2
   u_reorder                     97385    17787    12630.8
   u_sequencer                   60769    13708     8342.6
   g_channel[0..3].u_ingress   4 x 6178  4 x 2214  4 x 966.1
   g_channel[0..3].u_egress    4 x 2170  4 x  266  4 x 250
   g_port[0..7] band stages   16 x  523 16 x  259 16 x 87.4
   u_ack_router                   1264      504      187.9
   u_regs                          595      208       95.8
   total                        201782    46273    27519.5
   scan flops add                                   3373.3

Diagnosis
---------

* The reorder window and the sequencer hold 31,500 flops between them. The plan's
  64 tags in flops and four ingress buffers of 8 x 256 bits (2,048 flops each)
  account for a small part of that.
* The top's cells need about 57,000 um2 at 54%, nearly all of it in the centre
  column, which the plan gave about 130 x 175 um.

Fix
---

* The centre column was widened to 282 um and the die grown to 1685.232 x 210.6 um
  (8.0:1), so the band is 81 um instead of 60.
* The size check against the limits (cells = 40,000) will fail at sign-off on this
  RTL. That is for the RTL owners and the limits file, not the flow.
