-- -----------------------------------------------------------------------------
-- s2tlb_messages.m  Miss, fill and invalidation message model
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Rule switches and sizes
-- =============================================================================

const
  RETRY_THROUGH_ARRAY : true;     -- waiters of a stale tracker take a full array pass
  REQUEUE_HOLD        : true;     -- a sent-back request holds inv_ready low
  WALKER_CANCELS      : true;     -- the walker drops its walks when the link falls
  LITERAL_OWNERSHIP   : false;    -- check "one non-stale tracker per key" as first worded
  ONLY_OP2            : false;    -- command source sends op 2 alone
  STATE_IN_TAG        : true;     -- the array hit compares the security state
  STATE_IN_TRACKER    : true;     -- the miss check compares the security state

  -- Keys 0 and 1 are one page in two security states, or two pages.
  ONE_PAGE            : true;

  SLOTS               : 3;
  TRACKERS            : 2;
  WAYS                : 2;
  WALKER_CAPACITY     : 2;

type
  key_t     : 0..1;
  page_t    : 0..1;
  slot_t    : scalarset(SLOTS);
  tracker_t : scalarset(TRACKERS);
  way_t     : scalarset(WAYS);
  credit_t  : 0..WALKER_CAPACITY;

  -- Translations are held relative to the page tables: the current one, the
  -- one replaced by a remap whose command has not completed, and older ones.
  value_t         : enum { V_CURRENT, V_OLD, V_REMOVED, V_FAULT };
  slot_state_t    : enum { S_IDLE, S_PASS, S_WAIT, S_WAIT_FREE, S_ANSWERED };
  tracker_state_t : enum { T_FREE, T_WAIT_CREDIT, T_WALKING, T_FILLED };
  op_t            : enum { OP_ALL, OP_KEY, OP_PAGE };
  remap_t         : enum { R_NONE, R_REMAPPED, R_COVERED };

  slot_r : record
    state     : slot_state_t;
    key       : key_t;
    tracker   : tracker_t;
    sent_back : boolean;
    value     : value_t;
    before    : boolean;
  end;

  tracker_r : record
    state   : tracker_state_t;
    key     : key_t;
    stale   : boolean;
    closed  : boolean;
    result  : value_t;
    written : boolean;
  end;

  way_r : record
    valid : boolean;
    key   : key_t;
    value : value_t;
  end;

  -- The walker sees the page alone.
  walk_r : record
    busy  : boolean;
    page  : page_t;
    value : value_t;
  end;

  -- op 0 is OP_ALL, ops 1 and 3 are OP_KEY, op 2 on the replaced page is
  -- OP_PAGE. Commands carry no security state.
  command_r : record
    op   : op_t;
    page : page_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  -- block
  slots       : array [slot_t] of slot_r;
  trackers    : array [tracker_t] of tracker_r;
  ways        : array [way_t] of way_r;
  credits     : credit_t;
  link_up     : boolean;
  active      : boolean;
  command     : command_r;
  swept       : boolean;

  -- client, walker and command source
  client_busy : array [slot_t] of boolean;
  walks       : array [tracker_t] of walk_r;
  earlier     : array [tracker_t] of walk_r;
  source_busy : boolean;

  -- page tables
  remap       : array [page_t] of remap_t;

  -- environment stops issuing requests, commands, remaps and resets
  quiet       : boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function page_of(key: key_t): page_t;
begin
  if ONE_PAGE then return 0; endif;
  return key;
end;

function same_page(a: key_t; b: key_t): boolean;
begin
  return page_of(a) = page_of(b);
end;

function walks_busy(): credit_t;
  var n: credit_t;
begin
  n := 0;
  for t: tracker_t do
    if walks[t].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function inv_ready(): boolean;
begin
  return !active
    & !(REQUEUE_HOLD & exists s: slot_t do slots[s].state != S_IDLE & slots[s].sent_back endexists);
end;

function covers_tracker(key: key_t): boolean;
begin
  return command.op != OP_KEY | command.page = page_of(key);
end;

function covers_way(w: way_r): boolean;
begin
  switch command.op
    case OP_ALL:  return true;
    case OP_KEY:  return command.page = page_of(w.key);
    case OP_PAGE: return command.page = page_of(w.key) & w.value != V_CURRENT;
  endswitch;
end;

function covers_remap(page: page_t): boolean;
begin
  return command.op = OP_ALL | command.page = page;
end;

function age(value: value_t): value_t;
begin
  switch value
    case V_CURRENT: return V_OLD;
    case V_OLD:     return V_REMOVED;
  else
    return value;
  endswitch;
