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
requests are given in doc/interface.rst and are not repeated here.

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

A channel's two ports carry one store every 3 cycles, which is exactly what
the host channel delivers. There is no spare cycle on the transmit side, so
we never send an ACK frame while a request frame can carry the ack, and the
port choice must keep both ports busy. Reads are limited in the same way on
the receive side, where two ports bring one read response every 3 cycles and
the response channel sends one every 3 cycles. Read requests and store
completions need only 4 cycles and leave a third of their port free.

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
egress while its port's frame registers are both taken is also written to
the macros (a spill, see the reorder window below) and counts against the same
3/8. The testbench prints the held, spilled and dropped counts of every run.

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
  an old ack never releases a new slot. Software must choose a session other
  than the peer's previous one.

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

Each partition queues at most 3 frames (``TX_CREDITS``). A credit returns
when the partition starts to send a queued frame. The sequencer's next frame
reaches the partition about 10 cycles later (band stages, the issue pipeline
and 5 down beats), while a 5-beat frame is sent in 6 cycles, so two frames
must wait behind the one being sent and the third gives the backlog
comparison its range.

Acks and loss
~~~~~~~~~~~~~

- Every frame carries the cumulative ack (the next sequence expected) and a
  32-bit map of the sequences after it that were received. An ack older than
  the state it would update is ignored.
- Loss is judged per port. A frame is missing only when a later frame of the
  same peer sent on the same port has been acknowledged, because each link
  delivers in order. A missing frame is resent at once. Any other frame is
  resent only by its timeout, RETRY_TIMEOUT cycles after its last send.
- A frame that has been sent RETRY_LIMIT times and needs another send aborts
  its peer.
- When a peer's expected response sequence or map changes, or a duplicate
  response arrives, the peer owes an ack. If no request frame of that peer
  carries it within ACK_DELAY cycles, the sequencer sends an ACK frame on the
  peer's current port. ACK frames are not kept for replay. A duplicate makes
  the peer owe an ack so that a lost ACK frame is repaired by the far end's
  resend instead of running the far end into its retry limit.

Abort
~~~~~

A peer is aborted when one of its frames reaches the retry limit (reported by
a partition on ``up_abort_*``), when its response timeout expires, or on
PEER_CMD close.

1. The peer goes to aborting. New requests for it wait at the head of the
   channel.
2. Every outstanding request, expected to send - 1, is answered with an error
   (kind 2, cause 2) in sequence order through the reorder window's output,
   behind any response of the peer already on its way to the egress.
3. The peer's held tags are freed, and ``dn_abort_*`` frees its replay slots
   and queued frames in both of its ports.
4. The reorder raises ``abort_done`` once the egress has taken the last
   error, and the sequencer closes the peer.

A request for a closed peer is answered at once with an error of cause 1. A
bad request (opcode 2 or 3, or a channel field other than its channel) is
answered at once with cause 3. An error ends a request on our side only. A
store that ends in an error may or may not have been performed by the peer.

Open
~~~~

Software writes PEER_START (start sequence S, session N) and then PEER_CMD
open for a closed peer. An open of a peer that is not closed is ignored.

1. The sequencer writes the peer's entry in resync state with send and acked
   both S, and the reorder entry is written with expected S+1, map 0,
   session N and its open bit set.
2. A RESYNC frame with sequence S and session N is sent on the west port of
   the channel and kept in a replay slot like any frame. It is acknowledged
   like a request and answered by no response.
3. Requests for the peer wait at the head of the channel until the peer's
   cumulative ack reaches S+1. The peer is then open and its requests are
   numbered S+1, S+2 and so on.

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
The timer needs no bank write.

Model checking
~~~~~~~~~~~~~~

The protocol above and the reorder pipeline below are model-checked in
Murphi, as described in doc/model.rst, and ``make model`` runs both models.
Any rule that a model changes is recorded in this section with the test that
its counterexample became. No model result is recorded yet.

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

Requests of one channel pass one pipeline, one request per cycle at most.

=====  ======================================================================
cycle  step
=====  ======================================================================
S0     head request, sequencer bank read, piggyback request to the reorder
S1     bank data registered
S2     two cycles after the piggyback grant, stall checks, port choice, bank
       write of send + 1 and port, ``sent_valid`` and the first down beat
=====  ======================================================================

The piggyback read is granted in the first cycle from S0 on in which no
arrival of the channel takes the reorder bank. A request whose grant comes
late holds the requests behind it. A stalled request is tried again after an
ack update or an ``owed_valid`` of its peer.
The write-backs of the two cycles before S2 are forwarded to it for the same
peer, because a bank read returns the old data of an entry written in the
same cycle.

