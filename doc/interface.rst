VETTORE-RMP interface
=====================

VETTORE-RMP joins four host NoC channels to eight 200GbE MAC client ports.
This note gives every port, beat format and register that a user or a
testbench sees, and the outcome wherever two requests meet on one peer, slot
or bank. Clocks, resets and the protocol rules are in the specification
(doc/spec.rst), which this note follows.

Sizes
-----

=====================  ======  ==============================================
parameter              value   meaning
=====================  ======  ==============================================
``CHANNELS``           4       host channels c = 0..3
``PORTS``              8       MAC ports p = 0..7; channel c uses c and c+4
``PEERS``              64      peers of each channel, 256 in all
``WINDOW``             32      unacknowledged or unanswered frames per peer
``SEQ_BITS``           16      sequence numbers, compared modulo 2^16
``SLOTS``              102     replay slots per port, 5 beats each
``EB_DEPTH``           8       rx elastic buffer entries (6 to 10, even)
``REQ_CREDITS``        8       request beats the host may have in flight
``RSP_CREDITS``        8       response beats the block may have in flight
``TX_CREDITS``         3       frames queued per partition; up_tx_credit returns
                               one when a queued frame starts to be sent
=====================  ======  ==============================================

Top-level ports
---------------

All buses of one kind are packed, channel or port 0 in the low bits
(``noc_req_data[256*c +: 256]``).

==========================  =====  ============  ===========================================
port                        dir    clock         function
==========================  =====  ============  ===========================================
``core_clk``                in     --            core clock, 960 ps
``tx_clk``                  in     --            MAC transmit clock, 960 ps, synchronous to core_clk
``rx_clk0`` .. ``rx_clk7``  in     --            recovered receive clock of each port
``reg_clk``                 in     --            register port clock, 10 ns
``scan_clk``                in     --            tester clock, shift mode only
``core_rst_n``              in     async         core reset, active low
``tx_rst_n``                in     async         transmit reset, active low
``rx_rst_n0`` .. ``7``      in     async         receive reset of each port, active low
``reg_rst_n``               in     async         register port reset, active low
``noc_req_valid[3:0]``      in     core_clk      request beat valid
``noc_req_data[1023:0]``    in     core_clk      request beat, 256 bits per channel
``noc_req_ready[3:0]``      out    core_clk      channel accepts beats (credits valid)
``noc_req_credit[3:0]``     out    core_clk      one request credit returned
``noc_rsp_valid[3:0]``      out    core_clk      response beat valid
``noc_rsp_data[1023:0]``    out    core_clk      response beat
``noc_rsp_credit[3:0]``     in     core_clk      one response credit returned by the host
``macP_tx_data[191:0]``     out    tx_clk        transmit beat of port P
``macP_tx_tag[1:0]``        out    tx_clk        beat tag of port P
``macP_rx_data[191:0]``     in     rx_clkP       receive beat of port P
``macP_rx_tag[1:0]``        in     rx_clkP       beat tag of port P
``macP_rx_error``           in     rx_clkP       frame check failed, valid with the end tag
``reg_req``                 in     reg_clk       register request (four-phase)
``reg_write``               in     reg_clk       1 for a write
``reg_addr[15:0]``          in     reg_clk       byte address
``reg_wdata[31:0]``         in     reg_clk       write data
``reg_ack``                 out    reg_clk       register acknowledge
``reg_rdata[31:0]``         out    reg_clk       read data, valid while reg_ack is high
``scan_mode``               in     static        test mode: scan_clk drives every flop
``scan_en``                 in     scan_clk      shift enable
``scan_in[39:0]``           in     scan_clk      chain inputs: 4p..4p+3 for u_portp, 32..39 the top's
``scan_out[39:0]``          out    scan_clk      chain outputs, numbered as scan_in
==========================  =====  ============  ===========================================

``P`` is 0 to 7 in the port names (``mac3_tx_data``). The scan ports are
declared in the RTL with ``scan_out`` tied low; the chains are stitched after
placement.

Host request channel
--------------------

A request is one header beat, followed for a store by two data beats (bytes
0 to 31, then 32 to 63). A beat is taken in every cycle in which
``noc_req_valid[c]`` is high. The channel uses credits instead of a ready
handshake:

