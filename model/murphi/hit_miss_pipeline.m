-- Hit/miss pipeline of the tile cache, one rule per clock cycle, at reduced size

const
  SLOTS: 4;
  TILES: 5;
  WINDOW: 4;              -- compare stage to last read stage: S5, S6, unit read, slice read
  UNIT_READ: 2;
  SLICE_READ: 3;
  QUEUE: 2;
  PREFETCH_RESERVE: 0;    -- prefetch only while more than this many queue entries are free
  NEIGHBORS: 2;           -- tiles a sample may need

type
  slot_t: scalarset(SLOTS);
  tile_t: scalarset(TILES);
  stage_t: 0..WINDOW-1;
  rank_t: 0..SLOTS-1;
  entry_t: 0..QUEUE-1;
  count_t: 0..QUEUE;
  neighbor_t: 0..NEIGHBORS-1;
  slot_state_t: enum { FREE, FILLING, VALID };
  source_t: enum { FROM_S6, FROM_S5, FROM_LOOKAHEAD };
  slot_mask_t: array[slot_t] of boolean;

  slot_r: record
    state: slot_state_t;
    tile: tile_t;
    current: boolean;     -- tag parity equals the parity of the running frame
    age: 0..2;            -- frame starts since allocation, saturating (data check only)
    stale: boolean;       -- freed at a frame start while its fill was running
  end;

  neighbor_r: record
    needed: boolean;
    tile: tile_t;
    placed: boolean;      -- slot field holds the tile's slot (valid or filling)
    slot: slot_t;
  end;

  sample_r: record
    valid: boolean;
    neighbor: array[neighbor_t] of neighbor_r;
  end;

  pick_r: record
    valid: boolean;
    source: source_t;
    neighbor: neighbor_t;
    tile: tile_t;
  end;

var
  slot: array[slot_t] of slot_r;
  rank: array[slot_t] of rank_t;       -- 0 is the most recently used
  queue: array[entry_t] of slot_t;
  prefetched: array[entry_t] of boolean;
  queued: count_t;
  stage: array[stage_t] of sample_r;
  upcoming: sample_r;                  -- S4
  lookahead_valid: boolean;
  lookahead_tile: tile_t;
  pick: pick_r;                        -- tile picked last cycle, allocated in this one
  s5_used: slot_mask_t;                -- compare matches of the last cycle
  s5_held: boolean;                    -- S5 holds the sample it held last cycle
  stall_q: boolean;
  demand_waiting: boolean;             -- a demand miss found the refill queue full
  frame_ending: boolean;               -- last beat of the frame taken, wait for an empty pipeline

-- Helpers

function holds(s: slot_t; t: tile_t): boolean;
begin
  return slot[s].state != FREE & !slot[s].stale & slot[s].current & slot[s].tile = t;
end;

function present(t: tile_t): boolean;
begin
  return exists s: slot_t do holds(s, t) endexists;
end;

function pipeline_empty(): boolean;
begin
  return !upcoming.valid & forall i: stage_t do !stage[i].valid endforall;
end;

procedure clear_sample(var x: sample_r);
begin
  undefine x;
  x.valid := false;
end;

procedure release(s: slot_t);
begin
  for r: slot_t do
    if rank[r] > rank[s] then
      rank[r] := rank[r] - 1;
    endif;
  endfor;
  rank[s] := SLOTS - 1;
  undefine slot[s];
  slot[s].state := FREE;
  slot[s].stale := false;
end;

procedure touch(s: slot_t);
begin
  for r: slot_t do
    if rank[r] < rank[s] then
      rank[r] := rank[r] + 1;
    endif;
  endfor;
  rank[s] := 0;
end;

-- Victim order: free, then other parity, then least recently used
function victim_class(s: slot_t): 0..3;
begin
  if slot[s].state = FREE then
    return 0;
  elsif slot[s].state = VALID & !slot[s].current then
    return 1;
  elsif slot[s].state = VALID then
    return 2;
  else
    return 3;
  endif;
end;

procedure choose_victim(pinned: slot_mask_t; var found: boolean; var best: slot_t);
begin
  found := false;
  undefine best;
  for s: slot_t do
    if !pinned[s] & victim_class(s) < 3 then
      if !found then
        found := true;
        best := s;
      elsif victim_class(s) < victim_class(best) | (victim_class(s) = victim_class(best) & rank[s] > rank[best]) then
        best := s;
      endif;
    endif;
  endfor;
end;

