-- Cycle model of the slice pipeline: stage T, stage U, swap pipeline, scoreboard, replay queue and write-back register

const
  MUTATION: 0;

  -- mutation codes
  BUG_NONE: 0;
  BUG_R1_LEAVE_AT_FILL: 1;
  BUG_R2_MERGE_PARKED: 2;
  BUG_NO_FORWARD: 3;
  BUG_MISS_ON_LEAVING: 4;

  RING_COUNT: 3;
  ENTRY_COUNT: 2;
  INDEX_COUNT: 4;
  DOORBELL_BUDGET: 5;
  COMPLETION_BUDGET: 3;
  EVENT_DEPTH: 3;
  REPLAY_DEPTH: 3;
  QUEUE_MAX: 3;

type
  ring_t: scalarset(RING_COUNT);
  entry_t: 0..ENTRY_COUNT-1;
  index_t: 0..INDEX_COUNT-1;
  sequence_t: 0..DOORBELL_BUDGET;
  credit_t: 0..COMPLETION_BUDGET;
  kind_t: enum { EV_DOORBELL, EV_COMPLETION };
  input_t: enum { IN_NONE, IN_DOORBELL, IN_COMPLETION };

  event_t: record
    kind: kind_t;
    ring: ring_t;
    value: index_t;
    sequence: sequence_t;
  end;

  -- live bits this model needs, with checker counts that travel with the data
  live_t: record
    producer: index_t;
    consumer: index_t;
    credits: credit_t;
    doorbells: sequence_t;
    completions: sequence_t;
  end;

  queue_t: record
    count: 0..QUEUE_MAX;
    item: array [0..QUEUE_MAX-1] of event_t;
  end;

  -- LEAVING: chosen as victim, data still here; RESERVED: a free entry chosen for a fill
  entry_state_t: enum { FREE, RESIDENT, LEAVING, RESERVED };
  entry_record_t: record
    state: entry_state_t;
    ring: ring_t;
    live: live_t;
  end;

  stage_u_t: record
    valid: boolean;
    event: event_t;
    entry: entry_t;
    data: live_t;
    forward: boolean;
  end;

  swap_stage_t: record
    valid: boolean;
    event: event_t;
    victim: entry_t;
    data: live_t;
  end;

  writeback_t: record
    valid: boolean;
    ring: ring_t;
    data: live_t;
  end;

  scoreboard_t: record
    swapin: boolean;
    parked: 0..REPLAY_DEPTH;
  end;

  slice_t: record
    sram: array [ring_t] of live_t;
    cache: array [entry_t] of entry_record_t;
    events: queue_t;
    replay: queue_t;
    stage_u: stage_u_t;
    forward: live_t;
    swap_read: swap_stage_t;
    swap_merge: swap_stage_t;
    writeback: writeback_t;
    scoreboard: array [ring_t] of scoreboard_t;
  end;

  reference_t: record
    producer: index_t;
    consumer: index_t;
    credits: credit_t;
    doorbells: sequence_t;
    completions: sequence_t;
  end;

var
  slice: slice_t;
  reference: array [ring_t] of reference_t;
  doorbell_budget: 0..DOORBELL_BUDGET;
  completion_budget: 0..COMPLETION_BUDGET;

-- queue helpers

procedure push(var q: queue_t; e: event_t);
begin
  q.item[q.count] := e;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i := 0 to QUEUE_MAX - 2 do
    q.item[i] := q.item[i + 1];
  end;
  undefine q.item[QUEUE_MAX - 1];
  q.count := q.count - 1;
end;

procedure apply(e: event_t; var l: live_t);
begin
  switch e.kind
  case EV_DOORBELL:
    assert e.sequence = l.doorbells + 1 "doorbell applied out of order or twice";
    l.doorbells := e.sequence;
    l.producer := e.value;
  case EV_COMPLETION:
    assert e.sequence = l.completions + 1 "completion applied out of order or twice";
    l.completions := e.sequence;
    l.consumer := e.value;
    l.credits := l.credits + 1;
  end;
end;

-- tag match

function resident(s: slice_t; r: ring_t): boolean;
begin
  return exists i: entry_t do s.cache[i].state = RESIDENT & s.cache[i].ring = r endexists;
end;

function entry_of(s: slice_t; r: ring_t): entry_t;
begin
  for i: entry_t do
    if s.cache[i].state = RESIDENT & s.cache[i].ring = r then
      return i;
    end;
  end;
  error "ring is not resident";
