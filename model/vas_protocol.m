const
  QUADS: 2;
  VERTICES: 2;
  WAYS: 1;
  ENTRIES: 2;
  TILE_SLOTS: 2;
  SEQS: 4;
  LAUNCH_DEPTH: 1;
  PARK_DEPTH: 2;
  WAKE_DEPTH: 1;
  ATTR_DEPTH: 2;
  WAKE_REGISTERS: 2;

  -- proposed rules, 0 leaves one out
  PARK_RESTAMPS: 1;
  NEWEST_STAMP: 1;
  CREDIT_AFTER_BANK: 1;
  STRAY_AT_DELIVERY: 1;
  WRITTEN_IS_STRAY: 1;

  -- stated rules, 0 leaves one out
  WALK_IN_CLOSE_ORDER: 1;

  -- a reference reaches its check before TILE_SLOTS more tiles retire
  AGE_LIMIT: 1;

type
  quad_t: scalarset(QUADS);
  entry_t: scalarset(ENTRIES);
  register_t: scalarset(WAKE_REGISTERS);
  register_count_t: 0..WAKE_REGISTERS;
  vertex_t: 0..VERTICES-1;
  data_t: 0..VERTICES;
  way_t: 0..WAYS-1;
  way_search_t: 0..WAYS;
  seq_t: 0..SEQS-1;
  tile_t: 0..TILE_SLOTS-1;
  quad_count_t: 0..QUADS;
  quad_index_t: 0..QUADS-1;

  quad_state_t: enum { Q_IDLE, Q_QUEUED, Q_PARKED };
  quad_rec: record
    state: quad_state_t;
    vertex: vertex_t;
    seq: seq_t;
    -- entry and park index, for the order checks
    entry: entry_t;
    order: quad_index_t;
  end;

  slot_state_t: enum { S_FREE, S_INFLIGHT, S_SHADED };
  slot_rec: record
    state: slot_state_t;
    tag: vertex_t;
    data: data_t;
    count: quad_count_t;
    stamp: seq_t;
    retired: boolean;
    -- open tiles that referenced the vertex, for the checks only
    users: array [tile_t] of boolean;
  end;

  entry_state_t: enum { E_FREE, E_ACTIVE, E_DRAINING };
  entry_rec: record
    state: entry_state_t;
    key: vertex_t;
    has_slot: boolean;
    way: way_t;
    parked: quad_count_t;
    woken: quad_count_t;
  end;

  launch_msg: record
    key: vertex_t;
    entry: entry_t;
  end;

  attr_msg: record
    entry: entry_t;
    data: data_t;
  end;

  park_msg: record
    close: boolean;
    entry: entry_t;
    quad: quad_t;
  end;

  wake_msg: record
    quad: quad_t;
    last: boolean;
  end;

  wake_register_rec: record
    valid: boolean;
    entry: entry_t;
    data: data_t;
  end;

  list_rec: record
    length: quad_count_t;
    quads: array [quad_index_t] of quad_t;
    closed: boolean;
  end;

var
  -- front end
  quads: array [quad_t] of quad_rec;
  requests: array [quad_index_t] of quad_t;
  request_count: quad_count_t;

  -- bank
  slots: array [way_t] of slot_rec;
  entries: array [entry_t] of entry_rec;
  bank_retire_pointer: seq_t;
  wake_registers: array [register_t] of wake_register_rec;
  -- bubbles still to pass cycle 4, and walks, both oldest first
  bubbles: array [0..WAKE_REGISTERS-1] of register_t;
  bubble_count: register_count_t;
  walks: array [0..WAKE_REGISTERS-1] of register_t;
  walk_count: register_count_t;
  wake_queue: array [0..WAKE_DEPTH-1] of wake_msg;
  wake_count: 0..WAKE_DEPTH;

  -- vas_park
  launch_queue: array [0..LAUNCH_DEPTH-1] of launch_msg;
  launch_count: 0..LAUNCH_DEPTH;
  park_queue: array [0..PARK_DEPTH-1] of park_msg;
  park_count: 0..PARK_DEPTH;
  lists: array [entry_t] of list_rec;
  attr_buffer: array [0..ATTR_DEPTH-1] of attr_msg;
  attr_count: 0..ATTR_DEPTH;
  -- closed lists in close order, writes outstanding at the bank, and
  -- attr_done pulses on their way
  close_order: array [0..WAKE_REGISTERS-1] of entry_t;
  close_count: register_count_t;
  outstanding: 0..WAKE_REGISTERS+1;
  attr_done: 0..WAKE_REGISTERS+1;

  -- shader cores
  shading: array [entry_t] of boolean;
  shading_key: array [entry_t] of vertex_t;

  -- tile scheduler and eviction coordinator
  issue_pointer: seq_t;
  retire_pointer: seq_t;
  closed: array [tile_t] of boolean;
  retire_valid: boolean;
  retire_seq: seq_t;

