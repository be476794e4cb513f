-- ============================================================================
-- lookup_messages.m  Requests, lookups, credits and verdicts over the spine
-- ============================================================================

-- One rule is one rising edge of clk. Each source slice chooses to launch a
-- request to some shard or not, and each shard chooses to take a lookup from
-- its queue or not, so every cycle-level interleaving is covered.

-- The shard queue and its credits are cut from 4 to 2. Source 0 has 4 frame
-- numbers, one more than its FIFO holds, so that it can fill its FIFO behind
-- a head that waits for a credit, which is the case the lq_ready rule must
-- survive. The other source has 2, which keeps the run within 5 minutes.
-- The shard may take a lookup in any cycle, which covers the read slots. Its
-- verdict is one register deep. A grant passes the spine's grant register
-- before the shard slice's lk register, and the FIFO pops one edge after the
-- grant, as in the design. The shard takes a lookup from its queue only,
-- never straight from its lk register, so the credit returns one edge later
-- than in the design at best. A longer return only holds a credit longer.

const
  SOURCES     : 2;
  SHARDS      : 2;
  FRAMES      : 4;   -- frame numbers of source 0
  FRAMES_REST : 2;   -- frame numbers of every other source
  FIFO_DEPTH  : 3;   -- spine source FIFO
  QUEUE_DEPTH : 2;   -- shard lookup queue
  CREDITS     : 2;   -- allocator credits per shard
  READY_DELAY : 1;   -- slice registers of lq_ready ahead of the launch decision

type
  source_t : 0 .. SOURCES - 1;
  shard_t  : 0 .. SHARDS - 1;
  frame_t  : 0 .. FRAMES - 1;
  launch_t : 0 .. SHARDS;          -- 0 no launch, d + 1 launch to shard d

  request_t : record
    shard : shard_t;
    frame : frame_t;
  end;

  lookup_t : record
    source : source_t;
    frame  : frame_t;
  end;

  slot_request_t : record
    valid : boolean;
    data  : request_t;
  end;

  slot_lookup_t : record
    valid : boolean;
    data  : lookup_t;
  end;

  -- Origin slice
  source_state_t : record
    next_frame  : frame_t;
    outstanding : array [frame_t] of boolean;
    target      : array [frame_t] of shard_t;
    delivered   : array [frame_t] of boolean;
    ready_copy  : array [1 .. READY_DELAY] of boolean;
    lq          : slot_request_t;
  end;

  -- Spine, per source
  fifo_t : record
    count : 0 .. FIFO_DEPTH;
    entry : array [0 .. FIFO_DEPTH - 1] of request_t;
  end;

  -- Shard slice
  shard_state_t : record
    lk           : slot_lookup_t;
    count        : 0 .. QUEUE_DEPTH;
    queue        : array [0 .. QUEUE_DEPTH - 1] of lookup_t;
    lk_credit    : boolean;
    vd           : slot_lookup_t;
  end;

  system_t : record
    source       : array [source_t] of source_state_t;
    fifo         : array [source_t] of fifo_t;
    lq_ready     : array [source_t] of boolean;
    pending_pop  : array [source_t] of boolean;
    last_grant   : array [shard_t] of source_t;
    credits      : array [shard_t] of 0 .. CREDITS;
    credit_reg   : array [shard_t] of boolean;
    grant_reg    : array [shard_t] of slot_lookup_t;
    shard        : array [shard_t] of shard_state_t;
  end;

var
  sys : system_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function launch_ready(s : source_t) : boolean;
begin
  return sys.source[s].ready_copy[READY_DELAY];
end;

function frames(s : source_t) : 1 .. FRAMES;
begin
  if s = 0 then
    return FRAMES;
  else
    return FRAMES_REST;
  end;
end;

-- Frames are allocated in increasing order, so the age of an outstanding
-- frame counts back from the next one.
function age(s : source_t; f : frame_t) : 0 .. FRAMES - 1;
begin
  return (sys.source[s].next_frame + frames(s) - 1 - f) % frames(s);
end;

function queue_credits(d : shard_t) : 0 .. 5 * CREDITS;
var
  total : 0 .. 5 * CREDITS;
