-- ============================================================================
-- pipeline.m                     tracker and directory pipeline, per cycle
-- ============================================================================

-- ============================================================================
-- Sizes and switches
-- ============================================================================

const
  ENTRIES              : 4;
  RESERVED             : ENTRIES - 1;
  LINES                : 3;
  IDS                  : 1;
  WAYS                 : 2;
  REQUESTS             : LINES * (2 * IDS + 1);

  -- The victim LFSR is fixed at way 0 to halve the state space.
  VICTIM_WAY           : 0;
  EMPTY                : LINES;

  -- Eviction placement in the victim line's chain.
  EVICT_AT_TAIL        : 0;
  EVICT_PASS_PARKED    : 1;
  EVICT_AT_HEAD        : 2;
  EVICTION_RULE        : 2;

  -- Release the line at the end of the work, not at the response.
  RELEASE_AT_WORK_DONE : true;

  -- A tail that releases its line in the compare cycle is no match.
  TAIL_RELEASE_MASK    : true;

  -- Lookups take the directory writes made after their read.
  SAME_SET_FORWARDING  : true;

type
  entry_t   : 0..ENTRIES - 1;
  line_t    : 0..LINES - 1;
  id_t      : 0..IDS - 1;
  way_t     : 0..WAYS - 1;
  request_t : 0..REQUESTS;
  event_t   : 0..ENTRIES;

  kind_t : enum { Free, Read, Write, Update, Evict };

  -- Parked waits on line_wait or id_wait, Queued sits in the replay queue,
  -- EvictPending waits for the arbiter, Done waits for its response turn.
  step_t : enum { Parked, Queued, EvictPending, InPipe, Working, WriteWait,
                  GrantWait, EvictWait, Done };

  -- A way holds a line number, or EMPTY.
  slot_t : 0..LINES;
  set_t  : array [way_t] of slot_t;

  entry_state_t : record
    kind      : kind_t;
    line      : line_t;
    id        : id_t;
    holds     : boolean;
    tail      : boolean;
    line_wait : entry_t;
    id_wait   : entry_t;
    step      : step_t;
    way       : way_t;
    older     : array [entry_t] of boolean;
  end;

  stage_t : record
    valid     : boolean;
    entry     : entry_t;
    view      : set_t;
  end;

  claim_t : record
    valid     : boolean;
    way       : way_t;
    tag       : slot_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  entry       : array [entry_t] of entry_state_t;
  queue       : array [entry_t] of entry_t;
  queue_count : 0..ENTRIES;
  directory   : set_t;
  claim       : claim_t;
  ram_stage   : stage_t;
  ecc_stage   : stage_t;
  decide      : stage_t;

-- ============================================================================
-- Functions
-- ============================================================================

function valid(i : entry_t) : boolean;
begin
  return entry[i].kind != Free;
end;

function serving(i : entry_t) : boolean;
begin
  return valid(i) &
         (entry[i].step = InPipe | entry[i].step = Working |
          entry[i].step = WriteWait | entry[i].step = GrantWait |
          entry[i].step = EvictWait);
end;

function way_empty(view : set_t; w : way_t) : boolean;
begin
  return view[w] = EMPTY;
end;

function way_holds(view : set_t; w : way_t; x : line_t) : boolean;
begin
  return view[w] = x;
end;

procedure push(j : entry_t);
begin
  if isundefined(entry[j].line_wait) & isundefined(entry[j].id_wait) then
    if entry[j].kind = Evict then
      entry[j].step := EvictPending;
    else
      assert queue_count < ENTRIES "replay queue overflow";
      queue[queue_count] := j;
      queue_count := queue_count + 1;
      entry[j].step := Queued;
    end;
  end;
end;

-- Simultaneous wakes enter the replay queue in entry order.
procedure release_line(i : entry_t);
begin
  if entry[i].holds then
    entry[i].holds := false;
    entry[i].tail := false;
    for j : entry_t do
      if valid(j) & !isundefined(entry[j].line_wait) & entry[j].line_wait = i then
        undefine entry[j].line_wait;
        push(j);
      end;
    end;
    if entry[i].kind = Evict then
      for j : entry_t do
        if valid(j) & entry[j].step = EvictWait then
          push(j);
        end;
      end;
    end;
  end;
