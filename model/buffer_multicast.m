const
  NLANE   : 3;
  NFRAME  : 4;     -- frames held in the buffer at once
  VOQD    : 2;     -- entries per lane queue
  MCD     : 2;     -- entries of the multicast queue
  NREADER : 2;
  VARIANT : 0;     -- 1 queues a frame per lane when the multicast queue is full
                   -- 2 takes a lane as ready while its own queue holds frames
                   -- 3 lowers the copy count by one for a joined read
                   -- 4 loads the next multicast head before the split of the last is done
                   -- 5 keeps a lane over its join limit in the head when it is shown

type
  lane_t   : 0..NLANE-1;
  frame_t  : scalarset(NFRAME);
  stream_t : 0..1;                 -- 0 to lanes 0, 1 and 2, 1 to lane 2 alone
  reader_t : 0..NREADER-1;
  join_t   : 1..7;                 -- lanes of a joined start, bit e for lane e
  set_t    : 0..7;
  lanes_t  : array [lane_t] of boolean;

  frame_r : record
    used   : boolean;
    stream : stream_t;
    refs   : 0..NLANE;
    owed   : lanes_t;              -- lanes that still get a copy
  end;

  reader_r : record
    busy  : boolean;
    frame : frame_t;
    lanes : lanes_t;
  end;

var
  fr     : array [frame_t] of frame_r;
  voq    : array [lane_t] of array [0..VOQD-1] of frame_t;
  voq_n  : array [lane_t] of 0..VOQD;
  mcq    : array [0..MCD-1] of frame_t;
  mcq_n  : 0..MCD;
  loaded : boolean;                -- the multicast head is in its head register
  shown  : boolean;                -- and shown on the slots of its lanes
  elig   : lanes_t;                -- lanes that may show it, set at its load, only ever narrowed
  side   : lanes_t;                -- the lane's slot is on the multicast side
  spl    : lanes_t;                -- copies of the last split not yet on their lane queues
  spl_f  : frame_t;
  rd     : array [reader_t] of reader_r;

  -- GHOSTS
  older  : array [frame_t] of array [frame_t] of boolean;   -- [a][b]: a came before b

-- FUNCTIONS
function in_mask(s : stream_t; e : lane_t) : boolean;
begin
  return s = 0 | e = 2;
end;

function in_set(j : set_t; e : lane_t) : boolean;
begin
  if e = 0 then return j % 2 = 1;
  elsif e = 1 then return (j / 2) % 2 = 1;
  else return j / 4 = 1;
  endif;
end;

function owed_count(f : frame_t) : 0..NLANE;
var n : 0..NLANE;
begin
  n := 0;
  for e : lane_t do if fr[f].owed[e] then n := n + 1; endif; endfor;
  return n;
end;

function in_voq(f : frame_t; e : lane_t) : boolean;
begin
  for i : 0..VOQD-1 do
    if i < voq_n[e] then if voq[e][i] = f then return true; endif; endif;
  endfor;
  return false;
end;

function in_mcq(f : frame_t) : boolean;
begin
  for i : 0..MCD-1 do
    if i < mcq_n then if mcq[i] = f then return true; endif; endif;
  endfor;
  return false;
end;

function in_split(f : frame_t; e : lane_t) : boolean;
begin
  return spl[e] & spl_f = f;
end;

function split_busy() : boolean;
begin
  return exists e : lane_t do spl[e] endexists;
end;

function read_for(f : frame_t; e : lane_t) : boolean;
begin
  for r : reader_t do
    if rd[r].busy then if rd[r].frame = f & rd[r].lanes[e] then return true; endif; endif;
  endfor;
  return false;
end;

-- A lane carries one frame at a time, from its start until its reader ends.
function lane_busy(e : lane_t) : boolean;
begin
  return exists r : reader_t do rd[r].busy & rd[r].lanes[e] endexists;
end;

-- The lanes of a multicast head are set when it is loaded and only narrowed after
-- that, so a start on its way never meets a slot that has turned back to its own queue.
function shows_mc(e : lane_t) : boolean;
begin
  return loaded & shown & elig[e] & side[e];
end;