procedure allocate(s: slot_t; t: tile_t; by_prefetch: boolean);
begin
  slot[s].state := FILLING;
  slot[s].tile := t;
  slot[s].current := true;
  slot[s].age := 0;
  slot[s].stale := false;
  touch(s);
  queue[queued] := s;
  prefetched[queued] := by_prefetch;
  queued := queued + 1;
end;

-- Initial state

startstate
var
  order: rank_t;
begin
  for s: slot_t do
    undefine slot[s];
    slot[s].state := FREE;
    slot[s].stale := false;
  endfor;
  order := 0;
  for s: slot_t do
    rank[s] := order;
    if order < SLOTS - 1 then
      order := order + 1;
    endif;
  endfor;
  undefine queue;
  undefine prefetched;
  queued := 0;
  for i: stage_t do
    clear_sample(stage[i]);
  endfor;
  clear_sample(upcoming);
  lookahead_valid := false;
  undefine lookahead_tile;
  undefine pick;
  pick.valid := false;
  for s: slot_t do
    s5_used[s] := false;
  endfor;
  s5_held := false;
  stall_q := false;
  demand_waiting := false;
  frame_ending := false;
endstartstate;

-- Flow beats

ruleset first: tile_t; second: tile_t; two: boolean do
  rule "flow beat"
    !upcoming.valid & !frame_ending & (two | first = second) & !stall_q & !stage[0].valid
  ==>
  begin
    upcoming.valid := true;
    for n: neighbor_t do
      upcoming.neighbor[n].placed := false;
    endfor;
    upcoming.neighbor[0].needed := true;
    upcoming.neighbor[0].tile := first;
    upcoming.neighbor[1].needed := two;
    if two then
      upcoming.neighbor[1].tile := second;
    endif;
  endrule;
endruleset;

rule "last beat of the frame"
  !frame_ending & !upcoming.valid
==>
begin
  frame_ending := true;
endrule;

-- Lookahead offers any tile of the running frame, which covers every order of the flow queue
ruleset t: tile_t do
  rule "lookahead request"
    !lookahead_valid & !frame_ending & !present(t)
  ==>
  begin
    lookahead_valid := true;
    lookahead_tile := t;
  endrule;
endruleset;

-- One clock cycle

