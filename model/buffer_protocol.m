const
  NCELL   : 4;
  CELLW   : 2;     -- words per cell
  MAXW    : 3;     -- words per frame
  NDEST   : 2;
  RING    : 2;     -- cut-through queue entries
  QDEPTH  : 2;     -- entries per store-and-forward queue
  RESERVE : 1;     -- cells only scheduled frames may take
  CAP     : 2;     -- cells per store-and-forward queue
  NSF     : 2;     -- store-and-forward readers
  VARIANT : 0;     -- 1 frees a multicast frame at its first reader

type
  cell_t  : scalarset(NCELL);
  ncell_t : 0..NCELL;
  count_t : 0..MAXW;
  dest_t  : 0..NDEST-1;
  mask_t  : 1..3;
  sfr_t   : 0..NSF-1;
  tag_t   : scalarset(3);
  status_t : enum { CLEAN, TRUNCATED };   -- truncation, bad FCS and in_drop act alike here

  word_r : record
    tag : tag_t;
    idx : count_t;
  end;

  ring_r : record
    tag     : tag_t;
    mask    : mask_t;
    started : boolean;
    done    : boolean;
    words   : count_t;
    head    : cell_t;
    err     : boolean;
  end;

  frame_r : record                 -- store-and-forward frame, by head cell
    tag   : tag_t;
    words : count_t;
    refs  : 0..NDEST;
  end;

  reader_r : record
    busy  : boolean;
    tag   : tag_t;
    head  : cell_t;
    cur   : cell_t;
    idx   : count_t;               -- next word
    words : count_t;               -- store and forward only
  end;

var
  -- STORE
  mem      : array [cell_t] of array [0..CELLW-1] of word_r;
  link     : array [cell_t] of cell_t;

  -- FREE LIST
  fl_head  : cell_t;
  fl_tail  : cell_t;
  fl_count : ncell_t;

  -- WRITER
  w_active : boolean;
  w_bound  : boolean;
  w_sched  : boolean;
  w_admit  : boolean;
  w_nocell : boolean;
  w_mask   : mask_t;
  w_tag    : tag_t;
  w_words  : count_t;
  w_head   : cell_t;
  w_tail   : cell_t;
  w_ncells : ncell_t;

  -- QUEUES
  ring     : array [0..RING-1] of ring_r;
  ring_n   : 0..RING;
  voq      : array [dest_t] of array [0..QDEPTH-1] of cell_t;
  voq_n    : array [dest_t] of 0..QDEPTH;
  qcells   : array [dest_t] of ncell_t;
  frame    : array [cell_t] of frame_r;

  -- READERS
  ct       : reader_r;
  sf       : array [sfr_t] of reader_r;

  -- FABRIC SIDE
  fb_ct_free : boolean;
  fb_sf_free : 0..NSF;
  ct_done_n  : 0..1;               -- done pulses in flight
  sf_done_n  : 0..NSF;

  -- GHOSTS
  owner    : array [cell_t] of tag_t;
  isfree   : array [cell_t] of boolean;
  tag_used : array [tag_t] of boolean;
  bad      : array [tag_t] of boolean;

-- FUNCTIONS
function has(m : mask_t; d : dest_t) : boolean;
begin
  if d = 0 then return m % 2 = 1; else return m / 2 = 1; endif;
end;

function copies(m : mask_t) : 0..NDEST;
begin
  if m = 3 then return 2; else return 1; endif;
end;

function cells_of(n : count_t) : ncell_t;
begin
  return (n + CELLW - 1) / CELLW;
end;

function tag_live(t : tag_t) : boolean;
begin
  if w_active & w_tag = t then return true; endif;
  for i : 0..RING-1 do
    if i < ring_n then if ring[i].tag = t then return true; endif; endif;
  endfor;
  for c : cell_t do
    if !isfree[c] & owner[c] = t then return true; endif;
  endfor;
  if ct.busy & ct.tag = t then return true; endif;
  for r : sfr_t do
    if sf[r].busy & sf[r].tag = t then return true; endif;
  endfor;
  return false;
end;

procedure retire_tag(t : tag_t);
begin
  if !tag_live(t) then
    tag_used[t] := false;
    undefine bad[t];
  endif;
end;

