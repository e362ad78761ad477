-- Jesi-RXB retry messages

const
  SEQ_MOD: 8;
  HALF: SEQ_MOD / 2;
  REPLAY_DEPTH: 3;
  FORWARD_DEPTH: 2;
  REVERSE_DEPTH: 2;
  PIPE_DEPTH: 2;

type
  Seq: 0..SEQ_MOD-1;
  Held: 0..REPLAY_DEPTH;
  Class: enum { IN_ORDER, GAP, DUPLICATE, BAD_CHECK };
  Outcome: enum { GOOD, ILLEGAL_LENGTH, CRC_ERROR, REFUSED, ABORTED };
  Fate: enum { PENDING, ACCEPTED, EXCUSED };

  Message: record
    nack: boolean;
    seq: Seq;
  end;

  Report: record
    seq: Seq;
    class: Class;
  end;

-- Numbers are kept relative to the partner's oldest held frame, which is
-- always 0. Every release turns all stored numbers back by the count
-- released, so states that differ only by a rotation are stored once.
var
  -- partner
  held: Held;
  sent: Held;

  -- links
  forward: array [0..FORWARD_DEPTH-1] of Seq;
  forward_count: 0..FORWARD_DEPTH;
  reverse: array [0..REVERSE_DEPTH-1] of Message;
  reverse_count: 0..REVERSE_DEPTH;

  -- partition sequence check
  partition_synced: boolean;
  partition_expected: Seq;
  pipe: array [0..PIPE_DEPTH-1] of Report;
  pipe_count: 0..PIPE_DEPTH;
  rewind_pending: boolean;
  rewind_seq: Seq;

  -- engine retry state
  synced: boolean;
  expected: Seq;
  waiting: boolean;
  nacked: Seq;

  -- checker state
  fate: array [Seq] of Fate;
  have_last: boolean;
  last_accepted: Seq;
  lossless: boolean;

function distance(a: Seq; b: Seq): Seq;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function is_held(s: Seq): boolean;
begin
  return s < held;
end;

-- Link queues

procedure forward_pop();
begin
  for i := 0 to FORWARD_DEPTH - 2 do
    if isundefined(forward[i + 1]) then
      undefine forward[i];
    else
      forward[i] := forward[i + 1];
    endif;
  end;
  undefine forward[FORWARD_DEPTH - 1];
  forward_count := forward_count - 1;
end;

procedure reverse_push(nack: boolean; s: Seq);
begin
  reverse[reverse_count].nack := nack;
  reverse[reverse_count].seq := s;
  reverse_count := reverse_count + 1;
end;

procedure reverse_pop();
begin
  for i := 0 to REVERSE_DEPTH - 2 do
    reverse[i] := reverse[i + 1];
  end;
  undefine reverse[REVERSE_DEPTH - 1];
  reverse_count := reverse_count - 1;
end;

procedure pipe_pop();
begin
  for i := 0 to PIPE_DEPTH - 2 do
    pipe[i] := pipe[i + 1];
  end;
  undefine pipe[PIPE_DEPTH - 1];
  pipe_count := pipe_count - 1;
end;

-- Partner replay buffer

function turned(s: Seq; count: Held): Seq;
begin
  return distance(s, count);
end;