-- A lane is ready for the head once its slot has turned, its own queue is empty, no
-- reader holds it and it is within its join limit for the head (a lane of room).
function ready(e : lane_t; room : set_t) : boolean;
begin
  return side[e] & (voq_n[e] = 0 | VARIANT = 2) & !lane_busy(e) & in_set(room, e);
end;

procedure release(f : frame_t);
begin
  assert owed_count(f) = 0 "frame freed while a copy is owed";
  for g : frame_t do
    older[f][g] := false;
    older[g][f] := false;
  endfor;
  fr[f].used := false;
  undefine fr[f].stream;
  undefine fr[f].refs;
  undefine fr[f].owed;
end;

procedure push_voq(f : frame_t; e : lane_t);
begin
  voq[e][voq_n[e]] := f;
  voq_n[e] := voq_n[e] + 1;
end;

-- Lanes of the mask outside the start are handed to the copy sequencer, which
-- queues them one at a time (rule "split step").
procedure split(f : frame_t; j : set_t);
begin
  assert !split_busy() "split while the last one is still queued";
  for e : lane_t do
    spl[e] := fr[f].owed[e] & !in_set(j, e);
  endfor;
  spl_f := f;
  if !split_busy() then undefine spl_f; endif;
  for i : 0..MCD-1 do
    if i + 1 < mcq_n then mcq[i] := mcq[i + 1]; else undefine mcq[i]; endif;
  endfor;
  mcq_n := mcq_n - 1;
  loaded := false;
  shown := false;
  undefine elig;
end;

-- RULES
ruleset f : frame_t; s : stream_t do
rule "frame arrives"
  !fr[f].used
==>
begin
  fr[f].used := true;
  fr[f].stream := s;
  fr[f].refs := 0;
  for e : lane_t do fr[f].owed[e] := false; endfor;
  for g : frame_t do
    older[g][f] := fr[g].used & g != f & fr[g].stream = s;
    older[f][g] := false;
  endfor;

  if s = 0 & mcq_n < MCD then
    mcq[mcq_n] := f;
    mcq_n := mcq_n + 1;
    for e : lane_t do fr[f].owed[e] := true; endfor;
    fr[f].refs := NLANE;
  elsif s = 0 & VARIANT != 1 then
    -- multicast queue full: dropped at the cap
  else
    for e : lane_t do
      if in_mask(s, e) & voq_n[e] < VOQD then
        push_voq(f, e);
        fr[f].owed[e] := true;
        fr[f].refs := fr[f].refs + 1;
      endif;
    endfor;
  endif;

  if fr[f].refs = 0 then release(f); endif;
end;
endruleset;

-- Any lane of the mask may be left out at the load, which covers the declined lanes of
-- the RTL. A lane whose own queue is deep may be taken, as the RTL does while no lane of
-- the mask runs short of work.
ruleset k : set_t do
rule "multicast head loaded"
  mcq_n > 0 & !loaded & (!split_busy() | VARIANT = 4)
==>
begin
  loaded := true;
  shown := false;
  for e : lane_t do
    elig[e] := fr[mcq[0]].owed[e] & in_set(k, e);
  endfor;
end;
endruleset;

-- The join room of every lane comes from the fabric and can change in any cycle, so it
-- is chosen afresh at each show. The wait is not timed, and a head may be shown at any
-- time without the lanes that are not ready, which includes the show once all are ready.
ruleset room : set_t do
rule "multicast head shown"
  loaded & !shown
==>
begin
  for e : lane_t do
    elig[e] := elig[e] & (ready(e, room) | (VARIANT = 5 & !in_set(room, e)));
  endfor;
  shown := true;
end;
endruleset;

-- A slot turns to the multicast side once its own queue is empty, and back once its
-- queue holds a frame and no shown head is meant for the lane.
ruleset e : lane_t do
rule "slot turns to the multicast head"
  !side[e] & voq_n[e] = 0
==>
begin
  side[e] := true;
end;

rule "slot turns to its own queue"
  side[e] & voq_n[e] > 0 & !(loaded & shown & elig[e])
==>
begin
  side[e] := false;
end;
endruleset;

