const
  VERTICES: 2;
  WAYS: 1;
  ENTRIES: 2;
  TILE_SLOTS: 1;
  SEQS: 2;
  RET_QUEUE: 1;
  HIT_BUFFER: 1;
  PLACES: RET_QUEUE + HIT_BUFFER;
  LAUNCH_CREDITS: 2;
  PARK_CREDITS: 2;
  RECORD_CREDITS: 3;
  WAKE_CREDITS: 1;
  MAX_LIST: 3;
  WAKE_WAIT_LIMIT: 2;
  WAKE_REGISTERS: 2;
  HIT_WAIT_LIMIT: 2;

  -- strays and tile retires in the model
  STRAYS: 0;
  RETIRES: 1;

  -- proposed rules, 0 leaves one out
  MATCH_QUALIFIED: 1;
  RETIRE_BYPASS: 1;
  WAKE_PRIORITY: 1;
  STRAY_AT_CAPTURE: 1;
  WRITTEN_IS_STRAY: 1;
  STRAY_WAITS_FOR_WALK_END: 1;
  HIT_PRIORITY: 1;

  -- stated rules, 0 leaves one out
  FULL_BUFFER_SENDS: 1;
  HELD_HITS_FIRST: 1;
  WAKE_TAKES_PLACE: 1;
  SEND_AGAINST_CREDIT: 1;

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
  register_t: 0..WAKE_REGISTERS-1;
  register_count_t: 0..WAKE_REGISTERS;

  item_kind_t: enum { NONE, REF, BUBBLE };
  stage_rec: record
    kind: item_kind_t;
    key: vertex_t;
    seq: seq_t;
    entry: entry_t;
    register: register_t;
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

  -- the entry travels with a wake for the checks only
  wake_msg: record
    key: vertex_t;
    last: boolean;
    entry: entry_t;
  end;

  write_rec: record
    entry: entry_t;
    register: register_t;
    stray: boolean;
  end;

  walk_rec: record
    entry: entry_t;
    register: register_t;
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
  wake_busy: array [register_t] of boolean;
  wake_data: array [register_t] of data_t;
  -- writes waiting for their bubble, and walks, both oldest first
  writes: array [0..WAKE_REGISTERS-1] of write_rec;
  write_count: register_count_t;
  walks: array [0..WAKE_REGISTERS-1] of walk_rec;
  walk_count: register_count_t;
  wake_queue: array [0..WAKE_CREDITS-1] of wake_msg;
  wake_count: 0..WAKE_CREDITS;
  -- hits that took the output from the oldest wake
  wake_lost: 0..WAKE_WAIT_LIMIT+4;
  hit_count: 0..HIT_BUFFER;
  -- cycles in which the oldest buffered hit lost the output
  hit_lost: 0..HIT_WAIT_LIMIT;

  -- bank credits, free and unreserved
  place_free: 0..PLACES;
  send_free: 0..RET_QUEUE;
  entry_free: 0..ENTRIES;
  launch_free: 0..LAUNCH_CREDITS;
  park_free: 0..PARK_CREDITS;
  record_free: 0..RECORD_CREDITS;

  -- bank input registers from vas_park and the coordinator
  ret_credit_in: boolean;
  wake_in_valid: boolean;
  wake_in: wake_msg;
  retire_in_valid: boolean;
  retire_in_seq: seq_t;
  attr_done: register_count_t;

  -- vas_park, shader cores and top
  launch_queued: array [entry_t] of boolean;
  shading: array [entry_t] of boolean;
  park_queue: array [0..PARK_CREDITS-1] of park_msg;
  park_count: 0..PARK_CREDITS;
  lists: array [entry_t] of list_rec;
  close_order: array [0..WAKE_REGISTERS-1] of entry_t;
  close_count: register_count_t;
  wake_credits: 0..WAKE_CREDITS;
  outstanding: 0..WAKE_REGISTERS+1;
  returns_queued: 0..RET_QUEUE;

  -- references between the front end's send and its return
  references: 0..1+3+HIT_BUFFER+RET_QUEUE+PARK_CREDITS+ENTRIES*MAX_LIST+WAKE_CREDITS+1;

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

function credit_in(): 0..1;
begin
  return ret_credit_in ? 1 : 0;
end;

-- the credit that the input register presents is spent in its own cycle
function send_ok(): boolean;
begin
  return SEND_AGAINST_CREDIT = 0 | send_free + credit_in() > 0;
end;

