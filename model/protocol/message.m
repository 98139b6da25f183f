-- ============================================================================
-- message.m                      line protocol messages, agent and sockets
-- ============================================================================

-- ============================================================================
-- Sizes and switches
-- ============================================================================

const
  SOCKETS           : 2;
  LINES             : 2;

  -- Hold an acknowledged AddSharer or SetOwner until GrantDone.
  GRANT_DONE_HOLD   : true;

  -- Write dirty data returned to an update's SnpInv into memory.
  UPDATE_WRITEBACK  : true;

type
  socket_t    : scalarset(SOCKETS);
  line_t      : scalarset(LINES);

  value_t     : enum { Fresh, Stale };
  cache_t     : enum { CacheI, CacheS, CacheO };
  dir_state_t : enum { DirI, DirS, DirO };
  update_t    : enum { AddSharer, SetOwner, RemoveSharer };
  snoop_t     : enum { SnpInv, SnpData, SnpInvData };
  response_t  : enum { RspI, RspData };
  kind_t      : enum { Idle, AxiWrite, AxiRead, Update, Evict };
  phase_t     : enum { Snooping, WaitEviction, WaitGrant };
  sibling_t   : enum { SibIdle, SibWaitAck, SibGranting, SibReceived };

  sharers_t   : array [socket_t] of boolean;

  entry_t : record
    kind        : kind_t;
    phase       : phase_t;
    partial     : boolean;
    op          : update_t;
    target      : socket_t;
    waiting     : sharers_t;
    owner_data  : value_t;
  end;

  way_t : record
    state       : dir_state_t;
    tag         : line_t;
    sharers     : sharers_t;
  end;

  copy_t : record
    state       : cache_t;
    dirty       : boolean;
    data        : value_t;
  end;

  response_flit_t : record
    kind        : response_t;
    dirty       : boolean;
    data        : value_t;
  end;

  update_flit_t : record
    op          : update_t;
    target      : socket_t;
  end;

  grant_t : record
    op          : update_t;
    data        : value_t;
  end;

  sibling_state_t : record
    phase       : sibling_t;
    op          : update_t;
    target      : socket_t;
  end;

  eviction_t : record
    active      : boolean;
    victim      : line_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- agent
  entry       : array [line_t] of entry_t;
  way         : way_t;
  eviction    : eviction_t;
  done_owed   : array [line_t] of boolean;

  -- memory and sockets
  memory      : array [line_t] of value_t;
  cache       : array [socket_t] of array [line_t] of copy_t;

  -- sibling home
  sibling     : array [line_t] of sibling_state_t;

  -- channels, one slot per line and socket
  coh_snp     : array [line_t] of array [socket_t] of snoop_t;
  coh_rsp     : array [line_t] of array [socket_t] of response_flit_t;
  coh_req     : array [line_t] of update_flit_t;
  upd_ack     : array [line_t] of boolean;
  grant_done  : array [line_t] of boolean;
  grant       : array [line_t] of array [socket_t] of grant_t;

-- ============================================================================
-- Functions
-- ============================================================================

function sharer_count(sharers : sharers_t) : 0..SOCKETS;
var
  count : 0..SOCKETS;
begin
  count := 0;
  for s : socket_t do
    if sharers[s] then
      count := count + 1;
    end;
  end;
  return count;
end;

function waiting_any(x : line_t) : boolean;
begin
  return exists s : socket_t do entry[x].waiting[s] endexists;
end;

procedure release(x : line_t);
begin
  undefine entry[x];
  entry[x].kind := Idle;
end;

-- Every older copy of the line goes stale when a new value is made. A
-- read is ordered at the owner's answer, so its data in flight is kept.
procedure new_value(x : line_t);
begin
  memory[x] := Stale;
  for s : socket_t do
    if cache[s][x].state != CacheI then
      cache[s][x].data := Stale;
    end;
    if !isundefined(coh_rsp[x][s].kind) & coh_rsp[x][s].kind = RspData &
       entry[x].kind != AxiRead then
      coh_rsp[x][s].data := Stale;
    end;
    if !isundefined(grant[x][s].op) then
      grant[x][s].data := Stale;
    end;
  end;
  if entry[x].kind != Idle & !isundefined(entry[x].owner_data) then
    entry[x].owner_data := Stale;
  end;
end;

procedure memory_write(x : line_t; partial : boolean);
begin
  if partial then
    assert memory[x] = Fresh "partial write merged into stale memory";
  end;
  new_value(x);
  memory[x] := Fresh;
