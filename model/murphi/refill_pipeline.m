const
  CONTEXTS : 3;
  SLOTS : 2;
  ENTRIES : 2;
  TAGS : 2;
  BEATS : 2;
  WRITE_WAIT : 4;

  -- 0 correct, 1 victim ignores this cycle's U hits, 2 U trusts the early lookup,
  -- 3 miss port serves the context it is answering, 4 fill complete at its last beat,
  -- 5 parked contexts woken by the done pulse, 6 victim ignores the miss answer register,
  -- 7 failed fill leaves the slot INVALID
  FAULT : 0;

type
  context_t : 0..CONTEXTS-1;
  slot_t : 0..SLOTS-1;
  entry_t : 0..ENTRIES-1;
  tag_t : 0..TAGS-1;
  beat_t : 0..BEATS;
  phase_t : enum { FREE, LOOKUP, MISS, WAIT, READ, DONE };
  stage_t : enum { STAGE_G, STAGE_A, STAGE_R, STAGE_U };
  slot_state_t : enum { INVALID, PENDING, VALID, FAILED };
  outcome_t : enum { RETRY, HIT, JOIN };

  context_r : record
    phase : phase_t;
    stage : stage_t;
    tag : tag_t;
    slot : slot_t;
    early_found : boolean;
    early_state : slot_state_t;
    failed : boolean;
  end;

  slot_r : record
    state : slot_state_t;
    tag : tag_t;
    data_tag : tag_t;
    words : beat_t;
  end;

  entry_r : record
    busy : boolean;
    slot : slot_t;
    received : beat_t;
    failed : boolean;
  end;

  state_r : record
    contexts : array [context_t] of context_r;
    slots : array [slot_t] of slot_r;
    entries : array [entry_t] of entry_r;
    pointer : slot_t;

    answer_valid : boolean;
    answer_context : context_t;
    answer_outcome : outcome_t;
    answer_slot : slot_t;

    start_valid : boolean;
    start_slot : slot_t;

    buffer_valid : boolean;
    buffer_entry : entry_t;
    buffer_slot : slot_t;
    buffer_last : boolean;
    write_wait : 0..WRITE_WAIT;
    write_a_valid : boolean;
    write_a_slot : slot_t;

    done_valid : boolean;
    done_entry : entry_t;
    done_ok : boolean;
  end;

var
  now : state_r;

function holds(s : slot_t; t : tag_t) : boolean;
begin
  return (now.slots[s].state = VALID | now.slots[s].state = PENDING) & now.slots[s].tag = t;
end;

function held(s : slot_t) : boolean;
begin
  for c : context_t do
    if (now.contexts[c].phase = WAIT | now.contexts[c].phase = READ) & now.contexts[c].slot = s then
      return true;
    end;
  end;
  return false;
end;

function free_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if !now.entries[e].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

-- inputs are a new key (CONTEXTS for none), a beat (ENTRIES for none), other work on the bank,
-- and the oldest requester at the miss port (the first one if the pick does not request)
ruleset new_context : 0..CONTEXTS; new_tag : tag_t; beat_entry : 0..ENTRIES; beat_error : boolean; bank_busy : boolean; oldest : context_t do
rule "clock"
  (new_context = CONTEXTS -> new_tag = 0) &
  (new_context < CONTEXTS -> now.contexts[new_context].phase = FREE) &
  (beat_entry = ENTRIES -> !beat_error) &
  (beat_entry < ENTRIES -> now.entries[beat_entry].busy & now.entries[beat_entry].received < BEATS & !now.buffer_valid)
==>
var
  next : state_r;
  u_outcome : array [context_t] of outcome_t;
  u_ref : array [slot_t] of boolean;
  miss_context : 0..CONTEXTS;
  answer_outcome : outcome_t;
  answer_slot : 0..SLOTS;
  victim : 0..SLOTS;
  grant : 0..CONTEXTS;
  write_taken : boolean;
  s : slot_t;
  t : tag_t;
  e : entry_t;
  final : boolean;
