VETTORE-RMP specification
=========================

VETTORE-RMP is the remote memory proxy of a rack-scale memory fabric adapter.
It takes 64-byte stores and reads from four host NoC channels on the north
edge, sends each one as a numbered Ethernet frame to a remote node (a peer)
over eight 200GbE MAC client ports on the south edge, keeps every frame until
the peer acknowledges it, and hands the peer's responses back to the host in
send order. A register port on the west edge opens and closes peers and sets
the timeouts.

The block is built in ASAP7 at 1.0417 GHz (960 ps). It is a top level,
``vettore_rmp``, and eight copies of one hardened port partition,
``rmp_port``. Ports, beat formats, registers and the outcome of colliding
requests are given in doc/interface.rst and are not repeated here. Chip
integration is covered in doc/integration.rst.

Design
------

Channel c (0 to 3) owns two MAC ports, c on the west half and c+4 on the east
half, and sends each peer's frames on either of them. The top holds
everything that is per peer. The partitions hold everything that is per
port.

==================  ==========  ============================================================
unit                clock       function
==================  ==========  ============================================================
rmp_req_ingress x4  core_clk    NoC pin registers, an 8-beat request buffer, credit return
rmp_sequencer       core_clk    peer state, sequence numbers, stalls, port choice, ACK
                                frames, opens and aborts
rmp_ack_router      core_clk    passes each port's ack record to its partner port and to
                                the sequencer
rmp_reorder         core_clk    puts responses back in sequence order per peer, drops
                                duplicates, response timeout
rmp_rsp_egress x4   core_clk    NoC response registers and credit counters
rmp_regs            reg_clk     register port, handshake into core_clk, configuration ring
rmp_band_stage      core_clk    one register stage each way between a partition and the
                                centre
rmp_tx              tx_clk      Ethernet and fabric headers, replay buffer writes, MAC
                                output registers
rmp_replay_engine   core_clk    slot tags, ack matcher, descriptors, timeout scan, resend
                                queue
rmp_rx_elastic      rx_clk to   ``EB_DEPTH`` entries from the recovered clock into
                    core_clk    core_clk
rmp_rx_parse        core_clk    header parse, ack records, responses to the top
==================  ==========  ============================================================

The last four units sit in every ``rmp_port``. Macros, clock gates, clock
muxes and synchronizers are reached only through the wrappers in rtl/lib,
and every macro is used at its full size.

Throughput
----------

A MAC beat is 192 bits, so one beat per core cycle is 200 Gb/s. Every figure
below is in core cycles.

==================================  =====================  ========================
path                                cost                   rate
==================================  =====================  ========================
store or read response on a port    5 beats and 1 idle     1 frame per 6 cycles
read request, store completion,     3 beats and 1 idle     1 frame per 4 cycles
ACK or RESYNC on a port
store on a host channel             3 beats of 256 bits    1 store per 3 cycles
read response on a host channel     3 beats of 256 bits    1 response per 3 cycles
two ports of a channel, 5-beat      2 x 1/6                1 frame per 3 cycles
frames
arrivals at the reorder window,     8 x 1/6                1.33 frames per cycle
all ports at full rate
==================================  =====================  ========================

Beats 0 and 1 carry the headers, the ack map and the address, and the 512-bit
payload fills 2.67 beats of 192 bits, so a store takes 5 beats. The idle beat
covers the MAC's preamble, FCS and gap. A 3-beat frame is 72 bytes, which is
above the Ethernet minimum.

A channel's two ports carry one store every 3 cycles, which is exactly what the
host channel delivers. The rate holds while every owed ack rides on a request of
its peer; each ACK frame costs its port 4 cycles of stores. There is no spare
cycle on the transmit side, so we never send an ACK frame while a request frame
can carry the ack, and the port choice must keep both ports busy. Reads are
limited in the same way on the receive side, where two ports bring one read
response every 3 cycles and the response channel sends one every 3 cycles. Read
requests and store completions need only 4 cycles and leave a third of their
port free.

Because the response channel has no spare cycle either, the reorder window
must hand a response to the egress in every third cycle while one is ready.
A cycle lost at the egress is lost for good at full rate. The egress catches
up only when arrivals pause.

Reorder payload share
~~~~~~~~~~~~~~~~~~~~~

The two payload macros (``fakeram7_64x256``, split 256/256) act as one
single-port 512-bit memory with one access per cycle. A read response that is
held costs one write and one read, and arrivals come at 4/3 per cycle, so the
held share h must satisfy 2 x 4/3 x h <= 1, that is h <= 3/8. A store
completion has no payload and is held in its tag alone.

The macros therefore cannot take every payload as it arrives. At least 5/8
of the read responses must pass the window in flops, so each port keeps its
own frame registers (four of 512 bits) and each channel's walker one more
for the response that the egress is sending. These registers are most of
the window's flops. The walker and the payload write take only a port's
oldest frame, so the port selects that frame's payload once for both. The
payload leaves the port inverted, and the walker's copy and the payload
macros hold it inverted, because the kit's scan flops have only an inverted
output and no inverter is then needed behind them.

A response is held only when it reaches the window before an earlier response
of the same peer. Each link delivers in order, so this happens only after the
far end moves a peer from one port to the other. We take the far end to
choose its response port by the same rule as ours (see Port choice). In the
sustained read workload of the testbench each channel has three peers, each
sending one response every 9 cycles, and ports 0 to 3 carry 20 cycles more
delay each way than ports 4 to 7.

- Two peers share one link (2/9 per cycle against 1/6) and one has the other
  (1/9). The backlog difference moves by 1/9 of a frame per cycle, and a peer
  moves when it exceeds one frame, so a channel moves one peer every 36
  cycles, or every 12 responses.
- At a move the new port's backlog is two frames (12 cycles) shorter. A move
  from the slow to the fast half gains 12 + 20 = 32 cycles, so the moved
  peer's next frames at 9, 18 and 27 cycles overtake its last frame on the
  slow link, and 3 are held. A move from the fast to the slow half gains
  12 - 20 = -8 cycles and holds none.
- Moves alternate in direction, so 3 frames are held in every 24 responses.

The held share of the workload is therefore about 1/8, and at most 1/6 if a
move holds 4, against the 3/8 that the macros allow. Without skew every move
holds one frame, which is 1/12. An in-order response that must wait for the
egress while its port's frame registers are all taken is also written to
the macros (a spill, see the reorder window below) and counts against the same
3/8. The testbench prints the held and dropped counts of every run. Spills
are not visible at the ports.

With four frame registers per port (since 9cee451) the window keeps up with the
workload, and since 1e978a3 it does so with both links of every channel full of
read responses. The run at 1e978a3 held 247 responses, dropped none and measured
5.999 cycles per read response on the slowest port, the same in seeds 1 to 5,
against 7.026 at 132fec4.

Window and round trip
~~~~~~~~~~~~~~~~~~~~~

A peer may have 32 unacknowledged frames and 32 unanswered requests. With P
peers per channel and a round trip of R cycles, a channel sustains one store
every 3 cycles only if 32 P >= R / 3. Three peers cover a round trip of up to
about 280 cycles. The 600-cycle round trip of the replay buffer sizing needs
at least 7 peers per channel, so the testbench uses 8 there.

The replay buffer holds 102 frames per port, which is 612 cycles of 5-beat
frames. A port therefore keeps sending at full rate as long as its frames are
acknowledged within about 600 cycles of their send.

Protocol
--------

Peers and sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~

- A peer belongs to one host channel. Channel c has peers 0 to 63 of its own,
  256 in all, and a request names a peer of its own channel. A remote node
  that two channels reach is two peers, with no order between them.
- Each peer has a 16-bit send sequence. Every request frame carries the
  next one, and the response carries the sequence of its request. Sequence a
  is before b when (b - a) mod 2^16 lies in 1 to 32767.
- Every frame and ack record carries the peer's 8-bit session, set by
  software at each open (PEER_START[23:16]). Frames, responses and acks of
  another session are discarded, and replay slot tags hold the session, so
  an old ack never releases a new slot.
- Software must give each open a session that no frame in flight and no
  peer state still carries. Incrementing the session at each open meets
  this, with 256 values.
- A frame must leave its link before its peer's sequence has advanced by
  32,768 (half the sequence space), or it would read as new. At one frame
  every 3 cycles that takes about 98,000 cycles, far beyond any link latency.

Stalls
~~~~~~

A peer is stalled while either holds:

- send - acked >= 32, where acked is the peer's cumulative ack (unacknowledged
  frames).
- send - expected >= 32, where expected is the next response sequence that
  the reorder window expects (unanswered requests).

The second condition keeps the responses inside the 32-bit map and the
reorder window when acks run ahead of responses. The sequencer reads expected
in its piggyback read of the reorder bank. A stalled request waits at the
head of its channel, and the channel waits behind it.

Port choice
~~~~~~~~~~~

A frame goes to the port of its channel that can start it first, which is
the one with the smaller backlog. The backlog is the number of frames queued
in the partition, which the sequencer counts from the frames it passes down
and the ``up_tx_credit`` pulses it gets back. A port whose ``up_slot_free``
is low is skipped.

- A peer with an unacknowledged frame stays on that frame's port unless the
  backlogs differ by more than one frame.
- Any other frame goes to the smaller backlog. On a tie it goes to the peer's
  previous port, or to the west port for a peer that has sent nothing since
  its open.

A read request of a peer with an unacknowledged frame waits for that frame's
port instead of moving, while the port has free slots. A moved read can pass
the one before it on the slower link, and the far end then answers the gap
with an ACK frame, which takes the place of a response on its link. In the
workload that cost up to one cycle in seven of a response link. After four
such tries in a row the read goes where the rules above send it. A store still moves,
because the host channel needs both ports for its stores (store_cycles was
3.154 on a scratch copy where stores waited as well).

Each partition queues at most 3 frames (``TX_CREDITS``). A credit returns
when the partition starts to send a queued frame. The sequencer's next frame
reaches the partition about 10 cycles later (band stages, the issue pipeline
and 5 down beats), while a 5-beat frame is sent in 6 cycles, so two frames
must wait behind the one being sent and the third gives the backlog
comparison its range.

Acks and loss
~~~~~~~~~~~~~

- Every frame carries the cumulative ack (the next sequence expected) and a
  32-bit map of the sequences after it that were received.
- Acks are applied monotonically. A cumulative ack at or below the acked
  sequence updates nothing, but its map still releases the slots it covers.
  The matcher acts only on slots whose sequence lies within 32 of the
  record's ack, either way, and an assertion holds every live slot in that
  range.
- Loss is judged per port, because each link delivers in order, and one
  record marks at most one slot missing. That is the slot of the frame at
  the record's cumulative ack, and only if the frame was sent once on this
  port and the same record's map acknowledges a later frame of the peer sent
  on this port. That later frame counts even after an earlier record has
  released its slot, because each port keeps per peer the highest sequence
  on it that a map has acknowledged. A missing frame is resent at once. Later gaps in a burst are
  found by later records or by their timeouts, and a frame that has already
  been resent is resent again only by its timeout.
- A frame is resent by timeout when RETRY_TIMEOUT cycles have passed since its
  last send. The scan that finds it can add up to about 105 cycles, plus the
  port time of the resends queued ahead of it.
- RETRY_LIMIT counts every send of a frame, the first included. A frame that
  has been sent RETRY_LIMIT times and needs another send aborts its peer. A
  limit of 0 acts as 1.
- When a peer's expected response sequence or map changes, or a duplicate
  response arrives, the peer owes an ack. If no request frame of that peer
  carries it, the sequencer sends an ACK frame on the peer's current port
  between 3 and 4 ticks of floor(ACK_DELAY/4) cycles (1 cycle for an
  ACK_DELAY below 4) after the change. It uses the
  other port of the channel only when the current port's pending frame
  register is full. ACK frames carry sequence 0 and are not kept for replay.
- A duplicate makes the peer owe an ack so that a lost ACK frame is repaired
  by the far end's resend, instead of running the far end into its retry
  limit. The far end must follow the same rule for our requests.
- A resend repeats the stored frame exactly, with the piggyback ack it had
  when it was first sent. A newer ack reaches the peer with the next request
  or ACK frame.

Abort
~~~~~

A peer is aborted when one of its frames reaches the retry limit (reported by
a partition on ``up_abort_*``), when its response timeout expires, or on
PEER_CMD close. One abort unit serves all four channels, one peer at a time.

1. The peer goes to aborting. New requests for it wait at the head of the
   channel, and its arrivals at the reorder window are discarded.
2. Every outstanding request, expected to send - 1, is answered with an error
   (kind 2, cause 2) in sequence order through the reorder window's output,
   behind any response of the peer already on its way to the egress. The
   peer's held tags are freed.
3. The reorder raises ``abort_done`` once the egress has taken the last
   error. A frame of the peer still waiting for a transmit credit is dropped,
   and ``dn_abort_*`` then frees the peer's replay slots and queued frames in
   both of its ports.
4. After a guard of 16 cycles the sequencer closes the peer.

