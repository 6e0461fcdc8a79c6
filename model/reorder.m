-- Cycle model of the reorder window pipeline for two channels.

-- SIZES
const
  CHANNELS: 2;             -- one peer per channel
  WINDOW: 2;               -- scaled from 32
  SEQ_MOD: 8;
  TAGS: 2;                 -- scaled from 64
  PEER_TAGS: 1;            -- held tags of one peer, scaled from 32
  FORWARD_BANK: true;      -- stage B sees the bank write of the cycle before
  HOLD_BEHIND_RELEASE: true;  -- an in-order arrival waits behind held frames not yet read out

-- TYPES
type
  channel_t: 0..CHANNELS-1;
  half_t: 0..1;            -- 0 west, 1 east
  seq_t: 0..SEQ_MOD-1;
  age_t: 0..SEQ_MOD-1;
  tag_t: 0..TAGS-1;
  count_t: 0..WINDOW;
  state_t: enum { OPEN, ABORTING, CLOSED };

  bank_rec: record
    expected: seq_t;
  end;

  stage_rec: record
    valid: boolean;
    channel: channel_t;
    session: boolean;
    seq: seq_t;
    read_expected: seq_t;  -- bank read data as captured
  end;

  tag_rec: record
    valid: boolean;
    channel: channel_t;
    seq: seq_t;
  end;

  peer_rec: record
    state: state_t;
    session: boolean;
    outstanding: count_t;  -- host view
    next: seq_t;           -- host view: next response sequence
    piggy: boolean;        -- piggyback read requested
  end;

-- STATE
var
  bank: array [channel_t] of bank_rec;
  stage_a: array [half_t] of stage_rec;
  stage_b: array [half_t] of stage_rec;
  tag: array [tag_t] of tag_rec;
  peer: array [channel_t] of peer_rec;

-- SEQUENCE ARITHMETIC
-- The send sequence of every channel is kept at 0 by rebasing, so the age
-- of a sequence is its distance behind the send sequence.
function age(x: seq_t): age_t;
begin
  return (SEQ_MOD - x) % SEQ_MOD;
end;

function shift(x: seq_t): seq_t;
begin
  return (x + SEQ_MOD - 1) % SEQ_MOD;
end;

procedure rebase(c: channel_t);
begin
  bank[c].expected := shift(bank[c].expected);
  if peer[c].outstanding > 0 then
    peer[c].next := shift(peer[c].next);
  end;
  for h: half_t do
    if stage_a[h].valid & stage_a[h].channel = c then
      stage_a[h].seq := shift(stage_a[h].seq);
    end;
    if stage_b[h].valid & stage_b[h].channel = c then
      stage_b[h].seq := shift(stage_b[h].seq);
      if !FORWARD_BANK then
        stage_b[h].read_expected := shift(stage_b[h].read_expected);
      end;
    end;
  end;
  for t: tag_t do
    if tag[t].valid & tag[t].channel = c then
      tag[t].seq := shift(tag[t].seq);
    end;
  end;
end;

-- TAG TABLE
function tag_count(c: channel_t): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if tag[t].valid & tag[t].channel = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function held(c: channel_t; s: seq_t): boolean;
begin
  return exists t: tag_t do tag[t].valid & tag[t].channel = c & tag[t].seq = s endexists;
end;

-- Held frames behind the expected sequence wait for a payload read.
function release_pending(c: channel_t): boolean;
begin
  return exists t: tag_t do
    tag[t].valid & tag[t].channel = c & age(tag[t].seq) > age(bank[c].expected)
  endexists;
end;

-- HOST CHECKS
procedure deliver(c: channel_t; s: seq_t);
begin
  assert peer[c].outstanding > 0 "response without an outstanding request";
  assert s = peer[c].next "response out of send order";
  peer[c].outstanding := peer[c].outstanding - 1;
  if peer[c].outstanding = 0 then
    undefine peer[c].next;
  else
    peer[c].next := (s + 1) % SEQ_MOD;
  end;
