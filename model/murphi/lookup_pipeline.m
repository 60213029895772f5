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
  L2_FORWARD: true;
  L0_REPLAY: true;
  RECLAIM_PAST_L1_HIT: true;
  WAKE_EVERY_CYCLE: true;
  VICTIM_WAITS_FOR_ENGINE: true;
  CHECK_DROPPED_BY_VICTIM: true;

  -- mechanisms of the RTL, false for the replay form
  L1_WRITE_COPY: false;
  NO_RECLAIM_REPLAY: false;
  VICTIM_RELEASE_CYCLE: false;
  RELEASE_ENGINE: false;

type
  state_id: 0..STATE_COUNT-1;
  way_id: 0..WAY_COUNT-1;
  granule_id: 0..GRANULE_COUNT-1;
  size_range: 1..LARGE_STATE_SIZE;
  count_range: 0..COUNT_MAX;
  task_total: 0..TASK_COUNT;

  -- STATE_COUNT stands for a tag never written, or for garbage data
  tag_value: 0..STATE_COUNT;
  content_value: 0..STATE_COUNT;

  way_pick: 0..WAY_COUNT;
  granule_pick: 0..GRANULE_COUNT;
  wait_pick: 0..WAIT_DEPTH;

  entry_state: enum { FREE, LOADING, READY, FAILED };

  l2_action: enum { EMPTY, STALL, ISSUE_HIT, WAIT_HIT, ALLOCATE, RELEASE_VICTIM };

  done_kind: enum { NO_DONE, DONE_OK, DONE_FAILED };

  release_phase_kind: enum { RELEASE_IDLE, RELEASE_READ, RELEASE_CHECK };

  entry_record: record
    state: entry_state;
    count: count_range;
    current: boolean;
    base: granule_id;
    size: size_range;
  end;

  tag_word: record
    tag: tag_value;
    base: granule_id;
    size: size_range;
  end;

  stage_record: record
    valid: boolean;
    state: state_id;
    match: array[way_id] of boolean;
  end;

  waiting_record: record
    way: way_id;
    state: state_id;
    woken: boolean;
  end;

  load_record: record
    way: way_id;
    state: state_id;
    base: granule_id;
    size: size_range;
  end;

var
  entries: array[way_id] of entry_record;
  tag_ram: array[way_id] of tag_word;
  least_recent: way_id;
  occupied: array[granule_id] of boolean;
  content: array[granule_id] of content_value;
  map_changed: boolean;

  queue: array[0..TASK_COUNT-1] of state_id;
  queue_fill: 0..TASK_COUNT;
  l1: stage_record;
  l2: stage_record;

  wait_list: array[0..WAIT_DEPTH-1] of waiting_record;
  wait_fill: 0..WAIT_DEPTH;

  out_valid: boolean;
  out_way: way_id;
  out_state: state_id;
  out_failed: boolean;

  running: array[way_id] of task_total;
  running_state: array[way_id] of state_id;
  running_failed: array[way_id] of boolean;

  load_fifo: array[0..LOAD_DEPTH-1] of load_record;
  load_fill: 0..LOAD_DEPTH;
  engine_busy: boolean;
  engine: load_record;

  -- tasks between the task link and their free
  in_system: task_total;

  -- a software invalidate must not be what unblocks the pipeline
  invalidates_left: 0..INVALIDATE_LIMIT;

  -- release engine of the RTL
  release_phase: release_phase_kind;
  release_reclaim: boolean;
  release_way: way_id;
  release_ok: boolean;
  reclaim_wanted_q: boolean;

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

function live(way: way_id): boolean;
begin
  return entries[way].state = READY | entries[way].state = LOADING;
end;

function tasks_in_system(): task_total;
var
  total: task_total;
begin
  total := queue_fill + wait_fill;
  if l1.valid then
    total := total + 1;
  end;
  if l2.valid then
    total := total + 1;
  end;
  if out_valid then
    total := total + 1;
  end;
  for w: way_id do
    total := total + running[w];
  end;
  return total;
end;

function holders(way: way_id): task_total;
var
  total: task_total;
begin
  total := running[way];
  if out_valid & out_way = way then
    total := total + 1;
  end;
  for i: 0..WAIT_DEPTH-1 do
    if i < wait_fill & wait_list[i].way = way then
      total := total + 1;
    end;
  end;
  return total;