ruleset backpressure: boolean; refill_done: boolean do
  rule "clock"
    !(refill_done & queued = 0)
  ==>
  var
    match: array[neighbor_t] of boolean;
    match_slot: array[neighbor_t] of slot_t;
    compare_hit: boolean;
    pinned: slot_mask_t;
    s5_new: boolean;
    may_allocate: boolean;
    found: boolean;
    where: slot_t;
    victim_found: boolean;
    victim: slot_t;
    next_pick: pick_r;
    s6_ready: boolean;
    next_stall: boolean;
    head: slot_t;
    starting: boolean;
    s6_pending: boolean;
    s5_pending: boolean;
  begin
    -- Frame start
    starting := frame_ending & pipeline_empty();
    if starting then
      for s: slot_t do
        if slot[s].state != FREE then
          slot[s].current := !slot[s].current;
          if slot[s].age < 2 then
            slot[s].age := slot[s].age + 1;
          endif;
          if slot[s].current then
            if slot[s].state = VALID then
              release(s);
            else
              slot[s].stale := true;
            endif;
          endif;
        endif;
      endfor;
      lookahead_valid := false;
      undefine lookahead_tile;
      frame_ending := false;
    endif;

    -- Compare at S5
    compare_hit := true;
    for n: neighbor_t do
      match[n] := false;
      undefine match_slot[n];
      if stage[0].valid & stage[0].neighbor[n].needed then
        for s: slot_t do
          if holds(s, stage[0].neighbor[n].tile) then
            match[n] := true;
            match_slot[n] := s;
          endif;
        endfor;
        if !match[n] then
          compare_hit := false;
        elsif slot[match_slot[n]].state != VALID then
          compare_hit := false;
        endif;
      endif;
    endfor;

    -- Registered pins
    pinned := s5_used;
    for i: stage_t do
      if i > 0 & stage[i].valid then
        for n: neighbor_t do
          if stage[i].neighbor[n].needed & stage[i].neighbor[n].placed then
            pinned[stage[i].neighbor[n].slot] := true;
          endif;
        endfor;
      endif;
    endfor;

    -- S6 ready
    s6_ready := true;
    if stage[1].valid then
      for n: neighbor_t do
        if stage[1].neighbor[n].needed then
          if !stage[1].neighbor[n].placed then
            s6_ready := false;
          elsif slot[stage[1].neighbor[n].slot].state != VALID then
            s6_ready := false;
          endif;
        endif;
      endfor;
    endif;
    if !stall_q then
      assert s6_ready "S6 advances with a slot that is not valid";
    endif;

    -- Data checks past S6
    for i: stage_t do
      if i > 1 & stage[i].valid then
        for n: neighbor_t do
          if stage[i].neighbor[n].needed then
            assert stage[i].neighbor[n].placed "sample past S6 without a slot";
            assert slot[stage[i].neighbor[n].slot].state = VALID "sample past S6 on a slot that is not valid";
            if (i = UNIT_READ | i = SLICE_READ) & !stall_q then
              assert holds(stage[i].neighbor[n].slot, stage[i].neighbor[n].tile) "read of a slot holding another tag";
              assert slot[stage[i].neighbor[n].slot].age = 0 "read of a tile filled for an earlier frame";
            endif;
          endif;
        endfor;
      endif;
    endfor;

    -- Demand misses of this cycle, before its allocation
    s6_pending := stage[1].valid &
      exists n: neighbor_t do stage[1].neighbor[n].needed & !stage[1].neighbor[n].placed endexists;
    s5_pending := stall_q & stage[0].valid &
      exists n: neighbor_t do stage[0].neighbor[n].needed & !match[n] endexists;

    -- Allocation stage: compare the picked tile again, then take a victim.
    -- Nothing is allocated while S5 holds a sample that is not yet in the pins.
    s5_new := stage[0].valid & !s5_held;
    choose_victim(pinned, victim_found, victim);
    if pick.valid & !starting then
      found := false;
      undefine where;
      for s: slot_t do
        if holds(s, pick.tile) then
          found := true;
          where := s;
        endif;
      endfor;
      if pick.source = FROM_LOOKAHEAD then
        may_allocate := QUEUE - queued > PREFETCH_RESERVE;
      else
        may_allocate := queued < QUEUE;
        if !found & !may_allocate then
          demand_waiting := true;
        endif;
      endif;
      if !found & may_allocate & victim_found & !s5_new then
        assert pick.source != FROM_LOOKAHEAD | !demand_waiting "prefetch allocated while a demand miss waits";
        if pick.source != FROM_LOOKAHEAD then
          demand_waiting := false;
        endif;
        allocate(victim, pick.tile, pick.source = FROM_LOOKAHEAD);
        found := true;
        where := victim;
      endif;
      if pick.source = FROM_S6 & found then
        stage[1].neighbor[pick.neighbor].placed := true;
        stage[1].neighbor[pick.neighbor].slot := where;
      endif;
      if pick.source = FROM_LOOKAHEAD & (found | !may_allocate | !victim_found) then
        lookahead_valid := false;
        undefine lookahead_tile;
      endif;
    endif;

    -- Pick stage, oldest first
    undefine next_pick;
    next_pick.valid := false;
    if !starting then
      if stage[1].valid then
        for n: neighbor_t do
          if !next_pick.valid & stage[1].neighbor[n].needed & !stage[1].neighbor[n].placed &
             !(pick.valid & pick.source = FROM_S6 & pick.neighbor = n) then
            next_pick.valid := true;
            next_pick.source := FROM_S6;
            next_pick.neighbor := n;
            next_pick.tile := stage[1].neighbor[n].tile;
          endif;
        endfor;
      endif;
      if stall_q & stage[0].valid & !s6_pending then
        for n: neighbor_t do
          if !next_pick.valid & stage[0].neighbor[n].needed & !match[n] &
             !(pick.valid & pick.source = FROM_S5 & pick.neighbor = n) then
            next_pick.valid := true;
            next_pick.source := FROM_S5;
            next_pick.neighbor := n;
            next_pick.tile := stage[0].neighbor[n].tile;
          endif;
        endfor;
      endif;
      if !next_pick.valid & !s6_pending & !s5_pending & lookahead_valid &
         !(pick.valid & pick.source = FROM_LOOKAHEAD) then
        next_pick.valid := true;
        next_pick.source := FROM_LOOKAHEAD;
        next_pick.neighbor := 0;
        next_pick.tile := lookahead_tile;
      endif;
    endif;
    pick := next_pick;

    -- Stall register
    next_stall := backpressure;
    if stage[0].valid & !compare_hit then
      next_stall := true;
    endif;
    if stall_q & !s6_ready then
      next_stall := true;
    endif;

    -- Refill of the queue head ends
    if refill_done then
      head := queue[0];
      if slot[head].stale then
        release(head);
      else
        slot[head].state := VALID;
      endif;
      for e: entry_t do
        if e + 1 < queued then
          queue[e] := queue[e + 1];
          prefetched[e] := prefetched[e + 1];
        endif;
      endfor;
      undefine queue[queued - 1];
      undefine prefetched[queued - 1];
      queued := queued - 1;
    endif;

    -- Pins of the next cycle
    for s: slot_t do
      s5_used[s] := false;
    endfor;
    for n: neighbor_t do
      if match[n] then
        s5_used[match_slot[n]] := true;
      endif;
    endfor;

    -- Advance from S4 on
    if !stall_q then
      if stage[0].valid then
        for n: neighbor_t do
          if match[n] then
            touch(match_slot[n]);
          endif;
        endfor;
      endif;
      for i: stage_t do
        if i < WINDOW - 1 then
          stage[WINDOW - 1 - i] := stage[WINDOW - 2 - i];
        endif;
      endfor;
      for n: neighbor_t do
        if stage[1].valid & match[n] then
          stage[1].neighbor[n].placed := true;
          stage[1].neighbor[n].slot := match_slot[n];
        endif;
      endfor;
      if upcoming.valid & !stage[1].valid then
        stage[0] := upcoming;
        clear_sample(upcoming);
      else
        clear_sample(stage[0]);
      endif;
    endif;
    s5_held := stall_q & stage[0].valid;
    stall_q := next_stall;
  endrule;
