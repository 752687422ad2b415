-- Message model of the slice's event ordering, swaps, context access and descriptor return path

const
  MUTATION: 0;

  -- mutation codes
  BUG_NONE: 0;
  BUG_R1_LEAVE_AT_FILL: 1;
  BUG_R2_MERGE_PARKED: 2;
  BUG_R8_NO_STALE: 3;
  BUG_GENERATION_BIT: 4;
  BUG_SKIP_WITHOUT_ROOM: 5;

  RING_COUNT: 2;
  ENTRY_COUNT: 1;
  INDEX_COUNT: 4;
  CREDIT_MAX: 3;
  DOORBELL_BUDGET: 3;
  COMPLETION_BUDGET: 2;
  WRITE_BUDGET: 2;
  EVENT_DEPTH: 2;
  RETURN_DEPTH: 2;
  REPLAY_DEPTH: 2;
  FETCH_DEPTH: 1;
  HANDOFF_DEPTH: 2;
  FABRIC_DEPTH: 4;
  QUEUE_MAX: 2;

type
  ring_t: scalarset(RING_COUNT);
  entry_t: 0..ENTRY_COUNT-1;
  index_t: 0..INDEX_COUNT-1;
  slot_t: 0..1;
  credit_t: 0..CREDIT_MAX;
  sequence_t: 0..DOORBELL_BUDGET;
  epoch_t: 0..WRITE_BUDGET;
  slot_state_t: enum { EMPTY, FETCHING, VALID, HANDING };
  kind_t: enum { EV_DOORBELL, EV_COMPLETION, EV_RETURN, EV_RELEASE };
  source_t: enum { FROM_EVENTS, FROM_RETURNS, FROM_RELEASES, FROM_REPLAY };

  event_t: record
    kind: kind_t;
    ring: ring_t;
    value: index_t;
    credits: 0..1;
    slot: slot_t;
    dropped: boolean;
    sequence: sequence_t;
  end;

  -- live half; the two counts are checker state that travels with the data
  live_t: record
    producer: index_t;
    consumer: index_t;
    fetch: index_t;
    handoff: index_t;
    credits: credit_t;
    state: array [slot_t] of slot_state_t;
    stale: array [slot_t] of boolean;
    doorbells: sequence_t;
    completions: sequence_t;
  end;

  queue_t: record
    count: 0..QUEUE_MAX;
    item: array [0..QUEUE_MAX-1] of event_t;
  end;

  entry_state_t: enum { FREE, RESIDENT, LEAVING };
  entry_record_t: record
    state: entry_state_t;
    ring: ring_t;
    live: live_t;
  end;

  swap_state_t: enum { SWAP_IDLE, SWAP_READING, SWAP_MERGING };
  swap_t: record
    state: swap_state_t;
    ring: ring_t;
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

  descriptor_t: record
    valid: boolean;
    index: index_t;
    epoch: epoch_t;
  end;

  fetch_request_t: record
    ring: ring_t;
    slot: slot_t;
    index: index_t;
    epoch: epoch_t;
    generation: boolean;
  end;

  handoff_request_t: record
    ring: ring_t;
    slot: slot_t;
    index: index_t;
  end;

  access_state_t: enum { ACCESS_IDLE, ACCESS_DRAIN };
  access_t: record
    state: access_state_t;
    ring: ring_t;
    write: boolean;
  end;

  reference_t: record
    producer: index_t;
    consumer: index_t;
    credits: credit_t;
    doorbells: sequence_t;
    completions: sequence_t;
    epoch: epoch_t;
  end;

