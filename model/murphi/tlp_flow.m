-- ide_rx TLP flow at message level

-- Model size and decisions. The three decision switches hold the behaviour
-- that the RTL must have. Setting one of them to false brings back the
-- counterexample that the models document lists for it.
const
  DESCRIPTORS: 3;
  ROWS: 4;
  POSTED_HEADERS: 2;
  NONPOSTED_HEADERS: 1;
  POSTED_DATA_ROWS: 1;
  GROUP_LIMIT: 2;
  ENTRIES: 1;
  REFILLS: 2;
  CORE_RESET: false;

  -- While key writes wait for refills the generation tag never decides
  -- anything, so it keeps a single value.
  GENERATIONS: 1;

  HOLD_WRITE_ON_REFILLS: true;
  DROP_WAITS_FOR_PIPELINES: true;
  FULL_GROUP_FAILS: true;

type
  desc_index: 0..DESCRIPTORS-1;
  desc_count: 0..DESCRIPTORS;
  row_index: 0..ROWS-1;
  row_count: 0..ROWS;
  row_offset: 0..1;
  beat_count: 0..2;
  stream_t: enum {POSTED, NONPOSTED};
  key_set: 0..1;
  slot_t: 0..2;
  verdict_t: enum {PENDING, PASS, FAIL};
  block_state: enum {NONE, OWED, DONE};
  generation: 0..GENERATIONS-1;
  refill_count: 0..REFILLS;
  group_tag: 0..1;
  group_state: enum {IDLE, OPEN, CLOSED};
  member_count: 0..GROUP_LIMIT;

  -- keystream[0] also stands for the tag mask of a single TLP or of the
  -- first member of a group, which come from the same prefetch entry
  descriptor: record
    stream: stream_t;
    slot: slot_t;
    long: boolean;
    first_row: row_index;
    grouped: boolean;
    tag: group_tag;
    keystream: array [row_offset] of block_state;
    sent: beat_count;
    verdict: verdict_t;
    good: boolean;
  end;

  -- refills in flight, by generation and by whether a key write has
  -- completed since they were queued
  key_slot: record
    ready: boolean;
    tokens: 0..ENTRIES;
    gen: generation;
    refills: array [generation] of array [boolean] of refill_count;
  end;

  group: record
    state: group_state;
    members: member_count;
    key: key_set;
    first: desc_index;
    good: boolean;
  end;

-- The descriptor queue is kept with its head at index 0. The rows keep
-- their circular order.
var
  desc: array [desc_index] of descriptor;
  count: desc_count;
  orphan: boolean;

  row_base: row_index;
  rows_used: row_count;
  row_busy: array [row_index] of boolean;

  slot: array [slot_t] of key_slot;
  write_slot: slot_t;

  groups: array [group_tag] of group;
  open_tag: group_tag;

  failed: boolean;

  header_credits: array [stream_t] of 0..POSTED_HEADERS;
  data_credits: 0..POSTED_DATA_ROWS;

-- helpers

function slot_of(stream: stream_t; key: key_set): slot_t;
begin
  if stream = POSTED then
    return key;
  else
    return 2;
  end;
end;

function held(d: desc_index): boolean;
begin
  return d < count;
end;

function rows_of(d: desc_index): row_count;
begin
  if desc[d].long then
    return 2;
  else
    return 1;
  end;
end;

function held_rows(): 0..2*DESCRIPTORS;
var n: 0..2*DESCRIPTORS;
begin
  n := 0;
  for d: desc_index do
    if held(d) then
      n := n + rows_of(d);
    end;
  end;
  return n;
end;

function owes(d: desc_index): boolean;
begin
  return desc[d].keystream[0] = OWED | desc[d].keystream[1] = OWED;
end;

function refills_of(s: slot_t; g: generation): 0..2*REFILLS;
begin
  return slot[s].refills[g][false] + slot[s].refills[g][true];
end;

