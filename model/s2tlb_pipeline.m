-- -----------------------------------------------------------------------------
-- s2tlb_pipeline.m  Lookup pipeline, cycle by cycle
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Rule switches and sizes
-- =============================================================================

const
  RETRY_THROUGH_ARRAY : true;     -- waiters of a stale tracker take a full array pass
  REQUEUE_HOLD        : true;     -- a sent-back request holds inv_ready low
  WALKER_CANCELS      : true;     -- the walker drops its walks when the link falls
  FORWARD_ALLOCATION  : true;     -- E3 miss check sees the allocation one pass ahead
  RELEASE_AFTER_WRITE : true;     -- release waits for the fill write to pass E3
  CANCEL_STALE_WRITE  : true;     -- a write of a tracker gone stale sets no valid bit
  ONLY_OP2            : false;    -- command source sends op 2 alone
  STATE_IN_TAG        : true;     -- the array hit compares the security state
  STATE_IN_TRACKER    : true;     -- the miss check compares the security state

  -- Keys 0 and 1 are one page in two security states, or two pages.
  ONE_PAGE            : true;

  CHECK_LIVENESS      : false;    -- run at SLOTS = 2, where it ends in time

  SLOTS               : 3;
  TRACKERS            : 2;
  WAYS                : 2;
  WALKER_CAPACITY     : 2;

type
  key_t     : 0..1;
  page_t    : 0..1;
  slot_t    : scalarset(SLOTS);
  tracker_t : 0..TRACKERS-1;
  way_t     : 0..WAYS-1;
  count_t   : 0..SLOTS;
  credit_t  : 0..WALKER_CAPACITY;

  value_t         : enum { V_CURRENT, V_OLD, V_REMOVED, V_FAULT };
  slot_state_t    : enum { S_IDLE, S_PIPE, S_WAIT, S_WAIT_FREE, S_RETRY, S_QUEUED };
  tracker_state_t : enum { T_FREE, T_WAIT_CREDIT, T_WALKING, T_FILLED };
  pass_kind_t     : enum { P_NONE, P_LOOKUP, P_RETRY, P_REPLAY, P_FILL, P_SWEEP };
  sweep_phase_t   : enum { W_IDLE, W_PENDING, W_PIPE, W_DRAIN, W_DONE };
  op_t            : enum { OP_ALL, OP_KEY, OP_PAGE };
  remap_t         : enum { R_NONE, R_REMAPPED, R_COVERED };

  slot_r : record
    state     : slot_state_t;
    key       : key_t;
    tracker   : tracker_t;
    sent_back : boolean;
  end;

  tracker_r : record
    state      : tracker_state_t;
    key        : key_t;
    stale      : boolean;
    closed     : boolean;
    result     : value_t;
    written    : boolean;     -- fill write issued
    write_done : boolean;     -- fill write passed E3
  end;

  way_r : record
    valid : boolean;
    key   : key_t;
    value : value_t;
  end;

  pass_r : record
    kind    : pass_kind_t;
    slot    : slot_t;
    key     : key_t;
    tracker : tracker_t;
    hit     : boolean;
    value   : value_t;
    match   : array [way_t] of boolean;
    before  : boolean;
  end;

  verdict_r : record
    slot   : slot_t;
    value  : value_t;
    before : boolean;
  end;

  -- The walker sees the page alone, and commands carry no security state.
  walk_r : record
    busy  : boolean;
    page  : page_t;
    value : value_t;
  end;

  command_r : record
    op   : op_t;
    page : page_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  -- ports and flops
  req_ready    : boolean;
  inv_ready    : boolean;
  accept_valid : boolean;
  accept_slot  : slot_t;
  accept_key   : key_t;
  link_up      : boolean;
  credits      : credit_t;

  -- pipeline registers after E1 to E4
  p1, p2, p3, p4 : pass_r;

  -- tables
  slots        : array [slot_t] of slot_r;
  trackers     : array [tracker_t] of tracker_r;
  ways         : array [way_t] of way_r;
  queue        : array [0..SLOTS-1] of verdict_r;
  queue_count  : count_t;
  last_alloc   : tracker_t;

  -- sweep
  phase        : sweep_phase_t;
  command      : command_r;

  -- client, walker, page tables
  client_busy  : array [slot_t] of boolean;
  walks        : array [tracker_t] of walk_r;
  earlier      : array [tracker_t] of walk_r;
  granted      : credit_t;
  remap        : array [page_t] of remap_t;
  quiet        : boolean;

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

