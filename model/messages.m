-- Message-level model of one host channel, its two ports and a remote peer.

-- SIZES
const
  PEERS: 1;
  PORTS: 2;                -- port 0 is the west port of the channel, 1 the east
  WINDOW: 2;               -- scaled from 32
  SEQ_MOD: 8;
  LIFETIME: 4;             -- oldest sequence value that may still be in flight, behind send
  SLOTS: 1;                -- replay slots per port
  LINK_DEPTH: 2;
  FLIGHT: 2;               -- frames on all four links together
  RETRY_LIMIT: 2;          -- sends of one frame
  TAGS: 2;                 -- held reorder tags
  REACK_DUPLICATES: true;  -- a duplicate arrival makes an ack owed on both sides

-- TYPES
type
  peer_t: scalarset(PEERS);
  session_t: scalarset(3);
  port_t: 0..PORTS-1;
  seq_t: 0..SEQ_MOD-1;
  age_t: 0..SEQ_MOD-1;
  offset_t: 0..WINDOW-1;   -- map bit i stands for sequence ack+1+i
  slot_t: 0..SLOTS-1;
  count_t: 0..WINDOW;
  kind_t: enum { REQ, RSP, ACK, RESYNC };
  state_t: enum { CLOSED, SYNCING, OPEN, ABORTING };
  map_t: array [offset_t] of boolean;

  frame_t: record
    kind: kind_t;
    peer: peer_t;
    session: session_t;
    seq: seq_t;
    ack_valid: boolean;
    ack: seq_t;
    map: map_t;
    data_session: session_t;   -- request identity, echoed as response data
    data_seq: seq_t;
  end;

  link_t: record
    count: 0..LINK_DEPTH;
    entry: array [0..LINK_DEPTH-1] of frame_t;
    dead: boolean;
  end;

  slot_rec: record
    used: boolean;
    kind: kind_t;
    peer: peer_t;
    session: session_t;
    seq: seq_t;
    sends: 1..RETRY_LIMIT;
  end;

  held_rec: record
    valid: boolean;
    data_session: session_t;
    data_seq: seq_t;
  end;

  peer_rec: record
    state: state_t;
    session: session_t;
    send: seq_t;               -- next request sequence
    acked: seq_t;              -- cumulative ack of request frames
    expected: seq_t;           -- reorder bank: next response sequence
    held: array [offset_t] of held_rec;
    owed: boolean;             -- ack owed to the peer
    abort_pending: array [port_t] of boolean;
  end;

  response_rec: record
    valid: boolean;
    seq: seq_t;
    data_session: session_t;
    data_seq: seq_t;
  end;

  remote_rec: record
    session: session_t;
    expected: seq_t;           -- next request sequence
    got: map_t;
    response: array [offset_t] of response_rec;   -- indexed by sequence modulo WINDOW
    owed: boolean;
  end;

  host_rec: record
    outstanding: count_t;
    next: seq_t;               -- sequence of the oldest unanswered request
    session: session_t;
  end;

-- STATE
var
  peer: array [peer_t] of peer_rec;
  remote: array [peer_t] of remote_rec;
  host: array [peer_t] of host_rec;
  slot: array [port_t] of array [slot_t] of slot_rec;
  outbound: array [port_t] of link_t;    -- block to peer
  inbound: array [port_t] of link_t;     -- peer to block
  head_valid: boolean;
  head_peer: peer_t;
  failed: boolean;
  quiet: boolean;

-- SEQUENCE ARITHMETIC
-- Every sequence value in the system lies at most LIFETIME behind the peer's
-- send sequence, so comparing ages is exact in an 8-value space.
function age(p: peer_t; x: seq_t): age_t;
begin
  return (peer[p].send + SEQ_MOD - x) % SEQ_MOD;
end;

function next_seq(x: seq_t): seq_t;
begin
  return (x + 1) % SEQ_MOD;
end;

function tags_used(): 0..2*WINDOW;
var n: 0..2*WINDOW;
begin
  n := 0;
  for p: peer_t do
    for i: offset_t do
      if peer[p].held[i].valid then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function remote_has(p: peer_t; x: seq_t): boolean;
var distance: age_t;
begin
  if remote[p].session != peer[p].session then
    return false;
  end;
  if age(p, x) > age(p, remote[p].expected) then
    return true;
  end;
  distance := age(p, remote[p].expected) - age(p, x);
  if distance = 0 | distance > WINDOW then
    return false;
  end;
  return remote[p].got[distance - 1];
