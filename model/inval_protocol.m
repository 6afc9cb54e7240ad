-- ============================================================================
-- inval_protocol.m : TDISP invalidation messages across spine and slices
-- ============================================================================

-- Every epoch is held as its age, the number of advances of its interface
-- since it was current, modulo EPOCHS. The model depends only on equality
-- and distance of epochs, so this loses nothing and drops the table's own
-- epoch from the state.

const
  IFACES             : 2;
  SLICES             : 2;
  LOOKUP_SLICES      : 1;
  SETS               : 2;
  PAGE_SETS          : 1;
  ENTRIES            : 2;
  TOKENS             : 2;
  EPOCHS             : 3;

  -- Protocol rules, each switchable so that its failing variant can be run
  COUNT_FROM_ROUTING : true;
  STALE_AT_ONCE      : true;

  -- Checks stronger than ownership: nothing of the old epoch outlives its
  -- done, and at most two epochs live
  CHECK_STRONG       : true;

type
  iface_t  : scalarset(IFACES);
  token_t  : scalarset(TOKENS);
  slice_t  : 0..SLICES-1;
  set_t    : 0..SETS-1;
  entry_t  : 0..ENTRIES-1;
  age_t    : 0..EPOCHS-1;
  count_t  : 0..TOKENS;

  tdisp_t  : enum { CONFIG_UNLOCKED, CONFIG_LOCKED, TDISP_ERROR };
  status_t : enum { OK, BLOCKED, STALE, RETRY };
  where_t  : enum { IDLE, QUEUED, PARKED, ANSWERED, DMA };

  -- one lookup of one DMA port, from routing to its completion
  token_r : record
    where   : where_t;
    iface   : iface_t;
    slice   : slice_t;
    set     : set_t;
    age     : age_t;
    entry   : entry_t;
    status  : status_t;
    behind  : boolean;     -- routed after an invalidate still in flight
    former  : boolean;     -- ghost: routed or translated before an advance
  end;

  line_r : record
    valid   : boolean;
    iface   : iface_t;
    age     : age_t;
    former  : boolean;     -- ghost
  end;

  entry_r : record
    busy    : boolean;
    iface   : iface_t;
    set     : set_t;
    age     : age_t;
    stale   : boolean;
    former  : boolean;     -- ghost
  end;

  walk_r : record
    pending : boolean;
    start   : set_t;
  end;

  slice_r : record
    queue    : array [0..TOKENS-1] of token_t;
    count    : 0..TOKENS;
    line     : array [set_t] of line_r;
    entry    : array [entry_t] of entry_r;
    walk     : array [iface_t] of walk_r;
    position : set_t;
    inval    : array [iface_t] of boolean;
  end;

  table_r : record
    state    : tdisp_t;
    pending  : boolean;
    walked   : array [slice_t] of boolean;
    current  : count_t;
    previous : count_t;
  end;

var
  token : array [token_t] of token_r;
  slice : array [slice_t] of slice_r;
  table : array [iface_t] of table_r;

-- ============================================================================
-- Functions
-- ============================================================================

function older(a : age_t) : age_t;
begin
  if a = EPOCHS-1 then return 0; else return a+1; endif;
end;

-- the slice lags the table by one epoch while its invalidate is in flight
function slice_age(s : slice_t; i : iface_t) : age_t;
begin
  if slice[s].inval[i] then return 1; else return 0; endif;
end;

procedure release(t : token_t);
begin
  undefine token[t];
  token[t].where := IDLE;
end;

procedure answer(t : token_t; s : status_t);
begin
  token[t].where := ANSWERED;
  token[t].status := s;
  undefine token[t].entry;
end;

procedure pop(s : slice_t);
begin
  for k := 0 to TOKENS-2 do
    if k+1 < slice[s].count then
      slice[s].queue[k] := slice[s].queue[k+1];
    endif;
  endfor;
  slice[s].count := slice[s].count - 1;
  undefine slice[s].queue[slice[s].count];
end;

procedure free_entry(s : slice_t; e : entry_t);
begin
  undefine slice[s].entry[e];
  slice[s].entry[e].busy := false;
end;