end;

procedure send_snoop(x : line_t; s : socket_t; op : snoop_t);
begin
  assert isundefined(coh_snp[x][s]) "snoop slot busy";
  coh_snp[x][s] := op;
  entry[x].waiting[s] := true;
end;

procedure send_upd_ack(x : line_t);
begin
  assert !upd_ack[x] "UpdAck slot busy";
  upd_ack[x] := true;
  if entry[x].op = RemoveSharer then
    release(x);
  elsif GRANT_DONE_HOLD then
    entry[x].phase := WaitGrant;
  else
    done_owed[x] := true;
    release(x);
  end;
end;

procedure clear_waiting(x : line_t);
begin
  for s : socket_t do
    entry[x].waiting[s] := false;
  end;
end;

-- Directory write of an update whose snoops, if any, are done.
procedure apply_update(x : line_t);
var
  s : socket_t;
begin
  s := entry[x].target;
  switch entry[x].op
  case AddSharer:
    way.sharers[s] := true;
    way.state := DirS;
  case SetOwner:
    for t : socket_t do
      way.sharers[t] := (t = s);
    end;
    way.state := DirO;
  case RemoveSharer:
    way.sharers[s] := false;
    if sharer_count(way.sharers) = 0 then
      undefine way;
      way.state := DirI;
    end;
  end;
  send_upd_ack(x);
end;

-- Lookup of an update, first pass or replay.
procedure update_lookup(x : line_t);
var
  s : socket_t;
begin
  s := entry[x].target;
  if way.state != DirI & way.tag = x then
    if entry[x].op = SetOwner & sharer_count(way.sharers) > (way.sharers[s] ? 1 : 0) then
      clear_waiting(x);
      for t : socket_t do
        if way.sharers[t] & t != s then
          send_snoop(x, t, SnpInv);
        end;
      end;
      entry[x].phase := Snooping;
    else
      apply_update(x);
    end;
  elsif entry[x].op = RemoveSharer then
    send_upd_ack(x);
  elsif way.state = DirI then
    way.tag := x;
    for t : socket_t do
      way.sharers[t] := false;
    end;
    apply_update(x);
  else
    -- The set is full, so the reserved entry evicts the other line.
    assert !eviction.active "reserved entry busy";
    eviction.active := true;
    eviction.victim := way.tag;
    entry[x].phase := WaitEviction;
  end;
end;

-- Last acknowledgment of an entry's snoops.
procedure snoops_done(x : line_t);
begin
  switch entry[x].kind
  case AxiWrite:
    if entry[x].partial & !isundefined(entry[x].owner_data) then
      memory[x] := entry[x].owner_data;
    end;
    memory_write(x, entry[x].partial);
    release(x);
  case AxiRead:
    release(x);
  case Update:
    if UPDATE_WRITEBACK & !isundefined(entry[x].owner_data) then
      memory[x] := entry[x].owner_data;
    end;
    apply_update(x);
  case Evict:
    if !isundefined(entry[x].owner_data) then
      memory[x] := entry[x].owner_data;
    end;
    undefine way;
    way.state := DirI;
    undefine eviction;
    eviction.active := false;
    release(x);
  else
    error "snoops done without an entry";
  end;
end;

function line_free(x : line_t) : boolean;
begin
  return entry[x].kind = Idle & !(eviction.active & eviction.victim = x);
end;

-- ============================================================================
-- AXI requests
-- ============================================================================

ruleset x : line_t; partial : boolean do
  rule "AXI write"
    line_free(x)
  ==>
  begin
    entry[x].kind := AxiWrite;
    entry[x].partial := partial;
    clear_waiting(x);
    if way.state != DirI & way.tag = x then
      -- The entry keeps the sharer list, so the way is cleared now.
      for s : socket_t do
        if way.sharers[s] then
          send_snoop(x, s, SnpInv);
        end;
      end;
      undefine way;
      way.state := DirI;
      entry[x].phase := Snooping;
    else
      memory_write(x, partial);
      release(x);
    end;
  end;
end;

ruleset x : line_t do
  rule "AXI read"
    line_free(x)
  ==>
  begin
    entry[x].kind := AxiRead;
    clear_waiting(x);
    if way.state = DirO & way.tag = x then
      for s : socket_t do
        if way.sharers[s] then
          send_snoop(x, s, SnpData);
        end;
      end;
      entry[x].phase := Snooping;
    else
      assert memory[x] = Fresh "read returned stale memory";
      release(x);
    end;
  end;
