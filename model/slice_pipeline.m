-- ============================================================================
-- slice_pipeline.m : one slice, cycle by cycle, with walker and tracker
-- ============================================================================

-- One rule is one core clock cycle. Its parameters are what the spine
-- presents at the slice input registers in that cycle. Epochs are held as
-- ages against the slice's own view, as in the message model.

const
  IFACES          : 2;
  LOOKUP_IFACES   : 1;
  SETS            : 2;
  WAYS            : 2;
  ENTRIES         : 2;
  TOKENS          : 2;
  EPOCHS          : 3;

  -- Replay window in slots after the lookup's own read: 1 its compare
  -- slot, 2 also its tracker slot, 0 no replay
  REPLAY_LAST     : 2;
  -- An allocation in the cycle that takes an invalidate is marked stale
  SAME_CYCLE_STALE : true;
  -- Done only after the compare of the walk's last set
  DONE_AFTER_LAST : true;

type
  iface_t  : 0..IFACES-1;
  token_t  : scalarset(TOKENS);
  set_t    : 0..SETS-1;
  way_t    : 0..WAYS-1;
  entry_t  : 0..ENTRIES-1;
  age_t    : 0..EPOCHS-1;

  op_t     : enum { NONE, LOOKUP, WALK, INSTALL };
  status_t : enum { OK, STALE, RETRY };
  where_t  : enum { IDLE, QUEUED, PIPE, PARKED };
  entry_s  : enum { FREE, WAITING, FILLED, ANSWERING };

  token_r : record
    where   : where_t;
    iface   : iface_t;
    set     : set_t;
    age     : age_t;
    entry   : entry_t;
  end;

  tag_r : record
    written : boolean;     -- tag word valid bit
    iface   : iface_t;
    age     : age_t;
  end;

  entry_r : record
    state   : entry_s;
    iface   : iface_t;
    set     : set_t;
    age     : age_t;
    stale   : boolean;
  end;

  -- compare stage: registered read of one set
  compare_r : record
    op      : op_t;
    token   : token_t;
    set     : set_t;
    entry   : entry_t;
    tag     : array [way_t] of tag_r;
  end;

  -- tracker stage: compare result of a lookup
  result_r : record
    valid   : boolean;
    token   : token_t;
    hit     : boolean;
    replay  : boolean;
  end;

  walk_r : record
    pending : boolean;
    start   : set_t;
    last    : boolean;     -- round complete, last compare in flight
  end;

var
  token     : array [token_t] of token_r;
  tag       : array [set_t] of array [way_t] of tag_r;
  valid     : array [set_t] of array [way_t] of boolean;
  entry     : array [entry_t] of entry_r;
  queue     : array [0..TOKENS-1] of token_t;
  count     : 0..TOKENS;
  compare   : compare_r;
  result    : result_r;
  replay    : token_t;
  replaying : boolean;
  walk      : array [iface_t] of walk_r;
  position  : set_t;
  walked    : boolean;     -- walker had the previous slot
  fill_in   : boolean;     -- fill input register
  fill_entry: entry_t;
  inval_in  : boolean;     -- invalidate input register
  inval_iface : iface_t;

-- ============================================================================
-- Functions
-- ============================================================================

function older(a : age_t) : age_t;
begin
  if a = EPOCHS-1 then return 0; else return a+1; endif;
end;

function next_set(k : set_t) : set_t;
begin
  if k = SETS-1 then return 0; else return k+1; endif;
end;

function walk_pending() : boolean;
begin
  return exists i : iface_t do walk[i].pending & !walk[i].last end;
end;

function waiter_ready() : boolean;
begin
  return exists t : token_t do
    token[t].where = PARKED & entry[token[t].entry].state = ANSWERING
  end;
end;

function install_ready() : boolean;
begin
  return exists e : entry_t do entry[e].state = FILLED end;
end;

-- the answer leaves through the response output and the token is free again
procedure finish(t : token_t; s : status_t);
begin
  undefine token[t];
  token[t].where := IDLE;
end;