function carries_verdict(p: pass_r): boolean;
begin
  return p.kind = P_REPLAY | ((p.kind = P_LOOKUP | p.kind = P_RETRY) & p.hit);
end;

function in_flight(p: pass_r): boolean;
begin
  return p.kind = P_LOOKUP | p.kind = P_RETRY | p.kind = P_REPLAY;
end;

function has_waiter(t: tracker_t): boolean;
begin
  return exists s: slot_t do slots[s].state = S_WAIT & slots[s].tracker = t endexists;
end;

function fill_write_pending(t: tracker_t): boolean;
begin
  return trackers[t].state = T_FILLED & !trackers[t].stale & !trackers[t].written
    & trackers[t].result != V_FAULT;
end;

function replay_pending(t: tracker_t): boolean;
begin
  return trackers[t].state = T_FILLED & !trackers[t].stale
    & (trackers[t].written | trackers[t].result = V_FAULT) & has_waiter(t);
end;

function work_pending(): boolean;
begin
  return phase = W_PENDING
    | (exists t: tracker_t do fill_write_pending(t) | replay_pending(t) endexists)
    | (exists s: slot_t do slots[s].state = S_RETRY endexists);
end;

function busy_slots(): count_t;
  var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if slots[s].state != S_IDLE then n := n + 1; endif;
  endfor;
  return n;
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

function drain_left(): boolean;
begin
  return (exists i: 0..SLOTS-1 do i < queue_count & queue[i].before endexists)
    | (in_flight(p1) & p1.before) | (in_flight(p2) & p2.before)
    | (in_flight(p3) & p3.before) | (in_flight(p4) & p4.before);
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

procedure clear_pass(var p: pass_r);
begin
  undefine p;
  p.kind := P_NONE;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := S_IDLE;
end;

procedure clear_tracker(t: tracker_t);
begin
  undefine trackers[t];
  trackers[t].state := T_FREE;
end;

procedure clear_walk(var w: walk_r);
begin
  undefine w;
  w.busy := false;
end;

procedure send_back(s: slot_t);
begin
  assert !slots[s].sent_back "request sent back twice";
  slots[s].state := S_RETRY;
  slots[s].sent_back := true;
  undefine slots[s].tracker;
end;

procedure age_pass(var p: pass_r; page: page_t; remapping: boolean);
begin
  if p.kind != P_NONE & p.kind != P_SWEEP & !isundefined(p.value) & page_of(p.key) = page then
    p.value := remapping ? age(p.value) : retire(p.value);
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
  for i: 0..SLOTS-1 do
    if i < queue_count & page_of(slots[queue[i].slot].key) = page then
      queue[i].value := remapping ? age(queue[i].value) : retire(queue[i].value);
    endif;
  endfor;
  age_pass(p1, page, remapping);
  age_pass(p2, page, remapping);
  age_pass(p3, page, remapping);
  age_pass(p4, page, remapping);
end;