end;

procedure free_entry(i : entry_t);
begin
  release_line(i);
  if entry[i].kind = Read then
    for j : entry_t do
      if valid(j) & !isundefined(entry[j].id_wait) & entry[j].id_wait = i then
        undefine entry[j].id_wait;
        if entry[j].step = Parked then
          push(j);
        end;
      end;
    end;
  end;
  for j : entry_t do
    if valid(j) then
      entry[j].older[i] := false;
    end;
  end;
  undefine entry[i];
  entry[i].kind := Free;
end;

-- Entries on the line that hold it, after this cycle's releases.
function line_tail(x : line_t) : event_t;
var
  tail : event_t;
begin
  tail := ENTRIES;
  for j : entry_t do
    if valid(j) & entry[j].holds & entry[j].line = x & entry[j].tail then
      tail := j;
    end;
  end;
  return tail;
end;

-- A request starts its lookup only when the line is its own.
procedure start_lookup(i : entry_t; var stage : stage_t);
begin
  for j : entry_t do
    if j != i & valid(j) & entry[j].line = entry[i].line & entry[i].kind != Evict then
      assert !(serving(j) |
               (entry[j].kind = Evict & entry[j].holds & entry[j].step != Parked))
        "line served by two entries";
      assert !(entry[j].holds & entry[i].older[j] & entry[j].kind != Evict &
               (entry[j].step = Parked | entry[j].step = Queued))
        "line served out of order";
    end;
    if valid(j) & entry[i].kind = Read & entry[j].kind = Read &
       entry[j].id = entry[i].id & entry[i].older[j] then
      assert false "read served ahead of an older read of its ARID";
    end;
  end;
  entry[i].step := InPipe;
  stage.valid := true;
  stage.entry := i;
  stage.view := directory;
end;

-- Eviction compare, placed by the eviction rule.
procedure evict_compare(e : entry_t; var parked : boolean);
var
  x      : line_t;
  tail   : event_t;
  active : event_t;
  head   : event_t;
begin
  x := entry[e].line;
  tail := line_tail(x);
  active := ENTRIES;
  head := ENTRIES;
  for j : entry_t do
    if j != e & valid(j) & entry[j].holds & entry[j].line = x then
      if entry[j].step != Parked then
        assert active = ENTRIES "two active entries on one line";
        active := j;
      elsif isundefined(entry[j].line_wait) then
        head := j;
      end;
    end;
  end;
  entry[e].holds := true;
  parked := false;
  if EVICTION_RULE = EVICT_AT_TAIL then
    if tail != ENTRIES then
      entry[tail].tail := false;
      entry[e].line_wait := tail;
      parked := true;
    end;
    entry[e].tail := true;
  elsif active != ENTRIES then
    for j : entry_t do
      if j != e & valid(j) & !isundefined(entry[j].line_wait) & entry[j].line_wait = active then
        entry[j].line_wait := e;
      end;
    end;
    entry[e].tail := entry[active].tail;
    entry[active].tail := false;
    entry[e].line_wait := active;
    parked := true;
  else
    entry[e].tail := (tail = ENTRIES);
    if head != ENTRIES & EVICTION_RULE = EVICT_AT_HEAD then
      entry[head].line_wait := e;
    end;
  end;
  if parked then
    entry[e].step := Parked;
  end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- The request and event parameters are the inputs of the cycle: one