- When ``noc_req_ready[c]`` rises, the host holds ``REQ_CREDITS`` credits.
  It spends one for each beat and regains one for each cycle in which
  ``noc_req_credit[c]`` is high.
- When ``noc_req_ready[c]`` falls (any reset of the core or transmit logic),
  the host's credits are void. Beats sent while it is low are discarded and
  return no credit.

Request header beat:

==========  ===========  =====================================================
bits        field        meaning
==========  ===========  =====================================================
[1:0]       opcode       0 read, 1 store; 2 and 3 are answered with an error
[3:2]       channel      must equal c, else the request is answered with an error
[9:4]       peer         peer of channel c
[49:10]     address      40-bit remote address
[255:50]    reserved     written as 0, ignored
==========  ===========  =====================================================

Host response channel
---------------------

A response is one header beat, followed for read data by two data beats. The
block sends a beat only while it holds a credit. It holds ``RSP_CREDITS``
credits when the core logic leaves reset and regains one for each cycle in
which ``noc_rsp_credit[c]`` is high. The host's response buffer is taken to be
empty at every core reset.

Response header beat:

==========  ===========  =====================================================
bits        field        meaning
==========  ===========  =====================================================
[1:0]       kind         0 read data (two beats follow), 1 store done, 2 error
[3:2]       channel      the request's channel; for a request whose channel
                         field is wrong, the channel on which it arrived
[9:4]       peer         the request's peer
[25:10]     sequence     the request's send sequence, 0 in the errors for a
                         bad request or a closed peer
[27:26]     cause        0 none, 1 peer closed, 2 peer aborted, 3 bad request
[28]        store        1 when the request was a store; 0 in the errors
                         that end the requests of an aborted peer
[255:29]    reserved     0
==========  ===========  =====================================================

Ordering seen by the host:

- The responses of one peer come in the order in which its requests were
  accepted, each exactly once.
- A bad request (opcode 2 or 3, or a wrong channel field) and a request for
  a closed peer are answered at once with an error carrying sequence 0.
  Their order against other peers' responses, and against outstanding
  responses of the peer a bad request names, is free. A bad request gets
  cause 3 whatever the state of the peer it names.
- A response with status 1 (error at the peer) ends its request as an error
  (kind 2) with cause 0, the request's sequence and store flag, and no data
  beats.
- Responses of different peers of one channel, and of different channels,
  have no order between them.

MAC ports
---------

Each port sends and receives 192-bit beats, one per cycle, with a tag:

=====  =========  =====================================
tag    name       meaning
=====  =========  =====================================
0      idle       no data
1      start      first beat of a frame
2      middle     any beat between start and end
3      end        last beat of a frame
=====  =========  =====================================

Frames are 3 beats (72 bytes, above the Ethernet minimum of 64 with the FCS)
or 5 beats (120 bytes). The transmitter leaves at least one idle beat after
every end beat, for the MAC's preamble, FCS and gap. A 5-beat frame therefore
takes 6 cycles and a 3-beat frame 4.

``macP_tx_data`` and ``macP_tx_tag`` come straight from flops on tx_clk beside
the pins, a cycle after the partition's own output register. They carry no
reset: during a core or transmit reset the partition drives idle beats, which
reach the pins one cycle later.

A received frame is discarded and counted in RX_DISCARD_COUNT when
``macP_rx_error`` is high on its end beat, when its ethertype is not 16'h88B5
or its channel field is not the port's channel, when its type is not
READ_RSP, STORE_RSP or ACK, or when its length is not 5 beats for READ_RSP
and 3 for the others. An end beat outside a frame is counted, and so is a
frame cut by a start beat inside it, which begins a new frame. A middle beat
outside a frame is ignored and not counted. The MAC addresses are not
checked. A frame cut by a reset is dropped and not counted, while bad frames
during the sweep are counted as at any time. After a reset, beats before the
first start beat are taken as the rest of a frame that the reset cut: dropped
and not counted.

Frame beat 0:

==========  ===========  =====================================================
bits        field        meaning
==========  ===========  =====================================================
[47:0]      destination  ``{40'h02524D5000, channel[1:0], peer[5:0]}``
[95:48]     source       ``{40'h02524D5080, 5'b0, port[2:0]}``
[111:96]    ethertype    16'h88B5
[115:112]   type         see below
[117:116]   channel      the peer's channel
[123:118]   peer         the peer
[131:124]   session      session of the peer, set at each re-open
[147:132]   sequence     the frame's sequence number
[163:148]   ack          cumulative ack: every frame below it was received
[164]       ack valid    ack and map are valid
[166:165]   status       responses: 0 done, 1 error at the peer
[191:167]   reserved     0
==========  ===========  =====================================================

Frame beat 1: ``[31:0]`` the selective-ack map (bit i: frame ack+1+i was
received), ``[71:32]`` the address of a request, ``[191:72]`` reserved 0.
Beats 2 to 4 of a 5-beat frame hold the 64-byte payload (beat 2 bits 0 to
191, beat 3 bits 192 to 383, beat 4 bits 384 to 511 in its bits [127:0]; its
bits [191:128] are 0). Beat 2 of a 3-beat frame is all zero.

=====  ============  ======  =====================================================
type   name          beats   use
=====  ============  ======  =====================================================
1      READ_REQ      3       read request; the peer answers with READ_RSP
2      STORE_REQ     5       store request; the peer answers with STORE_RSP
3      READ_RSP      5       read data, sequence of the request
4      STORE_RSP     3       store completion, sequence of the request
5      ACK           3       ack and map only; its sequence is 0
6      RESYNC        3       re-opens the peer: sequence is the new start,
                             session the new session; acked like a request
                             and answered by no response
=====  ============  ======  =====================================================

Each request frame (and RESYNC) carries its peer's next request sequence.
Every frame that VETTORE-RMP sends carries in ack and map the state of the
peer's responses: ack is the next response sequence the reorder window
expects, and map bit i is set when response ack+1+i is held. Every frame
that the peer sends carries the ack and map of VETTORE-RMP's request frames
in the same form. Frames and acks whose session differs from the peer's
current session are discarded.

Register port
-------------

The register port is a four-phase handshake on reg_clk. The host drives
``reg_write``, ``reg_addr`` and ``reg_wdata`` and then raises ``reg_req``. The
block performs the access and raises ``reg_ack``, with ``reg_rdata`` valid for
a read. The host lowers ``reg_req`` and the block lowers ``reg_ack``. Fields
must stay stable while ``reg_req`` is high. A read of an unused address
returns 0 and a write to it is ignored. Every address that the table does not
list, unaligned ones included, is unused.

==============  ======  =========  ==================================================
address         access  reset      register
==============  ======  =========  ==================================================
0x0000          RO      see text   ID: 0x524D5001
0x0004          RW      0          SCRATCH
0x0010          RW      1024       RETRY_TIMEOUT: core cycles from the last send
                                   of an unacknowledged frame to its resend, to
                                   which the scan adds up to about 105 and the
                                   port time of the resends queued ahead of it
                                   (16 bits)
0x0014          RW      8          RETRY_LIMIT: sends of one frame, the first
                                   included, after which the peer is aborted
                                   instead of a resend. 0 acts as 1 (4 bits)
0x0018          RW      16384      RESPONSE_TIMEOUT: core cycles that a peer's oldest
                                   unanswered request may wait (16 bits, at
                                   least 4)
0x001C          RW      32         ACK_DELAY: an ACK frame carries a peer's
                                   changed response state between 3 and 4 ticks
                                   of floor(ACK_DELAY/4) cycles (1 cycle for an
                                   ACK_DELAY below 4) after the change, unless a
                                   request frame has carried it (8 bits)
0x0020          RW      0          PEER_START: [15:0] start sequence and [23:16]
                                   session of the next open
0x0024          WO      --         PEER_CMD: [7:0] peer as {channel, peer},
                                   [9:8] command: 1 open, 2 close. Commands 0
                                   and 3, and a close of a closed or aborting
                                   peer, are ignored. Reads 0
0x0028          RW      0          PEER_SELECT: {channel, peer} that PEER_STATUS reads
0x002C          RO      --         PEER_STATUS: [1:0] state (0 closed, 1 resync,
                                   2 open, 3 aborting), [15:8] session,
                                   [31:16] next send sequence (S+1 from the
                                   open on)
0x0030          RO      0          DROP_COUNT: responses dropped by the reorder
                                   window without an ack (no free tag, 32 or
                                   more ahead of expected, or all four frame
                                   registers of the port taken)
0x0034          RO      0          ABORT_COUNT: aborts taken by the sequencer
0x1000+0x100p   RO      0          RESEND_COUNT of port p: every resend, counted
                                   when it is sent
0x1004+0x100p   RO      0          TIMEOUT_COUNT of port p: the resends among
                                   them that a timeout caused
0x1008+0x100p   RO      0          RX_DISCARD_COUNT of port p: received frames
                                   discarded (see MAC ports)
0x100C+0x100p   RO      102        SLOTS_FREE of port p
==============  ======  =========  ==================================================

A core reset sets every register to its reset value. A register reset alone
changes no register, because every register, SCRATCH included, is held in
core_clk flops. Counters are 32 bits, saturate at 0xFFFFFFFF and are cleared
only by the core reset. A write of RETRY_TIMEOUT or RETRY_LIMIT reaches each
partition in ring order and applies from the next scan of each slot, to frames
already sent as well.

Where requests meet
-------------------

========================================  ==================================================
case                                      outcome
========================================  ==================================================
Responses of one peer on both ports of    The two half arbiters never pick one channel in
its channel in one cycle                  the same cycle. A priority bit per channel
                                          decides which half goes first, and the other
                                          frame waits. A frame is also never picked in
                                          the cycle after a pick of its own peer.
An ack and a send on one peer in one      The send is numbered from the sequence before
cycle                                     the ack. The ack's update of the acknowledged
                                          sequence is queued and written in a later
                                          cycle of the bank, so a stall can end one or
                                          more cycles late.
Acks of one peer from both ports of its   The two records become one carrying the later
channel in one cycle (sequencer)          ack.
Own and partner record for one slot in    The engine applies the partner record first and
one cycle (replay engine)                 its own one cycle later. The second finds the
                                          slot free and does nothing.
An ack older than the acked sequence      The cumulative ack updates nothing. Its map still
                                          releases the slots it covers.
An ack for a slot that reached the        The ack releases the slot. A slot that is not
retry limit, before ``dn_abort``          released is freed by ``dn_abort``.
PEER_CMD open of a peer that is not       Ignored.
closed, or any PEER_CMD during the sweep
PEER_CMD close during traffic             The peer is aborted as for a retry limit. Every
                                          outstanding request ends with an error
                                          (cause 2).
A request for an aborting peer            It waits at the head of its channel until the
                                          peer is closed, and is then answered with an
                                          error (cause 1, sequence 0).
A response and its peer's abort           A response decided before the abort's bank
                                          write is delivered. A response held in a tag
                                          is freed by the abort and its request ends in
                                          an error. A later response is discarded. The
                                          host sees exactly one of a response or an
                                          error for each request.
A response of an old session after a      Discarded, and no ack is owed.
re-open
A duplicate response                      Discarded, and the peer owes an ack.
A response 32 or more ahead of expected,  Dropped without an ack and counted in DROP_COUNT.
or ahead of a gap with no free tag        The peer's replay sends it again.
A response whose port has all four frame  Dropped without an ack and counted in DROP_COUNT.
registers taken
Two responses ahead of their gaps         The lane offered the tag holds its response; the
decided in one cycle with one tag free    other is dropped and counted in DROP_COUNT.
A reorder bank wanted by several readers  Arrivals first, then the piggyback read, then
                                          the abort. A late piggyback read delays a frame
                                          by a cycle and loses nothing.
Two ports of one channel with free slots  The frame goes to the port with the smaller
                                          backlog. On a tie it goes to the peer's previous
                                          port, or the west port. A peer with an
                                          unacknowledged frame stays on that frame's port
                                          unless the backlogs differ by more than one.
The chosen port's pending frame           The other usable port of the channel takes the
register is full                          frame, ACK frames included.
A register write in progress at a core    It is held without ``reg_ack`` and performed
reset                                     when the reset ends, so it may take effect
                                          twice. PEER_CMD is the only write for which
                                          this differs from one write.
========================================  ==================================================

Partition ports (``rmp_port``)
------------------------------

The top drives ``dn_*`` and reads ``up_*``. Every ``dn_*`` input and ``up_*``
output is registered at the partition's pins.

==========================  =====  =========  ================================================
port                        dir    clock      function
==========================  =====  =========  ================================================
``core_clk``                in     --         core clock (muxed with scan_clk at the top)
``tx_clk``                  in     --         transmit clock (muxed with scan_clk at the top)
``rx_clk``                  in     --         the port's recovered clock
``core_rst_n``              in     async      raw core reset
``tx_rst_n``                in     async      raw transmit reset
``rx_rst_n``                in     async      raw receive reset of this port
``port_id[2:0]``            in     static     the port's number, tied at the top
``dn_frame_valid``          in     core_clk   frame beat from the sequencer
``dn_frame_last``           in     core_clk   last beat of the frame
``dn_frame_data[127:0]``    in     core_clk   frame beat
``up_tx_credit``            out    core_clk   one transmit queue entry freed
``up_slot_free``            out    core_clk   free replay slots exceed queued frames,
                                              ACK frames included
``dn_ack_valid``            in     core_clk   partner port's ack record
``dn_ack_peer[5:0]``        in     core_clk
``dn_ack_session[7:0]``     in     core_clk
``dn_ack_seq[15:0]``        in     core_clk
``dn_ack_map[31:0]``        in     core_clk
``up_ack_valid``            out    core_clk   this port's ack record; a frame with
                                              ack valid 0 gives no ack record
``up_ack_peer[5:0]``        out    core_clk
``up_ack_session[7:0]``     out    core_clk
``up_ack_seq[15:0]``        out    core_clk
``up_ack_map[31:0]``        out    core_clk
``up_frame_valid``          out    core_clk   response beat to the reorder window,
                                              checked whole frames only, no backpressure
``up_frame_last``           out    core_clk
``up_frame_data[127:0]``    out    core_clk
``dn_abort_valid``          in     core_clk   free every slot and queued frame of a
                                              peer; a resend of the peer may still
                                              start up to two cycles after
                                              dn_abort_* reaches the partition's pins
``dn_abort_peer[5:0]``      in     core_clk
``dn_abort_session[7:0]``   in     core_clk
``up_abort_valid``          out    core_clk   a frame of this peer reached the retry
                                              limit, one pulse per slot
``up_abort_peer[5:0]``      out    core_clk
``up_abort_session[7:0]``   out    core_clk
``dn_cfg_valid``            in     core_clk   configuration ring in
``dn_cfg_write``            in     core_clk
``dn_cfg_addr[15:0]``       in     core_clk
``dn_cfg_data[31:0]``       in     core_clk
``up_cfg_valid``            out    core_clk   configuration ring out
``up_cfg_write``            out    core_clk
``up_cfg_addr[15:0]``       out    core_clk
``up_cfg_data[31:0]``       out    core_clk
``mac_tx_data[191:0]``      out    tx_clk     MAC transmit beat
``mac_tx_tag[1:0]``         out    tx_clk
``mac_rx_data[191:0]``      in     rx_clk     MAC receive beat
``mac_rx_tag[1:0]``         in     rx_clk
``mac_rx_error``            in     rx_clk
``scan_mode``               in     static
``scan_en``                 in     scan_clk
``scan_in[3:0]``            in     scan_clk
``scan_out[3:0]``           out    scan_clk   tied low in the RTL
==========================  =====  =========  ================================================

A port serves one channel, ``port_id[1:0]``, so peers on these buses are 6
bits wide.

Partition frame beats, 128 bits. Beat 0 of every frame, down and up:

==========  ===========  =====================================================
bits        field        meaning
==========  ===========  =====================================================
[3:0]       type         the MAC frame type
[5:4]       channel
[11:6]      peer
[19:12]     session
[35:20]     sequence
[51:36]     ack          down only: piggyback ack
[52]        ack valid    down only
[84:53]     map          down only: piggyback map
[124:85]    address      down only: the request's address
[37:36]     status       up only: the response's status
==========  ===========  =====================================================

STORE_REQ down and READ_RSP up carry four more beats, payload bits
``[128*k +: 128]`` in beat k+1; every other type is one beat. Ack frames go
up only as ack records; RESYNC and ACK frames go down as one beat.

The configuration ring carries one transfer at a time from ``rmp_regs``
through the top's units and the eight partitions, in port order, and back
from ``u_port7`` through two band stages. A transfer is ``{valid, write, addr, data}`` for one cycle at each node, which
registers it before passing it on. A node whose address range matches updates
its register on a write and replaces ``data`` with the register's value on a
read. Every node also takes writes to RETRY_TIMEOUT and RETRY_LIMIT, so that
each partition holds its own copy. ``rmp_regs`` injects reads with ``data``
zero, so a read of an unused address returns 0.
