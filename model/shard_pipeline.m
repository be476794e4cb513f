-- ============================================================================
-- shard_pipeline.m  Shard lookup pipeline, scoreboard and sweep per cycle
-- ============================================================================

-- One rule firing is one rising edge of clk. A stored stamp is kept as its
-- age, and every tick advances all of them. This gives the same compare
-- results as stamps and a running count, with eight times fewer states.

-- The reference table applies each lookup at once, in lookup order, when the
-- shard chooses its way. It keeps elapsed ticks per entry, saturated past
-- the window, so an expired entry stays expired when its 3-bit age wraps.
-- The shard's way is copied into it once it has been checked to be legal,
-- so the order among equally old entries is left free.

-- Left out: the set and stamp compares of a full-size table (one set only,
-- other sets appear only as writes that take a macro in a write slot),
-- WINDOW writes while lookups are in flight, and the delay of the credit
-- return, which the message model covers.

const
  WAYS      : 2;
  TAGS      : 3;
  TIME_MOD  : 8;
  WIN_MAX   : 3;
  QUEUE     : 2;
  TICK_GAP  : 3;     -- fewest cycles from one tick to the next
  STRICT    : false; -- also compare with the eviction rule that ignores the sweep

type
  way_t    : 0 .. WAYS - 1;
  way_or_t : 0 .. WAYS;          -- WAYS means none
  tag_t    : scalarset (TAGS);
  time_t   : 0 .. TIME_MOD - 1;
  win_t    : 0 .. WIN_MAX;
  elapsed_t: 0 .. WIN_MAX + 1;

  word_t : record
    valid : boolean;
    tag   : tag_t;
    age   : time_t;
  end;

  lookup_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  result_t : record
    hit  : boolean;
    live : boolean;
    age  : time_t;
  end;

  update_t : record
    valid : boolean;
    way   : way_t;
    tag   : tag_t;
    age   : time_t;
  end;

  stage2_t : record
    valid   : boolean;
    tag     : tag_t;
    age     : time_t;    -- age of the stamp that a miss writes
    ticked  : boolean;
    result  : array [way_t] of result_t;   -- scoreboard already substituted
  end;

  entry_t : record
    valid   : boolean;
    tag     : tag_t;
    elapsed : elapsed_t;
  end;

var
  -- Configuration and time base
  window    : win_t;
  tick_wait : 0 .. TICK_GAP;

  -- Shard control
  slot      : 0 .. 1;            -- 0 read slot, 1 write slot
  clearing  : boolean;
  ready     : boolean;

  -- Lookup input register and queue
  lk        : lookup_t;
  queue     : array [0 .. QUEUE - 1] of lookup_t;
  count     : 0 .. QUEUE;
  credits   : 0 .. QUEUE;
  starved   : 0 .. 2;

  -- Macros and their output registers
  sram      : array [way_t] of word_t;
  rd        : array [way_t] of word_t;

  -- Pipeline and scoreboard (entry 0 is the write of the next write slot)
  s1        : lookup_t;
  s2        : stage2_t;
  board     : array [0 .. 1] of update_t;

  -- Sweep
  done      : array [way_t] of boolean;
  pending   : array [way_t] of boolean;
  inflight  : way_or_t;          -- read until the next write slot judges it
  expired   : boolean;           -- registered result of that read

  -- Reference tables: placed as the shard placed them, and placed by the
  -- eviction rule alone
  ref       : array [way_t] of entry_t;
  strict    : array [way_t] of entry_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function WordLive(w : word_t) : boolean;
begin
  if !w.valid then
    return false;
  endif;
  return w.age < window;
end;

procedure Older(var a : time_t);
begin
  a := (a + 1) % TIME_MOD;
end;

function EntryLive(e : entry_t; ticked : boolean) : boolean;
var
  elapsed : 0 .. WIN_MAX + 1;
begin
  if !e.valid then
    return false;
  endif;
  elapsed := e.elapsed;
  if ticked & elapsed > 0 then
    elapsed := elapsed - 1;
  endif;
  return elapsed < window;
end;

function EntryAge(e : entry_t; ticked : boolean) : elapsed_t;
begin
  if ticked & e.elapsed > 0 then
    return e.elapsed - 1;
  endif;
  return e.elapsed;
end;

function Defined(w : word_t) : boolean;
begin
  return !isundefined(w.valid);
end;

procedure Zero(var w : word_t);
begin
  w.valid := false;
  undefine w.tag;
  undefine w.age;
end;

procedure Copy(var dst : word_t; src : word_t);
begin
  if src.valid then
    dst.valid := true;
    dst.tag := src.tag;
    dst.age := src.age;
  else
    Zero(dst);
  endif;
end;

procedure ClearLookup(var l : lookup_t);
begin
  l.valid := false;
  undefine l.tag;