-- A released chain is spliced onto the tail of the free list in one step.
procedure free_chain(h : cell_t; t : cell_t; n : ncell_t; ft : tag_t);
var c : cell_t;
begin
  c := h;
  for i : 1..NCELL do
    if i <= n then
      assert !isfree[c] "cell freed twice";
      assert owner[c] = ft "cell freed by another frame";
      assert !(ct.busy & ct.tag = ft) "cell freed under the cut-through reader";
      for r : sfr_t do
        assert !(sf[r].busy & sf[r].tag = ft) "cell freed under a store-and-forward reader";
      endfor;
      assert !(w_active & w_tag = ft) "cell freed under the writer";
      isfree[c] := true;
      undefine owner[c];
      undefine mem[c];
      if i < n then
        assert !isundefined(link[c]) "broken chain";
        c := link[c];
      endif;
    endif;
  endfor;
  assert c = t "chain does not end at its tail";
  if fl_count = 0 then
    fl_head := h;
  else
    link[fl_tail] := h;
  endif;
  fl_tail := t;
  undefine link[t];
  fl_count := fl_count + n;
end;

function pop_cell() : cell_t;
var c : cell_t;
begin
  c := fl_head;
  assert isfree[c] "allocated cell not free";
  isfree[c] := false;
  fl_count := fl_count - 1;
  if fl_count = 0 then
    undefine fl_head;
    undefine fl_tail;
  else
    fl_head := link[c];
  endif;
  undefine link[c];
  return c;
end;

procedure idle_reader(var r : reader_r);
begin
  undefine r;
  r.busy := false;
end;

procedure writer_idle();
begin
  w_active := false;
  undefine w_bound; undefine w_sched; undefine w_admit; undefine w_nocell;
  undefine w_mask; undefine w_tag; undefine w_words;
  undefine w_head; undefine w_tail; undefine w_ncells;
end;

-- WRITER
ruleset t : tag_t; s : boolean; m : mask_t do
  rule "sof"
    !w_active & !tag_used[t] & (!s | m = 3)
  ==>
    w_active := true;
    w_bound  := false;
    w_sched  := s;
    w_mask   := m;
    w_tag    := t;
    w_words  := 0;
    w_ncells := 0;
    w_nocell := false;
    undefine w_head; undefine w_tail; undefine w_admit;
    tag_used[t] := true;
    bad[t] := false;
  endrule;
endruleset;

rule "word"
  w_active & !w_nocell & w_words < MAXW
==>
var c : cell_t;
begin
  if w_words % CELLW = 0 then
    if fl_count = 0 then
      w_nocell := true;
    else
      c := pop_cell();
      owner[c] := w_tag;
      if w_ncells = 0 then
        w_head := c;
      else
        link[w_tail] := c;
      endif;
      w_tail := c;
      w_ncells := w_ncells + 1;
    endif;
  endif;
  if !w_nocell then
    mem[w_tail][w_words % CELLW].tag := w_tag;
    mem[w_tail][w_words % CELLW].idx := w_words;
    w_words := w_words + 1;
  endif;
end;

-- The classification result is bound at any point from the frame start to its end.
rule "cls"
  w_active & !w_bound
==>
var ok : boolean;
begin
  w_bound := true;
  if w_sched then
    w_admit := ring_n < RING;
    if w_admit then
      ring[ring_n].tag := w_tag;
      ring[ring_n].mask := w_mask;
      ring[ring_n].started := false;
      ring[ring_n].done := false;
      ring[ring_n].words := 0;
      ring_n := ring_n + 1;
    endif;
  else
    ok := fl_count > RESERVE;
    for d : dest_t do
      if has(w_mask, d) & (qcells[d] >= CAP | voq_n[d] = QDEPTH) then ok := false; endif;
    endfor;
    w_admit := ok;
  endif;
end;

ruleset st : status_t do
  rule "eof"
    w_active & w_bound & (w_words > 0 | w_nocell)
  ==>
  var err : boolean; n : 0..NDEST; t : tag_t;
  begin
    err := st != CLEAN | w_nocell;
    bad[w_tag] := err;
    t := w_tag;
    if w_sched & w_admit then
      ring[ring_n - 1].done := true;
      ring[ring_n - 1].words := w_words;
      ring[ring_n - 1].err := err;
      if w_ncells > 0 then ring[ring_n - 1].head := w_head; endif;
      writer_idle();
    elsif !w_sched & w_admit & !err then
      frame[w_head].tag := w_tag;
      frame[w_head].words := w_words;
      frame[w_head].refs := copies(w_mask);
      for d : dest_t do
        if has(w_mask, d) then
          voq[d][voq_n[d]] := w_head;
          voq_n[d] := voq_n[d] + 1;
          qcells[d] := qcells[d] + w_ncells;
        endif;
      endfor;
      writer_idle();
    else
      -- dropped: the writer returns its own cells
      if w_ncells > 0 then
        w_active := false;
        free_chain(w_head, w_tail, w_ncells, w_tag);
      endif;
      writer_idle();
      retire_tag(t);
    endif;
  end;