end;

-- START
startstate
begin
  for c: channel_t do
    bank[c].expected := 0;
    peer[c].state := OPEN;
    peer[c].session := false;
    peer[c].outstanding := 0;
    undefine peer[c].next;
    peer[c].piggy := false;
  end;
  for h: half_t do
    undefine stage_a[h];
    stage_a[h].valid := false;
    undefine stage_b[h];
    stage_b[h].valid := false;
  end;
  for t: tag_t do
    undefine tag[t];
    tag[t].valid := false;
  end;
end;

-- SEQUENCER
ruleset c: channel_t do
  rule "request sent"
    peer[c].state = OPEN & peer[c].outstanding < WINDOW
  ==>
  begin
    if peer[c].outstanding = 0 then
      peer[c].next := 0;
    end;
    peer[c].outstanding := peer[c].outstanding + 1;
    rebase(c);
  end;

  rule "piggyback request"
    !peer[c].piggy
  ==>
  begin
    peer[c].piggy := true;
  end;

  -- Abort frees the peer's tags at once; the error sweep runs in the cycles.
  rule "abort"
    peer[c].state = OPEN & peer[c].outstanding > 0
  ==>
  begin
    peer[c].state := ABORTING;
    for t: tag_t do
      if tag[t].valid & tag[t].channel = c then
        undefine tag[t];
        tag[t].valid := false;
      end;
    end;
  end;

  rule "open"
    peer[c].state = CLOSED
  ==>
  begin
    peer[c].state := OPEN;
    peer[c].session := !peer[c].session;
  end;
end;