-- offered request (REQUESTS for none) and one entry whose memory or snoop
-- work ends or whose GrantDone arrives (ENTRIES for none).
ruleset request : request_t; event : event_t do
  rule "cycle"
    event = ENTRIES |
    (valid(event) & (entry[event].step = Working | entry[event].step = GrantWait))
  ==>
  var
    queue_ready   : 0..ENTRIES;
    evict_ready   : boolean;
    allocate      : event_t;
    holds_before  : array [entry_t] of boolean;
    tail_before   : array [entry_t] of boolean;
    line_before   : array [entry_t] of line_t;
    write_valid   : boolean;
    write_way     : way_t;
    write_tag     : slot_t;
    issue         : stage_t;
    parked        : boolean;
    older_waiting : boolean;
    x             : line_t;
    kind          : kind_t;
    id            : id_t;
    tail          : event_t;
    i             : entry_t;
    view          : set_t;
    hit           : event_t;
    empty         : event_t;
  begin
    -- Start of cycle
    queue_ready := queue_count;
    evict_ready := valid(RESERVED) & entry[RESERVED].step = EvictPending;
    allocate := ENTRIES;
    for j : entry_t do
      holds_before[j] := valid(j) & entry[j].holds;
      tail_before[j] := holds_before[j] & entry[j].tail;
      if holds_before[j] then
        line_before[j] := entry[j].line;
      end;
      if j != RESERVED & !valid(j) & allocate = ENTRIES then
        allocate := j;
      end;
    end;
    write_valid := false;
    undefine write_way;
    undefine write_tag;
    undefine issue;
    issue.valid := false;

    -- Work done or GrantDone
    if event != ENTRIES then
      if entry[event].step = GrantWait then
        free_entry(event);
      elsif entry[event].kind = Evict then
        entry[event].step := WriteWait;
      else
        entry[event].step := Done;
        if RELEASE_AT_WORK_DONE then
          release_line(event);
        end;
      end;
    end;

    -- Directory write slot
    if claim.valid then
      if claim.tag = EMPTY then
        assert directory[claim.way] != EMPTY "clear of an empty way";
      elsif directory[claim.way] != EMPTY then
        assert directory[claim.way] = claim.tag "allocation overwrote a valid way";
      end;
      write_valid := true;
      write_way := claim.way;
      write_tag := claim.tag;
      directory[claim.way] := claim.tag;
      undefine claim;
      claim.valid := false;
    elsif valid(RESERVED) & entry[RESERVED].step = WriteWait then
      assert way_holds(directory, entry[RESERVED].way, entry[RESERVED].line)
        "eviction frees a way its line left";
      write_valid := true;
      write_way := entry[RESERVED].way;
      write_tag := EMPTY;
      directory[write_way] := EMPTY;
      free_entry(RESERVED);
    end;

    -- Responses in AXI ID order
    for j : entry_t do
      if valid(j) & entry[j].step = Done then
        older_waiting := false;
        for k : entry_t do
          if valid(k) & entry[j].older[k] & entry[k].kind = entry[j].kind &
             entry[k].id = entry[j].id then
            older_waiting := true;
          end;
        end;
        assert !(older_waiting & entry[j].kind = Read) "R data ahead of an older read";
        if !older_waiting then
          free_entry(j);
        end;
      end;
    end;

    -- Arbiter: eviction, replay, new request
    if !write_valid then
      if evict_ready then
        parked := false;
        if !entry[RESERVED].holds then
          evict_compare(RESERVED, parked);
        end;
        if !parked then
          start_lookup(RESERVED, issue);
        end;
      elsif queue_ready > 0 then
        i := queue[0];
        for k := 0 to ENTRIES - 2 do
          if k + 1 < queue_count then
            queue[k] := queue[k + 1];
          else
            undefine queue[k];
          end;
        end;
        undefine queue[ENTRIES - 1];
        queue_count := queue_count - 1;
        start_lookup(i, issue);
      elsif request != REQUESTS & allocate != ENTRIES then
        x := request % LINES;
        if request / LINES < IDS then
          kind := Read;
          id := request / LINES;
        elsif request / LINES < 2 * IDS then
          kind := Write;
          id := request / LINES - IDS;
        else
          kind := Update;
          undefine id;
        end;
        i := allocate;
        entry[i].kind := kind;
        entry[i].line := x;
        entry[i].holds := false;
        entry[i].tail := false;
        if kind != Update then
          entry[i].id := id;
        end;
        for k : entry_t do
          entry[i].older[k] := valid(k) & k != i;
        end;

        -- Line compare
        if TAIL_RELEASE_MASK then
          tail := line_tail(x);
        else
          tail := ENTRIES;
          for k : entry_t do
            if k != i & tail_before[k] & line_before[k] = x then
              tail := k;
            end;
          end;
        end;
        parked := false;
        if tail != ENTRIES then
          entry[tail].tail := false;
          entry[i].line_wait := tail;
          parked := true;
        end;
        entry[i].holds := true;
        entry[i].tail := true;

        -- ARID compare
        if kind = Read then
          for k : entry_t do
            if k != i & valid(k) & entry[k].kind = Read & entry[k].id = id then
              if isundefined(entry[i].id_wait) then
                entry[i].id_wait := k;
              elsif entry[k].older[entry[i].id_wait] then
                entry[i].id_wait := k;
              end;
              parked := true;
            end;
          end;
        end;

        if parked then
          entry[i].step := Parked;
        else
          start_lookup(i, issue);
        end;
      end;
    end;

    -- Decide stage
    if decide.valid then
      i := decide.entry;
      view := decide.view;
      if write_valid & SAME_SET_FORWARDING then
        view[write_way] := write_tag;
      end;
      assert view = directory "way read stale";
      x := entry[i].line;
      hit := ENTRIES;
      empty := ENTRIES;
      for w : way_t do
        if way_holds(view, w, x) then
          hit := w;
        end;
        if way_empty(view, w) & empty = ENTRIES then
          empty := w;
        end;
      end;
      switch entry[i].kind
      case Read:
        entry[i].step := Working;
      case Write:
        if hit != ENTRIES then
          claim.valid := true;
          claim.way := hit;
          claim.tag := EMPTY;
        end;
        entry[i].step := Working;
      case Update:
        if hit != ENTRIES | empty != ENTRIES then
          claim.valid := true;
          claim.way := (hit != ENTRIES) ? hit : empty;
          claim.tag := x;
          entry[i].step := GrantWait;
        else
          if !valid(RESERVED) then
            entry[RESERVED].kind := Evict;
            entry[RESERVED].line := view[VICTIM_WAY];
            entry[RESERVED].holds := false;
            entry[RESERVED].tail := false;
            entry[RESERVED].step := EvictPending;
            for k : entry_t do
              entry[RESERVED].older[k] := valid(k) & k != RESERVED;
            end;
          end;
          entry[i].step := EvictWait;
        end;
      case Evict:
        if hit != ENTRIES then
          entry[i].way := hit;
          entry[i].step := Working;
        else
          free_entry(i);
        end;
      end;
    end;

    -- Shift, forwarding this cycle's write
    if write_valid & SAME_SET_FORWARDING then
      if ram_stage.valid then
        ram_stage.view[write_way] := write_tag;
      end;
      if ecc_stage.valid then
        ecc_stage.view[write_way] := write_tag;
      end;
    end;
    decide := ecc_stage;
    ecc_stage := ram_stage;
    ram_stage := issue;
    if !decide.valid then
      undefine decide;
      decide.valid := false;
    end;
    if !ecc_stage.valid then
      undefine ecc_stage;
      ecc_stage.valid := false;
    end;
    if !ram_stage.valid then
      undefine ram_stage;
      ram_stage.valid := false;
    end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  undefine entry;
  for j : entry_t do
    entry[j].kind := Free;
  end;
  undefine queue;
  queue_count := 0;
  for w : way_t do
    directory[w] := EMPTY;
  end;
  undefine claim;
  claim.valid := false;
  undefine ram_stage;
  ram_stage.valid := false;
  undefine ecc_stage;
  ecc_stage.valid := false;
  undefine decide;
  decide.valid := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "two entries serve one line"
  forall i : entry_t do
    forall j : entry_t do
      (i != j & serving(i) & serving(j)) -> entry[i].line != entry[j].line
    endforall
  endforall;

invariant "one line in two ways"
  forall v : way_t do
    forall w : way_t do
      (v != w & directory[v] != EMPTY) ->
      directory[v] != directory[w]
    endforall
  endforall;

invariant "line chain without one tail"
  forall x : line_t do
    (exists j : entry_t do valid(j) & entry[j].holds & entry[j].line = x endexists) ->
    (exists j : entry_t do
       valid(j) & entry[j].holds & entry[j].line = x & entry[j].tail &
       forall k : entry_t do
         (k != j & valid(k) & entry[k].holds & entry[k].line = x) -> !entry[k].tail
       endforall
     endexists)
  endforall;

liveness "every entry frees"
  forall j : entry_t do
    entry[j].kind = Free
  endforall;