end;

-- ============================================================================
-- Agent receive side
-- ============================================================================

ruleset x : line_t do
  rule "agent takes update"
    !isundefined(coh_req[x].op) & line_free(x)
  ==>
  begin
    entry[x].kind := Update;
    entry[x].op := coh_req[x].op;
    entry[x].target := coh_req[x].target;
    undefine coh_req[x];
    update_lookup(x);
  end;
end;

ruleset x : line_t do
  rule "update replays after eviction"
    entry[x].kind = Update & entry[x].phase = WaitEviction & !eviction.active
  ==>
  begin
    update_lookup(x);
  end;
end;

ruleset x : line_t do
  rule "eviction takes victim line"
    eviction.active & eviction.victim = x & entry[x].kind = Idle
  ==>
  begin
    entry[x].kind := Evict;
    clear_waiting(x);
    if way.state != DirI & way.tag = x then
      for s : socket_t do
        if way.sharers[s] then
          send_snoop(x, s, (way.state = DirO) ? SnpInvData : SnpInv);
        end;
      end;
    end;
    entry[x].phase := Snooping;
    if !waiting_any(x) then
      snoops_done(x);
    end;
  end;
end;

ruleset x : line_t; s : socket_t do
  rule "agent receives response"
    !isundefined(coh_rsp[x][s].kind)
  ==>
  begin
    if entry[x].kind = Idle | entry[x].phase != Snooping | !entry[x].waiting[s] then
      error "unexpected response";
    end;
    if coh_rsp[x][s].kind = RspData then
      if entry[x].kind = AxiRead then
        assert coh_rsp[x][s].data = Fresh "read returned stale owner data";
      elsif coh_rsp[x][s].dirty then
        entry[x].owner_data := coh_rsp[x][s].data;
      end;
    elsif entry[x].kind = AxiRead then
      assert memory[x] = Fresh "read returned stale memory";
    end;
    undefine coh_rsp[x][s];
    entry[x].waiting[s] := false;
    if !waiting_any(x) then
      snoops_done(x);
    end;
  end;
end;

ruleset x : line_t do
  rule "agent receives GrantDone"
    grant_done[x]
  ==>
  begin
    grant_done[x] := false;
    if GRANT_DONE_HOLD then
      if entry[x].kind != Update | entry[x].phase != WaitGrant then
        error "unexpected GrantDone";
      end;
      release(x);
    else
      if !done_owed[x] then
        error "unexpected GrantDone";
      end;
      done_owed[x] := false;
    end;
  end;
end;

-- ============================================================================
-- Sockets
-- ============================================================================

ruleset x : line_t; s : socket_t do
  rule "socket answers snoop"
    !isundefined(coh_snp[x][s]) & isundefined(coh_rsp[x][s].kind)
  ==>
  var
    held : boolean;
  begin
    held := cache[s][x].state != CacheI;
    if held & (cache[s][x].dirty | coh_snp[x][s] != SnpInv) then
      coh_rsp[x][s].kind := RspData;
      coh_rsp[x][s].dirty := cache[s][x].dirty;
      coh_rsp[x][s].data := cache[s][x].data;
    else
      coh_rsp[x][s].kind := RspI;
    end;
    if coh_snp[x][s] != SnpData then
      undefine cache[s][x];
      cache[s][x].state := CacheI;
    end;
    undefine coh_snp[x][s];
  end;
end;

ruleset x : line_t; s : socket_t do
  rule "socket receives grant"
    !isundefined(grant[x][s].op)
  ==>
  begin
    if grant[x][s].op = AddSharer then
      if cache[s][x].state != CacheI then
        error "shared grant to a valid copy";
      end;
      cache[s][x].state := CacheS;
    else
      if cache[s][x].state = CacheO then
        error "owner grant to the owner";
      end;
      cache[s][x].state := CacheO;
    end;
    cache[s][x].dirty := false;
    cache[s][x].data := grant[x][s].data;
    undefine grant[x][s];
    sibling[x].phase := SibReceived;
  end;
end;

ruleset x : line_t; s : socket_t do
  rule "owner stores"
    cache[s][x].state = CacheO
  ==>
  begin
    new_value(x);
    cache[s][x].dirty := true;
    cache[s][x].data := Fresh;
  end;
end;