-- A key slot is busy while the pipelines owe blocks for one of its TLPs,
-- and also for one of its refills when that is asked for.
function slot_busy(s: slot_t; with_refills: boolean): boolean;
begin
  for d: desc_index do
    if held(d) then
      if desc[d].slot = s & owes(d) then
        return true;
      end;
    end;
  end;
  if with_refills then
    for g: generation do
      if refills_of(s, g) > 0 then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure top_up(s: slot_t);
var g: generation;
begin
  g := slot[s].gen;
  if slot[s].ready & slot[s].tokens + refills_of(s, g) < ENTRIES then
    assert slot[s].refills[g][false] < REFILLS "refill count overflow";
    slot[s].refills[g][false] := slot[s].refills[g][false] + 1;
  end;
end;

-- failures

-- Only what a dropped TLP still needs is kept, the blocks it is owed.
procedure set_fail(d: desc_index);
begin
  desc[d].verdict := FAIL;
  desc[d].grouped := false;
  undefine desc[d].tag;
  desc[d].good := false;
  for offset: row_offset do
    if desc[d].keystream[offset] = DONE then
      desc[d].keystream[offset] := NONE;
    end;
  end;
end;

-- Every TLP without a verdict fails with the stream, and so do open groups
-- and closed groups that still wait for their verdict.
procedure fail_all();
begin
  failed := true;
  for d: desc_index do
    if held(d) then
      if desc[d].verdict = PENDING then
        set_fail(d);
      end;
    end;
  end;
  for t: group_tag do
    undefine groups[t];
    groups[t].state := IDLE;
  end;
  undefine open_tag;
end;

-- buffer rows

procedure take_rows(d: desc_index);
var r: row_index;
begin
  assert rows_used + rows_of(d) <= ROWS "rows overflow with the link in credit";
  desc[d].first_row := (row_base + rows_used) % ROWS;
  for offset: row_offset do
    if offset < rows_of(d) then
      r := (row_base + rows_used + offset) % ROWS;
      assert !row_busy[r] "row owned twice";
      row_busy[r] := true;
    end;
  end;
  rows_used := rows_used + rows_of(d);
end;

procedure free_rows(d: desc_index);
var r: row_index;
begin
  assert desc[d].first_row = row_base "rows freed out of order";
  for offset: row_offset do
    if offset < rows_of(d) then
      r := (desc[d].first_row + offset) % ROWS;
      assert row_busy[r] "row freed twice";
      row_busy[r] := false;
    end;
  end;
  row_base := (row_base + rows_of(d)) % ROWS;
  rows_used := rows_used - rows_of(d);
end;

-- departure of the head, released or dropped

procedure depart();
var d: desc_index;
begin
  d := 0;

  -- credit return
  if desc[d].stream = POSTED then
    assert header_credits[POSTED] < POSTED_HEADERS "posted header credit returned twice";
  else
    assert header_credits[NONPOSTED] < NONPOSTED_HEADERS "non-posted header credit returned twice";
  end;
  header_credits[desc[d].stream] := header_credits[desc[d].stream] + 1;
  if desc[d].long then
    assert data_credits < POSTED_DATA_ROWS "data credit returned twice";
    data_credits := data_credits + 1;
  end;

  if owes(d) then
    orphan := true;
  end;
  free_rows(d);

  -- shift the queue
  for i: desc_index do
    if i + 1 < count then
      desc[i] := desc[i+1];
    end;
  end;
  undefine desc[count-1];
  count := count - 1;
  for t: group_tag do
    if groups[t].state != IDLE then
      assert groups[t].first > 0 "group head left before its verdict";
      groups[t].first := groups[t].first - 1;
    end;
  end;
end;

-- start state

procedure clear_engine();
begin
  undefine desc;
  count := 0;
  orphan := false;
  row_base := 0;
  rows_used := 0;
  for r: row_index do
    row_busy[r] := false;
  end;
  for t: group_tag do
    undefine groups[t];
    groups[t].state := IDLE;
  end;
  undefine open_tag;
  failed := false;
  header_credits[POSTED] := POSTED_HEADERS;
  header_credits[NONPOSTED] := NONPOSTED_HEADERS;
  data_credits := POSTED_DATA_ROWS;