-- a wake takes the output ahead of a hit, unless the hit meets a full
-- buffer or the oldest buffered hit has waited too long, and takes its
-- return place ahead of a reference waiting for admission
function wake_goes(): boolean;
begin
  return wake_count > 0 & send_ok()
         & (WAKE_TAKES_PLACE = 0 | place_free + credit_in() > 0)
         & !(FULL_BUFFER_SENDS = 1 & stage4_hit_way() < WAYS & hit_count = HIT_BUFFER)
         & !(HIT_PRIORITY = 1 & hit_count > 0 & hit_lost >= HIT_WAIT_LIMIT);
end;

function bubble_in_pipeline(e: entry_t): boolean;
begin
  return (stage2.kind = BUBBLE & stage2.entry = e)
         | (stage3.kind = BUBBLE & stage3.entry = e)
         | (stage4.kind = BUBBLE & stage4.entry = e);
end;

-- a write whose entry is not active, or whose entry has its write taken, is
-- a stray
function stray_now(e: entry_t): boolean;
begin
  return entries[e].state != E_ACTIVE
         | (WRITTEN_IS_STRAY = 1
            & (bubble_in_pipeline(e)
               | exists i: 0..WAKE_REGISTERS-1 do
                   i < write_count & writes[i].entry = e & !writes[i].stray
                 endexists));
end;

function head_stray(): boolean;
begin
  if STRAY_AT_CAPTURE = 1 then
    return writes[0].stray;
  else
    return entries[writes[0].entry].state != E_ACTIVE
           | (WRITTEN_IS_STRAY = 1 & bubble_in_pipeline(writes[0].entry));
  endif;
end;

-- a stray waits while a walk ends, so that attr_done pulses once per event
function stray_goes(): boolean;
begin
  return write_count > 0 & head_stray()
         & !(STRAY_WAITS_FOR_WALK_END = 1 & wake_goes() & wake_queue[0].last);
end;

function admits_bubble(): boolean;
begin
  return write_count > 0 & !head_stray() & park_free > 0;
end;

function admits_reference(): boolean;
begin
  return input.kind = REF & write_count = 0
         & (place_free + credit_in() > 1
            | (place_free + credit_in() = 1 & !(WAKE_TAKES_PLACE = 1 & wake_goes())))
         & entry_free > 0 & launch_free > 0 & park_free > 0 & record_free > 0
         & (WAKE_PRIORITY = 0 | wake_lost < WAKE_WAIT_LIMIT);
end;

function parked_references(): 0..PARK_CREDITS+ENTRIES*MAX_LIST+WAKE_CREDITS+1;
var count: 0..PARK_CREDITS+ENTRIES*MAX_LIST+WAKE_CREDITS+1;
begin
  count := wake_count;
  if wake_in_valid then
    count := count + 1;
  endif;
  for i: 0..PARK_CREDITS-1 do
    if i < park_count & !park_queue[i].close then
      count := count + 1;
    endif;
  endfor;
  for e: entry_t do
    count := count + lists[e].length;
  endfor;
  return count;
end;

function pipeline_references(): 0..4;
var count: 0..4;
begin
  count := 0;
  if input.kind = REF then count := count + 1; endif;
  if stage2.kind = REF then count := count + 1; endif;
  if stage3.kind = REF then count := count + 1; endif;
  if stage4.kind = REF then count := count + 1; endif;
  return count;
end;

function busy_registers(): register_count_t;
var count: register_count_t;
begin
  count := 0;
  for r: register_t do
    if wake_busy[r] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function item_in_bank(seq: seq_t): boolean;
begin
  return (input.kind = REF & input.seq = seq)
         | (stage2.kind = REF & stage2.seq = seq)
         | (stage3.kind = REF & stage3.seq = seq)
         | (stage4.kind = REF & stage4.seq = seq);
end;

