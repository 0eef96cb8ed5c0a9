-- ide_rx release order with two descriptor rings, one rule firing per clk_core cycle

-- Model size and decisions. The decision switches hold the behaviour that
-- the RTL must have. Setting one of them to false brings back the
-- counterexample that the models document lists for it. NP_READY_LOW holds
-- fab_np_ready at 0 for ever, and CHECK_LIVENESS turns the liveness
-- properties on.
const
  NP_DESCRIPTORS: 1;
  NP_ROWS: 1;
  PC_DESCRIPTORS: 3;
  PC_ROWS: 4;
  POSTED_HEADERS: 2;
  NONPOSTED_HEADERS: 1;
  COMPLETION_HEADERS: 1;
  POSTED_ROWS: 3;
  NONPOSTED_ROWS: 1;
  COMPLETION_ROWS: 1;
  STAMPS: 6;

  CHECK_LIVENESS: false;
  NP_READY_LOW: false;

  RING_SPLIT: true;
  PASS_WHEN_LOW: true;
  OLDER_HEAD: true;
  PASS_ONLY_WHEN_LOW: true;
  NP_AFTER_TRANSFER: true;
  CREDIT_ORDER_QUEUE: true;

  DESCRIPTORS: NP_DESCRIPTORS + PC_DESCRIPTORS;
  ROWS: NP_ROWS + PC_ROWS;

type
  index_t: 0..DESCRIPTORS-1;
  count_t: 0..DESCRIPTORS;
  rows_t: 0..ROWS;
  stamp_t: 0..STAMPS-1;
  ring_t: 0..1;
  class_t: enum {POSTED, NONPOSTED, COMPLETION};
  verdict_t: enum {PENDING, PASS, FAIL};
  size_t: 1..2;
  kind_t: 0..3;

  -- one TLP from its push to the free of its descriptor
  entry: record
    class: class_t;
    rows: size_t;
    grouped: boolean;
    open: boolean;
    verdict: verdict_t;
    arrival: stamp_t;
    read: 0..2;
    retired: boolean;
    release: stamp_t;
    ended: boolean;
    returned: boolean;
    rows_freed: boolean;
  end;

  beat: record
    arrival: stamp_t;
    sop: boolean;
    eop: boolean;
    np: boolean;
  end;

-- The array keeps arrival order over both rings with the oldest descriptor
-- at index 0, and an entry leaves it when its descriptor is freed.
var
  queue: array [index_t] of entry;
  count: count_t;
  next_arrival: stamp_t;
  next_release: stamp_t;
  next_credit: stamp_t;
  group_open: boolean;
  group_members: 0..POSTED_HEADERS;

  current: count_t;
  returning: boolean;
  returning_beat: beat;
  skid: array [0..1] of beat;
  skid_count: 0..2;
  held_q: boolean;

  np_q: boolean;
  np_pending: boolean;
  np_taken_q: boolean;
  np_starts: 0..2;

  headers: array [class_t] of 0..2;
  row_credits: array [class_t] of rows_t;

-- helpers

function header_limit(c: class_t): 0..2;
begin
  switch c
  case POSTED: return POSTED_HEADERS;
  case NONPOSTED: return NONPOSTED_HEADERS;
  else return COMPLETION_HEADERS;
  end;
end;

function row_limit(c: class_t): rows_t;
begin
  switch c
  case POSTED: return POSTED_ROWS;
  case NONPOSTED: return NONPOSTED_ROWS;
  else return COMPLETION_ROWS;
  end;
end;

function kind_class(kind: kind_t): class_t;
begin
  switch kind
  case 0, 1: return POSTED;
  case 2: return NONPOSTED;
  else return COMPLETION;
  end;
end;

-- With RING_SPLIT false every TLP shares ring 0, which then holds the whole
-- buffer.
function ring_of(c: class_t): ring_t;
begin
  if RING_SPLIT & c = NONPOSTED then
    return 1;
  end;
  return 0;
end;

function ring_descriptors(r: ring_t): count_t;
begin
  if !RING_SPLIT then
    return DESCRIPTORS;
  elsif r = 1 then
    return NP_DESCRIPTORS;
  end;
  return PC_DESCRIPTORS;
end;

function ring_rows(r: ring_t): rows_t;
begin
  if !RING_SPLIT then
    return ROWS;
  elsif r = 1 then
    return NP_ROWS;
  end;
  return PC_ROWS;