procedure reset_block();
begin
  req_ready := false;
  inv_ready := false;
  accept_valid := false;
  undefine accept_slot;
  undefine accept_key;
  link_up := false;
  credits := 0;
  clear_pass(p1);
  clear_pass(p2);
  clear_pass(p3);
  clear_pass(p4);
  for s: slot_t do
    clear_slot(s);
    client_busy[s] := false;
  endfor;
  for t: tracker_t do
    clear_tracker(t);
  endfor;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
  endfor;
  undefine queue;
  queue_count := 0;
  undefine last_alloc;
  phase := W_IDLE;
  undefine command;

  -- link down
  granted := 0;
  for t: tracker_t do
    if !WALKER_CANCELS & walks[t].busy & !earlier[t].busy then
      earlier[t] := walks[t];
    endif;
    clear_walk(walks[t]);
  endfor;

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
    clear_walk(walks[t]);
    clear_walk(earlier[t]);
  endfor;
  for p: page_t do
    remap[p] := R_NONE;
  endfor;
  reset_block();
  quiet := false;
end;

-- =============================================================================
-- Clock edge
-- =============================================================================

-- request: 0 none, 1 key 0, 2 key 1
-- fill:    0 none, 1 + tracker, 1 + TRACKERS + tracker for a walk from before the link fell
-- inv:     0 none, 1 op 0, 2 and 3 op 1 on page 0 and 1, 4 op 2 on the replaced page 0
ruleset request: 0..2; vrd_ready: boolean; fill: 0..2*TRACKERS; fault: boolean;
        inv: 0..4; remap_in: boolean do
  rule "clock"
    (request != 0 -> (req_ready & !quiet))
    & (vrd_ready -> queue_count > 0)
    & (fill = 0 -> !fault)
    & ((fill >= 1 & fill <= TRACKERS) -> walks[fill - 1].busy)
    & (fill > TRACKERS -> (earlier[fill - TRACKERS - 1].busy & !fault))
    & (inv != 0 -> (inv_ready & !quiet & (ONLY_OP2 -> inv = 4)))
    & (ONE_PAGE -> inv != 3)
    & (remap_in -> (remap[0] = R_NONE & !quiet))
  ==>
    var read1   : pass_r;
        next1   : pass_r;
        decided : boolean;
        target  : tracker_t;
        alloc   : boolean;
        free_s  : slot_t;
        victim  : way_t;
        found   : boolean;
        sent    : boolean;
        done_ok : boolean;
        filled   : tracker_t;
        fwalk    : walk_r;
        released : boolean;
        swept_now : boolean;
  begin
    done_ok := phase = W_DRAIN & !drain_left();

    -- E5 pop
    if vrd_ready then
      assert client_busy[queue[0].slot] "verdict for no outstanding request";
      assert slots[queue[0].slot].state = S_QUEUED "verdict for a request not queued";
      assert queue[0].value != V_REMOVED "verdict with a removed translation";
      client_busy[queue[0].slot] := false;
      clear_slot(queue[0].slot);
      for i: 0..SLOTS-2 do
        queue[i] := queue[i + 1];
      endfor;
      undefine queue[SLOTS - 1];
      queue_count := queue_count - 1;
    endif;

    -- E5 push
    if carries_verdict(p4) then
      assert queue_count < SLOTS "verdict queue overflow";
      queue[queue_count].slot := p4.slot;
      queue[queue_count].value := p4.value;
      queue[queue_count].before := p4.before;
      queue_count := queue_count + 1;
      slots[p4.slot].state := S_QUEUED;
    endif;

    -- E4 select
    p4 := p3;
    if !carries_verdict(p4) then
      clear_pass(p4);
    endif;

    -- E2 read, from the array before this edge's writes and clears
    read1 := p1;
    if p1.kind = P_LOOKUP | p1.kind = P_RETRY then
      read1.hit := false;
      for w: way_t do
        if ways[w].valid & !read1.hit
           & (STATE_IN_TAG ? (ways[w].key = p1.key) : same_page(ways[w].key, p1.key)) then
          assert ways[w].key = p1.key "hit on an entry of another key";
          read1.hit := true;
          read1.value := ways[w].value;
        endif;
      endfor;
      if p1.kind = P_RETRY & !RETRY_THROUGH_ARRAY & slots[p1.slot].sent_back then
        read1.hit := false;
        undefine read1.value;
      endif;
    endif;
    if p1.kind = P_SWEEP then
      for w: way_t do
        read1.match[w] := ways[w].valid & covers_way(ways[w]);
      endfor;
    endif;

    -- E1 arbitration, on registered state
    clear_pass(next1);
    if accept_valid then
      next1.kind := P_LOOKUP;
      next1.slot := accept_slot;
      next1.key := accept_key;
      next1.before := false;
    else
      for t: tracker_t do
        if next1.kind = P_NONE & fill_write_pending(t) then
          next1.kind := P_FILL;
          next1.tracker := t;
          next1.key := trackers[t].key;
          next1.value := trackers[t].result;
        endif;
      endfor;
      for t: tracker_t do
        if next1.kind = P_NONE & replay_pending(t) then
          for s: slot_t do
            if next1.kind = P_NONE & slots[s].state = S_WAIT & slots[s].tracker = t then
              assert trackers[t].key = slots[s].key "replay from a tracker of another key";
              next1.kind := P_REPLAY;
              next1.slot := s;
              next1.key := slots[s].key;
              next1.tracker := t;
              next1.value := trackers[t].result;
              next1.before := false;
            endif;
          endfor;
        endif;
      endfor;
      for s: slot_t do
        if next1.kind = P_NONE & slots[s].state = S_RETRY then
          next1.kind := P_RETRY;
          next1.slot := s;
          next1.key := slots[s].key;
          next1.before := false;
        endif;
      endfor;
      if next1.kind = P_NONE & phase = W_PENDING then
        next1.kind := P_SWEEP;
      endif;
    endif;

    if in_flight(next1) then
      slots[next1.slot].state := S_PIPE;
      undefine slots[next1.slot].tracker;
    endif;
    if next1.kind = P_FILL then
      trackers[next1.tracker].written := true;
      trackers[next1.tracker].write_done := false;
    endif;
    if next1.kind = P_SWEEP then
      phase := W_PIPE;
    endif;

    -- E3 miss check, against trackers as registered
    decided := false;
    alloc := false;
    if (p2.kind = P_LOOKUP | p2.kind = P_RETRY) & !p2.hit then
      for t: tracker_t do
        if !decided & trackers[t].state != T_FREE & !trackers[t].closed
           & (STATE_IN_TRACKER ? (trackers[t].key = p2.key) : same_page(trackers[t].key, p2.key))
           & (FORWARD_ALLOCATION | isundefined(last_alloc) | t != last_alloc) then
          decided := true;
          target := t;
        endif;
      endfor;
      for t: tracker_t do
        if !decided & trackers[t].state = T_FREE then
          decided := true;
          alloc := true;
          target := t;
        endif;
      endfor;
    endif;

    undefine last_alloc;
    if (p2.kind = P_LOOKUP | p2.kind = P_RETRY) & !p2.hit then
      if decided then
        if alloc then
          trackers[target].state := T_WAIT_CREDIT;
          trackers[target].key := p2.key;
          trackers[target].stale := false;
          trackers[target].closed := false;
          last_alloc := target;
        endif;
        slots[p2.slot].state := S_WAIT;
        slots[p2.slot].tracker := target;
      else
        slots[p2.slot].state := S_WAIT_FREE;
      endif;
    endif;

    -- E3 sweep clear and fill write completion
    swept_now := p2.kind = P_SWEEP;
    if swept_now then
      for w: way_t do
        if p2.match[w] then
          undefine ways[w];
          ways[w].valid := false;
        endif;
      endfor;
      phase := W_DRAIN;
    endif;
    if p2.kind = P_FILL & trackers[p2.tracker].state = T_FILLED & trackers[p2.tracker].written then
      trackers[p2.tracker].write_done := true;
    endif;

    p3 := p2;
    if !carries_verdict(p3) then
      clear_pass(p3);
    endif;

    -- E2 fill write, invalid way first
    if p1.kind = P_FILL then
      found := false;
      for w: way_t do
        if !found & !ways[w].valid then
          victim := w;
          found := true;
        endif;
      endfor;
      if !found then
        victim := 0;
      endif;

      -- The tracker went stale after the write was issued. A lookup that read
      -- the set before the write walks the key again, so the entry must not
      -- become valid. The words of the victim are already overwritten.
      if CANCEL_STALE_WRITE & trackers[p1.tracker].state != T_FREE
         & trackers[p1.tracker].stale then
        undefine ways[victim];
        ways[victim].valid := false;
      else
        ways[victim].valid := true;
        ways[victim].key := p1.key;
        ways[victim].value := p1.value;
      endif;
    endif;

    p2 := read1;
    p1 := next1;

    -- fill from the walker
    if fill != 0 then
      if fill <= TRACKERS then
        filled := fill - 1;
        fwalk := walks[filled];
        clear_walk(walks[filled]);
        if fault then
          fwalk.value := V_FAULT;
        endif;
        if WALKER_CANCELS then
          assert trackers[filled].state = T_WALKING "fill for a tracker that is not walking";
        endif;
      else
        filled := fill - TRACKERS - 1;
        fwalk := earlier[filled];
        clear_walk(earlier[filled]);
      endif;

      -- a fill for a tracker that is not walking is dropped and logged
      if trackers[filled].state = T_WALKING then
        assert page_of(trackers[filled].key) = fwalk.page "fill carries another page's translation";
        trackers[filled].state := T_FILLED;
        trackers[filled].result := fwalk.value;
        trackers[filled].written := false;
        trackers[filled].write_done := false;
        if fwalk.value = V_FAULT then
          trackers[filled].closed := true;
        endif;
        if trackers[filled].stale then
          for s: slot_t do
            if slots[s].state = S_WAIT & slots[s].tracker = filled then
              send_back(s);
            endif;
          endfor;
        endif;
      endif;
    endif;

    -- miss, one per cycle, lowest id first
    sent := false;
    if link_up & credits > 0 then
      for t: tracker_t do
        if !sent & trackers[t].state = T_WAIT_CREDIT & !(alloc & t = target) then
          assert !walks[t].busy "miss for an id the walker holds";
          walks[t].busy := true;
          walks[t].page := page_of(trackers[t].key);
          walks[t].value := V_CURRENT;
          trackers[t].state := T_WALKING;
          credits := credits - 1;
          sent := true;
        endif;
      endfor;
    endif;

    -- credit, one per cycle
    if link_up & credits + walks_busy() < WALKER_CAPACITY then
      credits := credits + 1;
    endif;
    link_up := true;

    -- E0 accept
    accept_valid := false;
    undefine accept_slot;
    undefine accept_key;
    if request != 0 then
      found := false;
      for s: slot_t do
        if !found & slots[s].state = S_IDLE then
          free_s := s;
          found := true;
        endif;
      endfor;
      assert found "request accepted with no free slot";
      slots[free_s].state := S_PIPE;
      slots[free_s].key := request - 1;
      slots[free_s].sent_back := false;
      client_busy[free_s] := true;
      accept_valid := true;
      accept_slot := free_s;
      accept_key := request - 1;
    endif;

    -- sweep drain and inv_done
    if phase = W_DONE then
      phase := W_IDLE;
      undefine command;
    elsif done_ok then
      phase := W_DONE;
      for p: page_t do
        if remap[p] = R_COVERED then
          age_page(p, false);
          remap[p] := R_NONE;
        endif;
      endfor;
    endif;
    -- command acceptance and stale marking
    if inv != 0 then
      phase := W_PENDING;
      command.op := inv = 1 ? OP_ALL : (inv = 4 ? OP_PAGE : OP_KEY);
      command.page := inv = 3 ? 1 : 0;
      if inv = 1 then
        undefine command.page;
      endif;
      for p: page_t do
        if remap[p] = R_REMAPPED & covers_remap(p) then
          remap[p] := R_COVERED;
        endif;
      endfor;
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
          endif;
        endif;
      endfor;
    endif;

    -- release, then wake every request waiting for a tracker
    released := false;
    for t: tracker_t do
      if trackers[t].state = T_FILLED & !has_waiter(t)
         & (trackers[t].stale | trackers[t].result = V_FAULT | trackers[t].written)
         & (!trackers[t].written | trackers[t].write_done | !RELEASE_AFTER_WRITE) then
        clear_tracker(t);
        released := true;
      endif;
    endfor;
    if released then
      for s: slot_t do
        if slots[s].state = S_WAIT_FREE then
          slots[s].state := S_RETRY;
        endif;
      endfor;
    endif;

    if remap_in then
      age_page(0, true);
      remap[0] := R_REMAPPED;
    endif;

    -- Every verdict still in the pipeline or queue must leave before inv_done,
    -- including the pass behind the sweep, which read the set before the clear.
    if swept_now then
      if in_flight(p1) then p1.before := true; endif;
      if in_flight(p2) then p2.before := true; endif;
      if in_flight(p3) then p3.before := true; endif;
      if in_flight(p4) then p4.before := true; endif;
      for i: 0..SLOTS-1 do
        if i < queue_count then
          queue[i].before := true;
        endif;
      endfor;
    endif;

    req_ready := busy_slots() < SLOTS & !(work_pending() & req_ready);
    inv_ready := phase = W_IDLE
      & !(REQUEUE_HOLD & exists s: slot_t do slots[s].state != S_IDLE & slots[s].sent_back endexists);
  endrule;