end;

-- an entry with an event in stage U, parked events or a swap pending is never a victim;
-- the event in stage T is the miss itself
function victim_ok(s: slice_t; i: entry_t): boolean;
begin
  if s.cache[i].state = FREE then
    return true;
  end;
  if s.cache[i].state != RESIDENT then
    return false;
  end;
  return s.scoreboard[s.cache[i].ring].parked = 0
       & !s.scoreboard[s.cache[i].ring].swapin
       & !(s.stage_u.valid & s.stage_u.entry = i);
end;

-- a victim's live bits stay in its entry until the fill moves them to the write-back register
function leaving(s: slice_t; r: ring_t): boolean;
begin
  return exists i: entry_t do s.cache[i].state = LEAVING & s.cache[i].ring = r endexists;
end;

function head_can_go(s: slice_t; read_frees: boolean): boolean;
var e: event_t;
begin
  if s.events.count = 0 then
    return false;
  end;
  e := s.events.item[0];
  if s.scoreboard[e.ring].swapin | s.scoreboard[e.ring].parked > 0 then
    return s.replay.count < REPLAY_DEPTH;
  end;
  if resident(s, e.ring) then
    return true;
  end;
  return (!s.swap_read.valid | read_frees)
       & (!leaving(s, e.ring) | MUTATION = BUG_MISS_ON_LEAVING)
       & exists i: entry_t do victim_ok(s, i) endexists;
end;

function quiescent(s: slice_t): boolean;
begin
  return s.events.count = 0 & s.replay.count = 0 & !s.stage_u.valid
       & !s.swap_read.valid & !s.swap_merge.valid & !s.writeback.valid;
end;

function owner_copy(s: slice_t; r: ring_t): live_t;
begin
  if resident(s, r) then
    return s.cache[entry_of(s, r)].live;
  end;
  return s.sram[r];
end;

-- one clock cycle: every stage reads the state before the edge and writes the state after it

