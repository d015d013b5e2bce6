-- Recovery RAM pipeline for two streams on ports 0 and 4, cycle by cycle.

const
  SEQ     : 8;
  HIST    : 2;
  FRAMES  : 2;     -- frames of stream 0 on each path, stream 1 sends one
  STREAMS : 2;
  VARIANT : 0;     -- 1 drops the bypass from the second written register, 2 has no bypass

type
  seq_t    : 0..SEQ-1;
  delta_t  : -(SEQ/2)..(SEQ/2)-1;
  frame_t  : 0..FRAMES-1;
  next_t   : 0..FRAMES;
  port_t   : 0..1;                 -- 0 is port 0, 1 is port 4
  stream_t : 0..STREAMS-1;
  copy_t   : enum { IDLE, PASSING, DROPPING, HELD_RX, HELD_GOOD, HELD_BAD };
  kind_t   : enum { LOOKUP, FINISH };
  act_t    : enum { NONE, TAG0, TAG1, LOSE0, LOSE1, GOOD, BAD };

  entry_r : record
    take_any : boolean;
    recov    : seq_t;
    hist     : array [0..HIST-1] of boolean;
  end;

  op_r : record
    kind   : kind_t;
    port   : port_t;
    stream : stream_t;
    seq    : seq_t;                -- LOOKUP only
    frame  : frame_t;              -- LOOKUP only, ghost
    good   : boolean;              -- FINISH only
  end;

  stage_r : record
    valid : boolean;
    op    : op_r;
    data  : entry_r;               -- RAM output, undefined after a collision
  end;

  written_r : record
    valid  : boolean;
    stream : stream_t;
    data   : entry_r;
  end;

var
  -- RECOVERY RAM
  ram      : array [stream_t] of entry_r;

  -- PIPELINE
  req      : array [port_t] of op_r;           -- request registers
  req_v    : array [port_t] of boolean;
  rd       : stage_r;                          -- RAM read in flight
  dec      : stage_r;                          -- decide stage, data registered
  wr       : written_r;                        -- write port this cycle
  old1     : written_r;                        -- written one cycle ago
  old2     : written_r;                        -- written two cycles ago

  -- PORT REGISTERS
  copy     : array [port_t] of copy_t;
  cstream  : array [port_t] of stream_t;
  cseq     : array [port_t] of seq_t;
  cframe   : array [port_t] of frame_t;        -- ghost
  waiting  : array [port_t] of boolean;        -- lookup issued, result not back

  -- SOURCES
  sent     : array [port_t] of array [stream_t] of next_t;
  inside   : array [port_t] of boolean;
  istream  : array [port_t] of stream_t;

  -- GHOSTS
  truth     : array [stream_t] of entry_r;     -- state after every decided operation, applied at once
  good_any  : array [stream_t] of array [frame_t] of boolean;
  faulty    : array [stream_t] of array [frame_t] of boolean;
  delivered : array [stream_t] of array [frame_t] of 0..2;
  last_fwd  : array [stream_t] of next_t;

-- FUNCTIONS
function base(st : stream_t) : seq_t;
begin
  if st = 0 then return SEQ - 1; else return 3; endif;
end;

function frames(st : stream_t) : next_t;
begin
  if st = 0 then return FRAMES; else return 1; endif;
end;

function delta(s : seq_t; r : seq_t) : delta_t;
var d : 0..SEQ-1;
begin
  d := (s + SEQ - r) % SEQ;
  if d >= SEQ / 2 then return d - SEQ; endif;
  return d;
end;

function held(c : copy_t) : boolean;
begin
  return c = HELD_RX | c = HELD_GOOD | c = HELD_BAD;
end;

function same(a : entry_r; b : entry_r) : boolean;
begin
  if a.take_any != b.take_any then return false; endif;
  if a.take_any then return true; endif;
  return a.recov = b.recov & a.hist = b.hist;
end;

procedure set_idle(p : port_t);
begin
  copy[p] := IDLE;
  undefine cstream[p];
  undefine cseq[p];
  undefine cframe[p];
end;

procedure forward(st : stream_t; k : frame_t);
begin
  assert k + 1 >= last_fwd[st] | faulty[st][k] "frame overtaken by a later one without a fault";
  if k + 1 > last_fwd[st] then last_fwd[st] := k + 1; endif;
end;

procedure withdraw(var e : entry_r; s : seq_t);
var d : delta_t;
begin
  d := delta(s, e.recov);
  if d <= 0 & -d < HIST then e.hist[-d] := false; endif;
end;

