const
  VERTICES: 2;
  WAYS: 1;
  ENTRIES: 2;
  TILE_SLOTS: 1;
  SEQS: 2;
  RETURN_CREDITS: 2;
  LAUNCH_CREDITS: 2;
  PARK_CREDITS: 2;
  RECORD_CREDITS: 3;
  WAKE_CREDITS: 1;
  MAX_LIST: 3;
  WAKE_WAIT_LIMIT: 2;

  -- strays and tile retires in the model
  STRAYS: 1;
  RETIRES: 1;

  -- proposed rules, 0 leaves one out
  MATCH_QUALIFIED: 1;
  RETIRE_BYPASS: 1;
  WAKE_PRIORITY: 1;

type
  vertex_t: 0..VERTICES-1;
  data_t: 0..VERTICES;
  way_t: 0..WAYS-1;
  way_search_t: 0..WAYS;
  entry_t: 0..ENTRIES-1;
  entry_search_t: 0..ENTRIES;
  seq_t: 0..SEQS-1;
  tile_t: 0..TILE_SLOTS-1;
  list_count_t: 0..MAX_LIST;
  list_index_t: 0..MAX_LIST-1;

  item_kind_t: enum { NONE, REF, BUBBLE };
  stage_rec: record
    kind: item_kind_t;
    key: vertex_t;
    seq: seq_t;
    entry: entry_t;
    way_hit: array [way_t] of boolean;
    match: array [entry_t] of boolean;
  end;

  slot_state_t: enum { S_FREE, S_INFLIGHT, S_SHADED };
  slot_rec: record
    state: slot_state_t;
    count: list_count_t;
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
    parked: list_count_t;
    woken: list_count_t;
  end;

  park_msg: record
    close: boolean;
    entry: entry_t;
    key: vertex_t;
  end;

  wake_msg: record
    key: vertex_t;
    last: boolean;
  end;

  list_rec: record
    length: list_count_t;
    keys: array [list_index_t] of vertex_t;
    closed: boolean;
  end;

  action_t: enum { A_NONE, A_HIT, A_PARK, A_MISS, A_WRITE };

var
  -- bank pipeline
  input: stage_rec;
  stage2: stage_rec;
  stage3: stage_rec;
  stage4: stage_rec;
  last_valid: boolean;
  last_entry: entry_t;
  last_key: vertex_t;

  -- bank tables and memories
  tags: array [way_t] of vertex_t;
  attributes: array [way_t] of data_t;
  slots: array [way_t] of slot_rec;
  entries: array [entry_t] of entry_rec;
  bank_retire_pointer: seq_t;
  wake_register_valid: boolean;
  wake_register_entry: entry_t;
  wake_register_data: data_t;
  bubble_waiting: boolean;
  bubble_entry: entry_t;
  wake_queue: array [0..WAKE_CREDITS-1] of wake_msg;
  wake_count: 0..WAKE_CREDITS;
  -- hits that took the output from the oldest wake
  wake_lost: 0..WAKE_WAIT_LIMIT+4;

  -- bank credits, free and unreserved
  return_free: 0..RETURN_CREDITS;
  entry_free: 0..ENTRIES;
  launch_free: 0..LAUNCH_CREDITS;
  park_free: 0..PARK_CREDITS;
  record_free: 0..RECORD_CREDITS;

  -- bank input registers from vas_park and the coordinator
  attr_in_valid: boolean;
  attr_in_entry: entry_t;
  attr_in_data: data_t;
  wake_in_valid: boolean;
  wake_in: wake_msg;
  retire_in_valid: boolean;
  retire_in_seq: seq_t;
  attr_done: boolean;

  -- vas_park, shader cores and top
  launch_queued: array [entry_t] of boolean;
  shading: array [entry_t] of boolean;
  park_queue: array [0..PARK_CREDITS-1] of park_msg;
  park_count: 0..PARK_CREDITS;
  lists: array [entry_t] of list_rec;
  wake_credits: 0..WAKE_CREDITS;
  bank_idle: boolean;
  returns_queued: 0..RETURN_CREDITS;

  -- tiles
  issue_pointer: seq_t;
  retire_pointer: seq_t;
  closed: array [tile_t] of boolean;

function age(seq: seq_t; base: seq_t): seq_t;
begin
  return (seq + SEQS - base) % SEQS;
