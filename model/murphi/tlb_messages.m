-- ---------------------------------------------------------------------------
-- tlb_messages.m
-- Miss, walk, refill and invalidate message protocol
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes and rule switches
-- ===========================================================================

const
  REQUESTS       : 2;
  WALKS          : 2;
  WAYS           : 2;
  LP_ENTRIES     : 2;

  -- Each switch is true for the specified block. make model-broken turns
  -- one off at a time and expects the checker to fail.
  POISON_DECODED : true;
  MERGE_WINDOW   : true;
  LP_OVERWRITE   : true;
  LINE_AT_LOOKUP : true;

type
  Req       : scalarset(REQUESTS);
  Walk      : scalarset(WALKS);
  Way       : 0..WAYS-1;
  LpSlot    : 0..LP_ENTRIES-1;
  Ctx       : 0..1;
  Page      : 0..1;
  Version   : 0..1;

  ReqState  : enum { R_IDLE, R_PORT, R_HIT, R_MISS, R_WAIT };
  WalkState : enum { W_FREE, W_SENT, W_BACK, W_DONE };
  CmdState  : enum { C_IDLE, C_INV, C_ALLOC };
  InvKind   : enum { I_ALL, I_CTX, I_PAGE };

  Request : record
    state   : ReqState;
    ctx     : Ctx;
    page    : Page;
    walk    : Walk;
    aver    : Version;
    stale   : boolean;
    current : boolean;
    anew    : boolean;
    early   : boolean;
  end;

  WalkRecord : record
    state  : WalkState;
    ctx    : Ctx;
    page   : Page;
    poison : boolean;
    stale  : boolean;
    window : array [Req] of boolean;
    ahead  : array [Req] of boolean;
  end;

  Entry : record
    valid : boolean;
    ctx   : Ctx;
    page  : Page;
    aver  : Version;
    stale : boolean;
  end;

  LpEntry : record
    valid : boolean;
    ctx   : Ctx;
    aver  : Version;
    stale : boolean;
  end;

var
  req      : array [Req] of Request;
  walk     : array [Walk] of WalkRecord;
  way      : array [Way] of Entry;
  lp       : array [LpSlot] of LpEntry;
  alloc    : array [Ctx] of Version;
  cmd      : CmdState;
  cmd_kind : InvKind;
  cmd_ctx  : Ctx;
  cmd_page : Page;
  stepped  : boolean;

-- ===========================================================================
-- Address map
-- ===========================================================================

-- Context 0 maps its region with one 2 MB page and context 1 with two 64 KB
-- pages. Every 64 KB granule of the model falls in the one 2-way set.

function large(c : Ctx) : boolean;
begin
  return c = 0;
end;

function named(c : Ctx; p : Page) : boolean;
begin
  switch cmd_kind
  case I_ALL:
    return true;
  case I_CTX:
    return c = cmd_ctx;
  case I_PAGE:
    return c = cmd_ctx & (large(c) | p = cmd_page);
  end;
end;

-- The page command clears the whole set, which holds every 64 KB granule.
function way_cleared(w : Way) : boolean;
begin
  switch cmd_kind
  case I_ALL:
    return true;
  case I_CTX:
    return way[w].ctx = cmd_ctx;
  case I_PAGE:
    return true;
  end;
end;

function lp_cleared(s : LpSlot) : boolean;
begin
  switch cmd_kind
  case I_ALL:
    return true;
  else
    return lp[s].ctx = cmd_ctx;
  end;
end;

function outstanding(w : Walk) : boolean;
begin
  return walk[w].state = W_SENT | walk[w].state = W_BACK;
end;

-- ===========================================================================
-- Helpers
-- ===========================================================================

procedure clear_request(r : Req);
begin
  undefine req[r];
  req[r].state := R_IDLE;
end;

procedure clear_walk(w : Walk);
begin
  undefine walk[w];
  walk[w].state := W_FREE;
end;

procedure clear_way(w : Way);
begin
  undefine way[w];
  way[w].valid := false;
end;

procedure clear_lp(s : LpSlot);
begin
  undefine lp[s];
  lp[s].valid := false;
end;

-- A walk closes once nothing waits on it and its merge window is empty.
procedure close_walks();
begin
  for w : Walk do
    if walk[w].state = W_DONE | (walk[w].state = W_BACK & walk[w].poison) then
      if !exists r : Req do req[r].state = R_WAIT & req[r].walk = w end
         & !exists r : Req do walk[w].window[r] end then
        clear_walk(w);
      end;
    end;
  end;
