const
  TASK_COUNT: 3;
  STATE_COUNT: 3;
  WAY_COUNT: 2;
  GRANULE_COUNT: 3;
  LARGE_STATE_SIZE: 2;
  WAIT_DEPTH: 2;
  LOAD_DEPTH: 2;
  COUNT_MAX: 2;
  INVALIDATE_LIMIT: 1;

  -- rule switches, all true as specified
  WAKE_EVERY_CYCLE: true;
  VICTIM_NEEDS_ZERO_COUNT: true;

type
  task_id: scalarset(TASK_COUNT);
  way_id: scalarset(WAY_COUNT);
  state_id: 0..STATE_COUNT-1;
  granule_id: 0..GRANULE_COUNT-1;
  size_range: 1..LARGE_STATE_SIZE;
  count_range: 0..COUNT_MAX;

  -- a granule holds the data of one state or, after a failed or no load, garbage
  content_value: 0..STATE_COUNT;

  entry_state: enum { FREE, LOADING, READY, FAILED };

  task_stage: enum { IDLE, QUEUED, ENTERING, WAITING, ISSUING, RUNNING, FREEING };

  entry_record: record
    state: entry_state;
    tag: state_id;
    base: granule_id;
    size: size_range;
    count: count_range;
    current: boolean;
  end;

  task_record: record
    stage: task_stage;
    state: state_id;
    way: way_id;
    failed: boolean;
    woken: boolean;
  end;

  load_record: record
    way: way_id;
    state: state_id;
    base: granule_id;
    size: size_range;
  end;

var
  tasks: array[task_id] of task_record;
  entries: array[way_id] of entry_record;
  occupied: array[granule_id] of boolean;
  content: array[granule_id] of content_value;

  queue: array[0..TASK_COUNT-1] of task_id;
  queue_fill: 0..TASK_COUNT;

  wait_list: array[0..WAIT_DEPTH-1] of task_id;
  wait_fill: 0..WAIT_DEPTH;

  load_fifo: array[0..LOAD_DEPTH-1] of load_record;
  load_fill: 0..LOAD_DEPTH;

  engine_busy: boolean;
  engine: load_record;
  engine_written: 0..LARGE_STATE_SIZE;

  done_valid: boolean;
  done_way: way_id;
  done_error: boolean;

  -- a software invalidate must not be what unblocks the protocol
  invalidates_left: 0..INVALIDATE_LIMIT;

function state_size(state: state_id): size_range;
begin
  if state = STATE_COUNT - 1 then
    return LARGE_STATE_SIZE;
  end;
  return 1;
end;

function covers(base: granule_id; size: size_range; granule: granule_id): boolean;
begin
  return granule >= base & granule < base + size;
end;

function holds_granules(way: way_id): boolean;
begin
  return entries[way].state != FREE;
end;

function hits(way: way_id; state: state_id): boolean;
begin
  return entries[way].current
       & (entries[way].state = READY | entries[way].state = LOADING)
       & entries[way].tag = state;
end;

function head_misses(): boolean;
begin
  return !exists w: way_id do hits(w, tasks[queue[0]].state) end;
end;

function run_free(start: granule_id; size: size_range): boolean;
begin
  if start + size > GRANULE_COUNT then
    return false;
  end;
  for g: granule_id do
    if covers(start, size, g) & occupied[g] then
      return false;
    end;
  end;
  return true;
end;

function any_run_free(size: size_range): boolean;
begin
  return exists g: granule_id do run_free(g, size) end;
end;

function stage_count(stage: task_stage): 0..TASK_COUNT;
var
  total: 0..TASK_COUNT;
begin
  total := 0;
  for t: task_id do
    if tasks[t].stage = stage then
      total := total + 1;
    end;
  end;
  return total;
end;

function holds_count(t: task_id): boolean;
begin
  return tasks[t].stage = ENTERING | tasks[t].stage = WAITING
       | tasks[t].stage = ISSUING | tasks[t].stage = RUNNING
       | tasks[t].stage = FREEING;
end;

function holders(way: way_id): 0..TASK_COUNT;
var
  total: 0..TASK_COUNT;
begin
  total := 0;
  for t: task_id do
    if holds_count(t) & tasks[t].way = way then
      total := total + 1;
    end;
  end;
  return total;
end;

function issuable(t: task_id): boolean;
begin
  if WAKE_EVERY_CYCLE then
    return entries[tasks[t].way].state != LOADING;
  end;
  return tasks[t].woken;