end;

function outstanding(c: class_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: index_t do
    if i < count then
      if queue[i].class = c & !queue[i].returned then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function ring_count(r: ring_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: index_t do
    if i < count then
      if ring_of(queue[i].class) = r then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function ring_rows_used(r: ring_t): rows_t;
var n: rows_t;
begin
  n := 0;
  for i: index_t do
    if i < count then
      if ring_of(queue[i].class) = r & !queue[i].rows_freed then
        n := n + queue[i].rows;
      end;
    end;
  end;
  return n;
end;

-- oldest TLP of a class group not yet released (read to its end or dropped)
function np_head(): count_t;
begin
  for i: index_t do
    if i < count then
      if !queue[i].retired & queue[i].class = NONPOSTED then
        return i;
      end;
    end;
  end;
  return count;
end;

function pc_head(): count_t;
begin
  for i: index_t do
    if i < count then
      if !queue[i].retired & queue[i].class != NONPOSTED then
        return i;
      end;
    end;
  end;
  return count;
end;

function credit_done(i: index_t): boolean;
begin
  return queue[i].retired & (queue[i].verdict = FAIL | queue[i].ended);
end;

-- the oldest entry of a ring whose descriptor or rows are still held
function ring_oldest_unreturned(r: ring_t): count_t;
begin
  for i: index_t do
    if i < count then
      if ring_of(queue[i].class) = r & !queue[i].returned then
        return i;
      end;
    end;
  end;
  return count;
end;

function ring_oldest_rows(r: ring_t): count_t;
begin
  for i: index_t do
    if i < count then
      if ring_of(queue[i].class) = r & !queue[i].rows_freed then
        return i;
      end;
    end;
  end;
  return count;
end;

procedure retire(i: index_t);
begin
  queue[i].retired := true;
  queue[i].release := next_release;
  next_release := (next_release + 1) % STAMPS;
end;

procedure give_credit(i: index_t);
begin
  assert !queue[i].returned "credits returned twice";
  assert queue[i].release = next_credit "credits returned out of release order";
  next_credit := (next_credit + 1) % STAMPS;
  queue[i].returned := true;
  headers[queue[i].class] := headers[queue[i].class] + 1;
  row_credits[queue[i].class] := row_credits[queue[i].class] + queue[i].rows;
end;

procedure remove(i: index_t);
begin
  assert queue[i].returned & queue[i].rows_freed "descriptor freed while held";
  for k: index_t do
    if k >= i & k + 1 < count then
      queue[k] := queue[k+1];
    end;
  end;
  undefine queue[count-1];
  count := count - 1;
  if current != DESCRIPTORS & current > i then
    current := current - 1;
  end;
end;

startstate "idle"
begin
  undefine queue;
  count := 0;
  next_arrival := 0;
  next_release := 0;
  next_credit := 0;
  group_open := false;
  group_members := 0;
  current := DESCRIPTORS;
  returning := false;
  undefine returning_beat;
  undefine skid;
  skid_count := 0;
  held_q := false;
  np_q := false;
  np_pending := false;
  np_taken_q := false;
  np_starts := 0;
  for c: class_t do
    headers[c] := header_limit(c);
    row_credits[c] := row_limit(c);
  end;
  -- the largest advertisement that the per-ring credit rules allow
  assert NONPOSTED_HEADERS <= NP_DESCRIPTORS & NONPOSTED_ROWS <= NP_ROWS
         & POSTED_HEADERS + COMPLETION_HEADERS <= PC_DESCRIPTORS
         & POSTED_ROWS + COMPLETION_ROWS <= PC_ROWS "credits outside the ring rules";
end;

-- One cycle. Inputs: a TLP from the link (kind 0 posted with MAC, 1 posted
-- group member without MAC, 2 non-posted, 3 completion), a verdict for one
-- TLP received whole, fab_ready and fab_np_ready at the closing edge.
ruleset arrive: boolean; kind: kind_t; size: size_t; verdict_for: 0..DESCRIPTORS;
        pass: boolean; fab_ready: boolean; fab_np_ready: boolean do
  rule "cycle"
    (!arrive -> (kind = 0 & size = 1))
    & (kind = 2 -> size = 1)
    & (arrive -> (headers[kind_class(kind)] > 0 & row_credits[kind_class(kind)] >= size))
    & (verdict_for < DESCRIPTORS -> (verdict_for < count & queue[verdict_for].verdict = PENDING
                                     & !queue[verdict_for].open))
    & (verdict_for = DESCRIPTORS -> pass)
    & (NP_READY_LOW -> !fab_np_ready)
  ==>
  var class: class_t;
      np: count_t;
      pc: count_t;
      pick: count_t;
      np_older: boolean;
      pick_np: boolean;
      started: boolean;
      read_now: boolean;
      space: boolean;
      shown: boolean;
      front: beat;
      last: boolean;
      done: boolean;
      i: index_t;
      committed: boolean;
      np_first_taken: boolean;
      np_offered: boolean;
  begin
    space := skid_count + (returning ? 1 : 0) < 2;
    read_now := false;
    committed := false;

    -- fabric side, from registers only
    shown := skid_count > 0;
    np_offered := false;
    if shown then
      front := skid[0];
      np_offered := front.np & front.sop & !held_q;
    else
      undefine front;
    end;

    -- ring choice at a TLP boundary, from registers
    if current = DESCRIPTORS then
      np := np_head();
      pc := pc_head();
      np_older := np < count & (pc = count | np < pc);
      if OLDER_HEAD then
        pick_np := np_older & (np_q | queue[np].verdict = FAIL);
      else
        pick_np := np < count & (np_q | queue[np].verdict = FAIL);
      end;
      if !PASS_WHEN_LOW then
        pick_np := np_older;
      end;
      if !PASS_ONLY_WHEN_LOW & np < count then
        if queue[np].verdict = PENDING then
          pick_np := false;
        end;
      end;
      pick := pick_np ? np : pc;

      if pick < count then
        started := false;
        if queue[pick].verdict = FAIL then
          retire(pick);
          started := true;
        elsif queue[pick].verdict = PASS & space
              & (queue[pick].class != NONPOSTED | (np_q & !np_pending)) then
          current := pick;
          started := true;
        end;

        -- order checks at the start of every release
        if started then
          for k: index_t do
            if k < pick then
              if queue[pick].class = NONPOSTED then
                assert queue[k].retired "non-posted TLP passed an earlier TLP";
              elsif queue[k].class != NONPOSTED then
                assert queue[k].retired "posted TLPs or completions out of order";
              elsif !queue[k].retired then
                assert !np_q "passed a non-posted TLP while fab_np_ready was 1";
              end;
            end;
          end;
        end;
      end;
    end;

    -- row read of the TLP in progress
    if current < DESCRIPTORS & space then
      i := current;
      read_now := true;
      last := queue[i].read + 1 = queue[i].rows;
      committed := queue[i].read = 0 & queue[i].class = NONPOSTED;
    end;

    -- edge: fabric transfer and skid
    np_first_taken := false;
    if shown & fab_ready then
      if front.np & front.sop then
        np_first_taken := true;
        np_starts := np_starts + 1;
        assert np_starts <= 1 "two non-posted TLPs started after the last edge with fab_np_ready at 1";
      end;
      if front.eop then
        done := false;
        for k: index_t do
          if k < count then
            if queue[k].arrival = front.arrival & queue[k].retired & !queue[k].ended
               & queue[k].verdict = PASS & !done then
              queue[k].ended := true;
              done := true;
            end;
          end;
        end;
        assert done "end beat of a TLP that is not held";
      end;
      skid[0] := skid[1];
      undefine skid[1];
      skid_count := skid_count - 1;
      if skid_count = 0 then
        undefine skid[0];
      end;
    end;
    held_q := shown & !fab_ready;
    if returning then
      skid[skid_count] := returning_beat;
      skid_count := skid_count + 1;
    end;
    returning := read_now;
    if read_now then
      returning_beat.arrival := queue[i].arrival;
      returning_beat.sop := queue[i].read = 0;
      returning_beat.eop := last;
      returning_beat.np := queue[i].class = NONPOSTED;
      queue[i].read := queue[i].read + 1;
      if last then
        retire(i);
        current := DESCRIPTORS;
      end;
    else
      undefine returning_beat;
    end;

    -- np_pending clears one edge after the first beat's transfer, or with
    -- NP_AFTER_TRANSFER false when the first beat is offered
    if committed then
      np_pending := true;
    elsif NP_AFTER_TRANSFER then
      if np_taken_q then
        np_pending := false;
      end;
    elsif np_offered then
      np_pending := false;
    end;
    np_taken_q := np_first_taken;
    np_q := fab_np_ready;
    if fab_np_ready then
      np_starts := 0;
    end;

    -- edge: verdict, a closing member decides its group
    if verdict_for < DESCRIPTORS then
      if queue[verdict_for].grouped then
        for k: index_t do
          if k < count then
            if queue[k].grouped & queue[k].verdict = PENDING then
              queue[k].verdict := pass ? PASS : FAIL;
            end;
          end;
        end;
      else
        queue[verdict_for].verdict := pass ? PASS : FAIL;
      end;
    end;

    -- edge: rows come back in ring order
    for r: ring_t do
      pick := ring_oldest_rows(r);
      if pick < count then
        if queue[pick].retired then
          queue[pick].rows_freed := true;
        end;
      end;
    end;

    -- edge: credit return, one TLP a cycle, in release order through the
    -- order queue, or with CREDIT_ORDER_QUEUE false from the oldest ring
    -- head whose return is due. With split rings the descriptor is freed
    -- with its return. One shared ring frees its oldest descriptor only.
    if !RING_SPLIT & count > 0 then
      if queue[0].returned & queue[0].rows_freed then
        remove(0);
      end;
    end;
    done := false;
    for k: index_t do
      if k < count & !done then
        if queue[k].retired & !queue[k].returned & credit_done(k)
           & (CREDIT_ORDER_QUEUE ? queue[k].release = next_credit
                                 : ring_oldest_unreturned(ring_of(queue[k].class)) = k) then
          give_credit(k);
          done := true;
          if RING_SPLIT then
            assert ring_oldest_unreturned(ring_of(queue[k].class)) = count
                   | ring_oldest_unreturned(ring_of(queue[k].class)) > k "descriptor freed out of ring order";
            assert queue[k].rows_freed "descriptor freed before its rows";
            remove(k);
          end;
        end;
      end;
    end;

    -- edge: link, within the partner's credits
    if arrive then
      class := kind_class(kind);
      assert ring_count(ring_of(class)) < ring_descriptors(ring_of(class)) "descriptors overrun with the link in credit";
      assert ring_rows_used(ring_of(class)) + size <= ring_rows(ring_of(class)) "rows overrun with the link in credit";
      headers[class] := headers[class] - 1;
      row_credits[class] := row_credits[class] - size;
      i := count;
      count := count + 1;
      queue[i].class := class;
      queue[i].rows := size;
      queue[i].grouped := kind = 1 | (kind = 0 & group_open);
      queue[i].open := kind = 1;
      queue[i].verdict := PENDING;
      queue[i].arrival := next_arrival;
      next_arrival := (next_arrival + 1) % STAMPS;
      queue[i].read := 0;
      queue[i].retired := false;
      undefine queue[i].release;
      queue[i].ended := false;
      queue[i].returned := false;
      queue[i].rows_freed := false;
      -- A member without MAC that fills the group fails it at once, as in
      -- the flow model.
      if kind = 1 then
        group_open := true;
        group_members := group_members + 1;
      end;
      if (kind = 0 & group_open) | group_members = POSTED_HEADERS then
        for k: index_t do
          if k < count then
            if queue[k].grouped & queue[k].verdict = PENDING then
              queue[k].open := false;
              if kind = 1 then
                queue[k].verdict := FAIL;
              end;
            end;
          end;
        end;
        group_open := false;
        group_members := 0;
      end;
    end;
  end;
end;

-- properties

invariant "header credits conserved"
  forall c: class_t do
    headers[c] + outstanding(c) = header_limit(c)
  end;

invariant "rings within the buffer"
  forall r: ring_t do
    ring_count(r) <= ring_descriptors(r) & ring_rows_used(r) <= ring_rows(r)
  end;

-- The liveness runs use a smaller size, see the models makefile.
liveness "engine drains"
  !CHECK_LIVENESS | NP_READY_LOW | (count = 0 & skid_count = 0 & !returning);

liveness "posted TLPs and completions leave"
  !CHECK_LIVENESS | !NP_READY_LOW | pc_head() = count;