endruleset;

rule "reset pulse"
  !quiet
==>
begin
  reset_block();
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

function holders(s: slot_t): count_t;
  var n: count_t;
begin
  n := 0;
  if accept_valid & accept_slot = s then n := n + 1; endif;
  if in_flight(p1) & p1.slot = s then n := n + 1; endif;
  if in_flight(p2) & p2.slot = s then n := n + 1; endif;
  if in_flight(p3) & p3.slot = s then n := n + 1; endif;
  if in_flight(p4) & p4.slot = s then n := n + 1; endif;
  for i: 0..SLOTS-1 do
    if i < queue_count & queue[i].slot = s then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "one valid way per key"
  forall v: way_t do forall w: way_t do
    (v != w & ways[v].valid & ways[w].valid) -> ways[v].key != ways[w].key
  endforall endforall;

invariant "one open tracker per key"
  forall t: tracker_t do forall u: tracker_t do
    (t != u & trackers[t].state != T_FREE & trackers[u].state != T_FREE
     & !trackers[t].closed & !trackers[u].closed) -> trackers[t].key != trackers[u].key
  endforall endforall;

invariant "no removed translation cached"
  forall w: way_t do
    ways[w].valid -> ways[w].value != V_REMOVED
  endforall;

-- An accepted request is always in exactly one place until its verdict leaves.
invariant "no accepted request loses its slot"
  forall s: slot_t do
    (slots[s].state != S_IDLE) = client_busy[s]
    & ((slots[s].state = S_PIPE | slots[s].state = S_QUEUED) -> holders(s) = 1)
    & ((slots[s].state != S_PIPE & slots[s].state != S_QUEUED) -> holders(s) = 0)
    & (slots[s].state = S_WAIT ->
         (trackers[slots[s].tracker].state != T_FREE
          & trackers[slots[s].tracker].key = slots[s].key))
  endforall;

liveness "every request answered, tracker released and command completed"
  !CHECK_LIVENESS
  | (phase = W_IDLE
     & forall s: slot_t do slots[s].state = S_IDLE endforall
     & forall t: tracker_t do trackers[t].state = T_FREE endforall);