Ack records from the router go into an eight-entry queue per channel. Two
records of one peer in the same cycle become one entry carrying the later
ack. An update reads the entry and writes back the new acked value two cycles
later, in a cycle that no request, open or close uses. When four or more
updates are queued they go ahead of the next request. A port gives at most
one record every three cycles, so the queue never overflows, and an overflow
is asserted as an error. A late update only delays the end of a stall.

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

Each port's response beats are collected in one of two frame registers of
that port (the frame register and its one-frame skid). A complete frame
waits for its half's arbiter. The west arbiter picks among ports 0 to 3, and
the east arbiter among those of ports 4 to 7 whose channel the west did not
pick in the same cycle, so the two never take one bank in one cycle. Both are
round-robin, and a waiting frame is picked within six cycles. A port starts
a frame at most every three cycles, so a third frame never finds both
registers waiting for a pick.

=====  ======================================================================
cycle  step
=====  ======================================================================
t      pick and reorder bank read of (channel, peer)
t+1    bank data registered
t+2    decision with forwarded write-backs, bank write-back, tag and payload
       writes, delivery order entry
=====  ======================================================================

The decision in t+2 takes the newest of the bank data and the write-backs
presented in cycles t and t+1 for the same peer (two-deep forwarding). Only
one arrival of a channel decides in a cycle, so there is no other source.

===============================================  ==============================
arrival                                          outcome
===============================================  ==============================
peer not open, or session differs                discarded
sequence before expected, or its map bit set     discarded as a duplicate,
                                                 and the peer owes an ack
sequence equal to expected                       delivered, followed by the
                                                 held run expected + 1 ...
                                                 while map bits are set
sequence expected + 1 to expected + 31, free     held, with its tag and map
tag and payload cycle                            bit written and read data
                                                 written to the payload macros
the same, but no free tag or payload cycle       dropped without an ack and
                                                 counted (DROP_COUNT)
any other sequence                               discarded
===============================================  ==============================

Free tags are found first-free by a priority encoder. Each channel keeps a
delivery order list in decision order. A delivered arrival enters it as a
reference to its frame register, which it keeps until the egress takes it. A
gap fill adds one entry for the held run. For each frame of the run the
egress side matches (channel, peer, sequence) against the 64 tags, reads the
payload one cycle before the egress takes it, and frees the tag. When both
frame registers of a port are taken and one holds a delivered frame that the
egress has not taken, that frame is spilled into a tag and the payload
macros, so the register is free before the port's next frame. The payload
macros give writes priority over reads.

Reorder bank schedule
~~~~~~~~~~~~~~~~~~~~~

Each bank has one read port and one write port, both on core_clk. A read of
an address written in the same cycle returns the old data.

==========  =================================  ========================================
port        user                               cycle and priority
==========  =================================  ========================================
read        arrival of the channel             pick cycle t, always first
read        sequencer piggyback read           any cycle without an arrival pick,
                                               answered two cycles after the grant
read        abort walk                         a cycle left by both of the above
write       arrival write-back                 t+2, always first
write       open, abort close, sweep           a cycle without an arrival write-back
==========  =================================  ========================================

At full rate a channel's arrivals take one cycle in three and the piggyback
reads another, so a bank is read in 2/3 of cycles. The piggyback answer
includes the write-backs presented up to the cycle before it. A change after
that is carried by the next frame or an ACK frame. The stall check may see
an older expected, so it can only stall too long, never too short.

Sequencer bank schedule
~~~~~~~~~~~~~~~~~~~~~~~

==========  =================================  ========================================
port        user                               cycle and priority
==========  =================================  ========================================
read        queued ack updates, four or more   first
read        request issue (S0)                 next
read        one to three queued ack updates    next
read        PEER_CMD open or close, abort      last
write       the same operations                two cycles after their read
write       sweep                              each cycle of the sweep
==========  =================================  ========================================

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
fixed latency as an assertion in its own module. The engine takes the partner
record first. Its own record waits at most one cycle in a holding register,
which its short path allows.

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

Port partition
--------------

Transmit
~~~~~~~~

``rmp_tx`` takes frames from the transmit queue (``TX_CREDITS`` = 3 frames of
128-bit down beats), builds the Ethernet and fabric headers (beat formats in
doc/interface.rst) and drives the MAC through output registers. Resends go
ahead of new frames. Each beat of a new frame is written to its replay slot as
it is sent, and a resend reads its beats back from the slot, so the replay
buffer sees one access per beat.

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

The engine keeps per-slot tags (peer, session, sequence, send order on this
port) in flops, about 2,200 of them. One ack matcher compares a record with
all 102 tags in a cycle and releases every slot whose frame the cumulative
ack or the map covers. It also marks as missing every unacknowledged slot of
the peer whose send order is below that of an acknowledged slot on this port.

