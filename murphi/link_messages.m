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
  -- scope, changed by the cut-down runs of make model
  COLD_RESTART : 1;
  COLD_POWER_UP : 1;
  RESTART_ANYWHERE : 1;
  CONSUMER_STOP : 1;
  ANY_RESETS : 1;
  LIMIT_B_DROPS : 0;
  MAX_B_DROPS : 2;
  VC_COUNT : 2;
  VC_CAPACITY : 1;
  -- periodic INITs a receiver may send while a word is on the wire to it
  DELAY_INITS : 2;
  DELAY_BOUND : 1;

  -- set to 0 by the fault variants
  FCT_REFRESH : 1;
  RETAIN_EXPECTED : 1;
  INIT_ANSWER : 1;
  COLD_IN_ANY_STATE : 1;
  UP_IGNORES_SEEN_COLD : 1;
  RETAIN_FAR_COLD : 1;
  SETTLED_BY_WORDS : 1;
  ANSWER_NEVER_RESETS : 1;
  COLD_IN_ANSWER : 1;
  UP_NEEDS_COLD : 1;
  WINDOW_RECOVERY : 1;

  -- 0 for INITs that carry only the end's own COLD, which passes without
  -- the delay bound
  ECHO_FAR_COLD : 1;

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
  action_t : enum { TO_SEEN, TO_UP, ANSWER, IGNORE };

  -- a frame carries the parity of its index within its VC as its data
  parity_t : 0..1;

  -- An INIT of A's carries in_window in place of the expected number of A's
  -- receiver, which B checks against its own transmit window. stale marks a
  -- word that was on the wire when its sender last cleared its retained
  -- state. An FCT of A's only tells B that A is up.
  message_t : record
    kind : kind_t;
    vc : vc_t;
    tag : parity_t;
    grant : count_t;
    seq : seq_t;
    seen : boolean;
    up : boolean;
    cold : boolean;
    in_window : boolean;
    stale : boolean;
    trusted : boolean;
    repeat : boolean;
    age : 0..DELAY_INITS;
  end;

  queue_t : record
    count : depth_t;
    slots : array [0..QUEUE_DEPTH-1] of message_t;
  end;

  -- delivered marks a frame that B has committed, and excused one that a
  -- cold start may drop, because it was sent while a cold start was due
  entry_t : record
    vc : vc_t;
    index : count_t;
    delivered : boolean;
    excused : boolean;
  end;

  -- the initialization state of one end, the same at both
  end_t : record
    link : link_t;
    cold : boolean;
    far_cold : boolean;
    far_settled : boolean;
    entered_warm : boolean;
    cold_due : boolean;
  end;

var
  a_to_b : queue_t;
  b_to_a : queue_t;

  a : end_t;
  b : end_t;

  -- end A, transmitter
  restarted : boolean;
  port_reset_done : boolean;
  b_drops : 0..MAX_B_DROPS;
  oldest : seq_t;
  outstanding : window_t;
  resend : window_t;
  retry : array [slot_t] of entry_t;
  sent : array [vc_t] of count_t;
  grant : array [vc_t] of count_t;

  -- end B, receiver and VC buffer consumer
  expected : seq_t;
  committed : array [vc_t] of count_t;
  received : array [vc_t] of count_t;
  moved : array [vc_t] of boolean;
  reply : reply_t;
  nack_hold : boolean;
  fct_due : array [vc_t] of boolean;
  halted : boolean;

  -- B's transmitter and A's receiver carry no frames. Their sequence numbers
  -- are kept only as whether A's expected number lies in B's window, and
  -- whether each side has been cleared since the last frame between them.
  reverse_in_window : boolean;
  a_receiver_cleared : boolean;
  b_sender_cleared : boolean;

  -- whether the retained states of the two ends belong to one cold start,
  -- and whether each end has taken part in traffic since it last cleared
  agree : boolean;
  a_used : boolean;
  b_used : boolean;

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

-- initialization rules of an end

-- COLD sent in an INIT, outside up and in an answer
function init_cold(e : end_t) : boolean;
begin
  if e.link = UP then
    return COLD_IN_ANSWER = 1 & !e.far_settled;
  endif;
  return e.cold | (ECHO_FAR_COLD = 1 & e.far_cold);
end;

