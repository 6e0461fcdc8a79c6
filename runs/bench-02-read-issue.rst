bench 02: four rule tests, and the read issue left open
=======================================================

Four tests join the bench for rules that the RTL of 401cb85 broke: ``split_loss`` (a frame at
the cumulative ack that is not marked missing when its port's later frame was already
released), ``timeout_scan`` (due slots starved behind lower ones while the resend queue is
full), ``held_tags`` (arrivals ahead of a gap dropped while tags are free) and
``random_reads`` (reads to peers chosen at random below one response per 3 cycles).
Sign-off allows twelve runs, so each joins a related run as its second test (``+test=a,b``),
after a core reset with the bench's settings cleared. Each failed on 401cb85 for its own rule:

.. code-block:: text

   timeout scan, port 0: frame 2585 was resent at cycle 11266, 1226 cycles after it fell due at cycle 10040 (sent at cycle 9880, RETRY_TIMEOUT 160), while the port sent other frames for only 395 of them
   random reads: 3.2628 cycles per read response on channel 1 with 10-cycle links, 3.3269 on channel 3 with 20 more on ports 0 to 3
   held tags, 30 cycles apart: 4 of 64 responses ahead of a gap dropped (DROP_COUNT 0 to 4, 4 missing from the ack maps)
   split loss, channel 3 peer 12: frame 2053, sent once on port 3, was not resent within 120 cycles of the ack record at cycle 4681 on port 3 (cumulative ack 2053, map 00000001)

Mends
-----

* The replay engine's timeout walk goes back to a due slot that the full resend queue
  refused (f106147). In the partition's own scratch case, 30 frames timing out together were
  resent at most 103, 63 and 95 cycles past due at RETRY_TIMEOUT 110, 150 and 220 (855, 935
  and 1,037 before).
* Loss detection keeps per peer the highest sequence on its port that a map has
  acknowledged, and that sequence's map bit in a later record counts as a hit (685be3d). The
  frame is then resent 9 cycles after the record, against about 2,950 before. It costs 6,708
  cells: the partition synthesizes to 61,436 (54,728 before), which took its start
  utilization to 56.4% and the outline from 135 to 141.21 um in height.
* Each reorder lane keeps its offered tag until it takes it and holds a spare, and a lane
  without a tag takes the other's offer or spare (18b26ec, 42f5eb8). The 64 arrivals of the
  held-tags case are all held at 30, 6, 12 and 40 cycles apart (54 dropped before).

The read issue
--------------

A read of a peer with an unacknowledged frame waits up to four tries for that frame's port,
and each held try squashes the reads issued behind it. A branch queued such a read on that
port at once, whatever the backlogs, and held it only while that port's transmit queue was
full. Cycles per read response on the slowest channel, over 6,000 cycles after 2,000 of
warm-up, eight random peers per channel, seeds 1 to 8:

===============================  =========================  ===========================================
setting                          401cb85                    read queued on its port
===============================  =========================  ===========================================
10-cycle links                   3.18 to 3.29               3.003 to 3.012 in 7 seeds; seed 3 collapses
                                                            (12.685, DROP_COUNT 1,537)
20 cycles more on ports 0 to 3   3.32 to 3.44; seed 5       best 3.047; 3.313 to 17.2 with drops in the
                                 collapses (23.6)           other seven
peers in turn (seed 1)           3.795 / 3.434              3.000 / 3.002
===============================  =========================  ===========================================

With the wait gone the channel runs the receive side at full rate, the window's egress has
no slack left, and a frame-register drop then cascades through the tags; mean read latency
rose from 102 to 365 cycles. The change was not taken. ``random_reads`` stays in the bench as
a failing test, listed in signoff/pending.

Runs after the mends (main at 42f5eb8 with the bench of e550de0): 25 of 26 items pass, the
failing one being ``skew,random_reads``; store_cycles 3.000 and frame_cycles 6.053 as before;
the runs took 79 s on a loaded machine (56 to 61 s on a quieter one).

What failed or was not checked
------------------------------

* ``random_reads`` fails (3.26 and 3.33); the read issue is open.
* ``timeout_scan`` counts every other frame on the port as port time, not only the queued
  resends, which is looser than the rule; its worst idle wait in the scratch mends was 87 to
  101 cycles against 105.
* ``split_loss`` does not set up the partner-port variant on purpose (its record comes on the
  partner port on three of four channels by chance), and it relies on the sequencer spreading
  the burst over both ports.
* ``held_tags`` does not cover the 12- and 40-cycle spacings or the case after a core reset;
  the tag mend leaves two drops possible: both lanes deciding with one tag free, and a tag
  freed in the cycle before.
* With peers taken in turn, the bench's peer model gave 4.03 and 3.75 cycles per read on
  channel 2 in a scratch variant, and over 40,000 cycles a channel's peers all end on one port
  (about 4.1 cycles per read) with and without the read change; neither is explained yet.
* Loss detection keeps only the highest acknowledged sequence per peer, so a faulty record
  that acknowledges a lower released frame but not the highest falls back to the timeout.