begin
  total := sys.credits[d] + sys.shard[d].count;
  if sys.grant_reg[d].valid then total := total + 1; end;
  if sys.shard[d].lk.valid then total := total + 1; end;
  if sys.shard[d].lk_credit then total := total + 1; end;
  if sys.credit_reg[d] then total := total + 1; end;
  return total;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine sys;
  for s : source_t do
    sys.source[s].next_frame := 0;
    for f : frame_t do
      sys.source[s].outstanding[f] := false;
      sys.source[s].delivered[f] := false;
    end;
    for k : 1 .. READY_DELAY do
      sys.source[s].ready_copy[k] := false;
    end;
    sys.source[s].lq.valid := false;
    sys.fifo[s].count := 0;
    sys.lq_ready[s] := true;
    sys.pending_pop[s] := false;
  end;
  for d : shard_t do
    sys.last_grant[d] := SOURCES - 1;
    sys.credits[d] := CREDITS;
    sys.credit_reg[d] := false;
    sys.grant_reg[d].valid := false;
    sys.shard[d].lk.valid := false;
    sys.shard[d].count := 0;
    sys.shard[d].lk_credit := false;
    sys.shard[d].vd.valid := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

ruleset launch0 : launch_t; launch1 : launch_t; take0 : boolean; take1 : boolean do
rule "edge"
  -- Launch rule of the slice, and a take needs a queued lookup
  (launch0 = 0 | (launch_ready(0) & !sys.source[0].lq.valid
                  & !sys.source[0].outstanding[sys.source[0].next_frame])) &
  (launch1 = 0 | (launch_ready(1) & !sys.source[1].lq.valid
                  & !sys.source[1].outstanding[sys.source[1].next_frame])) &
  (!take0 | sys.shard[0].count > 0) &
  (!take1 | sys.shard[1].count > 0)
==>
var
  nx      : system_t;
  launch  : array [source_t] of launch_t;
  take    : array [shard_t] of boolean;
  granted : array [shard_t] of boolean;
  winner  : array [shard_t] of source_t;
  popped  : array [source_t] of boolean;
  found   : boolean;
  s       : source_t;
  f       : frame_t;
  n       : 0 .. FIFO_DEPTH + 1;
  c       : 0 .. CREDITS;
  q       : 0 .. QUEUE_DEPTH + 1;
  l       : lookup_t;