-- an INIT with SEEN and COLD that tells an up end of a far end reset
function far_reset(e : end_t; m : message_t) : boolean;
begin
  if ANSWER_NEVER_RESETS = 1 & m.up then
    return false;
  elsif SETTLED_BY_WORDS = 1 then
    return e.far_settled;
  else
    return e.entered_warm;
  endif;
end;

function keeps_cold(e : end_t; m : message_t) : boolean;
begin
  return m.cold & (e.link != UP
                   | (COLD_IN_ANY_STATE = 1
                      & (!m.seen | UP_IGNORES_SEEN_COLD = 0 | far_reset(e, m))));
end;

function init_action(e : end_t; m : message_t) : action_t;
begin
  if e.link = UP then
    if !m.seen | (COLD_IN_ANY_STATE = 1 & m.cold & far_reset(e, m)) then
      return TO_SEEN;
    elsif !m.up & INIT_ANSWER = 1 then
      return ANSWER;
    else
      return IGNORE;
    endif;
  elsif e.link = SEEN & m.seen & (!e.cold | m.cold | UP_NEEDS_COLD = 0) then
    return TO_UP;
  else
    return TO_SEEN;
  endif;
end;

function cold_entry(e : end_t; m : message_t) : boolean;
begin
  return e.cold | e.far_cold | m.cold;
end;

-- far_settled and entered_warm count only while up, so they are cleared
-- outside up to fold states
procedure leave_up(var e : end_t; state : link_t);
begin
  e.link := state;
  e.far_settled := false;
  e.entered_warm := false;
end;

procedure enter_up(var e : end_t; cold : boolean);
begin
  e.link := UP;
  e.far_settled := !cold;
  if SETTLED_BY_WORDS = 0 then
    e.entered_warm := !cold;
  endif;
  e.cold := false;
  e.far_cold := false;
end;

-- only an up far end sends ACK, NACK, FCT and frames
procedure hear(var e : end_t);
begin
  if e.link = UP then
    e.far_settled := true;
  endif;
end;

-- clearing the retained state of an end that has taken part in traffic
-- leaves the two ends apart until the other end clears too
procedure a_cleared();
begin
  a_used := false;
  agree := !b_used;
end;

procedure b_cleared();
begin
  b_used := false;
  agree := !a_used;
end;

-- a cause for a cold start at both ends
procedure cold_called();
begin
  a.cold_due := true;
  b.cold_due := true;
  for i := 0 to WINDOW - 1 do
    if i < outstanding then
      retry[i].excused := true;
    endif;
  end;
end;

-- lucky matters only when an end clears its sequence numbers while the far
-- end's are not known
function unknown_reverse() : boolean;
begin
  return !a_receiver_cleared & !b_sender_cleared;
end;

function clears_on(e : end_t; m : message_t) : boolean;
begin
  return m.kind = INIT & init_action(e, m) = TO_UP & cold_entry(e, m);
end;

-- channel

procedure push(var q : queue_t; m : message_t);
begin
  assert q.count < QUEUE_DEPTH "push into full channel";
  q.slots[q.count] := m;
  q.slots[q.count].age := 0;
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

-- a word arrives before its receiver sends a periodic INIT beyond the bound
function aged_out(q : queue_t) : boolean;
begin
  if DELAY_BOUND = 0 then
    return false;
  endif;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < q.count & q.slots[i].age = DELAY_INITS then
      return true;
    endif;
  end;
  return false;
end;

procedure age(var q : queue_t);
begin
  if DELAY_BOUND = 1 then
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < q.count then
        q.slots[i].age := q.slots[i].age + 1;
      endif;
    end;
  endif;
end;

procedure flush(var q : queue_t);
begin
  q.count := 0;
  undefine q.slots;
end;

procedure b_send_init();
var m : message_t;
begin
  undefine m;
  m.kind := INIT;
  m.seq := expected;
  m.seen := b.link != DOWN;
  m.up := b.link = UP;
  m.cold := init_cold(b);
  m.stale := false;
  push(b_to_a, m);
end;

procedure a_send_init();
var m : message_t;
begin
  undefine m;
  m.kind := INIT;
  m.seen := a.link != DOWN;
  m.up := a.link = UP;
  m.cold := init_cold(a);
  m.in_window := reverse_in_window;
  m.stale := false;
  push(a_to_b, m);
end;