procedure clock(input: input_t; r_in: ring_t; replay_first: boolean);
var now: slice_t;
var e: event_t;
var l: live_t;
var v: entry_t;
var found: boolean;
var from_replay: boolean;
var port_busy: boolean;
var merge_done: boolean;
var read_moves: boolean;
var y: ring_t;
begin
  now := slice;

  -- One context SRAM port. The swap read takes it unless a merge is waiting for the write-back
  -- register, which then writes first; otherwise the read and the register wait for each other.
  read_moves := now.swap_read.valid & (!now.swap_merge.valid | !now.writeback.valid);
  port_busy := read_moves;

  -- write-back register to SRAM
  if now.writeback.valid & !port_busy then
    slice.sram[now.writeback.ring] := now.writeback.data;
    slice.writeback.valid := false;
    undefine slice.writeback.ring;
    undefine slice.writeback.data;
  end;

  -- swap merge and fill; the victim moves to the write-back register, which must be free by the edge
  merge_done := false;
  if now.swap_merge.valid & (!now.writeback.valid | !port_busy) then
    merge_done := true;
    e := now.swap_merge.event;
    v := now.swap_merge.victim;
    l := now.swap_merge.data;
    apply(e, l);

    if MUTATION = BUG_R2_MERGE_PARKED then
      for i := 0 to QUEUE_MAX - 1 do
        if i < now.replay.count then
          if now.replay.item[i].ring = e.ring then
            apply(now.replay.item[i], l);
          end;
        end;
      end;
    end;

    if now.cache[v].state = LEAVING then
      slice.writeback.valid := true;
      slice.writeback.ring := now.cache[v].ring;
      slice.writeback.data := now.cache[v].live;
    else
      assert now.cache[v].state = RESERVED "fill into an entry that was not chosen";
    end;
    slice.cache[v].state := RESIDENT;
    slice.cache[v].ring := e.ring;
    slice.cache[v].live := l;
    slice.scoreboard[e.ring].swapin := false;
    if MUTATION = BUG_R1_LEAVE_AT_FILL then
      slice.scoreboard[e.ring].parked := 0;
    end;
    slice.swap_merge.valid := false;
    undefine slice.swap_merge.event;
    undefine slice.swap_merge.victim;
    undefine slice.swap_merge.data;
  end;

  -- swap read: a ring still in the write-back register is taken from there, and that write is dropped
  if read_moves then
    assert !now.swap_merge.valid | merge_done "swap read overtakes the merge";
    e := now.swap_read.event;
    slice.swap_merge.valid := true;
    slice.swap_merge.event := e;
    slice.swap_merge.victim := now.swap_read.victim;
    if now.writeback.valid & now.writeback.ring = e.ring then
      slice.swap_merge.data := now.writeback.data;
      slice.writeback.valid := false;
      undefine slice.writeback.ring;
      undefine slice.writeback.data;
    else
      slice.swap_merge.data := now.sram[e.ring];
    end;
    slice.swap_read.valid := false;
    undefine slice.swap_read.event;
    undefine slice.swap_read.victim;
    undefine slice.swap_read.data;
  end;

  -- stage U: apply to the entry data read in T, or to the previous result when T chose forwarding
  if now.stage_u.valid then
    e := now.stage_u.event;
    if now.stage_u.forward & MUTATION != BUG_NO_FORWARD then
      l := now.forward;
    else
      l := now.stage_u.data;
    end;
    apply(e, l);
    assert now.cache[now.stage_u.entry].state = RESIDENT
         & now.cache[now.stage_u.entry].ring = e.ring "stage U writes an entry that changed owner";
    slice.cache[now.stage_u.entry].live := l;
    slice.forward := l;
    slice.stage_u.valid := false;
    undefine slice.stage_u.event;
    undefine slice.stage_u.entry;
    undefine slice.stage_u.data;
    undefine slice.stage_u.forward;
  else
    undefine slice.forward;
  end;

  -- Stage T takes a replay whose ring is resident or the event queue head (empty bypass). When
  -- both can go the choice is left open, so the checks hold for any such arbitration; a head that
  -- would stall never blocks a ready replay, whose ring may be the only possible victim.
  found := false;
  from_replay := false;
  if now.replay.count > 0 then
    if resident(now, now.replay.item[0].ring) & (replay_first | !head_can_go(now, read_moves)) then
      found := true;
      from_replay := true;
      e := now.replay.item[0];
    end;
  end;
  if !found & now.events.count > 0 then
    found := true;
    e := now.events.item[0];
  end;

  if found then
    if !from_replay & (now.scoreboard[e.ring].swapin | now.scoreboard[e.ring].parked > 0) then
      -- park behind the swap or the earlier parked events
      if slice.replay.count < REPLAY_DEPTH then
        pop(slice.events);
        push(slice.replay, e);
        slice.scoreboard[e.ring].parked := slice.scoreboard[e.ring].parked + 1;
      end;

    elsif resident(now, e.ring) then
      v := entry_of(now, e.ring);
      slice.stage_u.valid := true;
      slice.stage_u.event := e;
      slice.stage_u.entry := v;
      slice.stage_u.data := now.cache[v].live;
      slice.stage_u.forward := now.stage_u.valid & now.stage_u.entry = v;
      if from_replay then
        pop(slice.replay);
        if slice.scoreboard[e.ring].parked > 0 then
          slice.scoreboard[e.ring].parked := slice.scoreboard[e.ring].parked - 1;
        end;
      else
        pop(slice.events);
      end;

    else
      -- miss: start a swap when the read stage frees at this edge and a victim exists; a ring that
      -- is itself a victim waits for its fill, because its data is then in no readable place
      assert !from_replay "replay of a ring that is not resident";
      if (!now.swap_read.valid | read_moves)
         & (!leaving(now, e.ring) | MUTATION = BUG_MISS_ON_LEAVING) then
        for i: entry_t do
          if !slice.swap_read.valid & victim_ok(now, i) then
            slice.swap_read.valid := true;
            slice.swap_read.event := e;
            slice.swap_read.victim := i;
            slice.scoreboard[e.ring].swapin := true;
            if now.cache[i].state = RESIDENT then
              slice.cache[i].state := LEAVING;
            else
              slice.cache[i].state := RESERVED;
            end;
          end;
        end;
        if slice.swap_read.valid then
          pop(slice.events);
        end;
      end;
    end;
  end;

  -- event input; ev_ready is the queue's room before the edge
  if input = IN_DOORBELL then
    reference[r_in].producer := (reference[r_in].producer + 1) % INDEX_COUNT;
    reference[r_in].doorbells := reference[r_in].doorbells + 1;
    e.kind := EV_DOORBELL;
    e.ring := r_in;
    e.value := reference[r_in].producer;
    e.sequence := reference[r_in].doorbells;
    push(slice.events, e);
    doorbell_budget := doorbell_budget - 1;
  elsif input = IN_COMPLETION then
    reference[r_in].consumer := (reference[r_in].consumer + 1) % INDEX_COUNT;
    reference[r_in].completions := reference[r_in].completions + 1;
    reference[r_in].credits := reference[r_in].credits + 1;
    e.kind := EV_COMPLETION;
    e.ring := r_in;
    e.value := reference[r_in].consumer;
    e.sequence := reference[r_in].completions;
    push(slice.events, e);
    completion_budget := completion_budget - 1;
  end;

  assert quiescent(slice) | slice != now | input != IN_NONE "no progress: the slice is deadlocked";
