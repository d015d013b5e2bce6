const
  NCELL   : 4;
  MAXC    : 2;     -- cells per frame
  NHOLD   : 2;     -- frames held by readers
  RQDEPTH : 2;     -- reader release queue
  VARIANT : 0;     -- 1 picks the splice case from the count before this cycle's pop

type
  cell_t  : scalarset(NCELL);
  ncell_t : 0..NCELL;
  chain_t : 0..MAXC;
  hold_t  : 0..NHOLD-1;
  gstate_t : enum { FREE, ALLOC, WRITER, HELD, RELQ };

  chain_r : record
    head : cell_t;
    tail : cell_t;
    n    : chain_t;
  end;

var
  -- LINK RAM, registered read
  link       : array [cell_t] of cell_t;
  rd_data    : cell_t;
  rd_pending : boolean;            -- pop read issued last cycle

  -- FREE LIST
  fl_head    : cell_t;
  fl_tail    : cell_t;
  fl_count   : ncell_t;            -- cells on the list, not counting the register
  head_ok    : boolean;
  alloc_valid : boolean;
  alloc_cell : cell_t;

  -- WRITER
  w          : chain_r;
  wfree_valid : boolean;           -- dropped frame waiting for its splice
  wfree      : chain_r;

  -- READERS
  hold       : array [hold_t] of chain_r;
  hold_valid : array [hold_t] of boolean;
  rq         : array [0..RQDEPTH-1] of chain_r;
  rq_n       : 0..RQDEPTH;

  -- GHOSTS
  g          : array [cell_t] of gstate_t;
  just_taken : boolean;
  just_filled : boolean;
  just_listed : boolean;

function walk_ok(h : cell_t; n : ncell_t; t : cell_t) : boolean;
var c : cell_t; seen : array [cell_t] of boolean;
begin
  for x : cell_t do seen[x] := false; endfor;
  c := h;
  for i : 1..NCELL do
    if i <= n then
      if g[c] != FREE | seen[c] then return false; endif;
      seen[c] := true;
      if i < n then
        if isundefined(link[c]) then return false; endif;
        c := link[c];
      endif;
    endif;
  endfor;
  return c = t;
end;

function free_count() : ncell_t;
var n : ncell_t;
begin
  n := 0;
  for c : cell_t do if g[c] = FREE then n := n + 1; endif; endfor;
  return n;
end;

procedure mark_chain(s : chain_r; was : gstate_t; now : gstate_t);
var c : cell_t;
begin
  c := s.head;
  for i : 1..MAXC do
    if i <= s.n then
      assert g[c] = was "chain cell in an unexpected state";
      g[c] := now;
      if i < s.n then
        assert !isundefined(link[c]) "broken chain";
        c := link[c];
      endif;
    endif;
  endfor;
  assert c = s.tail "chain does not end at its tail";
end;