end;

-- LINKS
function in_flight(): 0..4*LINK_DEPTH;
var n: 0..4*LINK_DEPTH;
begin
  n := 0;
  for q: port_t do
    n := n + outbound[q].count + inbound[q].count;
  end;
  return n;
end;

function room(l: link_t): boolean;
begin
  return l.dead | (l.count < LINK_DEPTH & in_flight() < FLIGHT);
end;

procedure push(var l: link_t; f: frame_t);
begin
  if !l.dead then
    assert l.count < LINK_DEPTH "push into a full link";
    l.entry[l.count] := f;
    l.count := l.count + 1;
  end;
end;

procedure pop(var l: link_t);
begin
  for i: 0..LINK_DEPTH-1 do
    if i < LINK_DEPTH - 1 then
      l.entry[i] := l.entry[i + 1];
    end;
  end;
  undefine l.entry[LINK_DEPTH - 1];
  l.count := l.count - 1;
end;

function link_holds_session(p: peer_t; s: session_t): boolean;
begin
  for q: port_t do
    for i := 0 to LINK_DEPTH - 1 do
      if i < outbound[q].count then
        if outbound[q].entry[i].peer = p & outbound[q].entry[i].session = s then
          return true;
        end;
      end;
      if i < inbound[q].count then
        if inbound[q].entry[i].peer = p & inbound[q].entry[i].session = s then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- A new send must not push any live field of the peer past LIFETIME.
function frame_fresh(p: peer_t; f: frame_t): boolean;
var limit: age_t;
begin
  limit := LIFETIME - 1;
  if f.peer != p | f.session != peer[p].session then
    return true;
  end;
  if f.kind != ACK & age(p, f.seq) > limit then
    return false;
  end;
  if f.ack_valid & age(p, f.ack) > limit then
    return false;
  end;
  if (f.kind = REQ | f.kind = RSP) & age(p, f.data_seq) > limit then
    return false;
  end;
  return true;
end;

function send_keeps_lifetime(p: peer_t): boolean;
begin
  for q: port_t do
    for i := 0 to LINK_DEPTH - 1 do
      if i < outbound[q].count then
        if !frame_fresh(p, outbound[q].entry[i]) then
          return false;
        end;
      end;
      if i < inbound[q].count then
        if !frame_fresh(p, inbound[q].entry[i]) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- SEQUENCE REBASE
-- Every sequence value of a peer is moved so that its send sequence is 0.
-- Comparisons only use differences, so this keeps the behaviour and
-- removes the sixteen rotations of each state.
function shift(x: seq_t; d: seq_t): seq_t;
begin
  return (x + SEQ_MOD - d) % SEQ_MOD;
end;

procedure shift_frame(var f: frame_t; p: peer_t; d: seq_t);
begin
  if f.peer = p & f.session = peer[p].session then
    if f.kind != ACK then
      f.seq := shift(f.seq, d);
    end;
    if f.ack_valid then
      f.ack := shift(f.ack, d);
    end;
    if f.kind = REQ | f.kind = RSP then
      f.data_seq := shift(f.data_seq, d);
    end;
  end;
end;

procedure rebase(p: peer_t);
var d: seq_t;
var moved: array [offset_t] of response_rec;
begin
  d := peer[p].send;
  peer[p].send := 0;
  peer[p].acked := shift(peer[p].acked, d);
  peer[p].expected := shift(peer[p].expected, d);
  for i: offset_t do
    if peer[p].held[i].valid then
      peer[p].held[i].data_seq := shift(peer[p].held[i].data_seq, d);
    end;
  end;
  if host[p].outstanding > 0 then
    host[p].next := shift(host[p].next, d);
  end;

  for q: port_t do
    for s: slot_t do
      if slot[q][s].used then
        if slot[q][s].peer = p then
          slot[q][s].seq := shift(slot[q][s].seq, d);
        end;
      end;
    end;
    for i: 0..LINK_DEPTH-1 do
      if i < outbound[q].count then
        shift_frame(outbound[q].entry[i], p, d);
      end;
      if i < inbound[q].count then
        shift_frame(inbound[q].entry[i], p, d);
      end;
    end;
  end;

  if remote[p].session != peer[p].session then
    return;
  end;
  remote[p].expected := shift(remote[p].expected, d);
  for i: offset_t do
    undefine moved[i];
    moved[i].valid := false;
  end;
  for i: offset_t do
    if remote[p].response[i].valid then
      moved[shift(remote[p].response[i].seq, d) % WINDOW] := remote[p].response[i];
      moved[shift(remote[p].response[i].seq, d) % WINDOW].seq := shift(remote[p].response[i].seq, d);
      moved[shift(remote[p].response[i].seq, d) % WINDOW].data_seq := shift(remote[p].response[i].data_seq, d);
    end;
  end;
  remote[p].response := moved;
