-- one credit stands for one frame and one 64-word block.
-- every per-VC count (SENT, GRANT, frame index) is kept relative to the words
-- that the consumer has read, so each read moves all of them back by one. only
-- differences of these counts decide anything, so this folds equal states and
-- keeps the modulo arithmetic.

const
  SEQ_MOD : 4;
  WINDOW : 2;
  COUNT_MOD : 4;
  GRANT_AHEAD : 3;
  QUEUE_DEPTH : 1;
  -- set to 0 by the cut-down runs of make model
  COLD_RESTART : 1;
  CONSUMER_STOP : 1;
  VC_COUNT : 2;
  VC_CAPACITY : 1;

  -- set to 0 by the fault variants
  FCT_REFRESH : 1;
  RETAIN_EXPECTED : 1;
  INIT_ANSWER : 1;
  COLD_IN_ANY_STATE : 1;
  UP_IGNORES_SEEN_COLD : 1;
  RETAIN_FAR_COLD : 1;

type
  seq_t : 0..SEQ_MOD-1;
  count_t : 0..COUNT_MOD-1;
  vc_t : 0..VC_COUNT-1;
  window_t : 0..WINDOW;
  slot_t : 0..WINDOW-1;
  depth_t : 0..QUEUE_DEPTH;

  kind_t : enum { FRAME, BAD_FRAME, ACK, NACK, FCT, INIT };
  link_t : enum { DOWN, SEEN, UP };
  reply_t : enum { NO_REPLY, SEND_ACK, SEND_NACK };

  -- a frame carries the parity of its index within its VC as its data
  parity_t : 0..1;

  message_t : record
    kind : kind_t;
    vc : vc_t;
    tag : parity_t;
    grant : count_t;
    seq : seq_t;
    seen : boolean;
    up : boolean;
    cold : boolean;
  end;

  queue_t : record
    count : depth_t;
    slots : array [0..QUEUE_DEPTH-1] of message_t;
  end;

  entry_t : record
    vc : vc_t;
    index : count_t;
  end;

var
  a_to_b : queue_t;
  b_to_a : queue_t;

  -- end A, transmitter
  a_link : link_t;
  a_cold : boolean;
  restarted : boolean;
  oldest : seq_t;
  outstanding : window_t;
  resend : window_t;
  retry : array [slot_t] of entry_t;
  sent : array [vc_t] of count_t;
  grant : array [vc_t] of count_t;

  -- end B, receiver and VC buffer consumer
  b_link : link_t;
  b_far_cold : boolean;
  expected : seq_t;
  committed : array [vc_t] of count_t;
  received : array [vc_t] of count_t;
  moved : array [vc_t] of boolean;
  reply : reply_t;
  nack_hold : boolean;
  fct_due : array [vc_t] of boolean;
  halted : boolean;

  -- no loss, corruption, reset or clock loss from here on
  calm : boolean;

-- arithmetic

function capacity(v : vc_t) : count_t;
begin
  return VC_CAPACITY;
end;

function held(v : vc_t) : count_t;
begin
  return committed[v];
end;

function credit(v : vc_t) : count_t;
begin
  return (grant[v] - sent[v] + COUNT_MOD) % COUNT_MOD;
end;

function receiver_grant(v : vc_t) : count_t;
begin
  return capacity(v);
end;

function back(count : count_t) : count_t;
begin
  return (count + COUNT_MOD - 1) % COUNT_MOD;
end;

-- count 0 of a new epoch at A. a count of B's is kept relative so that B's
-- received count sits at held(v), so A's 0 lies received(v) below that.
function cold_origin(v : vc_t) : count_t;
begin
  return (held(v) - received[v] + COUNT_MOD) % COUNT_MOD;
end;

function init_on_wire() : boolean;
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < a_to_b.count & a_to_b.slots[i].kind = INIT then
      return true;
    endif;
  end;
  return false;
end;