procedure free_entry(e : entry_t);
begin
  undefine entry[e];
  entry[e].state := FREE;
end;

procedure pop();
begin
  for k := 0 to TOKENS-2 do
    if k+1 < count then queue[k] := queue[k+1]; endif;
  endfor;
  count := count - 1;
  undefine queue[count];
end;

procedure clear_tag(k : set_t; w : way_t);
begin
  undefine tag[k][w];
  tag[k][w].written := false;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for t : token_t do
    undefine token[t];
    token[t].where := IDLE;
  endfor;
  for k : set_t do
    for w : way_t do
      clear_tag(k, w);
      valid[k][w] := false;
    endfor;
  endfor;
  for e : entry_t do free_entry(e); endfor;
  undefine queue;
  count := 0;
  undefine compare;
  compare.op := NONE;
  undefine result;
  result.valid := false;
  undefine replay;
  replaying := false;
  for i : iface_t do
    walk[i].pending := false;
    walk[i].last := false;
    undefine walk[i].start;
  endfor;
  position := 0;
  walked := false;
  fill_in := false;
  undefine fill_entry;
  inval_in := false;
  undefine inval_iface;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- The cycle's parameter is the pseudo-LRU victim when no way is free
ruleset victim : way_t do
  rule "cycle"
    true
  ==>
  var
    pick      : op_t;
    pick_tok  : token_t;
    pick_ent  : entry_t;
    from_queue: boolean;
    answer    : boolean;
    answer_tok: token_t;
    way       : way_t;
    found     : boolean;
    hit       : boolean;
    wipe      : array [way_t] of boolean;
    new_res   : result_r;
    ti_inval  : boolean;
    busy_before : array [entry_t] of boolean;
  begin
    -- ------------------------------------------------------------------
    -- Arbiter slot: one SRAM access and one use of the response output
    -- ------------------------------------------------------------------
    pick := NONE;
    from_queue := false;
    answer := false;

    -- waiter answers ahead of new lookups
    if waiter_ready() then
      for x : token_t do
        if !answer & token[x].where = PARKED then
          if entry[token[x].entry].state = ANSWERING then
            answer := true;
            answer_tok := x;
          endif;
        endif;
      endfor;
    endif;

    if walk_pending() & !walked then
      pick := WALK;
    elsif install_ready() then
      pick := INSTALL;
      found := false;
      for x : entry_t do
        if !found & entry[x].state = FILLED then
          pick_ent := x;
          found := true;
        endif;
      endfor;
    elsif !answer & replaying then
      pick := LOOKUP;
      pick_tok := replay;
    elsif !answer & count > 0 then
      pick := LOOKUP;
      pick_tok := queue[0];
      from_queue := true;
    elsif walk_pending() then
      pick := WALK;
    endif;

    -- ------------------------------------------------------------------
    -- Tracker stage: the compare result of two slots back
    -- ------------------------------------------------------------------
    for x : entry_t do busy_before[x] := entry[x].state != FREE; endfor;

    if result.valid then
      if result.hit then
        finish(result.token, OK);
      elsif token[result.token].age != 0 then
        finish(result.token, STALE);
      elsif result.replay |
            (REPLAY_LAST >= 2 & pick = INSTALL & entry[pick_ent].set = token[result.token].set) then
        assert !replaying "replay register overrun";
        replay := result.token;
        replaying := true;
      else
        found := false;
        -- merge into the live entry of the same page and epoch
        for x : entry_t do
          if !found & entry[x].state != FREE then
            if entry[x].iface = token[result.token].iface &
               entry[x].set = token[result.token].set &
               entry[x].age = token[result.token].age &
               !entry[x].stale then
              token[result.token].where := PARKED;
              token[result.token].entry := x;
              found := true;
            endif;
          endif;
        endfor;
        -- allocate
        for x : entry_t do
          if !found & entry[x].state = FREE then
            entry[x].state := WAITING;
            entry[x].iface := token[result.token].iface;
            entry[x].set   := token[result.token].set;
            entry[x].age   := token[result.token].age;
            ti_inval := inval_in & inval_iface = token[result.token].iface;
            entry[x].stale := SAME_CYCLE_STALE & ti_inval;
            token[result.token].where := PARKED;
            token[result.token].entry := x;
            found := true;
          endif;
        endfor;
        if !found then
          finish(result.token, RETRY);
        endif;
      endif;
    endif;

    -- ------------------------------------------------------------------
    -- Compare stage: registered read of last slot's set
    -- ------------------------------------------------------------------
    undefine new_res;
    new_res.valid := false;
    for w : way_t do wipe[w] := false; endfor;

    if compare.op = LOOKUP then
      hit := false;
      for w : way_t do
        if !hit & valid[compare.set][w] & compare.tag[w].written then
          if compare.tag[w].iface = token[compare.token].iface &
             compare.tag[w].age = token[compare.token].age then
            hit := true;
          endif;
        endif;
      endfor;
      new_res.valid := true;
      new_res.token := compare.token;
      new_res.hit := hit;
      new_res.replay := false;
    elsif compare.op = WALK then
      for w : way_t do
        if compare.tag[w].written then
          if walk[compare.tag[w].iface].pending & compare.tag[w].age != 0 then
            wipe[w] := true;
          endif;
        endif;
      endfor;
    endif;

    -- ------------------------------------------------------------------
    -- Clock edge
    -- ------------------------------------------------------------------

    -- tracker updates of this cycle's answers
    if answer then
      assert token[answer_tok].age = entry[token[answer_tok].entry].age "waiter answered from another epoch's fill";
      finish(answer_tok, OK);
    endif;

    -- miss on a set that an install writes in its compare slot
    if new_res.valid & !new_res.hit & REPLAY_LAST >= 1 & pick = INSTALL then
      new_res.replay := entry[pick_ent].set = compare.set;
    endif;

    -- walker clears from the compare, before installs of this edge
    for w : way_t do
      if wipe[w] then valid[compare.set][w] := false; endif;
    endfor;

    -- walk complete once its last compare is done
    for x : iface_t do
      if walk[x].pending & walk[x].last & compare.op = WALK then
        walk[x].pending := false;
        walk[x].last := false;
        undefine walk[x].start;
      endif;
    endfor;

    -- free entries whose last waiter has just been answered
    for x : entry_t do
      if entry[x].state = ANSWERING then
        if !exists y : token_t do token[y].where = PARKED & token[y].entry = x end then
          free_entry(x);
        endif;
      endif;
    endfor;

    -- SRAM access
    undefine compare;
    compare.op := NONE;
    if pick = LOOKUP then
      compare.op := LOOKUP;
      compare.token := pick_tok;
      compare.set := token[pick_tok].set;
      compare.tag := tag[token[pick_tok].set];
      token[pick_tok].where := PIPE;
      if from_queue then pop(); else undefine replay; replaying := false; endif;
    elsif pick = WALK then
      compare.op := WALK;
      compare.set := position;
      compare.tag := tag[position];
      position := next_set(position);
      for x : iface_t do
        if walk[x].pending & !walk[x].last & walk[x].start = position then
          if DONE_AFTER_LAST then
            walk[x].last := true;
          else
            walk[x].pending := false;
            undefine walk[x].start;
          endif;
        endif;
      endfor;
    elsif pick = INSTALL then
      -- invalid way first, else the pseudo-LRU victim
      way := victim;
      for w : way_t do
        if !valid[entry[pick_ent].set][w] then way := w; endif;
      endfor;
      tag[entry[pick_ent].set][way].written := true;
      tag[entry[pick_ent].set][way].iface := entry[pick_ent].iface;
      tag[entry[pick_ent].set][way].age := entry[pick_ent].age;
      valid[entry[pick_ent].set][way] := true;
      entry[pick_ent].state := ANSWERING;
    endif;
    walked := pick = WALK;

    -- result register
    result := new_res;

    -- ------------------------------------------------------------------
    -- Input registers: fill and invalidate of last cycle take effect
    -- ------------------------------------------------------------------
    if fill_in then
      assert entry[fill_entry].state = WAITING "fill for an entry that waits for none";
      if entry[fill_entry].stale then
        -- stale waiters were answered at the invalidate; drop the fill
        free_entry(fill_entry);
      else
        entry[fill_entry].state := FILLED;
      endif;
    endif;
    fill_in := false;
    undefine fill_entry;

    if inval_in then
      -- the interface's epoch advances in the slice's view
      walk[inval_iface].pending := true;
      walk[inval_iface].last := false;
      walk[inval_iface].start := position;
      for x : token_t do
        if token[x].where != IDLE then
          if token[x].iface = inval_iface then token[x].age := older(token[x].age); endif;
        endif;
      endfor;
      for k2 : set_t do
        for w : way_t do
          if tag[k2][w].written then
            if tag[k2][w].iface = inval_iface then tag[k2][w].age := older(tag[k2][w].age); endif;
          endif;
        endfor;
      endfor;
      if compare.op != NONE then
        for w : way_t do
          if compare.tag[w].written then
            if compare.tag[w].iface = inval_iface then
              compare.tag[w].age := older(compare.tag[w].age);
            endif;
          endif;
        endfor;
      endif;
      for x : entry_t do
        if entry[x].state != FREE then
          if entry[x].iface = inval_iface then
            entry[x].age := older(entry[x].age);
            if busy_before[x] then entry[x].stale := true; endif;
          endif;
        endif;
      endfor;
      -- waiters of stale entries answered STALE at once
      for x : token_t do
        if token[x].where = PARKED then
          if entry[token[x].entry].stale then
            finish(x, STALE);
          endif;
        endif;
      endfor;
      for x : entry_t do
        if entry[x].state = FILLED & entry[x].stale then free_entry(x); endif;
      endfor;
    endif;
    inval_in := false;
    undefine inval_iface;

    -- lookups of an old epoch answered STALE at the queue head
    if count > 0 then
      if token[queue[0]].age != 0 then
        finish(queue[0], STALE);
        pop();
      endif;
    endif;
  end;