-- VECTOR RECOVERY
procedure recover(var e : entry_r; s : seq_t; var pass : boolean);
var d : delta_t; h : array [0..HIST-1] of boolean;
begin
  pass := true;
  if e.take_any then
    e.take_any := false;
    e.recov := s;
    for i : 0..HIST-1 do e.hist[i] := i = 0; endfor;
    return;
  endif;

  d := delta(s, e.recov);
  if d >= HIST | -d >= HIST then
    error "rogue number inside the path skew";
  endif;

  if d <= 0 then
    if e.hist[-d] then
      pass := false;
    else
      e.hist[-d] := true;
    endif;
    return;
  endif;

  h := e.hist;
  for i : 0..HIST-1 do
    if i = 0 then
      e.hist[i] := true;
    elsif i >= d then
      e.hist[i] := h[i - d];
    else
      e.hist[i] := false;
    endif;
  endfor;
  e.recov := s;
end;

-- DECIDE
procedure lookup(var e : entry_r; o : op_r);
var q : port_t; pass : boolean;
begin
  q := 1 - o.port;
  if copy[o.port] != IDLE then
    error "lookup while the port still has a copy";
  endif;
  cstream[o.port] := o.stream;
  cseq[o.port] := o.seq;
  cframe[o.port] := o.frame;

  if copy[q] = PASSING & cstream[q] = o.stream & cseq[q] = o.seq then
    copy[o.port] := HELD_RX;
  else
    recover(e, o.seq, pass);
    if pass then
      copy[o.port] := PASSING;
      forward(o.stream, o.frame);
    else
      copy[o.port] := DROPPING;
    endif;
  endif;
end;

procedure release(var e : entry_r; q : port_t; committed : boolean);
var st : stream_t; k : frame_t;
begin
  st := cstream[q];
  k := cframe[q];
  switch copy[q]
  case HELD_RX:
    if committed then
      copy[q] := DROPPING;
    else
      copy[q] := PASSING;
      forward(st, k);
    endif;
  case HELD_GOOD:
    if !committed then
      forward(st, k);
      delivered[st][k] := delivered[st][k] + 1;
    endif;
    set_idle(q);
  case HELD_BAD:
    if !committed then withdraw(e, cseq[q]); endif;
    set_idle(q);
  else
    error "release of a copy that is not held";
  endswitch;
end;

procedure finish(var e : entry_r; o : op_r);
var p : port_t; q : port_t; st : stream_t; k : frame_t; s : seq_t; hold : boolean;
begin
  p := o.port;
  q := 1 - p;
  if copy[p] = IDLE | copy[p] = HELD_GOOD | copy[p] = HELD_BAD then
    error "end of copy in a state that has no copy";
  endif;
  st := cstream[p];
  k := cframe[p];
  s := cseq[p];
  if o.good then good_any[st][k] := true; else faulty[st][k] := true; endif;

  switch copy[p]
  case PASSING:
    hold := held(copy[q]) & cstream[q] = st & cseq[q] = s;
    if o.good then delivered[st][k] := delivered[st][k] + 1; endif;
    set_idle(p);
    if hold then
      release(e, q, o.good);
    elsif !o.good then
      withdraw(e, s);
    endif;
  case DROPPING:
    set_idle(p);
  case HELD_RX:
    if o.good then copy[p] := HELD_GOOD; else copy[p] := HELD_BAD; endif;
  endswitch;
end;

-- BYPASS
-- The youngest matching write wins. A read issued in the cycle of the write
-- to the same entry returns undefined data, so old2 is needed as well.
procedure bypass(var e : entry_r; st : stream_t);
begin
  e := dec.data;
  if VARIANT = 2 then return; endif;
  if VARIANT != 1 & old2.valid & old2.stream = st then e := old2.data; endif;
  if old1.valid & old1.stream = st then e := old1.data; endif;
  if wr.valid & wr.stream = st then e := wr.data; endif;
end;

-- ARBITER
function pick() : 0..2;
begin
  if req_v[0] then return 0; endif;
  if req_v[1] then return 1; endif;
  return 2;
end;

-- ENVIRONMENT
function can_act(p : port_t; a : act_t) : boolean;
begin
  switch a
  case NONE:
    return true;
  case TAG0:
    return !inside[p] & !req_v[p] & !waiting[p] & !held(copy[p]) & sent[p][0] < frames(0);
  case TAG1:
    return !inside[p] & !req_v[p] & !waiting[p] & !held(copy[p]) & sent[p][1] < frames(1);
  case LOSE0:
    return !inside[p] & sent[p][0] < frames(0);
  case LOSE1:
    return !inside[p] & sent[p][1] < frames(1);
  else
    return inside[p] & !req_v[p];
  endswitch;
end;