-- an answer that finds the channel full is dropped. the far end repeats its
-- INIT, so this is the same as a lost answer.

-- end A

procedure a_window_error(stale : boolean);
begin
  assert !agree | stale "expected number outside the window while both ends agree";
  if WINDOW_RECOVERY = 1 then
    leave_up(a, DOWN);
    a.cold := true;
    resend := 0;
    cold_called();
  endif;
end;

procedure release(number : seq_t; stale : boolean);
var distance : 0..SEQ_MOD-1;
var lag : count_t;
begin
  distance := (number - oldest + SEQ_MOD) % SEQ_MOD;
  if distance > 0 then
    a_used := true;
  endif;

  for i := 0 to WINDOW - 1 do
    if i < distance then
      assert retry[i].delivered "frame released that B never committed";
    endif;
  end;

  if agree then
    for i := 0 to WINDOW - 1 do
      if i < distance then
        lag := (committed[retry[i].vc] - retry[i].index + COUNT_MOD) % COUNT_MOD;
        assert lag >= 1 & lag <= WINDOW "frame released before it was committed";
      endif;
    end;
  endif;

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
  leave_up(a, state);
  resend := 0;
end;

-- A's retained state cleared, by its external reset or at a cold start. the
-- frames still on the wire belong to the epoch before.
procedure a_clear(lucky : boolean);
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < a_to_b.count then
      a_to_b.slots[i].stale := true;
      if a_to_b.slots[i].kind = FRAME then
        a_to_b.slots[i].trusted := agree;
      endif;
    endif;
  end;
  a_cleared();
  oldest := 0;
  outstanding := 0;
  resend := 0;
  undefine retry;
  for v : vc_t do
    sent[v] := cold_origin(v);
    grant[v] := cold_origin(v);
  end;
  if !a_receiver_cleared then
    reverse_in_window := b_sender_cleared | lucky;
    a_receiver_cleared := true;
  endif;
end;

-- A cold start ignores the far end's expected number, which belongs to the
-- sequence numbers from before the reset. A warm entry with a number outside
-- the window goes down and sets COLD, so that both ends start cold.
procedure a_up(m : message_t; lucky : boolean);
var cold : boolean;
begin
  cold := cold_entry(a, m);
  if !cold then
    if in_window(m.seq) then
      release(m.seq, m.stale);
    else
      a_window_error(m.stale);
      if WINDOW_RECOVERY = 1 then
        return;
      endif;
    endif;
  endif;

  enter_up(a, cold);
  resend := 0;
  if cold then
    for i := 0 to WINDOW - 1 do
      if i < outstanding then
        assert retry[i].delivered | retry[i].excused
          "frame lost by a cold start that no reset called for";
      endif;
    end;
    a_clear(lucky);
    a.cold_due := false;
    if b.link = UP & !b_used then
      b.cold_due := false;
    endif;
  endif;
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
  leave_up(b, state);
  reply := NO_REPLY;
  nack_hold := false;
  for v : vc_t do
    note_fct(v, false);
  end;
end;

procedure b_window_error(stale : boolean);
begin
  assert !agree | stale "expected number outside B's window while both ends agree";
  if WINDOW_RECOVERY = 1 then
    b_down(DOWN);
    b.cold := true;
    cold_called();
  endif;
end;

-- B's cold start restarts its received count at 0 and takes it off its
-- offered credit. B's counts are relative to the received count, so instead
-- every count of A's moves up by the count dropped, and B's stay as they are.
procedure b_cold_start(lucky : boolean);
var shift : count_t;
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < b_to_a.count then
      b_to_a.slots[i].stale := true;
    endif;
  end;
  b_cleared();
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
  if !b_sender_cleared then
    reverse_in_window := a_receiver_cleared | lucky;
    b_sender_cleared := true;
  endif;
end;

-- a warm entry checks the expected number of A's receiver against B's own
-- transmit window
procedure b_up(m : message_t; lucky : boolean);
var cold : boolean;
begin
  cold := cold_entry(b, m);
  if !cold & !m.in_window then
    b_window_error(m.stale);
    if WINDOW_RECOVERY = 1 then
      return;
    endif;
  endif;

  enter_up(b, cold);
  reply := NO_REPLY;
  if cold then
    b_cold_start(lucky);
    b.cold_due := false;
    if a.link = UP & !a_used then
      a.cold_due := false;
    endif;
  endif;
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
  a.link != UP & a_to_b.count < QUEUE_DEPTH & !aged_out(b_to_a)