end;

procedure ClearUpdate(var u : update_t);
begin
  u.valid := false;
  undefine u.way;
  undefine u.tag;
  undefine u.age;
end;

procedure ClearEntry(var e : entry_t);
begin
  e.valid := false;
  undefine e.tag;
  undefine e.elapsed;
end;

-- Lowest way that still has sweep work in this pass
function SweepWay() : way_or_t;
begin
  for w : way_t do
    if pending[w] | !done[w] then
      return w;
    endif;
  endfor;
  return WAYS;
end;

-- ============================================================================
-- Reset
-- ============================================================================

procedure Reset();
begin
  tick_wait := 0;
  slot := 0;
  clearing := true;
  ready := false;
  ClearLookup(lk);
  for i : 0 .. QUEUE - 1 do
    ClearLookup(queue[i]);
  endfor;
  count := 0;
  credits := QUEUE;
  starved := 0;
  for w : way_t do
    undefine rd[w];
    done[w] := false;
    pending[w] := false;
    ClearEntry(ref[w]);
    ClearEntry(strict[w]);
  endfor;
  ClearLookup(s1);
  undefine s2;
  s2.valid := false;
  ClearUpdate(board[0]);
  ClearUpdate(board[1]);
  inflight := WAYS;
  undefine expired;
end;

-- ============================================================================
-- Stage 2: verdict, way choice, reference check
-- ============================================================================

procedure Stage2(var verdict_dup : boolean; var chosen : way_t);
var
  view     : array [way_t] of result_t;
  any_free : boolean;
  skip     : way_or_t;
  found    : boolean;
  oldest   : array [way_t] of boolean;
  expect   : boolean;
  max_age  : elapsed_t;
  victim   : way_t;
begin
  for w : way_t do
    view[w] := s2.result[w];
  endfor;

  verdict_dup := exists w : way_t do view[w].hit endexists;

  -- Way choice
  skip := SweepWay();
  any_free := exists w : way_t do !view[w].live endexists;
  found := false;
  if any_free then
    for w : way_t do
      if !found & !view[w].live & w != skip then
        found := true;
        chosen := w;
      endif;
    endfor;
    for w : way_t do
      if !found & !view[w].live then
        found := true;
        chosen := w;
      endif;
    endfor;
  else
    cover !verdict_dup "miss in a full set";
    for w : way_t do
      oldest[w] := forall j : way_t do view[w].age >= view[j].age endforall;
    endfor;
    for w : way_t do
      if !found & oldest[w] & w != skip then
        found := true;
        chosen := w;
      endif;
    endfor;
    for w : way_t do
      if !found & oldest[w] then
        found := true;
        chosen := w;
      endif;
    endfor;
  endif;
  assert found "no way chosen";
  cover !verdict_dup & skip = 0 & chosen = 1 & !view[0].live "free way 0 skipped for the sweep";

  -- Compare view against the atomic table
  for w : way_t do
    assert view[w].live = EntryLive(ref[w], s2.ticked) "live differs from the atomic table";
    assert view[w].hit = (EntryLive(ref[w], s2.ticked) & ref[w].tag = s2.tag) "hit differs from the atomic table";
    if view[w].live then
      assert view[w].age = EntryAge(ref[w], s2.ticked) "age differs from the atomic table";
    endif;
  endfor;
  expect := exists w : way_t do EntryLive(ref[w], s2.ticked) & ref[w].tag = s2.tag endexists;
  assert verdict_dup = expect "verdict differs from the atomic table";

  -- Replacement must be legal for the atomic table
  if !verdict_dup then
    if exists w : way_t do !EntryLive(ref[w], s2.ticked) endexists then
      assert !EntryLive(ref[chosen], s2.ticked) "live entry replaced while a free way exists";
    else
      assert forall j : way_t do EntryAge(ref[chosen], s2.ticked) >= EntryAge(ref[j], s2.ticked) endforall
        "evicted entry is not among the oldest";
    endif;
    ref[chosen].valid := true;
    ref[chosen].tag := s2.tag;
    ref[chosen].elapsed := s2.ticked ? 1 : 0;
  endif;

  -- Eviction rule alone, own placement
  if !STRICT then
    return;
  endif;
  expect := exists w : way_t do EntryLive(strict[w], s2.ticked) & strict[w].tag = s2.tag endexists;
  assert verdict_dup = expect "verdict differs from the table without the sweep skip";
  if !expect then
    found := false;
    for w : way_t do
      if !found & !EntryLive(strict[w], s2.ticked) then
        found := true;
        victim := w;
      endif;
    endfor;
    if !found then
      max_age := 0;
      for w : way_t do
        if EntryAge(strict[w], s2.ticked) > max_age then
          max_age := EntryAge(strict[w], s2.ticked);
        endif;
      endfor;
      for w : way_t do
        if !found & EntryAge(strict[w], s2.ticked) = max_age then
          found := true;
          victim := w;
        endif;
      endfor;
    endif;
    strict[victim].valid := true;
    strict[victim].tag := s2.tag;
    strict[victim].elapsed := s2.ticked ? 1 : 0;
  endif;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