-- vas_park counts the writes outstanding at the bank, and the bank loads the
-- lowest free wake register
procedure deliver(e: entry_t; data: data_t);
var r: 0..WAKE_REGISTERS;
begin
  r := WAKE_REGISTERS;
  for i: register_t do
    if r = WAKE_REGISTERS & !wake_busy[i] then
      r := i;
    endif;
  endfor;
  assert r < WAKE_REGISTERS & write_count < WAKE_REGISTERS
    "attribute write while every wake register is busy";
  outstanding := outstanding + 1;
  wake_busy[r] := true;
  wake_data[r] := data;
  writes[write_count].entry := e;
  writes[write_count].register := r;
  writes[write_count].stray := stray_now(e);
  write_count := write_count + 1;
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
  for r: register_t do
    wake_busy[r] := false;
  endfor;
  undefine wake_data;
  undefine writes;
  write_count := 0;
  undefine walks;
  walk_count := 0;
  undefine wake_queue;
  wake_count := 0;
  wake_lost := 0;
  hit_count := 0;
  hit_lost := 0;

  place_free := PLACES;
  send_free := RET_QUEUE;
  entry_free := ENTRIES;
  launch_free := LAUNCH_CREDITS;
  park_free := PARK_CREDITS;
  record_free := RECORD_CREDITS;

  ret_credit_in := false;
  wake_in_valid := false;
  undefine wake_in;
  retire_in_valid := false;
  undefine retire_in_seq;
  attr_done := 0;

  undefine park_queue;
  park_count := 0;
  undefine close_order;
  close_count := 0;
  wake_credits := WAKE_CREDITS;
  outstanding := 0;
  returns_queued := 0;
  references := 0;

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
      wake_register: register_t;
      hit: boolean;
      credit: 0..1;
      sendable: boolean;
      send_held: boolean;
      send_hit: boolean;
      push: boolean;
      sent: boolean;
      buffered: 0..HIT_BUFFER+1;
      places: 0..PLACES+2;
      stray_go: boolean;
      stray_register: register_t;
      walk_push: boolean;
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
      assert walk_count > 0 "wake without an attribute write";
      wake_entry := walks[0].entry;
      wake_register := walks[0].register;
    endif;
    hit := action = A_HIT;
    credit := credit_in();
    sendable := send_ok();
    if HELD_HITS_FIRST = 1 then
      send_held := sendable & !output_wake & hit_count > 0;
      send_hit := sendable & !output_wake & hit_count = 0 & hit;
    else
      send_held := sendable & !output_wake & hit_count > 0 & !hit;
      send_hit := sendable & !output_wake & hit;
    endif;
    push := hit & !send_hit;
    sent := output_wake | send_held | send_hit;
    stray_go := stray_goes();
    admit := NONE;
    if admits_bubble() then
      admit := BUBBLE;
    elsif admits_reference() then
      admit := REF;
    endif;
    cover "admission held for a waiting wake"
      ENTRIES < 4
      | (input.kind = REF & write_count = 0 & wake_lost >= WAKE_WAIT_LIMIT & wake_count > 0);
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

    -- output: the oldest wake, else the oldest buffered hit, else the hit;
    -- a hit that does not leave waits in the buffer
    cover "hit waits in the buffer for a woken quad" push & output_wake;
    cover "hit waits in the buffer for a top credit" push & !sendable;
    cover "full buffer sends its oldest hit while a wake waits"
      PLACES < 4 | (hit & hit_count = HIT_BUFFER & send_held & wake_count > 0);
    cover "buffered hit goes ahead of a waiting wake"
      PLACES < 3 | (send_held & wake_count > 0);
    cover "credit spent in the cycle it arrives" sent & ret_credit_in & send_free = 0;
    if hit then
      assert attributes[hit_way] = stage4.key "hit returns another vertex's attributes";
      if wake_count > 0 & !output_wake & hit_count = HIT_BUFFER then
        wake_lost := wake_lost + 1;
      endif;
    endif;
    buffered := hit_count;
    if push then
      buffered := buffered + 1;
    endif;
    if send_held then
      buffered := buffered - 1;
    endif;
    assert buffered <= HIT_BUFFER "hit buffer overflow";
    if hit_count > 0 & sendable & !send_held then
      assert hit_lost < HIT_WAIT_LIMIT "buffered hit starved";
      hit_lost := hit_lost + 1;
    endif;
    if send_held | buffered = 0 then
      hit_lost := 0;
    endif;
    hit_count := buffered;
    if sent then
      assert returns_queued < RET_QUEUE "top return queue overflow";
      returns_queued := returns_queued + 1;
    endif;
    if SEND_AGAINST_CREDIT = 1 then
      send_free := send_free + credit - (sent ? 1 : 0);
    endif;
    places := place_free + credit;
    if output_wake & WAKE_TAKES_PLACE = 1 then
      places := places - 1;
    endif;
    if output_wake then
      assert entries[wake_entry].state = E_DRAINING "wake for an entry that is not draining";
      assert wake_queue[0].entry = wake_entry "wake for a list other than the oldest";
      assert wake_data[wake_register] = wake_queue[0].key "woken quad gets another vertex's attributes";
      cover "wake while the other register holds a write"
        WAKE_REGISTERS = 1 | walk_count + write_count > 1;
      wake_last := wake_queue[0].last;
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
      places := places + 1;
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
      places := places + 1;
    case A_WRITE:
      assert entries[stage4.entry].state = E_ACTIVE "attribute write for an entry that is not active";
      cover "bubble while a walk runs" WAKE_REGISTERS = 1 | walk_count > 0;
      if entries[stage4.entry].has_slot then
        attributes[entries[stage4.entry].way] := wake_data[stage4.register];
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
        wake_busy[wake_register] := false;
        undefine wake_data[wake_register];
        for i: 0..WAKE_REGISTERS-1 do
          if i < walk_count - 1 then
            walks[i] := walks[i + 1];
          endif;
        endfor;
        undefine walks[walk_count - 1];
        walk_count := walk_count - 1;
        attr_done := attr_done + 1;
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

    -- the stray at the head of the writes frees its register
    cover "stray dropped" STRAYS = 0 | stray_go;
    cover "stray for an entry whose write is taken"
      STRAYS = 0 | (stray_go & entries[writes[0].entry].state = E_ACTIVE);
    cover "stray waits for the end of a walk"
      STRAYS = 0 | (write_count > 0 & head_stray() & !stray_go);
    if stray_go then
      stray_register := writes[0].register;
      assert wake_data[stray_register] = VERTICES "genuine return dropped as a stray";
      assert !(output_wake & wake_last) "two attr_done pulses in one cycle";
      wake_busy[stray_register] := false;
      undefine wake_data[stray_register];
      attr_done := attr_done + 1;
    endif;

    -- return places and credits
    assert places <= PLACES "return place count overflow";
    place_free := places;
    ret_credit_in := false;

    -- the allocation register keeps its value until the next allocation
    if action = A_MISS then
      last_valid := true;
      last_entry := miss_entry;
      last_key := stage4.key;
    endif;

    -- the walk of a write whose bubble passed cycle 4
    if action = A_WRITE then
      walks[walk_count].entry := stage4.entry;
      walks[walk_count].register := stage4.register;
      walk_count := walk_count + 1;
    endif;

    -- the bubble's tag write as it leaves cycle 2
    if stage2.kind = BUBBLE & entries[stage2.entry].has_slot then
      tags[entries[stage2.entry].way] := entries[stage2.entry].key;
    endif;
    stage4 := next4;
    stage3 := next3;

    -- admission into cycle 2
    clear_stage(stage2);
    if admit = BUBBLE | stray_go then
      if admit = BUBBLE then
        stage2.kind := BUBBLE;
        stage2.entry := writes[0].entry;
        stage2.register := writes[0].register;
        park_free := park_free - 1;
      endif;
      for i: 0..WAKE_REGISTERS-1 do
        if i < write_count - 1 then
          writes[i] := writes[i + 1];
        endif;
      endfor;
      undefine writes[write_count - 1];
      write_count := write_count - 1;
    elsif admit = REF then
      stage2.kind := REF;
      stage2.key := input.key;
      stage2.seq := input.seq;
      place_free := place_free - 1;
      entry_free := entry_free - 1;
      launch_free := launch_free - 1;
      park_free := park_free - 1;
      record_free := record_free - 1;
      clear_stage(input);
    endif;

    -- new reference
    if vertex < VERTICES then
      assert input.kind = NONE "input register overwritten";
      references := references + 1;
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
    shading[e] & outstanding < WAKE_REGISTERS
  ==>
  begin
    deliver(e, entries[e].key);
    shading[e] := false;
  end;

  -- a return naming no launch the cores hold, sent while its entry is not
  -- active or has its write taken already
  rule "stray write"
    STRAYS = 1 & outstanding < WAKE_REGISTERS & !shading[e] & !launch_queued[e]
    & (entries[e].state != E_ACTIVE
       | bubble_in_pipeline(e)
       | exists i: 0..WAKE_REGISTERS-1 do i < write_count & writes[i].entry = e endexists)
  ==>
  begin
    deliver(e, VERTICES);
  end;