var
  sram: array [ring_t] of live_t;
  cache: array [entry_t] of entry_record_t;
  swap: swap_t;
  writeback: writeback_t;
  scoreboard: array [ring_t] of scoreboard_t;
  event_queue: queue_t;
  return_queue: queue_t;
  release_pending: array [ring_t] of array [slot_t] of boolean;
  replay_queue: queue_t;
  fetch_queue: record count: 0..FETCH_DEPTH; item: array [0..FETCH_DEPTH-1] of fetch_request_t; end;
  fabric: record count: 0..FABRIC_DEPTH; item: array [0..FABRIC_DEPTH-1] of fetch_request_t; end;
  handoff_queue: record count: 0..HANDOFF_DEPTH; item: array [0..HANDOFF_DEPTH-1] of handoff_request_t; end;
  stale: array [ring_t] of array [slot_t] of boolean;
  generation: array [ring_t] of array [slot_t] of boolean;
  descriptor: array [ring_t] of array [slot_t] of descriptor_t;
  access: access_t;
  reference: array [ring_t] of reference_t;
  doorbell_budget: 0..DOORBELL_BUDGET;
  completion_budget: 0..COMPLETION_BUDGET;
  write_budget: 0..WRITE_BUDGET;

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

function next_index(i: index_t): index_t;
begin
  return (i + 1) % INDEX_COUNT;
end;

-- event effect, as the specification's ring behaviour table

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
    if l.credits + e.credits > CREDIT_MAX then
      l.credits := CREDIT_MAX;
    else
      l.credits := l.credits + e.credits;
    end;
  case EV_RETURN:
    assert l.state[e.slot] = FETCHING "return for a slot without a fetch";
    if e.dropped then
      assert l.stale[e.slot] "dropped return for a slot that is not stale";
      l.state[e.slot] := EMPTY;
      l.stale[e.slot] := false;
    else
      assert !l.stale[e.slot] "kept return for a stale slot";
      l.state[e.slot] := VALID;
    end;
  case EV_RELEASE:
    assert l.state[e.slot] = HANDING "release for a slot without a hand-off";
    l.state[e.slot] := EMPTY;
  end;
end;

function fetch_wanted(l: live_t): boolean;
begin
  return l.fetch != l.producer & l.state[l.fetch % 2] = EMPTY;
end;

function handoff_wanted(l: live_t): boolean;
begin
  return l.state[l.handoff % 2] = VALID & l.credits > 0;
end;

-- stage U and the swap merge stall until both request queues have room
function room_for(e: event_t; l: live_t): boolean;
var c: live_t;
begin
  if MUTATION = BUG_SKIP_WITHOUT_ROOM then
    return true;
  end;
  c := l;
  apply(e, c);
  return (!fetch_wanted(c) | fetch_queue.count < FETCH_DEPTH)
       & (!handoff_wanted(c) | handoff_queue.count < HANDOFF_DEPTH);
end;

procedure examine(r: ring_t; var l: live_t);
var f: fetch_request_t;
var h: handoff_request_t;
begin
  if fetch_wanted(l) & fetch_queue.count < FETCH_DEPTH then
    f.ring := r;
    f.slot := l.fetch % 2;
    f.index := l.fetch;
    f.epoch := reference[r].epoch;
    f.generation := generation[r][l.fetch % 2];
    fetch_queue.item[fetch_queue.count] := f;
    fetch_queue.count := fetch_queue.count + 1;
    l.state[l.fetch % 2] := FETCHING;
    l.fetch := next_index(l.fetch);
  end;
  if handoff_wanted(l) & handoff_queue.count < HANDOFF_DEPTH then
    h.ring := r;
    h.slot := l.handoff % 2;
    h.index := l.handoff;
    handoff_queue.item[handoff_queue.count] := h;
    handoff_queue.count := handoff_queue.count + 1;
    l.state[l.handoff % 2] := HANDING;
    l.credits := l.credits - 1;
    reference[r].credits := reference[r].credits - 1;
    l.handoff := next_index(l.handoff);
  end;
end;

procedure retire(e: event_t; var l: live_t);
begin
  if MUTATION != BUG_SKIP_WITHOUT_ROOM then
    assert room_for(e, l) "event retired without room for its fetch or hand-off";
  end;
  apply(e, l);
  examine(e.ring, l);
end;

-- cache lookup

function resident(r: ring_t): boolean;
begin
  return exists i: entry_t do cache[i].state = RESIDENT & cache[i].ring = r endexists;
end;

function entry_of(r: ring_t): entry_t;
begin
  for i: entry_t do
    if cache[i].state = RESIDENT & cache[i].ring = r then
      return i;
    end;
  end;
  error "ring is not resident";