-- One clock cycle. take: the writer uses the allocation register. wend: 1 the
-- frame goes to a reader, 2 it is dropped. rel: a reader releases frame rel-1.
ruleset take : boolean; wend : 0..2; rel : 0..NHOLD do
  rule "cycle"
    (!take | (alloc_valid & w.n < MAXC)) &
    (wend = 0 | w.n > 0 | take) &
    (wend != 1 | !hold_valid[0] | !hold_valid[1]) &
    (rel = 0 | (hold_valid[rel - 1] & rq_n < RQDEPTH))
  ==>
  var pop : boolean; wlink : boolean; after : ncell_t; src : 0..2; s : chain_r;
      served : boolean; empty_case : boolean; captured : cell_t; k : hold_t;
      done_chain : chain_r; nt : cell_t;
  begin
    -- decisions from the state at the clock edge
    pop := !alloc_valid & head_ok & fl_count > 0;
    wlink := take & w.n > 0;
    if pop then after := fl_count - 1; else after := fl_count; endif;
    if wfree_valid then src := 1; elsif rq_n > 0 then src := 2; else src := 0; endif;

    -- registered read of the link RAM sees the old contents
    if pop then
      if isundefined(link[fl_head]) then undefine captured; else captured := link[fl_head]; endif;
    endif;

    -- pending pop read completes
    if rd_pending then
      assert !isundefined(rd_data) "free-list head from an unwritten link";
      fl_head := rd_data;
      head_ok := true;
      rd_pending := false;
      undefine rd_data;
    endif;

    -- pop into the allocation register
    just_filled := pop;
    if pop then
      assert g[fl_head] = FREE "allocated cell is not free";
      g[fl_head] := ALLOC;
      alloc_cell := fl_head;
      alloc_valid := true;
      fl_count := after;
      head_ok := false;
    endif;

    -- writer takes the register, linking the previous cell first
    if take then
      assert g[alloc_cell] = ALLOC "writer takes a cell it does not own";
      g[alloc_cell] := WRITER;
      if w.n = 0 then w.head := alloc_cell; else link[w.tail] := alloc_cell; endif;
      w.tail := alloc_cell;
      w.n := w.n + 1;
      alloc_valid := false;
      undefine alloc_cell;
    endif;
    just_taken := take;

    -- splice one released chain; a list emptied by this cycle's pop is loaded directly
    served := false;
    empty_case := false;
    if src != 0 then
      if src = 1 then s := wfree; else s := rq[0]; endif;
      if VARIANT = 1 then empty_case := fl_count + (pop ? 1 : 0) = 0;
      else empty_case := after = 0; endif;
      if empty_case then
        fl_head := s.head;
        fl_tail := s.tail;
        fl_count := s.n;
        head_ok := true;
        rd_pending := false;
        undefine rd_data;
        served := true;
      elsif !wlink then
        link[fl_tail] := s.head;
        fl_tail := s.tail;
        fl_count := fl_count + s.n;
        served := true;
      endif;
      if served then
        if src = 1 then
          mark_chain(s, WRITER, FREE);
          wfree_valid := false;
          undefine wfree;
        else
          mark_chain(s, RELQ, FREE);
          for i : 0..RQDEPTH-2 do
            if i + 1 < rq_n then rq[i] := rq[i + 1]; else undefine rq[i]; endif;
          endfor;
          undefine rq[RQDEPTH - 1];
          rq_n := rq_n - 1;
        endif;
        nt := s.tail;
        undefine link[nt];
      endif;
    endif;
    just_listed := served & empty_case;

    -- the pop read is kept only while the list still has a head to find
    if pop & !(served & empty_case) then
      if fl_count > 0 then
        if isundefined(captured) then undefine rd_data; else rd_data := captured; endif;
        rd_pending := true;
      else
        undefine fl_head;
        undefine fl_tail;
      endif;
    endif;

    -- frame ends
    if wend != 0 then
      done_chain := w;
      undefine w;
      w.n := 0;
      if wend = 1 then
        k := (hold_valid[0] ? 1 : 0);
        hold[k] := done_chain;
        hold_valid[k] := true;
        mark_chain(done_chain, WRITER, HELD);
      else
        assert !wfree_valid "dropped frame arrives before the last one was spliced";
        wfree := done_chain;
        wfree_valid := true;
      endif;
    endif;

    -- a reader releases its frame
    if rel != 0 then
      mark_chain(hold[rel - 1], HELD, RELQ);
      rq[rq_n] := hold[rel - 1];
      rq_n := rq_n + 1;
      undefine hold[rel - 1];
      hold_valid[rel - 1] := false;
    endif;
  end;
endruleset;

startstate
begin
  undefine link;
  undefine fl_head;
  fl_count := 0;
  for c : cell_t do
    if fl_count = 0 then fl_head := c; else link[fl_tail] := c; endif;
    fl_tail := c;
    fl_count := fl_count + 1;
    g[c] := FREE;
  endfor;
  undefine rd_data;
  rd_pending := false;
  head_ok := true;
  alloc_valid := false;
  undefine alloc_cell;
  undefine w;
  w.n := 0;
  wfree_valid := false;
  undefine wfree;
  undefine hold;
  for k : hold_t do hold_valid[k] := false; endfor;
  undefine rq;
  rq_n := 0;
  just_taken := false;
  just_filled := false;
  just_listed := true;
end;

invariant "a pending list head comes from a written link"
  !rd_pending | !isundefined(rd_data);

invariant "free list holds exactly the free cells"
  free_count() = fl_count &
  (fl_count = 0 |
   (head_ok & walk_ok(fl_head, fl_count, fl_tail)) |
   (rd_pending & walk_ok(rd_data, fl_count, fl_tail)));

invariant "allocation register refilled in the cycle after a take"
  alloc_valid | fl_count = 0 | just_taken | just_listed;

liveness "every cell returns"
  forall c : cell_t do g[c] = FREE | g[c] = ALLOC endforall & w.n = 0 & rq_n = 0 &
  !wfree_valid & !hold_valid[0] & !hold_valid[1];
