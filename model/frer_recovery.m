-- Vector recovery of one stream on ports 0 and 4, one message at a time.

const
  SEQ     : 8;     -- sequence number space
  HIST    : 4;     -- history length
  FRAMES  : 3;     -- frames sent on each path
  VARIANT : 0;     -- 1 commits at the R-tag, 2 has no hold, 3 releases a held copy only on a commit

type
  seq_t   : 0..SEQ-1;
  delta_t : -(SEQ/2)..(SEQ/2)-1;
  frame_t : 0..FRAMES-1;
  next_t  : 0..FRAMES;
  port_t  : 0..1;                  -- 0 is port 0, 1 is port 4
  copy_t  : enum { IDLE, PASSING, DROPPING, HELD_RX, HELD_GOOD, HELD_BAD };

  entry_r : record                 -- recovery state of the stream
    take_any : boolean;
    recov    : seq_t;              -- RecovSeqNum, undefined while take_any
    hist     : array [0..HIST-1] of boolean;   -- bit i is recov - i
  end;

var
  entry    : entry_r;

  -- PER PORT
  copy     : array [port_t] of copy_t;
  seq      : array [port_t] of seq_t;
  frame    : array [port_t] of frame_t;        -- ghost, which frame the copy is

  -- SOURCES
  base     : seq_t;
  sent     : array [port_t] of next_t;         -- frames started or lost on that path
  inside   : array [port_t] of boolean;        -- R-tag delivered, end not yet

  -- GHOSTS
  good_any  : array [frame_t] of boolean;      -- some copy ended with a good FCS
  faulty    : array [frame_t] of boolean;      -- some copy was lost or ended bad
  delivered : array [frame_t] of 0..2;         -- good copies forwarded
  last_fwd  : next_t;                          -- highest frame forwarded, plus one

-- FUNCTIONS
function other(p : port_t) : port_t;
begin
  return 1 - p;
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

function bit_set(s : seq_t) : boolean;
var d : delta_t;
begin
  if entry.take_any then return false; endif;
  d := delta(s, entry.recov);
  return d <= 0 & -d < HIST & entry.hist[-d];
end;

procedure set_idle(p : port_t);
begin
  copy[p] := IDLE;
  undefine seq[p];
  undefine frame[p];
end;

procedure forward(k : frame_t);
begin
  assert k + 1 >= last_fwd | faulty[k] "frame overtaken by a later one without a fault";
  if k + 1 > last_fwd then last_fwd := k + 1; endif;
end;

procedure withdraw(s : seq_t);
var d : delta_t;
begin
  d := delta(s, entry.recov);
  if d <= 0 & -d < HIST then entry.hist[-d] := false; endif;
end;

-- VECTOR RECOVERY
-- Returns true when the copy passes. The number is recorded at once and is
-- taken back by withdraw() if the copy ends bad.
function recover(s : seq_t) : boolean;
var d : delta_t; h : array [0..HIST-1] of boolean;
begin
  if entry.take_any then
    entry.take_any := false;
    entry.recov := s;
    for i : 0..HIST-1 do entry.hist[i] := i = 0; endfor;
    return true;
  endif;

  d := delta(s, entry.recov);
  if d >= HIST | -d >= HIST then
    error "rogue number inside the path skew";
  endif;

  if d <= 0 then
    if entry.hist[-d] then return false; endif;
    entry.hist[-d] := true;
    return true;
  endif;

  h := entry.hist;
  for i : 0..HIST-1 do
    if i = 0 then
      entry.hist[i] := true;
    elsif i >= d then
      entry.hist[i] := h[i - d];
    else
      entry.hist[i] := false;
    endif;
  endfor;
  entry.recov := s;
  return true;
end;

-- R-TAG
procedure lookup(p : port_t; s : seq_t; k : frame_t);
var q : port_t;
begin
  q := other(p);
  if copy[p] != IDLE then
    error "R-tag while the port still has a copy";
  endif;
  seq[p] := s;
  frame[p] := k;

  if VARIANT != 1 & VARIANT != 2 & copy[q] = PASSING & seq[q] = s then
    copy[p] := HELD_RX;
  elsif recover(s) then
    copy[p] := PASSING;
    forward(k);
  else
    copy[p] := DROPPING;
  endif;
end;