end;

procedure leave_window(r : Req);
begin
  for w : Walk do
    if walk[w].state != W_FREE then
      walk[w].window[r] := false;
      walk[w].ahead[r]  := false;
    end;
  end;
end;

-- Response word checks
procedure respond(r : Req; aver : Version; stale : boolean);
begin
  if req[r].current then
    assert !stale "response from a source older than a completed invalidate";
  end;
  if req[r].anew then
    assert aver = alloc[req[r].ctx] "response comptag line from an old allocator entry";
  end;
  leave_window(r);
  clear_request(r);
  close_walks();
end;

-- ===========================================================================
-- Client requests
-- ===========================================================================

ruleset r : Req; c : Ctx; p : Page do
  rule "accept"
    req[r].state = R_IDLE
  ==>
  begin
    req[r].state   := R_PORT;
    req[r].ctx     := c;
    req[r].page    := p;
    req[r].current := cmd != C_INV;
    req[r].anew    := cmd != C_ALLOC;
    req[r].early   := false;
  end;
end;

ruleset r : Req do
  rule "lookup"
    req[r].state = R_PORT
  ==>
  var
    c    : Ctx;
    p    : Page;
    hit  : boolean;
  begin
    c   := req[r].ctx;
    p   := req[r].page;
    hit := false;

    -- Large page first
    if large(c) then
      for s : LpSlot do
        if !hit & lp[s].valid & lp[s].ctx = c then
          hit := true;
          req[r].stale := lp[s].stale;
          if LINE_AT_LOOKUP then
            req[r].aver := alloc[c];
          else
            req[r].aver := lp[s].aver;
          end;
        end;
      end;
    end;

    for w : Way do
      if !hit & way[w].valid & way[w].ctx = c & way[w].page = p then
        hit := true;
        req[r].stale := way[w].stale;
        if LINE_AT_LOOKUP then
          req[r].aver := alloc[c];
        else
          req[r].aver := way[w].aver;
        end;
      end;
    end;

    if hit then
      req[r].state := R_HIT;
      assert req[r].aver = alloc[c] "hit comptag line differs from a fresh walk";
    else
      req[r].state := R_MISS;
    end;
  end;

  rule "hit response"
    req[r].state = R_HIT
  ==>
  begin
    respond(r, req[r].aver, req[r].stale);
  end;
end;

-- ===========================================================================
-- Miss queue: merge or walk
-- ===========================================================================

function merge_target(r : Req; w : Walk) : boolean;
begin
  return walk[w].state != W_FREE
       & !walk[w].poison
       & walk[w].ctx = req[r].ctx
       & walk[w].page = req[r].page
       & (outstanding(w) | (walk[w].state = W_DONE & walk[w].window[r]));
end;

ruleset r : Req do
  rule "miss merges"
    req[r].state = R_MISS & exists w : Walk do merge_target(r, w) end
  ==>
  begin
    for w : Walk do
      if req[r].state = R_MISS & merge_target(r, w) then
        req[r].state := R_WAIT;
        req[r].walk  := w;
      end;
    end;
    leave_window(r);
    close_walks();
  end;
end;

ruleset r : Req; w : Walk do
  rule "miss sends walk"
    req[r].state = R_MISS
    & walk[w].state = W_FREE
    & !exists v : Walk do merge_target(r, v) end
  ==>
  begin
    walk[w].state  := W_SENT;
    walk[w].ctx    := req[r].ctx;
    walk[w].page   := req[r].page;
    walk[w].poison := false;
    walk[w].stale  := false;
    for q : Req do
      walk[w].window[q] := false;
      walk[w].ahead[q]  := q != r & req[q].state = R_MISS;
    end;
    req[r].state := R_WAIT;
    req[r].walk  := w;
    leave_window(r);
    close_walks();
  end;
end;

ruleset r : Req do
  rule "walk ID exhausted"
    req[r].state = R_MISS
    & !exists v : Walk do merge_target(r, v) end
    & forall w : Walk do walk[w].state != W_FREE end
  ==>
  begin
    error "miss finds no free walk ID";
  end;
end;

-- ===========================================================================
-- Walker
-- ===========================================================================