Each partition reports an exhausted slot once on ``up_abort_*``, without its
sequence. A report of a peer that is already aborting or closed does nothing.
The sequencer keeps the last (peer, session) that it closed and drops reports
of it, and the guard lets reports raised before ``dn_abort_*`` arrived come
back and be dropped before the peer can be opened again.

A request for a closed peer is answered at once with an error of cause 1. A
bad request (opcode 2 or 3, or a channel field other than its channel) is
answered at once with cause 3, whatever the state of the peer it names. Both
errors carry sequence 0. An error ends a
request on our side only. A store that ends in an error may or may not have
been performed by the peer.

Open
~~~~

Software writes PEER_START (start sequence S, session N) and then PEER_CMD
open for a closed peer. An open of a peer that is not closed is ignored.

1. The sequencer writes the peer's entry in resync state with acked S and
   send S+1, the RESYNC frame taking S, and the reorder entry is written
   with expected S+1, map 0, session N and its open bit set. The open's
   register access completes after that write.
2. A RESYNC frame with sequence S and session N is sent on the west port of
   the channel and kept in a replay slot like any frame. It is acknowledged
   like a request and answered by no response.
3. Requests for the peer wait at the head of the channel until the peer's
   cumulative ack reaches S+1. The peer is then open and its requests are
   numbered S+1, S+2 and so on.

The register access of an open, and of a PEER_STATUS read, completes only
once the channel has carried the operation out.

Response timeout
~~~~~~~~~~~~~~~~

The reorder window keeps, per peer and in flops, an outstanding-request count
(0 to 32) and a 3-bit age. A global tick every RESPONSE_TIMEOUT/4 cycles ages
every peer with requests outstanding. The age restarts at 0 when the expected
sequence advances, and when a request is sent while none is outstanding. At
an age of 5 ticks the reorder raises ``timeout_*`` and the sequencer aborts
the peer. Since the first tick comes between 0 and RESPONSE_TIMEOUT/4 after
the restart, a peer is aborted between 1.0 and 1.25 times RESPONSE_TIMEOUT
after its oldest unanswered request was sent or its last response arrived.
A peer whose timeout comes while other aborts wait is aborted after them.
The timer needs no bank write. Its count saturates at 63, which the 32-request
stall never reaches.

Model checking
~~~~~~~~~~~~~~

The protocol above and the reorder pipeline below are model-checked in
Murphi, and ``make model`` runs both models. doc/model.rst gives their
sizes, what they leave out and the run results at commit 93da9c0 (no error in
any of the three runs). The models fixed or confirmed these rules, which the
sections above state where they apply:

- A duplicate arrival makes an ack owed, at both ends. Without it a lost ACK
  frame after an abort leaves a response that is never released.
- The reorder decision takes the bank write-back of the previous cycles of its
  peer by forwarding. Without it a response that arrives on two consecutive
  cycles of one half is delivered twice.
- Software gives each open a session that nothing in flight still carries.
- A frame leaves its link before half the sequence space is sent.
- Acks are applied monotonically, and an older ack's map still releases
  slots.
- Arrivals for an aborting peer are discarded.

The models also suggest that an ACK frame owed because of a duplicate should
use the other port of the channel from the peer's previous ACK frame, so
that it gets past a link that has failed one way. The models do not check
this, and the RTL does not do it (see Known limitations).

The directed bench cases that the model counterexamples call for are not
written yet. Duplicated frames in the random runs, and the directed case of
two arrivals of one peer in one cycle, exercise the same paths without
aiming at them.

Top units and pipelines
-----------------------

Request ingress
~~~~~~~~~~~~~~~

Each ingress registers the NoC pins and keeps an 8-beat buffer
(``REQ_CREDITS``). A request is presented to the sequencer only when it is
whole, which is one beat for a read or a bad opcode and three for a store.
Beats are discarded, and no credit is returned, while the ingress is not
enabled (from a core reset until the end of the sweep).

Sequencer
~~~~~~~~~

The sequencer keeps each peer's state in its channel's ``fakeregfile_64x64``
bank.

===========  =====  ==============================================================
field        bits   meaning
===========  =====  ==============================================================
state        2      closed, resync, open, aborting
session      8      the peer's session
send         16     next send sequence
acked        16     cumulative ack of the peer's frames
port         1      port of the peer's last frame (0 west, 1 east)
===========  =====  ==============================================================

Each channel has its own pipeline, which issues one bank operation a cycle.
Requests, ack updates, ACK frames, opens, status reads and the abort steps
all pass it.

=====  ======================================================================
cycle  step
=====  ======================================================================
S0     issue: bank read, and for a request or ACK frame the piggyback request
       to the reorder window. The operation issues only when it is granted.
S1     merge: bank data, or a forwarded write-back of the same peer
S2     decide: piggyback answer, stall checks, port choice, bank write of
       send + 1 and port, ``sent_valid`` and the first down beat
=====  ======================================================================

Two operations on one peer are never issued in adjacent cycles, so the two
write-backs forwarded at S1 are all that an operation can miss in the bank.

- Requests leave the ingress into a 4-entry request queue and stay there
  until they are sent or answered. A request that has to wait (a stall, a
  full port, a late grant) sends itself and every request issued behind it
  back to be issued again, which keeps the channel in order. A waiting
  request is retried whenever the issue slot is free.
- Store data waits in a pool of four 512-bit entries per channel. A store
  holds its entry from the pop until its last data beat leaves, which takes
  at least eight cycles, and longer while its port still sends the frame
  before it. Each port therefore needs an entry for the frame it sends and
  one for the frame behind it. A trial with three entries (on commit 933a397)
  gave 3.208 cycles per store in the workload and 3.223 in the first phase of
  the skew run.
- An entry is sent by one port at most, so each entry first picks the word
  of its beat and each port then picks its entry. The word is picked a
  cycle ahead from the ports' next selects and registered in the channel,
  so each down beat leaves the sequencer one gate after its flops and the
  wire to an end port's band stage carries no select logic. A waiting
  store's first word is picked without the abort probe. When the probe
  drops the frame instead, no beat is valid in the next cycle, so that word
  goes nowhere.
- Each port's pending header is held inverted. The scan flops have only an
  inverted output, and the beat multiplexer takes it without an inverter on
  every bit.
- Each port has a pending-frame register that waits for its transmit credit.
  If the chosen port's register is full, the other usable port takes the
  frame. This holds for stores and ACK frames, and for a read only after its
  four tries (see Port choice).
- The unanswered-request stall is tested as an equality (expected equals
  send - 32), which holds because sends stop at 32 unanswered requests and
  expected never passes send. An assertion checks that invariant. Send less
  expected then lies in 0 to 32, so the low six bits of both decide the
  equality, and only those are compared.
- A peer's owed ack is counted in epoch ticks of ACK_DELAY/4 from the oldest
  change that no frame has carried, and falls due at the fourth tick. Ticks of
  ACK_DELAY/2 and a due at the second (before 132fec4) let an ACK frame fall
  due 16 cycles after a change (ACK_DELAY 32), while each of eight peers gets
  a request every 24 cycles, and the second skew phase gave 3.003 in seeds 2
  to 4. A request carries every change made before its piggyback read. When a
  change is reported in the cycle of that read or the next, the peer stays
  owed and its count starts again from that change, since the older ones were
  carried.
- An ACK frame waits for an issue cycle that no request takes, so a request
  of the same peer can carry the ack while the frame is on its way. At its
  decision the frame checks that the peer is still due, and it is dropped
  without clearing anything when it is not.

Ack records from the router go into an eight-entry queue per channel. Two
records of one peer in the same cycle become one record carrying the later
ack. Records are registered before they meet the queue, and a record of a
peer that already has an entry waiting raises that entry to the later ack
instead of taking a new one, so a peer holds at most one entry besides the
head. An update writes the new acked value two cycles after its read. A port
gives at most one record every three cycles, so the queue never overflows,
and an overflow is asserted as an error. A late update only delays the end of
a stall.

Reorder window
~~~~~~~~~~~~~~

The reorder window keeps each peer's response state in its channel's
``fakeregfile_64x64`` bank, and 64 held tags (channel, peer, session,
sequence) in flops.

===========  =====  ==============================================================
field        bits   meaning
===========  =====  ==============================================================
expected     16     next response sequence
map          32     bit i set when response expected + 1 + i is held
session      8      the peer's session
open         1      the peer accepts responses
===========  =====  ==============================================================

Each port's response beats are collected in one of four frame registers of
that port. The parser passes up only checked, whole frames (asserted), so a
frame can be picked on its header while its payload is still arriving. A
frame whose header finds all four registers of its port taken is dropped
without an ack and counted in DROP_COUNT. A store completion or peer error
has no payload and leaves its register at the pick.

Each port offers its oldest waiting frame and that frame's peer from
registers loaded from the port's next state, so the arbiters start from
flops. A port offers nothing in the cycle after a pick, because its
registered offer may still name the frame just picked. A frame with payload
stays picked until its decision anyway, so only store completions that wait
back to back on one port are slowed, to one pick every two cycles.

The west arbiter picks among ports 0 to 3 and the east arbiter among ports 4
to 7, each round-robin over the channels. When both ports of one channel
have a frame waiting, a priority bit per channel lets only one half ask for
it, and the bit passes to the other half after each such pick. The two
arbiters therefore never read one bank in the same cycle. A frame is not
picked in the cycle after a pick of the same peer on its channel, nor while
an abort waits to read its channel's bank, nor while its channel's delivery
list has no room.

=====  ======================================================================
cycle  step
=====  ======================================================================
t      pick by the half arbiter, registered
t+1    reorder bank read of (channel, peer)
t+2    bank data, replaced by the newest write-back of the same peer
       presented in t+1 or t+2, registered
t+3    decision, registered
t+4    bank write-back, tag and list writes, payload write request
=====  ======================================================================

The spacing rule above means that every write-back an arrival depends on has
been presented by t+2. At most one unit (west lane, east lane, abort, open)
writes a channel's bank in a cycle.

===============================================  ==============================
arrival                                          outcome
===============================================  ==============================
peer not open, or session differs                discarded, no ack owed
sequence before expected, or its map bit set     discarded as a duplicate,
                                                 and the peer owes an ack
sequence equal to expected                       delivered, followed by the
                                                 held run expected + 1 ...
                                                 while map bits are set, and
                                                 the peer owes an ack
sequence expected + 1 to expected + 31, with     held, with its tag and map
a free tag                                       bit written and read data
                                                 written to the payload
                                                 macros, and the peer owes
                                                 an ack
sequence expected + 1 to expected + 31, no       dropped without an ack and
free tag                                         counted (DROP_COUNT)
sequence expected + 32 or later                  dropped without an ack and
                                                 counted (DROP_COUNT)
===============================================  ==============================

"Before" and "later" follow the sequence order of the protocol, so a
sequence 32,768 or more ahead of expected counts as before it. A peer holds
at most 31 tags, because a held sequence lies within 31 of expected.

Free tags are found a cycle ahead from both ends of the table, and a tag freed
in a cycle is among them, so it can be offered in the next. Each lane keeps its
offered tag until it takes it and holds a spare. A lane whose arrival needs a
tag and that has none takes the other lane's offer when the other arrival needs
none (it is delivered, a duplicate or discarded), or the other lane's spare when
both need one. An arrival ahead of its gap is dropped for want of a tag only
when no tag is free. Of two such arrivals decided in one cycle with one tag
free, the lane offered the tag holds its arrival. A hold never waits for
the payload macros. Its write is queued in the frame register and carried
out when the macros are free, and a walker reads the payload only after the
tag table has marked it written.

A tag keeps only the low 9 bits of its sequence. The live tags of one peer
lie within the delivery list's eight entries of up to 32 responses and the
31 responses ahead of expected, which is under 300 sequences, so the
shortened key never matches two tags. Simulation checks every lookup
against the full sequence.

Each channel keeps a delivery order list of eight entries in decision order,
and a walker hands its frames to the egress one at a time. A delivered
arrival enters the list as a reference to its frame register, and its run of
held frames follows it. For each held frame the walker matches (channel,
peer, sequence) against the 64 tags in a two-cycle lookup that the four
walkers share, reads the payload in the cycle the frame moves up, and frees
the tag. The payload macros serve reads before writes, because a read that
waits costs a response cycle on the host channel for good. A staged write
goes ahead of the reads only once it has lost three cycles in a row to them.
Taking turns after every lost cycle, as before 6a9289e, left the walkers every
other cycle once the window had fallen behind, and the workload then dropped
194 frames in seed 1 (1 at 6a9289e, none at 132fec4).

A delivered frame that still waits in its register when the port's other
registers fill is spilled into a free tag and the payload macros, so that
the register is free before the port's next frame. Spills are chosen
round-robin over the ports, one at a time. A frame that its walker will copy
next is not spilled, because the copy frees the register sooner. When no tag
is free the spill does not happen. The frame then stays in its register
until the walker copies it, and while all registers of the port stay taken
every new frame of that port is dropped and counted, and its sender's replay
recovers it. The delivery order is kept in every case.

