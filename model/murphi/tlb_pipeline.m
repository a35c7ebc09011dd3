-- ---------------------------------------------------------------------------
-- tlb_pipeline.m
-- Bank and fill pipeline, cycle by cycle
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes and rule switches
-- ===========================================================================

const
  PORTS          : 2;
  TAGS           : 2;
  ENTRIES        : 2;
  WALKS          : 2;
  WAYS           : 2;
  STEP_GAP       : 2;

  -- Cuts that keep the run under five minutes: port 1 asks for granule 0
  -- only, and allocator writes are checked in a run without the liveness
  -- property.
  PORT1_GRANULES : 1;
  ALLOC_WRITES   : false;
  PROGRESS       : true;

  -- Each switch is true for the specified block. make model-broken turns
  -- one off at a time and expects the checker to fail.
  POISON_WALKS   : true;
  MERGE_WINDOW   : true;
  REPLY_HOLD     : true;

type
  Port      : 0..PORTS-1;
  Tag       : 0..TAGS-1;
  Entry     : 0..ENTRIES-1;
  WalkId    : 0..WALKS-1;
  Way       : 0..WAYS-1;
  Granule   : 0..1;
  Version   : 0..1;
  Count     : 0..ENTRIES;
  Depth     : 0..2;
  Countdown : 0..4;
  Gap       : 0..STEP_GAP;
  Command   : 0..3;

  -- Every granule of the model is context Granule, page 0, in set 0 of bank 0
  OpKind    : enum { OP_NONE, OP_LOOKUP, OP_REPLY, OP_INV_ALL, OP_INV_CTX, OP_ALLOC };
  EntryState: enum { E_FREE, E_WAIT, E_SLOT, E_READY };
  WalkState : enum { W_FREE, W_SENT, W_BACK, W_FILLING, W_DONE };
  SeqState  : enum { S_IDLE, S_GAP, S_STEP, S_ISSUED, S_DRAIN, S_ALLOC };

  Client : record
    busy    : boolean;
    granule : Granule;
    current : boolean;
    anew    : boolean;
  end;

  -- One stage register of the bank slot
  Op : record
    kind    : OpKind;
    port    : Port;
    tag     : Tag;
    granule : Granule;
    hit     : boolean;
    stale   : boolean;
    aver    : Version;
    entry   : Entry;
    refill  : boolean;
    walk    : WalkId;
    mask    : array [Way] of boolean;
  end;

  QueueEntry : record
    state   : EntryState;
    port    : Port;
    tag     : Tag;
    granule : Granule;
    walk    : WalkId;
    stale   : boolean;
    aver    : Version;
  end;

  WalkRecord : record
    state   : WalkState;
    granule : Granule;
    poison  : boolean;
    stale   : boolean;
    window  : boolean;
  end;

  Line : record
    valid   : boolean;
    granule : Granule;
    stale   : boolean;
  end;

var
  client   : array [Port] of array [Tag] of Client;
  skid     : array [Port] of array [Depth] of Tag;
  skid_n   : array [Port] of Depth;
  rr       : Port;
  credits  : Count;
  reserved : array [Port] of Countdown;
  holdoff  : array [Port] of boolean;

  b_op     : Op;
  c_op     : Op;
  a_op     : Op;
  r_op     : Op;

  queue    : array [Entry] of QueueEntry;
  fifo     : array [Port] of array [Entry] of Entry;
  fifo_n   : array [Port] of Count;
  walk     : array [WalkId] of WalkRecord;
  way      : array [Way] of Line;
  copy     : Version;
  alloc_in : boolean;

  seq      : SeqState;
  seq_ctx  : Granule;
  seq_op   : OpKind;
  gap      : Gap;

-- ===========================================================================
-- Helpers
-- ===========================================================================

procedure clear_op(var op : Op);
begin
  undefine op;
  op.kind := OP_NONE;
end;

procedure clear_entry(e : Entry);
begin
  undefine queue[e];
  queue[e].state := E_FREE;
end;

procedure clear_walk(w : WalkId);
begin
  undefine walk[w];
  walk[w].state := W_FREE;