==>
begin
  age(b_to_a);
  a_send_init();
end;

rule "A resends frame"
  a.link = UP & resend < outstanding & a_to_b.count < QUEUE_DEPTH
==>
var m : message_t;
begin
  undefine m;
  m.kind := FRAME;
  m.vc := retry[resend].vc;
  m.tag := retry[resend].index % 2;
  m.seq := (oldest + resend) % SEQ_MOD;
  m.stale := false;
  m.repeat := retry[resend].delivered;
  push(a_to_b, m);
  resend := resend + 1;
end;

ruleset v : vc_t do
  rule "A sends new frame"
    a.link = UP & resend = outstanding & outstanding < WINDOW
    & credit(v) >= 1 & a_to_b.count < QUEUE_DEPTH
  ==>
  var m : message_t;
  begin
    undefine m;
    m.kind := FRAME;
    m.vc := v;
    m.tag := sent[v] % 2;
    m.seq := (oldest + outstanding) % SEQ_MOD;
    m.stale := false;
    m.repeat := false;
    push(a_to_b, m);
    retry[outstanding].vc := v;
    retry[outstanding].index := sent[v];
    retry[outstanding].delivered := false;
    retry[outstanding].excused := a.cold_due | b.cold_due;
    sent[v] := (sent[v] + 1) % COUNT_MOD;
    outstanding := outstanding + 1;
    resend := resend + 1;
    a_used := true;
  end;
end;

-- A's receiver sends FCTs at every entry to up and every refresh, which makes
-- B hear an up far end before A has heard B
rule "A sends FCT"
  a.link = UP & a_to_b.count < QUEUE_DEPTH
==>
var m : message_t;
begin
  undefine m;
  m.kind := FCT;
  m.stale := false;
  push(a_to_b, m);
end;

rule "A acknowledgment time-out"
  a.link = UP & outstanding > 0 & resend > 0
==>
begin
  resend := 0;
end;

-- lucky stands for the history of B's frames, which the model does not keep:
-- whether B's window holds the expected number of A's receiver after A
-- clears it
ruleset lucky : boolean do
  rule "A receives word"
    b_to_a.count > 0 & (!lucky | unknown_reverse() & clears_on(a, b_to_a.slots[0]))
  ==>
  var m : message_t;
  var gap : count_t;
  begin
    m := b_to_a.slots[0];
    pop(b_to_a);

    switch m.kind
    case INIT:
      if keeps_cold(a, m) then
        a.far_cold := true;
      endif;
      switch init_action(a, m)
      case TO_SEEN:
        a_down(SEEN);
      case TO_UP:
        a_up(m, lucky);
      case ANSWER:
        if a_to_b.count < QUEUE_DEPTH then
          a_send_init();
        endif;
      case IGNORE:
      endswitch;

    case ACK, NACK:
      if a.link = UP then
        hear(a);
        if in_window(m.seq) then
          release(m.seq, m.stale);
          if m.kind = NACK then
            resend := 0;
          endif;
        else
          a_window_error(m.stale);
        endif;
      endif;

    case FCT:
      if a.link = UP then
        hear(a);
        gap := (m.grant - grant[m.vc] + COUNT_MOD) % COUNT_MOD;
        if agree then
          assert gap < GRANT_AHEAD "GRANT behind or too far ahead";
        endif;
        if gap < COUNT_MOD / 2 then
          if gap > 0 then
            a_used := true;
          endif;
          grant[m.vc] := m.grant;
        endif;
      endif;

    else
      error "A received a word that B never sends";
    endswitch;
  end;
end;

rule "B to A word lost"
  !calm & (b_to_a.count > 0)
==>
begin
  pop(b_to_a);
end;

-- end B rules

rule "B sends INIT"
  b.link != UP & b_to_a.count < QUEUE_DEPTH & !aged_out(a_to_b)
==>
begin
  age(a_to_b);
  b_send_init();
end;

rule "B sends ACK or NACK"
  b.link = UP & reply != NO_REPLY & b_to_a.count < QUEUE_DEPTH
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
  m.stale := false;
  push(b_to_a, m);
  reply := NO_REPLY;
end;