end;

procedure clear_slot(s: slot_t; ready: boolean);
begin
  slot[s].ready := ready;
  slot[s].tokens := ready ? ENTRIES : 0;
  slot[s].gen := 0;
  for g: generation do
    slot[s].refills[g][false] := 0;
    slot[s].refills[g][true] := 0;
  end;
end;

startstate "keys loaded"
begin
  clear_engine();
  for s: slot_t do
    clear_slot(s, true);
  end;
  undefine write_slot;
end;

-- link: a TLP arrives

ruleset stream: stream_t; long: boolean; closing: boolean; key: key_set; good: boolean do
  rule "TLP arrives"
    header_credits[stream] > 0
    & (!long | data_credits > 0)
    & (stream = POSTED | (!long & closing & key = 0))
    & (closing | good)
  ==>
  var d: desc_index;
      s: slot_t;
      t: group_tag;
      malformed: boolean;
  begin
    -- link side
    header_credits[stream] := header_credits[stream] - 1;
    if long then
      data_credits := data_credits - 1;
    end;

    -- descriptor and rows
    assert count < DESCRIPTORS "descriptor overflow with the link in credit";
    d := count;
    count := count + 1;
    s := slot_of(stream, key);
    desc[d].stream := stream;
    desc[d].slot := s;
    desc[d].long := long;
    desc[d].grouped := false;
    desc[d].keystream[0] := NONE;
    desc[d].keystream[1] := NONE;
    desc[d].sent := 0;
    desc[d].verdict := PENDING;
    desc[d].good := good & closing;
    take_rows(d);

    -- checks at dispatch
    malformed := !slot[s].ready;
    if stream = POSTED & !isundefined(open_tag) then
      if groups[open_tag].key != key then
        malformed := true;
      elsif groups[open_tag].members = GROUP_LIMIT then
        malformed := true;
      elsif FULL_GROUP_FAILS & !closing & groups[open_tag].members + 1 = GROUP_LIMIT then
        malformed := true;
      end;
    end;

    if failed then
      set_fail(d);
    elsif malformed then
      set_fail(d);
      fail_all();
    elsif stream = POSTED & !isundefined(open_tag) then
      -- next member of the open group, block 0 queued with priority
      t := open_tag;
      desc[d].grouped := true;
      desc[d].tag := t;
      desc[d].keystream[0] := OWED;
      groups[t].members := groups[t].members + 1;
      if closing then
        groups[t].state := CLOSED;
        groups[t].good := good;
        undefine open_tag;
      end;
    else
      -- single TLP or first member of a new group
      if slot[s].tokens > 0 then
        slot[s].tokens := slot[s].tokens - 1;
        desc[d].keystream[0] := DONE;
      else
        desc[d].keystream[0] := OWED;
      end;
      top_up(s);
      if !closing then
        if groups[0].state = IDLE then
          t := 0;
        else
          assert groups[1].state = IDLE "no free group tag";
          t := 1;
        end;
        open_tag := t;
        groups[t].state := OPEN;
        groups[t].members := 1;
        groups[t].key := key;
        groups[t].first := d;
        desc[d].grouped := true;
        desc[d].tag := t;
      end;
    end;

    if long & !failed then
      desc[d].keystream[1] := OWED;
    end;
  end;
end;

-- AES pipelines, as a pool of owed blocks that finish in any order

ruleset d: desc_index; offset: row_offset do
  rule "pipeline delivers a TLP block"
    held(d) & desc[d].keystream[offset] = OWED
  ==>
  begin
    desc[d].keystream[offset] := DONE;
  end;
end;

rule "pipeline delivers a block of a TLP that has left"
  orphan
==>
begin
  error "keystream delivered to a TLP that has left";
end;