end;

procedure clear_client(p : Port; t : Tag);
begin
  undefine client[p][t];
  client[p][t].busy := false;
end;

function tag_limit(p : Port) : Tag;
begin
  -- Port 1 keeps one request outstanding, port 0 two
  if p = 0 then
    return TAGS - 1;
  end;
  return 0;
end;

function reply_valid(p : Port) : boolean;
begin
  return fifo_n[p] > 0 & !holdoff[p];
end;

function poison_busy() : boolean;
begin
  return exists w : WalkId do walk[w].state != W_FREE & walk[w].poison end;
end;

function answerable(e : Entry) : boolean;
var
  w : WalkId;
begin
  if queue[e].state != E_WAIT then
    return false;
  end;
  w := queue[e].walk;
  switch walk[w].state
  case W_BACK:
    return true;
  case W_FILLING, W_DONE:
    return !walk[w].poison;
  else
    return false;
  end;
end;

function merge_target(w : WalkId; g : Granule) : boolean;
begin
  switch walk[w].state
  case W_SENT, W_BACK, W_FILLING:
    return !walk[w].poison & walk[w].granule = g;
  case W_DONE:
    return !walk[w].poison & walk[w].granule = g & walk[w].window;
  else
    return false;
  end;
end;

-- Response at the client port
procedure respond(p : Port; t : Tag; g : Granule; stale : boolean; aver : Version);
begin
  assert client[p][t].busy "response for a request that is not outstanding";
  assert client[p][t].granule = g "response carries another request's page";
  if client[p][t].current then
    assert !stale "response from a source older than a completed invalidate";
  end;
  if client[p][t].anew then
    assert aver = copy "response comptag line from an old allocator entry";
  end;
  clear_client(p, t);
end;

-- ===========================================================================
-- One core clock cycle
-- ===========================================================================

-- Every stage works on the registers as they stand at the start of the
-- cycle, and the procedure below applies their updates in the order of the
-- clock edge: R, A, C, B, X, then the inputs.
procedure cycle(port_in : array [Port] of Depth; pte_in : Depth; cmd_in : Command);
var
  answered  : array [Port] of boolean;
  issued    : OpKind;
  taken     : boolean;
  hold      : array [Port] of boolean;
  found     : boolean;
  e_new     : Entry;
  w_new     : WalkId;
  next_a    : Op;
  next_r    : Op;
  next_c    : Op;
  next_b    : Op;
  wrote     : boolean;
  victim    : Way;
  g         : Granule;
  p         : Port;
  head      : Entry;
  old_hold  : array [Port] of boolean;
  start_way : array [Way] of Line;
