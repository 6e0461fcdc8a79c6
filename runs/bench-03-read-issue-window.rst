bench 03: the read issue traced into the reorder window
=======================================================

``random_reads`` (eight open peers per channel, reads to peers chosen at random, one
response per 3 cycles wanted on every channel) still fails on a1be4fc: 3.2628 cycles per read
response with 10-cycle links and 3.3269 with 20 more on ports 0 to 3. We ran scratch copies
of the sequencer channel with the bench's own Verilator build, ``+test=random_reads`` with
seeds 1 to 8, to find out why every cheaper form of the read's wait for its frame's port lets
the window collapse once the longer links come in.

Cause
-----

The wait is not what costs the rate in itself: with it removed entirely, the short links
give 3.0005 to 3.0025 in all eight seeds. What breaks is the reorder window at full arrival
rate:

* The first drops are frame-register drops while only 2 to 5 of the 64 tags are in use. The
  port's oldest frame is a held frame still waiting for its payload write, and it blocks the
  two or three delivered frames behind it. Drops for want of a tag follow about 300 cycles
  later, once the gaps have filled the tags.
* Before the drops each channel's delivery list holds 3 to 5 entries. At full arrival rate a
  lost egress cycle is never made up. About 60% of the lost cycles are a held run's tag
  lookup or payload read losing its turn to another walker, a read made exactly when the
  previous frame's last beat leaves; the rest are frames decided one cycle after the egress
  could have taken them.
* With three delivered frames per port every arrival spills one (port 2, cycles 13,960 to
  14,006 of seed 1: one spill every 6 cycles). Spills go one at a time, each a write and a
  read, so they fall behind, and the next header is dropped.
* The peer model sends no ACK frame during traffic (its 32 come at the opens), so a gap
  answered by an ACK frame plays no part.

With the host limited to 48 or 96 outstanding reads per channel (a scratch bench knob) the
"read never leaves its port" variant below runs at 3.0000 to 3.0100 in both settings with no
drop, which points at the window's backlog rather than at the sequencer: the unanswered-request
limit counts a response as answered when it enters the window, not when the host takes it,
and nothing else bounds the backlog at full read rate.

Variants
--------

Slowest channel, cycles per read response over 6,000 cycles after 2,000 of warm-up, seeds 1
to 8 unless noted; "none" is a channel with no response in the window:

=============================================  ================  =======================  ==========
variant (scratch copy of a1be4fc)              10-cycle links    20 more on ports 0 to 3  DROP_COUNT
=============================================  ================  =======================  ==========
a1be4fc                                        3.221 to 3.249    3.332 to 3.476           0
wait removed                                   3.0005 to 3.0025  3.196 to 14.77, 2 none   244 to 463
read queued on its port (record 02)            3.0010 to 3.0207  3.230 to 7.13, 1 none    1 to 427
MOVE_TRIES 1                                   3.034 to 3.146    3.125 to 3.875, 1 none   1 to 420
MOVE_TRIES 2 (seeds 1 to 4)                    3.205 to 3.255    3.270 to 3.419           0
read never leaves its port                     3.0010 to 3.0110  3.054 to 5.07, 1 none    1 to 463
as above, 48 or 96 reads outstanding (seed 1)  3.0000 to 3.0095  3.0005 to 3.0100         0
=============================================  ================  =======================  ==========

With the wait removed the workload falls to 6.944 cycles per read response (DROP_COUNT 7);
the queued read of record 02 and the "never leaves its port" variant keep 5.999, store_cycles 3.000 and
frame_cycles 6.053. One per cent of slack on the receive links (an idle beat every 16 frames)
does not stop the collapse.

Conclusion
----------

No sequencer change was taken. A mend needs the window to keep up with a standing backlog:
held-run payloads read ahead of need and spills that keep pace with arrivals, or a bound on
responses held in the window that the sequencer's request limit respects. Either is a new
structure in the window, outside an RTL change for one failing rule, so the read issue stays
open with ``random_reads`` failing and listed in signoff/pending.

What failed or was not checked
------------------------------

* ``random_reads`` fails; no mend.
* The backlog growth from the bench's 100 ppm faster receive clocks (about one frame per
  30,000 cycles per channel) is inferred from the clock ratio, not measured over a long run.
* The "never leaves its port" variant was not run beyond the bench's 16,000 cycles, so the
  one-port pile-up that bench record 02 reports was not judged for it.
* The diagnostic knobs (outstanding-read limit, receive slack) exist only in scratch copies.