begin
  nx := sys;
  launch[0] := launch0;
  launch[1] := launch1;
  take[0] := take0;
  take[1] := take1;

  -- Allocator: round robin over the source FIFO heads, one grant per shard.
  -- A FIFO pops one edge after its grant, and its head is not granted again
  -- in between.
  for i : source_t do
    popped[i] := false;
  end;
  for d : shard_t do
    granted[d] := false;
    undefine winner[d];
    if sys.credits[d] > 0 then
      found := false;
      for k : 1 .. SOURCES do
        s := (sys.last_grant[d] + k) % SOURCES;
        if !found & sys.fifo[s].count > 0 & !sys.pending_pop[s] then
          if sys.fifo[s].entry[0].shard = d then
            found := true;
            winner[d] := s;
          end;
        end;
      end;
      if found then
        granted[d] := true;
        assert !popped[winner[d]] "one source granted by two shards";
        popped[winner[d]] := true;
        nx.last_grant[d] := winner[d];
      end;
    end;
  end;

  -- Credits: one taken per grant, one returned per registered lk_credit
  for d : shard_t do
    c := sys.credits[d];
    if sys.credit_reg[d] then
      assert c < CREDITS "credit returned to a full count";
      c := c + 1;
    end;
    if granted[d] then
      c := c - 1;
    end;
    nx.credits[d] := c;
    nx.credit_reg[d] := sys.shard[d].lk_credit;
  end;

  -- Lookup drive: the grant register, then the shard slice's lk register
  for d : shard_t do
    if granted[d] then
      nx.grant_reg[d].valid := true;
      nx.grant_reg[d].data.source := winner[d];
      nx.grant_reg[d].data.frame := sys.fifo[winner[d]].entry[0].frame;
    else
      nx.grant_reg[d].valid := false;
      undefine nx.grant_reg[d].data;
    end;
    if sys.grant_reg[d].valid then
      nx.shard[d].lk := sys.grant_reg[d];
    else
      nx.shard[d].lk.valid := false;
      undefine nx.shard[d].lk.data;
    end;
  end;

  -- Source FIFOs: pop the head granted at the last edge, push the captured
  -- lq word, and raise lq_ready while at most one entry is held
  for i : source_t do
    n := sys.fifo[i].count;
    nx.pending_pop[i] := popped[i];
    if sys.pending_pop[i] then
      for k : 0 .. FIFO_DEPTH - 2 do
        nx.fifo[i].entry[k] := sys.fifo[i].entry[k + 1];
      end;
      undefine nx.fifo[i].entry[FIFO_DEPTH - 1];
      n := n - 1;
    end;
    if sys.source[i].lq.valid then
      if n = FIFO_DEPTH then
        error "source FIFO overflow";
      end;
      nx.fifo[i].entry[n] := sys.source[i].lq.data;
      n := n + 1;
    end;
    nx.fifo[i].count := n;
    nx.lq_ready[i] := (n <= 1);
  end;

  -- Shard slices: queue, credit, verdict
  for d : shard_t do
    q := sys.shard[d].count;
    if take[d] then
      l := sys.shard[d].queue[0];
      for k : 0 .. QUEUE_DEPTH - 2 do
        nx.shard[d].queue[k] := sys.shard[d].queue[k + 1];
      end;
      undefine nx.shard[d].queue[QUEUE_DEPTH - 1];
      q := q - 1;
      nx.shard[d].vd.valid := true;
      nx.shard[d].vd.data := l;
    else
      nx.shard[d].vd.valid := false;
      undefine nx.shard[d].vd.data;
    end;
    nx.shard[d].lk_credit := take[d];

    if sys.shard[d].lk.valid then
      l := sys.shard[d].lk.data;
      if q = QUEUE_DEPTH then
        error "shard lookup queue overflow";
      end;
      if sys.source[l.source].delivered[l.frame] then
        error "lookup delivered twice";
      end;
      if !sys.source[l.source].outstanding[l.frame] then
        error "lookup for a frame that is not outstanding";
      end;
      if sys.source[l.source].target[l.frame] != d then
        error "lookup delivered to the wrong shard";
      end;
      -- Order: every older request from this source to this shard is in
      for g : frame_t do
        if sys.source[l.source].outstanding[g] then
          if sys.source[l.source].target[g] = d
             & age(l.source, g) > age(l.source, l.frame)
             & !sys.source[l.source].delivered[g] then
            error "lookups from one source to one shard out of order";
          end;
        end;
      end;
      nx.source[l.source].delivered[l.frame] := true;
      nx.shard[d].queue[q] := l;
      q := q + 1;
    end;
    nx.shard[d].count := q;
  end;

  -- Origin slices: verdicts in, launches out
  for i : source_t do
    for d : shard_t do
      if sys.shard[d].vd.valid & sys.shard[d].vd.data.source = i then
        f := sys.shard[d].vd.data.frame;
        if !sys.source[i].outstanding[f] then
          error "verdict for a frame that is not outstanding";
        end;
        if !sys.source[i].delivered[f] then
          error "verdict before the lookup reached its shard";
        end;
        if sys.source[i].target[f] != d then
          error "verdict on the wrong return lane";
        end;
        nx.source[i].outstanding[f] := false;
        nx.source[i].delivered[f] := false;
        undefine nx.source[i].target[f];
      end;
    end;

    if launch[i] != 0 then
      f := sys.source[i].next_frame;
      nx.source[i].lq.valid := true;
      nx.source[i].lq.data.shard := launch[i] - 1;
      nx.source[i].lq.data.frame := f;
      nx.source[i].outstanding[f] := true;
      nx.source[i].target[f] := launch[i] - 1;
      nx.source[i].next_frame := (f + 1) % frames(i);
    else
      nx.source[i].lq.valid := false;
      undefine nx.source[i].lq.data;
    end;

    for k : 1 .. READY_DELAY do
      if k = 1 then
        nx.source[i].ready_copy[k] := sys.lq_ready[i];
      else
        nx.source[i].ready_copy[k] := sys.source[i].ready_copy[k - 1];
      end;
    end;
  end;

  sys := nx;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

ruleset d : shard_t do
  invariant "credits conserved"
    queue_credits(d) = CREDITS;
end;

-- From every state the spine can drain, so every request gets its verdict
liveness "all verdicts returned"
  forall i : source_t do
    forall f : frame_t do
      !sys.source[i].outstanding[f]
    end
  end;