-- A frame of B's and A's answer to it, in one step. The answer carries the
-- expected number of A's receiver. lucky is a number that falls inside B's
-- window by chance, which B then takes as the far end's. Both channels must
-- be empty, because each end hears the other only after the words that are
-- ahead on the wire, such as an INIT sent before the end went up.
ruleset lucky : boolean do
  rule "B sends a frame that A answers"
    COLD_RESTART = 1 & a.link = UP & b.link = UP & !(reverse_in_window & lucky)
    & a_to_b.count = 0 & b_to_a.count = 0
    & (reverse_in_window | lucky | WINDOW_RECOVERY = 1)
  ==>
  begin
    if reverse_in_window | lucky then
      reverse_in_window := true;
      hear(a);
      hear(b);
      a_receiver_cleared := false;
      b_sender_cleared := false;
      a_used := true;
      b_used := true;
    else
      b_window_error(false);
    endif;
  end;
end;

ruleset v : vc_t do
  rule "B sends FCT"
    b.link = UP & (FCT_REFRESH = 1 | fct_due[v]) & b_to_a.count < QUEUE_DEPTH
  ==>
  var m : message_t;
  begin
    undefine m;
    m.kind := FCT;
    m.vc := v;
    m.grant := receiver_grant(v);
    m.stale := false;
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

ruleset lucky : boolean do
  rule "B receives word"
    a_to_b.count > 0 & (!lucky | unknown_reverse() & clears_on(b, a_to_b.slots[0]))
  ==>
  var m : message_t;
  begin
    m := a_to_b.slots[0];
    pop(a_to_b);

    switch m.kind
    case FRAME:
      if b.link = UP then
        if m.seq = expected then
          -- a frame without room is answered like a failed one, which the
          -- receiver does too
          if held(m.vc) >= capacity(m.vc) then
            assert !agree "VC buffer overflow";
            b_nack();
          else
            hear(b);
            assert !m.repeat "frame committed twice";
            if !m.stale & (m.seq - oldest + SEQ_MOD) % SEQ_MOD < outstanding then
              retry[(m.seq - oldest + SEQ_MOD) % SEQ_MOD].delivered := true;
            endif;
            if m.stale then
              if m.trusted then
                assert m.tag = committed[m.vc] % 2 "frame delivered twice or out of order";
              endif;
              agree := false;
            elsif agree then
              assert m.tag = committed[m.vc] % 2 "frame delivered twice or out of order";
            endif;
            b_used := true;
            committed[m.vc] := (committed[m.vc] + 1) % COUNT_MOD;
            if COLD_RESTART = 1 then
              received[m.vc] := (received[m.vc] + 1) % COUNT_MOD;
            endif;
            expected := (expected + 1) % SEQ_MOD;
            reply := SEND_ACK;
            nack_hold := false;
          endif;
        elsif (expected - m.seq + SEQ_MOD) % SEQ_MOD <= SEQ_MOD / 2 then
          hear(b);
          if reply = NO_REPLY then
            reply := SEND_ACK;
          endif;
        else
          b_nack();
        endif;
      endif;

    case BAD_FRAME:
      if b.link = UP then
        b_nack();
      endif;

    case FCT:
      hear(b);

    case INIT:
      if keeps_cold(b, m) then
        b.far_cold := true;
      endif;
      switch init_action(b, m)
      case TO_SEEN:
        b_down(SEEN);
      case TO_UP:
        b_up(m, lucky);
      case ANSWER:
        if b_to_a.count < QUEUE_DEPTH then
          b_send_init();
        endif;
      case IGNORE:
      endswitch;

    else
      error "B received a word that A never sends";
    endswitch;
  end;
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
  undefine a_to_b.slots[0].stale;
  undefine a_to_b.slots[0].trusted;
  undefine a_to_b.slots[0].repeat;
end;

-- resets and clock loss

-- port resets of B and losses of the clock to B, limited by some runs
procedure count_b_drop();
begin
  if LIMIT_B_DROPS = 1 then
    b_drops := b_drops + 1;
  endif;
end;

rule "port reset of A"
  !calm & (a.link != DOWN | b_to_a.count > 0) & (ANY_RESETS = 1 | !port_reset_done)