function age(seq: seq_t; base: seq_t): seq_t;
begin
  return (seq + SEQS - base) % SEQS;
end;

function tile_open(seq: seq_t): boolean;
begin
  return age(seq, retire_pointer) < age(issue_pointer, retire_pointer);
end;

function bank_retired(seq: seq_t): boolean;
begin
  return age(seq, bank_retire_pointer) >= SEQS - TILE_SLOTS;
end;

function hit_exists(key: vertex_t): boolean;
begin
  return exists w: way_t do slots[w].state = S_SHADED & slots[w].tag = key endexists;
end;

function match_exists(key: vertex_t): boolean;
begin
  return exists e: entry_t do entries[e].state = E_ACTIVE & entries[e].key = key endexists;
end;

function allocatable_way(): way_search_t;
begin
  for w: way_t do
    if slots[w].state = S_FREE
       | (slots[w].state = S_SHADED & slots[w].count = 0 & slots[w].retired) then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function written(e: entry_t): boolean;
begin
  return exists i: 0..WAKE_REGISTERS-1 do
           i < bubble_count & wake_registers[bubbles[i]].entry = e
         endexists;
end;

-- the bank's side of an attribute write: a free wake register and a bubble,
-- or a stray that is dropped at once
procedure deliver(e: entry_t; data: data_t; r: register_t);
begin
  assert !wake_registers[r].valid "attribute write while every wake register is busy";
  if entries[e].state = E_ACTIVE & !(WRITTEN_IS_STRAY = 1 & written(e)) then
    wake_registers[r].valid := true;
    wake_registers[r].entry := e;
    wake_registers[r].data := data;
    bubbles[bubble_count] := r;
    bubble_count := bubble_count + 1;
  else
    cover "stray for an entry whose write is taken"
      WAKE_REGISTERS = 1 | entries[e].state = E_ACTIVE;
    assert data = VERTICES "genuine return dropped as a stray";
    attr_done := attr_done + 1;
  endif;
end;

function park_may_send(): boolean;
begin
  return outstanding < WAKE_REGISTERS;
end;

function busy_registers(): register_count_t;
var count: register_count_t;
begin
  count := 0;
  for r: register_t do
    if wake_registers[r].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure note_user(w: way_t; seq: seq_t);
begin
  if tile_open(seq) then
    slots[w].users[seq % TILE_SLOTS] := true;
  endif;
end;

procedure restamp(w: way_t; seq: seq_t);
begin
  if NEWEST_STAMP = 1 then
    -- keep the newest open sequence, so a late reference of an older tile
    -- cannot make the slot evictable under a newer open one
    if !bank_retired(seq)
       & (slots[w].retired | age(seq, bank_retire_pointer) >= age(slots[w].stamp, bank_retire_pointer)) then
      slots[w].stamp := seq;
      slots[w].retired := false;
    endif;
  else
    slots[w].stamp := seq;
    slots[w].retired := bank_retired(seq);
  endif;
end;

procedure pop_request();
begin
  for i: quad_index_t do
    if i < request_count - 1 then
      requests[i] := requests[i + 1];
    endif;
  endfor;
  undefine requests[request_count - 1];
  request_count := request_count - 1;
end;

procedure push_park(e: entry_t; q: quad_t);
begin
  park_queue[park_count].close := false;
  park_queue[park_count].entry := e;
  park_queue[park_count].quad := q;
  park_count := park_count + 1;
end;

procedure push_close(e: entry_t);
begin
  park_queue[park_count].close := true;
  park_queue[park_count].entry := e;
  park_count := park_count + 1;
end;

procedure return_quad(q: quad_t);
begin
  quads[q].state := Q_IDLE;
  undefine quads[q].vertex;
  undefine quads[q].seq;
  undefine quads[q].entry;
  undefine quads[q].order;
end;