end;

function issuable(i: 0..WAIT_DEPTH-1): boolean;
begin
  if WAKE_EVERY_CYCLE then
    return entries[wait_list[i].way].state != LOADING;
  end;
  return wait_list[i].woken;
end;

function oldest_issuable(): wait_pick;
begin
  for i: 0..WAIT_DEPTH-1 do
    if i < wait_fill & issuable(i) then
      return i;
    end;
  end;
  return WAIT_DEPTH;
end;

function lowest_run(size: size_range): granule_pick;
var
  fits: boolean;
begin
  for start: granule_id do
    if start + size <= GRANULE_COUNT then
      fits := true;
      for g: granule_id do
        if covers(start, size, g) & occupied[g] then
          fits := false;
        end;
      end;
      if fits then
        return start;
      end;
    end;
  end;
  return GRANULE_COUNT;
end;

function choose_victim(): way_pick;
var
  choice: way_pick;
begin
  for w: way_id do
    if entries[w].state = FREE then
      return w;
    end;
  end;
  choice := WAY_COUNT;
  for w: way_id do
    if entries[w].state != LOADING & entries[w].count = 0 then
      if choice = WAY_COUNT | w = least_recent then
        choice := w;
      end;
    end;
  end;
  return choice;
end;

-- the hit test of L2 reads the state flops again
function l2_hit_way(invalidate: boolean): way_pick;
begin
  for w: way_id do
    if l2.match[w] & live(w) & entries[w].current & !invalidate then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function reclaim_wanted(invalidate: boolean): boolean;
begin
  return l2.valid
       & l2_hit_way(invalidate) = WAY_COUNT
       & (!VICTIM_RELEASE_CYCLE | exists w: way_id do entries[w].state = FREE end)
       & !map_changed
       & lowest_run(state_size(l2.state)) = GRANULE_COUNT;
end;

-- failed and invalidated entries at count zero wait for the release engine
function first_release_needed(): way_pick;
begin
  for w: way_id do
    if entries[w].count = 0
       & (entries[w].state = FAILED | (entries[w].state = READY & !entries[w].current)) then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function candidate_used(invalidate: boolean): boolean;
begin
  if RELEASE_ENGINE then
    return release_phase = RELEASE_IDLE & reclaim_wanted_q & first_release_needed() = WAY_COUNT;
  end;
  return reclaim_wanted(invalidate);
end;

procedure release(way: way_id);
begin
  assert entries[way].state != FREE "release of a FREE entry";
  for g: granule_id do
    if covers(entries[way].base, entries[way].size, g) then
      assert occupied[g] "granule released twice";
      occupied[g] := false;
      content[g] := STATE_COUNT;
    end;
  end;
  entries[way].state := FREE;
  entries[way].current := false;
  undefine entries[way].base;
  undefine entries[way].size;
  undefine tag_ram[way].base;
  undefine tag_ram[way].size;
end;

-- data and order at the moment of issue
procedure check_issue(way: way_id; state: state_id; failed: boolean; position: wait_pick);
begin
  assert tag_ram[way].tag = state "task issued with another state";
  assert entries[way].state = READY | entries[way].state = FAILED "task issued before its load ended";
  assert failed = (entries[way].state = FAILED) "error flag differs from the entry";
  if failed then
    assert exists g: granule_id do
      covers(tag_ram[way].base, tag_ram[way].size, g) & content[g] = STATE_COUNT
    end "error issued for a load that succeeded";
  else
    assert tag_ram[way].size = state_size(state) "task issued with the wrong extent";
    for g: granule_id do
      if covers(tag_ram[way].base, tag_ram[way].size, g) then
        assert content[g] = state "task issued with registers not loaded";
      end;
    end;
  end;
  for i: 0..WAIT_DEPTH-1 do
    if i < position & i < wait_fill then
      assert wait_list[i].state != state "task overtook an older task of its state";
    end;
  end;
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

procedure clear_stage(var stage: stage_record);
begin
  stage.valid := false;
  undefine stage.state;
  undefine stage.match;
end;