procedure Edge(incoming : lookup_t; tick : boolean; other : way_or_t);
var
  uses       : array [way_t] of 0 .. 4;
  written    : way_or_t;
  busy       : way_or_t;
  clear_way  : way_or_t;
  read_way   : way_or_t;
  pop        : boolean;
  bypass     : boolean;
  head       : lookup_t;
  dup        : boolean;
  chosen     : way_t;
  next_rd    : array [way_t] of word_t;
  next_s1    : lookup_t;
  next_s2    : stage2_t;
  forwarded  : result_t;
  found      : way_or_t;
  all_done   : boolean;
begin
  for w : way_t do
    uses[w] := 0;
    undefine next_rd[w];
  endfor;
  ClearLookup(next_s1);
  undefine next_s2;
  next_s2.valid := false;
  pop := false;
  bypass := false;

  if clearing then

    -- Table clear
    for w : way_t do
      uses[w] := uses[w] + 1;
      Zero(sram[w]);
    endfor;
    clearing := false;
    ready := true;

  elsif slot = 0 then

    -- Stage 2 of the lookup read two edges ago
    if s2.valid then
      Stage2(dup, chosen);
      board[1] := board[0];
      if dup then
        ClearUpdate(board[0]);
      else
        board[0].valid := true;
        board[0].way := chosen;
        board[0].tag := s2.tag;
        board[0].age := s2.age;
      endif;
    else
      board[1] := board[0];
      ClearUpdate(board[0]);
    endif;

    -- Sweep: register the read result, next pass
    all_done := inflight = WAYS & forall w : way_t do done[w] & !pending[w] endforall;
    if all_done then
      for w : way_t do
        done[w] := false;
      endfor;
    endif;
    if inflight != WAYS then
      assert Defined(rd[inflight]) "sweep uses data of an idle macro";
      expired := rd[inflight].valid & !WordLive(rd[inflight]);
    endif;

    -- Lookup read
    if ready & (count > 0 | lk.valid) then
      pop := true;
      if count > 0 then
        head := queue[0];
        for i : 0 .. QUEUE - 2 do
          queue[i] := queue[i + 1];
        endfor;
        ClearLookup(queue[QUEUE - 1]);
        count := count - 1;
      else
        head := lk;
        bypass := true;
      endif;
      next_s1 := head;
      for w : way_t do
        uses[w] := uses[w] + 1;
        Copy(next_rd[w], sram[w]);
      endfor;
    endif;

  else

    -- Stage 1: compare on the macro outputs, scoreboard substituted newest
    -- last
    if s1.valid then
      next_s2.valid := true;
      next_s2.tag := s1.tag;
      next_s2.age := 0;
      next_s2.ticked := tick;
      for w : way_t do
        assert Defined(rd[w]) "compare uses data of an idle macro";
        next_s2.result[w].live := WordLive(rd[w]);
        next_s2.result[w].hit := WordLive(rd[w]) & rd[w].tag = s1.tag;
        if WordLive(rd[w]) then
          next_s2.result[w].age := rd[w].age;
        else
          undefine next_s2.result[w].age;
        endif;
      endfor;
      for i := 1 to 0 by -1 do
        if board[i].valid then
          forwarded.live := board[i].age < window;
          forwarded.hit := board[i].age < window & board[i].tag = s1.tag;
          if board[i].age < window then
            forwarded.age := board[i].age;
          else
            undefine forwarded.age;
          endif;
          next_s2.result[board[i].way] := forwarded;
        endif;
      endfor;
      cover board[0].valid & board[0].tag = s1.tag & board[0].age < window "hit on the write not yet in the macro";
      cover board[0].valid & board[1].valid & board[0].way = board[1].way "two updates of one way forwarded";
    endif;

    -- Lookup write
    written := WAYS;
    busy := WAYS;
    if board[0].valid then
      written := board[0].way;
      busy := written;
      sram[written].valid := true;
      sram[written].tag := board[0].tag;
      sram[written].age := board[0].age;
    elsif other != WAYS then
      busy := other;
    endif;
    if busy != WAYS then
      uses[busy] := uses[busy] + 1;
    endif;

    -- Sweep: judge the last read, cancel, clear, read
    found := WAYS;
    if inflight != WAYS then
      if expired then
        found := inflight;
      else
        done[inflight] := true;
      endif;
    endif;
    for w : way_t do
      if (pending[w] | found = w) & written = w then
        cover found = w "clear cancelled in the judging slot";
        cover pending[w] "clear cancelled while pending";
        pending[w] := false;
        done[w] := true;
        if found = w then
          found := WAYS;
        endif;
      endif;
    endfor;
    clear_way := WAYS;
    for w : way_t do
      if clear_way = WAYS & (pending[w] | found = w) & w != busy then
        clear_way := w;
      endif;
    endfor;
    if clear_way != WAYS then
      assert !EntryLive(ref[clear_way], false) "sweep clears a live entry";
      cover ref[clear_way].valid "expired entry cleared";
      uses[clear_way] := uses[clear_way] + 1;
      Zero(sram[clear_way]);
      pending[clear_way] := false;
      done[clear_way] := true;
      if found = clear_way then
        found := WAYS;
      endif;
    endif;
    if found != WAYS then
      cover found = busy "clear deferred by a write to another set";
      pending[found] := true;
    endif;
    read_way := WAYS;
    for w : way_t do
      if read_way = WAYS & !done[w] & !pending[w] & w != inflight & w != busy & w != clear_way then
        read_way := w;
      endif;
    endfor;
    inflight := read_way;
    undefine expired;
    if read_way != WAYS then
      uses[read_way] := uses[read_way] + 1;
      Copy(next_rd[read_way], sram[read_way]);
    endif;

  endif;

  -- One access per macro per cycle
  for w : way_t do
    assert uses[w] <= 1 "two accesses meet on one macro";
  endfor;

  -- Lookup queue and credits
  if lk.valid & !bypass then
    assert count < QUEUE "lookup queue overflow";
    queue[count] := lk;
    count := count + 1;
  endif;
  if pop then
    credits := credits + 1;
  endif;
  if incoming.valid then
    lk.valid := true;
    lk.tag := incoming.tag;
    credits := credits - 1;
  else
    ClearLookup(lk);
  endif;

  -- A waiting lookup is taken at the next read slot
  if !clearing & ready & (count > 0) & !pop then
    starved := starved + 1;
  else
    starved := 0;
  endif;

  -- Registers
  for w : way_t do
    rd[w] := next_rd[w];
  endfor;
  s1 := next_s1;
  s2 := next_s2;
  slot := 1 - slot;

  -- Time base
  if tick then
    tick_wait := TICK_GAP - 1;
    for w : way_t do
      if sram[w].valid then
        Older(sram[w].age);
      endif;
      if Defined(rd[w]) then
        if rd[w].valid then
          Older(rd[w].age);
        endif;
      endif;
    endfor;
    for i : 0 .. 1 do
      if board[i].valid then
        Older(board[i].age);
      endif;
    endfor;
    if s2.valid then
      Older(s2.age);
    endif;
    for w : way_t do
      if ref[w].valid & ref[w].elapsed <= WIN_MAX then
        ref[w].elapsed := ref[w].elapsed + 1;
      endif;
      if strict[w].valid & strict[w].elapsed <= WIN_MAX then
        strict[w].elapsed := strict[w].elapsed + 1;
      endif;
    endfor;
  elsif tick_wait > 0 then
    tick_wait := tick_wait - 1;
  endif;