startstate
begin
  for q: quad_t do
    quads[q].state := Q_IDLE;
    undefine quads[q].vertex;
    undefine quads[q].seq;
    undefine quads[q].entry;
    undefine quads[q].order;
  endfor;
  undefine requests;
  request_count := 0;

  for w: way_t do
    undefine slots[w];
    slots[w].state := S_FREE;
    slots[w].count := 0;
    for t: tile_t do
      slots[w].users[t] := false;
    endfor;
  endfor;
  for e: entry_t do
    undefine entries[e];
    entries[e].state := E_FREE;
    lists[e].length := 0;
    undefine lists[e].quads;
    lists[e].closed := false;
    shading[e] := false;
    undefine shading_key[e];
  endfor;
  bank_retire_pointer := 0;
  for r: register_t do
    undefine wake_registers[r];
    wake_registers[r].valid := false;
  endfor;
  undefine bubbles;
  bubble_count := 0;
  undefine walks;
  walk_count := 0;
  undefine wake_queue;
  wake_count := 0;

  undefine launch_queue;
  launch_count := 0;
  undefine park_queue;
  park_count := 0;
  undefine attr_buffer;
  attr_count := 0;
  undefine close_order;
  close_count := 0;
  outstanding := 0;
  attr_done := 0;

  issue_pointer := 0;
  retire_pointer := 0;
  for t: tile_t do
    closed[t] := false;
  endfor;
  retire_valid := false;
  undefine retire_seq;
end;

-- front end

ruleset q: quad_t; v: vertex_t; s: seq_t do
  rule "reference"
    quads[q].state = Q_IDLE & tile_open(s) & !closed[s % TILE_SLOTS]
  ==>
  begin
    quads[q].state := Q_QUEUED;
    quads[q].vertex := v;
    quads[q].seq := s;
    requests[request_count] := q;
    request_count := request_count + 1;
  end;
endruleset;

-- bank check and update

ruleset w: way_t do
  rule "hit"
    request_count > 0
    & slots[w].state = S_SHADED & slots[w].tag = quads[requests[0]].vertex
  ==>
  var q: quad_t;
  begin
    q := requests[0];
    assert slots[w].data = quads[q].vertex "hit returns another vertex's attributes";
    cover "late reference of a retired tile" bank_retired(quads[q].seq);
    restamp(w, quads[q].seq);
    note_user(w, quads[q].seq);
    return_quad(q);
    pop_request();
  end;
endruleset;

ruleset e: entry_t do
  rule "park"
    request_count > 0 & park_count < PARK_DEPTH
    & !hit_exists(quads[requests[0]].vertex)
    & entries[e].state = E_ACTIVE & entries[e].key = quads[requests[0]].vertex
  ==>
  var q: quad_t;
  begin
    q := requests[0];
    cover "park meets the attribute write of its entry" written(e);
    if entries[e].has_slot then
      slots[entries[e].way].count := slots[entries[e].way].count + 1;
      if PARK_RESTAMPS = 1 then
        restamp(entries[e].way, quads[q].seq);
      endif;
      note_user(entries[e].way, quads[q].seq);
    endif;
    push_park(e, q);
    quads[q].state := Q_PARKED;
    quads[q].entry := e;
    quads[q].order := entries[e].parked;
    entries[e].parked := entries[e].parked + 1;
    pop_request();
  end;

  rule "miss"
    request_count > 0 & launch_count < LAUNCH_DEPTH & park_count < PARK_DEPTH
    & !hit_exists(quads[requests[0]].vertex) & !match_exists(quads[requests[0]].vertex)
    & entries[e].state = E_FREE
  ==>
  var q: quad_t;
      w: way_search_t;
  begin
    q := requests[0];
    w := allocatable_way();
    if w < WAYS then
      if slots[w].state = S_SHADED then
        for t: tile_t do
          assert !slots[w].users[t] "slot evicted while an open tile references it";
        endfor;
        cover "eviction" true;
      endif;
      slots[w].state := S_INFLIGHT;
      undefine slots[w].tag;
      undefine slots[w].data;
      slots[w].count := 1;
      slots[w].stamp := quads[q].seq;
      slots[w].retired := bank_retired(quads[q].seq);
      for t: tile_t do
        slots[w].users[t] := false;
      endfor;
      note_user(w, quads[q].seq);
      entries[e].has_slot := true;
      entries[e].way := w;
    else
      cover "miss without a slot" true;
      entries[e].has_slot := false;
      undefine entries[e].way;
    endif;
    entries[e].state := E_ACTIVE;
    entries[e].key := quads[q].vertex;
    entries[e].parked := 1;
    entries[e].woken := 0;

    launch_queue[launch_count].key := quads[q].vertex;
    launch_queue[launch_count].entry := e;
    launch_count := launch_count + 1;
    push_park(e, q);
    quads[q].state := Q_PARKED;
    quads[q].entry := e;
    quads[q].order := 0;
    pop_request();
  end;