end;

function tile_open(seq: seq_t): boolean;
begin
  return age(seq, retire_pointer) < age(issue_pointer, retire_pointer);
end;

function retired_after(seq: seq_t; pointer: seq_t): boolean;
begin
  return age(seq, pointer) >= SEQS - TILE_SLOTS;
end;

-- decisions of the coming edge, all from the registers as they are now

function stage4_hit_way(): way_search_t;
begin
  if stage4.kind = REF then
    for w: way_t do
      if stage4.way_hit[w] & slots[w].state = S_SHADED then
        return w;
      endif;
    endfor;
  endif;
  return WAYS;
end;

-- a wake takes the output when cycle 4 holds no hit, and takes its return
-- credit ahead of a reference waiting for admission
function wake_goes(): boolean;
begin
  return stage4_hit_way() = WAYS & wake_count > 0 & return_free > 0;
end;

function admits_bubble(): boolean;
begin
  return bubble_waiting & park_free > 0;
end;

function admits_reference(): boolean;
begin
  return input.kind = REF & !bubble_waiting
         & (return_free > 1 | (return_free = 1 & !wake_goes()))
         & entry_free > 0 & launch_free > 0 & park_free > 0 & record_free > 0
         & (WAKE_PRIORITY = 0 | wake_lost < WAKE_WAIT_LIMIT);
end;

function item_in_bank(seq: seq_t): boolean;
begin
  return (input.kind = REF & input.seq = seq)
         | (stage2.kind = REF & stage2.seq = seq)
         | (stage3.kind = REF & stage3.seq = seq)
         | (stage4.kind = REF & stage4.seq = seq);
end;

procedure clear_stage(var stage: stage_rec);
begin
  undefine stage;
  stage.kind := NONE;
end;

startstate
begin
  clear_stage(input);
  clear_stage(stage2);
  clear_stage(stage3);
  clear_stage(stage4);
  last_valid := false;
  undefine last_entry;
  undefine last_key;

  undefine tags;
  undefine attributes;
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
    undefine lists[e].keys;
    lists[e].closed := false;
    launch_queued[e] := false;
    shading[e] := false;
  endfor;
  bank_retire_pointer := 0;
  wake_register_valid := false;
  undefine wake_register_entry;
  undefine wake_register_data;
  bubble_waiting := false;
  undefine bubble_entry;
  undefine wake_queue;
  wake_count := 0;
  wake_lost := 0;

  return_free := RETURN_CREDITS;
  entry_free := ENTRIES;
  launch_free := LAUNCH_CREDITS;
  park_free := PARK_CREDITS;
  record_free := RECORD_CREDITS;

  attr_in_valid := false;
  undefine attr_in_entry;
  undefine attr_in_data;
  wake_in_valid := false;
  undefine wake_in;
  retire_in_valid := false;
  undefine retire_in_seq;
  attr_done := false;

  undefine park_queue;
  park_count := 0;
  wake_credits := WAKE_CREDITS;
  bank_idle := true;
  returns_queued := 0;

  issue_pointer := 0;
  retire_pointer := 0;
  for t: tile_t do
    closed[t] := false;
  endfor;
end;