The spill test reads the port's other register one cycle late, so a frame is
spilled when that register's data is there while the exit register stays the
same, and a frame chosen for a spill is never copied by its walker in the
same cycle. The window takes arrivals from the cycle after both sweeps have
ended. An aborted peer's tags are freed one cycle after its walker finishes,
which is safe because the peer's arrivals are discarded from the abort's
write-back on. The response timer reads a count a cycle before its update,
so a timeout is reported up to about 4 cycles later than its count reaches
the limit, and reports come at most every third cycle. The abort still falls
within 1.0 to 1.25 times RESPONSE_TIMEOUT, give or take those cycles.

Reorder bank schedule
~~~~~~~~~~~~~~~~~~~~~

Each bank has one read port and one write port, both on core_clk. A read of
an address written in the same cycle returns the old data.

==========  =================================  ========================================
port        user                               cycle and priority
==========  =================================  ========================================
read        arrival of the channel             t+1, always first
read        sequencer piggyback read           any cycle without an arrival read,
                                               answered two cycles after the grant
read        abort                              a cycle left by both of the above
write       arrival or abort write-back        three cycles after its read
write       open                               once no arrival or abort of the
                                               channel is in flight
write       sweep                              every cycle of the sweep, nothing else
==========  =================================  ========================================

At full rate a channel's arrivals take one cycle in three and the piggyback
reads another, so a bank is read in 2/3 of cycles. The piggyback answer
includes the write-backs presented up to the cycle before it. A change after
that is carried by the next frame or an ACK frame. The stall check may see
an older expected, so it can only stall too long, never too short.

The window tells each channel from flops whether its bank is free for the
piggyback read in this cycle (no arrival read and no sweep). A piggyback
request is granted exactly when that flag is high, so the sequencer issues
on the flag and waits for no grant from the window.

Sequencer bank schedule
~~~~~~~~~~~~~~~~~~~~~~~

A channel issues the first ready operation in this order. An operation is
not ready while another operation of its peer was issued in the cycle before.

========  ===============================================================
priority  operation
========  ===============================================================
1         abort unit: read of the aborting peer, and its close
2         PEER_CMD open, PEER_STATUS read
3         marking a peer aborting (retry limit, response timeout, close)
4         ack update, when four or more are queued
5         new request
6         ack update, one to three queued
7         ACK frame that has fallen due
8         request issued again after a wait
========  ===============================================================

Every operation writes its bank entry two cycles after its read. The sweep
writes one entry per cycle and issues nothing else.

A bank therefore does at most one read-modify-write per cycle, and the
forwarding of the last two write-backs makes back-to-back operations on one
peer correct.

Ack path
~~~~~~~~

Every port's parser hands its ack record to its own replay engine inside the
partition and to ``rmp_ack_router``, which forwards it to the partner port
(p and p+4 mod 8) and to the sequencer. The path has no arbitration and
never holds a record.

=====  ===================================================  ===============
cycle  stage                                                SVA in
=====  ===================================================  ===============
0      parser output register                               rmp_rx_parse
1      ``up_ack`` output register of the partition          rmp_port
2      band stage                                           rmp_band_stage
3      ``rmp_ack_router`` register                          rmp_ack_router
4      band stage                                           rmp_band_stage
5      partner partition ``dn_ack`` input register          rmp_port
6      slot release in the partner engine                   rmp_replay_engine
=====  ===================================================  ===============

The ack thus reaches the partner engine in 6 core cycles. Each hop states its
fixed latency as an assertion in its own module. The engine has one matcher
and takes the partner record first. Its own record always passes a register
and is applied one cycle after the parser's output register, or two cycles
after it when a partner record takes that cycle.

Response egress
~~~~~~~~~~~~~~~

Each egress sends a response as one header beat, plus two data beats for
read data, and holds ``RSP_CREDITS`` = 8 credits after a core reset. It takes
responses from the reorder window (``delivery_*``) and errors for closed
peers and bad requests from the sequencer (``error_*``), round-robin at
response boundaries.

Register port and configuration ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rmp_regs`` runs the four-phase handshake on reg_clk and passes each access
through a handshake synchronizer (``rmp_sync``) into core_clk. There it
injects one transfer at a time on the configuration ring, which runs
``rmp_regs``, ``rmp_sequencer``, ``rmp_reorder``, ``u_port0`` to ``u_port7``
(through their band stages) and back. Each node registers the transfer. A
round trip of the ring is about 36 core cycles (three top nodes, and four
registers per partition). Every register, SCRATCH included, is held in
core_clk flops.

Registers added for timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing rounds up to 22f5894 and ead448f added register stages that change these
latencies and rules. The bench passes with all of them except the skew run's known
miss.

- Core reset. The ingresses and egresses take the synchronized reset directly, so
  ``noc_req_ready`` still falls at the third core edge. The sequencer, the ack router,
  the core side of ``rmp_regs`` and every band stage register it once and leave reset
  at the fourth edge. The reorder window registers it once more and leaves reset at
  the fifth, and its bank sweep ends a cycle later. The minimum reset lengths are
  unchanged, since the partitions' chain is still the longest.
- After a core reset each channel takes its own copy of the sweep's end one cycle
  behind the count, and the ingress registers its enable again, so
  ``noc_req_ready`` rises two cycles later than before.
- A configuration ring round trip takes about 41 cycles (36 before the timing rounds).
  Since d6e745c the transfer comes back from ``u_port7`` at the east end to
  ``rmp_regs`` at the west edge, about 1.8 mm, through two band stages
  (``g_ring_return``), since in one cycle it missed by 475.9 ps at run
  vettore_rmp-20. An open or
  status read of a peer issues on the second cycle it is offered. The channel
  registers its answer to the ring node, so an open or status read leaves the node one
  cycle after the channel has carried it out. The reorder window's node registers each
  transfer with its address decode where it enters and passes it on a cycle later,
  because its outgoing register is drawn towards the band stage of ``u_port0``.
- Retry-limit reports reach the abort bitmap one cycle later, well inside the
  16-cycle guard. Reorder change reports are registered at the sequencer, so an ACK
  frame can fall due one cycle later.
- An ack record reaches the sequencer's issue one cycle later (record register,
  queue entry, head register). The ack queue holds eight entries and the head
  register, and the priority rule for ack updates counts the entries behind the head.
- The response egress keeps the source allowed to start next in a register and
  alternates after each response while the other source waits. Switching after an
  idle header cycle costs one cycle. Error records carry no data beats (asserted).
  The two terms of its delivery ready (a header cycle with a credit, the last data
  beat with a credit) are flags registered from its next state, so the walker's
  payload read waits on no credit arithmetic. The walker takes both flags and
  combines them with its own valid and kind, so nothing of its own passes
  through the egress and back. The egress behaves as before.
- The reorder window has four frame registers per port (three before 9cee451). A frame
  is dropped and counted only when its header finds all four taken, and frames are
  picked oldest first. A delivered frame at the exit is spilled when the other three
  registers are taken and one of them has data. A spill is chosen only for a lane whose
  outcome in that cycle cannot write a tag (no usable arrival ahead of its peer's
  expected sequence), and that has a tag of its own while the other lane, short of one,
  holds no such arrival, so it always goes ahead. A duplicate ahead of the gap therefore
  also defers a spill by a cycle.
- Each lane chooses its tag between two choices made from the tag table's flops, one for
  the other lane needing no tag and one for it needing one too, by the other lane's
  need, so the decision does not pass through the tag table.
- Payload writes into the reorder macros pass a registered stage that frees the frame
  register. A staged write goes ahead of the reads after three lost cycles. A
  payload is marked stored at the macro write, so a hold reaches the macros at the
  earliest two cycles after its port shows it waiting.
- A tag offered and not taken stays offered to its lane, and a freed tag can be
  offered from the cycle after its free. The
  piggyback answer comes from flops, two cycles after the grant as before.
- A DROP_COUNT read returns the count as it stood one cycle earlier.

Port partition
--------------

Transmit
~~~~~~~~

``rmp_tx`` takes frames from the transmit queue (``TX_CREDITS`` = 3 frames of
128-bit down beats), builds the Ethernet and fabric headers (beat formats in
doc/interface.rst) and drives the MAC through output registers. Resends go
ahead of new frames. At the top each MAC output passes one more register on
tx_clk, beside its pins, so a beat leaves the die one tx_clk cycle after the
partition's output register (d6e745c). Sign-off counts the 385 ps transmit
budget from the mean arrival of the top's own tx_clk registers; the
partitions' registers lie behind their Liberty views and do not count. Before
these registers the top had none, so the budget counted from the ideal edge
and every MAC output missed it by the tx_clk tree (-665.4 ps after the tree of
run vettore_rmp-20). Each beat of a new frame is written to its replay slot as
it is sent, and a resend reads its beats back from the slot, so the replay
buffer sees one access per beat.

A queue entry's credit returns on ``up_tx_credit`` when its frame starts to be
sent, or when the frame is dropped because its peer was aborted. A slot is
allocated to every frame except an ACK frame. A core or transmit reset in the
middle of a frame cuts the MAC frame short with no end beat.

Replay buffer
~~~~~~~~~~~~~

The replay buffer is 512 x 192 bits in two banks. Each bank pairs one
``fakeram_256x128`` with one ``fakeram_256x64`` at the same address. Bank 0
holds beats 0 to 255 and bank 1 beats 256 to 511.

- A slot holds one frame of up to 5 beats. Each bank holds 51 slots, which
  is 102 slots per port. Slot s is in bank s / 51, at beats
  5 (s mod 51) to 5 (s mod 51) + 4. The last beat of each bank is unused.
- A slot is allocated first-free by a priority encoder when its frame starts
  to be sent. It stays busy until an ack covers its frame, or until its peer
  is aborted. A timeout resends from the slot and never frees it.
- ``up_slot_free`` is high while the free slots exceed the queued frames.

This follows the packet-slot buffer of "Management of the Router's Input
Buffer for MPP Computers with a Double-Loop Hypercube Interconnect Network"
(sections II and V): a pool of queues that each hold exactly one packet, a
priority encoder that always picks the first free queue, and a queue that
stays busy from its first write until it is released. In that design a
queue's own timer can also release it. A replay slot is released only by an
ack or by the abort that follows retry exhaustion, because a frame still
unacknowledged may have to be sent again.

core_clk and tx_clk come from one PLL and are timed both ways, so the slot
busy vector and the descriptor handoff cross between them on timed paths
without synchronizers.

Replay engine
~~~~~~~~~~~~~

The engine keeps per-slot tags (peer, session, sequence and a generation bit)
in flops, about 3,800 of them. A tag holds its
sequence plus 32, so that the compares against an ack need no arithmetic on
the ack. One ack matcher compares a record with all 102 tags in a cycle and
releases every slot whose frame the cumulative ack or the map covers. It also
marks a slot missing by the narrower rule of Acks and loss. Loss detection
keeps, for each of the 64 peers, the highest sequence on this port that a map
has acknowledged (7 bits and a valid flag), found two cycles after the match
and dropped by the first record whose cumulative ack passes it.

The descriptors (slot, peer, session, sequence, send time, sends, length) are
kept in one ``fakeregfile_128x64`` at the slot's address, 102 entries used.
They are written on tx_clk when a frame is sent and read on core_clk. Both
domains keep a 16-bit time count, reset together by the core reset, so the
send time compares directly with the core's time. The transmitter writes a
descriptor once per frame sent, new or resent.

The timeout scan reads one descriptor in every cycle. Slots marked missing go
first, and otherwise the scan walks every slot in turn. A due slot that the
full resend queue refuses sends the walk back to it, and the two walk reads
already behind it in the scan's pipeline are void, so the walk reads the
refused slot again before any later one, even when a missing slot takes the
next read. A timeout therefore
resends a frame up to about 105 cycles after RETRY_TIMEOUT, plus the port time
of the resends queued ahead of it. Missing and
timed-out slots enter the resend queue, and TIMEOUT_COUNT and RESEND_COUNT
count at the resend. A resend entry carries the slot's generation bit, so a
stale entry never resends the slot's next frame.

A slot whose frame has been sent RETRY_LIMIT times and is due again raises
``up_abort_*`` once and is not resent. It keeps its tag until ``dn_abort_*``
arrives, and an ack can still release it before that.

``up_slot_free`` is high while the free slots exceed every frame queued in
the partition, ACK frames included.

Receive
~~~~~~~

``rmp_rx_elastic`` moves beats from rx_clk into core_clk through
``EB_DEPTH`` entries (default 8, even, 6 to 10). Idle beats are not written,
so the writer fills an entry in at most 5 of every 6 rx cycles and the
reader, at one beat per core cycle, absorbs the 100 ppm with room to spare.

- The pointers count through a cyclic Gray sequence of 2 x ``EB_DEPTH``
  codes, so that full and empty differ. The codes are taken from the middle
  of the reflected Gray code of the next power of two. Codes at the same
  distance either side of the reflection point differ only in the top bit,
  so every step, the wrap included, changes exactly one bit at every allowed
  depth. An assertion checks each step.