end;

function retire(value: value_t): value_t;
begin
  if value = V_OLD then return V_REMOVED; endif;
  return value;
end;

-- The entry or tracker that answers must hold the request's key, state
-- included.
procedure push_verdict(s: slot_t; value: value_t; origin: key_t);
begin
  assert origin = slots[s].key "verdict from an entry or walk of another key";
  slots[s].state := S_ANSWERED;
  slots[s].value := value;
  slots[s].before := false;
  undefine slots[s].tracker;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].state := S_IDLE;
  undefine slots[s].key;
  undefine slots[s].tracker;
  undefine slots[s].sent_back;
  undefine slots[s].value;
  undefine slots[s].before;
end;

procedure clear_tracker(t: tracker_t);
begin
  trackers[t].state := T_FREE;
  undefine trackers[t].key;
  undefine trackers[t].stale;
  undefine trackers[t].closed;
  undefine trackers[t].result;
  undefine trackers[t].written;
end;

procedure clear_walk(t: tracker_t);
begin
  walks[t].busy := false;
  undefine walks[t].page;
  undefine walks[t].value;
end;

procedure send_back(s: slot_t);
begin
  assert !slots[s].sent_back "request sent back twice";
  slots[s].state := S_PASS;
  slots[s].sent_back := true;
  undefine slots[s].tracker;
end;

-- A freed tracker wakes every request that found none free.
procedure release_tracker(t: tracker_t);
begin
  clear_tracker(t);
  for s: slot_t do
    if slots[s].state = S_WAIT_FREE then
      slots[s].state := S_PASS;
    endif;
  endfor;
end;

-- The release timing against the pipeline is left to the pipeline model.
procedure release_if_done(t: tracker_t);
begin
  if (trackers[t].written | trackers[t].result = V_FAULT | trackers[t].stale)
     & !exists s: slot_t do slots[s].state = S_WAIT & slots[s].tracker = t endexists then
    release_tracker(t);
  endif;
end;

procedure take_fill(t: tracker_t; page: page_t; value: value_t);
begin
  -- stray fill, dropped and logged
  if trackers[t].state != T_WALKING then
    return;
  endif;

  assert page_of(trackers[t].key) = page "fill carries another page's translation";
  trackers[t].state := T_FILLED;
  trackers[t].written := false;
  trackers[t].result := value;
  if value = V_FAULT then
    trackers[t].closed := true;
  endif;

  if trackers[t].stale then
    for s: slot_t do
      if slots[s].state = S_WAIT & slots[s].tracker = t then
        send_back(s);
      endif;
    endfor;
  endif;
  release_if_done(t);
end;

procedure miss_check(s: slot_t);
  var found: boolean;
begin
  found := false;

  for t: tracker_t do
    if !found & trackers[t].state != T_FREE & !trackers[t].closed
       & (STATE_IN_TRACKER ? (trackers[t].key = slots[s].key)
                           : same_page(trackers[t].key, slots[s].key)) then
      slots[s].state := S_WAIT;
      slots[s].tracker := t;
      found := true;
    endif;
  endfor;

  for t: tracker_t do
    if !found & trackers[t].state = T_FREE then
      trackers[t].state := T_WAIT_CREDIT;
      trackers[t].key := slots[s].key;
      trackers[t].stale := false;
      trackers[t].closed := false;
      slots[s].state := S_WAIT;
      slots[s].tracker := t;
      found := true;
    endif;
  endfor;

  if !found then
    slots[s].state := S_WAIT_FREE;
  endif;
end;

-- Every copy of a translation of the page, in every state, steps one age back.
procedure age_page(page: page_t; remapping: boolean);
begin
  for w: way_t do
    if ways[w].valid & page_of(ways[w].key) = page then
      ways[w].value := remapping ? age(ways[w].value) : retire(ways[w].value);
    endif;
  endfor;
  for t: tracker_t do
    if walks[t].busy & walks[t].page = page then
      walks[t].value := remapping ? age(walks[t].value) : retire(walks[t].value);
    endif;
    if earlier[t].busy & earlier[t].page = page then
      earlier[t].value := remapping ? age(earlier[t].value) : retire(earlier[t].value);
    endif;
    if trackers[t].state = T_FILLED & page_of(trackers[t].key) = page then
      trackers[t].result := remapping ? age(trackers[t].result) : retire(trackers[t].result);
    endif;
  endfor;
  for s: slot_t do
    if slots[s].state = S_ANSWERED & page_of(slots[s].key) = page then
      slots[s].value := remapping ? age(slots[s].value) : retire(slots[s].value);
    endif;
  endfor;