end;

-- SESSION CHANGE
-- Once the block leaves a session, every frame and peer state of that
-- session can only be discarded, so their sequence fields are dropped.
procedure retire_frame(var f: frame_t; p: peer_t);
begin
  if f.peer = p & f.session != peer[p].session then
    undefine f.seq;
    undefine f.ack;
    undefine f.map;
    undefine f.data_session;
    undefine f.data_seq;
    f.ack_valid := false;
  end;
end;

procedure retire_session(p: peer_t);
begin
  for q: port_t do
    for i: 0..LINK_DEPTH-1 do
      if i < outbound[q].count then
        retire_frame(outbound[q].entry[i], p);
      end;
      if i < inbound[q].count then
        retire_frame(inbound[q].entry[i], p);
      end;
    end;
  end;
  if remote[p].session != peer[p].session then
    undefine remote[p].expected;
    for i: offset_t do
      remote[p].got[i] := false;
      undefine remote[p].response[i];
      remote[p].response[i].valid := false;
    end;
    remote[p].owed := false;
  end;
end;

-- HOST CHECKS
procedure host_response(p: peer_t; seq: seq_t; data_session: session_t; data_seq: seq_t);
begin
  assert host[p].outstanding > 0 "response without an outstanding request";
  assert seq = host[p].next "response out of send order";
  assert data_session = host[p].session & data_seq = seq "response carries another request's data";
  host[p].outstanding := host[p].outstanding - 1;
  if host[p].outstanding = 0 then
    undefine host[p].next;
    undefine host[p].session;
  else
    host[p].next := next_seq(seq);
  end;
end;

procedure host_error(p: peer_t; seq: seq_t);
begin
  assert host[p].outstanding > 0 "error without an outstanding request";
  assert seq = host[p].next "error out of send order";
  host[p].outstanding := host[p].outstanding - 1;
  if host[p].outstanding = 0 then
    undefine host[p].next;
    undefine host[p].session;
  else
    host[p].next := next_seq(seq);
  end;
end;

-- REORDER WINDOW
procedure advance_expected(p: peer_t);
begin
  peer[p].expected := next_seq(peer[p].expected);
  for i := 0 to WINDOW - 2 do
    peer[p].held[i] := peer[p].held[i + 1];
  end;
  peer[p].held[WINDOW - 1].valid := false;
  undefine peer[p].held[WINDOW - 1].data_session;
  undefine peer[p].held[WINDOW - 1].data_seq;
  peer[p].owed := true;
end;

procedure free_held(p: peer_t);
begin
  for i: offset_t do
    peer[p].held[i].valid := false;
    undefine peer[p].held[i].data_session;
    undefine peer[p].held[i].data_seq;
  end;
end;

procedure accept_response(p: peer_t; f: frame_t);
var offset: age_t;
var carry: held_rec;
begin
  if peer[p].state = ABORTING then
    return;
  end;

  -- duplicate of a delivered response
  if age(p, f.seq) > age(p, peer[p].expected) then
    if REACK_DUPLICATES then
      peer[p].owed := true;
    end;
    return;
  end;

  assert age(p, f.seq) > 0 "response to a request that was never sent";
  offset := age(p, peer[p].expected) - age(p, f.seq);

  -- in order, bypass the payload store
  if offset = 0 then
    host_response(p, f.seq, f.data_session, f.data_seq);
    carry := peer[p].held[0];
    advance_expected(p);
    while carry.valid do
      host_response(p, peer[p].expected, carry.data_session, carry.data_seq);
      carry := peer[p].held[0];
      advance_expected(p);
    end;
    return;
  end;

  -- ahead of a gap
  if peer[p].held[offset - 1].valid then
    if REACK_DUPLICATES then
      peer[p].owed := true;
    end;
  elsif tags_used() < TAGS then
    peer[p].held[offset - 1].valid := true;
    peer[p].held[offset - 1].data_session := f.data_session;
    peer[p].held[offset - 1].data_seq := f.data_seq;
    peer[p].owed := true;
  end;
