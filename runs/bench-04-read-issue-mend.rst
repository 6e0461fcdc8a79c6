bench 04: a limit on reads outstanding to the host, tried and not taken
=======================================================================

The bench on b7e6ad6 passes 25 of 26 items. ``skew,random_reads`` still fails, with
store_cycles 3.000 and frame_cycles 6.053 as before and 76 s of runs:

.. code-block:: text

   OPEN  bench  25 of 26 items passed, 271 s
     fail run/test=skew,random_reads: BENCH FAIL cycle 32703: random reads: 3.2628 cycles per
     read response on channel 1 with 10-cycle links, 3.3269 on channel 3 with 20 more on ports 0 to 3

The test passes only at exactly 3.0 on every channel in both link settings, that is with
no response cycle lost at the host in 6,000 cycles. Its peer model resends only after
20,000 cycles, so a single response dropped by the window stops its peer at 32 unanswered
requests, and the run then ends with requests outstanding.

What we tried
-------------

Record 03 pointed at the window's backlog, since the unanswered-request stall counts a
response as answered when it enters the window. We built scratch copies of b7e6ad6 with
these changes, selected at run time, and ran ``+test=random_reads`` alone:

* the read's port rule as it is, with the wait removed, or with the read never leaving its
  frame's port (it waits only while that port's queue is full)
* a count per channel of reads sent and not yet ended at the host (last data beat, or an
  error with the store bit clear), with reads stalled while it stands at a limit L
* the host-side limit of record 03 (the bench's own outstanding count) in place of L
* reads stalled while the channel's delivery list holds 3, 4 or 5 entries
* two window settings: a spill as soon as two or three of the port's other registers are
  taken, and a payload write going ahead of the reads after 0 or 1 lost cycles in place of 3

Slowest channel in cycles per read response, and DROP_COUNT, seeds as given:

=============================================  ==========  ================  ===================  ==========
variant                                        seeds       10-cycle links    20 more on ports     DROP_COUNT
                                                                             0 to 3
=============================================  ==========  ================  ===================  ==========
b7e6ad6                                        1           3.2235            3.3317               0
port rule as is, L 48 or 96                    1           3.2235            3.3317               0
never leaves its port                          1 to 3      3.0015 to 3.0035  3.43 to 4.19         336 to 495
never leaves its port, L 32                    1           3.0217            3.1618               0
never leaves its port, L 34                    1 to 3      3.0060 to 3.0273  3.11 to 3.96         0 to 1
never leaves its port, L 36 to 44              1           3.0015 to 3.0080  6.3 to 13.0          1 to 100
never leaves its port, L 48                    1 to 3      3.0015 to 3.0116  3.26, 3.55, stopped  73 to 102
never leaves its port, L 64                    1 to 3      3.0015 to 3.0110  3.0110, 4.33,        0 to 180
                                                                             stopped
never leaves its port, L 96                    1 to 3      3.0025 to 3.0713  3.06, 3.37, stopped  2 to 192
never leaves its port, host limit 48 or 96     1 and 2     3.0020 to 3.0035  3.33 to 3.76         113 to 287
wait removed, L none, 48 or 64                 1 to 3      3.0010 to 3.0030  3.27 to 76, one      109 to 463
                                                                             stopped
never leaves its port, list stall at 3 to 5    1           3.0035 to 3.0823  3.26 to 3.51, one    0 to 190
                                                                             stopped
window settings above, with either port rule   1           3.0015 to 3.40    3.44 to stopped      96 to 720
=============================================  ==========  ================  ===================  ==========

"Stopped" is a channel that delivered nothing after its peers stalled on a drop. No
variant gave 3.0 on every channel even with the short links. Most lost 1 to 22
cycles per channel, as in this run (never leaves its port, L 64, seed 1):

.. code-block:: text

   random reads, links 10 and 10: channel 2, 2000 read responses in 6000 cycles, 5997 cycles first to last, 3.0000 cycles per response, 0 cycles lost
   random reads, links 10 and 10: channel 3, 1993 read responses in 6000 cycles, 5998 cycles first to last, 3.0110 cycles per response, 22 cycles lost

Cause
-----

A limit on outstanding reads does not bound the window's backlog. While both far-end
ports have responses queued, responses arrive exactly as fast as the egress sends them
(two links at one per 6 cycles against one per 3 cycles), so the backlog in the window
grows only when the egress loses a cycle and shrinks only when a link idles. The limit
decides how many requests wait at the far end, not how many responses wait in the window.

With the skew, the far end moves peers from the slow half to the fast one, and by the
specification's count for its workload each such move holds about three responses. We
did not count the moves in these runs. While fewer responses are ready than the gap is long, the
egress loses cycles and the backlog grows, until it covers the gaps at about five per
channel. At that backlog a port's four frame registers hold two or three delivered
frames waiting for the egress and a held frame waiting for its payload write, and the
port's payloads leave only oldest first. Every arrival then spills, and the next header
finds all four registers taken. The scratch monitor at the first drop (never leaves its
port, L 48, seed 1, on port 2) gives the tags in use, the count of reads outstanding and
the delivery list of each channel, and the phase of each frame register of ports 0 to 7
(0 empty, 1 waiting, 2 picked, 3 delivered, 4 writing):

.. code-block:: text

   drop cycle 15176 tags 4 out 47 37 45 45 list 2 5 5 2 ports 0230 3302 4323 3200 2300 3313 3133 0320

A limit low enough to keep the far-end queues short (L 32 to 34) keeps the backlog down
and drops at most one response, but the links then idle and the egress loses about 40 to
300 cycles in 6,000. A stall on the delivery list acts the same way, one round trip late.
Earlier spills and earlier payload writes either changed nothing or took more of the
payload macros and dropped sooner.

We took no RTL change. Full rate with the skew needs a window that carries a standing
backlog of about five read responses per channel without filling a port's registers,
and that is a change of the window's structure. The pending row for ``random_reads``
stands as it is.

What failed or was not checked
------------------------------

* ``random_reads`` fails. No variant passed in either link setting.
* The variants ran ``+test=random_reads`` alone, not after ``skew`` as in the bench run,
  and only with seeds 1 to 3. The rest of the bench was not run on any of them.
* The count's treatment of an abort was not tested: an abort error carries the store bit
  clear, so an aborted store would count as a read.
* The run-time selections and the monitor exist only in the scratch copies.