begin
  start_way := way;
  for q : Port do
    answered[q] := false;
    old_hold[q] := holdoff[q];
    holdoff[q]  := false;
  end;

  -- R stage: bank hit or taken reply into the port's output register
  if r_op.kind = OP_LOOKUP then
    answered[r_op.port] := true;
    respond(r_op.port, r_op.tag, r_op.granule, r_op.stale, r_op.aver);
  end;
  for q : Port do
    if reserved[q] = 1 then
      assert fifo_n[q] > 0 "reserved reply slot finds no reply";
      assert !answered[q] "two responses at one port in one cycle";
      head := fifo[q][0];
      respond(queue[head].port, queue[head].tag, queue[head].granule,
              queue[head].stale, queue[head].aver);
      clear_entry(head);
      if fifo_n[q] > 1 then
        fifo[q][0] := fifo[q][1];
      else
        undefine fifo[q][0];
      end;
      undefine fifo[q][1];
      fifo_n[q] := fifo_n[q] - 1;
      holdoff[q] := true;
      assert credits < ENTRIES "credit count overflows";
      credits := credits + 1;
    end;
    if reserved[q] > 0 then
      reserved[q] := reserved[q] - 1;
    end;
  end;

  -- A stage: hits move on, misses enter the queue, replies become ready
  clear_op(next_r);
  if a_op.kind = OP_LOOKUP then
    if a_op.hit then
      next_r := a_op;
      assert credits < ENTRIES "credit count overflows";
      credits := credits + 1;
    else
      found := false;
      for e : Entry do
        if !found & queue[e].state = E_FREE then
          found := true;
          e_new := e;
        end;
      end;
      assert found "miss finds no free queue entry";
      queue[e_new].state   := E_WAIT;
      queue[e_new].port    := a_op.port;
      queue[e_new].tag     := a_op.tag;
      queue[e_new].granule := a_op.granule;

      found := false;
      for w : WalkId do
        if !found & merge_target(w, a_op.granule) then
          found := true;
          queue[e_new].walk := w;
        end;
      end;
      if !found then
        for w : WalkId do
          if !found & walk[w].state = W_FREE then
            found := true;
            w_new := w;
          end;
        end;
        assert found "miss finds no free walk ID";
        walk[w_new].state   := W_SENT;
        walk[w_new].granule := a_op.granule;
        walk[w_new].poison  := false;
        walk[w_new].stale   := false;
        walk[w_new].window  := false;
        queue[e_new].walk   := w_new;
      end;
    end;
  elsif a_op.kind = OP_REPLY then
    queue[a_op.entry].state := E_READY;
    queue[a_op.entry].aver  := a_op.aver;
    p := queue[a_op.entry].port;
    fifo[p][fifo_n[p]] := a_op.entry;
    fifo_n[p] := fifo_n[p] + 1;
  end;

  -- Merge windows last one cycle after the refill edge
  for w : WalkId do
    if walk[w].state = W_DONE then
      walk[w].window := false;
    end;
  end;

  -- C stage: context invalidate clears the ways it matched in B
  next_a := c_op;
  if c_op.kind = OP_INV_CTX then
    for v : Way do
        if c_op.mask[v] then
        undefine way[v];
        way[v].valid := false;
      end;
    end;
    if seq = S_ISSUED then
      seq := S_DRAIN;
    end;
    clear_op(next_a);
  elsif c_op.kind = OP_INV_ALL | c_op.kind = OP_ALLOC then
    clear_op(next_a);
  end;

  -- B stage: valid flops, tag read, refill and allocator writes
  next_c := b_op;
  switch b_op.kind
  case OP_LOOKUP:
    next_c.hit := false;
    for v : Way do
      if !next_c.hit & start_way[v].valid & start_way[v].granule = b_op.granule then
        next_c.hit   := true;
        next_c.stale := start_way[v].stale;
        next_c.aver  := copy;
      end;
    end;
  case OP_REPLY:
    next_c.aver := copy;
    if b_op.refill then
      g := walk[b_op.walk].granule;
      assert !walk[b_op.walk].poison "poisoned walk writes a bank";
      wrote := false;
      for v : Way do
        if !wrote & !start_way[v].valid then
          wrote  := true;
          victim := v;
        end;
      end;
      if !wrote then
        victim := 0;
      end;
      if !(c_op.kind = OP_INV_CTX & c_op.mask[victim]) then
        way[victim].valid   := true;
        way[victim].granule := g;
        way[victim].stale   := walk[b_op.walk].stale;
      end;
      walk[b_op.walk].state := W_DONE;
      walk[b_op.walk].window := MERGE_WINDOW
                              & c_op.kind = OP_LOOKUP
                              & c_op.granule = g;
    end;
  case OP_INV_ALL:
    for v : Way do
      undefine way[v];
      way[v].valid := false;
    end;
    if seq = S_ISSUED then
      seq := S_DRAIN;
    end;
  case OP_INV_CTX:
    for v : Way do
      next_c.mask[v] := start_way[v].valid & start_way[v].granule = b_op.granule;
    end;
  case OP_ALLOC:
    copy := 1 - copy;
    for q : Port do
      for t : Tag do
        if client[q][t].busy then
          client[q][t].anew := false;
        end;
      end;
    end;
    alloc_in := false;
    seq := S_IDLE;
  end;

  -- X stage: reply holds, then the slot owner
  for q : Port do
    hold[q] := false;
    if REPLY_HOLD & reply_valid(q) & !old_hold[q] & reserved[q] = 0 then
      hold[q] := true;
    end;
  end;
  for q : Port do
    if reply_valid(q) & !old_hold[q] & reserved[q] = 0 then
      reserved[q] := 4;
    end;
  end;

  clear_op(next_b);
  taken := false;

  -- Allocator write owns every bank
  if seq = S_ALLOC & alloc_in then
    next_b.kind := OP_ALLOC;
    taken := true;
  end;

  -- Fill: refill or walk reply, lowest entry first
  if !taken then
    for e : Entry do
      if !taken & answerable(e) then
        taken := true;
        next_b.kind   := OP_REPLY;
        next_b.entry  := e;
        next_b.walk   := queue[e].walk;
        next_b.port   := queue[e].port;
        next_b.tag    := queue[e].tag;
        next_b.granule:= queue[e].granule;
        next_b.refill := walk[queue[e].walk].state = W_BACK & !walk[queue[e].walk].poison;
        queue[e].state := E_SLOT;
        queue[e].stale := walk[queue[e].walk].stale | walk[queue[e].walk].poison;
        if next_b.refill then
          walk[queue[e].walk].state := W_FILLING;
        end;
      end;
    end;
  end;

  -- Invalidate step
  if !taken & seq = S_STEP then
    taken := true;
    next_b.kind    := seq_op;
    next_b.granule := seq_ctx;
    seq := S_ISSUED;
  end;

  -- Lookup, round robin over the ports
  if !taken & credits > 0 then
    for k : Port do
      p := (rr + k) % PORTS;
      if !taken & skid_n[p] > 0 & !hold[p] then
        taken := true;
        next_b.kind    := OP_LOOKUP;
        next_b.port    := p;
        next_b.tag     := skid[p][0];
        next_b.granule := client[p][skid[p][0]].granule;
        if skid_n[p] > 1 then
          skid[p][0] := skid[p][1];
        else
          undefine skid[p][0];
        end;
        undefine skid[p][1];
        skid_n[p] := skid_n[p] - 1;
        credits := credits - 1;
        rr := (p + 1) % PORTS;
      end;
    end;
  end;

  r_op := next_r;
  a_op := next_a;
  c_op := next_c;
  b_op := next_b;

  -- Walks close once every waiting entry has its slot
  for w : WalkId do
    if walk[w].state = W_DONE | (walk[w].state = W_BACK & walk[w].poison) then
      if !walk[w].window
         & !exists e : Entry do queue[e].state = E_WAIT & queue[e].walk = w end then
        clear_walk(w);
      end;
    end;
  end;

  -- Sequencer
  if seq = S_GAP then
    if gap > 1 then
      gap := gap - 1;
    else
      undefine gap;
      seq := S_STEP;
    end;
  elsif seq = S_DRAIN & !poison_busy() then
    for v : Way do
      assert !(way[v].valid & way[v].stale) "stale entry after invalidate";
    end;
    seq := S_IDLE;
    undefine seq_op;
    undefine seq_ctx;
  end;

  -- Client ports into the skid buffers
  for q : Port do
    if port_in[q] > 0 then
      found := false;
      for t : Tag do
        if !found & t <= tag_limit(q) & !client[q][t].busy then
          found := true;
          client[q][t].busy    := true;
          client[q][t].granule := port_in[q] - 1;
          client[q][t].current := seq = S_IDLE | seq = S_ALLOC;
          client[q][t].anew    := seq != S_ALLOC;
          skid[q][skid_n[q]]   := t;
          skid_n[q] := skid_n[q] + 1;
        end;
      end;
    end;
  end;

  -- PTE return
  if pte_in > 0 then
    walk[pte_in - 1].state := W_BACK;
  end;

  -- Command accept: poison every walk whose refill is not yet driven
  if cmd_in = 1 | cmd_in = 2 then
    for w : WalkId do
      if POISON_WALKS & (walk[w].state = W_SENT | walk[w].state = W_BACK) then
        walk[w].poison := true;
      end;
      if walk[w].state != W_FREE then
        if cmd_in = 1 | walk[w].granule = 0 then
          walk[w].stale := true;
        end;
      end;
    end;
    for v : Way do
      if way[v].valid then
        if cmd_in = 1 | way[v].granule = 0 then
          way[v].stale := true;
        end;
      end;
    end;
    for q : Port do
      for t : Tag do
        if client[q][t].busy then
          client[q][t].current := false;
        end;
      end;
    end;
    seq_ctx := 0;
    if cmd_in = 1 then
      seq_op := OP_INV_ALL;
    else
      seq_op := OP_INV_CTX;
    end;
    if STEP_GAP > 1 then
      seq := S_GAP;
      gap := STEP_GAP - 1;
    else
      seq := S_STEP;
    end;
  elsif cmd_in = 3 then
    seq := S_ALLOC;
    alloc_in := true;
  end;