endruleset;

-- Ownership

invariant "two slots with one tag"
  forall a: slot_t do forall b: slot_t do
    (a != b & slot[a].state != FREE & slot[b].state != FREE & !slot[a].stale & !slot[b].stale)
      -> !(slot[a].tile = slot[b].tile & slot[a].current = slot[b].current)
  endforall endforall;

invariant "pinned slot evicted or retagged"
  forall i: stage_t do forall n: neighbor_t do
    (i > 0 & stage[i].valid & stage[i].neighbor[n].needed & stage[i].neighbor[n].placed)
      -> holds(stage[i].neighbor[n].slot, stage[i].neighbor[n].tile)
  endforall endforall;

invariant "filling slot missing from the refill queue"
  forall s: slot_t do
    slot[s].state = FILLING -> exists e: entry_t do e < queued & queue[e] = s endexists
  endforall;

invariant "slot queued twice"
  forall a: entry_t do forall b: entry_t do
    (a < b & b < queued) -> queue[a] != queue[b]
  endforall endforall;

invariant "samples closer than two stages"
  forall i: 1..WINDOW-1 do
    stage[i].valid -> !stage[i - 1].valid
  endforall;

-- Progress

liveness "freeze ends" !stall_q;
liveness "frame starts" !frame_ending;

-- With a reserve that leaves room for a whole sample no demand miss waits, so the covers of a waiting
-- miss hold at once in that configuration and the invariant checks the claim instead.
invariant "demand miss waits although the reserve leaves room for a whole sample"
  PREFETCH_RESERVE >= NEIGHBORS -> !demand_waiting;

cover "demand miss waits on a full refill queue"
  PREFETCH_RESERVE >= NEIGHBORS | (demand_waiting & queued = QUEUE);

cover "demand miss waits behind a queue full of prefetches"
  PREFETCH_RESERVE >= NEIGHBORS |
  (demand_waiting & queued = QUEUE & forall e: entry_t do prefetched[e] endforall);

cover "entry freed while a demand miss waits"
  PREFETCH_RESERVE >= NEIGHBORS | (demand_waiting & queued < QUEUE);

cover "prefetch request pending while a demand miss waits"
  PREFETCH_RESERVE >= NEIGHBORS | (demand_waiting & lookahead_valid);

cover "refill queue filled by prefetch"
  queued = QUEUE - PREFETCH_RESERVE & forall e: entry_t do e >= queued | prefetched[e] endforall;

cover "sample waits on a slot that is still filling"
  stage[1].valid &
  exists n: neighbor_t do
    stage[1].neighbor[n].needed & stage[1].neighbor[n].placed & slot[stage[1].neighbor[n].slot].state = FILLING
  endexists;

cover "fill cancelled at a frame start still running"
  exists s: slot_t do slot[s].state = FILLING & slot[s].stale endexists;

invariant "demand miss waits outside a freeze"
  demand_waiting -> stall_q;