end;

-- ACK RECORDS AT THE BLOCK
-- One record reaches both engines of the channel and the sequencer.
procedure apply_ack(p: peer_t; ack: seq_t; map: map_t);
var ack_age: age_t;
var slot_age: age_t;
begin
  ack_age := age(p, ack);
  assert ack_age <= LIFETIME "ack outside the sequence lifetime";

  if ack_age < age(p, peer[p].acked) then
    peer[p].acked := ack;
  end;

  for q: port_t do
    for s: slot_t do
      if slot[q][s].used then
        if slot[q][s].peer = p & slot[q][s].session = peer[p].session then
          slot_age := age(p, slot[q][s].seq);
          if slot_age > ack_age | (ack_age - slot_age >= 1 & ack_age - slot_age <= WINDOW & map[ack_age - slot_age - 1]) then
            -- ownership: the peer must really hold the frame
            assert remote_has(p, slot[q][s].seq) "slot released before the peer received its frame";
            undefine slot[q][s];
            slot[q][s].used := false;
          end;
        end;
      end;
    end;
  end;

  if peer[p].state = SYNCING & peer[p].acked = peer[p].send then
    peer[p].state := OPEN;
  end;
end;

procedure block_receive(f: frame_t);
var p: peer_t;
begin
  p := f.peer;
  assert f.kind = RSP | f.kind = ACK "request frame received from a peer";
  if f.session != peer[p].session then
    return;
  end;
  if f.ack_valid then
    apply_ack(p, f.ack, f.map);
  end;
  if f.kind = RSP then
    accept_response(p, f);
  end;
end;

-- REMOTE PEER
procedure remote_ack(p: peer_t; ack: seq_t; map: map_t);
var ack_age: age_t;
var entry_age: age_t;
begin
  ack_age := age(p, ack);
  assert ack_age <= LIFETIME "response ack outside the sequence lifetime";
  for i: offset_t do
    if remote[p].response[i].valid then
      entry_age := age(p, remote[p].response[i].seq);
      if entry_age > ack_age | (ack_age - entry_age >= 1 & ack_age - entry_age <= WINDOW & map[ack_age - entry_age - 1]) then
        -- an abort drops held responses, so only an open peer is checked
        if peer[p].state = OPEN then
          assert entry_age > age(p, peer[p].expected)
               | (age(p, peer[p].expected) - entry_age >= 1 & peer[p].held[age(p, peer[p].expected) - entry_age - 1].valid)
               "response released before the block received it";
        end;
        undefine remote[p].response[i];
        remote[p].response[i].valid := false;
      end;
    end;
  end;
end;

procedure remote_advance(p: peer_t);
begin
  remote[p].expected := next_seq(remote[p].expected);
  for i := 0 to WINDOW - 2 do
    remote[p].got[i] := remote[p].got[i + 1];
  end;
  remote[p].got[WINDOW - 1] := false;
end;

procedure remote_request(p: peer_t; f: frame_t);
var offset: age_t;
var carry: boolean;
var index: offset_t;
begin
  -- duplicate of a received request
  if age(p, f.seq) > age(p, remote[p].expected) then
    if REACK_DUPLICATES then
      remote[p].owed := true;
    end;
    return;
  end;

  offset := age(p, remote[p].expected) - age(p, f.seq);
  assert offset < WINDOW "request beyond the peer's window";
  if offset > 0 then
    if remote[p].got[offset - 1] then
      if REACK_DUPLICATES then
        remote[p].owed := true;
      end;
      return;
    end;
  end;

  -- no room for the response, drop without an ack
  index := f.seq % WINDOW;
  if remote[p].response[index].valid then
    return;
  end;

  remote[p].response[index].valid := true;
  remote[p].response[index].seq := f.seq;
  remote[p].response[index].data_session := f.data_session;
  remote[p].response[index].data_seq := f.data_seq;
  if offset = 0 then
    carry := remote[p].got[0];
    remote_advance(p);
    while carry do
      carry := remote[p].got[0];
      remote_advance(p);
    end;
  else
    remote[p].got[offset - 1] := true;
  end;
  remote[p].owed := true;
end;