- A written entry is seen by the reader within three core cycles (pointer
  register and two synchronizer flops), and a read within three rx cycles by
  the writer, so the pointer round trip is 6 to 7 cycles. 5-beat frames with
  their idle beat put 5 or 6 beats in that window. A depth of 6 would
  overflow if a synchronizer took one cycle more, and 8 leaves at least one
  entry spare. ``EB_DEPTH`` is 8 (see Floorplan for its cost).
- The buffer is reset as one unit. Each side's reset is synchronized into the
  other clock and ORed with that side's own. The writer discards beats until
  both sides are out of reset and restarts at the next start-of-frame tag.

``rmp_rx_parse`` checks each frame, sends its ack record to ``up_ack_*`` and
to its own engine, and passes responses up as 128-bit beats on
``up_frame_*``, which has no backpressure. A frame is discarded and counted
in RX_DISCARD_COUNT when any of these holds:

- ``mac_rx_error`` is high on its end beat
- its ethertype is not 0x88B5 or its channel field is not the port's channel
- its type is not READ_RSP, STORE_RSP or ACK
- its length is not the one of its type (5 beats for READ_RSP, 3 otherwise)
- a start beat arrives inside a frame, or an end beat outside one

The MAC addresses are not checked. A frame cut short by a receive reset is
dropped without being counted. After a reset, beats before the first start
beat are taken as the rest of a frame that the reset cut: dropped and not
counted. Checked response beats and ack records take
only the core reset, so a receive reset never cuts a frame that has passed
its checks.

Clocks, modes and scan
----------------------

==========  =======================  =========  ======================================
clock       source                   period     relation
==========  =======================  =========  ======================================
core_clk    fabric PLL, mid north    960 ps     main clock
tx_clk      same PLL, mid south      960 ps     synchronous, in phase at the pins,
                                                timed both ways
rx_clk0-7   recovered, south edge    959.9 ps   asynchronous, 960 ps within 100 ppm; timed
                                                at its shortest period
reg_clk     control bus, west edge   10 ns      asynchronous
scan_clk    tester                   10 ns      shift mode only
==========  =======================  =========  ======================================

The modes are func and shift. In shift, eleven ``rmp_clock_mux`` instances
select scan_clk: core, tx and reg at the top, and one rx mux in each
partition.

- The rx mux sits inside the partition and takes the partition's own tx_clk
  pin as its scan input. scan_clk enters at mid north beside core_clk and
  reaches the core and tx muxes with equal delay. In shift the partition's
  three clocks then differ only by what the trees add.
- The window that remains between core_clk and tx_clk at the partition pins
  is measured at the top and written into the partition's shift SDC as source
  latency. Flat shift timing at FF and TT checks it. Both wait for the first
  clock tree, so the shift SDC carries no latency yet.
- Sign-off's shift mode holds ``scan_mode`` = 1 and ``scan_en`` = 1 by case
  analysis, and func holds both at 0. The flow repairs with ``scan_en`` left
  free, because OpenSTA passes no clock edge through an ICG whose test enable
  is held at 1 and would leave the scan hops behind clock gates without hold
  repair.
- The tester drives ``scan_en`` with the same 4 ns as every other input in
  shift, so its tree must reach every SE pin of a scan flop or clock gate
  within the remaining 6 ns of the 10 ns period. The partition's flow SDC
  times it from core_clk with no input delay. The top's flow SDC times it
  from scan_clk with the tester's 4 ns, which is the window it has in fact,
  because against one core period its die-wide tree became the worst endpoint
  (-788.5 ps, run vettore_rmp-24) and its repair crowded the south margin
  until the global route probe overflowed by 46,386 gcell edges. Timed from
  scan_clk, the top placed in run vettore_rmp-25 has no scan_en path among its
  worst, and its probe overflows by 20. ``make measure-scan_enable-vettore_rmp``
  reads the setup slack at every SE pin of the flat top in shift at SS and
  fails when one is late. It passed on the placement of run vettore_rmp-24,
  with the latest pin at 1,660.3 ps on placement estimates, and was not run on
  that of run vettore_rmp-25. At the top only a setup repair rebuilds that
  tree, and it waits for ``CLOCK_SETUP_REPAIR``.
- Chains are stitched per clock domain, and every domain has chains of its
  own, so no chain changes domain and neither level has a lockup latch. No
  chain ends on a synchronizer's first stage. Each partition has four chains
  with ports on its south edge (``scan_in[4p+3:4p]``), and the top has eight
  with ports on the north edge just east of the centre column.
- Every multi-bit register with an enable is clocked through
  ``rmp_clock_gate`` with ``scan_en`` as its test enable.

Scan chains
~~~~~~~~~~~

Every flop becomes the ``SDFH`` scan flop of its drive after the floorplan,
and the chains are stitched at the end of global placement
(``flow/lib/scan_stitch.tcl``):

- Each flop's domain is the clock root it traces back to through clock gates,
  buffers and clock muxes (a clock port, or the functional input of a mux).
- Each domain is walked in strips of 5.4 um (the power-stripe pitch),
  alternating direction.
- The config plans the clock of each chain (``SCAN_CHAIN_DOMAINS``), and
  each domain's walk is cut into its chains of equal length. The chains are
  listed in the table below.
- A plan must give every domain that clocks a scan flop a chain of its own,
  or the stitch stops (FLW-0917). The shortest chain, which a left-over
  domain would otherwise join behind a ``DLLx1`` lockup latch, can run on an
  asynchronous clock. Only a stitch without a plan still joins small domains
  that way.
- Each scan port meets a ``BUFx2`` of its own beside its pin, so that no
  port drives or loads a flop directly.
- The functional SDC gives each scan port pair its chain's clock, so the
  path from a scan input to its chain's first SI stays inside one clock.
  Functional mode holds ``scan_en`` at 0, so no SI value is ever taken, and
  those paths are false there.
- In shift the tester holds the MAC receive inputs low (case analysis),
  because the kit's scan flop keeps a hold check at D with no condition on
  SE, which a changing MAC input would fail by the length of the receive
  tree. The scan flush changes every functional input in every shift cycle,
  the recovered clocks and raw resets included, and finds every chain intact.
- The first stage of every ``rmp_sync`` and ``rmp_reset_sync`` is followed
  in its chain by its own second stage, so the first stage's output reaches
  only that stage and no chain ends on it.
- ``SDFH`` has only an inverted output, so a pattern is inverted at every
  flop. ``scan_chains.txt`` beside the database lists each chain in order,
  and the scan flush (``make scan-flush-rmp_port``) shifts a pattern through
  every chain of the layout's netlist and checks it at each scan output.

In shift every chain runs on scan_clk. The clock in the table is the
functional clock of the chain's flops, against which the functional SDC
counts the chain's scan ports.

========  ========  ============================================  ============  =======
chains    clock     holds                                         flops         lockups
========  ========  ============================================  ============  =======
4p, 4p+1  core_clk  partition p: replay engine, receive parse,    2,993, 2,992  none
                    read side of the elastic buffer
4p+2      tx_clk    partition p: transmit path                    2,663         none
4p+3      rx_clkP   partition p: MAC receive registers, write     1,782         none
                    side of the elastic buffer
32 to 37  core_clk  the top's core_clk flops, cut from one walk   10,171 each   none
                    by location
38        tx_clk    the MAC transmit registers of the eight       1,552         none
                    ports
39        reg_clk   the register port's reg_clk flops             87            none
========  ========  ============================================  ============  =======

The partition's counts are those of its stitch at 3f5c94b. The top's come from
``scan_stitch.tcl`` run with this plan on a copy of the top's database of the
RTL of d6e745c before its chains (``3_2_place_iop.odb``). With the earlier plan
the same database gave seven core_clk chains of 8,718 flops, and chain 39 held
the 87 reg_clk flops, a lockup latch and the 1,552 transmit registers. A chain
of the transmit registers' own lengthens the longest chain by 17%. A core_clk
chain could take them instead, behind a lockup latch on core_clk, but that
latch's path into the first transmit register would have half a functional
cycle.

Clock trees
~~~~~~~~~~~

The trees are built for the functional clocks (``scan_mode`` held at 0 while
they are built), with ``BUFx12_ASAP7_75t_L`` only and clock wires estimated on
M5 (``flow/lib/clock_pre.tcl``, ``flow/lib/clock_post.tcl``):

- SRAM and register-file clock pins are taken off the net before the tree is
  built, because the builder would give them a tree of their own that is
  clocked well before their flops. Afterwards each pin gets a ``BUFx12`` of
  its own beside it, fed from the input of the nearest leaf buffer of its
  register tree, so it sees that leaf's arrival with a sharp edge.
- core_clk and tx_clk are timed both ways, so after the tree the earlier of
  the two gets ``BUFx12`` stages at its root until their mean register
  arrivals at SS are within a stage (0.5 ps apart in the partition).
- At the top both trunks are built before the tree builder runs
  (``flow/vettore_rmp/trunk.tcl``). core_clk runs from a root buffer beside
  its mux and a branch buffer on the band as a spine, one line of
  ``BUFx16f_ASAP7_75t_L`` each way, 226 um apart, whose last stage drives the
  outermost partition pin. Every column of the die (sixteen of 125 um) and
  every partition pin has a ``BUFx16f`` of its own standing on the spine, so
  only the end partitions see the whole length. Clock nets that drive no
  register are routed on M6 and M7 (``MIN_CLK_ROUTING_LAYER``) and estimated
  on single-width M6. tx_clk runs as a binary tree along the south margin
  straight to the eight partition pins, with the same buffers. Each
  partition's MAC transmit registers get a tap of their own on the trunk net
  of that partition's pin, at their centre, and the builder makes their tree.
- Each clock gate is moved to the centre of its registers before the tree,
  and a gate whose registers spread over more than one column gets a copy in
  each further column. Gates and clock muxes are held fixed while the builder
  runs, because it otherwise clones a gate of many loads and leaves the clones
  on the original's net (run vettore_rmp-16 put 1,040 registers about 550 ps
  late that way). Each column's registers and its gates hang on separate
  taps, the gates grouped by the size of their trees. The builder is given
  only the tap nets, the register port's clock and the gated nets below them.
- After the tree (``flow/vettore_rmp/trunk_post.tcl``) the gates below each tap
  and then the taps get ``BUFx12`` stages (23.3 ps each at SS) until they reach
  one target, the later of the latest tap and the latest partition pin plus
  the partition's own tree latency, which the partition's slow view writes
  beside it (``rmp_port_clock.txt``). Each partition pin is then delayed to
  the top's mean register arrival less that latency. ``repair_design`` follows,
  for the gates' enable and scan_en nets.
- Timing is repaired after the flow SDC is read again with the tree built,
  so that the port budgets take the tree's mean arrival as their reference.
  Hold is repaired with a margin of 15 ps, in two passes, since one pass
  visits each endpoint once and the scan hops behind clock gates need more.

Resets
------

Each domain has its own raw reset, asserted and released through
``rmp_reset_sync`` in that domain. Assertion and release both pass its two
flops, so a raw reset reaches the domain's flops at the third clock edge and
no asynchronous path enters a functional flop. Flops use synchronous reset
from there, so every functional flop can be a scan flop, and ``scan_mode``
holds the synchronized resets inactive. Every clock must run while its reset
is asserted. The MAC must supply its local reference on rx_clkP when the link
is down.

No port accepts a transfer while the logic behind it is in reset:
``noc_req_ready`` is low, MAC receive is discarded and ``reg_ack`` is held
low.

================  ====================================================  ===========================
reset             clears                                                minimum length
================  ====================================================  ===========================
``core_rst_n``    the core and transmit logic of the top and every      16 core cycles
``tx_rst_n``      partition, and the core side of every elastic
                  buffer (each of the two resets both domains)
``rx_rst_nP``     port P's elastic buffer (both sides) and its          16 core cycles
                  parser's partial frame
``reg_rst_n``     both sides of the register handshake                  8 reg_clk cycles (80 ns)
================  ====================================================  ===========================

Core and transmit reset
~~~~~~~~~~~~~~~~~~~~~~~

core_rst_n and tx_rst_n act as one reset, because the replay state spans both
clocks. Either one closes every peer, frees every replay slot, tag and queue,
clears the counters and sets every register to its reset value. A MAC frame
being sent is cut short without its end beat, and the MAC must drop it.

After release a sweep of 64 cycles writes every sequencer bank entry closed
and every reorder bank entry zero (which clears its open bit), one entry per
bank per cycle. The banks come up undefined at power-up, and the sweep is
what makes them defined. ``noc_req_ready`` stays low and MAC receive is
discarded until the sweep ends.

Requests outstanding at the reset get no response. The fall of
``noc_req_ready`` tells the host that they ended, that its credits are void
and that a response cut short by the reset is incomplete and must be dropped.
Frames of the old sessions that arrive later find their peers closed and are
discarded. A register access in progress is held without ``reg_ack`` and is
performed once the core reset ends, so a write may take effect twice, once
before the reset and once after. Every register write is idempotent except
PEER_CMD. A PEER_CMD that reaches the sequencer before its sweep ends is
ignored, because the sweep would overwrite it.