The descriptors (slot, sequence, send time, sends, length) are kept in one
``fakeregfile_128x64`` at the slot's address, 102 entries used. They are
written on tx_clk when a frame is sent and read on core_clk. Both domains keep
a 16-bit time count, reset together by the core reset, so the send time
compares directly with the core's time. The transmitter writes a descriptor
once per frame sent, new or resent. The timeout scan reads one descriptor in
every cycle and visits each slot every 102 cycles, so a timeout resends a
frame between RETRY_TIMEOUT and RETRY_TIMEOUT + 102 cycles after its last
send.
Missing and timed-out slots enter the resend queue. A slot whose frame has
been sent RETRY_LIMIT times raises ``up_abort_*`` instead.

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
  the writer. The writer therefore sees at most six entries in use under
  continuous writes, so 6 is the least depth that never overflows, and 8
  leaves two entries of margin.
- The buffer is reset as one unit. Each side's reset is synchronized into the
  other clock and ORed with that side's own. The writer discards beats until
  both sides are out of reset and restarts at the next start-of-frame tag.

``rmp_rx_parse`` checks each frame (tags, length of 3 or 5 beats,
``mac_rx_error``), sends its ack record to ``up_ack_*`` and to its own engine,
and passes responses up as 128-bit beats on ``up_frame_*``. A frame that fails
a check is discarded and counted in RX_DISCARD_COUNT.

Clocks, modes and scan
----------------------

==========  =======================  =========  ======================================
clock       source                   period     relation
==========  =======================  =========  ======================================
core_clk    fabric PLL, mid north    960 ps     main clock
tx_clk      same PLL, mid south      960 ps     synchronous, in phase at the pins,
                                                timed both ways
rx_clk0-7   recovered, south edge    959.9 ps   asynchronous (960 ps less 100 ppm)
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
  latency. Flat shift timing at FF and TT checks it.
- Sign-off's shift mode holds ``scan_mode`` = 1 and ``scan_en`` = 1 by case
  analysis, and func holds both at 0. The flow repairs with ``scan_en`` left
  free, because OpenSTA passes no clock edge through an ICG whose test enable
  is held at 1 and would leave the scan hops behind clock gates without hold
  repair.
- Chains are stitched per clock domain, with a lockup latch wherever a chain
  changes domain, and no chain ends on a synchronizer's first stage. Each
  partition has four chains with ports on its south edge (``scan_in[4p+3:4p]``),
  and the top has eight with ports on the north edge at the centre.
- Every multi-bit register with an enable is clocked through
  ``rmp_clock_gate`` with ``scan_en`` as its test enable.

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
clears the counters and sets every register to its reset value.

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

This is the first cut. The first synthesis sets the final partition size, and
the die then grows in height as well as length to stay near 8:1.

The die is about 1,350 x 175 um (7.7:1), with the MAC on the south edge, the
NoC on the north and the register port on the west.

- Partitions. Eight of about 140 x 108 um stand on the south edge behind a
  5 um margin, with 10 um channels between them. From west to east they are
  ``u_port0`` to ``u_port3``, the centre column, and ``u_port4`` to
  ``u_port7``. The east four are mirrored (MY) so that their bus pins face
  the centre.
- Partition size. The macros take 4,494 um2 (two 16.7 x 84 um, two
  16.7 x 42 um, one 8.4 x 33.6 um). The 23,000 cells take about 3,700 um2,
  with about 4,900 flops at the scan flop's 0.36 um2 and the rest at about
  0.11 um2. At 54% start utilization that is 15,200 um2, or 140 x 108 um.
- Inside a partition. The four replay SRAMs form a column group on the outer
  side, pins facing the transmit logic. The 84 um group is placed flush with
  the north or south edge, never centred, so that the strip beside it is one
  24 um strip of rows instead of two of 12 um. The descriptor register file
  sits beside the replay engine near the north pins, and the elastic buffer
  next to the rx pins.
- Centre column. About 130 um wide between ``u_port3`` and ``u_port4``, it
  holds the two payload SRAMs and the eight ``fakeregfile_64x64`` banks below
  the sequencer and reorder logic. The NoC pins (about 2,100) sit over the
  centre column only, on alternate M5 and M7 tracks (about 18 pins per um),
  so that the NoC wiring drops straight into the centre logic and never runs
  along the band.
- Band. About 60 um deep along the whole north edge, it carries the partition
  buses and their band stages. A port's buses are about 420 signals (two
  130-bit frame buses, a 63-bit ack record and a 15-bit abort each way, and two
  credit signals), so about 1,770 cross the cut beside the centre column,
  the ring included. At about 30 signals per um over M2, M4 and M6, less the
  clock trunk, that needs the 60 um. A global route of the first top
  floorplan must confirm it, with the overflow reported at both cuts beside
  the centre.