ruleset budget: 0..INVALIDATE_LIMIT do
startstate "reset"
begin
  for w: way_id do
    entries[w].state := FREE;
    entries[w].count := 0;
    entries[w].current := false;
    undefine entries[w].base;
    undefine entries[w].size;
    tag_ram[w].tag := STATE_COUNT;
    undefine tag_ram[w].base;
    undefine tag_ram[w].size;
  end;
  least_recent := 0;
  for g: granule_id do
    occupied[g] := false;
    content[g] := STATE_COUNT;
  end;
  map_changed := false;
  undefine queue;
  queue_fill := 0;
  clear_stage(l1);
  clear_stage(l2);
  undefine wait_list;
  wait_fill := 0;
  out_valid := false;
  undefine out_way;
  undefine out_state;
  undefine out_failed;
  for w: way_id do
    running[w] := 0;
    undefine running_state[w];
    undefine running_failed[w];
  end;
  undefine load_fifo;
  load_fill := 0;
  engine_busy := false;
  undefine engine;
  in_system := 0;
  invalidates_left := budget;
  release_phase := RELEASE_IDLE;
  release_reclaim := false;
  undefine release_way;
  release_ok := false;
  reclaim_wanted_q := false;
end;
end;

-- one clock cycle, with every input of the environment chosen freely
ruleset arrival: 0..STATE_COUNT;
        free_way: way_pick;
        done: done_kind;
        invalidate: boolean;
        out_ready: boolean;
        candidate: way_id do
  rule "cycle"
    (done = NO_DONE | engine_busy)
    & (out_ready | out_valid)
    & (free_way = WAY_COUNT | running[free_way] > 0)
    & (arrival = STATE_COUNT | in_system < TASK_COUNT)
    & (!invalidate | (invalidates_left > 0 & exists w: way_id do entries[w].current end))
    & (candidate = 0 | candidate_used(invalidate))
  ==>
  var
    oldest: wait_pick;
    out_free: boolean;
    wait_issue: boolean;
    action: l2_action;
    hit_way: way_pick;
    victim: way_pick;
    run_start: granule_pick;
    size: size_range;
    reclaim_request: boolean;
    reclaimed: way_pick;
    idle_returned: boolean;
    engine_commit: boolean;
    probe_ok: boolean;
    victim_read: boolean;
    port_lost: way_pick;
    release_next: way_pick;
    replay_l1: boolean;
    l1_match: array[way_id] of boolean;
    head_match: array[way_id] of boolean;
    write_tag: boolean;
    written_tag: state_id;
    changed: boolean;
    engine_was_busy: boolean;
    done_way: way_id;
    to_release: array[way_id] of boolean;
    incoming: waiting_record;
    increment: boolean;
    decrement: boolean;
    slot: 0..TASK_COUNT;
  begin
    -- tag RAM read by the queue head
    if queue_fill > 0 then
      for w: way_id do
        head_match[w] := tag_ram[w].tag = queue[0];
      end;
    end;

    -- issue choice at the output register
    oldest := oldest_issuable();
    out_free := !out_valid | out_ready;
    wait_issue := oldest < WAIT_DEPTH & out_free;

    -- L2 decision
    action := EMPTY;
    hit_way := WAY_COUNT;
    victim := WAY_COUNT;
    run_start := GRANULE_COUNT;
    if l2.valid then
      action := STALL;
      hit_way := l2_hit_way(invalidate);
      if hit_way != WAY_COUNT then
        if entries[hit_way].count < COUNT_MAX then
          if entries[hit_way].state = READY then
            if out_free & !wait_issue then
              action := ISSUE_HIT;
            end;
          elsif wait_fill < WAIT_DEPTH then
            action := WAIT_HIT;
          end;
        end;
      else
        size := state_size(l2.state);
        victim := choose_victim();
        if !map_changed then
          run_start := lowest_run(size);
        end;
        if VICTIM_RELEASE_CYCLE & victim != WAY_COUNT & entries[victim].state != FREE then
          action := RELEASE_VICTIM;
        elsif victim != WAY_COUNT & run_start != GRANULE_COUNT
           & wait_fill < WAIT_DEPTH & load_fill < LOAD_DEPTH then
          action := ALLOCATE;
        end;
      end;
    end;

    -- the release engine commits first, and L2 holds its victim release a cycle
    engine_commit := RELEASE_ENGINE & release_phase = RELEASE_CHECK & release_ok
                   & (!release_reclaim | reclaim_wanted_q);
    cover "victim release meets an engine commit"
      !RELEASE_ENGINE | (engine_commit & action = RELEASE_VICTIM);
    port_lost := WAY_COUNT;
    if engine_commit & action = RELEASE_VICTIM then
      if VICTIM_WAITS_FOR_ENGINE then
        action := STALL;
      elsif victim != release_way then
        -- one release port carries the engine's extent
        port_lost := victim;
      end;
    end;

    write_tag := action = ALLOCATE;
    if write_tag then
      written_tag := l2.state;
    end;

    -- L1 compare with the forwarded tag write
    if l1.valid then
      l1_match := l1.match;
      if write_tag & L2_FORWARD then
        l1_match[victim] := l2.state = l1.state;
      end;
    end;

    -- free
    if free_way != WAY_COUNT then
      assert entries[free_way].count > 0 "free for an entry at count zero";
    end;

    -- granule releases decided on the state at the start of the cycle
    for w: way_id do
      to_release[w] := false;
    end;
    if action = RELEASE_VICTIM | (action = ALLOCATE & entries[victim].state != FREE) then
      cover "victim returns its granules" true;
      to_release[victim] := true;
    end;

    reclaim_request := reclaim_wanted(invalidate);
    reclaimed := WAY_COUNT;
    idle_returned := false;
    release_next := first_release_needed();
    probe_ok := false;
    victim_read := false;
    if RELEASE_ENGINE then
      if engine_commit then
        idle_returned := !release_reclaim;
        if release_reclaim then
          reclaimed := release_way;
        end;
        to_release[release_way] := true;
        if port_lost != WAY_COUNT then
          to_release[port_lost] := false;
        end;
      end;

      -- the read cycle checks the present state of the picked entry
      if release_phase = RELEASE_READ then
        if release_reclaim then
          probe_ok := entries[release_way].count = 0 & entries[release_way].state = READY
                    & entries[release_way].current;
        else
          probe_ok := entries[release_way].count = 0
                    & (entries[release_way].state = FAILED
                       | (entries[release_way].state = READY & !entries[release_way].current));
        end;
        victim_read := action = RELEASE_VICTIM & victim = release_way;
        if victim_read & CHECK_DROPPED_BY_VICTIM then
          probe_ok := false;
        end;
      end;
    else
      -- reclaim from a candidate of any age
      if reclaim_request & entries[candidate].state = READY & entries[candidate].count = 0
         & candidate != hit_way then
        reclaimed := candidate;
        to_release[candidate] := true;
      end;
      if invalidate then
        for w: way_id do
          if entries[w].state = READY & entries[w].count = 0 then
            to_release[w] := true;
          end;
        end;
      end;
    end;

    replay_l1 := false;
    if reclaimed != WAY_COUNT & l1.valid then
      if l1_match[reclaimed] & entries[reclaimed].current then
        cover "reclaim meets a hit in L1" true;
        if !RECLAIM_PAST_L1_HIT then
          to_release[reclaimed] := false;
          reclaimed := WAY_COUNT;
        elsif !NO_RECLAIM_REPLAY then
          replay_l1 := true;
        end;
      end;
    end;

    cover "victim taken while the engine reads it" !RELEASE_ENGINE | victim_read;
    cover "reclaim while a task waits in L1" reclaimed != WAY_COUNT & l1.valid;
    cover "load ends in the cycle of a hit on it"
      engine_busy & done != NO_DONE & action = WAIT_HIT & hit_way = engine.way;
    cover "tag write forwarded to L1" write_tag & l1.valid & l1.state = l2.state;
    cover "invalidate in the cycle of an L2 decision" invalidate & l2.valid;
    cover "head stalled at the count limit"
      action = STALL & hit_way != WAY_COUNT & entries[hit_way].count = COUNT_MAX;

    -- state update at the clock edge
    changed := false;
    engine_was_busy := engine_busy;

    -- output register to the cluster
    if out_valid & out_ready then
      if running[out_way] > 0 then
        assert running_state[out_way] = out_state & running_failed[out_way] = out_failed
          "tasks of one entry run with different states";
      end;
      running[out_way] := running[out_way] + 1;
      running_state[out_way] := out_state;
      running_failed[out_way] := out_failed;
      out_valid := false;
      undefine out_way;
      undefine out_state;
      undefine out_failed;
    end;

    if wait_issue then
      check_issue(wait_list[oldest].way, wait_list[oldest].state,
                  entries[wait_list[oldest].way].state = FAILED, oldest);
      cover "waiting task issued with error" entries[wait_list[oldest].way].state = FAILED;
      out_valid := true;
      out_way := wait_list[oldest].way;
      out_state := wait_list[oldest].state;
      out_failed := entries[wait_list[oldest].way].state = FAILED;
      remove_waiting(oldest);
    elsif action = ISSUE_HIT then
      check_issue(hit_way, l2.state, false, WAIT_DEPTH);
      out_valid := true;
      out_way := hit_way;
      out_state := l2.state;
      out_failed := false;
    end;

    -- counts
    for w: way_id do
      increment := (action = ISSUE_HIT | action = WAIT_HIT) & hit_way = w;
      decrement := free_way = w;
      if increment & !decrement then
        entries[w].count := entries[w].count + 1;
      elsif decrement & !increment then
        entries[w].count := entries[w].count - 1;
      end;
    end;
    if action = ISSUE_HIT | action = WAIT_HIT then
      least_recent := 1 - hit_way;
    end;
    if free_way != WAY_COUNT then
      in_system := in_system - 1;
      running[free_way] := running[free_way] - 1;
      if running[free_way] = 0 then
        undefine running_state[free_way];
        undefine running_failed[free_way];
      end;
    end;

    -- load end
    if done != NO_DONE then
      done_way := engine.way;
      assert entries[done_way].state = LOADING "done for an entry that is not loading";
      assert entries[done_way].count > 0 "load ended with no task waiting";
      for g: granule_id do
        if covers(engine.base, engine.size, g) then
          assert occupied[g] "load writes a granule that is not allocated";
          if done = DONE_OK then
            content[g] := engine.state;
          else
            content[g] := STATE_COUNT;
          end;
        end;
      end;
      if done = DONE_OK then
        entries[done_way].state := READY;
      else
        entries[done_way].state := FAILED;
      end;
      for i: 0..WAIT_DEPTH-1 do
        if i < wait_fill & wait_list[i].way = done_way then
          wait_list[i].woken := true;
        end;
      end;
      engine_busy := false;
      undefine engine;
    end;

    -- invalidate and zero-count returns
    if invalidate then
      invalidates_left := invalidates_left - 1;
      for w: way_id do
        entries[w].current := false;
      end;
    end;
    for w: way_id do
      if to_release[w] then
        release(w);
        changed := true;
      elsif w = port_lost then
        entries[w].state := FREE;
        entries[w].current := false;
        undefine entries[w].base;
        undefine entries[w].size;
      elsif !RELEASE_ENGINE & entries[w].count = 0 & entries[w].state != FREE
            & entries[w].state != LOADING
            & (entries[w].state = FAILED | !entries[w].current) then
        idle_returned := true;
        release(w);
        changed := true;
      end;
    end;

    cover "failed or invalidated entry returns its granules" idle_returned;

    -- allocation by a miss
    if action = ALLOCATE then
      entries[victim].state := LOADING;
      entries[victim].count := 1;
      entries[victim].current := true;
      entries[victim].base := run_start;
      entries[victim].size := size;
      tag_ram[victim].tag := l2.state;
      tag_ram[victim].base := run_start;
      tag_ram[victim].size := size;
      least_recent := 1 - victim;
      for g: granule_id do
        if covers(run_start, size, g) then
          occupied[g] := true;
        end;
      end;
      changed := true;
      load_fifo[load_fill].way := victim;
      load_fifo[load_fill].state := l2.state;
      load_fifo[load_fill].base := run_start;
      load_fifo[load_fill].size := size;
      load_fill := load_fill + 1;
    end;

    if action = WAIT_HIT | action = ALLOCATE then
      if action = ALLOCATE then
        incoming.way := victim;
      else
        incoming.way := hit_way;
      end;
      incoming.state := l2.state;
      incoming.woken := false;
      wait_list[wait_fill] := incoming;
      wait_fill := wait_fill + 1;
    end;

    -- load engine takes the next request
    if !engine_was_busy & load_fill > 0 & (action != ALLOCATE | load_fill > 1) then
      engine := load_fifo[0];
      for i: 0..LOAD_DEPTH-2 do
        if i + 1 < load_fill then
          load_fifo[i] := load_fifo[i + 1];
        end;
      end;
      load_fill := load_fill - 1;
      undefine load_fifo[load_fill];
      engine_busy := true;
    end;

    map_changed := changed;

    -- release engine stages
    if RELEASE_ENGINE then
      switch release_phase
      case RELEASE_IDLE:
        if release_next != WAY_COUNT | reclaim_wanted_q then
          release_phase := RELEASE_READ;
          release_reclaim := release_next = WAY_COUNT;
          if release_next != WAY_COUNT then
            release_way := release_next;
          else
            release_way := candidate;
          end;
        end;
      case RELEASE_READ:
        release_phase := RELEASE_CHECK;
        release_ok := probe_ok;
      case RELEASE_CHECK:
        release_phase := RELEASE_IDLE;
        release_reclaim := false;
        release_ok := false;
        undefine release_way;
      end;
      reclaim_wanted_q := reclaim_request;
    end;

    -- recency only matters while both ways hold state
    if exists w: way_id do entries[w].state = FREE end then
      least_recent := 0;
    end;

    -- pipeline advance
    if action != STALL & action != RELEASE_VICTIM then
      if l1.valid & !replay_l1 then
        l2.valid := true;
        l2.state := l1.state;
        l2.match := l1_match;
      else
        clear_stage(l2);
      end;
    end;

    if replay_l1 then
      for i: 0..TASK_COUNT-2 do
        slot := TASK_COUNT - 1 - i;
        if slot <= queue_fill then
          queue[slot] := queue[slot - 1];
        end;
      end;
      queue[0] := l1.state;
      queue_fill := queue_fill + 1;
      clear_stage(l1);
    elsif (action != STALL & action != RELEASE_VICTIM) | !l1.valid then
      if queue_fill > 0 & !(write_tag & L0_REPLAY) then
        l1.valid := true;
        l1.state := queue[0];
        l1.match := head_match;
        if write_tag & L1_WRITE_COPY then
          l1.match[victim] := written_tag = queue[0];
        end;
        for i: 0..TASK_COUNT-2 do
          if i + 1 < queue_fill then
            queue[i] := queue[i + 1];
          end;
        end;
        queue_fill := queue_fill - 1;
        undefine queue[queue_fill];
      else
        clear_stage(l1);
      end;
    else
      l1.match := l1_match;
    end;

    -- task link
    if arrival != STATE_COUNT then
      in_system := in_system + 1;
      queue[queue_fill] := arrival;
      queue_fill := queue_fill + 1;
    end;
  end;