The longest chain that the reset must cross is the core side's synchronized
reset carried into rx_clk for the elastic buffer writer, which takes three
core and three rx edges. 16 core cycles is more than twice that.

Receive reset
~~~~~~~~~~~~~

rx_rst_nP empties port P's elastic buffer and drops the parser's partial
frame. Frames lost with them were never acknowledged, so the far end resends
them, and a lost ack is covered by a later one or by our own timeout. The host
sees only delay. The reset crosses three rx edges and then three core edges
into the reader, and 16 core cycles is more than twice that.

Register reset
~~~~~~~~~~~~~~

reg_rst_n resets both sides of the handshake synchronizer, the core side
through a synchronized copy ORed with the core reset. The registers keep
their values. An access in progress is abandoned, so a write may or may not
take effect and a read's data is lost. The ring is cleared only by the core
reset, so the core side keeps its ring-busy flag through a register reset,
waits for a transfer still on the ring and drops its answer. No new transfer
is injected before it returns. The reset crosses three reg_clk edges on the
register side and three core edges on the core side, and 8 reg_clk cycles is
more than twice that. A ``reg_req`` raised in any cycle after the release is
served once the synchronized reset ends.

Floorplan
---------

The floorplan was resized after the first syntheses, which came out far above
the estimates (see Cell counts below). The outline follows the synthesized
cells, as the plan requires, and the RTL was neither padded nor cut to fit.

The die is 2000.16 x 250.02 um (8.0:1), with the MAC on the south edge, the
NoC on the north and the register port on the west. It was 1786.752 x 223.29 um
(8.0:1) until run vettore_rmp-12, whose global route of the placed top
overflowed in the band east of the centre column. That run made the band 27 um
taller (7.15:1), which cut the overflow to a sixth but left it where the
centre column meets the east band. Run vettore_rmp-13 then gave the centre
column the length that brings the outline back to 8.0:1.

- Partitions. Eight of 178.848 x 135 um stand on the south edge behind a
  5.13 um margin (19 rows), with 10 um channels between them. From west to
  east they are ``u_port0`` to ``u_port3``, the centre column, and
  ``u_port4`` to ``u_port7`` (RTL instances ``g_port[0].u_port`` to
  ``g_port[7].u_port``). The east four are mirrored (MY) so that their bus
  pins face the centre.
- Partition size. The placed cells take 8,347 um2 with scan flops and the
  macros 4,494 um2 (two 16.7 x 84 um, two 16.7 x 42 um, one 8.4 x 33.6 um).
  At 54% start utilization that is 23,780 um2 (floorplan check of partition
  run 03). The core of 178.416 x 133.92 um is 23,894 um2, which gives 53.7%
  (partition run 04).
- Centre column. The die length left after the partitions, margins and
  channels is 2000.16 - 10 - 8 x 178.848 - 80 = 479 um (x = 761.7 to
  1241.1 um). It holds the two
  payload SRAMs side by side on its south margin, with their pins facing a
  12 um channel, and above them the eight ``fakeregfile_64x64`` banks in
  pairs, the sequencer's west of that channel and the reorder window's east
  of it. The NoC pins (2,068 signals) sit over the centre column only, on
  alternate M5 and M7 tracks, so that the NoC wiring drops straight into the
  centre logic and never runs along the band.
- Band. It is 250.02 - 5.13 - 135 = 110 um deep along the whole north edge and
  carries the partition buses and their band stages, and most of the window's
  and the sequencer's logic, which the centre column cannot hold. A port's
  buses are 518 signals (258 down, 260 up, the ring included), so 2,072 cross
  the cut beside the centre column. At about 30 signals per um over M2, M4
  and M6 that needs 69 um. With the 266 um centre column of run
  vettore_rmp-12 the window and the sequencer spilled into the band, and the
  placed top's global route probe overflowed by 10,607 gcell edges after ten
  rounds, 98% of them where the east partitions' buses from the band stages
  meet that logic at the column's east edge. With the 479 um column (run
  vettore_rmp-13) the probe leaves 321, none at the cuts, whose horizontal
  tracks are 50 to 52% used on the west and 81 to 84% on the east.
- Band stages. Every port has exactly one stage each way, so all ports see one
  latency. A port's stage is meant to sit midway between its north pins and
  the centre, which keeps both wire segments of the end ports under about
  460 um.
  Their placement is left to the placer and has not been checked.
- Inside a partition. The four replay SRAMs stand in three columns flush with
  the south-west corner, the two ``fakeram_256x64`` stacked outermost and
  the two ``fakeram_256x128`` nearer the logic, all mirrored (MY) so that
  their pins face the transmit logic across 5 um channels. The descriptor
  register file sits flush with the north edge between the replay engine and
  the north pins. On the south edge the MAC transmit pins are nearest the
  replay buffer, followed by the clocks and resets, MAC receive and the scan
  ports.
- Pins. Partition buses, core_clk and core_rst_n are on the partition's
  north edge, with the ring, frame and abort buses west of core_clk and the
  ack records and response frames east of it. MAC, tx_clk, rx_clk, their
  resets and the scan ports are on its south edge. The core_clk trunk runs
  along the band from mid north, and the tx_clk trunk along the south margin
  from mid south.
- Layers. Partitions route to M6. The top adds only M7, which runs
  vertically, so every top signal that runs east-west must use the band.

Cell counts
~~~~~~~~~~~

The counts below are from the flow's synthesis at the slow corner with scan
flops not yet swapped in. Partition run 02 synthesized the partition RTL of
commit 2459331 (run 03 repeated it exactly), and top run 01 synthesized the
top's own logic at 1d5134e with the partition read as its Liberty view.
``EB_DEPTH`` is 8 in both.

===============================  ============  ==========  ========
unit                             estimate      cells       flops
===============================  ============  ==========  ========
rmp_replay_engine                about 10,000  33,782      4,183
rmp_tx with its transmit queue   --            10,096      3,333
rmp_rx_elastic                   --            5,656       1,991
rmp_rx_parse                     --            2,197       838
rmp_port_regs                    --            1,004       216
replay buffer, pins, resets      --            1,345       435
**rmp_port**                     23,000        54,080      10,996
rmp_reorder                      --            97,385      17,787
rmp_sequencer                    --            60,769      13,708
rmp_req_ingress x4               --            24,712      8,856
rmp_rsp_egress x4                --            8,667       1,064
rmp_band_stage x16               --            8,368       4,144
rmp_ack_router, rmp_regs, muxes  --            1,881       714
**vettore_rmp, own logic**       20,000        201,782     46,273
===============================  ============  ==========  ========

The estimate for the replay engine was about 2,200 tag flops and an 8,000-cell
matcher. The differences come from state that the estimate did not count:

- The slot tags hold peer, session, sequence plus 32, send order, a
  generation bit and the valid, missing, queued and exhausted flags, about
  3,800 flops against 2,200.
- The matcher compares each record with all 102 tags over a 65-frame window
  of the map and the cumulative ack.
- The transmit queue holds 3 frames of five 128-bit beats (1,920 flops), and
  the elastic buffer 8 entries of about 195 bits written on rx_clk. Neither
  was in the estimate.
- At the top, the reorder window holds four 512-bit frame registers per port
  (16,384 payload flops), and the sequencer a 4-entry pool of 512-bit store data
  per channel (8,192 flops) besides its request and ack queues. The estimate
  counted the 64 tags and the four 8 x 256-bit ingress buffers, which are a
  small part of this.

A quicker mapping of the partition (yosys and abc at TT, hierarchy kept,
commit not recorded) gives 39,586 cells and 10,430 flops: matcher 14,065,
slot tags 7,880, transmit queue 5,444, elastic buffer 3,497. In that
mapping ``EB_DEPTH`` 6 gives 39,550 cells, because its 6-to-1 read mux costs
what two entries save, and 10 gives about 41,850. The depth therefore cannot
bring the partition near 23,000, and 8 is kept for its margin. The outline
was corrected instead.

The limits allow twice each estimate (46,000 cells for the partition, 40,000
for the top). The flow's netlists are over both, so the size check fails on
them. The top's database now in placement comes from a later flow synthesis
(202,029 cells, commit not recorded), which is about the same.

Since run vettore_rmp-20 the top's synthesis keeps the RTL's register names, so
that sign-off can pair every flop with its RTL register
(``flow/lib/synth_names.tcl``, run as the flow's canonicalization hook). Unpacked
arrays are mapped to flops word by word before synthesis can widen them, no
state register is re-encoded, and registers marked keep are split into
single-bit flops so that their copies survive. The top then synthesizes to
208,546 cells and 61,193 flops (9563403), against 204,878 and 61,188 before.

Power
-----

Each partition has a grid to M6 with pins for the top to strap on M7. Static
IR drop is limited to 1.5% of the supply at each level, 3% in total, because
the drops of the two levels add. The analysis assumes 1.5 mW per SRAM and
2.5 mW per ``fakeram_256x128`` or ``fakeram7_64x256``, which gives 9.5 mW of
macros per partition and 17 mW at the top.

The top's own cells have the partition's rails on M1 and M2 with M5 and M6
stripes, and M7 straps over the whole die. Its rail vias have one cut every
0.54 um instead of the default 36 nm pitch, because the full-length rows of
the 2000 um die gave about 30 million cuts, which the detailed router could
not hold in 47 GB.

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C) with 30 ps uncertainty and 5% OCV. Hold
is timed at SS, TT and FF in both modes with 10 ps. The core_clk and tx_clk
trees are built to one insertion target at every partition pin, with the
same buffer cells, so their difference tracks across corners.

Port budgets are given against the mean clock arrival at the registers. Every
port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.

=============================  =========  ======================================
interface                      clock      budget
=============================  =========  ======================================
NoC request and response       core_clk   480 ps input and output delay
MAC transmit                   tx_clk     385 ps output delay
MAC receive                    rx_clkP    385 ps input delay
register port                  reg_clk    4 ns each way
every timed port in shift      scan_clk   4 ns each way
scan outputs in func           none       false path, read by the tester only
                                          in shift
=============================  =========  ======================================

The NoC budget leaves 450 ps inside the block after uncertainty, and the MAC
transmit budget leaves 545 ps from the clock to the pin.

The partition has budgets of its own at its pins. Every ``dn_*`` input and
``up_*`` output gets 576 ps of outside delay (60% of the period), which the
top keeps for the band wire and the skew between the levels, so the
partition's pin registers have the other 384 ps. ``port_id`` is tied at the
top and gets 100 ps for its tie cell. The MAC budgets are the top's, because
the MAC pins of a partition are wired straight to the die edge below it.

=========================================  =============================
target                                     limit
=========================================  =============================
core_clk insertion delay, all levels       595 ps at most
core_clk skew, all levels                  100 ps at most
tx_clk and rx_clk skew, each partition     80 ps at most
hold buffers, each level                   under 10% of cell area,
                                           reported by cause
SLVT cells                                 25% of cells at most
channels between partitions at the top     12 um at most
ack latency                                6 core cycles
store_cycles                               3.0 at most
frame_cycles                               6.0 at most
=========================================  =============================

The insertion limit is not met at SS: the top's core_clk registers come at
a mean of 969.6 ps on the 2000 um die with the binary trunk (run
vettore_rmp-14), and at 865.9 ps with the spine (run vettore_rmp-18), where
the end partition pins come about 610 ps after the mux and the partition's own
tree adds 294 ps. The end taps of
the top's trunk lie about 950 um from the core clock mux, which takes nine ``BUFx12`` stages of about
60 ps each on M5's estimated wire. The densest columns' trees add about
250 ps, and the partition's own tree another 336 ps. The top's first tree put
its registers at a mean of 962.4 ps (run vettore_rmp-09). At TT the
partition's own tree is 247.5 ps and at FF 198.2 ps. With ``BUFx16f`` and a
double-width rule the trunk alone reaches the partition pins at about 400 ps
on an M6 estimate (vettore_rmp-10), and the partition's tree settings reach
289 ps at best (rmp_port-11), so the limit is missed by about 100 ps even
then. Closing it needs a hand-built shallow tree in the partition or a
shorter trunk.

Verification
------------

The self-checking testbench drives the top from the NoC, register and MAC
ports only, and is written from this specification and doc/interface.rst by
someone other than the RTL's author. Behind each MAC port a peer model acks,
answers, reorders, drops and duplicates frames by seed. It answers each
request once, acks duplicates, chooses its response port by our port choice
rule, and rejects any frame under 60 bytes before the FCS. In the directed
run it also sends ack records of a faulty peer, set by the test instead of by
what it has received. A reference model of the host's view checks every
response, its order per peer and the end of every request. The partition is
tested where it stands, by the top's bench, and by a bench of its own for
inputs that the top never gives it.

Sign-off allows the bench twelve runs, so a run can hold several tests, named in
``+test=`` with commas between them. Each test after the first starts from a core
reset with the bench's settings cleared, as at power-up.

