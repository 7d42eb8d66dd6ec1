-- Refill messages between the tile-cache controller, the refill read port and the partitions' write buffers

const
  SLOTS: 2;
  QUEUE: 2;
  OUTSTANDING: 2;         -- bursts in flight on the read port
  BURSTS: 4;              -- per tile: backward flow, features, confidence, features
  VALID_DELAY: 4;         -- cycles from the last feature strobe to the slot turning valid

type
  slot_t: scalarset(SLOTS);
  entry_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  flight_t: 0..OUTSTANDING-1;
  flight_count_t: 0..OUTSTANDING;
  burst_t: 0..BURSTS-1;
  issued_t: 0..BURSTS;
  beat_t: 0..1;
  slice_t: 0..1;
  location_t: 0..7;       -- unit: 0-1 backward flow, 2-3 confidence; slice k: 4+2k, 5+2k
  slot_state_t: enum { FREE, FILLING, VALID };

  request_r: record
    slot: slot_t;
    fill: boolean;        -- fill number of the slot when requested (data identity)
    burst: burst_t;
  end;

  beat_r: record
    valid: boolean;
    slot: slot_t;
    fill: boolean;
    location: location_t;
    writes: 1..2;
    held: boolean;        -- slice buffer only: a read held the write back
  end;

  slot_r: record
    state: slot_state_t;
    stale: boolean;
    written: array[location_t] of boolean;
  end;

  entry_r: record
    slot: slot_t;
    issued: issued_t;
  end;

var
  slot: array[slot_t] of slot_r;
  fill: array[slot_t] of boolean;               -- not reset: tells one fill's data from the next
  queue: array[entry_t] of entry_r;
  queued: queue_count_t;

  -- controller's record of bursts in flight, and the read port's own
  expected: array[flight_t] of request_r;
  expected_count: flight_count_t;
  beat: beat_t;
  response_burst: burst_t;                      -- burst of the next read data beat, in tile order
  rready: boolean;                              -- a register at the port
  port: array[flight_t] of request_r;
  port_count: flight_count_t;

  slice_strobe: array[slice_t] of beat_r;       -- tile-cache output register, one cycle; even pixel
  slice_odd: array[slice_t] of beat_r;          -- odd pixel, one cycle after the strobe
  slice_buffer: array[slice_t] of beat_r;
  unit_beat: beat_r;                            -- tile-cache output register, held until taken
  unit_staging: beat_r;
  last_read: array[0..2] of boolean;            -- slices 0 and 1, unit

  timer: 0..VALID_DELAY;

-- Burst table

function unit_burst(b: burst_t): boolean;
begin
  return b = 0 | b = 2;
end;

function burst_length(b: burst_t): 1..2;
begin
  if b = 2 then
    return 1;
  endif;
  return 2;
end;

-- Helpers

procedure clear_beat(var x: beat_r);
begin
  undefine x;
  x.valid := false;
end;

procedure land(x: beat_r);
begin
  assert slot[x.slot].state = FILLING "refill write to a slot that is not filling";
  assert fill[x.slot] = x.fill "refill write carries data of another fill";
  slot[x.slot].written[x.location] := true;
end;

procedure release(s: slot_t);
begin
  undefine slot[s];
  slot[s].state := FREE;
  slot[s].stale := false;
end;

procedure clear_all();
begin
  for s: slot_t do
    release(s);
  endfor;
  undefine queue;
  queued := 0;
  undefine expected;
  expected_count := 0;
  beat := 0;
  response_burst := 0;
  rready := false;
  undefine port;
  port_count := 0;
  for k: slice_t do
    clear_beat(slice_strobe[k]);
    clear_beat(slice_odd[k]);
    clear_beat(slice_buffer[k]);
  endfor;
  clear_beat(unit_beat);
  clear_beat(unit_staging);
  for p: 0..2 do
    last_read[p] := false;
  endfor;
  timer := 0;