==>
begin
  if ANY_RESETS = 0 then
    port_reset_done := true;
  endif;
  flush(b_to_a);
  a_down(DOWN);
  if RETAIN_FAR_COLD = 0 then
    a.far_cold := false;
  endif;
end;

rule "port reset of B"
  ANY_RESETS = 1 & !calm & (b.link != DOWN | a_to_b.count > 0)
  & (LIMIT_B_DROPS = 0 | b_drops < MAX_B_DROPS)
==>
begin
  count_b_drop();
  flush(a_to_b);
  b_down(DOWN);
  if RETAIN_FAR_COLD = 0 then
    b.far_cold := false;
  endif;
  if RETAIN_EXPECTED = 0 then
    expected := 0;
  endif;
end;

rule "forwarded clock A to B lost"
  ANY_RESETS = 1 & !calm & (b.link != DOWN | a_to_b.count > 0)
  & (LIMIT_B_DROPS = 0 | b_drops < MAX_B_DROPS)
==>
begin
  count_b_drop();
  flush(a_to_b);
  b_down(DOWN);
end;

rule "forwarded clock B to A lost"
  ANY_RESETS = 1 & !calm & (a.link != DOWN | b_to_a.count > 0)
==>
begin
  flush(b_to_a);
  a_down(DOWN);
end;

-- External reset of A, once. A loses its retained state and reports COLD
-- until it is next up, and the words already on the wire to B still arrive.
-- Without RESTART_ANYWHERE it comes only while both ends are up and no INIT
-- of A's is on the wire.
ruleset lucky : boolean do
  rule "cold restart of A"
    COLD_RESTART = 1 & !calm & !restarted & (!lucky | unknown_reverse())
    & (RESTART_ANYWHERE = 1 | a.link = UP & b.link = UP & !init_on_wire())
  ==>
  begin
    restarted := true;
    flush(b_to_a);
    leave_up(a, DOWN);
    a.cold := true;
    a.far_cold := false;
    resend := 0;
    a_clear(lucky);
    cold_called();
  end;
end;

rule "faults stop"
  !calm
==>
begin
  calm := true;
end;

-- Both ends report COLD after power-up, because the external reset sets it.
-- The warm start stands for a link that has been up in one epoch before.
ruleset power_up : 0..COLD_POWER_UP * COLD_RESTART do
  startstate
  begin
    calm := false;
    flush(a_to_b);
    flush(b_to_a);

    a.link := DOWN;
    a.cold := power_up = 1;
    a.far_cold := false;
    a.far_settled := false;
    a.entered_warm := false;
    a.cold_due := power_up = 1;
    b := a;

    restarted := false;
    port_reset_done := false;
    b_drops := 0;
    oldest := 0;
    outstanding := 0;
    resend := 0;
    undefine retry;
    for v : vc_t do
      sent[v] := 0;
      grant[v] := capacity(v);
    end;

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

    reverse_in_window := true;
    a_receiver_cleared := true;
    b_sender_cleared := true;
    agree := true;
    a_used := false;
    b_used := false;
  end;
end;

-- properties

invariant "credit never exceeds the VC buffer"
  forall v : vc_t do held(v) <= capacity(v) end;

invariant "retry buffer within its window"
  resend <= outstanding;

-- a one-sided cold start leaves one end's numbers and credit in the old
-- epoch, and these fail
invariant "expected number of B inside A's window while both are up"
  (a.link = UP & b.link = UP & agree) -> in_window(expected);

invariant "expected number of A inside B's window while both are up"
  (a.link = UP & b.link = UP & agree) -> reverse_in_window;

invariant "GRANT held by A never ahead of B's offer while both are up"
  (a.link = UP & b.link = UP & agree)
  -> forall v : vc_t do (capacity(v) - grant[v] + COUNT_MOD) % COUNT_MOD < GRANT_AHEAD end;

-- progress is demanded only once the faults have stopped, because a path
-- through a reset would otherwise excuse any lost credit.

liveness "link comes up with both ends in one epoch"
  !calm | (a.link = UP & b.link = UP & agree);

liveness "VC 0 delivers after an odd count"
  !calm | halted | moved[0];

liveness "VC 0 delivers after an even count"
  !calm | halted | !moved[0];

liveness "VC 1 delivers after an odd count"
  !calm | moved[VC_COUNT - 1];

liveness "VC 1 delivers after an even count"
  !calm | !moved[VC_COUNT - 1];