-- one gpu_clk edge of the bank; a new reference (vertex, seq) may enter the
-- input register, VERTICES meaning none
ruleset vertex: 0..VERTICES; seq: seq_t do
  rule "clock"
    (vertex = VERTICES & seq = 0)
    | (vertex < VERTICES & tile_open(seq) & !closed[seq % TILE_SLOTS]
       & (input.kind = NONE | (!admits_bubble() & admits_reference())))
  ==>
  var action: action_t;
      hit_way: way_search_t;
      park_entry: entry_search_t;
      miss_entry: entry_search_t;
      miss_way: way_search_t;
      matches: 0..ENTRIES;
      registered: boolean;
      ahead: boolean;
      active: boolean;
      output_wake: boolean;
      wake_last: boolean;
      wake_entry: entry_search_t;
      attr_entry_active: boolean;
      pointer: seq_t;
      new_pointer: seq_t;
      stamp_way: way_search_t;
      stamp_written: boolean;
      admit: item_kind_t;
      next3: stage_rec;
      next4: stage_rec;
  begin
    -- cycle 4 check, from the registered way-hit and match vectors
    action := A_NONE;
    hit_way := stage4_hit_way();
    park_entry := ENTRIES;
    miss_entry := ENTRIES;
    miss_way := WAYS;
    if stage4.kind = REF then
      matches := 0;
      for e: entry_t do
        registered := stage4.match[e];
        ahead := last_valid & last_entry = e & last_key = stage4.key;
        active := entries[e].state = E_ACTIVE;
        if ((registered | ahead) & active) | (MATCH_QUALIFIED = 0 & ahead) then
          matches := matches + 1;
          park_entry := e;
        endif;
        cover "match corrected by the allocation just ahead" ahead & !registered;
        cover "entry stopped matching between match and check" registered & !active;
      endfor;
      for w: way_t do
        cover "slot reassigned between way-hit and check"
          RETIRES = 0
          | (stage4.way_hit[w] & slots[w].state = S_INFLIGHT
             & exists e: entry_t do
                 entries[e].state = E_ACTIVE & entries[e].has_slot & entries[e].way = w
                 & entries[e].key != stage4.key
               endexists);
      endfor;
      assert matches <= 1 "reference matches two pending entries";
      assert !(hit_way < WAYS & matches > 0) "reference both hits and parks";
      if hit_way < WAYS then
        action := A_HIT;
        assert tags[hit_way] = stage4.key "way-hit on another vertex's slot";
      elsif matches = 1 then
        action := A_PARK;
        assert entries[park_entry].key = stage4.key "park on another vertex's entry";
        cover "reference between tag write and attribute write"
          stage3.kind = BUBBLE & stage3.entry = park_entry;
      else
        action := A_MISS;
        cover "miss without a slot"
          WAYS >= VERTICES
          | !exists w: way_t do
               slots[w].state = S_FREE
               | (slots[w].state = S_SHADED & slots[w].count = 0 & slots[w].retired)
             endexists;
        for e: entry_t do
          if miss_entry = ENTRIES & entries[e].state = E_FREE then
            miss_entry := e;
          endif;
        endfor;
        assert miss_entry < ENTRIES "miss finds no pending entry";
        for w: way_t do
          if miss_way = WAYS
             & (slots[w].state = S_FREE
                | (slots[w].state = S_SHADED & slots[w].count = 0 & slots[w].retired)) then
            miss_way := w;
          endif;
        endfor;
      endif;
    elsif stage4.kind = BUBBLE then
      action := A_WRITE;
    endif;

    -- other decisions of this edge
    output_wake := wake_goes();
    wake_entry := ENTRIES;
    if output_wake then
      wake_entry := wake_register_entry;
    endif;
    attr_entry_active := attr_in_valid & entries[attr_in_entry].state = E_ACTIVE;
    admit := NONE;
    if admits_bubble() then
      admit := BUBBLE;
    elsif admits_reference() then
      admit := REF;
    endif;
    cover "admission held for a waiting wake"
      ENTRIES < 4
      | (input.kind = REF & !bubble_waiting & wake_lost >= WAKE_WAIT_LIMIT & wake_count > 0);
    new_pointer := bank_retire_pointer;
    if retire_in_valid then
      assert retire_in_seq = bank_retire_pointer "retire out of order";
      new_pointer := (bank_retire_pointer + 1) % SEQS;
    endif;
    if RETIRE_BYPASS = 1 then
      pointer := new_pointer;
    else
      pointer := bank_retire_pointer;
    endif;

    -- cycle 3 compare with the active entries, cycle 2 tag read
    next4 := stage3;
    if stage3.kind = REF then
      for e: entry_t do
        next4.match[e] := entries[e].state = E_ACTIVE & entries[e].key = stage3.key;
      endfor;
    endif;
    next3 := stage2;
    if stage2.kind = REF then
      for w: way_t do
        next3.way_hit[w] := !isundefined(tags[w]) & tags[w] = stage2.key;
      endfor;
    endif;

    -- output: the hit, else the oldest wake
    if action = A_HIT then
      assert attributes[hit_way] = stage4.key "hit returns another vertex's attributes";
      returns_queued := returns_queued + 1;
      if wake_count > 0 then
        wake_lost := wake_lost + 1;
      endif;
    endif;
    if output_wake then
      assert wake_register_valid "wake without an attribute write";
      assert entries[wake_entry].state = E_DRAINING "wake for an entry that is not draining";
      assert wake_register_data = wake_queue[0].key "woken quad gets another vertex's attributes";
      wake_last := wake_queue[0].last;
      return_free := return_free - 1;
      returns_queued := returns_queued + 1;
      wake_credits := wake_credits + 1;
      wake_lost := 0;
      for i: 0..WAKE_CREDITS-1 do
        if i < wake_count - 1 then
          wake_queue[i] := wake_queue[i + 1];
        endif;
      endfor;
      undefine wake_queue[wake_count - 1];
      wake_count := wake_count - 1;
    endif;

    -- cycle 4 update
    stamp_way := WAYS;
    stamp_written := false;
    switch action
    case A_HIT:
      stamp_way := hit_way;
      entry_free := entry_free + 1;
      launch_free := launch_free + 1;
      park_free := park_free + 1;
      record_free := record_free + 1;
    case A_PARK:
      if entries[park_entry].has_slot then
        stamp_way := entries[park_entry].way;
        slots[stamp_way].count := slots[stamp_way].count + 1;
      endif;
      park_queue[park_count].close := false;
      park_queue[park_count].entry := park_entry;
      park_queue[park_count].key := stage4.key;
      park_count := park_count + 1;
      entries[park_entry].parked := entries[park_entry].parked + 1;
      return_free := return_free + 1;
      entry_free := entry_free + 1;
      launch_free := launch_free + 1;
    case A_MISS:
      if miss_way < WAYS then
        if slots[miss_way].state = S_SHADED then
          for t: tile_t do
            assert !slots[miss_way].users[t] "slot evicted while an open tile references it";
          endfor;
        endif;
        slots[miss_way].state := S_INFLIGHT;
        slots[miss_way].count := 1;
        slots[miss_way].stamp := stage4.seq;
        slots[miss_way].retired := retired_after(stage4.seq, pointer);
        for t: tile_t do
          slots[miss_way].users[t] := false;
        endfor;
        if tile_open(stage4.seq) then
          slots[miss_way].users[stage4.seq % TILE_SLOTS] := true;
        endif;
        stamp_written := true;
        entries[miss_entry].has_slot := true;
        entries[miss_entry].way := miss_way;
      else
        entries[miss_entry].has_slot := false;
      endif;
      entries[miss_entry].state := E_ACTIVE;
      entries[miss_entry].key := stage4.key;
      entries[miss_entry].parked := 1;
      entries[miss_entry].woken := 0;
      assert !launch_queued[miss_entry] & !shading[miss_entry] "second launch of one pending entry";
      launch_queued[miss_entry] := true;
      park_queue[park_count].close := false;
      park_queue[park_count].entry := miss_entry;
      park_queue[park_count].key := stage4.key;
      park_count := park_count + 1;
      return_free := return_free + 1;
    case A_WRITE:
      if entries[stage4.entry].has_slot then
        attributes[entries[stage4.entry].way] := wake_register_data;
        slots[entries[stage4.entry].way].state := S_SHADED;
      endif;
      entries[stage4.entry].state := E_DRAINING;
      park_queue[park_count].close := true;
      park_queue[park_count].entry := stage4.entry;
      park_count := park_count + 1;
    else
    endswitch;

    -- restamp on a hit or a park, keeping the newest open sequence
    if stamp_way < WAYS then
      if !retired_after(stage4.seq, pointer)
         & (slots[stamp_way].retired
            | age(stage4.seq, pointer) >= age(slots[stamp_way].stamp, pointer)) then
        slots[stamp_way].stamp := stage4.seq;
        slots[stamp_way].retired := false;
        stamp_written := true;
      endif;
      if tile_open(stage4.seq) then
        slots[stamp_way].users[stage4.seq % TILE_SLOTS] := true;
      endif;
    endif;
    if action = A_MISS then
      stamp_way := miss_way;
    endif;

    -- retire broadcast; without the bypass the slot that cycle 4 writes in
    -- the same edge keeps the flag that cycle 4 gave it
    cover "retire meets a restamp of its own tile"
      RETIRES = 0 | (retire_in_valid & stamp_written & stage4.seq = retire_in_seq);
    if retire_in_valid then
      for w: way_t do
        if slots[w].state != S_FREE & slots[w].stamp = retire_in_seq
           & (RETIRE_BYPASS = 1 | !stamp_written | w != stamp_way) then
          slots[w].retired := true;
        endif;
      endfor;
      bank_retire_pointer := new_pointer;
      retire_in_valid := false;
      undefine retire_in_seq;
    endif;

    -- the woken quad's slot count, and the entry freed after its last quad
    if output_wake then
      entries[wake_entry].woken := entries[wake_entry].woken + 1;
      if entries[wake_entry].has_slot then
        assert slots[entries[wake_entry].way].count > 0 "slot count below zero";
        slots[entries[wake_entry].way].count := slots[entries[wake_entry].way].count - 1;
      endif;
      if wake_last then
        assert entries[wake_entry].woken = entries[wake_entry].parked
          "list ends before its last parked quad";
        undefine entries[wake_entry];
        entries[wake_entry].state := E_FREE;
        entry_free := entry_free + 1;
        wake_register_valid := false;
        undefine wake_register_entry;
        undefine wake_register_data;
        attr_done := true;
      else
        assert entries[wake_entry].woken < entries[wake_entry].parked
          "wake beyond the end of the list";
      endif;
    endif;

    -- wake input
    if wake_in_valid then
      wake_queue[wake_count] := wake_in;
      wake_count := wake_count + 1;
      record_free := record_free + 1;
      wake_in_valid := false;
      undefine wake_in;
    endif;

    -- attribute write input: an active entry, or a stray
    cover "stray dropped" STRAYS = 0 | (attr_in_valid & !attr_entry_active);
    if attr_in_valid then
      assert !wake_register_valid & !bubble_waiting "attribute write while the wake register is busy";
      if attr_entry_active then
        wake_register_valid := true;
        wake_register_entry := attr_in_entry;
        wake_register_data := attr_in_data;
        bubble_waiting := true;
        bubble_entry := attr_in_entry;
      else
        assert attr_in_data = VERTICES "genuine return dropped as a stray";
        attr_done := true;
      endif;
      attr_in_valid := false;
      undefine attr_in_entry;
      undefine attr_in_data;
    endif;

    -- the allocation register keeps its value until the next allocation
    if action = A_MISS then
      last_valid := true;
      last_entry := miss_entry;
      last_key := stage4.key;
    endif;

    -- the bubble's tag write as it leaves cycle 2
    if stage2.kind = BUBBLE & entries[stage2.entry].has_slot then
      tags[entries[stage2.entry].way] := entries[stage2.entry].key;
    endif;
    stage4 := next4;
    stage3 := next3;

    -- admission into cycle 2
    clear_stage(stage2);
    if admit = BUBBLE then
      stage2.kind := BUBBLE;
      stage2.entry := bubble_entry;
      park_free := park_free - 1;
      bubble_waiting := false;
      undefine bubble_entry;
    elsif admit = REF then
      stage2.kind := REF;
      stage2.key := input.key;
      stage2.seq := input.seq;
      return_free := return_free - 1;
      entry_free := entry_free - 1;
      launch_free := launch_free - 1;
      park_free := park_free - 1;
      record_free := record_free - 1;
      clear_stage(input);
    endif;

    -- new reference
    if vertex < VERTICES then
      assert input.kind = NONE "input register overwritten";
      input.kind := REF;
      input.key := vertex;
      input.seq := seq;
    endif;

    if wake_count = 0 then
      wake_lost := 0;
    endif;
    assert wake_lost <= WAKE_WAIT_LIMIT + 3 "woken quad starved by hits";
  end;