end;

-- ===========================================================================
-- Inputs of each cycle
-- ===========================================================================

-- Port input 0 is idle, g + 1 offers a request to granule g. The PTE input
-- 0 is idle, w + 1 returns walk w. The command input 0 is idle, 1 is
-- invalidate all, 2 invalidate context 0, 3 an allocator write.
ruleset in0 : Depth; in1 : Depth; pte : Depth; cmd : Command do
  rule "clock"
    (in0 = 0 | (skid_n[0] < 2 & exists t : Tag do t <= tag_limit(0) & !client[0][t].busy end))
    & (in1 = 0 | (skid_n[1] < 2 & exists t : Tag do t <= tag_limit(1) & !client[1][t].busy end))
    & (pte = 0 | walk[pte - 1].state = W_SENT)
    & (cmd = 0 | seq = S_IDLE)
    & in1 <= PORT1_GRANULES
    & (cmd != 3 | ALLOC_WRITES)
  ==>
  var
    ports : array [Port] of Depth;
  begin
    ports[0] := in0;
    ports[1] := in1;
    cycle(ports, pte, cmd);
  end;
end;

-- ===========================================================================
-- Reset
-- ===========================================================================

startstate
begin
  for p : Port do
    for t : Tag do
      clear_client(p, t);
    end;
    undefine skid[p];
    skid_n[p]   := 0;
    reserved[p] := 0;
    holdoff[p]  := false;
    undefine fifo[p];
    fifo_n[p]   := 0;
  end;
  rr      := 0;
  credits := ENTRIES;
  clear_op(b_op);
  clear_op(c_op);
  clear_op(a_op);
  clear_op(r_op);
  for e : Entry do
    clear_entry(e);
  end;
  for w : WalkId do
    clear_walk(w);
  end;
  for v : Way do
    undefine way[v];
    way[v].valid := false;
  end;
  copy     := 0;
  alloc_in := false;
  seq      := S_IDLE;
  undefine seq_ctx;
  undefine seq_op;
  undefine gap;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "no granule in two ways"
  forall v1 : Way do forall v2 : Way do
    (v1 != v2 & way[v1].valid & way[v2].valid) -> way[v1].granule != way[v2].granule
  end end;

invariant "one walk per granule unless poisoned"
  forall w1 : WalkId do forall w2 : WalkId do
    (w1 != w2
     & (walk[w1].state = W_SENT | walk[w1].state = W_BACK)
     & (walk[w2].state = W_SENT | walk[w2].state = W_BACK)
     & !walk[w1].poison & !walk[w2].poison)
    -> walk[w1].granule != walk[w2].granule
  end end;

function held() : Count;
var
  n : 0..ENTRIES * 2;
begin
  n := credits;
  if b_op.kind = OP_LOOKUP then n := n + 1; end;
  if c_op.kind = OP_LOOKUP then n := n + 1; end;
  if a_op.kind = OP_LOOKUP then n := n + 1; end;
  for e : Entry do
    if queue[e].state != E_FREE then n := n + 1; end;
  end;
  return n;
end;

invariant "credits, lookups in flight and queue entries add up to the pool"
  held() = ENTRIES;

liveness "every accepted request is answered"
  !PROGRESS
  | (seq = S_IDLE & forall p : Port do forall t : Tag do !client[p][t].busy end end);