begin
  next := now;
  next.done_valid := false;
  undefine next.done_entry;
  undefine next.done_ok;

  -- U recheck of the early tag lookup
  for v : slot_t do
    u_ref[v] := false;
  end;
  for c : context_t do
    u_outcome[c] := RETRY;
    if now.contexts[c].phase = LOOKUP & now.contexts[c].stage = STAGE_U & now.contexts[c].early_found then
      s := now.contexts[c].slot;
      if FAULT = 2 then
        if now.contexts[c].early_state = VALID then
          u_outcome[c] := HIT;
        elsif now.contexts[c].early_state = PENDING then
          u_outcome[c] := JOIN;
        end;
      elsif now.slots[s].state = VALID & now.slots[s].tag = now.contexts[c].tag then
        u_outcome[c] := HIT;
      elsif now.slots[s].state = PENDING & now.slots[s].tag = now.contexts[c].tag then
        u_outcome[c] := JOIN;
      end;
      if u_outcome[c] != RETRY then
        u_ref[s] := true;
      end;
    end;
  end;

  -- miss port, oldest requester not being answered now
  miss_context := CONTEXTS;
  for c : context_t do
    if (miss_context = CONTEXTS | c = oldest) & now.contexts[c].phase = MISS &
       (FAULT = 3 | !(now.answer_valid & now.answer_context = c)) then
      miss_context := c;
    end;
  end;

  next.answer_valid := false;
  undefine next.answer_context;
  undefine next.answer_outcome;
  undefine next.answer_slot;
  next.start_valid := false;
  undefine next.start_slot;
  if miss_context < CONTEXTS then
    t := now.contexts[miss_context].tag;
    answer_outcome := RETRY;
    answer_slot := SLOTS;
    for v : slot_t do
      if now.slots[v].state = VALID & now.slots[v].tag = t then
        answer_outcome := HIT;
        answer_slot := v;
      elsif now.slots[v].state = PENDING & now.slots[v].tag = t then
        answer_outcome := JOIN;
        answer_slot := v;
      end;
    end;

    -- victim is unreferenced and not pending, INVALID first, then from the rotating pointer
    if answer_outcome = RETRY & free_entries() > (now.start_valid ? 1 : 0) then
      victim := SLOTS;
      for v : slot_t do
        if victim = SLOTS & now.slots[v].state = INVALID & !held(v) &
           (FAULT = 1 | !u_ref[v]) &
           (FAULT = 6 | !(now.answer_valid & now.answer_outcome != RETRY & now.answer_slot = v)) then
          victim := v;
        end;
      end;
      for k : 0..SLOTS-1 do
        s := (now.pointer + k) % SLOTS;
        if victim = SLOTS & now.slots[s].state != PENDING & !held(s) &
           (FAULT = 1 | !u_ref[s]) &
           (FAULT = 6 | !(now.answer_valid & now.answer_outcome != RETRY & now.answer_slot = s)) then
          victim := s;
        end;
      end;
      if victim < SLOTS then
        next.slots[victim].state := PENDING;
        next.slots[victim].tag := t;
        next.slots[victim].data_tag := t;
        next.slots[victim].words := 0;
        next.pointer := (victim + 1) % SLOTS;
        next.start_valid := true;
        next.start_slot := victim;
        answer_outcome := JOIN;
        answer_slot := victim;
      end;
    end;

    next.answer_valid := true;
    next.answer_context := miss_context;
    next.answer_outcome := answer_outcome;
    if answer_slot < SLOTS then
      next.answer_slot := answer_slot;
    end;
  end;

  -- fetch start into the lowest free entry
  if now.start_valid then
    e := ENTRIES - 1;
    for k : 0..ENTRIES-1 do
      if !now.entries[ENTRIES - 1 - k].busy then
        e := ENTRIES - 1 - k;
      end;
    end;
    assert !now.entries[e].busy "fetch start with no free entry";
    next.entries[e].busy := true;
    next.entries[e].slot := now.start_slot;
    next.entries[e].received := 0;
    next.entries[e].failed := false;
  end;

  -- read data beat
  if beat_entry < ENTRIES then
    e := beat_entry;
    final := now.entries[e].received + 1 = BEATS;
    next.entries[e].received := now.entries[e].received + 1;
    if beat_error | now.entries[e].failed then
      next.entries[e].failed := true;
      if final then
        next.done_valid := true;
        next.done_entry := e;
        next.done_ok := false;
      end;
    else
      next.buffer_valid := true;
      next.buffer_entry := e;
      next.buffer_slot := now.entries[e].slot;
      next.buffer_last := final;
      next.write_wait := 0;
      if FAULT = 4 & final then
        next.done_valid := true;
        next.done_entry := e;
        next.done_ok := true;
      end;
    end;
  end;

  -- bank arbitration, reads first unless a write has waited WRITE_WAIT cycles
  grant := CONTEXTS;
  write_taken := false;
  if now.buffer_valid & now.write_wait = WRITE_WAIT then
    write_taken := true;
  elsif !bank_busy then
    for c : context_t do
      if grant = CONTEXTS & now.contexts[c].phase = READ & now.contexts[c].stage = STAGE_G then
        grant := c;
      end;
    end;
    write_taken := now.buffer_valid & grant = CONTEXTS;
  end;

  next.write_a_valid := write_taken;
  undefine next.write_a_slot;
  if write_taken then
    next.write_a_slot := now.buffer_slot;
    next.buffer_valid := false;
    undefine next.buffer_entry;
    undefine next.buffer_slot;
    undefine next.buffer_last;
    next.write_wait := 0;
    if now.buffer_last & FAULT != 4 then
      next.done_valid := true;
      next.done_entry := now.buffer_entry;
      next.done_ok := true;
    end;
  elsif now.buffer_valid then
    next.write_wait := now.write_wait + 1;
  end;

  if now.write_a_valid then
    next.slots[now.write_a_slot].words := now.slots[now.write_a_slot].words + 1;
  end;

  -- fill done
  if now.done_valid then
    e := now.done_entry;
    s := now.entries[e].slot;
    assert now.slots[s].state = PENDING "fill done for a slot that is not pending";
    if now.done_ok then
      next.slots[s].state := VALID;
    elsif FAULT = 7 then
      next.slots[s].state := INVALID;
    else
      next.slots[s].state := FAILED;
    end;
    next.entries[e].busy := false;
    undefine next.entries[e].slot;
    undefine next.entries[e].received;
    undefine next.entries[e].failed;
  end;

  -- contexts
  for c : context_t do
    assert !(now.answer_valid & now.answer_context = c) | now.contexts[c].phase = MISS "miss answer for a context that is not missing";

    switch now.contexts[c].phase
    case FREE:
      if new_context = c then
        next.contexts[c].phase := LOOKUP;
        next.contexts[c].stage := STAGE_A;
        next.contexts[c].tag := new_tag;
        next.contexts[c].failed := false;
        next.contexts[c].early_found := false;
        for v : slot_t do
          if holds(v, new_tag) then
            next.contexts[c].early_found := true;
            next.contexts[c].slot := v;
            next.contexts[c].early_state := now.slots[v].state;
          end;
        end;
      end;

    case LOOKUP:
      if now.contexts[c].stage = STAGE_A then
        next.contexts[c].stage := STAGE_R;
      elsif now.contexts[c].stage = STAGE_R then
        next.contexts[c].stage := STAGE_U;
      else
        undefine next.contexts[c].early_found;
        undefine next.contexts[c].early_state;
        if u_outcome[c] = HIT then
          next.contexts[c].phase := READ;
          next.contexts[c].stage := STAGE_G;
        elsif u_outcome[c] = JOIN then
          next.contexts[c].phase := WAIT;
          undefine next.contexts[c].stage;
        else
          next.contexts[c].phase := MISS;
          undefine next.contexts[c].stage;
          undefine next.contexts[c].slot;
        end;
      end;

    case MISS:
      if now.answer_valid & now.answer_context = c & now.answer_outcome = HIT then
        next.contexts[c].phase := READ;
        next.contexts[c].stage := STAGE_G;
        next.contexts[c].slot := now.answer_slot;
      elsif now.answer_valid & now.answer_context = c & now.answer_outcome = JOIN then
        next.contexts[c].phase := WAIT;
        next.contexts[c].slot := now.answer_slot;
      end;

    case WAIT:
      s := now.contexts[c].slot;
      if FAULT = 5 then
        if now.done_valid & now.entries[now.done_entry].slot = s then
          if now.done_ok then
            next.contexts[c].phase := READ;
            next.contexts[c].stage := STAGE_G;
          else
            next.contexts[c].phase := DONE;
            next.contexts[c].failed := true;
            undefine next.contexts[c].slot;
          end;
        end;
      elsif now.slots[s].state = VALID then
        next.contexts[c].phase := READ;
        next.contexts[c].stage := STAGE_G;
      elsif now.slots[s].state = FAILED then
        next.contexts[c].phase := DONE;
        next.contexts[c].failed := true;
        undefine next.contexts[c].slot;
      end;
      assert next.contexts[c].phase != WAIT | now.slots[s].state = PENDING "parked context left waiting on a finished fill";

    case READ:
      s := now.contexts[c].slot;
      if now.contexts[c].stage = STAGE_G then
        if grant = c then
          next.contexts[c].stage := STAGE_A;
        end;
      elsif now.contexts[c].stage = STAGE_A then
        next.contexts[c].stage := STAGE_R;
      elsif now.contexts[c].stage = STAGE_R then
        assert now.slots[s].state = VALID & now.slots[s].tag = now.contexts[c].tag "slot read by a key it does not belong to";
        assert now.slots[s].data_tag = now.contexts[c].tag & now.slots[s].words = BEATS "read of stale or half-written data";
        next.contexts[c].stage := STAGE_U;
      else
        next.contexts[c].phase := DONE;
        undefine next.contexts[c].stage;
        undefine next.contexts[c].slot;
      end;

    case DONE:
      next.contexts[c].phase := FREE;
      undefine next.contexts[c].tag;
      undefine next.contexts[c].failed;
    endswitch;
  end;

  now := next;
end;
end;

startstate
begin
  undefine now;
  for c : context_t do
    now.contexts[c].phase := FREE;
  end;
  for s : slot_t do
    now.slots[s].state := INVALID;
    now.slots[s].words := 0;
  end;
  for e : entry_t do
    now.entries[e].busy := false;
  end;
  now.pointer := 0;
  now.answer_valid := false;
  now.start_valid := false;
  now.buffer_valid := false;
  now.write_wait := 0;
  now.write_a_valid := false;
  now.done_valid := false;
end;

invariant "a tag is valid or pending in one slot at most"
  forall s : slot_t do forall v : slot_t do
    (s != v & (now.slots[s].state = VALID | now.slots[s].state = PENDING)) -> !holds(v, now.slots[s].tag)
  endforall endforall;

invariant "a referenced slot is never the target of a fill"
  forall c : context_t do
    now.contexts[c].phase = READ ->
      (now.slots[now.contexts[c].slot].state = VALID & now.slots[now.contexts[c].slot].tag = now.contexts[c].tag)
  endforall;

liveness "the engine drains"
  forall c : context_t do now.contexts[c].phase = FREE endforall;
