Protocol models
===============

The replay and reorder rules of VETTORE-RMP are checked in two Murphi models
before their RTL is written. ``model/messages.m`` follows the frames of one
host channel between the block and a remote peer over the channel's two
ports. ``model/reorder.m`` follows the reorder window pipeline cycle by cycle,
with its tag table, register-file banks and payload macro. Both are explicit
state models run by rumur, and ``make model`` builds and runs them outside CI.

Message model
-------------

The model contains the sequencer, the two replay engines, the reorder window
as seen from the link, the host, and a remote peer that follows the same rules
as the block. Each port has an outbound and an inbound link. A link delivers
in order and can lose or duplicate the frame at its head. Either link of the
east port can fail for good, once per run.

The block side covers the following rules of the specification:

- both stall conditions: unacknowledged request frames and unanswered
  requests, each against the window
- port choice among ports with a free replay slot (free choice in the model,
  which contains the backlog rule)
- piggyback ack and map on every request frame, and ack-only frames when an
  ack is owed
- selective ack release of replay slots, with session check on every slot
- resends and the retry limit, response timeout, close, abort with the error
  sweep in sequence order, and the ports freeing the aborted peer's slots
  later than the abort
- open with a RESYNC frame on the west port, a new session, and requests held
  until the RESYNC is acknowledged
- reorder window: in-order delivery, held frames ahead of a gap, drop when no
  tag is free, duplicate drop, discard of another session and of arrivals
  while the peer is aborting

A resend may fire at any time. This contains both the replay timeout and the
per-port missing-frame rule, which only decide when a resend happens. The
response timeout and the close command may also fire at any time. Every frame
that a state does not expect is an assertion failure, for example a response
to a request never sent, an ack beyond the send sequence, or a request beyond
the peer's window.

=====================  ======  ==================================================
size                   value   note
=====================  ======  ==================================================
``PEERS``              1       two peers did not finish, see below
``PORTS``              2       west and east port of the channel
``WINDOW``             2       scaled from 32
``SEQ_MOD``            8       sequence space of the model
``LIFETIME``           4       oldest sequence still in flight, behind send
``SLOTS``              1       replay slots per port
``LINK_DEPTH``         2       frames per link (1 in the liveness run)
``FLIGHT``             2       frames on the four links together (1 in the liveness run)
``RETRY_LIMIT``        2       sends of one frame
``TAGS``               2       held reorder tags
sessions               3       symmetric (scalarset)
=====================  ======  ==================================================

Two reductions keep the state count down without changing the behaviour.
After every send, all sequence values of the peer are rebased so that the
send sequence is 0. When the block opens a new session, the frames and peer
state of the old session are kept by session number only, because every rule
on both sides discards them.

The model makes these assumptions, which the specification must state:

- A frame never stays on a link while ``LIFETIME`` newer sequence numbers are
  sent. In the chip this is the link latency against the 16-bit sequence
  space, which is far from tight.
- Software gives each open a session that no frame in flight and no peer
  state still carries. Incrementing the session at each open meets this with
  256 values.
- Acks are applied monotonically: an ack below the acknowledged sequence
  updates nothing, and its map still releases slots.
- A resent frame carries no ack in the model. Stale acks still reach both
  sides through frames that wait on a link.

Reorder pipeline model
----------------------

The model has two channels with one peer each and one rule that performs a
whole clock cycle. The inputs of a cycle are the frames that the west and
east half arbiters pick, which are never of the same channel, and whether the
sequencer asks for a piggyback read. The pipeline has two stages:

#. Stage A takes the arrival and issues the bank read of its channel.
#. Stage B takes the bank read data and decides. An in-order arrival is
   delivered without the payload macro, and the expected sequence skips every
   held frame that follows it, in one bank write. An arrival ahead of a gap
   takes a tag and the payload macro's write cycle, and its map bit is
   written with the bank entry. An arrival that finds no tag, the peer's tag
   limit reached or the payload cycle taken is dropped without an ack.