endruleset;

-- shader cores

rule "launch accepted"
  launch_count > 0
==>
var e: entry_t;
begin
  e := launch_queue[0].entry;
  assert !shading[e] "second launch of one pending entry";
  shading[e] := true;
  shading_key[e] := launch_queue[0].key;
  for i: 0..LAUNCH_DEPTH-1 do
    if i < launch_count - 1 then
      launch_queue[i] := launch_queue[i + 1];
    endif;
  endfor;
  undefine launch_queue[launch_count - 1];
  launch_count := launch_count - 1;
end;

ruleset e: entry_t do
  rule "attribute return"
    shading[e] & attr_count < ATTR_DEPTH
  ==>
  begin
    attr_buffer[attr_count].entry := e;
    attr_buffer[attr_count].data := shading_key[e];
    attr_count := attr_count + 1;
    shading[e] := false;
    undefine shading_key[e];
  end;

  -- a return naming no launch the cores hold; with STRAY_AT_DELIVERY it
  -- reaches a bank with a free wake register at once, while its entry is not
  -- active or has its write taken already
  ruleset r: register_t do
    rule "stray return"
      !shading[e] & attr_count < ATTR_DEPTH
      & (STRAY_AT_DELIVERY = 0
         | (park_may_send() & attr_count = 0
            & (!wake_registers[r].valid
               | forall other: register_t do wake_registers[other].valid endforall)
            & (entries[e].state != E_ACTIVE | written(e))))
    ==>
    begin
      if STRAY_AT_DELIVERY = 1 then
        cover "stray dropped" true;
        outstanding := outstanding + 1;
        deliver(e, VERTICES, r);
      else
        attr_buffer[attr_count].entry := e;
        attr_buffer[attr_count].data := VERTICES;
        attr_count := attr_count + 1;
      endif;
    end;
  endruleset;
endruleset;

-- vas_park attribute buffer and attribute writes

-- vas_park counts the writes outstanding at the bank; the bank takes any
-- free register, which covers its lowest-first choice
ruleset r: register_t do
  rule "attribute write"
    park_may_send() & attr_count > 0
    & (!wake_registers[r].valid
       | forall other: register_t do wake_registers[other].valid endforall)
  ==>
  begin
    outstanding := outstanding + 1;
    deliver(attr_buffer[0].entry, attr_buffer[0].data, r);
    for i: 0..ATTR_DEPTH-1 do
      if i < attr_count - 1 then
        attr_buffer[i] := attr_buffer[i + 1];
      endif;
    endfor;
    undefine attr_buffer[attr_count - 1];
    attr_count := attr_count - 1;
  end;
endruleset;

-- the bubble's cycle 4: attribute store, slot shaded, entry stops matching
rule "bubble"
  bubble_count > 0 & park_count < PARK_DEPTH
==>
var e: entry_t;
    r: register_t;
begin
  r := bubbles[0];
  e := wake_registers[r].entry;
  assert entries[e].state = E_ACTIVE "attribute write for an entry that is not active";
  if entries[e].has_slot then
    assert slots[entries[e].way].state = S_INFLIGHT "attribute write to a slot not in flight";
    slots[entries[e].way].state := S_SHADED;
    slots[entries[e].way].tag := entries[e].key;
    slots[entries[e].way].data := wake_registers[r].data;
  endif;
  entries[e].state := E_DRAINING;
  push_close(e);
  walks[walk_count] := r;
  walk_count := walk_count + 1;
  for i: 0..WAKE_REGISTERS-1 do
    if i < bubble_count - 1 then
      bubbles[i] := bubbles[i + 1];
    endif;
  endfor;
  undefine bubbles[bubble_count - 1];
  bubble_count := bubble_count - 1;
end;

-- vas_park park store and walk

rule "park store"
  park_count > 0