``FIGURE store_cycles`` is the core cycles per store accepted on the slowest
host channel in steady state. ``FIGURE frame_cycles`` is the core cycles per
64-byte frame on the slowest port and direction, counting each frame once
(resends and duplicates excluded).

======================  ======================================================================
run                     content and pass condition
======================  ======================================================================
+test=directed          every opcode, bad requests, every register, open, close, requests to
                        a closed peer, a peer of another channel, each row of the collision
                        table in doc/interface.rst; lost first copies (even frames on
                        channels 0 and 2 and on channel 3's even peers, odd frames on
                        channel 1 and channel 3's odd peers) resent within 120 cycles of
                        the read that shows them; ack records of a faulty peer on port 3
                        (below), each releasing exactly the frames that its ack and map
                        name, with no resend and every request answered
+test=retry_exhaust     one frame dropped on every try while later ones are acked, so the
                        peer aborts and every request ends once, then the peer is re-opened
                        and works; on channel 2 three reads at a time lost on port 2 while
                        another peer keeps both ports sending, each resent within
                        RETRY_TIMEOUT + 105 cycles and the frames ahead of it
+test=one_way           one direction of one port dead, and every request ends within
                        1.25 x RESPONSE_TIMEOUT
+test=reset_core        core_rst_n and tx_rst_n alone in mid-traffic, and a request in the
                        first cycle that ``noc_req_ready`` is high after the sweep
+test=resets            each reset alone at its minimum length, in every cycle of a 5-beat
                        frame crossing from rx_clk, and all together from a random start
                        state, with an access in the first cycle after each reset ends
+test=skew              20 cycles more delay each way on ports 0 to 3 in three phases
                        (three peers per channel at a round trip of about 100 cycles,
                        eight peers per channel at about 600 cycles, and one peer per
                        channel forced to alternate ports), with store_cycles at most
                        3.0 and no resend in the first two and every invariant held in
                        the third
+test=workload          sustained stores then sustained reads, three peers per channel and
                        20 cycles of skew, printing store_cycles, frame_cycles and the
                        held and dropped counts, and giving the activity for power; then
                        reads and bad requests on channel 1 with response credits held back
+test=random +seed=1,2  loss, duplication and three consecutive link delays on read runs
+test=ack_ahead         the peer model acks at once and answers late, and no peer passes
                        32 unanswered requests; with DROP_COUNT at 0, every response held
                        longer than ACK_DELAY + 80 cycles is named in its peer's last ack
+test=stale_session     frames and acks of the old session arrive after a re-open and are
                        discarded; the recovered clocks run 100 ppm slow, and a read
                        response on port 4 whose middle beats straddle the core cycle
                        without a receive edge is kept (RX_DISCARD_COUNT of port 4 stays 0)
+test=slow_responder    one peer stops answering and is aborted between 1.0 and
                        1.25 x RESPONSE_TIMEOUT, and every request ends once
timeout_scan            after retry_exhaust: one peer per channel with 30 reads and stores,
                        RETRY_TIMEOUT 160, 8-cycle links, every frame to the peer lost on
                        both ports for 3 x RETRY_TIMEOUT + 700 cycles; each next copy of a
                        frame within RETRY_TIMEOUT + 105 cycles plus the time its port spent
                        sending other resends, RESEND_COUNT equal to the copies seen at the
                        pins, and every request answered with no abort
scan_refusal            after timeout_scan: eight peers per channel, links of 4 to 12 cycles,
                        every frame lost on one port of each channel until it holds 98 to
                        102 frames, then RETRY_TIMEOUT lowered from 30,000 to 110 to 220 and
                        half of that port's sends lost for 1,000 cycles, three rounds with
                        the lossy port on alternate sides; while a frame held at the lowering
                        waits for its first resend, no other held frame is resent twice,
                        unless a record had marked it missing before its first resend
random_reads            after skew: eight peers per channel answering at once on the port
                        our rule picks and sending an ACK frame only after 96 cycles, reads
                        back to back to peers chosen at random, with 10-cycle links and then
                        20 cycles more on ports 0 to 3; at most 3.0 cycles per read response
                        on the slowest channel over 6,000 cycles after 2,000 of warm-up, in
                        each setting
held_tags               after ack_ahead: three peers on channels 0 to 2 with 32 reads each,
                        31, 31 and 2 responses ahead of their withheld first ones, 30, 6
                        and 40 cycles apart on alternate ports, then 12 cycles apart after a
                        core reset; DROP_COUNT unchanged and every such response in its
                        peer's ack map, then every read ends
tag_beside_discard      after held_tags: 63 tags held and one free, then an old-session
                        READ_RSP (discarded, no tag) on one half and a response ahead of
                        its gap on the other, -2 to +2 cycles apart, 40 trials over both
                        halves and both lanes holding the free tag; then the only free tag
                        freed 1 to 4 cycles before such a response is decided, 8 trials;
                        the response held in every trial and DROP_COUNT unchanged
split_loss              after stale_session: one peer per channel, bursts of 8 stores over
                        both ports, RETRY_TIMEOUT 3000, links of 5 to 30 cycles, the first
                        copy of one frame lost on one port and then of a later frame on the
                        other; every ack record that finds a frame at its cumulative ack
                        sent once on a port whose later frame its map acknowledges, where
                        no earlier record acknowledged that frame, is followed by the
                        frame's resend within 120 cycles (the missing-frame rule)
loss_records            after one_way: 16 peers per channel, each peer number on one channel,
                        starts 5 apart and RETRY_TIMEOUT 20000; six batches of stores in
                        bursts of 4, held unread by the peer model while ack records set by
                        the test release and mark them. In batches 1 and 2 (4 stores a
                        peer) a record below every frame releases the second held frame of
                        each port, and after the records of all other peers each port's
                        first held frame goes at a cumulative ack with a map naming only
                        the released frame. In batches 3 and 4 the two records of a peer
                        arrive together, one on each port, the second from 7 cycles ahead
                        to 8 behind. In batches 5 and 6 (12 stores a peer) each record has
                        a held frame at its cumulative ack and names the next held frame on
                        its port, preferring slots that no such record reached. Every frame
                        that the missing-frame rule covers is resent within 120 cycles, and
                        every store ends
======================  ======================================================================

What each faulty record must release follows from the rules of Acks and loss.
Three peers of channel 3 each send 32 requests, one at a time, so that the port
choice keeps every frame on port 3 and first-free allocation puts them in slots
0 to 95 in send order. The peer model holds them unread, and SLOTS_FREE must
then read 6 on port 3 and 102 on port 7. The records are:

- 32 records with an empty map and an ack at every value of ack[4:0], all at
  or below the acked sequence, which release nothing.
- For the first peer, its next held frame as the cumulative ack with only map
  bit 31 set, which releases only the frames below that ack, because bit 31
  names a frame that was never sent. This covers slots 0 to 31.
- For the second peer, an ack below its acked sequence with one map bit set,
  which walks over all 32 positions and releases exactly the frame it names.
- For the third peer, only map bit 31 under an ack 32 below its next held
  frame, which releases exactly that frame. This covers slots 64 to 95.

The last three kinds go in 32 rounds, one record of each peer per round, and
SLOTS_FREE is read after each round. Records alternate between the two ports
of the channel, so both ack paths are used. The peer model then reads its held
frames, every request must end with its normal response, and RESEND_COUNT of
ports 3 and 7 must be unchanged. Map bit 31 comes only from a faulty peer,
because frame ack+32 is sent only after a later ack.

Every run checks the invariants that the ports show: the host sees each
peer's responses once and in send order, every request ends in exactly one
response or one error, and every replay slot is free again once the traffic
has ended (SLOTS_FREE, read in most runs). The first error ends a run. All eight receive clocks share one phase
in a run, because every distinct edge re-evaluates about 150 clock gates in
simulation. The 100 ppm offset still sweeps the receive-to-core phase through
a whole cycle about every 10,000 cycles. Drops that this specification allows
are not failures unless a run says so.

Some rules cannot be seen at the ports, and the RTL checks them with
assertions that fire in every run:

- the fixed latency of each hop of the ack path (the engine applies a
  registered ``dn_ack`` record in the next cycle, and the router passes a
  record on in the cycle after it enters)
- each Gray step of the elastic buffer pointers changes one bit, and the
  pointer distance stays within ``EB_DEPTH``
- the matcher's live slots lie within 32 of the ack, the parser passes up
  only checked whole frames, and the ack queue never overflows
- the 32-request invariant behind the sequencer's equality stall test

Spills and the held-tag occupancy are internal and are not counted by the
bench. A formal proof of the Gray sequence at depths 6, 8 and 10 has not been
run.

Results of the twelve runs at commit a57c924 (``signoff run`` with the
design and bench groups on a checkout of that commit, 33.3 s of simulation on
the RTL, 82 s of wall time on three cores):

======================  ========  ===================================================
run                     result    figures
======================  ========  ===================================================
+test=directed          pass      DROP_COUNT 0, faulty records in 8,677 cycles
                                  (7.9 s for the run)
+test=retry_exhaust     pass      lost frame sent 4 times, then the abort
+test=one_way           pass      --
+test=reset_core        pass      --
+test=resets            pass      8 register accesses cut by a register reset
+test=skew              pass      store_cycles 3.000 in phases 1 and 2, 5.107 in
                                  phase 3, RESEND_COUNT 0
+test=workload          pass      store_cycles 3.000, frame_cycles 6.054 (store
                                  frames 6.054, read responses 5.999), 247 held,
                                  DROP_COUNT 0, RESEND_COUNT 0
+test=random +seed=1    pass      5.999 cycles per response frame at link delays
                                  48 to 50
+test=random +seed=2    pass      5.999 cycles per response frame at link delays
                                  29 to 31
+test=ack_ahead         pass      DROP_COUNT 0, acks of single responses 194 to
                                  236 cycles after the pins (ACK_DELAY 200)
+test=stale_session     pass      --
+test=slow_responder    pass      abort errors 706 to 710 cycles after the
                                  request
======================  ========  ===================================================

The workload run checks only that every request ends. Its store_cycles and
frame_cycles are the figures that sign-off holds to 3.0 and 6.0. store_cycles
meets its limit and frame_cycles misses it (see Known limitations).
doc/design_review.rst tracks which review finding each run covers. The
mutants group of sign-off on the top at a57c924 (on a checkout of that
commit, 1,146 s on three cores) catches 28 of 30 mutants and 15 of 20 in
control logic, as it did before the faulty records.

At 531ee6a the mutants group on the top catches 27 of 30 mutants and 17 of 20
in control logic (on a checkout of that commit, 1,081 s on four cores). Six
survivors of the draw remain, and none of them changes what the ports show:

- a frame register's full flag of port 3 stuck at 1 (``rmp_reorder_port``),
  because a read response is decided no earlier than the cycle of its last
  beat, and the spill test would differ only with two more registers of the
  port in their header cycle at once
- the status gate of the sequencer's ring node enabled in every cycle
  (``rmp_sequencer_ring``), which changes the status register only while no
  status read waits for it
- the scan clock input of port 6's receive clock mux inverted, which acts only
  in scan mode and there moves the receive side by half a cycle that the
  elastic buffer absorbs
- the restart of a channel 2 peer's age at its first request stuck at 0
  (``rmp_reorder_timer``), since every event that empties a count already
  restarts the age and an empty count never ages
- bit 1 of the abort guard count inverted (``rmp_sequencer_abort``), with which
  the count still reaches 15 in the sixteenth guard cycle
- bit 1 of the transmit queue's read pointer stuck at 0 in its increment
  (``rmp_tx_queue``), which only frames 0 and 1 reach

At a1be4fc the mutants group with a stand-in bench that leaves out
``random_reads`` caught 25 of 30 mutants and 15 of 20 in control logic. Four
of its survivors lie in loss detection and the tag offers. For each we made
the same change in a scratch copy of the RTL, which was not kept, and ran on
it the test of 81756de that aims at it:

=====================================================  ================================================
change in the scratch copy                             result
=====================================================  ================================================
the hit mark of slot 15 in port 2 held at 0            ``loss_records`` fails: frame 50 of channel 2
                                                       peer 30 not resent within 120 cycles
the record gate of peer 37 in port 3 enabled in        ``loss_records`` fails: frame 30 of channel 3
every cycle                                            peer 37 not resent within 120 cycles
the forward of the record written in the cycle         ``loss_records`` fails: frame 30 of channel 3
before held at 0 in port 3                             peer 29 not resent within 120 cycles
a lane's borrow of the other lane's spare tag when     not caught: ``held_tags`` passes, and so does a
only the east lane decides (``rmp_reorder_tags``)      scratch variant with its responses 1, 2 and 3
                                                       cycles apart
=====================================================  ================================================

``loss_records`` is built to reach these behaviours at every port rather
than at the drawn sites. In its run at 81756de a hit marked a frame missing
in 86 to 90 of the 102 slots of each port, every port used the entry of each
of its 16 peers after the records of all other peers, and the missing-frame
rule covered 270 to 276 frames per channel. Its 16 peers per channel reach
each peer number on two of the eight ports only, so a record gate of a number
on another port pair is not tried. Slots above about 95 are reached only when
a batch spreads unevenly over the two ports of its channel. The other six
survivors are the six listed above for 531ee6a, drawn at the same sites, and
have no new test.

At 81756de the top's bench passes 25 of its 26 items, ``skew,random_reads``
failing as listed in signoff/pending, and the partition's passes 17 of 17
(``signoff run`` with the design and bench groups on one core). The runs
simulate 156 us against 133 us at a1be4fc, because ``one_way,loss_records``
takes 22 us in place of 5 and ``ack_ahead,held_tags`` 16 us in place of 10.
Most of the 17 us of ``loss_records`` goes to the 80 register writes that open
its peers. ``timeout_scan``, which now counts only resends as port time, found
its worst copy 95 cycles past RETRY_TIMEOUT with no resend on the port, against
the bound of 105.

The same stand-in mutants run on 3234972, with ``random_reads`` left out as
before, catches 27 of 30 mutants and 16 of 20 in control logic (5,261 s on one
core), against 25 and 15 at a1be4fc. ``one_way,loss_records`` catches the
three loss detection survivors, and the other seven stay, the borrow of the
spare tag among them.

Partition bench
~~~~~~~~~~~~~~~

``rmp_port_tb`` drives one partition (port 5, channel 1) from its own ports,
as the sequencer, the ack router and a MAC would. It gives the partition what
the top's bench never does: every slot at its retry limit, a receive clock out
of tolerance, and ack records with map bit 31 set in all 102 slots, where the
top's directed run covers slots 0 to 31 at the acked frame and slots 64 to 95
at ack+32. In the slot runs every frame has its own peer and session, so each
ack record and each ``dn_abort`` names exactly one slot. The
map rounds at the end of ``ack_window`` are the exception: one peer holds 32
slots, and the bench tells its frames apart by sequence. Their records are
older than the peer's acked sequence, since the sequencer sends frame ack+32
only after a later ack, and such a record still releases every slot that its
map names. The bench reads SLOTS_FREE and the counters through the
configuration ring, and checks every MAC frame against the frame that was
passed down, beat for beat.
Sign-off runs it with the top's bench for coverage and mutants
(``[[extra_bench]]`` in signoff/rmp_port.toml).

Two rules that the sections above leave open are held here:

- A burst without idle beats at the receive clock's own rate passes whole,
  because the pointer round trip of 6 to 7 cycles (see Receive) holds fewer
  beats than ``EB_DEPTH``.
- Beats that arrive faster than core_clk takes them, which needs a receive
  clock beyond its tolerance or a long stream without idle beats, overflow
  the elastic buffer. The writer then drops beats while the buffer is full
  and waits for the next start beat, so the parser discards the cut frames
  and every frame passed up is whole and in order. How many frames are lost
  is not specified.

======================  ======================================================================
run                     content and pass condition
======================  ======================================================================
+test=ack_window        a frame in every slot; a record whose ack is a frame's own sequence,
                        with map bit 31 or every map bit set, releases nothing, and a record
                        whose ack is 32 below it with only bit 31 set releases exactly that
                        slot (SLOTS_FREE after each record); every second record arrives as
                        an ACK frame on the MAC and the others on ``dn_ack``; no resend.
                        Then 32 map rounds: one peer holds frames ack+1 to ack+32, one for
                        each map position, a record with only map bit k set releases that
                        slot alone (SLOTS_FREE 71) and one with every other bit set the
                        other 31 (102); k and ack[4:0] take every value from 0 to 31, the
                        sequences wrap past 0xFFFF, and no frame is resent
+test=retry_slots       a frame in every slot (READ_REQ and STORE_REQ), none acknowledged,
                        RETRY_TIMEOUT 300 and RETRY_LIMIT 2; each frame is sent exactly twice,
                        the resend equal to the first send, each slot raises ``up_abort``
                        once, RESEND_COUNT and TIMEOUT_COUNT read 102, and ``dn_abort`` of
                        every peer frees every slot
+test=receive           50 response frames with an idle beat after each and 50 without, all
                        passed up whole and in order with RX_DISCARD_COUNT at 0; then 150
                        frames without idle beats from a receive clock 25% fast, which
                        overflow the elastic buffer under the rule above; then 50 frames in
                        tolerance, all passed
+test=resets            tx_rst_n alone, then core_rst_n alone, for 16 cycles in the middle of
                        the second of three frames; the MAC is idle from the fourth cycle,
                        nothing passed down before the reset is sent after it, SLOTS_FREE
                        reads 102 and RESEND_COUNT 0, and new frames pass
======================  ======================================================================

On the RTL of 8c27abe (unchanged since) the four runs pass in 0.2 s of
simulation together, of which ``ack_window`` takes 0.12 s for 9 us of
simulated time. With the top's bench they catch 26 of the 30 mutants that
sign-off draws in the partition and 16 of the 20 in control logic (3e55e56).
A release counts the top's bench alone, which caught 23 and 15 of them there.
Since a57c924 it catches 26 of 30 and 15 of 20 on its own (the mutants group
of sign-off without the partition's bench, on a checkout of that commit,
700 s on three cores). Its faulty records catch the three that only
``ack_window`` caught before:

- map bit 31 taken to acknowledge the acked frame itself in slot 25
- map bit 31 at ack+32 ignored in slot 81
- map bit 25 inverted in the matcher's rotation for one value of ack[4:0],
  which the records with an empty map reach

``resets`` is still alone in catching a transmit reset that leaves the
transmit logic running, a control mutant. The resend compare of slot 93 that
matches slot 85, which ``retry_slots`` caught before, is now caught first by
the top's directed run. Four survivors of the draw remain:

- a term that repeats the queued flag, since a slot resent in the cycle of
  its own decision is still queued in that cycle (``rmp_replay_engine``)
- a change of ``mac_tx_data`` in idle beats only, which carry no data
- a synchronizer bit of the read pointer stuck at 1, which changes only how
  many frames an overflowing elastic buffer loses
- a slot more than 32 frames behind an ack, which the matcher's assertion
  rules out

Beyond sign-off, our own checks are listed here with their state on the routed
partition of run rmp_port-10:

- a four-state simulation (Icarus) from power-up in which no control output
  is unknown after reset (``make fourstate``). It passes (15 checks), and an
  unreset stand-in fails it as it should (``make fourstate-unreset``).
- the floorplan and scan settings (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers) of the placed partition, held in CI
  with a fault case for each rule (``make check-floorplan-rmp_port``,
  ``make check-floorplan-faults``). All ten rules pass, and each of the nine
  fault cases fails its own rule. On the routed database of rmp_port-10 all
  eleven rules pass.
- a scan shift simulation through every chain of the layout's netlist
  (``make scan-flush-rmp_port``, ``make scan-flush-vettore_rmp``), with every
  functional input changed in every shift cycle. The four partition chains
  pass on the routed netlist, and a cut chain (``make scan-flush-fault``) and
  a receive flop held out of shift (``make scan-flush-capture``) fail it. The
  top's target passes all 40 chains on the routed netlist (run vettore_rmp-17;
  about 90 minutes of Icarus).