-- END OF COPY
procedure release(q : port_t; committed : boolean);
var k : frame_t;
begin
  k := frame[q];
  switch copy[q]
  case HELD_RX:
    if committed then
      copy[q] := DROPPING;
    else
      copy[q] := PASSING;
      forward(k);
    endif;
  case HELD_GOOD:
    if !committed then
      forward(k);
      delivered[k] := delivered[k] + 1;
    endif;
    set_idle(q);
  case HELD_BAD:
    if !committed then withdraw(seq[q]); endif;
    set_idle(q);
  else
    error "release of a copy that is not held";
  endswitch;
end;

procedure finish(p : port_t; good : boolean);
var q : port_t; k : frame_t; s : seq_t; waiting : boolean;
begin
  q := other(p);
  k := frame[p];
  s := seq[p];
  if good then good_any[k] := true; else faulty[k] := true; endif;

  switch copy[p]
  case PASSING:
    waiting := held(copy[q]) & seq[q] = s;
    if good then
      delivered[k] := delivered[k] + 1;
      set_idle(p);
      if waiting then release(q, true); endif;
    else
      set_idle(p);
      if waiting & VARIANT != 3 then
        release(q, false);
      elsif !waiting & VARIANT != 1 then
        withdraw(s);
      endif;
    endif;
  case DROPPING:
    set_idle(p);
  case HELD_RX:
    if good then copy[p] := HELD_GOOD; else copy[p] := HELD_BAD; endif;
  else
    error "end of copy in a state that has no copy";
  endswitch;
end;

-- SOURCES
ruleset p : port_t do
  rule "R-tag"
    !inside[p] & sent[p] < FRAMES & !held(copy[p])
  ==>
  var k : frame_t;
  begin
    k := sent[p];
    sent[p] := sent[p] + 1;
    inside[p] := true;
    lookup(p, (base + k) % SEQ, k);
  end;

  -- a copy cut before its R-tag never reaches the eliminator
  rule "lost"
    !inside[p] & sent[p] < FRAMES
  ==>
    faulty[sent[p]] := true;
    sent[p] := sent[p] + 1;
  endrule;

  ruleset good : boolean do
    rule "end"
      inside[p]
    ==>
      inside[p] := false;
      finish(p, good);
    endrule;
  endruleset;
endruleset;

-- The reset timer is longer than the path skew, so it can only run out while
-- both paths are quiet and level.
rule "timeout"
  !entry.take_any & sent[0] = sent[1] & !inside[0] & !inside[1] &
  copy[0] = IDLE & copy[1] = IDLE
==>
  entry.take_any := true;
  undefine entry.recov;
  undefine entry.hist;
endrule;

-- keeps the end state from counting as a deadlock
rule "quiet"
  sent[0] = FRAMES & sent[1] = FRAMES & !inside[0] & !inside[1] &
  copy[0] = IDLE & copy[1] = IDLE
==>
  base := base;
endrule;

-- START STATE
ruleset b : seq_t; fresh : boolean do
  startstate
  begin
    base := b;
    undefine entry;
    entry.take_any := fresh;
    if !fresh then
      entry.recov := (b + SEQ - 1) % SEQ;
      for i : 0..HIST-1 do entry.hist[i] := i = 0; endfor;
    endif;
    for p : port_t do
      set_idle(p);
      sent[p] := 0;
      inside[p] := false;
    endfor;
    for k : frame_t do
      good_any[k] := false;
      faulty[k] := false;
      delivered[k] := 0;
    endfor;
    last_fwd := 0;
  end;
endruleset;

-- PROPERTIES
invariant "no duplicate"
  forall k : frame_t do delivered[k] <= 1 endforall;

invariant "only good copies delivered"
  forall k : frame_t do delivered[k] = 0 | good_any[k] endforall;

invariant "no loss"
  !(sent[0] = FRAMES & sent[1] = FRAMES & !inside[0] & !inside[1] &
    copy[0] = IDLE & copy[1] = IDLE) |
  forall k : frame_t do !good_any[k] | delivered[k] = 1 endforall;

invariant "a held copy waits for a provisional one"
  forall p : port_t do
    !held(copy[p]) | (copy[1 - p] = PASSING & seq[1 - p] = seq[p])
  endforall;

invariant "a provisional number is in the history"
  forall p : port_t do copy[p] != PASSING | bit_set(seq[p]) endforall;

liveness "every held copy is released"
  !held(copy[0]) & !held(copy[1]);