end;

startstate
  clear_all();
  for s: slot_t do
    fill[s] := false;
  endfor;
endstartstate;

-- Controller decisions taken between cycles

ruleset s: slot_t do
  rule "allocate"
    slot[s].state != FILLING & queued < QUEUE
  ==>
  begin
    fill[s] := !fill[s];
    slot[s].state := FILLING;
    slot[s].stale := false;
    for l: location_t do
      slot[s].written[l] := false;
    endfor;
    queue[queued].slot := s;
    queue[queued].issued := 0;
    queued := queued + 1;
  endrule;

  rule "frame start cancels a fill"
    slot[s].state = FILLING & !slot[s].stale
  ==>
  begin
    slot[s].stale := true;
  endrule;

  rule "evict"
    slot[s].state = VALID
  ==>
  begin
    release(s);
  endrule;
endruleset;

-- rst_n resets the controller, the partitions and the NoC's refill port together
rule "reset"
  queued > 0 | port_count > 0
==>
begin
  clear_all();
endrule;

-- One clock cycle

ruleset arready: boolean; rvalid: boolean; read0: boolean; read1: boolean; read_unit: boolean do
  rule "clock"
    !(read0 & last_read[0]) & !(read1 & last_read[1]) & !(read_unit & last_read[2]) &
    !(rvalid & port_count = 0)
  ==>
  var
    read: array[0..2] of boolean;
    unit_ready: boolean;
    unit_taken: boolean;
    next_strobe: array[slice_t] of beat_r;
    next_unit: beat_r;
    kind_unit: boolean;
    request: request_r;
    head: slot_t;
    next_entry: 0..QUEUE;
    last_feature: boolean;
  begin
    read[0] := read0;
    read[1] := read1;
    read[2] := read_unit;

    -- Slice write buffers
    -- A slice takes the even pixel with the strobe and the odd pixel in the next cycle, and writes the
    -- buffered beat from the cycle after that in the first cycle without a read.
    for k: slice_t do
      if slice_buffer[k].valid & !read[k] then
        land(slice_buffer[k]);
        clear_beat(slice_buffer[k]);
      elsif slice_buffer[k].valid then
        slice_buffer[k].held := true;
      endif;
      if slice_strobe[k].valid then
        assert !slice_buffer[k].valid "even pixel of a waiting slice write overwritten";
      endif;
      if slice_odd[k].valid then
        assert !slice_buffer[k].valid "slice write buffer overflow";
        slice_buffer[k] := slice_odd[k];
        slice_buffer[k].held := false;
      endif;
      slice_odd[k] := slice_strobe[k];
    endfor;

    -- Unit staging buffer
    unit_ready := !unit_staging.valid;
    if unit_staging.valid & !read[2] then
      land(unit_staging);
      if unit_staging.writes = 2 then
        unit_staging.writes := 1;
        unit_staging.location := unit_staging.location + 1;
      else
        clear_beat(unit_staging);
      endif;
    endif;
    unit_taken := unit_beat.valid & unit_ready;
    if unit_taken then
      unit_staging := unit_beat;
    endif;

    -- The slot turns valid once the unit's staging buffer is empty. Every unit beat of a tile comes before
    -- its last feature burst, so by then none of them is still waiting.
    if timer = 1 & unit_ready then
      head := queue[0].slot;
      if slot[head].stale then
        release(head);
      else
        assert forall l: location_t do slot[head].written[l] endforall "slot valid before all refill writes landed";
        slot[head].state := VALID;
      endif;
      for e: entry_t do
        if e + 1 < queued then
          queue[e] := queue[e + 1];
        endif;
      endfor;
      undefine queue[queued - 1];
      queued := queued - 1;
      timer := 0;
    elsif timer > 1 then
      timer := timer - 1;
    endif;

    -- R channel
    for k: slice_t do
      clear_beat(next_strobe[k]);
    endfor;
    clear_beat(next_unit);
    last_feature := false;
    if rvalid & rready then
      assert expected_count > 0 "read data with no read outstanding";
      assert port[0] = expected[0] "read data of another request";
      assert expected[0].burst = response_burst "read data out of burst order";
      kind_unit := unit_burst(expected[0].burst);
      request := expected[0];
      if kind_unit then
        next_unit.valid := true;
        next_unit.slot := request.slot;
        next_unit.fill := request.fill;
        if request.burst = 0 then
          next_unit.location := beat;
          next_unit.writes := 1;
        else
          next_unit.location := 2;
          next_unit.writes := 2;
        endif;
      else
        next_strobe[beat].valid := true;
        next_strobe[beat].slot := request.slot;
        next_strobe[beat].fill := request.fill;
        next_strobe[beat].writes := 1;
        if request.burst = 1 then
          next_strobe[beat].location := 4 + 2 * beat;
        else
          next_strobe[beat].location := 5 + 2 * beat;
        endif;
        last_feature := request.burst = BURSTS - 1 & beat = 1;
      endif;
      if beat + 1 = burst_length(request.burst) then
        for f: flight_t do
          if f + 1 < expected_count then
            expected[f] := expected[f + 1];
            port[f] := port[f + 1];
          endif;
        endfor;
        undefine expected[expected_count - 1];
        undefine port[port_count - 1];
        expected_count := expected_count - 1;
        port_count := port_count - 1;
        beat := 0;
        if response_burst = BURSTS - 1 then
          response_burst := 0;
        else
          response_burst := response_burst + 1;
        endif;
      else
        beat := beat + 1;
      endif;
    endif;

    -- AR channel
    next_entry := QUEUE;
    for e: entry_t do
      if next_entry = QUEUE & e < queued then
        if queue[e].issued < BURSTS then
          next_entry := e;
        endif;
      endif;
    endfor;
    if arready & next_entry < QUEUE & expected_count < OUTSTANDING then
      request.slot := queue[next_entry].slot;
      request.fill := fill[request.slot];
      request.burst := queue[next_entry].issued;
      expected[expected_count] := request;
      port[port_count] := request;
      expected_count := expected_count + 1;
      port_count := port_count + 1;
      queue[next_entry].issued := queue[next_entry].issued + 1;
    endif;

    -- Registers at the end of the cycle
    for k: slice_t do
      slice_strobe[k] := next_strobe[k];
    endfor;
    if next_unit.valid then
      assert !unit_beat.valid | unit_taken "unit refill register overflow";
      unit_beat := next_unit;
    elsif unit_taken then
      clear_beat(unit_beat);
    endif;
    rready := !(unit_beat.valid & unit_burst(response_burst));
    if last_feature then
      assert timer = 0 "valid timer restarted while running";
      timer := VALID_DELAY;
    endif;
    for p: 0..2 do
      last_read[p] := read[p];
    endfor;
  endrule;
endruleset;

-- Ownership and order

invariant "slot queued twice"
  forall a: entry_t do forall b: entry_t do
    (a < b & b < queued) -> queue[a].slot != queue[b].slot
  endforall endforall;

invariant "filling slot without a queue entry"
  forall s: slot_t do
    slot[s].state = FILLING -> exists e: entry_t do e < queued & queue[e].slot = s endexists
  endforall;

invariant "controller and read port disagree on the bursts in flight"
  expected_count = port_count;

-- Progress

liveness "refill queue drains" queued = 0;

-- Collisions reached

cover "refill write waits behind a read" exists k: slice_t do slice_buffer[k].valid & slice_buffer[k].held endexists;
cover "unit beat waits for the staging buffer" unit_beat.valid & unit_staging.valid;
cover "bursts of two tiles in flight" expected_count = 2 & expected[0].slot != expected[1].slot;
cover "cancelled fill still running" exists s: slot_t do slot[s].state = FILLING & slot[s].stale endexists;