procedure remote_receive(f: frame_t);
var p: peer_t;
begin
  p := f.peer;
  assert f.kind = REQ | f.kind = RESYNC | f.kind = ACK "response frame received by the peer";

  -- a session that the block has left is followed by its number only
  if f.session != peer[p].session then
    if f.kind = RESYNC then
      remote[p].session := f.session;
      retire_session(p);
    end;
    return;
  end;

  -- resync of a new session
  if f.kind = RESYNC & f.session != remote[p].session then
    remote[p].session := f.session;
    remote[p].expected := next_seq(f.seq);
    for i: offset_t do
      remote[p].got[i] := false;
      undefine remote[p].response[i];
      remote[p].response[i].valid := false;
    end;
    remote[p].owed := true;
    return;
  end;

  if f.session != remote[p].session then
    return;
  end;
  if f.ack_valid then
    remote_ack(p, f.ack, f.map);
  end;
  if f.kind = REQ then
    remote_request(p, f);
  elsif f.kind = RESYNC & REACK_DUPLICATES then
    remote[p].owed := true;
  end;
end;

-- ABORT
procedure start_abort(p: peer_t);
begin
  peer[p].state := ABORTING;
  free_held(p);
  for q: port_t do
    peer[p].abort_pending[q] := true;
  end;
end;

-- START
startstate
begin
  for p: peer_t do
    undefine peer[p];
    peer[p].state := CLOSED;
    peer[p].send := 0;
    peer[p].acked := 0;
    peer[p].expected := 0;
    free_held(p);
    peer[p].owed := false;
    for q: port_t do
      peer[p].abort_pending[q] := false;
    end;

    undefine remote[p];
    remote[p].expected := 0;
    for i: offset_t do
      remote[p].got[i] := false;
      remote[p].response[i].valid := false;
    end;
    remote[p].owed := false;

    undefine host[p];
    host[p].outstanding := 0;
  end;

  -- both sides start in one session, with every peer closed
  for s: session_t do
    for p: peer_t do
      peer[p].session := s;
      remote[p].session := s;
    end;
  end;

  for q: port_t do
    for s: slot_t do
      undefine slot[q][s];
      slot[q][s].used := false;
    end;
    undefine outbound[q];
    outbound[q].count := 0;
    outbound[q].dead := false;
    undefine inbound[q];
    inbound[q].count := 0;
    inbound[q].dead := false;
  end;

  head_valid := false;
  undefine head_peer;
  failed := false;
  quiet := false;
end;

-- HOST
ruleset p: peer_t do
  rule "host request"
    !quiet & !head_valid
  ==>
  begin
    head_valid := true;
    head_peer := p;
  end;
end;

rule "closed peer answered at once"
  head_valid & peer[head_peer].state = CLOSED
==>
begin
  assert host[head_peer].outstanding = 0 "error for a closed peer ahead of its responses";
  head_valid := false;
  undefine head_peer;
end;

-- SEQUENCER
ruleset q: port_t do
  rule "send request"
    head_valid
    & peer[head_peer].state = OPEN
    & (peer[head_peer].send + SEQ_MOD - peer[head_peer].acked) % SEQ_MOD < WINDOW
    & (peer[head_peer].send + SEQ_MOD - peer[head_peer].expected) % SEQ_MOD < WINDOW
    & exists s: slot_t do !slot[q][s].used endexists
    & room(outbound[q])
    & send_keeps_lifetime(head_peer)
  ==>
  var p: peer_t;
  var f: frame_t;
  var free: slot_t;
  begin
    p := head_peer;
    for s: slot_t do
      if !slot[q][s].used then
        free := s;
      end;
    end;

    f.kind := REQ;
    f.peer := p;
    f.session := peer[p].session;
    f.seq := peer[p].send;
    f.ack_valid := true;
    f.ack := peer[p].expected;
    for i: offset_t do
      f.map[i] := peer[p].held[i].valid;
    end;
    f.data_session := peer[p].session;
    f.data_seq := peer[p].send;
    push(outbound[q], f);

    slot[q][free].used := true;
    slot[q][free].kind := REQ;
    slot[q][free].peer := p;
    slot[q][free].session := f.session;
    slot[q][free].seq := f.seq;
    slot[q][free].sends := 1;

    if host[p].outstanding = 0 then
      host[p].next := f.seq;
      host[p].session := f.session;
    end;
    host[p].outstanding := host[p].outstanding + 1;
    peer[p].send := next_seq(peer[p].send);
    peer[p].owed := false;
    head_valid := false;
    undefine head_peer;
    rebase(p);
  end;
end;