end;

function waiting_issuable(): boolean;
begin
  return exists i: 0..WAIT_DEPTH-1 do i < wait_fill & issuable(wait_list[i]) end;
end;

function victim_allowed(way: way_id): boolean;
begin
  if entries[way].state = LOADING then
    return false;
  end;
  if entries[way].state = FREE then
    return true;
  end;
  if exists w: way_id do entries[w].state = FREE end then
    return false;
  end;
  if entries[way].count = 0 then
    return true;
  end;
  return !VICTIM_NEEDS_ZERO_COUNT & (entries[way].state = FAILED | !entries[way].current);
end;

procedure release(way: way_id);
begin
  for g: granule_id do
    if covers(entries[way].base, entries[way].size, g) then
      assert occupied[g] "granule released twice";
      occupied[g] := false;
    end;
  end;
  entries[way].state := FREE;
  entries[way].current := false;
  undefine entries[way].tag;
  undefine entries[way].base;
  undefine entries[way].size;
end;

procedure pop_queue();
begin
  for i: 0..TASK_COUNT-2 do
    if i + 1 < queue_fill then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_fill := queue_fill - 1;
  undefine queue[queue_fill];
end;

procedure remove_waiting(position: 0..WAIT_DEPTH-1);
begin
  for i: 0..WAIT_DEPTH-2 do
    if i >= position & i + 1 < wait_fill then
      wait_list[i] := wait_list[i + 1];
    end;
  end;
  wait_fill := wait_fill - 1;
  undefine wait_list[wait_fill];
end;

-- data and order at the moment of issue
procedure issue(t: task_id; position: 0..WAIT_DEPTH);
var
  way: way_id;
begin
  way := tasks[t].way;
  assert entries[way].tag = tasks[t].state "task issued with another state";
  assert entries[way].state = READY | entries[way].state = FAILED "task issued before its load ended";
  tasks[t].failed := entries[way].state = FAILED;
  cover "task issued with error" tasks[t].failed;
  if tasks[t].failed then
    assert exists g: granule_id do
      covers(entries[way].base, entries[way].size, g) & content[g] = STATE_COUNT
    end "error issued for a load that succeeded";
  else
    assert entries[way].size = state_size(tasks[t].state) "task issued with the wrong extent";
    for g: granule_id do
      if covers(entries[way].base, entries[way].size, g) then
        assert content[g] = tasks[t].state "task issued with registers not loaded";
      end;
    end;
  end;
  for i: 0..WAIT_DEPTH-1 do
    if i < position & i < wait_fill then
      assert tasks[wait_list[i]].state != tasks[t].state "task overtook an older task of its state";
    end;
  end;
  if position = WAIT_DEPTH then
    assert !exists u: task_id do
      tasks[u].stage = ENTERING & tasks[u].state = tasks[t].state
    end "task overtook an older task of its state";
  end;
  tasks[t].stage := ISSUING;
  undefine tasks[t].woken;
end;

ruleset budget: 0..INVALIDATE_LIMIT do
startstate "reset"
begin
  for t: task_id do
    tasks[t].stage := IDLE;
    undefine tasks[t].state;
    undefine tasks[t].way;
    undefine tasks[t].failed;
    undefine tasks[t].woken;
  end;
  for w: way_id do
    entries[w].state := FREE;
    undefine entries[w].tag;
    undefine entries[w].base;
    undefine entries[w].size;
    entries[w].count := 0;
    entries[w].current := false;
  end;
  for g: granule_id do
    occupied[g] := false;
    content[g] := STATE_COUNT;
  end;
  undefine queue;
  queue_fill := 0;
  undefine wait_list;
  wait_fill := 0;
  undefine load_fifo;
  load_fill := 0;
  engine_busy := false;
  undefine engine;
  engine_written := 0;
  done_valid := false;
  undefine done_way;
  undefine done_error;
  invalidates_left := budget;
end;
end;

-- scheduler
ruleset t: task_id; s: state_id do
  rule "task arrives"
    tasks[t].stage = IDLE
  ==>
  begin
    tasks[t].stage := QUEUED;
    tasks[t].state := s;
    queue[queue_fill] := t;
    queue_fill := queue_fill + 1;
  end;
end;