end;

-- an entry with parked events or a swap pending is never a victim
function victim_ok(i: entry_t): boolean;
begin
  return cache[i].state = FREE
       | (cache[i].state = RESIDENT
          & scoreboard[cache[i].ring].parked = 0
          & !scoreboard[cache[i].ring].swapin);
end;

function victim_free(): boolean;
begin
  return exists i: entry_t do victim_ok(i) endexists;
end;

-- owner of the live bits when nothing is in flight
function owner_copy(r: ring_t): live_t;
begin
  if resident(r) then
    return cache[entry_of(r)].live;
  end;
  return sram[r];
end;

function releases_pending(): boolean;
begin
  return exists r: ring_t do exists s: slot_t do release_pending[r][s] endexists endexists;
end;

function quiescent(): boolean;
begin
  return event_queue.count = 0 & return_queue.count = 0 & !releases_pending()
       & replay_queue.count = 0 & swap.state = SWAP_IDLE & !writeback.valid
       & fetch_queue.count = 0 & fabric.count = 0
       & handoff_queue.count = 0 & access.state = ACCESS_IDLE;
end;

-- stage T and U for the head of one queue; a miss without a free swap or victim stays at the head

function can_take(e: event_t; source: source_t): boolean;
begin
  if source = FROM_REPLAY then
    if !resident(e.ring) then
      return false;
    end;
    return room_for(e, cache[entry_of(e.ring)].live);
  end;
  if scoreboard[e.ring].swapin | scoreboard[e.ring].parked > 0 then
    return replay_queue.count < REPLAY_DEPTH;
  end;
  if resident(e.ring) then
    return room_for(e, cache[entry_of(e.ring)].live);
  end;
  return swap.state = SWAP_IDLE & victim_free();
end;

function head_ready(q: queue_t; source: source_t): boolean;
begin
  return q.count > 0 & can_take(q.item[0], source);
end;

procedure take(e: event_t; source: source_t);
var i: entry_t;
begin
  if source = FROM_REPLAY then
    i := entry_of(e.ring);
    retire(e, cache[i].live);
    if scoreboard[e.ring].parked > 0 then
      scoreboard[e.ring].parked := scoreboard[e.ring].parked - 1;
    end;

  elsif scoreboard[e.ring].swapin | scoreboard[e.ring].parked > 0 then
    push(replay_queue, e);
    scoreboard[e.ring].parked := scoreboard[e.ring].parked + 1;

  elsif resident(e.ring) then
    i := entry_of(e.ring);
    retire(e, cache[i].live);

  else
    for v: entry_t do
      if swap.state = SWAP_IDLE & victim_ok(v) then
        swap.state := SWAP_READING;
        swap.ring := e.ring;
        swap.event := e;
        swap.victim := v;
        scoreboard[e.ring].swapin := true;
        if cache[v].state = RESIDENT then
          cache[v].state := LEAVING;
        end;
      end;
    end;
    assert swap.state = SWAP_READING "miss without a victim";
  end;
end;

function release_event(r: ring_t; s: slot_t): event_t;
var e: event_t;
begin
  e.kind := EV_RELEASE;
  e.ring := r;
  e.slot := s;
  return e;
end;

-- stage T may take any queue head or pending release that can go on, so a stalled miss holds
-- only its own queue

rule "stage T takes an event"
  head_ready(event_queue, FROM_EVENTS)
==>
var e: event_t;
begin
  e := event_queue.item[0];
  pop(event_queue);
  take(e, FROM_EVENTS);
end;

rule "stage T takes a return"
  head_ready(return_queue, FROM_RETURNS)
==>
var e: event_t;
begin
  e := return_queue.item[0];
  pop(return_queue);
  take(e, FROM_RETURNS);
end;

rule "stage T takes a replay"
  head_ready(replay_queue, FROM_REPLAY)
==>
var e: event_t;
begin
  e := replay_queue.item[0];
  pop(replay_queue);
  take(e, FROM_REPLAY);
end;