-- The send time of an ack frame is free, which covers the ACK_DELAY timer.
ruleset p: peer_t; q: port_t do
  rule "send ack frame"
    peer[p].owed & room(outbound[q])
  ==>
  var f: frame_t;
  begin
    undefine f;
    f.kind := ACK;
    f.peer := p;
    f.session := peer[p].session;
    f.ack_valid := true;
    f.ack := peer[p].expected;
    for i: offset_t do
      f.map[i] := peer[p].held[i].valid;
    end;
    push(outbound[q], f);
    peer[p].owed := false;
  end;
end;

-- Software picks a start sequence equal to the old send sequence and a
-- session that no frame in flight and no peer state still carries.
ruleset p: peer_t; n: session_t do
  rule "open peer"
    !quiet
    & peer[p].state = CLOSED
    & n != peer[p].session
    & n != remote[p].session
    & !link_holds_session(p, n)
    & exists s: slot_t do !slot[0][s].used endexists
    & room(outbound[0])
  ==>
  var f: frame_t;
  var free: slot_t;
  var start: seq_t;
  begin
    for s: slot_t do
      if !slot[0][s].used then
        free := s;
      end;
    end;
    start := peer[p].send;

    peer[p].state := SYNCING;
    peer[p].session := n;
    peer[p].acked := start;
    peer[p].send := next_seq(start);
    peer[p].expected := next_seq(start);
    free_held(p);
    peer[p].owed := false;
    retire_session(p);

    undefine f;
    f.kind := RESYNC;
    f.peer := p;
    f.session := n;
    f.seq := start;
    f.ack_valid := true;
    f.ack := peer[p].expected;
    for i: offset_t do
      f.map[i] := false;
    end;
    push(outbound[0], f);

    slot[0][free].used := true;
    slot[0][free].kind := RESYNC;
    slot[0][free].peer := p;
    slot[0][free].session := n;
    slot[0][free].seq := start;
    slot[0][free].sends := 1;
    rebase(p);
  end;
end;

-- REPLAY ENGINES
-- A resend may happen at any time, which covers both the timeout and the
-- per-port missing-frame rule.
ruleset q: port_t; s: slot_t do
  rule "resend"
    slot[q][s].used & slot[q][s].sends < RETRY_LIMIT & room(outbound[q])
  ==>
  var f: frame_t;
  begin
    undefine f;
    f.kind := slot[q][s].kind;
    f.peer := slot[q][s].peer;
    f.session := slot[q][s].session;
    f.seq := slot[q][s].seq;
    f.ack_valid := false;
    if f.kind = REQ then
      f.data_session := f.session;
      f.data_seq := f.seq;
    end;
    push(outbound[q], f);
    slot[q][s].sends := slot[q][s].sends + 1;
  end;

  rule "retry limit"
    slot[q][s].used
    & slot[q][s].sends = RETRY_LIMIT
    & (peer[slot[q][s].peer].state = OPEN | peer[slot[q][s].peer].state = SYNCING)
  ==>
  begin
    assert slot[q][s].session = peer[slot[q][s].peer].session "retry limit on a slot of an old session";
    start_abort(slot[q][s].peer);
  end;
end;

ruleset p: peer_t; q: port_t do
  rule "port frees aborted peer"
    peer[p].abort_pending[q]
  ==>
  begin
    for s: slot_t do
      if slot[q][s].used then
        if slot[q][s].peer = p & slot[q][s].session = peer[p].session then
          undefine slot[q][s];
          slot[q][s].used := false;
        end;
      end;
    end;
    peer[p].abort_pending[q] := false;
  end;
end;

-- ABORT AND CLOSE
ruleset p: peer_t do
  rule "response timeout"
    peer[p].state = OPEN & peer[p].expected != peer[p].send
  ==>
  begin
    start_abort(p);
  end;

  rule "close command"
    !quiet & (peer[p].state = OPEN | peer[p].state = SYNCING)
  ==>
  begin
    start_abort(p);
  end;

  rule "abort error"
    peer[p].state = ABORTING & peer[p].expected != peer[p].send
  ==>
  begin
    host_error(p, peer[p].expected);
    advance_expected(p);
  end;

  rule "abort done"
    peer[p].state = ABORTING
    & peer[p].expected = peer[p].send
    & forall q: port_t do !peer[p].abort_pending[q] endforall
  ==>
  begin
    peer[p].state := CLOSED;
  end;
end;