endruleset;

rule "attr_done"
  attr_done > 0
==>
begin
  assert outstanding > 0 "attr_done with no write outstanding";
  outstanding := outstanding - 1;
  attr_done := attr_done - 1;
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

-- one list at a time, in the order of the closes
ruleset e: entry_t do
  rule "wake"
    lists[e].closed & close_order[0] = e & wake_credits > 0 & !wake_in_valid
  ==>
  begin
    wake_in_valid := true;
    wake_in.key := lists[e].keys[0];
    wake_in.last := lists[e].length = 1;
    wake_in.entry := e;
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
      for i: 0..WAKE_REGISTERS-1 do
        if i < close_count - 1 then
          close_order[i] := close_order[i + 1];
        endif;
      endfor;
      undefine close_order[close_count - 1];
      close_count := close_count - 1;
    endif;
  end;
endruleset;

-- top return queue, one ret_credit per cycle

rule "return taken"
  returns_queued > 0 & !ret_credit_in
==>
begin
  returns_queued := returns_queued - 1;
  ret_credit_in := true;
  references := references - 1;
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

invariant "vas_park counts the busy wake registers"
  outstanding = attr_done + busy_registers();

invariant "every reference is held once"
  references = pipeline_references() + hit_count + parked_references() + returns_queued;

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