-- lookup decisions on the queue head
ruleset w: way_id do
  rule "hit ready"
    queue_fill > 0
    & hits(w, tasks[queue[0]].state)
    & entries[w].state = READY
    & entries[w].count < COUNT_MAX
    & stage_count(ENTERING) = 0
    & stage_count(ISSUING) = 0
    & !waiting_issuable()
  ==>
  var
    t: task_id;
  begin
    t := queue[0];
    pop_queue();
    entries[w].count := entries[w].count + 1;
    tasks[t].way := w;
    issue(t, WAIT_DEPTH);
  end;

  rule "hit loading"
    queue_fill > 0
    & hits(w, tasks[queue[0]].state)
    & entries[w].state = LOADING
    & entries[w].count < COUNT_MAX
    & stage_count(ENTERING) = 0
    & wait_fill < WAIT_DEPTH
  ==>
  var
    t: task_id;
  begin
    t := queue[0];
    pop_queue();
    entries[w].count := entries[w].count + 1;
    tasks[t].way := w;
    tasks[t].stage := ENTERING;
  end;
end;

-- the run answer comes from the map before the victim is released
ruleset v: way_id; start: granule_id do
  rule "miss"
    queue_fill > 0
    & head_misses()
    & victim_allowed(v)
    & run_free(start, state_size(tasks[queue[0]].state))
    & stage_count(ENTERING) = 0
    & wait_fill < WAIT_DEPTH
    & load_fill < LOAD_DEPTH
  ==>
  var
    t: task_id;
  begin
    t := queue[0];
    pop_queue();
    if holds_granules(v) then
      cover "victim returns its granules" true;
      release(v);
    end;
    entries[v].state := LOADING;
    entries[v].tag := tasks[t].state;
    entries[v].base := start;
    entries[v].size := state_size(tasks[t].state);
    entries[v].count := 1;
    entries[v].current := true;
    for g: granule_id do
      if covers(start, entries[v].size, g) then
        occupied[g] := true;
      end;
    end;
    load_fifo[load_fill].way := v;
    load_fifo[load_fill].state := tasks[t].state;
    load_fifo[load_fill].base := start;
    load_fifo[load_fill].size := entries[v].size;
    load_fill := load_fill + 1;
    tasks[t].way := v;
    tasks[t].stage := ENTERING;
  end;
end;

ruleset c: way_id do
  rule "reclaim"
    queue_fill > 0
    & head_misses()
    & !any_run_free(state_size(tasks[queue[0]].state))
    & entries[c].state = READY
    & entries[c].count = 0
  ==>
  begin
    cover "reclaim makes room for a miss" true;
    release(c);
  end;
end;

-- wait buffer
ruleset t: task_id do
  rule "enter wait buffer"
    tasks[t].stage = ENTERING
  ==>
  begin
    tasks[t].stage := WAITING;
    tasks[t].woken := false;
    wait_list[wait_fill] := t;
    wait_fill := wait_fill + 1;
  end;
end;

ruleset i: 0..WAIT_DEPTH-1 do
  rule "issue waiting"
    i < wait_fill
    & issuable(wait_list[i])
    & !exists j: 0..WAIT_DEPTH-1 do j < i & issuable(wait_list[j]) end
    & stage_count(ISSUING) = 0
  ==>
  var
    t: task_id;
  begin
    t := wait_list[i];
    issue(t, i);
    remove_waiting(i);
  end;
end;

-- execution cluster
ruleset t: task_id do
  rule "task accepted"
    tasks[t].stage = ISSUING
  ==>
  begin
    tasks[t].stage := RUNNING;
  end;

  rule "task completes"
    tasks[t].stage = RUNNING
    & stage_count(FREEING) = 0
  ==>
  begin
    tasks[t].stage := FREEING;
  end;

  rule "free"
    tasks[t].stage = FREEING
  ==>
  var
    w: way_id;
  begin
    w := tasks[t].way;
    assert entries[w].count > 0 "free for an entry at count zero";
    entries[w].count := entries[w].count - 1;
    if entries[w].count = 0 & (entries[w].state = FAILED | !entries[w].current) then
      cover "last free returns a failed entry" entries[w].state = FAILED;
      cover "last free returns an invalidated entry" entries[w].state = READY;
      release(w);
    end;
    tasks[t].stage := IDLE;
    undefine tasks[t].state;
    undefine tasks[t].way;
    undefine tasks[t].failed;
  end;
end;

-- load engine
rule "load starts"
  !engine_busy & load_fill > 0