endruleset;

-- HEAD SIGNALS
function ct_head_valid() : boolean;
begin
  if ring_n = 0 then return false; endif;
  if !ring[0].started then return true; endif;
  return ring_n > 1;
end;

-- START MESSAGES
procedure take_start(st_sched : boolean; st_dest : dest_t);
var f : cell_t; found : boolean;
begin
  if st_sched then
    assert !ct.busy "cut-through start while its reader is busy";
    assert ring_n > 0 & !ring[0].started "cut-through start with an empty queue";
    ring[0].started := true;
    ct.busy := true;
    ct.tag := ring[0].tag;
    ct.idx := 0;
  else
    assert voq_n[st_dest] > 0 "store-and-forward start with an empty queue";
    found := false;
    for r : sfr_t do
      if !found & !sf[r].busy then
        found := true;
        f := voq[st_dest][0];
        sf[r].busy := true;
        sf[r].tag := frame[f].tag;
        sf[r].head := f;
        sf[r].idx := 0;
        sf[r].words := frame[f].words;
        qcells[st_dest] := qcells[st_dest] - cells_of(frame[f].words);
        for i : 0..QDEPTH-2 do
          if i + 1 < voq_n[st_dest] then
            voq[st_dest][i] := voq[st_dest][i + 1];
          else
            undefine voq[st_dest][i];
          endif;
        endfor;
        undefine voq[st_dest][QDEPTH - 1];
        voq_n[st_dest] := voq_n[st_dest] - 1;
      endif;
    endfor;
    assert found "store-and-forward start with no reader free";
  endif;
end;

-- FABRIC
-- The fabric starts a reader from its own count of free readers and the head
-- signals, and the buffer takes the start in the same cycle.
rule "fabric start cut-through"
  ct_head_valid() & fb_ct_free
==>
  fb_ct_free := false;
  take_start(true, 0);
endrule;

ruleset d : dest_t do
  rule "fabric start store-and-forward"
    voq_n[d] > 0 & fb_sf_free > 0
  ==>
    fb_sf_free := fb_sf_free - 1;
    take_start(false, d);
  endrule;
endruleset;

rule "fabric sees done"
  ct_done_n > 0 | sf_done_n > 0
==>
  if ct_done_n > 0 then
    ct_done_n := 0;
    fb_ct_free := true;
  endif;
  fb_sf_free := fb_sf_free + sf_done_n;
  sf_done_n := 0;
endrule;

-- Words are checked against what the writer put there, so reading ahead of the
-- writer or after a free shows up as undefined or foreign data.
procedure read_word(var r : reader_r; h : cell_t);
var k : 0..CELLW-1;
begin
  if r.idx = 0 then
    r.head := h;
    r.cur := h;
  elsif r.idx % CELLW = 0 then
    assert !isundefined(link[r.cur]) "reader follows an unwritten link";
    r.cur := link[r.cur];
  endif;
  k := r.idx % CELLW;
  assert !isfree[r.cur] "read of a free cell";
  assert owner[r.cur] = r.tag "read of another frame's cell";
  assert !isundefined(mem[r.cur][k].idx) "read of an unwritten word";
  assert mem[r.cur][k].tag = r.tag & mem[r.cur][k].idx = r.idx "wrong word";
  r.idx := r.idx + 1;
end;

-- CUT-THROUGH READER
rule "ct word"
    ct.busy &
    ((ring[0].done & ct.idx < ring[0].words) |
     (!ring[0].done & w_active & w_tag = ct.tag & ct.idx < w_words))
  ==>
    if ring[0].done then
      read_word(ct, ring[0].head);
    else
      read_word(ct, w_head);
    endif;
  endrule;

-- An uncorrectable word changes no control state, so it is drawn once per frame.
ruleset ue : boolean do
rule "ct last"
  ct.busy & ring[0].done & ct.idx = ring[0].words