-- A lookup takes two
-- cycles from the bank's B stage to the miss queue, far less than a walk,
-- so every miss that was on its way when a walk was sent arrives first.
ruleset w : Walk do
  rule "PTE return"
    walk[w].state = W_SENT
    & forall r : Req do !walk[w].ahead[r] end
  ==>
  begin
    walk[w].state := W_BACK;
  end;

  -- The PTE is accepted and dropped, which only the DROPPED count shows.
  rule "PTE without outstanding walk"
    walk[w].state != W_SENT
  ==>
  begin
    switch walk[w].state
    case W_FREE, W_BACK, W_DONE:
    else
      error "unexpected PTE";
    end;
  end;
end;

-- ===========================================================================
-- Refill, replies and walk release
-- ===========================================================================

ruleset w : Walk; v : Way do
  rule "refill 64 KB"
    walk[w].state = W_BACK & !walk[w].poison & !large(walk[w].ctx)
    & (!way[v].valid | forall u : Way do way[u].valid end)
  ==>
  begin
    way[v].valid := true;
    way[v].ctx   := walk[w].ctx;
    way[v].page  := walk[w].page;
    if !LINE_AT_LOOKUP then
      way[v].aver := alloc[walk[w].ctx];
    end;
    way[v].stale := walk[w].stale;
    walk[w].state := W_DONE;
    for q : Req do
      walk[w].window[q] := MERGE_WINDOW
                         & req[q].state = R_MISS
                         & req[q].ctx = walk[w].ctx
                         & req[q].page = walk[w].page;
    end;
  end;
end;

-- A 2 MB refill overwrites the entry that holds its page, else takes an
-- invalid entry, else any victim.
function lp_victim(v : LpSlot; c : Ctx) : boolean;
begin
  if LP_OVERWRITE & exists s : LpSlot do lp[s].valid & lp[s].ctx = c end then
    return lp[v].valid & lp[v].ctx = c;
  end;
  return !lp[v].valid | forall s : LpSlot do lp[s].valid end;
end;

ruleset w : Walk; v : LpSlot do
  rule "refill 2 MB"
    walk[w].state = W_BACK & !walk[w].poison & large(walk[w].ctx)
    & lp_victim(v, walk[w].ctx)
  ==>
  begin
    lp[v].valid := true;
    lp[v].ctx   := walk[w].ctx;
    if !LINE_AT_LOOKUP then
      lp[v].aver := alloc[walk[w].ctx];
    end;
    lp[v].stale := walk[w].stale;
    walk[w].state := W_DONE;
    for q : Req do
      walk[w].window[q] := MERGE_WINDOW
                         & req[q].state = R_MISS
                         & req[q].ctx = walk[w].ctx
                         & req[q].page = walk[w].page;
    end;
  end;
end;

ruleset r : Req do
  rule "walk reply"
    req[r].state = R_WAIT
    & (walk[req[r].walk].state = W_DONE
       | (walk[req[r].walk].state = W_BACK & walk[req[r].walk].poison))
  ==>
  var
    w : Walk;
  begin
    w := req[r].walk;
    switch walk[w].state
    case W_DONE, W_BACK:
      respond(r, alloc[req[r].ctx], walk[w].stale | walk[w].poison);
    else
      error "reply for a walk that has not returned";
    end;
  end;
end;

-- ===========================================================================
-- Invalidate commands
-- ===========================================================================

procedure start_invalidate(k : InvKind; c : Ctx; p : Page);
begin
  cmd      := C_INV;
  cmd_kind := k;
  cmd_ctx  := c;
  cmd_page := p;
  stepped  := false;

  -- Poison every walk whose refill is not written
  for w : Walk do
    if walk[w].state = W_SENT | (POISON_DECODED & walk[w].state = W_BACK) then
      walk[w].poison := true;
    end;
    if walk[w].state != W_FREE then
      if named(walk[w].ctx, walk[w].page) then
        walk[w].stale := true;
      end;
    end;
  end;

  for v : Way do
    if way[v].valid & named(way[v].ctx, way[v].page) then
      way[v].stale := true;
    end;
  end;
  for s : LpSlot do
    if lp[s].valid & named(lp[s].ctx, 0) then
      lp[s].stale := true;
    end;
  end;

  for r : Req do
    if req[r].state != R_IDLE then
      req[r].current := false;
    end;
  end;