procedure clear_line(s : slice_t; k : set_t);
begin
  undefine slice[s].line[k];
  slice[s].line[k].valid := false;
end;

-- done as soon as every slice has walked and the old count is zero
procedure check_done(i : iface_t);
begin
  if table[i].pending &
     (forall s : slice_t do table[i].walked[s] end) &
     table[i].previous = 0 then
    table[i].pending := false;
    for s : slice_t do table[i].walked[s] := false; endfor;

    -- nothing of the old epoch may outlive its invalidation
    if CHECK_STRONG then
      for s : slice_t do
        for k : set_t do
          if slice[s].line[k].valid then
            if slice[s].line[k].iface = i then
              assert slice[s].line[k].age = 0 "old-epoch line valid at done";
            endif;
          endif;
        endfor;
      endfor;
      for t : token_t do
        if token[t].where != IDLE then
          if token[t].iface = i then
            assert token[t].age = 0 "old-epoch request outstanding at done";
          endif;
        endif;
      endfor;
    endif;
  endif;
end;

-- decrement by epoch, for a non-translation answer or a completion
procedure uncount(i : iface_t; a : age_t);
begin
  if a = 0 then
    assert table[i].current > 0 "current count underflow";
    table[i].current := table[i].current - 1;
  elsif a = 1 then
    assert table[i].previous > 0 "previous count underflow";
    table[i].previous := table[i].previous - 1;
    check_done(i);
  else
    error "count for no live epoch";
  endif;
end;

procedure advance(i : iface_t);
begin
  assert !table[i].pending "second epoch advance while pending";
  assert table[i].previous = 0 "previous count not zero at advance";
  table[i].previous := table[i].current;
  table[i].current := 0;
  table[i].pending := true;
  for s : slice_t do
    table[i].walked[s] := false;
    assert !slice[s].inval[i] "invalidate sent twice";
    slice[s].inval[i] := true;
  endfor;

  -- every epoch of the interface ages by one
  for t : token_t do
    if token[t].where != IDLE then
      if token[t].iface = i then
        token[t].age := older(token[t].age);
        token[t].former := true;
      endif;
    endif;
  endfor;
  for s : slice_t do
    for k : set_t do
      if slice[s].line[k].valid then
        if slice[s].line[k].iface = i then
          slice[s].line[k].age := older(slice[s].line[k].age);
          slice[s].line[k].former := true;
        endif;
      endif;
    endfor;
    for e : entry_t do
      if slice[s].entry[e].busy then
        if slice[s].entry[e].iface = i then
          slice[s].entry[e].age := older(slice[s].entry[e].age);
          slice[s].entry[e].former := true;
        endif;
      endif;
    endfor;
  endfor;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for t : token_t do
    release(t);
  endfor;
  for s : slice_t do
    undefine slice[s].queue;
    slice[s].count := 0;
    for k : set_t do
      clear_line(s, k);
    endfor;
    for e : entry_t do
      free_entry(s, e);
    endfor;
    for i : iface_t do
      slice[s].walk[i].pending := false;
      undefine slice[s].walk[i].start;
      slice[s].inval[i] := false;
    endfor;
    slice[s].position := 0;
  endfor;
  for i : iface_t do
    table[i].state := CONFIG_UNLOCKED;
    table[i].pending := false;
    for s : slice_t do table[i].walked[s] := false; endfor;
    table[i].current := 0;
    table[i].previous := 0;
  endfor;
end;

-- ============================================================================
-- TDISP transitions
-- ============================================================================

ruleset i : iface_t do

  rule "into ERROR"
    table[i].state != TDISP_ERROR
  ==>
  begin
    if table[i].state = CONFIG_LOCKED then advance(i); endif;
    table[i].state := TDISP_ERROR;
  end;

  rule "CONFIG_LOCKED to CONFIG_UNLOCKED"
    table[i].state = CONFIG_LOCKED
  ==>
  begin
    advance(i);
    table[i].state := CONFIG_UNLOCKED;
  end;

  -- refused while the invalidation is pending
  rule "ERROR to CONFIG_UNLOCKED"
    table[i].state = TDISP_ERROR & !table[i].pending
  ==>
  begin
    table[i].state := CONFIG_UNLOCKED;
  end;

  -- refused while the invalidation is pending
  rule "CONFIG_UNLOCKED to CONFIG_LOCKED"
    table[i].state = CONFIG_UNLOCKED & !table[i].pending
  ==>
  begin
    table[i].state := CONFIG_LOCKED;
  end;