==>
var e : boolean; t : tag_t; h : cell_t; c : cell_t; n : ncell_t;
begin
  e := ring[0].err | ue;
  assert e = (bad[ct.tag] | ue) "wrong err on XK_LAST";
  t := ct.tag;
  n := cells_of(ring[0].words);
  if n > 0 then h := ring[0].head; c := ct.cur; endif;
  idle_reader(ct);
  if n > 0 then free_chain(h, c, n, t); endif;
  for i : 0..RING-2 do
    if i + 1 < ring_n then ring[i] := ring[i + 1]; else undefine ring[i]; endif;
  endfor;
  undefine ring[RING - 1];
  ring_n := ring_n - 1;
  ct_done_n := 1;
  retire_tag(t);
end;
endruleset;

-- STORE-AND-FORWARD READERS
ruleset r : sfr_t do
  rule "sf word"
    sf[r].busy & sf[r].idx < sf[r].words
  ==>
    read_word(sf[r], sf[r].head);
  endrule;

  rule "sf last"
    sf[r].busy & sf[r].idx = sf[r].words
  ==>
  var t : tag_t; h : cell_t; c : cell_t; n : ncell_t; last : boolean;
  begin
    t := sf[r].tag;
    h := sf[r].head;
    c := sf[r].cur;
    n := cells_of(sf[r].words);
    assert frame[h].tag = t "reference count of another frame";
    last := frame[h].refs = 1;
    if VARIANT = 1 then last := frame[h].refs = copies(3) | frame[h].refs = 1; endif;
    frame[h].refs := frame[h].refs - 1;
    idle_reader(sf[r]);
    if last then
      undefine frame[h];
      free_chain(h, c, n, t);
    endif;
    sf_done_n := sf_done_n + 1;
    retire_tag(t);
  end;
endruleset;

function free_list_ok() : boolean;
var c : cell_t; n : ncell_t; seen : array [cell_t] of boolean;
begin
  n := 0;
  for x : cell_t do
    seen[x] := false;
    if isfree[x] then n := n + 1; endif;
  endfor;
  if n != fl_count then return false; endif;
  if fl_count = 0 then return true; endif;
  c := fl_head;
  for i : 1..NCELL do
    if i <= fl_count then
      if !isfree[c] | seen[c] then return false; endif;
      seen[c] := true;
      if i < fl_count then
        if isundefined(link[c]) then return false; endif;
        c := link[c];
      endif;
    endif;
  endfor;
  return c = fl_tail;
end;

-- START STATE
startstate
begin
  undefine mem;
  undefine link;
  undefine fl_head;
  fl_count := 0;
  for c : cell_t do
    if fl_count = 0 then fl_head := c; else link[fl_tail] := c; endif;
    fl_tail := c;
    fl_count := fl_count + 1;
    isfree[c] := true;
  endfor;
  undefine owner;
  writer_idle();
  undefine ring;
  ring_n := 0;
  undefine voq;
  for d : dest_t do
    voq_n[d] := 0;
    qcells[d] := 0;
  endfor;
  undefine frame;
  idle_reader(ct);
  for r : sfr_t do idle_reader(sf[r]); endfor;
  fb_ct_free := true;
  fb_sf_free := NSF;
  ct_done_n := 0;
  sf_done_n := 0;
  for t : tag_t do tag_used[t] := false; endfor;
  undefine bad;
end;

-- PROPERTIES
invariant "free list holds exactly the free cells"
  free_list_ok();

invariant "every owned cell belongs to a live frame"
  forall c : cell_t do isfree[c] | tag_used[owner[c]] endforall;

invariant "no queued frame has a free head cell"
  forall d : dest_t do
    forall i : 0..QDEPTH-1 do i >= voq_n[d] | !isfree[voq[d][i]] endforall
  endforall;

invariant "queue cell counts match their frames"
  forall d : dest_t do
    qcells[d] = (voq_n[d] > 0 ? cells_of(frame[voq[d][0]].words) : 0) +
                (voq_n[d] > 1 ? cells_of(frame[voq[d][1]].words) : 0)
  endforall;

liveness "every frame ends and every cell returns"
  !w_active & !ct.busy & !sf[0].busy & !sf[1].busy & ring_n = 0 &
  voq_n[0] = 0 & voq_n[1] = 0 & fl_count = NCELL;