ruleset r: ring_t; s: slot_t do
  rule "stage T takes a release"
    release_pending[r][s] & can_take(release_event(r, s), FROM_RELEASES)
  ==>
  begin
    release_pending[r][s] := false;
    take(release_event(r, s), FROM_RELEASES);
  end;
end;

-- swap pipeline

rule "swap reads the incoming context"
  swap.state = SWAP_READING
==>
begin
  if writeback.valid & writeback.ring = swap.ring then
    swap.data := writeback.data;
    writeback.valid := false;
    undefine writeback.ring;
    undefine writeback.data;
  else
    swap.data := sram[swap.ring];
  end;
  swap.state := SWAP_MERGING;
end;

rule "swap merges, fills and writes the victim to the write-back register"
  swap.state = SWAP_MERGING
  & (cache[swap.victim].state = FREE | !writeback.valid)
  & room_for(swap.event, swap.data)
==>
var v: entry_t;
var r: ring_t;
begin
  v := swap.victim;
  r := swap.ring;
  retire(swap.event, swap.data);

  if MUTATION = BUG_R2_MERGE_PARKED then
    for i := 0 to QUEUE_MAX - 1 do
      if i < replay_queue.count then
        if replay_queue.item[i].ring = r & replay_queue.item[i].kind != EV_RETURN & replay_queue.item[i].kind != EV_RELEASE then
          apply(replay_queue.item[i], swap.data);
        end;
      end;
    end;
  end;

  if cache[v].state = LEAVING then
    writeback.valid := true;
    writeback.ring := cache[v].ring;
    writeback.data := cache[v].live;
  end;
  cache[v].state := RESIDENT;
  cache[v].ring := r;
  cache[v].live := swap.data;

  scoreboard[r].swapin := false;
  if MUTATION = BUG_R1_LEAVE_AT_FILL then
    scoreboard[r].parked := 0;
  end;

  swap.state := SWAP_IDLE;
  undefine swap.ring;
  undefine swap.event;
  undefine swap.victim;
  undefine swap.data;
end;

rule "write-back register writes the victim context"
  writeback.valid
==>
begin
  sram[writeback.ring] := writeback.data;
  writeback.valid := false;
  undefine writeback.ring;
  undefine writeback.data;
end;

-- descriptor fetch and return

rule "fabric takes a fetch"
  fetch_queue.count > 0
==>
begin
  fabric.item[fabric.count] := fetch_queue.item[0];
  fabric.count := fabric.count + 1;
  for i := 0 to FETCH_DEPTH - 1 do
    if i + 1 < FETCH_DEPTH then
      fetch_queue.item[i] := fetch_queue.item[i + 1];
    end;
  end;
  undefine fetch_queue.item[FETCH_DEPTH - 1];
  fetch_queue.count := fetch_queue.count - 1;
end;

-- the fabric may return outstanding fetches in any order
ruleset j: 0..FABRIC_DEPTH-1 do
  rule "fabric returns a descriptor"
    j < fabric.count & return_queue.count < RETURN_DEPTH
  ==>
  var f: fetch_request_t;
  var e: event_t;
  begin
    f := fabric.item[j];
    for i := 0 to FABRIC_DEPTH - 2 do
      if i >= j then
        fabric.item[i] := fabric.item[i + 1];
      end;
    end;
    undefine fabric.item[FABRIC_DEPTH - 1];
    fabric.count := fabric.count - 1;

    e.kind := EV_RETURN;
    e.ring := f.ring;
    e.slot := f.slot;

    if MUTATION = BUG_GENERATION_BIT then
      if f.generation = generation[f.ring][f.slot] then
        descriptor[f.ring][f.slot].valid := true;
        descriptor[f.ring][f.slot].index := f.index;
        descriptor[f.ring][f.slot].epoch := f.epoch;
        e.dropped := false;
        push(return_queue, e);
      end;
    elsif stale[f.ring][f.slot] then
      stale[f.ring][f.slot] := false;
      e.dropped := true;
      push(return_queue, e);
    else
      descriptor[f.ring][f.slot].valid := true;
      descriptor[f.ring][f.slot].index := f.index;
      descriptor[f.ring][f.slot].epoch := f.epoch;
      e.dropped := false;
      push(return_queue, e);
    end;
  end;