procedure release(count: Held);
var moved: array [Seq] of Fate;
begin
  -- check what leaves
  for s: Seq do
    if s < count then
      assert fate[s] != PENDING "partner released a frame that was never accepted";
    endif;
  end;

  -- turn every stored number back
  undefine moved;
  for s: Seq do
    if s + count < held then
      moved[s] := fate[s + count];
    endif;
  end;
  fate := moved;
  for i := 0 to FORWARD_DEPTH - 1 do
    if !isundefined(forward[i]) then
      forward[i] := turned(forward[i], count);
    endif;
  end;
  for i := 0 to REVERSE_DEPTH - 1 do
    if !isundefined(reverse[i].seq) then
      reverse[i].seq := turned(reverse[i].seq, count);
    endif;
  end;
  for i := 0 to PIPE_DEPTH - 1 do
    if !isundefined(pipe[i].seq) then
      pipe[i].seq := turned(pipe[i].seq, count);
    endif;
  end;
  if !isundefined(partition_expected) then
    partition_expected := turned(partition_expected, count);
  endif;
  if !isundefined(rewind_seq) then
    rewind_seq := turned(rewind_seq, count);
  endif;
  if !isundefined(expected) then
    expected := turned(expected, count);
  endif;
  if !isundefined(nacked) then
    nacked := turned(nacked, count);
  endif;
  if !isundefined(last_accepted) then
    last_accepted := turned(last_accepted, count);
  endif;

  held := held - count;
  if sent > count then
    sent := sent - count;
  else
    sent := 0;
  endif;
end;

-- Receiver outputs

procedure send_ack(lost: boolean; s: Seq);
begin
  if !lost then
    reverse_push(false, s);
  endif;
end;

procedure send_nack(lost: boolean; s: Seq);
begin
  waiting := true;
  nacked := s;
  rewind_pending := true;
  rewind_seq := s;
  if !lost then
    reverse_push(true, s);
  endif;
end;

procedure accept(s: Seq);
begin
  assert is_held(s) "receiver accepted a frame the partner had released";
  assert fate[s] != ACCEPTED "frame accepted twice";
  if have_last then
    assert s = (last_accepted + 1) % SEQ_MOD "frames accepted out of order";
  endif;
  fate[s] := ACCEPTED;
  have_last := true;
  last_accepted := s;
  expected := (s + 1) % SEQ_MOD;
  waiting := false;
  undefine nacked;
end;

startstate "link up"
begin
  held := 0;
  sent := 0;
  undefine forward;
  forward_count := 0;
  undefine reverse;
  reverse_count := 0;
  partition_synced := false;
  undefine partition_expected;
  undefine pipe;
  pipe_count := 0;
  rewind_pending := false;
  undefine rewind_seq;
  synced := false;
  undefine expected;
  waiting := false;
  undefine nacked;
  undefine fate;
  have_last := false;
  undefine last_accepted;
  lossless := false;
end;

-- Partner

ruleset lost: boolean do
  rule "partner sends new frame"
    held < REPLAY_DEPTH & sent = held
    & (lost -> !lossless) & (!lost -> forward_count < FORWARD_DEPTH)
  ==>
  begin
    fate[held] := PENDING;
    if !lost then
      forward[forward_count] := held;
      forward_count := forward_count + 1;
    endif;
    held := held + 1;
    sent := sent + 1;
  end;

  rule "partner replays frame"
    sent < held
    & (lost -> !lossless) & (!lost -> forward_count < FORWARD_DEPTH)
  ==>
  begin
    if !lost then
      forward[forward_count] := sent;
      forward_count := forward_count + 1;
    endif;
    sent := sent + 1;
  end;
end;

rule "partner times out"
  held > 0 & sent > 0
==>
begin
  sent := 0;
end;

rule "partner takes ACK"
  reverse_count > 0 & !reverse[0].nack & reverse[0].seq < held
==>
var count: Held;
begin
  count := reverse[0].seq + 1;
  reverse_pop();
  release(count);
end;

rule "partner ignores stale ACK"
  reverse_count > 0 & !reverse[0].nack & reverse[0].seq = SEQ_MOD - 1
==>
begin
  reverse_pop();
end;

rule "partner takes NACK"
  reverse_count > 0 & reverse[0].nack & reverse[0].seq <= held
==>
var count: Held;
begin
  count := reverse[0].seq;
  reverse_pop();
  release(count);
  sent := 0;
end;

-- Unexpected messages

rule "ACK of a frame never sent"
  reverse_count > 0 & !reverse[0].nack
  & reverse[0].seq >= held & reverse[0].seq != SEQ_MOD - 1