endruleset;

-- shader cores

ruleset e: entry_t do
  rule "launch accepted"
    launch_queued[e]
  ==>
  begin
    launch_queued[e] := false;
    shading[e] := true;
    launch_free := launch_free + 1;
  end;

  rule "attribute write"
    shading[e] & bank_idle & !attr_in_valid
  ==>
  begin
    attr_in_valid := true;
    attr_in_entry := e;
    attr_in_data := entries[e].key;
    shading[e] := false;
    bank_idle := false;
  end;

  rule "stray write"
    STRAYS = 1 & bank_idle & !attr_in_valid & entries[e].state = E_FREE & !shading[e]
    & !launch_queued[e]
  ==>
  begin
    attr_in_valid := true;
    attr_in_entry := e;
    attr_in_data := VERTICES;
    bank_idle := false;
  end;
endruleset;

rule "attr_done"
  attr_done
==>
begin
  assert !bank_idle "attr_done from an idle bank";
  bank_idle := true;
  attr_done := false;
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
  else
    assert !lists[e].closed "park after the list close";
    lists[e].keys[lists[e].length] := park_queue[0].key;
    lists[e].length := lists[e].length + 1;
  endif;
  for i: 0..PARK_CREDITS-1 do
    if i < park_count - 1 then
      park_queue[i] := park_queue[i + 1];
    endif;
  endfor;
  undefine park_queue[park_count - 1];
  park_count := park_count - 1;
  park_free := park_free + 1;