-- ONE CLOCK CYCLE
-- Inputs: the frame that each half arbiter picks, as channel and age
-- (0 none, else channel and the age of the response's sequence). An age
-- one beyond the outstanding requests is a duplicate of a delivered response.
ruleset west_channel: channel_t; west_age: 0..WINDOW;
        east_channel: channel_t; east_age: 0..WINDOW do
  rule "cycle"
    (west_age <= peer[west_channel].outstanding + 1)
    & (east_age <= peer[east_channel].outstanding + 1)
    & (west_age = 0 | east_age = 0 | west_channel != east_channel)
    & (west_age != 0 | west_channel = 0)
    & (east_age != 0 | east_channel = 0)
  ==>
  var bank_reads: array [channel_t] of 0..4;
  var bank_writes: array [channel_t] of 0..4;
  var payload_busy: boolean;
  var old_bank: array [channel_t] of bank_rec;
  var entry: stage_rec;
  var s: seq_t;
  var free: tag_t;
  var found: boolean;
  var oldest: tag_t;
  begin
    for c: channel_t do
      bank_reads[c] := 0;
      bank_writes[c] := 0;
    end;
    payload_busy := false;
    old_bank := bank;

    -- PAYLOAD READ OF A RELEASED FRAME
    -- One frame a cycle, the oldest held frame behind the expected sequence.
    for c: channel_t do
      if !payload_busy & peer[c].state = OPEN & release_pending(c) then
        found := false;
        for t: tag_t do
          if tag[t].valid & tag[t].channel = c & age(tag[t].seq) > age(bank[c].expected) then
            if !found then
              oldest := t;
              found := true;
            elsif age(tag[t].seq) > age(tag[oldest].seq) then
              oldest := t;
            end;
          end;
        end;
        deliver(c, tag[oldest].seq);
        undefine tag[oldest];
        tag[oldest].valid := false;
        payload_busy := true;
      end;
    end;

    -- STAGE B: DECIDE AND WRITE BACK
    for h: half_t do
      entry := stage_b[h];
      if entry.valid then
        if entry.session = peer[entry.channel].session & peer[entry.channel].state = OPEN then
          if FORWARD_BANK then
            s := bank[entry.channel].expected;
          else
            s := entry.read_expected;
          end;

          if age(entry.seq) > age(s) then
            -- duplicate of a delivered response
          elsif entry.seq = s & !(HOLD_BEHIND_RELEASE & release_pending(entry.channel)) then
            -- in order: bypass, then skip every held frame that follows
            deliver(entry.channel, entry.seq);
            s := (s + 1) % SEQ_MOD;
            while held(entry.channel, s) do
              s := (s + 1) % SEQ_MOD;
            end;
            bank[entry.channel].expected := s;
            bank_writes[entry.channel] := bank_writes[entry.channel] + 1;
          elsif held(entry.channel, entry.seq) then
            -- duplicate of a held response
          elsif payload_busy | tag_count(entry.channel) >= PEER_TAGS
                | !(exists t: tag_t do !tag[t].valid endexists) then
            -- dropped without an ack
          else
            for t: tag_t do
              if !tag[t].valid then
                free := t;
              end;
            end;
            tag[free].valid := true;
            tag[free].channel := entry.channel;
            tag[free].seq := entry.seq;
            payload_busy := true;
            -- the ack map bit is written with the bank entry
            bank_writes[entry.channel] := bank_writes[entry.channel] + 1;
          end;
        end;
      end;
    end;

    -- ERROR SWEEP OF AN ABORTED PEER
    for c: channel_t do
      if peer[c].state = ABORTING then
        if peer[c].outstanding > 0 then
          deliver(c, peer[c].next);
        else
          bank[c].expected := 0;
          bank_writes[c] := bank_writes[c] + 1;
          peer[c].state := CLOSED;
        end;
      end;
    end;

    -- STAGE A TO STAGE B, BANK READ DATA
    for h: half_t do
      stage_b[h] := stage_a[h];
      if stage_b[h].valid & !FORWARD_BANK then
        stage_b[h].read_expected := old_bank[stage_b[h].channel].expected;
      end;
    end;

    -- NEW ARRIVALS, BANK READ ISSUED
    for h: half_t do
      undefine stage_a[h];
      stage_a[h].valid := false;
    end;
    if west_age != 0 then
      stage_a[0].valid := true;
      stage_a[0].channel := west_channel;
      stage_a[0].session := peer[west_channel].session;
      stage_a[0].seq := (SEQ_MOD - west_age) % SEQ_MOD;
      bank_reads[west_channel] := bank_reads[west_channel] + 1;
    end;
    if east_age != 0 then
      stage_a[1].valid := true;
      stage_a[1].channel := east_channel;
      stage_a[1].session := peer[east_channel].session;
      stage_a[1].seq := (SEQ_MOD - east_age) % SEQ_MOD;
      bank_reads[east_channel] := bank_reads[east_channel] + 1;
    end;

    -- PIGGYBACK READ IN A FREE CYCLE
    for c: channel_t do
      if peer[c].piggy & bank_reads[c] = 0 then
        bank_reads[c] := 1;
        peer[c].piggy := false;
      end;
    end;

    -- BANK PORTS
    for c: channel_t do
      assert bank_reads[c] <= 1 "two reads of one bank in one cycle";
      assert bank_writes[c] <= 1 "two writes of one bank in one cycle";
    end;
  end;
end;

-- INVARIANTS
invariant "held tags stay within the peer limit"
  forall c: channel_t do tag_count(c) <= PEER_TAGS endforall;

invariant "no held tag is lost"
  forall t: tag_t do
    tag[t].valid
    -> (peer[tag[t].channel].state = OPEN
        & age(tag[t].seq) >= 1
        & age(tag[t].seq) <= peer[tag[t].channel].outstanding)
  endforall;

invariant "expected sequence stays within the outstanding requests"
  forall c: channel_t do
    peer[c].state != OPEN | age(bank[c].expected) <= peer[c].outstanding
  endforall;

-- DEADLOCK
liveness "every channel can drain its requests"
  forall c: channel_t do peer[c].outstanding = 0 endforall;