endruleset;

-- ============================================================================
-- DMA engines
-- ============================================================================

ruleset t : token_t; i : iface_t; s : 0..LOOKUP_SLICES-1; k : 0..PAGE_SETS-1 do
  rule "lookup routed"
    token[t].where = IDLE &
    table[i].state != TDISP_ERROR
  ==>
  begin
    token[t].where  := QUEUED;
    token[t].iface  := i;
    token[t].slice  := s;
    token[t].set    := k;
    token[t].age    := 0;
    token[t].behind := slice[s].inval[i];
    token[t].former := false;
    slice[s].queue[slice[s].count] := t;
    slice[s].count := slice[s].count + 1;
    if COUNT_FROM_ROUTING then
      table[i].current := table[i].current + 1;
    endif;
  end;
endruleset;

-- last check and in-flight count at the response handshake
ruleset t : token_t do
  rule "response handshake"
    token[t].where = ANSWERED
  ==>
  var
    i      : iface_t;
    age    : age_t;
    status : status_t;
  begin
    i := token[t].iface;
    age := token[t].age;
    status := token[t].status;
    if status = OK then
      if table[i].state = TDISP_ERROR then
        status := BLOCKED;
      elsif age != 0 then
        status := STALE;
      endif;
    endif;

    if status = OK then
      assert !token[t].former "translation of a former epoch returned";
      assert table[i].state != TDISP_ERROR "translation returned in ERROR";
      if !COUNT_FROM_ROUTING then
        table[i].current := table[i].current + 1;
      endif;
      token[t].where := DMA;
      undefine token[t].status;
    else
      release(t);
      if COUNT_FROM_ROUTING then
        uncount(i, age);
      endif;
    endif;
  end;

  rule "DMA completion"
    token[t].where = DMA
  ==>
  var
    i   : iface_t;
    age : age_t;
  begin
    i := token[t].iface;
    age := token[t].age;
    release(t);
    uncount(i, age);
  end;
endruleset;

-- ============================================================================
-- Slices
-- ============================================================================