==>
begin
  error "partner got an ACK of a frame it never sent";
end;

rule "NACK outside the replay buffer"
  reverse_count > 0 & reverse[0].nack & reverse[0].seq > held
==>
begin
  error "partner got a NACK of a frame it does not hold";
end;

-- Partition sequence check

ruleset check_ok: boolean do
  rule "partition takes frame"
    forward_count > 0 & pipe_count < PIPE_DEPTH & (!check_ok -> !lossless)
  ==>
  var s: Seq;
  var r: Report;
  begin
    s := forward[0];
    forward_pop();

    -- sync on the first good check
    if !partition_synced & check_ok then
      assert is_held(s) "receiver synced on a frame the partner had released";
      for older: Seq do
        if older < s then
          fate[older] := EXCUSED;
        endif;
      end;
      partition_synced := true;
      partition_expected := s;
    endif;

    -- classify and report
    if partition_synced then
      r.seq := s;
      if !check_ok then
        r.class := BAD_CHECK;
      elsif s = partition_expected then
        r.class := IN_ORDER;
        partition_expected := (s + 1) % SEQ_MOD;
      elsif distance(s, partition_expected) < HALF then
        r.class := GAP;
      else
        r.class := DUPLICATE;
      endif;
      pipe[pipe_count] := r;
      pipe_count := pipe_count + 1;
    endif;
  end;
end;

rule "rewind reaches partition"
  rewind_pending & partition_synced
==>
begin
  partition_expected := rewind_seq;
  rewind_pending := false;
  undefine rewind_seq;
end;

-- Engine frame end

ruleset outcome: Outcome; lost: boolean do
  rule "engine ends frame"
    pipe_count > 0 & reverse_count < REVERSE_DEPTH & !rewind_pending
    & (synced | pipe[0].class = IN_ORDER)
    & ((outcome != GOOD & outcome != ILLEGAL_LENGTH | lost) -> !lossless)
  ==>
  var r: Report;
  begin
    r := pipe[0];
    pipe_pop();

    -- sync on the first report
    if !synced then
      synced := true;
      expected := r.seq;
    endif;

    switch r.class
    case IN_ORDER:
      if r.seq != expected then
        -- end errored without a reply, it passed before the rewind
      elsif outcome = GOOD | outcome = ILLEGAL_LENGTH then
        accept(r.seq);
        send_ack(lost, r.seq);
      else
        send_nack(lost, r.seq);
      endif;
    case GAP, BAD_CHECK:
      if !waiting then
        send_nack(lost, expected);
      endif;
    case DUPLICATE:
      if outcome = GOOD | outcome = ILLEGAL_LENGTH then
        send_ack(lost, (expected + SEQ_MOD - 1) % SEQ_MOD);
      endif;
    endswitch;
  end;
end;

rule "report before sync"
  pipe_count > 0 & !synced & pipe[0].class != IN_ORDER
==>
begin
  error "engine got a gap or duplicate before it synced";
end;

rule "rewind before sync"
  rewind_pending & !partition_synced
==>
begin
  error "rewind reached a partition that has not synced";
end;

-- Core reset alone

rule "core reset"
  !lossless
==>
begin
  partition_synced := false;
  undefine partition_expected;
  undefine pipe;
  pipe_count := 0;
  rewind_pending := false;
  undefine rewind_seq;
  synced := false;
  undefine expected;
  waiting := false;
  undefine nacked;

  -- drop what both links carry
  undefine forward;
  forward_count := 0;
  undefine reverse;
  reverse_count := 0;

  -- restart the delivery checks
  for s: Seq do
    if s < held then
      fate[s] := PENDING;
    endif;
  end;
  have_last := false;
  undefine last_accepted;
end;

-- Environment

rule "losses stop"
  !lossless
==>
begin
  lossless := true;
end;

liveness "every frame is released once losses stop"
  lossless & held = 0;