In each cycle the payload macro first reads the oldest held frame that lies
behind the expected sequence and delivers it, so held frames leave in order,
one a cycle. The macro's single port then takes at most one new held frame.
A piggyback read takes the bank read port only in a cycle with no arrival of
that channel. An abort frees the peer's tags at once, the error sweep then
answers one request a cycle, and a final bank write closes the peer. Arrivals
of an aborting or closed peer, and of a previous session, are discarded.

=====================  ======  ==================================================
size                   value   note
=====================  ======  ==================================================
``CHANNELS``           2       one peer each
``WINDOW``             2       scaled from 32
``SEQ_MOD``            8
``TAGS``               2       scaled from 64
``PEER_TAGS``          1       scaled from 32
=====================  ======  ==================================================

Two rules of the pipeline are constants of the model, so that they can be
switched off to show their counterexample:

- ``FORWARD_BANK``: stage B uses the bank value written in the cycle before,
  not the registered read data.
- ``HOLD_BEHIND_RELEASE``: an in-order arrival of a peer whose held frames
  have not all been read out is held like an early arrival.

Checks
------

================================================  ========  ==========================================
property                                          model     form
================================================  ========  ==========================================
Each peer's responses reach the host once, in     both      assertion at every delivery and error
send order, and each error is for the oldest
outstanding request
A response carries the data of its own request    messages  assertion on the echoed request identity
A slot is released only when the peer holds the   messages  assertion at every ack release
frame, and every unacknowledged frame is in a
slot or held by the peer
A used slot belongs to its peer's current         messages  invariant
session
A response is released by the peer only when the  messages  assertion at every ack of an open peer
block holds it
Held tags stay within the peer limit and are      reorder   invariants
never left behind the delivered sequence
At most one read and one write of a bank a cycle  reorder   assertion in every cycle
Every request ends and all buffers drain          messages  liveness, reduced run
Every channel can drain its requests              reorder   liveness, and stuttering deadlock check
================================================  ========  ==========================================

The liveness properties use rumur's ``liveness``, which requires that from
every reached state a state satisfying the property can be reached. In the
message model a ghost flag ``quiet`` can be set at any time, after which the
host issues nothing, software neither opens nor closes, and the links no
longer lose, duplicate or fail. The property is that a quiet state can always
reach a state in which every request has ended, no peer is resyncing or
aborting, and both sides' replay buffers are empty. Rumur's deadlock check is
off for the message model because a drained quiet state has no enabled rule.

Results
-------

Runs with 4 threads, rumur 2025.02.02, verifiers built with
``cc -O2 -mcx16``:

==============================  ==========  ===========  ========  ==========
run                             states      rules fired  time      result
==============================  ==========  ===========  ========  ==========
messages, invariants            7,744,504   58,409,828   87 s      no error
messages, liveness              187,264     1,109,108    6 s       no error
reorder, invariants, liveness   3,578,144   60,025,984   283 s     no error
==============================  ==========  ===========  ========  ==========

The reorder run is close to the five-minute limit of ``make model``, and a
slower machine can time out there. That counts as a failure.

These larger sizes were run and stopped at the time limit without an error:

==============================================  ===================  ========
configuration                                   states when stopped  time
==============================================  ===================  ========
messages, two peers, window 2, flight 2         over 120 million     290 s
messages, one peer, window 4, no flight limit   over 75 million      200 s
reorder, window 3, 2 tags, 1 per peer           over 33 million      270 s
==============================================  ===================  ========

What the models leave out
-------------------------

- Collisions between two peers of one channel (shared replay slots, shared
  tags seen from the link, head-of-line blocking) are not in the message
  model, because two peers did not finish. The reorder model covers two peers
  sharing the tag pool and the payload macro.
- The message model has one replay slot per port and a window of 2, so the
  unacknowledged-frame stall and a full window of selective acks are
  exercised only at that size.