end;

procedure reset_block();
begin
  for s: slot_t do
    clear_slot(s);
    client_busy[s] := false;
  endfor;
  for t: tracker_t do
    clear_tracker(t);
  endfor;
  for w: way_t do
    ways[w].valid := false;
    undefine ways[w].key;
    undefine ways[w].value;
  endfor;
  credits := 0;
  link_up := false;
  active := false;
  undefine command;
  undefine swept;
  source_busy := false;

  -- link down
  for t: tracker_t do
    if !WALKER_CANCELS & walks[t].busy & !earlier[t].busy then
      earlier[t] := walks[t];
    endif;
    clear_walk(t);
  endfor;

  -- an empty cache holds no translation that a command must remove
  for p: page_t do
    if remap[p] != R_NONE then
      age_page(p, false);
    endif;
    remap[p] := R_NONE;
  endfor;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "reset"
begin
  for t: tracker_t do
    clear_walk(t);
    earlier[t].busy := false;
  endfor;
  for p: page_t do
    remap[p] := R_NONE;
  endfor;
  reset_block();
  quiet := false;
end;

-- =============================================================================
-- Client
-- =============================================================================

ruleset s: slot_t; k: key_t do
  rule "request"
    !quiet & slots[s].state = S_IDLE & !client_busy[s]
  ==>
  begin
    client_busy[s] := true;
    slots[s].state := S_PASS;
    slots[s].key := k;
    slots[s].sent_back := false;
  endrule;
endruleset;

ruleset s: slot_t do
  rule "verdict"
    slots[s].state = S_ANSWERED
  ==>
  begin
    assert client_busy[s] "verdict for no outstanding request";
    assert slots[s].value != V_REMOVED "verdict with a removed translation";
    client_busy[s] := false;
    clear_slot(s);
  endrule;
endruleset;

-- =============================================================================
-- Lookups, misses and fills
-- =============================================================================

ruleset s: slot_t do
  rule "array pass"
    slots[s].state = S_PASS
  ==>
    var hit: boolean;
  begin
    hit := false;
    if RETRY_THROUGH_ARRAY | !slots[s].sent_back then
      for w: way_t do
        if ways[w].valid
           & (STATE_IN_TAG ? (ways[w].key = slots[s].key)
                           : same_page(ways[w].key, slots[s].key)) then
          if !hit then
            push_verdict(s, ways[w].value, ways[w].key);
          endif;
          hit := true;
        endif;
      endfor;
    endif;
    if !hit then
      miss_check(s);
    endif;
  endrule;
endruleset;

ruleset t: tracker_t do
  rule "miss"
    trackers[t].state = T_WAIT_CREDIT & link_up & credits > 0
  ==>
  begin
    assert !walks[t].busy "miss for an id the walker holds";
    credits := credits - 1;
    trackers[t].state := T_WALKING;
    walks[t].busy := true;
    walks[t].page := page_of(trackers[t].key);
    walks[t].value := V_CURRENT;
  endrule;
endruleset;

-- The walker returns fills in any order and a credit with each.
ruleset t: tracker_t; fault: boolean do
  rule "fill"
    walks[t].busy
  ==>
  begin
    if WALKER_CANCELS then
      assert trackers[t].state = T_WALKING "fill for a tracker that is not walking";
    endif;
    take_fill(t, walks[t].page, fault ? V_FAULT : walks[t].value);
    clear_walk(t);
    if link_up then
      credits := credits + 1;
    endif;
  endrule;
endruleset;

-- A walk accepted before the link fell, answered after it rose again
ruleset t: tracker_t do
  rule "late fill"
    earlier[t].busy
  ==>
  begin
    take_fill(t, earlier[t].page, earlier[t].value);
    earlier[t].busy := false;
    undefine earlier[t].page;
    undefine earlier[t].value;
  endrule;
endruleset;

ruleset t: tracker_t; w: way_t do
  rule "fill write"
    trackers[t].state = T_FILLED & !trackers[t].stale & !trackers[t].written
    & trackers[t].result != V_FAULT
    & (!ways[w].valid | forall v: way_t do ways[v].valid endforall)
  ==>
  begin
    ways[w].valid := true;
    ways[w].key := trackers[t].key;
    ways[w].value := trackers[t].result;
    trackers[t].written := true;
    release_if_done(t);
  endrule;
endruleset;