==>
begin
  engine := load_fifo[0];
  for i: 0..LOAD_DEPTH-2 do
    if i + 1 < load_fill then
      load_fifo[i] := load_fifo[i + 1];
    end;
  end;
  load_fill := load_fill - 1;
  undefine load_fifo[load_fill];
  assert entries[engine.way].state = LOADING
       & entries[engine.way].tag = engine.state
       & entries[engine.way].base = engine.base "load request for an entry that is not loading it";
  engine_busy := true;
  engine_written := 0;
end;

rule "load writes granule"
  engine_busy & engine_written < engine.size
==>
var
  g: granule_id;
begin
  g := engine.base + engine_written;
  assert entries[engine.way].state = LOADING & occupied[g] "load writes a granule its entry does not own";
  content[g] := engine.state;
  engine_written := engine_written + 1;
end;

rule "load ends"
  engine_busy & engine_written = engine.size & !done_valid
==>
begin
  done_valid := true;
  done_way := engine.way;
  done_error := false;
  engine_busy := false;
  undefine engine;
  engine_written := 0;
end;

rule "load fails"
  engine_busy & !done_valid
==>
begin
  for g: granule_id do
    if covers(engine.base, engine.size, g) then
      content[g] := STATE_COUNT;
    end;
  end;
  done_valid := true;
  done_way := engine.way;
  done_error := true;
  engine_busy := false;
  undefine engine;
  engine_written := 0;
end;

rule "done"
  done_valid
==>
var
  w: way_id;
begin
  w := done_way;
  assert entries[w].state = LOADING "done for an entry that is not loading";
  assert entries[w].count > 0 "load ended with no task waiting";
  cover "load ends while a hit is entering the wait buffer"
    exists t: task_id do tasks[t].stage = ENTERING & tasks[t].way = w end;
  cover "load of an invalidated entry ends" !entries[w].current;
  if done_error then
    entries[w].state := FAILED;
  else
    entries[w].state := READY;
  end;
  for t: task_id do
    if tasks[t].stage = WAITING & tasks[t].way = w then
      tasks[t].woken := true;
    end;
  end;
  done_valid := false;
  undefine done_way;
  undefine done_error;
end;

-- register write of CONTROL.invalidate
rule "invalidate"
  invalidates_left > 0 & exists w: way_id do entries[w].current end
==>
begin
  invalidates_left := invalidates_left - 1;
  for w: way_id do
    if entries[w].state = READY & entries[w].count = 0 then
      release(w);
    else
      entries[w].current := false;
    end;
  end;
end;

cover "head stalled at the count limit"
  queue_fill > 0 & exists w: way_id do
    hits(w, tasks[queue[0]].state) & entries[w].count = COUNT_MAX
  end;

cover "wait buffer full" wait_fill = WAIT_DEPTH;

cover "both entries loading" load_fill + (engine_busy ? 1 : 0) = LOAD_DEPTH;

-- ownership
invariant "granule owned by exactly its live entry"
  forall g: granule_id do
    occupied[g] = exists w: way_id do
      holds_granules(w) & covers(entries[w].base, entries[w].size, g)
    end
  end;

invariant "granule owned by at most one entry"
  forall g: granule_id do
    forall v: way_id do
      forall w: way_id do
        v = w | !holds_granules(v) | !holds_granules(w)
        | !covers(entries[v].base, entries[v].size, g)
        | !covers(entries[w].base, entries[w].size, g)
      end
    end
  end;

invariant "count equals the tasks that hold the entry"
  forall w: way_id do
    entries[w].count = holders(w)
  end;

invariant "free entry has no count"
  forall w: way_id do
    entries[w].state != FREE | entries[w].count = 0
  end;

invariant "idle entry at count zero is ready and current"
  forall w: way_id do
    entries[w].count != 0 | entries[w].state = FREE
    | (entries[w].state = READY & entries[w].current)
  end;

-- data
invariant "running task keeps its registers"
  forall t: task_id do
    !(tasks[t].stage = ISSUING | tasks[t].stage = RUNNING | tasks[t].stage = FREEING)
    | tasks[t].failed
    | (entries[tasks[t].way].tag = tasks[t].state
       & forall g: granule_id do
           !covers(entries[tasks[t].way].base, entries[tasks[t].way].size, g)
           | content[g] = tasks[t].state
         end)
  end;

invariant "one current live entry per state"
  forall v: way_id do
    forall w: way_id do
      v = w | !hits(v, entries[v].tag) | !hits(w, entries[v].tag)
    end
  end;

-- deadlock
liveness "every accepted task issues and is freed"
  forall t: task_id do tasks[t].stage = IDLE end;