- a four-state power-up run of the routed netlists of both levels
  (``make fourstate-final``), which stands in for sign-off's gate-level runs of
  the routed top (see signoff/pending). It passes 15 of 15 on run vettore_rmp-16.
- clock insertion and skew, clock-pin slew, hold-buffer area by level and
  cause, and flat timing across the hierarchy in both modes at SS, TT and FF
  (``make measure-rmp_port``, ``make measure-vettore_rmp``, each with a fault
  case in ``make measure-faults``). On the partition every figure passes:
  core_clk 336.2 ps of insertion and 47.1 ps of skew, tx_clk skew 67.2 ps and
  rx_clk skew 21.6 ps at SS, hold buffers 8.21% of the cell area. Outputs that
  drive nothing (such as unused SRAM data bits) are left out
  of the parasitics check, and a wire without parasitics fails it. The top's
  scripts read the routed top flat and have not run: the tree database of run
  vettore_rmp-10 was not measured by them.
- the SLVT share (``make slvt-rmp_port``): 0% at rmp_port-10, and 13.9% of the
  cells (11.1% of their area) on the routed partition of rmp_port-17, which
  allows SLVT.
- the slew at every pin of the clock tree at each corner and mode. The SDC
  sets no clock-path slew limit, so the script holds every pin to its
  Liberty limit. All pins pass on the partition's clock tree.

RTL freeze
----------

The RTL is frozen as of 1e978a3, whose read port rule was the last change, made
for the frame_cycles figure of the workload run. From here a change to rtl/
needs a reason from a report, a review finding or a failing test, named in its
commit message. The open reports that already call for changes are the top's
timing paths inside the sequencer and the reorder window and the clock-gate
enables after the top's tree (see Known limitations). After the freeze the
partition's logic changed only in the replay engine's loss detection and
timeout walk (685be3d, f106147, 00f25b9); its assertions changed in de43130.

Changes after the freeze:

==========  ====================================  ==========================================
commit      reason                                change
==========  ====================================  ==========================================
592b0b7     placement report of vettore_rmp-09    registers and replicas on the sequencer's
            (worst groups -576.0, -319.6 and      port choice, ack queue, ring decode and
            -313.5 ps at SS)                      epoch tick, the window's frame offer, spill
                                                  test and ring node, and the ingress head
                                                  peer (commits fb950e8 to 6cefc1d)
de43130     gate-level runs of the synthesized    the assertions of six partition units are
            top (run vettore_rmp-17): every run   checked only once their reset has been
            stopped at time zero on a partition   seen (the elastic buffer's once its
            assertion                             pointers are cleared); the synthesized
                                                  partition netlist is unchanged
9563403     rtl check on the synthesized top      each sequencer channel's error register
            (run vettore_rmp-20): bit 0 of        stores only the bad-request bit, and the
            error_cause, a constant in a flop     cause is decoded from it; the output is
            without reset, had no partner         unchanged
d6e745c     tree stage report of vettore_rmp-20   MAC transmit registers at the top; two
            (MAC outputs -665.4 ps, the ring      band stages on the ring's return; the
            slot gate copies' enable -757.4 ps,   ring's slot registers load by enable, not
            the ring into ``rmp_regs``            behind a gate; the window's header test
            -475.9 ps, the window's header        is made ahead of the up band stage and
            gates -566.0 ps)                      arrives as one flag per port (the window
                                                  asserts that it equals its own test)
f106147     a due frame starved behind lower      a due slot that the full resend queue
            slots while the resend queue was      refuses sends the timeout walk back to it
            full (up to 1,187 cycles past
            RETRY_TIMEOUT)
685be3d     a lost frame at the cumulative ack    loss detection keeps per peer the highest
            was not marked missing when its       sequence on the port that a map has
            port's later frame had already been   acknowledged, and that record's map bit
            released (resent only by timeout)     counts as a hit
18b26ec,    arrivals ahead of a gap were dropped  each reorder lane keeps its offered tag
42f5eb8     while tags were free (2 to 4 of 64)   and a spare; a lane without a tag takes
                                                  the other lane's offer or spare
834606f     ``tag_beside_discard``: an arrival    a lane's offer goes to the other lane
            ahead of its gap beside an old-       whenever its own arrival needs no tag,
            session discard was dropped with      and a tag freed in a cycle is offered
            one tag free (3 or 4 of 40 trials)    in the next
75635b8     placement report of vettore_rmp-27    the tag table gives each lane its own,
            (-426.2 ps from a lane through the    idle and busy tag choices from flops, and
            tag table and back)                   the lane only selects among them
00f25b9     ``scan_refusal``: a refused due slot  a refusal voids the two walk reads behind
            was passed over when a missing slot   it, so the walk reads the refused slot
            took the next read (546 to 749        again before any later one
            cycles for its first resend)
==========  ====================================  ==========================================

Run vettore_rmp-10 placed the RTL as frozen (1e978a3); run vettore_rmp-12 placed
592b0b7.

Known limitations
-----------------

These are open at commit 43660b9 (bench) unless a figure names another:

- Loss detection is narrower than the per-port rule of the plan. One ack
  record marks at most one frame missing, and a frame that was already
  resent is found only by its timeout. A burst of losses on one port is
  therefore repaired one frame per round trip, as each lost frame reaches the
  cumulative ack, and a lost resend waits for RETRY_TIMEOUT. The full compare
  would cost about 4,700 cells per partition.
- Reads to peers chosen at random miss one response per 3 cycles: the
  bench's ``random_reads`` gives 3.26 cycles on the slowest channel with
  10-cycle links and 3.33 with 20 cycles more on ports 0 to 3 (42f5eb8). A
  read of a peer with an unacknowledged frame waits up to four tries for
  that frame's port, and each held try squashes the reads issued behind it.
  Queuing the read on that port at once reaches about 3.01 with short links
  but lets the window collapse at full rate with the longer ones
  (runs/bench-02-read-issue.rst). Without the wait the window still loses
  egress cycles with 10-cycle links, when the tag lookup of a held frame
  right behind a copied one goes to another walker, and with the skew its
  backlog of about five responses per channel fills a port's frame
  registers even with five or six of them (runs/bench-05-read-issue-window-registers.rst).
  Over 40,000 cycles with peers in turn, a
  channel's peers also end on one port, at about 4.1 cycles per read.
