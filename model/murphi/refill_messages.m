const
  CONTEXTS : 3;
  SLOTS : 2;
  ENTRIES : 2;
  TAGS : 2;
  KEY_BEATS : 1;
  POINTER_BEATS : 1;
  BEATS : 2;
  READS : 1;
  QUEUE : 4;

  -- 0 correct, 1 readers hold no reference, 2 failed entry freed at the error beat,
  -- 3 fill complete at its last beat, 4 apply keeps unchanged slots,
  -- 5 a waiter on a failed fill is never ended
  FAULT : 0;

type
  context_t : scalarset(CONTEXTS);
  slot_t : scalarset(SLOTS);
  entry_t : scalarset(ENTRIES);
  tag_t : scalarset(TAGS);
  count_t : 0..BEATS;
  phase_t : enum { FREE, LOOKUP, WAIT, READ, DONE };
  slot_state_t : enum { INVALID, PENDING, VALID, FAILED };

  context_r : record
    phase : phase_t;
    tag : tag_t;
    version : boolean;
    slot : slot_t;
    reads : 0..READS;
    failed : boolean;
  end;

  slot_r : record
    state : slot_state_t;
    tag : tag_t;
    data_tag : tag_t;
    data_version : boolean;
    words : count_t;
  end;

  entry_r : record
    busy : boolean;
    slot : slot_t;
    generation : boolean;
    bursts : 0..2;
    received : count_t;
    buffered : count_t;
    written : count_t;
    failed : boolean;
  end;

  beat_r : record
    generation : boolean;
    index : 0..BEATS-1;
  end;

  channel_r : record
    count : 0..QUEUE;
    beats : array [0..QUEUE-1] of beat_r;
  end;

var
  contexts : array [context_t] of context_r;
  slots : array [slot_t] of slot_r;
  entries : array [entry_t] of entry_r;
  channels : array [entry_t] of channel_r;
  versions : array [tag_t] of boolean;
  apply_pending : boolean;
  apply_run : tag_t;

function referenced(s : slot_t) : boolean;
begin
  for c : context_t do
    if contexts[c].phase = WAIT & contexts[c].slot = s then
      return true;
    end;
    if FAULT != 1 & contexts[c].phase = READ & contexts[c].slot = s then
      return true;
    end;
  end;
  return false;
end;

function holds(s : slot_t; t : tag_t) : boolean;
begin
  return (slots[s].state = VALID | slots[s].state = PENDING) & slots[s].tag = t;
end;

function reader_on(s : slot_t) : boolean;
begin
  for c : context_t do
    if contexts[c].phase = READ & contexts[c].slot = s then
      return true;
    end;
  end;
  return false;
end;

function drained() : boolean;
begin
  for c : context_t do
    if contexts[c].phase != FREE then
      return false;
    end;
  end;
  for e : entry_t do
    if entries[e].busy | channels[e].count != 0 then
      return false;
    end;
  end;
  return true;
end;

procedure release_entry(e : entry_t);
begin
  entries[e].busy := false;
  undefine entries[e].slot;
  undefine entries[e].bursts;
  undefine entries[e].received;
  undefine entries[e].buffered;
  undefine entries[e].written;
  undefine entries[e].failed;
end;

procedure push_burst(e : entry_t; first : count_t; beats : count_t);
begin
  for i : 0..BEATS-1 do
    if i >= first & i < first + beats then
      assert channels[e].count < QUEUE "read channel model overflow";
      channels[e].beats[channels[e].count].generation := entries[e].generation;
      channels[e].beats[channels[e].count].index := i;
      channels[e].count := channels[e].count + 1;
    end;
  end;
end;

procedure pop_beat(e : entry_t);
begin
  for i : 0..QUEUE-2 do
    if i + 1 < channels[e].count then
      channels[e].beats[i] := channels[e].beats[i + 1];
    end;
  end;
  channels[e].count := channels[e].count - 1;
  undefine channels[e].beats[channels[e].count];
end;

procedure fill_ended(s : slot_t; ok : boolean);
begin
  assert slots[s].state = PENDING "fill report for a slot that is not pending";
  if ok then
    slots[s].state := VALID;
  else
    slots[s].state := FAILED;
  end;
end;

-- requests

ruleset c : context_t; t : tag_t do
  rule "accept"
    contexts[c].phase = FREE & !apply_pending
  ==>
  begin
    contexts[c].phase := LOOKUP;
    contexts[c].tag := t;
    contexts[c].version := versions[t];
    contexts[c].failed := false;
  end;
end;

ruleset c : context_t do
  rule "lookup finds the tag"
    contexts[c].phase = LOOKUP &
    exists s : slot_t do holds(s, contexts[c].tag) endexists
  ==>
  begin
    for s : slot_t do
      if slots[s].state = VALID & slots[s].tag = contexts[c].tag then
        contexts[c].phase := READ;
        contexts[c].slot := s;
        contexts[c].reads := 0;
      elsif slots[s].state = PENDING & slots[s].tag = contexts[c].tag then
        contexts[c].phase := WAIT;
        contexts[c].slot := s;
      end;
    end;
  end;
end;

-- the victim is any unreferenced slot that is not pending, which covers every policy
ruleset c : context_t; s : slot_t; e : entry_t do
  rule "lookup misses and allocates"
    contexts[c].phase = LOOKUP &
    !(exists v : slot_t do holds(v, contexts[c].tag) endexists) &
    slots[s].state != PENDING & !referenced(s) & !entries[e].busy
  ==>
  begin
    slots[s].state := PENDING;
    slots[s].tag := contexts[c].tag;
    slots[s].data_tag := contexts[c].tag;
    slots[s].data_version := versions[contexts[c].tag];
    slots[s].words := 0;

    entries[e].busy := true;
    entries[e].slot := s;
    entries[e].generation := !entries[e].generation;
    entries[e].bursts := 0;
    entries[e].received := 0;
    entries[e].buffered := 0;
    entries[e].written := 0;
    entries[e].failed := false;

    contexts[c].phase := WAIT;
    contexts[c].slot := s;
  end;