-- Clean copies are dropped without a snoop and reported afterwards.
ruleset x : line_t; s : socket_t do
  rule "socket drops clean copy"
    cache[s][x].state != CacheI & !cache[s][x].dirty & sibling[x].phase = SibIdle
  ==>
  begin
    undefine cache[s][x];
    cache[s][x].state := CacheI;
    coh_req[x].op := RemoveSharer;
    coh_req[x].target := s;
    sibling[x].phase := SibWaitAck;
    sibling[x].op := RemoveSharer;
    sibling[x].target := s;
  end;
end;

-- ============================================================================
-- Sibling home
-- ============================================================================

ruleset x : line_t; s : socket_t; op : update_t do
  rule "sibling sends update"
    sibling[x].phase = SibIdle & op != RemoveSharer &
    (op = AddSharer -> cache[s][x].state = CacheI) &
    (op = SetOwner -> cache[s][x].state != CacheO)
  ==>
  begin
    coh_req[x].op := op;
    coh_req[x].target := s;
    sibling[x].phase := SibWaitAck;
    sibling[x].op := op;
    sibling[x].target := s;
  end;
end;

-- A shared grant first downgrades an owner and writes its dirty data back.
ruleset x : line_t do
  rule "sibling receives UpdAck"
    upd_ack[x]
  ==>
  var
    s : socket_t;
  begin
    upd_ack[x] := false;
    if sibling[x].phase != SibWaitAck then
      error "unexpected UpdAck";
    end;
    if sibling[x].op = RemoveSharer then
      undefine sibling[x];
      sibling[x].phase := SibIdle;
    else
      s := sibling[x].target;
      if sibling[x].op = AddSharer then
        for t : socket_t do
          if cache[t][x].state = CacheO then
            if cache[t][x].dirty then
              memory[x] := cache[t][x].data;
            end;
            cache[t][x].state := CacheS;
            cache[t][x].dirty := false;
          end;
        end;
      end;
      grant[x][s].op := sibling[x].op;
      grant[x][s].data := memory[x];
      sibling[x].phase := SibGranting;
    end;
  end;
end;

ruleset x : line_t do
  rule "sibling sends GrantDone"
    sibling[x].phase = SibReceived & !grant_done[x]
  ==>
  begin
    grant_done[x] := true;
    undefine sibling[x];
    sibling[x].phase := SibIdle;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  undefine entry;
  undefine way;
  undefine eviction;
  undefine cache;
  undefine sibling;
  undefine coh_snp;
  undefine coh_rsp;
  undefine coh_req;
  undefine grant;
  for x : line_t do
    release(x);
    done_owed[x] := false;
    memory[x] := Fresh;
    upd_ack[x] := false;
    grant_done[x] := false;
    sibling[x].phase := SibIdle;
    for s : socket_t do
      cache[s][x].state := CacheI;
    end;
  end;
  way.state := DirI;
  eviction.active := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "copy not tracked by the directory"
  forall x : line_t do
    forall s : socket_t do
      (entry[x].kind = Idle & cache[s][x].state != CacheI) ->
      (way.state != DirI & way.tag = x & way.sharers[s] &
       (cache[s][x].state = CacheO -> way.state = DirO))
    endforall
  endforall;

invariant "single owner"
  forall x : line_t do
    forall s : socket_t do
      cache[s][x].state = CacheO ->
      forall t : socket_t do
        t != s -> cache[t][x].state = CacheI
      endforall
    endforall
  endforall;

invariant "valid copy is stale"
  forall x : line_t do
    forall s : socket_t do
      cache[s][x].state != CacheI -> cache[s][x].data = Fresh
    endforall
  endforall;

invariant "clean copy differs from memory"
  forall x : line_t do
    forall s : socket_t do
      (cache[s][x].state != CacheI & !cache[s][x].dirty) -> memory[x] = Fresh
    endforall
  endforall;

invariant "latest value lost"
  forall x : line_t do
    memory[x] = Fresh |
    (exists s : socket_t do
       (cache[s][x].state != CacheI & cache[s][x].dirty & cache[s][x].data = Fresh) |
       (!isundefined(coh_rsp[x][s].kind) & coh_rsp[x][s].kind = RspData &
        coh_rsp[x][s].dirty & coh_rsp[x][s].data = Fresh)
     endexists) |
    (entry[x].kind != Idle & !isundefined(entry[x].owner_data) &
     entry[x].owner_data = Fresh)
  endforall;

liveness "every entry frees"
  forall x : line_t do
    entry[x].kind = Idle & !done_owed[x] & sibling[x].phase = SibIdle
  endforall & !eviction.active;