-- REMOTE PEER SENDS
ruleset p: peer_t; i: offset_t; q: port_t do
  rule "peer sends response"
    remote[p].session = peer[p].session & remote[p].response[i].valid & room(inbound[q])
  ==>
  var f: frame_t;
  begin
    f.kind := RSP;
    f.peer := p;
    f.session := remote[p].session;
    f.seq := remote[p].response[i].seq;
    f.ack_valid := true;
    f.ack := remote[p].expected;
    f.map := remote[p].got;
    f.data_session := remote[p].response[i].data_session;
    f.data_seq := remote[p].response[i].data_seq;
    push(inbound[q], f);
    remote[p].owed := false;
  end;
end;

ruleset p: peer_t; q: port_t do
  rule "peer sends ack frame"
    remote[p].session = peer[p].session & remote[p].owed & room(inbound[q])
  ==>
  var f: frame_t;
  begin
    undefine f;
    f.kind := ACK;
    f.peer := p;
    f.session := remote[p].session;
    f.ack_valid := true;
    f.ack := remote[p].expected;
    f.map := remote[p].got;
    push(inbound[q], f);
    remote[p].owed := false;
  end;
end;

-- LINK DELIVERY, LOSS, DUPLICATION AND FAILURE
-- Loss and duplication act on the head of a link, which gives every
-- delivered sequence that loss anywhere in the queue would give.
ruleset q: port_t do
  rule "deliver to peer"
    outbound[q].count > 0
  ==>
  var f: frame_t;
  begin
    f := outbound[q].entry[0];
    pop(outbound[q]);
    remote_receive(f);
  end;

  rule "duplicate to peer"
    !quiet & outbound[q].count > 0
  ==>
  begin
    remote_receive(outbound[q].entry[0]);
  end;

  rule "lose to peer"
    !quiet & outbound[q].count > 0
  ==>
  begin
    pop(outbound[q]);
  end;

  rule "deliver to block"
    inbound[q].count > 0
  ==>
  var f: frame_t;
  begin
    f := inbound[q].entry[0];
    pop(inbound[q]);
    block_receive(f);
  end;

  rule "duplicate to block"
    !quiet & inbound[q].count > 0
  ==>
  begin
    block_receive(inbound[q].entry[0]);
  end;

  rule "lose to block"
    !quiet & inbound[q].count > 0
  ==>
  begin
    pop(inbound[q]);
  end;

  rule "outbound link fails"
    !quiet & !failed & q = PORTS - 1
  ==>
  begin
    undefine outbound[q].entry;
    outbound[q].count := 0;
    outbound[q].dead := true;
    failed := true;
  end;

  rule "inbound link fails"
    !quiet & !failed & q = PORTS - 1
  ==>
  begin
    undefine inbound[q].entry;
    inbound[q].count := 0;
    inbound[q].dead := true;
    failed := true;
  end;
end;

-- From here on the host, software and the links stop misbehaving.
rule "environment goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- INVARIANTS
invariant "slot belongs to the peer's current session"
  forall q: port_t do forall s: slot_t do
    slot[q][s].used -> slot[q][s].session = peer[slot[q][s].peer].session
  endforall endforall;

invariant "unacknowledged frames stay in the replay buffers"
  forall p: peer_t do
    (peer[p].state = OPEN | peer[p].state = SYNCING)
    -> forall k: 0..WINDOW-1 do
         (k < (peer[p].send + SEQ_MOD - peer[p].acked) % SEQ_MOD)
         -> (remote_has(p, (peer[p].acked + k) % SEQ_MOD)
             | exists q: port_t do exists s: slot_t do
                 slot[q][s].used & slot[q][s].peer = p
                 & slot[q][s].seq = (peer[p].acked + k) % SEQ_MOD
               endexists endexists)
       endforall
  endforall;

invariant "outstanding requests stay within the window"
  forall p: peer_t do
    host[p].outstanding = 0
    | (host[p].session = peer[p].session
       & (peer[p].send + SEQ_MOD - host[p].next) % SEQ_MOD = host[p].outstanding)
  endforall;

-- DEADLOCK
liveness "every request ends and every replay buffer drains"
  quiet ->
  (!head_valid
   & forall p: peer_t do
       host[p].outstanding = 0
       & (peer[p].state = OPEN | peer[p].state = CLOSED)
       & forall i: offset_t do !remote[p].response[i].valid endforall
     endforall
   & forall q: port_t do forall s: slot_t do !slot[q][s].used endforall endforall);