end;

ruleset replay_first: boolean do
  ruleset r: ring_t do
    rule "cycle, doorbell offered"
      doorbell_budget > 0 & slice.events.count < EVENT_DEPTH
    ==>
    begin
      clock(IN_DOORBELL, r, replay_first);
    end;

    rule "cycle, completion offered"
      completion_budget > 0 & slice.events.count < EVENT_DEPTH
    ==>
    begin
      clock(IN_COMPLETION, r, replay_first);
    end;
  end;

  rule "cycle, no event"
    !quiescent(slice)
  ==>
  var r: ring_t;
  begin
    undefine r;
    clock(IN_NONE, r, replay_first);
  end;
end;

startstate "reset"
begin
  for r: ring_t do
    slice.sram[r].producer := 0;
    slice.sram[r].consumer := 0;
    slice.sram[r].credits := 0;
    slice.sram[r].doorbells := 0;
    slice.sram[r].completions := 0;
    slice.scoreboard[r].swapin := false;
    slice.scoreboard[r].parked := 0;
    reference[r].producer := 0;
    reference[r].consumer := 0;
    reference[r].credits := 0;
    reference[r].doorbells := 0;
    reference[r].completions := 0;
  end;
  for i: entry_t do
    slice.cache[i].state := FREE;
    undefine slice.cache[i].ring;
    undefine slice.cache[i].live;
  end;
  slice.events.count := 0;
  undefine slice.events.item;
  slice.replay.count := 0;
  undefine slice.replay.item;
  slice.stage_u.valid := false;
  undefine slice.stage_u.event;
  undefine slice.stage_u.entry;
  undefine slice.stage_u.data;
  undefine slice.stage_u.forward;
  undefine slice.forward;
  slice.swap_read.valid := false;
  undefine slice.swap_read.event;
  undefine slice.swap_read.victim;
  undefine slice.swap_read.data;
  slice.swap_merge.valid := false;
  undefine slice.swap_merge.event;
  undefine slice.swap_merge.victim;
  undefine slice.swap_merge.data;
  slice.writeback.valid := false;
  undefine slice.writeback.ring;
  undefine slice.writeback.data;
  doorbell_budget := DOORBELL_BUDGET;
  completion_budget := COMPLETION_BUDGET;
end;

-- ownership: at most one live copy of a ring outside the SRAM

function copies(r: ring_t): 0..ENTRY_COUNT+2;
var n: 0..ENTRY_COUNT+2;
begin
  n := 0;
  for i: entry_t do
    if (slice.cache[i].state = RESIDENT | slice.cache[i].state = LEAVING) & slice.cache[i].ring = r then
      n := n + 1;
    end;
  end;
  if slice.writeback.valid & slice.writeback.ring = r then
    n := n + 1;
  end;
  if slice.swap_merge.valid then
    if slice.swap_merge.event.ring = r then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "one owner of a ring's live bits"
  forall r: ring_t do copies(r) <= 1 endforall;

-- data and order at rest

function at_rest_ok(r: ring_t): boolean;
var l: live_t;
begin
  l := owner_copy(slice, r);
  return l.producer = reference[r].producer
       & l.consumer = reference[r].consumer
       & l.credits = reference[r].credits
       & l.doorbells = reference[r].doorbells
       & l.completions = reference[r].completions;
end;

invariant "context at rest equals the reference"
  quiescent(slice) -> forall r: ring_t do at_rest_ok(r) endforall;

rule "slice at rest"
  quiescent(slice) & doorbell_budget = 0 & completion_budget = 0
==>
begin
end;