function in_window(number : seq_t) : boolean;
begin
  return (number - oldest + SEQ_MOD) % SEQ_MOD <= outstanding;
end;

-- channel

procedure push(var q : queue_t; m : message_t);
begin
  assert q.count < QUEUE_DEPTH "push into full channel";
  q.slots[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop(var q : queue_t);
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < q.count then
      q.slots[i] := q.slots[i + 1];
    endif;
  end;
  q.count := q.count - 1;
  undefine q.slots[q.count];
end;

procedure flush(var q : queue_t);
begin
  q.count := 0;
  undefine q.slots;
end;

procedure send_init(var q : queue_t; number : seq_t; state : link_t; cold : boolean);
var m : message_t;
begin
  undefine m;
  m.kind := INIT;
  m.seq := number;
  m.seen := state != DOWN;
  m.up := state = UP;
  m.cold := cold;
  push(q, m);
end;

-- an answer that finds the channel full is dropped. the far end repeats its
-- INIT, so this is the same as a lost answer.
procedure answer_init(var q : queue_t; number : seq_t);
begin
  if q.count < QUEUE_DEPTH then
    send_init(q, number, UP, false);
  endif;
end;

-- end A

procedure release(number : seq_t);
var distance : 0..SEQ_MOD-1;
var lag : count_t;
begin
  distance := (number - oldest + SEQ_MOD) % SEQ_MOD;
  assert distance <= outstanding "expected number outside the transmit window";

  for i := 0 to WINDOW - 1 do
    if i < distance then
      lag := (committed[retry[i].vc] - retry[i].index + COUNT_MOD) % COUNT_MOD;
      assert lag >= 1 & lag <= WINDOW "frame released before it was committed";
    endif;
  end;

  for i := 0 to WINDOW - 1 do
    if i + distance < outstanding then
      retry[i] := retry[i + distance];
    elsif i < outstanding then
      undefine retry[i];
    endif;
  end;

  oldest := number;
  outstanding := outstanding - distance;
  if resend > distance then
    resend := resend - distance;
  else
    resend := 0;
  endif;
end;

procedure a_down(state : link_t);
begin
  a_link := state;
  resend := 0;
end;

-- A cold start ignores the far end's expected number, which belongs to the
-- sequence numbers from before the reset. A warm entry with a number outside
-- the window can follow a cold restart when B has not made its own cold start
-- yet. A then stays down and reports COLD, so that both ends start cold.
procedure a_up(number : seq_t);
begin
  if !a_cold & !in_window(number) then
    assert restarted "expected number outside the window without a cold restart";
    a_link := DOWN;
    a_cold := true;
    return;
  endif;

  a_link := UP;
  if a_cold then
    oldest := 0;
    outstanding := 0;
    undefine retry;
    for v : vc_t do
      sent[v] := cold_origin(v);
      grant[v] := cold_origin(v);
    end;
    a_cold := false;
  else
    release(number);
  endif;
  resend := 0;
end;

-- end B

procedure note_fct(v : vc_t; due : boolean);
begin
  if FCT_REFRESH = 0 then
    fct_due[v] := due;
  endif;
end;

procedure b_down(state : link_t);
begin
  b_link := state;
  reply := NO_REPLY;
  nack_hold := false;
  for v : vc_t do
    note_fct(v, false);
  end;
end;

-- B's cold start restarts its received count at 0 and takes it off its
-- offered credit. B's counts are relative to the received count, so instead
-- every count of A's moves up by the count dropped, and B's stay as they are.
procedure b_cold_start();
var shift : count_t;
begin
  expected := 0;
  for v : vc_t do
    shift := received[v];
    sent[v] := (sent[v] + shift) % COUNT_MOD;
    grant[v] := (grant[v] + shift) % COUNT_MOD;
    for i := 0 to WINDOW - 1 do
      if i < outstanding & retry[i].vc = v then
        retry[i].index := (retry[i].index + shift) % COUNT_MOD;
      endif;
    end;
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < a_to_b.count & a_to_b.slots[i].kind = FRAME & a_to_b.slots[i].vc = v then
        a_to_b.slots[i].tag := (a_to_b.slots[i].tag + shift) % 2;
      endif;
      if i < b_to_a.count & b_to_a.slots[i].kind = FCT & b_to_a.slots[i].vc = v then
        b_to_a.slots[i].grant := (b_to_a.slots[i].grant + shift) % COUNT_MOD;
      endif;
    end;
    received[v] := 0;
  end;
end;

procedure b_up(cold : boolean);
begin
  b_link := UP;
  reply := NO_REPLY;
  if cold then
    b_cold_start();
  endif;
  b_far_cold := false;
  for v : vc_t do
    note_fct(v, true);
  end;
end;

procedure b_nack();
begin
  if !nack_hold then
    reply := SEND_NACK;
    nack_hold := true;
  endif;
end;

-- end A rules

rule "A sends INIT"
  a_link != UP & a_to_b.count < QUEUE_DEPTH
==>
begin
  send_init(a_to_b, 0, a_link, a_cold);
end;

rule "A resends frame"
  a_link = UP & resend < outstanding & a_to_b.count < QUEUE_DEPTH
==>
var m : message_t;
begin
  undefine m;
  m.kind := FRAME;
  m.vc := retry[resend].vc;
  m.tag := retry[resend].index % 2;
  m.seq := (oldest + resend) % SEQ_MOD;
  push(a_to_b, m);
  resend := resend + 1;
end;

ruleset v : vc_t do
  rule "A sends new frame"
    a_link = UP & resend = outstanding & outstanding < WINDOW
    & credit(v) >= 1 & a_to_b.count < QUEUE_DEPTH
  ==>
  var m : message_t;
  begin
    undefine m;
    m.kind := FRAME;
    m.vc := v;
    m.tag := sent[v] % 2;
    m.seq := (oldest + outstanding) % SEQ_MOD;
    push(a_to_b, m);
    retry[outstanding].vc := v;
    retry[outstanding].index := sent[v];
    sent[v] := (sent[v] + 1) % COUNT_MOD;
    outstanding := outstanding + 1;
    resend := resend + 1;
  end;
end;

rule "A acknowledgment time-out"
  a_link = UP & outstanding > 0 & resend > 0
==>
begin
  resend := 0;
end;

rule "A receives word"
  b_to_a.count > 0
==>
var m : message_t;
var gap : count_t;
begin
  m := b_to_a.slots[0];
  pop(b_to_a);

  switch m.kind
  case INIT:
    if a_link = UP then
      if !m.seen then
        a_down(SEEN);
      elsif !m.up & INIT_ANSWER = 1 then
        answer_init(a_to_b, 0);
      endif;
    elsif a_link = SEEN & m.seen then
      a_up(m.seq);
    else
      a_link := SEEN;
    endif;

  case ACK, NACK:
    if a_link = UP then
      release(m.seq);
      if m.kind = NACK then
        resend := 0;
      endif;
    endif;

  case FCT:
    if a_link = UP then
      gap := (m.grant - grant[m.vc] + COUNT_MOD) % COUNT_MOD;
      assert gap < GRANT_AHEAD "GRANT behind or too far ahead";
      grant[m.vc] := m.grant;
    endif;

  else
    error "A received a word that B never sends";
  endswitch;
end;

rule "B to A word lost"
  !calm & (b_to_a.count > 0)
==>
begin
  pop(b_to_a);
end;

-- end B rules

rule "B sends INIT"
  b_link != UP & b_to_a.count < QUEUE_DEPTH
==>
begin
  send_init(b_to_a, expected, b_link, false);
end;

rule "B sends ACK or NACK"
  b_link = UP & reply != NO_REPLY & b_to_a.count < QUEUE_DEPTH
==>
var m : message_t;
begin
  undefine m;
  if reply = SEND_ACK then
    m.kind := ACK;
  else
    m.kind := NACK;
  endif;
  m.seq := expected;
  push(b_to_a, m);
  reply := NO_REPLY;
end;

ruleset v : vc_t do
  rule "B sends FCT"
    b_link = UP & (FCT_REFRESH = 1 | fct_due[v]) & b_to_a.count < QUEUE_DEPTH
  ==>
  var m : message_t;
  begin
    undefine m;
    m.kind := FCT;
    m.vc := v;
    m.grant := receiver_grant(v);
    push(b_to_a, m);
    note_fct(v, false);
  end;

  rule "B consumer reads VC buffer"
    held(v) > 0 & !(v = 0 & halted)
  ==>
  begin
    committed[v] := committed[v] - 1;
    sent[v] := back(sent[v]);
    grant[v] := back(grant[v]);
    for i := 0 to WINDOW - 1 do
      if i < outstanding & retry[i].vc = v then
        retry[i].index := back(retry[i].index);
      endif;
    end;
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < a_to_b.count & a_to_b.slots[i].kind = FRAME & a_to_b.slots[i].vc = v then
        a_to_b.slots[i].tag := 1 - a_to_b.slots[i].tag;
      endif;
      if i < b_to_a.count & b_to_a.slots[i].kind = FCT & b_to_a.slots[i].vc = v then
        b_to_a.slots[i].grant := back(b_to_a.slots[i].grant);
      endif;
    end;
    moved[v] := !moved[v];
    note_fct(v, true);
  end;
end;

rule "B consumer of VC 0 stops for good"
  CONSUMER_STOP = 1 & !halted
==>
begin
  halted := true;
end;

rule "B NACK hold time-out"
  nack_hold
==>
begin
  nack_hold := false;
end;

rule "B receives word"
  a_to_b.count > 0
==>
var m : message_t;
begin
  m := a_to_b.slots[0];
  pop(a_to_b);

  switch m.kind
  case FRAME:
    if b_link = UP then
      if m.seq = expected then
        assert held(m.vc) < capacity(m.vc) "VC buffer overflow";
        assert m.tag = committed[m.vc] % 2 "frame delivered twice or out of order";
        committed[m.vc] := (committed[m.vc] + 1) % COUNT_MOD;
        if COLD_RESTART = 1 then
          received[m.vc] := (received[m.vc] + 1) % COUNT_MOD;
        endif;
        expected := (expected + 1) % SEQ_MOD;
        reply := SEND_ACK;
        nack_hold := false;
      elsif (expected - m.seq + SEQ_MOD) % SEQ_MOD <= SEQ_MOD / 2 then
        if reply = NO_REPLY then
          reply := SEND_ACK;
        endif;
      else
        b_nack();
      endif;
    endif;

  case BAD_FRAME:
    if b_link = UP then
      b_nack();
    endif;

  case INIT:
    -- The old rule took COLD only while not up, so the INIT that tells an up
    -- end of a restart left no mark. COLD with SEEN at an up end is the far
    -- end finishing the cold start that this end has made already, and kept
    -- it would make the next warm entry to up a cold start at this end only.
    if m.cold & (b_link != UP
                 | (COLD_IN_ANY_STATE = 1 & (!m.seen | UP_IGNORES_SEEN_COLD = 0))) then
      b_far_cold := true;
    endif;
    if b_link = UP then
      if !m.seen then
        b_down(SEEN);
      elsif !m.up & INIT_ANSWER = 1 then
        answer_init(b_to_a, expected);
      endif;
    elsif b_link = SEEN & m.seen then
      b_up(b_far_cold);
    else
      b_link := SEEN;
    endif;

  else
    error "B received a word that A never sends";
  endswitch;
end;

rule "A to B word lost"
  !calm & (a_to_b.count > 0)
==>
begin
  pop(a_to_b);
end;

rule "A to B frame fails its CRC"
  !calm & (a_to_b.count > 0 & a_to_b.slots[0].kind = FRAME)
==>
begin
  a_to_b.slots[0].kind := BAD_FRAME;
  undefine a_to_b.slots[0].vc;
  undefine a_to_b.slots[0].tag;
  undefine a_to_b.slots[0].seq;
end;

-- resets and clock loss

rule "port reset of A"
  !calm & (a_link != DOWN | b_to_a.count > 0)
==>
begin
  flush(b_to_a);
  a_down(DOWN);
end;

rule "port reset of B"
  !calm & (b_link != DOWN | a_to_b.count > 0)
==>
begin
  flush(a_to_b);
  b_down(DOWN);
  if RETAIN_FAR_COLD = 0 then
    b_far_cold := false;
  endif;
  if RETAIN_EXPECTED = 0 then
    expected := 0;
  endif;
end;

rule "forwarded clock A to B lost"
  !calm & (b_link != DOWN | a_to_b.count > 0)
==>
begin
  flush(a_to_b);
  b_down(DOWN);
end;

rule "forwarded clock B to A lost"
  !calm & (a_link != DOWN | b_to_a.count > 0)
==>
begin
  flush(b_to_a);
  a_down(DOWN);
end;

-- External reset of A, once, while both ends are up and no INIT of A's is on
-- the wire. A loses its retained state and reports COLD until it is next up,
-- and the words already on the wire to B still arrive. B can then leave up
-- only on an INIT that carries COLD, and A cannot go up before B has left.
rule "cold restart of A"
  COLD_RESTART = 1 & !calm & !restarted & a_link = UP & b_link = UP & !init_on_wire()
==>
begin
  restarted := true;
  flush(b_to_a);
  a_link := DOWN;
  a_cold := true;
  oldest := 0;
  outstanding := 0;
  resend := 0;
  undefine retry;
  for v : vc_t do
    sent[v] := cold_origin(v);
    grant[v] := cold_origin(v);
  end;
end;

rule "faults stop"
  !calm
==>
begin
  calm := true;
end;

startstate
begin
  calm := false;
  flush(a_to_b);
  flush(b_to_a);

  a_link := DOWN;
  a_cold := false;
  restarted := false;
  oldest := 0;
  outstanding := 0;
  resend := 0;
  undefine retry;
  for v : vc_t do
    sent[v] := 0;
    grant[v] := capacity(v);
  end;

  b_link := DOWN;
  b_far_cold := false;
  expected := 0;
  reply := NO_REPLY;
  nack_hold := false;
  halted := false;
  for v : vc_t do
    committed[v] := 0;
    received[v] := 0;
    moved[v] := false;
  end;
  undefine fct_due;
  for v : vc_t do
    note_fct(v, false);
  end;
end;

-- properties

invariant "credit never exceeds the VC buffer"
  forall v : vc_t do held(v) <= capacity(v) end;

invariant "retry buffer within its window"
  resend <= outstanding;

-- a warm entry to up after a cold restart of A leaves B's numbers and offered
-- credit in the old epoch, and these two fail
invariant "expected number of B inside A's window while both are up"
  (a_link = UP & b_link = UP) -> in_window(expected);

invariant "GRANT held by A never ahead of B's offer while both are up"
  (a_link = UP & b_link = UP)
  -> forall v : vc_t do (capacity(v) - grant[v] + COUNT_MOD) % COUNT_MOD < GRANT_AHEAD end;

-- progress is demanded only once the faults have stopped, because a path
-- through a reset would otherwise excuse any lost credit.

liveness "link comes up"
  !calm | (a_link = UP & b_link = UP);

liveness "VC 0 delivers after an odd count"
  !calm | halted | moved[0];

liveness "VC 0 delivers after an even count"
  !calm | halted | !moved[0];

liveness "VC 1 delivers after an odd count"
  !calm | moved[1];

liveness "VC 1 delivers after an even count"
  !calm | !moved[1];
