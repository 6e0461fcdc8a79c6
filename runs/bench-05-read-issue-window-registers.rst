bench 05: the read issue with the wait removed and more frame registers
=======================================================================

The bench on 410024b passes 25 of 26 items, with store_cycles 3.000 and frame_cycles
6.053. ``skew,random_reads`` fails at 3.2628 cycles per read response with 10-cycle links
and 3.3269 with the skew, and DROP_COUNT is 0. Records 02 to 04 showed that the read's wait
for its frame's port keeps the window safe and costs the rate, and that no limit on
outstanding reads removes the trade. This round asks whether a window with more room per
port can carry the backlog once the wait is gone.

What we tried
-------------

Scratch copies of 410024b with ``read_keeps_port`` tied low in
rtl/top/rmp_sequencer_channel.sv and ``REGISTERS`` in rtl/top/rmp_reorder_port.sv at 4, 5 and
6, run as ``+test=random_reads`` alone. Slowest channel in cycles per read response:

======================================  ==========  ==========================  ==============================  ==============
variant                                 seeds       10-cycle links              20 more on ports 0 to 3         DROP_COUNT
======================================  ==========  ==========================  ==============================  ==============
410024b                                 1, 2, 3     3.2235, 3.2486, 3.2230      3.3317, 3.3761, 3.3516          0
wait removed, 4 registers               1, 2, 3     3.0025, 3.0015, 3.0020      14.8, 4.18, 8.49                516, 408, 341
wait removed, 5 registers               1 to 4      3.0025, 3.0015, 3.0020,     3.1199 (one channel stopped),   1, 365, 252, 37
                                                    3.0010                      3.3611, 3.3757, 3.0628
wait removed, 6 registers               1 to 4      3.0025, 3.0015, 3.0020,     3.0995, 3.0040, 3.1866, 3.0040  398, 1, 227, 0
                                                    3.0010
======================================  ==========  ==========================  ==============================  ==============

None of the 14 runs passes. With the 10-cycle links the figure of a seed is the same for 4,
5 and 6 registers.

Cause
-----

* Without the wait the far end fills: its queues held 82 to 87 frames per link on average
  and no link idled while the rate was measured. Responses then arrive exactly as fast as
  the egress sends them, so the window's backlog never drains and each lost egress cycle
  adds to it for good.
* With the 10-cycle links the window loses 12 cycles in 10 events on seed 1. In 7 of them a
  held frame right behind a copied frame asks for its tag lookup one cycle after the copy
  and needs the answer two cycles later; the four walkers share one lookup per cycle, and
  the round-robin gave that cycle to another walker. In the other 3 (5 cycles) the delivery
  list was empty after a held frame.
* With the skew the backlog settles at about four to five responses per channel. At the
  first drop of seed 2 with five registers, all five of port 2 were taken. A drop stops its
  peer, whose model resends only after 20,000 cycles.

A sixth register is about 566 flops per port, 9,100 for the top's eight ports beside its
46,273 flops, and it still drops in three of four seeds. We took no RTL change. A mend
needs all of: the lookup for the first held frame after a copy made earlier or given
priority, room for about five responses per channel, and a wait that squashes nothing
behind it or none at all. The empty-list losses would remain, and the test passes only
with no egress cycle lost in 6,000, so ``random_reads`` stays open in signoff/pending.

What failed or was not checked
------------------------------

* ``random_reads`` fails in every variant.
* The variants ran ``random_reads`` alone, not after ``skew`` as in the bench, with seeds 1
  to 4, and the other bench runs were not run on any of them.
* The loss count by cause is from one seed with 10-cycle links.
* A lookup priority for the walker behind a copy and a wait that holds only its own read
  were not built.
* The monitors that read the window's state exist only in the scratch copies.