-- The sequencer queues one copy of the split, or drops it at the cap.
ruleset e : lane_t do
rule "split step"
  spl[e]
==>
var f : frame_t;
begin
  f := spl_f;
  spl[e] := false;
  if voq_n[e] < VOQD then
    push_voq(f, e);
  else
    fr[f].owed[e] := false;
    fr[f].refs := fr[f].refs - 1;
  endif;
  if !split_busy() then undefine spl_f; endif;
  if fr[f].refs = 0 then release(f); endif;
end;
endruleset;

ruleset e : lane_t; r : reader_t do
rule "unicast start"
  !rd[r].busy & !lane_busy(e) & voq_n[e] > 0 & !side[e]
==>
begin
  rd[r].busy := true;
  rd[r].frame := voq[e][0];
  for l : lane_t do rd[r].lanes[l] := l = e; endfor;
  for i : 0..VOQD-1 do
    if i + 1 < voq_n[e] then voq[e][i] := voq[e][i + 1]; else undefine voq[e][i]; endif;
  endfor;
  voq_n[e] := voq_n[e] - 1;
end;
endruleset;

ruleset j : join_t; r : reader_t do
rule "joined start"
  !rd[r].busy & loaded &
  forall e : lane_t do !in_set(j, e) | (shows_mc(e) & !lane_busy(e)) endforall
==>
var h : frame_t;
begin
  h := mcq[0];
  rd[r].busy := true;
  rd[r].frame := h;
  for e : lane_t do rd[r].lanes[e] := in_set(j, e); endfor;
  split(h, j);
end;
endruleset;

rule "multicast head split unstarted"
  loaded & shown
==>
begin
  split(mcq[0], 0);
end;

ruleset r : reader_t do
rule "reader ends"
  rd[r].busy
==>
var h : frame_t;
    n : 0..NLANE;
begin
  h := rd[r].frame;
  n := 0;
  for e : lane_t do
    if rd[r].lanes[e] then
      assert fr[h].owed[e] "copy read twice for one lane";
      for g : frame_t do
        assert !(fr[g].used & older[g][h] & fr[g].owed[e]) "copy overtakes an older frame of its stream";
      endfor;
      fr[h].owed[e] := false;
      n := n + 1;
    endif;
  endfor;
  if VARIANT = 3 then fr[h].refs := fr[h].refs - 1;
  else fr[h].refs := fr[h].refs - n;
  endif;
  if fr[h].refs = 0 then release(h); endif;
  rd[r].busy := false;
  undefine rd[r].frame;
  undefine rd[r].lanes;
end;
endruleset;

-- START STATE
startstate
begin
  for f : frame_t do
    fr[f].used := false;
    undefine fr[f].stream;
    undefine fr[f].refs;
    undefine fr[f].owed;
    for g : frame_t do older[f][g] := false; endfor;
  endfor;
  undefine voq;
  for e : lane_t do voq_n[e] := 0; endfor;
  undefine mcq;
  mcq_n := 0;
  loaded := false;
  shown := false;
  undefine elig;
  for e : lane_t do side[e] := false; endfor;
  for e : lane_t do spl[e] := false; endfor;
  undefine spl_f;
  for r : reader_t do
    rd[r].busy := false;
    undefine rd[r].frame;
    undefine rd[r].lanes;
  endfor;
end;

-- PROPERTIES
invariant "copy count equals the copies owed"
  forall f : frame_t do !fr[f].used | fr[f].refs = owed_count(f) endforall;

invariant "every owed copy is queued or being read"
  forall f : frame_t do
    forall e : lane_t do
      !fr[f].used | !fr[f].owed[e] | in_voq(f, e) | in_mcq(f) | read_for(f, e) | in_split(f, e)
    endforall
  endforall;

invariant "a free frame is in no queue and no reader"
  forall f : frame_t do
    fr[f].used | (!in_mcq(f) & forall e : lane_t do !in_voq(f, e) & !read_for(f, e) & !in_split(f, e) endforall)
  endforall;

liveness "every frame can leave"
  mcq_n = 0 & voq_n[0] = 0 & voq_n[1] = 0 & voq_n[2] = 0 & !rd[0].busy & !rd[1].busy & !split_busy();