end;

-- ownership
invariant "granule owned by exactly its live entry"
  forall g: granule_id do
    occupied[g] = exists w: way_id do
      entries[w].state != FREE & covers(entries[w].base, entries[w].size, g)
    end
  end;

invariant "granule owned by at most one entry"
  forall g: granule_id do
    forall v: way_id do
      forall w: way_id do
        v = w | entries[v].state = FREE | entries[w].state = FREE
        | !covers(entries[v].base, entries[v].size, g)
        | !covers(entries[w].base, entries[w].size, g)
      end
    end
  end;

invariant "tag word matches the entry flops"
  forall w: way_id do
    entries[w].state = FREE
    | (tag_ram[w].base = entries[w].base & tag_ram[w].size = entries[w].size
       & tag_ram[w].tag != STATE_COUNT)
  end;

invariant "count equals the tasks that hold the entry"
  forall w: way_id do
    entries[w].count = holders(w)
  end;

invariant "idle entry at count zero is ready and current"
  RELEASE_ENGINE | forall w: way_id do
    entries[w].count != 0 | entries[w].state = FREE
    | (entries[w].state = READY & entries[w].current)
  end;

-- data
invariant "running task keeps its registers"
  forall w: way_id do
    running[w] = 0 | running_failed[w]
    | (entries[w].state != FREE & tag_ram[w].tag = running_state[w]
       & forall g: granule_id do
           !covers(entries[w].base, entries[w].size, g) | content[g] = running_state[w]
         end)
  end;

invariant "one current live entry per state"
  forall v: way_id do
    forall w: way_id do
      v = w | !live(v) | !live(w) | !entries[v].current | !entries[w].current
      | tag_ram[v].tag != tag_ram[w].tag
    end
  end;

-- deadlock
invariant "task total"
  in_system = tasks_in_system();

liveness "every accepted task issues and is freed"
  in_system = 0;