end;

-- hand-off reads the descriptor and releases the slot

rule "hand-off reads a descriptor and sends work"
  handoff_queue.count > 0
==>
var h: handoff_request_t;
begin
  h := handoff_queue.item[0];
  assert descriptor[h.ring][h.slot].valid "work item without a descriptor";
  assert descriptor[h.ring][h.slot].index = h.index "work item carries another index's descriptor";
  assert descriptor[h.ring][h.slot].epoch = reference[h.ring].epoch "work item carries a descriptor fetched before a context write";
  undefine descriptor[h.ring][h.slot];
  descriptor[h.ring][h.slot].valid := false;

  for i := 0 to HANDOFF_DEPTH - 1 do
    if i + 1 < HANDOFF_DEPTH then
      handoff_queue.item[i] := handoff_queue.item[i + 1];
    end;
  end;
  undefine handoff_queue.item[HANDOFF_DEPTH - 1];
  handoff_queue.count := handoff_queue.count - 1;

  assert !release_pending[h.ring][h.slot] "second release for one slot";
  release_pending[h.ring][h.slot] := true;
end;

-- doorbells and completions from the spine

ruleset r: ring_t do
  rule "doorbell accepted"
    doorbell_budget > 0 & event_queue.count < EVENT_DEPTH & access.state = ACCESS_IDLE
  ==>
  var e: event_t;
  begin
    reference[r].producer := next_index(reference[r].producer);
    reference[r].doorbells := reference[r].doorbells + 1;
    e.kind := EV_DOORBELL;
    e.ring := r;
    e.value := reference[r].producer;
    e.sequence := reference[r].doorbells;
    push(event_queue, e);
    doorbell_budget := doorbell_budget - 1;
  end;

  rule "completion accepted"
    completion_budget > 0 & event_queue.count < EVENT_DEPTH & access.state = ACCESS_IDLE
    & reference[r].credits < CREDIT_MAX
  ==>
  var e: event_t;
  begin
    reference[r].consumer := next_index(reference[r].consumer);
    reference[r].completions := reference[r].completions + 1;
    reference[r].credits := reference[r].credits + 1;
    e.kind := EV_COMPLETION;
    e.ring := r;
    e.value := reference[r].consumer;
    e.credits := 1;
    e.sequence := reference[r].completions;
    push(event_queue, e);
    completion_budget := completion_budget - 1;
  end;

  rule "context write requested"
    write_budget > 0 & access.state = ACCESS_IDLE
  ==>
  begin
    access.state := ACCESS_DRAIN;
    access.ring := r;
    access.write := true;
    write_budget := write_budget - 1;
  end;
end;

-- context access, served once the slice has drained

function drained(): boolean;
begin
  return event_queue.count = 0 & return_queue.count = 0 & !releases_pending()
       & replay_queue.count = 0 & swap.state = SWAP_IDLE & !writeback.valid & handoff_queue.count = 0;
end;

rule "context write commits"
  access.state = ACCESS_DRAIN & drained()
==>
var r: ring_t;
var l: live_t;
begin
  r := access.ring;
  l := owner_copy(r);
  assert l.doorbells = reference[r].doorbells "context write overtakes an accepted doorbell";
  assert l.completions = reference[r].completions "context write overtakes an accepted completion";
  assert l.producer = reference[r].producer & l.consumer = reference[r].consumer
       & l.credits = reference[r].credits "context before the write differs from the reference";

  -- restart the ring at index 0 with one credit
  l.producer := 0;
  l.consumer := 0;
  l.fetch := 0;
  l.handoff := 0;
  l.credits := 1;
  for s: slot_t do
    if MUTATION = BUG_R8_NO_STALE | MUTATION = BUG_GENERATION_BIT then
      l.state[s] := EMPTY;
      l.stale[s] := false;
      generation[r][s] := !generation[r][s];
    elsif l.state[s] = FETCHING then
      l.stale[s] := true;
      stale[r][s] := true;
    else
      l.state[s] := EMPTY;
    end;
    undefine descriptor[r][s];
    descriptor[r][s].valid := false;
  end;

  reference[r].producer := 0;
  reference[r].consumer := 0;
  reference[r].credits := 1;
  reference[r].epoch := reference[r].epoch + 1;

  if resident(r) then
    cache[entry_of(r)].live := l;
  else
    sram[r] := l;
  end;

  access.state := ACCESS_IDLE;
  undefine access.ring;
  undefine access.write;