==>
var e: entry_t;
begin
  e := park_queue[0].entry;
  if park_queue[0].close then
    assert !lists[e].closed "second list close";
    assert lists[e].length > 0 "list closed without the quad of its miss";
    lists[e].closed := true;
    close_order[close_count] := e;
    close_count := close_count + 1;
  else
    assert !lists[e].closed "park after the list close";
    lists[e].quads[lists[e].length] := park_queue[0].quad;
    lists[e].length := lists[e].length + 1;
  endif;
  for i: 0..PARK_DEPTH-1 do
    if i < park_count - 1 then
      park_queue[i] := park_queue[i + 1];
    endif;
  endfor;
  undefine park_queue[park_count - 1];
  park_count := park_count - 1;
end;

-- one list at a time, in the order of the closes, because a wake does not
-- name its entry
ruleset e: entry_t do
  rule "wake"
    lists[e].closed & wake_count < WAKE_DEPTH
    & (WALK_IN_CLOSE_ORDER = 0 | close_order[0] = e)
  ==>
  begin
    wake_queue[wake_count].quad := lists[e].quads[0];
    wake_queue[wake_count].last := lists[e].length = 1;
    wake_count := wake_count + 1;
    for i: quad_index_t do
      if i < lists[e].length - 1 then
        lists[e].quads[i] := lists[e].quads[i + 1];
      endif;
    endfor;
    undefine lists[e].quads[lists[e].length - 1];
    lists[e].length := lists[e].length - 1;
    if lists[e].length = 0 then
      lists[e].closed := false;
      for i: 0..WAKE_REGISTERS-1 do
        if i < close_count & close_order[i] = e then
          for j: 0..WAKE_REGISTERS-1 do
            if j >= i & j < close_count - 1 then
              close_order[j] := close_order[j + 1];
            endif;
          endfor;
        endif;
      endfor;
      undefine close_order[close_count - 1];
      close_count := close_count - 1;
    endif;
  end;
endruleset;

-- bank return output for woken quads

rule "woken quad returned"
  wake_count > 0
==>
var q: quad_t;
    e: entry_t;
    r: register_t;
    last: boolean;
begin
  q := wake_queue[0].quad;
  last := wake_queue[0].last;
  for i: 0..WAKE_DEPTH-1 do
    if i < wake_count - 1 then
      wake_queue[i] := wake_queue[i + 1];
    endif;
  endfor;
  undefine wake_queue[wake_count - 1];
  wake_count := wake_count - 1;

  assert walk_count > 0 "wake without an attribute write";
  r := walks[0];
  e := wake_registers[r].entry;
  assert entries[e].state = E_DRAINING "wake for an entry that is not draining";
  assert quads[q].state = Q_PARKED "wake for a quad that is not parked";
  cover "wake while the other register holds a write"
    WAKE_REGISTERS = 1 | walk_count + bubble_count > 1;
  assert quads[q].entry = e "wake for a list other than the oldest";
  assert wake_registers[r].data = quads[q].vertex "woken quad gets another vertex's attributes";
  assert quads[q].order = entries[e].woken "woken quad out of park order";
  entries[e].woken := entries[e].woken + 1;
  if entries[e].has_slot then
    assert slots[entries[e].way].count > 0 "slot count below zero";
    slots[entries[e].way].count := slots[entries[e].way].count - 1;
  endif;
  return_quad(q);

  if last then
    assert entries[e].woken = entries[e].parked "list ends before its last parked quad";
    undefine entries[e];
    entries[e].state := E_FREE;
    undefine wake_registers[r];
    wake_registers[r].valid := false;
    for i: 0..WAKE_REGISTERS-1 do
      if i < walk_count - 1 then
        walks[i] := walks[i + 1];
      endif;
    endfor;
    undefine walks[walk_count - 1];
    walk_count := walk_count - 1;
    attr_done := attr_done + 1;
  else
    assert entries[e].woken < entries[e].parked "wake beyond the end of the list";
  endif;
end;

rule "attr_done"
  attr_done > 0
==>
begin
  assert outstanding > 0 "attr_done with no write outstanding";
  outstanding := outstanding - 1;
  attr_done := attr_done - 1;
end;

-- tiles

rule "tile issue"
  age(issue_pointer, retire_pointer) < TILE_SLOTS
  & (CREDIT_AFTER_BANK = 0 | age(issue_pointer, bank_retire_pointer) < TILE_SLOTS)
==>
begin
  closed[issue_pointer % TILE_SLOTS] := false;
  issue_pointer := (issue_pointer + 1) % SEQS;
end;