end;

ruleset c : context_t do
  rule "waiter sees its fill end"
    contexts[c].phase = WAIT &
    (slots[contexts[c].slot].state = VALID | (FAULT != 5 & slots[contexts[c].slot].state = FAILED))
  ==>
  begin
    if slots[contexts[c].slot].state = VALID then
      contexts[c].phase := READ;
      contexts[c].reads := 0;
    else
      contexts[c].phase := DONE;
      contexts[c].failed := true;
      undefine contexts[c].slot;
    end;
  end;

  rule "read the slot"
    contexts[c].phase = READ & contexts[c].reads < READS
  ==>
  var s : slot_t;
  begin
    s := contexts[c].slot;
    assert slots[s].state = VALID & slots[s].tag = contexts[c].tag "read of a slot that does not hold the key's tag";
    assert slots[s].data_tag = contexts[c].tag & slots[s].data_version = contexts[c].version "read returned stale data";
    assert slots[s].words = BEATS "read of a half-written slot";
    contexts[c].reads := contexts[c].reads + 1;
  end;

  rule "lookup ends"
    contexts[c].phase = READ & contexts[c].reads = READS
  ==>
  begin
    contexts[c].phase := DONE;
    undefine contexts[c].slot;
    undefine contexts[c].reads;
  end;

  rule "result taken"
    contexts[c].phase = DONE
  ==>
  begin
    contexts[c].phase := FREE;
    undefine contexts[c].tag;
    undefine contexts[c].version;
    undefine contexts[c].failed;
  end;
end;

-- AXI read master and interconnect

ruleset e : entry_t do
  rule "issue key burst"
    entries[e].busy & entries[e].bursts = 0
  ==>
  begin
    push_burst(e, 0, KEY_BEATS);
    entries[e].bursts := 1;
  end;

  rule "issue pointer burst"
    entries[e].busy & entries[e].bursts = 1
  ==>
  begin
    push_burst(e, KEY_BEATS, POINTER_BEATS);
    entries[e].bursts := 2;
  end;
end;

ruleset e : entry_t; slave_error : boolean do
  rule "beat returns"
    channels[e].count > 0
  ==>
  var beat : beat_r;
  begin
    beat := channels[e].beats[0];
    pop_beat(e);
    assert entries[e].busy "beat for an entry with no fetch";
    assert beat.generation = entries[e].generation "beat of an earlier fetch reached a reused entry";
    assert beat.index = entries[e].received "beats of one ID out of order";

    entries[e].received := entries[e].received + 1;
    if slave_error then
      entries[e].failed := true;
    end;
    if !entries[e].failed then
      entries[e].buffered := entries[e].buffered + 1;
    end;

    if FAULT = 2 & slave_error then
      fill_ended(entries[e].slot, false);
      release_entry(e);
    elsif entries[e].failed & entries[e].received = BEATS then
      fill_ended(entries[e].slot, false);
      release_entry(e);
    elsif FAULT = 3 & entries[e].received = BEATS then
      slots[entries[e].slot].state := VALID;
    end;
  end;
end;

ruleset e : entry_t do
  rule "write a beat into the slot"
    entries[e].busy & entries[e].buffered > 0
  ==>
  var s : slot_t;
  begin
    s := entries[e].slot;
    assert !reader_on(s) "fill writes a slot that a lookup is reading";
    slots[s].words := slots[s].words + 1;
    entries[e].buffered := entries[e].buffered - 1;
    entries[e].written := entries[e].written + 1;
    if entries[e].written = BEATS then
      if FAULT != 3 then
        fill_ended(s, true);
      end;
      release_entry(e);
    end;
  end;
end;

-- apply

ruleset r : tag_t do
  rule "apply arrives"
    !apply_pending
  ==>
  begin
    apply_pending := true;
    apply_run := r;
  end;
end;

rule "apply installs after drain"
  apply_pending & drained()
==>
begin
  for s : slot_t do
    if FAULT != 4 & slots[s].state != INVALID & slots[s].tag = apply_run then
      slots[s].state := INVALID;
    end;
  end;
  versions[apply_run] := !versions[apply_run];
  apply_pending := false;
  undefine apply_run;
end;

startstate
begin
  undefine contexts;
  for c : context_t do
    contexts[c].phase := FREE;
  end;
  undefine slots;
  for s : slot_t do
    slots[s].state := INVALID;
    slots[s].words := 0;
  end;
  undefine entries;
  undefine channels;
  for e : entry_t do
    entries[e].busy := false;
    entries[e].generation := false;
    channels[e].count := 0;
  end;
  for t : tag_t do
    versions[t] := false;
  end;
  apply_pending := false;
  undefine apply_run;
end;

invariant "a tag is valid or pending in one slot at most"
  forall s : slot_t do forall v : slot_t do
    (s != v & (slots[s].state = VALID | slots[s].state = PENDING) & (slots[v].state = VALID | slots[v].state = PENDING))
      -> !holds(v, slots[s].tag)
  endforall endforall;

invariant "a pending slot has exactly one fetch entry"
  forall s : slot_t do
    slots[s].state = PENDING ->
      (exists e : entry_t do entries[e].busy & entries[e].slot = s endexists)
  endforall;

liveness "every accepted key finishes and the engine drains"
  drained();