end;

-- ============================================================================
-- Rules
-- ============================================================================

-- A write slot that holds no write of the modelled set may hold a lookup
-- write to another set. It avoids the skip way, as if that set always had
-- another candidate, because forced writes to it could hold the clear off
-- for ever here. The bound on forced writes is derived in the specification.
function OtherWrite(other : way_or_t) : boolean;
begin
  if other = WAYS then
    return true;
  endif;
  return ready & !clearing & slot = 1 & !board[0].valid & other != SweepWay();
end;

ruleset tick : boolean; other : way_or_t do
  rule "edge, no lookup"
    (!tick | tick_wait = 0) & OtherWrite(other)
  ==>
  var
    none : lookup_t;
  begin
    ClearLookup(none);
    Edge(none, tick, other);
  end;
endruleset;

ruleset tag : tag_t; tick : boolean; other : way_or_t do
  rule "edge with lookup"
    ready & credits > 0 & (!tick | tick_wait = 0) & OtherWrite(other)
  ==>
  var
    incoming : lookup_t;
  begin
    incoming.valid := true;
    incoming.tag := tag;
    Edge(incoming, tick, other);
  end;
endruleset;

rule "core reset"
  ready
==>
begin
  Reset();
end;

ruleset w : win_t do
  startstate "power up"
  begin
    window := w;
    for i : way_t do
      undefine sram[i];
    endfor;
    Reset();
  end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "waiting lookup is read at the next read slot"
  starved <= 1;

invariant "credits match queued lookups"
  credits + count + (lk.valid ? 1 : 0) = QUEUE;