end;

ruleset e: entry_t do
  rule "wake"
    lists[e].closed & wake_credits > 0 & !wake_in_valid
  ==>
  begin
    wake_in_valid := true;
    wake_in.key := lists[e].keys[0];
    wake_in.last := lists[e].length = 1;
    wake_credits := wake_credits - 1;
    for i: list_index_t do
      if i < lists[e].length - 1 then
        lists[e].keys[i] := lists[e].keys[i + 1];
      endif;
    endfor;
    undefine lists[e].keys[lists[e].length - 1];
    lists[e].length := lists[e].length - 1;
    if lists[e].length = 0 then
      lists[e].closed := false;
    endif;
  end;
endruleset;

-- top return queue

rule "return taken"
  returns_queued > 0
==>
begin
  returns_queued := returns_queued - 1;
  return_free := return_free + 1;
end;

-- tiles

-- the tile credit comes back once the bank has taken the retire
rule "tile issue"
  age(issue_pointer, retire_pointer) < TILE_SLOTS
  & age(issue_pointer, bank_retire_pointer) < TILE_SLOTS
==>
begin
  closed[issue_pointer % TILE_SLOTS] := false;
  issue_pointer := (issue_pointer + 1) % SEQS;
end;

ruleset s: seq_t do
  rule "tile close"
    RETIRES = 1 & tile_open(s) & !closed[s % TILE_SLOTS]
  ==>
  begin
    closed[s % TILE_SLOTS] := true;
  end;