endruleset;

-- ============================================================================
-- Spine inputs, loaded into the slice input registers before an edge
-- ============================================================================

ruleset t : token_t; i : 0..LOOKUP_IFACES-1; k : set_t do
  rule "lookup arrives"
    token[t].where = IDLE
  ==>
  begin
    token[t].where := QUEUED;
    token[t].iface := i;
    token[t].set := k;
    token[t].age := 0;
    queue[count] := t;
    count := count + 1;
  end;
endruleset;

ruleset e : entry_t do
  rule "fill arrives"
    entry[e].state = WAITING & !fill_in
  ==>
  begin
    fill_in := true;
    fill_entry := e;
  end;
endruleset;

-- the spine sends no new invalidate before the last one is done and every
-- request of the old epoch is answered
ruleset i : iface_t do
  rule "invalidate arrives"
    !inval_in & !walk[i].pending &
    (forall x : token_t do
       token[x].where = IDLE | token[x].iface != i | token[x].age = 0 end)
  ==>
  begin
    inval_in := true;
    inval_iface := i;
  end;
endruleset;


-- ============================================================================
-- Properties
-- ============================================================================

invariant "a page in at most one way per interface and epoch"
  forall k : set_t do
    forall w1 : way_t do
      forall w2 : way_t do
        w1 = w2 | !valid[k][w1] | !valid[k][w2] |
        !tag[k][w1].written | !tag[k][w2].written |
        tag[k][w1].iface != tag[k][w2].iface | tag[k][w1].age != tag[k][w2].age
      end
    end
  end;

invariant "no old-epoch line valid outside its walk"
  forall k : set_t do
    forall w : way_t do
      !valid[k][w] | !tag[k][w].written | tag[k][w].age = 0 |
      walk[tag[k][w].iface].pending | (inval_in & inval_iface = tag[k][w].iface)
    end
  end;

liveness "every lookup answered and every walk done"
  (forall t : token_t do token[t].where = IDLE end) &
  (forall i : iface_t do !walk[i].pending end);