ruleset s: seq_t do
  rule "tile close"
    tile_open(s) & !closed[s % TILE_SLOTS]
  ==>
  begin
    cover "tile closes with references inside the bank"
      exists q: quad_t do quads[q].state != Q_IDLE & quads[q].seq = s endexists;
    closed[s % TILE_SLOTS] := true;
  end;
endruleset;

-- a reference whose tile retired TILE_SLOTS or more retires before its
-- check would alias onto an open sequence, so the model keeps retires within
-- that window (AGE_LIMIT = 0 drops the limit)
rule "tile retire"
  age(issue_pointer, retire_pointer) > 0 & closed[retire_pointer % TILE_SLOTS] & !retire_valid
  & (AGE_LIMIT = 0
     | !exists q: quad_t do
          quads[q].state = Q_QUEUED & quads[q].seq = (retire_pointer + SEQS - TILE_SLOTS) % SEQS
        endexists)
==>
begin
  for w: way_t do
    slots[w].users[retire_pointer % TILE_SLOTS] := false;
  endfor;
  retire_valid := true;
  retire_seq := retire_pointer;
  retire_pointer := (retire_pointer + 1) % SEQS;
end;

rule "bank retire"
  retire_valid
==>
begin
  assert retire_seq = bank_retire_pointer "retire out of order";
  for w: way_t do
    if slots[w].state != S_FREE & slots[w].stamp = retire_seq then
      slots[w].retired := true;
    endif;
  endfor;
  bank_retire_pointer := (bank_retire_pointer + 1) % SEQS;
  retire_valid := false;
  undefine retire_seq;
end;

-- ownership

invariant "one active entry per vertex"
  forall e1: entry_t do forall e2: entry_t do
    e1 != e2 & entries[e1].state = E_ACTIVE & entries[e2].state = E_ACTIVE
    -> entries[e1].key != entries[e2].key
  endforall endforall;

invariant "one entry per slot"
  forall e1: entry_t do forall e2: entry_t do
    e1 != e2 & entries[e1].state != E_FREE & entries[e2].state != E_FREE
    & entries[e1].has_slot & entries[e2].has_slot
    -> entries[e1].way != entries[e2].way
  endforall endforall;

invariant "slot in flight has its entry"
  forall w: way_t do
    slots[w].state = S_INFLIGHT
    -> exists e: entry_t do
         entries[e].state = E_ACTIVE & entries[e].has_slot & entries[e].way = w
       endexists
  endforall;

invariant "entry holds its slot"
  forall e: entry_t do
    (entries[e].state = E_ACTIVE & entries[e].has_slot
     -> slots[entries[e].way].state = S_INFLIGHT)
    & (entries[e].state = E_DRAINING & entries[e].has_slot
       -> slots[entries[e].way].state = S_SHADED & slots[entries[e].way].tag = entries[e].key)
  endforall;

invariant "vertex not both cached and pending"
  forall e: entry_t do forall w: way_t do
    entries[e].state = E_ACTIVE & slots[w].state = S_SHADED -> slots[w].tag != entries[e].key
  endforall endforall;

invariant "parked quads belong to their entry"
  forall e: entry_t do
    forall i: quad_index_t do
      i < lists[e].length -> quads[lists[e].quads[i]].vertex = entries[e].key
    endforall
  endforall
  & forall i: 0..PARK_DEPTH-1 do
      i < park_count & !park_queue[i].close
      -> quads[park_queue[i].quad].vertex = entries[park_queue[i].entry].key
    endforall;

invariant "slot count is the quads still to wake"
  forall e: entry_t do
    entries[e].state != E_FREE & entries[e].has_slot
    -> slots[entries[e].way].count = entries[e].parked - entries[e].woken
  endforall;

invariant "vas_park counts the busy wake registers"
  outstanding = attr_done + busy_registers();

invariant "wake register held by its entry"
  forall r: register_t do
    wake_registers[r].valid
    -> entries[wake_registers[r].entry].state != E_FREE
  endforall;

-- data

invariant "cached attributes belong to the tag"
  forall w: way_t do
    slots[w].state = S_SHADED -> slots[w].data = slots[w].tag
  endforall;

-- retire and eviction

invariant "retired idle slot is allocatable"
  forall w: way_t do
    slots[w].state = S_SHADED & slots[w].count = 0 & !retire_valid
    & (forall t: tile_t do !slots[w].users[t] endforall)
    -> slots[w].retired
  endforall;

-- deadlock

liveness "every reference returns"
  forall q: quad_t do quads[q].state = Q_IDLE endforall;