ruleset s: slot_t; g: generation; stale: boolean do
  rule "pipeline delivers a refill"
    slot[s].refills[g][stale] > 0
  ==>
  begin
    slot[s].refills[g][stale] := slot[s].refills[g][stale] - 1;
    if g = slot[s].gen & slot[s].ready then
      assert !stale "stale refill accepted";
      assert slot[s].tokens < ENTRIES "prefetch entry overflow";
      slot[s].tokens := slot[s].tokens + 1;
    end;
  end;
end;

-- verdicts

ruleset d: desc_index do
  rule "verdict of a single TLP"
    held(d) & desc[d].verdict = PENDING & !desc[d].grouped & desc[d].keystream[0] = DONE
  ==>
  begin
    if desc[d].good then
      desc[d].verdict := PASS;
    else
      fail_all();
    end;
  end;
end;

ruleset t: group_tag do
  rule "verdict of a group"
    groups[t].state = CLOSED & desc[groups[t].first].keystream[0] = DONE
  ==>
  begin
    if groups[t].good then
      for d: desc_index do
        if held(d) then
          if desc[d].grouped & desc[d].tag = t & desc[d].verdict = PENDING then
            desc[d].verdict := PASS;
            desc[d].good := true;
          end;
        end;
      end;
      undefine groups[t];
      groups[t].state := IDLE;
    else
      fail_all();
    end;
  end;
end;

-- release and drop at the head

rule "fabric takes a beat"
  count > 0 & desc[0].verdict = PASS & desc[0].sent < rows_of(0)
  & desc[0].keystream[desc[0].sent] = DONE
==>
begin
  assert desc[0].good "released without a passing MAC";
  desc[0].sent := desc[0].sent + 1;
  if desc[0].sent = rows_of(0) then
    depart();
  end;
end;

rule "TLP dropped"
  count > 0 & desc[0].verdict = FAIL & (!DROP_WAITS_FOR_PIPELINES | !owes(0))
==>
begin
  assert desc[0].sent = 0 "dropped TLP reached the fabric";
  depart();
end;

-- software

ruleset key: key_set do
  rule "key write requested"
    isundefined(write_slot)
  ==>
  begin
    write_slot := key;
  end;
end;

-- A write waits without acknowledge while its slot still owes blocks.
rule "key write completes"
  !isundefined(write_slot) & !slot_busy(write_slot, HOLD_WRITE_ON_REFILLS)
==>
var s: slot_t;
begin
  s := write_slot;
  slot[s].ready := false;
  slot[s].tokens := 0;
  slot[s].gen := (slot[s].gen + 1) % GENERATIONS;
  for g: generation do
    slot[s].refills[g][true] := slot[s].refills[g][true] + slot[s].refills[g][false];
    slot[s].refills[g][false] := 0;
  end;
  undefine write_slot;
end;

ruleset s: slot_t do
  rule "KEY_READY written"
    isundefined(write_slot) & !slot[s].ready
  ==>
  begin
    slot[s].ready := true;
    for i := 1 to ENTRIES do
      top_up(s);
    end;
  end;
end;

rule "FAIL cleared"
  failed
==>
begin
  failed := false;
end;

-- The reset run leaves out the drain properties, which a reset would
-- meet by itself.
rule "core reset"
  CORE_RESET
==>
begin
  clear_engine();
  for s: slot_t do
    clear_slot(s, false);
  end;
end;

-- properties

invariant "rows match descriptors"
  rows_used = held_rows();

invariant "rows in arrival order"
  forall d: desc_index do
    held(d) -> desc[d].first_row = (d = 0 ? row_base : (desc[d-1].first_row + rows_of(d-1)) % ROWS)
  end;

invariant "credits whole when empty"
  count = 0 -> (header_credits[POSTED] = POSTED_HEADERS & header_credits[NONPOSTED] = NONPOSTED_HEADERS & data_credits = POSTED_DATA_ROWS);

invariant "no beat before the verdict"
  forall d: desc_index do held(d) & desc[d].sent > 0 -> desc[d].verdict = PASS end;

liveness "engine drains"
  CORE_RESET | count = 0;

liveness "held key write completes"
  CORE_RESET | isundefined(write_slot);