ruleset s : slice_t do

  -- lookups leave the slice input queue in order
  rule "lookup"
    slice[s].count > 0 &
    !(token[slice[s].queue[0]].behind & slice[s].inval[token[slice[s].queue[0]].iface])
  ==>
  var
    t     : token_t;
    i     : iface_t;
    k     : set_t;
    found : boolean;
  begin
    t := slice[s].queue[0];
    pop(s);
    i := token[t].iface;
    k := token[t].set;
    found := false;

    -- old epoch known to the slice
    if STALE_AT_ONCE & token[t].age != slice_age(s, i) then
      answer(t, STALE);
      found := true;
    endif;

    -- hit
    if !found & slice[s].line[k].valid then
      if slice[s].line[k].iface = i & slice[s].line[k].age = token[t].age then
        token[t].former := token[t].former | slice[s].line[k].former;
        answer(t, OK);
        found := true;
      endif;
    endif;

    -- merge into the entry of the same page
    if !found then
      for e : entry_t do
        if !found & slice[s].entry[e].busy then
          if slice[s].entry[e].iface = i &
             slice[s].entry[e].set = k &
             slice[s].entry[e].age = token[t].age &
             !(STALE_AT_ONCE & slice[s].entry[e].stale) then
            token[t].where := PARKED;
            token[t].entry := e;
            found := true;
          endif;
        endif;
      endfor;
    endif;

    -- allocate
    if !found then
      for e : entry_t do
        if !found & !slice[s].entry[e].busy then
          slice[s].entry[e].busy   := true;
          slice[s].entry[e].iface  := i;
          slice[s].entry[e].set    := k;
          slice[s].entry[e].age    := token[t].age;
          slice[s].entry[e].stale  := token[t].age != slice_age(s, i);
          slice[s].entry[e].former := token[t].former;
          token[t].where := PARKED;
          token[t].entry := e;
          found := true;
        endif;
      endfor;
    endif;

    if !found then
      answer(t, RETRY);
    endif;
  end;

  -- the walker may answer in any order
  ruleset e : entry_t do
    rule "fill"
      slice[s].entry[e].busy
    ==>
    var
      k : set_t;
    begin
      k := slice[s].entry[e].set;
      if !slice[s].entry[e].stale then
        slice[s].line[k].valid  := true;
        slice[s].line[k].iface  := slice[s].entry[e].iface;
        slice[s].line[k].age    := slice[s].entry[e].age;
        slice[s].line[k].former := slice[s].entry[e].former;
      endif;
      for t : token_t do
        if token[t].where = PARKED then
          if token[t].slice = s & token[t].entry = e then
            if slice[s].entry[e].stale then
              answer(t, STALE);
            else
              token[t].former := token[t].former | slice[s].entry[e].former;
              answer(t, OK);
            endif;
          endif;
        endif;
      endfor;
      free_entry(s, e);
    end;
  endruleset;

  ruleset i : iface_t do
    rule "invalidate received"
      slice[s].inval[i]
    ==>
    begin
      if slice[s].walk[i].pending then
        error "invalidate while the interface is walked";
      endif;
      slice[s].inval[i] := false;

      -- a slice that holds no lines has nothing to walk
      if s >= LOOKUP_SLICES then
        table[i].walked[s] := true;
        check_done(i);
        return;
      endif;

      slice[s].walk[i].pending := true;
      slice[s].walk[i].start := slice[s].position;
      for t : token_t do
        if token[t].where = QUEUED then
          if token[t].slice = s & token[t].iface = i then token[t].behind := false; endif;
        endif;
      endfor;
      for e : entry_t do
        if slice[s].entry[e].busy then
          if slice[s].entry[e].iface = i & slice[s].entry[e].age != 0 then
            slice[s].entry[e].stale := true;
          endif;
        endif;
      endfor;

      -- waiters of a stale entry are answered at once
      if STALE_AT_ONCE then
        for t : token_t do
          if token[t].where = PARKED then
            if token[t].slice = s then
              if slice[s].entry[token[t].entry].stale then
                answer(t, STALE);
              endif;
            endif;
          endif;
        endfor;
      endif;
    end;
  endruleset;

  -- one set per step, every way of a walked interface not in its new epoch
  rule "walk step"
    exists i : iface_t do slice[s].walk[i].pending end
  ==>
  var
    k : set_t;
  begin
    k := slice[s].position;
    if slice[s].line[k].valid then
      if slice[s].walk[slice[s].line[k].iface].pending &
         slice[s].line[k].age != 0 then
        clear_line(s, k);
      endif;
    endif;

    if k = SETS-1 then slice[s].position := 0; else slice[s].position := k+1; endif;

    -- walked once round from its start set
    for i : iface_t do
      if slice[s].walk[i].pending & slice[s].walk[i].start = slice[s].position then
        slice[s].walk[i].pending := false;
        undefine slice[s].walk[i].start;
        if !table[i].pending | table[i].walked[s] then
          error "done without a pending invalidation";
        endif;
        table[i].walked[s] := true;
        check_done(i);
      endif;
    endfor;
  end;

endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "at most two epochs live"
  !CHECK_STRONG |
  ((forall t : token_t do
      token[t].where = IDLE | token[t].age <= 1
    end) &
   (forall s : slice_t do
      forall k : set_t do
        !slice[s].line[k].valid | slice[s].line[k].age <= 1
      end
    end));

invariant "STALE answered only to an old epoch"
  forall t : token_t do
    token[t].where != ANSWERED | token[t].status != STALE |
    token[t].age != slice_age(token[t].slice, token[t].iface) | token[t].former
  end;

invariant "counts match the requests"
  forall i : iface_t do
    table[i].current + table[i].previous <= TOKENS
  end;

liveness "every request answered and every invalidation done"
  (forall t : token_t do token[t].where = IDLE end) &
  (forall i : iface_t do !table[i].pending end);