- The routed partition of rmp_port-18 misses hold at FF by 2.2 ps on one
  ``dn_ack_map`` input into the replay engine's record registers, and clock slew
  at TT by 0.46 ps on two registers of one tag slot. Mending them needs new cells
  and a route of their nets, which the router's incremental mode on the routed
  database did not give.
- The raw core reset into the end partitions misses its 960 ps bound on the
  placed top by up to 341.1 ps (run vettore_rmp-28).
- The top's flat timing with the partitions' receive bounds
  (constraints/vettore_rmp.flat.sdc) and its scan_en window have been
  judged only on synthesized or placed netlists, since no routed top of the
  present RTL exists.
- After a one-way link failure, an ACK frame owed because of a duplicate
  still goes to the peer's current port. If that port's outbound link is the
  dead one, the peer's responses are released only through the abort that
  the response timeout or the far end's retry limit brings. The rule that
  the models suggest (use the other port from the peer's previous ACK
  frame) is not built.
- The workload's frame_cycles is 6.054 against 6.0 at 1e978a3, and it now
  comes from the stores. The read responses reach 5.999 on every port in seeds
  1 to 5 with no drop (7.026 from 132fec4 to 0ab7028, where moved read
  requests made the far end send about ten ACK frames in each port's measured
  span). The store frames of seed 1 leave 7 to 9 cycles between frames once or
  twice in the measured span of seven of the eight ports, and the two 8-cycle
  gaps of port 7 give the 6.054. The host channel brings one store every 3
  cycles and the two ports send one every 3 cycles together, so a port has no
  more slack than its earlier gaps have left it, and a store reaches the MAC
  pins 10 cycles after its port is chosen. Two things make a port miss its
  next frame. The time from a store's entry into the request queue to its port
  choice varies by up to 3 cycles (the shortest in about 60% of stores, 2 or 3
  cycles longer in about 10%), because its issue waits while an arrival reads
  the reorder bank (about 80 cycles in 600 on channel 3) or while another
  operation of its peer has just issued (about 25). And a peer stays on its
  port while the backlogs differ by one frame, so two peers on one port can
  leave the other port a frame short. On scratch copies of 1e978a3, issuing
  every request without waiting for the bank (which loses the piggyback
  answer, so it is a measurement and not a design) left three 7 to 8-cycle
  gaps on each east port (6.053), and sending every store to the smaller
  backlog gave 6.067. Both together gave 6.000 on every port in the store
  phase, and so did the first together with a port that is still sending a
  store's data beats down counted as full, which keeps the rule and widens the
  existing move for a full port. That port change alone gave 7.918
  (store_cycles 3.926), because a store then waits while both ports send.
  Closing the gap therefore needs a piggyback read that never waits for an
  arrival, together with one of the two port changes. Counting the pending
  register out of the backlog changes nothing (also tried on a scratch copy).
- A drop in the sustained reads still costs far more than its frame. The
  peer's later responses hold tags until its resend, the 64 tags run out and
  later arrivals are dropped too. A cap of 40 to 90 outstanding reads per
  channel in the sequencer, tried on a scratch copy with three frame
  registers, did not prevent it, because the peer model queues the responses
  it owes and the window's backlog never drains while both links are full.
- store_cycles meets 3.0 in the workload and in both skew phases, in seeds 1
  to 4, since 132fec4. Before 742884f, ACK frames that a request had already made
  needless still went out, and a change reported during a request's
  piggyback read kept the oldest change's count, so ACK frames fell in the
  second skew phase (store_cycles 3.005 to 3.040).
- The reorder window and the sequencer miss timing. Placed alone at SS without
  gate sizing, the window reaches -482 ps at ae2214e (the lane's held-run count
  into the walker's head) and the sequencer -416 ps at 7ed12de (the ack queue's
  record match into its write pointer). The timing changes of dc479df and
  ae2214e took the paths from the ring's channel select into the channels' issue
  from -475 to -173 ps and the walker's payload address from -69 to -22 ps in
  those unit placements.
- The placed top misses timing. Run vettore_rmp-05 (8a50f5b) gave -450.1 ps at
  SS before repair, through the ring node's channel select into the reorder
  bank address. The channels now take their commands from local copies, the
  sequencer issues a piggyback read on the window's free flag, the store words
  and the port backlogs leave flops, the forwarding select leaves out the
  write-back's late valid, each walker's tag lookup request leaves a flop, and
  each walker builds its delivery ready from the egress's flags. The stock
  repair after placement took run 05's placement to -53.8 ps (vettore_rmp-05,
  30f6a02), 6 ps short of the placement target. Placed with these changes
  (vettore_rmp-07, 6219912) the top gave -644.9 ps before repair, because the
  placer put the band stages of ports 7 and 0 far from their partitions, and
  with the four frame registers per port as well (vettore_rmp-08, e7e4061) it
  gave -1,882.6 ps, with the centre logic spread into the band. Neither repair
  finished. Placed again at 0ab7028 with the band stages left to the placer
  (vettore_rmp-09) it gave -576.0 ps before repair, worst inside the
  sequencer's port backlog (``g_port[0].u_port/backlog``), then the ring's
  address into the window's registers (-319.6 ps) and the window's port phase
  counts (-313.5 ps). Since then the sequencer's port choice, head decode, ack
  queue tests, ring decode and abort probe, the window's frame offer and spill
  test, and the ingress's request peer start from flops, and the window's ring
  node registers its input. Unit syntheses show the logic taken off these
  paths, but the top has not been placed with them. The window's tag lookup
  into the walkers (-240.2 ps at run 09) and the lanes' bank reads into their
  distance (-135.5 ps) are unchanged. Two of run 05's misses are wire.
  The response beats of port 0 leave their band stage, which sits beside the
  partition, and reach the window 856 ps after the clock edge, so the frame
  register logic behind them misses by up to 271 ps, and a bare flop there
  would still miss by about 63 ps. A register where the beats enter the
  window was tried, but it moved the workload's frame_cycles from 11.891 to
  18.609 and the skew run's store_cycles from 3.005 to 3.019, so it is not in
  the RTL. The flop of ``noc_req_credit[1]`` drives its pin directly but was
  placed 248 um west of it, towards the logic that feeds its input, and
  misses the 480 ps budget by 176.8 ps.
- Short responses can arrive faster than the window picks them. A store
  completion takes 4 cycles on a port, so eight ports can bring 2 frames a
  cycle, which is all that the two half arbiters can pick, with no margin
  for the spacing rule or for a channel that both halves want. Frames then
  queue in the four registers of each port, and a fifth one is dropped. No
  run measures this case on its own.
- No run aims at a full tag table. The bench met a deadlock with all 64
  tags held and the freeing in-order response dropped on every resend at
  693cfaf and df34d78, and has not met it since 72e2517, but no proof or
  directed case covers it.
- The top's own logic synthesizes to 207,480 cells (61,097 flops) at e7e4061,
  and to 182,219 cells (55,336 flops) at 30f6a02, against the estimate of
  20,000 and the planned 40,000, so the top fails the size check (at most 1.5
  times the planned cells). At e7e4061 the window holds 103,254 of them and
  the sequencer 64,231. The reorder window holds
  84,119 of them and the sequencer 58,077, most of them in the frame registers
  that the payload rate needs (see Reorder payload share). The fourth frame
  register per port (9cee451) adds 9,451 cells and 4,688 flops to the window in a
  unit synthesis (73,070 cells and 26,398 flops before, 82,521 and 31,086
  after), and the ACK frame rules (742884f, 132fec4) 4,230 cells and 264
  flops to the sequencer (49,121 cells and 15,486 flops before, 53,351 and
  15,750 after). The partition
  synthesizes to 61,436 at 685be3d (54,728 before its loss detection kept a
  record per peer) against the estimate of 23,000 and passes it (at most 1.5
  times 46,000).
- The partition has a GDS (run rmp_port-10), and its whole sign-off at
  3e55e56 ends in SIGNOFF PASS. The top's bench alone catches 26 of its 30
  mutants and 15 of 20 in control logic (592b0b7), as a release counts them,
  exactly at the bar. Two ``HB4xp67_ASAP7_75t_R`` behind each scan input
  buffer took shift hold from -18.4 ps at SS (rmp_port-09) to +6.7 ps at FF.
- The top has no signed-off layout. Run vettore_rmp-13 placed 592b0b7 on the
  2000.16 x 250.02 um die (-444.0 ps before repair) and built its tree without
  timing repair, since at run vettore_rmp-10 setup repair stood at -772.2 ps
  after 3,100 iterations. After the tree setup is -1,933.2 ps and hold
  -270.7 ps on placement estimates, and -1,613.8 ps and -617.2 ps with the
  taps by sink count of run vettore_rmp-14. The route stage's global route of the
  tree ends without overflow. The detailed router grew past the machine's
  47 GB in its first iteration on ten threads and on four, with about 30
  million cuts of the power grid's rail vias in its shapes. With one rail
  cut every 0.54 um (2 million cuts) run vettore_rmp-16 routed the top in
  four iterations (3 h 42 min, 44.3 GB at peak) and left 1,013 of the
  router's violations, most where the centre column meets the band, and
  streamed it to GDS. Its full sign-off (run vettore_rmp-17) ends in
  SIGNOFF FAIL; the rows in signoff/pending give each miss.
- The bench's twelve runs take 48 to 59 s of simulation together on this
  machine (9ac06ea, depending on its load), against 40 s. Most of their
  cycles are register accesses, each about 125 core cycles through the
  handshake synchronizers and the configuration ring.
- The MAC transmit registers of d6e745c have no rows of their own. The south
  margin under the partitions is 4.6 um and mostly inside their halo, so the
  placer put the registers of ports 0, 3 and 4 into the channels beside the
  partitions, and the global route of run vettore_rmp-21 overflowed there
  (16,437 gcell edges after ten rounds). They need rows below each
  partition's MAC pins.
- Placing the outer ports' up band stages halfway to the centre column (run
  vettore_rmp-22) shortens the window's paths but lengthens the east ports'
  slot-free bit into the sequencer's pending gates (-621.8 ps after the tree).
  The window's data gates behind the end ports' stages stay near -450 ps.
- Until d6e745c the top's MAC transmit budget counted from the ideal tx_clk
  edge, and its receive budgets still count from the ideal rx_clk edges, since
  no top register is clocked by those clocks and ``at_mean_arrival`` leaves
  the partitions out. In the partition's own timing the same budgets count
  from its registers. At the top the transmit outputs therefore carry the
  tx_clk trunk and the partition's tree against the 385 ps output delay
  (-800 to -805 ps on every port after the tree of run vettore_rmp-13), and
  the receive inputs miss hold at the partition pins (run vettore_rmp-11).
  No constraint or repair for this has been tried.
- The top's hold misses after the tree are now mostly functional: short
  paths into registers behind late clock gates in the ingress units and the
  sequencer, and the MAC receive inputs at the partition pins, whose input
  delay counts from the ideal rx_clk edge. Scan hops were most of them until
  the chains were ordered again by clock arrival after the tree (run
  vettore_rmp-11). Hold repair has not been run at the top.
- The repair rounds on a routed database (``flow/lib/route_repair_shift.tcl``
  and ``route_repair.tcl``) are off. In run rmp_port-07 they found and met the
  partition's timing and slew misses: the tree builder's 14 delay buffers ahead
  of the receive mux's tx_clk input (the receive registers came 330 ps late in
  shift) and a dummy load on a slow leaf net. The detailed router could not take
  its own routing back from the database, and its new route of every net broke
  the spacing and via rules at about 22,000 places, so the partition stays on
  the layout of run 06. Run rmp_port-08 removes those delay buffers and builds
  the tree without dummy loads in the clock tree step itself.
- The coverage check of sign-off stopped on the skew miss until 742884f. At
  f2f834f it passes on the top with 99.7% of lines and 99.3% of branches. The
  elastic buffer's ``entries`` bus is unpacked for it. The unpacked bus is needed because Verilator's coverage build
  reads a stale value of the packed one, and it is in the RTL since 3f5c94b.
- Every ASAP7 scan flop has only an inverted output, so synthesis maps each
  register to ``DFFHQNx1`` with an ``INVx1`` behind it, and ABC can absorb
  that inverter only where logic follows. The top's netlist at 8c64cfe holds
  29,942 ``INVx1`` for its 55,883 flops, 15% of its 196,172 cells.
  Registers that feed registers can hold their value inverted instead (the
  sequencer's pending header does so since f5e5ccd); no flow step does this
  for the rest yet.
- After reset the sequencer's abort bitmap holds unknowns in the four-state
  simulation (its masks are shifted by unreset peer registers). No control
  output is unknown, and the assertions that read it compare with ===.