ruleset t: tracker_t; s: slot_t do
  rule "replay"
    trackers[t].state = T_FILLED & !trackers[t].stale
    & (trackers[t].written | trackers[t].result = V_FAULT)
    & slots[s].state = S_WAIT & slots[s].tracker = t
  ==>
  begin
    push_verdict(s, trackers[t].result, trackers[t].key);
    release_if_done(t);
  endrule;
endruleset;

-- =============================================================================
-- Link and reset
-- =============================================================================

rule "link up"
  !link_up
==>
begin
  link_up := true;
  credits := WALKER_CAPACITY - walks_busy();
endrule;

rule "reset pulse"
  !quiet
==>
begin
  reset_block();
endrule;

-- =============================================================================
-- Invalidation
-- =============================================================================

ruleset op: op_t; p: page_t do
  rule "command"
    !quiet & !source_busy & inv_ready() & (op != OP_KEY -> p = 0)
    & (ONLY_OP2 -> op = OP_PAGE) & (ONE_PAGE -> p = 0)
  ==>
  begin
    source_busy := true;
    active := true;
    command.op := op;
    command.page := p;
    if op = OP_ALL then
      undefine command.page;
    endif;
    swept := false;

    for page: page_t do
      if remap[page] = R_REMAPPED & covers_remap(page) then
        remap[page] := R_COVERED;
      endif;
    endfor;

    -- stale marking
    for t: tracker_t do
      if trackers[t].state != T_FREE & covers_tracker(trackers[t].key) then
        trackers[t].stale := true;
        trackers[t].closed := true;
        if trackers[t].state = T_FILLED then
          for s: slot_t do
            if slots[s].state = S_WAIT & slots[s].tracker = t then
              send_back(s);
            endif;
          endfor;
          release_if_done(t);
        endif;
      endif;
    endfor;
  endrule;
endruleset;

rule "sweep"
  active & !swept
==>
begin
  for w: way_t do
    if ways[w].valid & covers_way(ways[w]) then
      ways[w].valid := false;
      undefine ways[w].key;
      undefine ways[w].value;
    endif;
  endfor;
  swept := true;
  for s: slot_t do
    if slots[s].state = S_ANSWERED then
      slots[s].before := true;
    endif;
  endfor;
endrule;

rule "done"
  active & swept
  & !exists s: slot_t do slots[s].state = S_ANSWERED & slots[s].before endexists
==>
begin
  assert source_busy "done with no command outstanding";
  source_busy := false;
  active := false;
  undefine command;
  undefine swept;
  for p: page_t do
    if remap[p] = R_COVERED then
      age_page(p, false);
      remap[p] := R_NONE;
    endif;
  endfor;
endrule;

-- =============================================================================
-- Page tables
-- =============================================================================

-- Only page 0 is remapped. With two pages, key 1 shares its set and its
-- trackers.
rule "remap"
  !quiet & remap[0] = R_NONE
==>
begin
  age_page(0, true);
  remap[0] := R_REMAPPED;
endrule;

rule "quiet"
  !quiet
==>
begin
  quiet := true;
endrule;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "one valid way per key"
  forall v: way_t do forall w: way_t do
    (v != w & ways[v].valid & ways[w].valid) -> ways[v].key != ways[w].key
  endforall endforall;

invariant "one open tracker per key"
  forall t: tracker_t do forall u: tracker_t do
    (t != u & trackers[t].state != T_FREE & trackers[u].state != T_FREE
     & !trackers[t].closed & !trackers[u].closed) -> trackers[t].key != trackers[u].key
  endforall endforall;

-- A walk-faulted tracker is closed but not stale while it replays, so a retry
-- can walk the same key on a second tracker.
invariant "one non-stale tracker per key"
  LITERAL_OWNERSHIP ->
  forall t: tracker_t do forall u: tracker_t do
    (t != u & trackers[t].state != T_FREE & trackers[u].state != T_FREE
     & !trackers[t].stale & !trackers[u].stale) -> trackers[t].key != trackers[u].key
  endforall endforall;

invariant "no removed translation cached"
  forall w: way_t do
    ways[w].valid -> ways[w].value != V_REMOVED
  endforall;

invariant "block and client agree"
  forall s: slot_t do
    (slots[s].state != S_IDLE) = client_busy[s]
  endforall;

liveness "every request answered"
  forall s: slot_t do slots[s].state = S_IDLE endforall;

liveness "every tracker released"
  forall t: tracker_t do trackers[t].state = T_FREE endforall;

liveness "every command completes"
  !active;