- Band stages. Every port has exactly one stage each way, so all ports see one
  latency. A port's stage sits midway between its north pins and the centre,
  which keeps both wire segments of the end ports (about 600 um away) under
  400 um.
- Pins and trunks. Top buses and core_clk are on the partition's north edge.
  MAC, rx_clk, tx_clk and scan are on its south edge. The core_clk trunk runs
  along the band from mid north, and the tx_clk trunk along the south margin
  from mid south.
- Layers. Partitions route to M6. The top adds only M7, which runs
  vertically, so every top signal that runs east-west must use the band.

Power
-----

Each partition has a grid to M6 with pins for the top to strap on M7. Static
IR drop is limited to 1.5% of the supply at each level, 3% in total, because
the drops of the two levels add. The analysis assumes 1.5 mW per SRAM and
2.5 mW per ``fakeram_256x128`` or ``fakeram7_64x256``, which gives 9.5 mW of
macros per partition and 17 mW at the top.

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

The 600 um trunk to the end partitions plus the partition tree comes close to
595 ps, so the trunk is built on M6 and M7 with large buffers and measured at
the first clock tree.

Verification
------------

The self-checking testbench drives the top from the NoC, register and MAC
ports only, and is written from this specification and doc/interface.rst by
someone other than the RTL's author. Behind each MAC port a peer model acks,
answers, reorders, drops and duplicates frames by seed. It answers each
request once, acks duplicates, chooses its response port by our port choice
rule, and rejects any frame under 60 bytes before the FCS. A reference model
of the host's view checks every response, its order per peer and the end of
every request. The partition is tested where it stands, by the top's bench.

``FIGURE store_cycles`` is the core cycles per store accepted on the slowest
host channel in steady state. ``FIGURE frame_cycles`` is the core cycles per
64-byte frame on the slowest port and direction, counting each frame once
(resends and duplicates excluded).

======================  ======================================================================
run                     content and pass condition
======================  ======================================================================
+test=directed          every opcode, bad requests, every register, open, close, requests to
                        a closed peer, a peer of another channel, each row of the collision
                        table in doc/interface.rst
+test=retry_exhaust     one frame dropped on every try while later ones are acked, so the
                        peer aborts and every request ends once, then the peer is re-opened
                        and works
+test=one_way           one direction of one port dead, and every request ends within
                        1.25 x RESPONSE_TIMEOUT
+test=reset_core        core_rst_n and tx_rst_n alone in mid-traffic, and a request in the
                        first cycle that ``noc_req_ready`` is high after the sweep
+test=resets            each reset alone at its minimum length, in every cycle of a 5-beat
                        frame crossing from rx_clk, and all together from a random start
                        state, with an access in the first cycle after each reset ends and
                        the elastic buffer's pointer distance kept within ``EB_DEPTH``
+test=skew              20 cycles more delay each way on ports 0 to 3 in three phases
                        (three peers per channel at a round trip of about 100 cycles,
                        eight peers per channel at about 600 cycles, and one peer per
                        channel forced to alternate ports), with store_cycles at most
                        3.0 and no resend in the first two and every invariant held in
                        the third
+test=workload          sustained stores then sustained reads, three peers per channel and
                        20 cycles of skew, printing store_cycles, frame_cycles and the
                        held, spilled and dropped counts, and giving the activity for power
+test=random +seed=1,2  loss, duplication and three consecutive link delays on read runs
+test=ack_ahead         the peer model acks at once and answers late, and no peer passes
                        32 unanswered requests
+test=stale_session     frames and acks of the old session arrive after a re-open and are
                        discarded
+test=slow_responder    one peer stops answering and is aborted between 1.0 and
                        1.25 x RESPONSE_TIMEOUT, and every request ends once
======================  ======================================================================

Every run checks the invariants: a frame stays in its replay slot until it is
acknowledged, the host sees each peer's responses once and in send order, and
every request ends in exactly one response or one error. The RTL asserts the
ack path latency of each hop and the one-bit steps of the elastic buffer
pointers, and a formal run is planned to prove the Gray sequence at depths 6,
8 and 10. None of these runs has been made yet. doc/design_review.rst tracks
which review finding each one covers.

Beyond sign-off, our own checks are:

- a scan shift simulation through every chain
- a short four-state simulation (Icarus) from power-up in which no control
  output is unknown after reset
- flat timing across the hierarchy in both modes at SS, TT and FF, with
  scan_clk arrival at all 24 partition clock pins, and flat shift-mode hold
  with ``scan_en`` free
- minimum paths through SI pins at FF after the clock tree repair
- each target in the table above that sign-off does not measure itself, with
  hold-buffer area given by level and cause
- the slew at every pin of the clock tree at each corner and mode, wherever
  the SDC limits slew on clock paths
- the floorplan and scan settings (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers), held in CI