procedure act(p : port_t; a : act_t);
var st : stream_t;
begin
  switch a
  case TAG0, TAG1:
    if a = TAG0 then st := 0; else st := 1; endif;
    undefine req[p];
    req[p].kind := LOOKUP;
    req[p].port := p;
    req[p].stream := st;
    req[p].seq := (base(st) + sent[p][st]) % SEQ;
    req[p].frame := sent[p][st];
    req_v[p] := true;
    waiting[p] := true;
    inside[p] := true;
    istream[p] := st;
    sent[p][st] := sent[p][st] + 1;
  case LOSE0, LOSE1:
    if a = LOSE0 then st := 0; else st := 1; endif;
    faulty[st][sent[p][st]] := true;
    sent[p][st] := sent[p][st] + 1;
  case GOOD, BAD:
    undefine req[p];
    req[p].kind := FINISH;
    req[p].port := p;
    req[p].stream := istream[p];
    req[p].good := a = GOOD;
    req_v[p] := true;
    inside[p] := false;
    undefine istream[p];
  endswitch;
end;

-- CLOCK
ruleset a0 : act_t; a4 : act_t do
  rule "cycle"
    can_act(0, a0) & can_act(1, a4)
  ==>
  var e : entry_r; next_wr : written_r; next_rd : stage_r; who : 0..2;
  begin
    -- decide
    undefine next_wr;
    next_wr.valid := false;
    if dec.valid then
      bypass(e, dec.op.stream);
      assert same(e, truth[dec.op.stream]) "decision on a stale entry";
      switch dec.op.kind
      case LOOKUP:
        lookup(e, dec.op);
        waiting[dec.op.port] := false;
      case FINISH:
        finish(e, dec.op);
      endswitch;
      truth[dec.op.stream] := e;
      next_wr.valid := true;
      next_wr.stream := dec.op.stream;
      next_wr.data := e;
    endif;

    -- issue and RAM read
    undefine next_rd;
    next_rd.valid := false;
    who := pick();
    if who < 2 then
      next_rd.valid := true;
      next_rd.op := req[who];
      req_v[who] := false;
      undefine req[who];
    endif;
    if next_rd.valid then
      if wr.valid & wr.stream = next_rd.op.stream then
        undefine next_rd.data;
      else
        next_rd.data := ram[next_rd.op.stream];
      endif;
    endif;

    -- RAM write
    if wr.valid then ram[wr.stream] := wr.data; endif;

    -- advance
    old2 := old1;
    old1 := wr;
    wr := next_wr;
    dec := rd;
    rd := next_rd;
    if !old2.valid then undefine old2; old2.valid := false; endif;
    if !old1.valid then undefine old1; old1.valid := false; endif;
    if !wr.valid then undefine wr; wr.valid := false; endif;
    if !dec.valid then undefine dec; dec.valid := false; endif;
    if !rd.valid then undefine rd; rd.valid := false; endif;

    -- new requests
    act(0, a0);
    act(1, a4);
  end;
endruleset;

-- START STATE
startstate
begin
  for st : stream_t do
    undefine ram[st];
    ram[st].take_any := true;
    truth[st] := ram[st];
    last_fwd[st] := 0;
    for k : frame_t do
      good_any[st][k] := false;
      faulty[st][k] := false;
      delivered[st][k] := 0;
    endfor;
  endfor;
  for p : port_t do
    undefine req[p];
    req_v[p] := false;
    set_idle(p);
    waiting[p] := false;
    inside[p] := false;
    undefine istream[p];
    for st : stream_t do sent[p][st] := 0; endfor;
  endfor;
  undefine rd;  rd.valid := false;
  undefine dec; dec.valid := false;
  undefine wr;  wr.valid := false;
  undefine old1; old1.valid := false;
  undefine old2; old2.valid := false;
end;

-- PROPERTIES
function all_done() : boolean;
begin
  for p : port_t do
    if inside[p] | req_v[p] | copy[p] != IDLE then return false; endif;
    for st : stream_t do
      if sent[p][st] != frames(st) then return false; endif;
    endfor;
  endfor;
  return !rd.valid & !dec.valid;
end;

invariant "no duplicate"
  forall st : stream_t do forall k : frame_t do delivered[st][k] <= 1 endforall endforall;

invariant "only good copies delivered"
  forall st : stream_t do forall k : frame_t do
    delivered[st][k] = 0 | good_any[st][k]
  endforall endforall;

invariant "no loss"
  !all_done() |
  forall st : stream_t do forall k : frame_t do
    !good_any[st][k] | delivered[st][k] = 1
  endforall endforall;

invariant "no lost update"
  forall st : stream_t do
    (wr.valid & wr.stream = st) | same(ram[st], truth[st])
  endforall;

liveness "every frame is decided"
  all_done();