- The liveness run of the message model has one frame in flight at a time,
  so it does not see reordering between the ports. The invariant run does.
- Bad requests, credits, the configuration ring, resets and the core-reset
  sweep are not modelled.
- The reorder model takes the sequencer's sends, aborts and opens as
  nondeterministic events between cycles, and does not model the timing of
  the piggyback answer or the starvation of a piggyback read by arrivals.
- The timers are not modelled, only the events they cause.
- The reorder model's pipeline has two stages. The RTL has five (pick, bank
  read, merge, decide, write), with a spacing rule between picks of one peer,
  spills of delivered frames into tags and a shared tag lookup, none of which
  the model contains.

Findings
--------

Re-ack of duplicates (message model)
  With duplicates making no ack owed, the liveness run fails. The block
  aborts the peer on response timeout while request 6 is still in its replay
  slot. After the error sweep the block's ACK frame goes to the east port,
  whose outbound link has failed. A resend of request 6 then reaches the
  peer, which answers it, and every copy of response 6 reaches the block as
  a duplicate. A duplicate changes nothing, so no new ack is owed and the
  response is never released. A real peer would
  abort the session at its retry limit. The same happens in the other
  direction to the block's own replay slots after a lost ACK frame. The rule,
  which the model checks with ``REACK_DUPLICATES`` and the RTL follows, is
  that a duplicate arrival (a request or RESYNC at the peer, a response at
  the block) makes an ack owed, exactly as a change of the expected sequence
  or map does. The bench case planned for it loses the last ACK frame of a
  burst with no further requests and checks that the peer's resend is
  answered by an ACK frame. It is not written yet.

Ack port after a one-way failure (message model, by reasoning)
  The same trace sends the block's ACK frame to a port whose outbound link
  is dead. If ACK frames always use the peer's current port, a re-ack would
  go the same way. The model lets an ACK frame use either port, so it does
  not check this. We propose that an ACK frame owed because of a duplicate
  uses the other port of the channel from the peer's previous ACK frame. The
  RTL does not do this. Its ACK frame uses the peer's current port and falls
  back to the other port only when that port's pending frame register is
  full, so the point stays open (see Known limitations in doc/spec.rst). The
  bench case planned for it fails the east outbound link of a peer with no
  requests pending and checks that its responses are released through the
  west port.

Bank read during write (reorder model)
  With ``FORWARD_BANK`` off the run fails within five cycles. A response of
  channel 1 arrives on the east half in two consecutive cycles. The first is
  delivered in stage B and writes the new expected sequence. The second reads
  the bank in the same cycle, and the macro returns the old value, so stage B
  delivers it again ("response without an outstanding request"). The RTL must
  forward the bank write of stage B to the arrival in stage B of the next
  cycle for the same channel. The RTL's longer pipeline forwards the
  write-backs of the two cycles before its decision and never picks a peer
  in the cycle after a pick of the same peer, for the same reason. The model
  does not check that pipeline.
  The bench case planned for it sends one response twice, on consecutive
  cycles of one half, and checks that the host receives it once.

Arrival behind unreleased held frames (reorder model)
  With ``HOLD_BEHIND_RELEASE`` off no violation is found at this size. The
  release of held frames lags by at most one cycle here, which is less than
  the two stages that a new in-order arrival needs. With 64 tags and four
  channels the release can lag further, and a bypassed arrival would then
  overtake a held frame, so the rule stays. The bench case planned for it
  holds several frames of two channels and then delivers the gap frames and
  the next in-order frames back to back.

Model errors met while writing
  Three early counterexamples were errors of the model, not of the protocol:
  the map shift after an in-order delivery checked the wrong bit, the check
  that a released response is held by the block did not allow for an abort,
  and a 4-value sequence space in the reorder model wrapped a stale arrival.
  They were fixed in the model and need no bench case.