end;

startstate "reset"
begin
  for r: ring_t do
    sram[r].producer := 0;
    sram[r].consumer := 0;
    sram[r].fetch := 0;
    sram[r].handoff := 0;
    sram[r].credits := 0;
    for s: slot_t do
      sram[r].state[s] := EMPTY;
      sram[r].stale[s] := false;
      stale[r][s] := false;
      release_pending[r][s] := false;
      generation[r][s] := false;
      undefine descriptor[r][s];
      descriptor[r][s].valid := false;
    end;
    sram[r].doorbells := 0;
    sram[r].completions := 0;
    scoreboard[r].swapin := false;
    scoreboard[r].parked := 0;
    reference[r].producer := 0;
    reference[r].consumer := 0;
    reference[r].credits := 0;
    reference[r].doorbells := 0;
    reference[r].completions := 0;
    reference[r].epoch := 0;
  end;
  for i: entry_t do
    cache[i].state := FREE;
    undefine cache[i].ring;
    undefine cache[i].live;
  end;
  swap.state := SWAP_IDLE;
  undefine swap.ring;
  undefine swap.event;
  undefine swap.victim;
  undefine swap.data;
  writeback.valid := false;
  undefine writeback.ring;
  undefine writeback.data;
  event_queue.count := 0;
  return_queue.count := 0;
  replay_queue.count := 0;
  undefine event_queue.item;
  undefine return_queue.item;
  undefine replay_queue.item;
  fetch_queue.count := 0;
  undefine fetch_queue.item;
  handoff_queue.count := 0;
  undefine handoff_queue.item;
  fabric.count := 0;
  undefine fabric.item;
  access.state := ACCESS_IDLE;
  undefine access.ring;
  undefine access.write;
  doorbell_budget := DOORBELL_BUDGET;
  completion_budget := COMPLETION_BUDGET;
  write_budget := WRITE_BUDGET;
end;

-- ownership: at most one live copy of a ring outside the SRAM

function copies(r: ring_t): 0..ENTRY_COUNT+2;
var n: 0..ENTRY_COUNT+2;
begin
  n := 0;
  for i: entry_t do
    if (cache[i].state = RESIDENT | cache[i].state = LEAVING) & cache[i].ring = r then
      n := n + 1;
    end;
  end;
  if writeback.valid & writeback.ring = r then
    n := n + 1;
  end;
  if swap.state = SWAP_MERGING & swap.ring = r then
    n := n + 1;
  end;
  return n;
end;

invariant "one owner of a ring's live bits"
  forall r: ring_t do copies(r) <= 1 endforall;

-- data and order at rest: the owner copy equals the sequential reference

function at_rest_ok(r: ring_t): boolean;
var l: live_t;
begin
  l := owner_copy(r);
  return l.producer = reference[r].producer
       & l.consumer = reference[r].consumer
       & l.credits = reference[r].credits
       & l.doorbells = reference[r].doorbells
       & l.completions = reference[r].completions
       & !fetch_wanted(l)
       & !handoff_wanted(l)
       & forall s: slot_t do
           l.state[s] != FETCHING & l.state[s] != HANDING
           & !l.stale[s] & !stale[r][s]
           & (l.state[s] = VALID ->
                descriptor[r][s].valid & descriptor[r][s].epoch = reference[r].epoch
                & descriptor[r][s].index % 2 = s)
         endforall;
end;

invariant "context at rest equals the reference"
  quiescent() -> forall r: ring_t do at_rest_ok(r) endforall;

-- Every rule moves the state forward on a finite budget, so the state graph has no cycle and a
-- state with no enabled rule is the only way the slice can fail to drain.
rule "slice at rest"
  quiescent()
==>
begin
end;