end;

ruleset c : Ctx; p : Page do
  rule "invalidate all"
    cmd = C_IDLE & c = 0 & p = 0
  ==>
  begin
    start_invalidate(I_ALL, c, p);
  end;

  rule "invalidate context"
    cmd = C_IDLE & p = 0
  ==>
  begin
    start_invalidate(I_CTX, c, p);
  end;

  rule "invalidate page"
    cmd = C_IDLE & (large(c) -> p = 0)
  ==>
  begin
    start_invalidate(I_PAGE, c, p);
  end;
end;

rule "invalidate step"
  cmd = C_INV & !stepped
==>
begin
  for v : Way do
    if way[v].valid then
      if way_cleared(v) then
        clear_way(v);
      end;
    end;
  end;
  for s : LpSlot do
    if lp[s].valid then
      if lp_cleared(s) then
        clear_lp(s);
      end;
    end;
  end;
  for r : Req do
    if req[r].state = R_HIT | req[r].state = R_MISS then
      req[r].early := true;
    end;
  end;
  stepped := true;
end;

rule "invalidate complete"
  cmd = C_INV & stepped
  & forall w : Walk do walk[w].state = W_FREE | !walk[w].poison end
  & forall r : Req do !((req[r].state = R_HIT | req[r].state = R_MISS) & req[r].early) end
==>
begin
  for v : Way do
    assert !(way[v].valid & way[v].stale) "stale 64 KB entry after invalidate";
  end;
  for s : LpSlot do
    assert !(lp[s].valid & lp[s].stale) "stale 2 MB entry after invalidate";
  end;
  for r : Req do
    if req[r].state != R_IDLE then
      req[r].early := false;
    end;
  end;
  cmd := C_IDLE;
  undefine cmd_kind;
  undefine cmd_ctx;
  undefine cmd_page;
  undefine stepped;
end;

-- ===========================================================================
-- Allocator write
-- ===========================================================================

ruleset c : Ctx do
  rule "allocator write starts"
    cmd = C_IDLE
  ==>
  begin
    cmd     := C_ALLOC;
    cmd_ctx := c;
    stepped := false;
  end;
end;

rule "allocator copies written"
  cmd = C_ALLOC & !stepped
==>
begin
  alloc[cmd_ctx] := 1 - alloc[cmd_ctx];
  for r : Req do
    if req[r].state != R_IDLE & req[r].ctx = cmd_ctx then
      req[r].anew := false;
    end;
  end;
  stepped := true;
end;

rule "allocator write complete"
  cmd = C_ALLOC & stepped
==>
begin
  cmd := C_IDLE;
  undefine cmd_ctx;
  undefine stepped;
end;

-- ===========================================================================
-- Reset
-- ===========================================================================

startstate
begin
  for r : Req do
    clear_request(r);
  end;
  for w : Walk do
    clear_walk(w);
  end;
  for v : Way do
    clear_way(v);
  end;
  for s : LpSlot do
    clear_lp(s);
  end;
  for c : Ctx do
    alloc[c] := 0;
  end;
  cmd := C_IDLE;
  undefine cmd_kind;
  undefine cmd_ctx;
  undefine cmd_page;
  undefine stepped;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "one walk per granule unless poisoned"
  forall w1 : Walk do forall w2 : Walk do
    (w1 != w2 & outstanding(w1) & outstanding(w2)
     & !walk[w1].poison & !walk[w2].poison)
    -> !(walk[w1].ctx = walk[w2].ctx & walk[w1].page = walk[w2].page)
  end end;

invariant "no granule in two ways"
  forall v1 : Way do forall v2 : Way do
    (v1 != v2 & way[v1].valid & way[v2].valid)
    -> !(way[v1].ctx = way[v2].ctx & way[v1].page = way[v2].page)
  end end;

invariant "no 2 MB page in two entries"
  forall s1 : LpSlot do forall s2 : LpSlot do
    (s1 != s2 & lp[s1].valid & lp[s2].valid) -> lp[s1].ctx != lp[s2].ctx
  end end;

invariant "waiting request has a live walk"
  forall r : Req do
    req[r].state = R_WAIT -> walk[req[r].walk].state != W_FREE
  end;

liveness "every accepted request is answered"
  cmd = C_IDLE & forall r : Req do req[r].state = R_IDLE end;