endruleset;

-- no reference may still be inside the bank when its tile falls out of the
-- retired window, as in the protocol model
rule "tile retire"
  age(issue_pointer, retire_pointer) > 0 & closed[retire_pointer % TILE_SLOTS]
  & !retire_in_valid
  & !item_in_bank((retire_pointer + SEQS - TILE_SLOTS) % SEQS)
==>
begin
  for w: way_t do
    slots[w].users[retire_pointer % TILE_SLOTS] := false;
  endfor;
  retire_in_valid := true;
  retire_in_seq := retire_pointer;
  retire_pointer := (retire_pointer + 1) % SEQS;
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
       -> slots[entries[e].way].state = S_SHADED & tags[entries[e].way] = entries[e].key)
  endforall;

invariant "vertex not both cached and pending"
  forall e: entry_t do forall w: way_t do
    entries[e].state = E_ACTIVE & slots[w].state = S_SHADED -> tags[w] != entries[e].key
  endforall endforall;

invariant "parked quads belong to their entry"
  forall e: entry_t do forall i: list_index_t do
    i < lists[e].length -> lists[e].keys[i] = entries[e].key
  endforall endforall;

invariant "slot count is the quads still to wake"
  forall e: entry_t do
    entries[e].state != E_FREE & entries[e].has_slot
    -> slots[entries[e].way].count = entries[e].parked - entries[e].woken
  endforall;

-- data

invariant "cached attributes belong to the tag"
  forall w: way_t do
    slots[w].state = S_SHADED -> attributes[w] = tags[w]
  endforall;

-- retire and eviction

invariant "retired idle slot is allocatable"
  forall w: way_t do
    slots[w].state = S_SHADED & slots[w].count = 0 & !retire_in_valid
    & (forall t: tile_t do !slots[w].users[t] endforall)
    -> slots[w].retired
  endforall;

-- deadlock

liveness "every reference returns"
  input.kind = NONE & stage2.kind = NONE & stage3.kind = NONE & stage4.kind = NONE
  & forall e: entry_t do entries[e].state = E_FREE endforall;
