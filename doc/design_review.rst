Design review
=============

The plan was reviewed twice before design work, by reviewers who had no part
in it and were given only the requirements and the plan. Both reviews worked
concrete cases through the plan by reading and hand calculation. Nothing was
simulated or run. Every finding below was held, and the plan and doc/spec.rst
carry its fix.

The last column gives each test or run and its state. Bench results are
from the twelve runs at commit 05a9726, model results from the runs at
93da9c0 (the models have not changed since), and flow figures from the run
records named. A row marked planned has no test or run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 16 30 7 26 16

   * - id
     - finding
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - Retry exhaustion locks up the channel
     - Frame 100 of a peer is lost on every send while 101 to 131 are
       selectively acked. After the error for 100 the cumulative ack stays at
       100 and 32 frames stay unacknowledged, so the peer's next request
       blocks its channel for good. Restarting at either sequence breaks the
       peer's window.
     - serious
     - Exhaustion aborts the peer. Every outstanding request ends with an
       error in order, slots and tags are freed and the peer is closed.
       Requests to a closed peer get an error at once, and a re-open goes
       through an acknowledged RESYNC frame.
     - +test=retry_exhaust passes at 05a9726. The message model covers
       exhaustion, abort and re-open, with no error at 93da9c0.
   * - R2
     - A request can wait forever after its frame is acknowledged
     - One direction of one port fails at the peer. Our frames are acked
       through the partner port, but responses sent on the dead link never
       arrive. The request never ends, the 64 tags fill in about 200 cycles,
       and every early arrival of every peer is dropped from then on.
     - serious
     - A response timeout per peer on its oldest unanswered request aborts
       the peer as in R1. A peer holds fewer than 32 tags.
     - +test=one_way passes at 05a9726. One-way link failure is in the message
       model, with no error at 93da9c0. The ACK port after a one-way failure
       stays open (spec, Known limitations).
   * - R3
     - A core reset alone loses frames and leaves the banks stale
     - Flops lose unacknowledged frames and held responses that the peers have
       already released, while the register-file banks keep their old state.
       At power-up the banks are undefined, so the first request after reset
       reads X.
     - serious
     - A core reset closes every peer. A 64-cycle sweep writes every bank
       entry closed with NoC ready low and MAC receive discarded. The
       specification states what the host sees of each reset.
     - +test=reset_core passes at 05a9726. The four-state Icarus run from
       power-up (make fourstate) passes, 15 checks, at 05a9726.
   * - R4
     - The elastic buffer breaks when one side is reset
     - With pointers at 11 and 9, a core reset alone clears the read pointer,
       three Gray bits change on one edge, the writer sees 11 entries in 8,
       and after release the parser gets entries from mid-frame. An rx reset
       alone is the mirror case. A plain Gray counter at depth 6 or 10 also
       changes three bits at the wrap.
     - serious
     - The buffer is reset as one unit, each side's reset synchronized into
       the other clock and ORed. The writer restarts at the next start of
       frame. Pointers use a cyclic Gray sequence that holds for any even
       depth.
     - +test=resets passes at 05a9726, with the pointer distance and the
       one-bit steps asserted in the RTL in every run, at depth 8 only. The
       proof at depths 6, 8 and 10 is planned and has not been run.
   * - R5
     - Shift-mode case analysis hides gated scan hops from hold repair
     - With scan_en held at 1, OpenSTA passes no clock edge through the ICG,
       so the flow repairs no hold on the scan hops behind clock gates, which
       sign-off then times at FF.
     - serious
     - The flow repairs with scan_en free. Only sign-off's shift SDC holds it
       at 1.
     - Run on the partition (rmp_port-05, rmp_port-06). At rmp_port-06 the
       flow repaired 6,242 hold endpoints after its tree, most of them SI
       hops. Sign-off's functional hold passes at SS, TT and FF, and its
       shift-mode hold fails only from scan_in[3] into the receive chain's
       first SI (-405 ps at SS, 6 endpoints), a port path that the flow times
       in functional mode only. Since rmp_port-10, with the shift session's
       repair and two delay cells behind each scan input, shift hold passes at
       every corner (+6.7 ps at FF). At the top the tree of vettore_rmp-10
       left 45,326 hold endpoints failing, worst -245.2 ps on scan inputs, and
       its repair was stopped after 10,800 buffers. Ordering the top's chains
       again by clock arrival after the tree took the failing scan hops from
       18,632 to 778 at FF on that tree (vettore_rmp-11). Shift hold at the
       top is not judged, since hold repair has not run there.
   * - R6
     - Choosing the port by free replay slots loses throughput
     - With 20 cycles of round-trip difference between the halves, the rule
       settles where both ports hold equal slots, which gives 3.23 cycles per
       store against 3.0.
     - serious
     - The frame goes to the port that can start it first (smaller backlog),
       a port without a free slot is skipped, and a peer stays on its
       previous port unless the backlogs differ by more than one frame.
     - +test=skew, first phase, fails at 05a9726 with store_cycles 3.009
       against 3.0.
   * - R7
     - Frames still in flight on the other port look lost
     - A peer alternates between ports 0 and 4. Frame n+1 on port 4 is acked
       before n arrives on port 0, so the selective-ack hole resends n. Half
       the frames go out twice and store_cycles becomes 4.0.
     - serious
     - Loss is judged per port. A frame is missing only when a later frame
       of the same peer on the same port is acked.
     - +test=skew does not reach its resend count at 05a9726, because the
       first phase fails. +test=workload, with 20 cycles of skew and three
       peers per channel, shows RESEND_COUNT 0.
   * - R8
     - The payload SRAMs cannot hold half of the arrivals at full rate
     - A held frame costs a write and a read of both single-port macros, so
       at 1.33 arrivals a cycle at most 3/8 can be held. Peers that alternate
       ports with skew put half the arrivals there, which gives 8 cycles per
       frame against 6.
     - serious
     - Port affinity keeps normal traffic well under 3/8, and the
       specification derives about 1/8 for the workload. An arrival with no
       free tag is dropped without an ack and counted. As built, a hold waits
       for its payload write instead of being dropped.
     - +test=workload passes its own checks at 05a9726 but misses the goal,
       with frame_cycles 43.604 against 6.0, 324 held and DROP_COUNT 1,362.
       The third skew phase is not reached.
   * - R9
     - A register-file bank gets several reads in one cycle
     - A reorder bank is wanted by the west arrival, the east arrival and the
       piggyback read in one cycle, and a sequencer bank's one write port by
       the sequence increment and two ack updates.
     - serious
     - The half arbiters never pick one channel in the same cycle, the
       piggyback read takes free cycles, and ack updates are queued behind
       the increment. The pipeline model includes this schedule.
     - The reorder pipeline model has no error at 93da9c0 and found the bank
       forwarding rule. +test=random, seeds 1 and 2, at three consecutive link
       delays, passes at 05a9726.
   * - R10
     - Four-beat replay slots halve the stores in flight
     - A 5-beat store in two 4-beat slots leaves 64 stores per port, 384
       cycles of sending, against the 610 cycles that 512 beats should cover.
     - serious
     - 102 slots of 5 beats, one frame a slot.
     - +test=skew, second phase, is not reached at 05a9726, because the first
       phase fails.
   * - R11
     - Rules written per peer read as per connection
     - A remote node served from two channels under one name could hold 128
       unacknowledged frames under a per-connection stall, and a resend on
       one channel reorders against the other.
     - serious
     - A peer belongs to one host channel, 64 per channel and 256 in all. A
       node reached from two channels is two peers.
     - +test=directed, with a request naming a peer of another channel, passes
       at 05a9726. The message model was cut to one channel to finish, so it
       does not cover this. The reorder model has two channels.
   * - R12
     - The band is sized without the NoC wiring
     - The NoC's 2,100 signals spread over 400 um of the north edge also run
       along the band, so about 2,300 signals cross the cut beside the centre
       and need about 77 um against 55.
     - serious
     - NoC pins sit over the centre column only, on alternate M5 and M7
       tracks. The band carries the partition buses only and is about 60 um.
     - Planned. The band is now 83 um for 2,072 signals (run record rmp_port
       02). Global placement of the top is running, and its global route has
       not been run.
   * - R13
     - The partition outline cannot hold its cells at 54%
     - About 4,900 scan flops at 0.36 um2 take 60% of the room left beside
       4,494 um2 of macros in 138 x 100 um, and a matcher on both ack inputs
       alone costs 15,000 to 20,000 cells.
     - serious
     - One ack matcher per engine, partner record first and own record held
       one cycle. The partition is sized bottom-up to about 140 x 108 um and
       the die to about 1,350 x 175 um.
     - Run records rmp_port 01 and 02: 54,080 cells and 10,996 flops by
       module, outline resized to 178.848 x 135 um at 54% start utilization
       (run 04). The CI floorplan check judges that utilization, and its
       result on run 04 is not recorded.
   * - R14
     - In shift, a partition's clock pins are out of phase
     - With the rx muxes beside the rx pins and core and tx arriving through
       600 um trunks, rx leads core by about 100 ps at FF in u_port3. The
       elastic buffer read paths miss hold by about 45 ps, which only flat
       timing shows.
     - serious
     - The rx mux moves into the partition and takes its own tx_clk pin in
       shift. scan_clk reaches the core and tx muxes with equal delay, and the
       remaining window goes into the partition's shift SDC as source
       latency.
     - Partly built. The rx mux is inside the partition and the partition's
       trees exist (rmp_port-05, rmp_port-06); the scan flush shifts every
       partition chain on the tx_clk pin with the recovered clock changing.
       The top's trees (vettore_rmp-09, vettore_rmp-10) bring core_clk and
       tx_clk to every partition pin within 20 and 46 ps of their targets on
       placement estimates; the scan_clk arrival at the 24 partition pins and
       flat timing need a routed top, which does not exist yet.
   * - S1
     - Two-beat frames are below the Ethernet minimum
     - A read request, store completion or ack-only frame of 2 beats is 48
       bytes, under the 64 bytes that Ethernet requires with the FCS.
     - serious
     - Short frames are 3 beats (72 bytes) plus one idle beat.
     - The bench's peer model rejects any frame under 60 bytes in every run.
       No run fails on it at 05a9726.
   * - S2
     - Unanswered requests are not held to the 32-entry response window
     - When acks run ahead of responses, a peer with 32 acknowledged but
       unanswered requests keeps sending, and its responses fall outside the
       32-bit map and the reorder window.
     - serious
     - A peer also stalls while 32 requests are unanswered. The sequencer
       reads the expected response sequence in its piggyback read.
     - +test=ack_ahead passes at 05a9726. The message model covers both stall
       conditions, with no error at 93da9c0.
   * - S3
     - Old frames are taken as new after a re-open
     - A response or ack from before a close arrives after the re-open with
       a sequence that falls inside the new window, and is accepted or
       releases a new slot.
     - serious
     - Every frame, ack record and slot tag carries the peer's 8-bit session,
       set at each open, and other sessions are discarded.
     - +test=stale_session passes at 05a9726.
   * - S4
     - Asynchronous reset assertion corrupts the running domain
     - A reset asserted asynchronously near a clock edge reaches some flops
       of a running domain before that edge and others after it, so a state
       machine or a pointer pair is left half reset.
     - serious
     - Assertion and release both pass two flops of each domain, flops use
       synchronous reset, and core and transmit resets act as one.
     - +test=resets passes at 05a9726. Sign-off's crossings check has not been
       run.
   * - S5
     - Shift-mode sign-off does not see hold on clock-gated scan flops
     - OpenSTA passes no edge through an ICG whose test enable is held at 1,
       so sign-off's shift mode leaves the scan flops behind clock gates
       without hold checks.
     - serious
     - make signoff runs our own flat shift-mode hold at SS, TT and FF on the
       extracted layout with scan_en unconstrained, and fails on any
       violation or any unclocked scan flop.
     - Written, not yet run on a layout. The measurement scripts hold scan_en
       at 1 on the SE pins only (so clock gates keep passing edges), and flat
       timing across the levels needs the routed top.
   * - S6
     - The response timeout needs send times that are not stored
     - The send time of the oldest unanswered request was to be kept with
       the peer's expected sequence, but that entry is written only when a
       response arrives. A peer that never answers has no send time recorded
       and is never timed out.
     - serious
     - A per-peer outstanding count and 3-bit age in flops, aged by a global
       tick every RESPONSE_TIMEOUT/4, abort the peer between 1.0 and 1.25
       times RESPONSE_TIMEOUT. No bank write is needed.
     - +test=slow_responder passes at 05a9726.
