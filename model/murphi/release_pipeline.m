-- ide_rx buffer and release pipeline, one rule firing per clk_core cycle

-- Model size and decisions. The decision switches hold the behaviour that
-- the RTL must have. Setting one of them to false brings back the
-- counterexample that the models document lists for it.
const
  TLPS: 2;
  ROWS: 4;
  LINK_GAP: 2;
  WRITE_DEPTH: 2;
  KEYSTREAM_DEPTH: 2;
  SKID_DEPTH: 2;
  SEQUENCE: 4;

  RESERVE_KEYSTREAM_SPACE: true;
  DECRYPT_INTERLOCK: true;
  DECRYPT_WAITS_FOR_WRITE: true;

type
  tlp_index: 0..TLPS-1;
  tlp_count: 0..TLPS;
  row_index: 0..ROWS-1;
  row_count: 0..ROWS;
  row_offset: 0..1;
  half_index: 0..1;
  block_count: 0..3;
  sequence: 0..SEQUENCE-1;
  verdict_t: enum {PENDING, PASS, FAIL};
  data_t: enum {EMPTY, CIPHER, PLAIN};
  bank_index: 0..1;

  -- one TLP from dispatch to its credit return
  tlp: record
    seq: sequence;
    rows: 1..2;
    first_row: row_index;
    received: 0..2;
    keystream: block_count;
    verdict: verdict_t;
    read: 0..2;
    freed: boolean;
    sent: boolean;
  end;

  row_status: record
    owned: boolean;
    written: boolean;
    plain: array [half_index] of boolean;
  end;

  row_write: record
    row: row_index;
    first: boolean;
  end;

  block_ref: record
    row: row_index;
    half: half_index;
  end;

  -- other: the half that the decrypt read saw beside its own, which the
  -- full-row write-back puts back
  decrypt_stage: record
    valid: boolean;
    row: row_index;
    half: half_index;
    other: data_t;
  end;

  beat: record
    seq: sequence;
    offset: row_offset;
    last: boolean;
  end;

var
  tlps: array [tlp_index] of tlp;
  count: tlp_count;
  next_seq: sequence;

  status: array [row_index] of row_status;
  data: array [row_index] of array [half_index] of data_t;
  row_base: row_index;
  rows_used: row_count;

  write_queue: array [0..WRITE_DEPTH-1] of row_write;
  write_count: 0..WRITE_DEPTH;
  keystream_fifo: array [0..KEYSTREAM_DEPTH-1] of block_ref;
  keystream_count: 0..KEYSTREAM_DEPTH;
  read_stage: decrypt_stage;
  write_stage: decrypt_stage;

  skid: array [0..SKID_DEPTH-1] of beat;
  skid_count: 0..SKID_DEPTH;
  valid_q: boolean;
  ready_q: boolean;
  shown_q: beat;

  link_left: 0..1;
  link_gap: 0..LINK_GAP-1;
  link_rows: row_count;

  -- fabric receiver and credit counter
  expect_seq: sequence;
  expect_offset: row_offset;
  dropped: array [sequence] of boolean;
  credit_seq: sequence;

-- helpers

function bank(r: row_index): bank_index;
begin
  return r % 2;
end;

function row_of(t: tlp_index; offset: row_offset): row_index;
begin
  return (tlps[t].first_row + offset) % ROWS;
end;

function blocks_of(t: tlp_index): block_count;
begin
  if tlps[t].rows = 2 then
    return 3;
  else
    return 1;
  end;
end;

-- keystream order of a TLP: payload block 0 (upper half of row 0), then row 1
function block_of(t: tlp_index; k: block_count): block_ref;
var b: block_ref;
begin
  if k = 0 then
    b.row := row_of(t, 0);
    b.half := 1;
  else
    b.row := row_of(t, 1);
    b.half := k - 1;
  end;
  return b;
end;

function row_ready(r: row_index): boolean;
begin
  return status[r].written & status[r].plain[0] & status[r].plain[1];
end;

function rows_ready(t: tlp_index): boolean;
begin
  for offset: row_offset do
    if offset < tlps[t].rows then
      if !row_ready(row_of(t, offset)) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- first TLP whose rows are still in the buffer
function release_position(): tlp_count;
begin
  for t: tlp_index do
    if t < count then
      if !tlps[t].freed then
        return t;
      end;
    end;
  end;
  return count;
end;

-- oldest TLP received whole and still without a verdict
function verdict_position(): tlp_count;
begin
  for t: tlp_index do
    if t < count then
      if tlps[t].verdict = PENDING then
        if tlps[t].received = tlps[t].rows then
          return t;
        else
          return count;
        end;
      end;
    end;
  end;
  return count;
end;

function in_decrypt(r: row_index): boolean;
begin
  return (read_stage.valid & read_stage.row = r) | (write_stage.valid & write_stage.row = r);
end;

function credit_due(): boolean;
begin
  if count = 0 then
    return false;
  end;
  return (tlps[0].verdict = FAIL & tlps[0].freed) | tlps[0].sent;
end;

function held_rows(): 0..2*TLPS;
var n: 0..2*TLPS;
begin
  n := 0;
  for t: tlp_index do
    if t < count then
      if !tlps[t].freed then
        n := n + tlps[t].rows;
      end;
    end;
  end;
  return n;
end;

function credited_rows(): 0..2*TLPS;
var n: 0..2*TLPS;
begin
  n := 0;
  for t: tlp_index do
    if t < count then
      n := n + tlps[t].rows;
    end;
  end;
  return n;
end;

procedure free_rows(t: tlp_index);
var r: row_index;
begin
  assert tlps[t].first_row = row_base "rows freed out of order";
  for offset: row_offset do
    if offset < tlps[t].rows then
      r := row_of(t, offset);
      assert status[r].owned "row freed twice";
      assert !in_decrypt(r) "row freed during its decrypt";
      status[r].owned := false;
      status[r].written := false;
      status[r].plain[0] := false;
      status[r].plain[1] := false;
      data[r][0] := EMPTY;
      data[r][1] := EMPTY;
    end;
  end;
  row_base := (row_base + tlps[t].rows) % ROWS;
  rows_used := rows_used - tlps[t].rows;
  tlps[t].freed := true;
end;

-- The fabric receiver expects no beat of a dropped TLP.
procedure skip_dropped();
begin
  while expect_offset = 0 & dropped[expect_seq] do
    dropped[expect_seq] := false;
    expect_seq := (expect_seq + 1) % SEQUENCE;
  end;
end;

procedure push_write(r: row_index; first: boolean);
begin
  assert write_count < WRITE_DEPTH "ciphertext write queue overflow";
  write_queue[write_count].row := r;
  write_queue[write_count].first := first;
  write_count := write_count + 1;
end;

startstate "idle"
begin
  undefine tlps;
  count := 0;
  next_seq := 0;
  for r: row_index do
    status[r].owned := false;
    status[r].written := false;
    status[r].plain[0] := false;
    status[r].plain[1] := false;
    data[r][0] := EMPTY;
    data[r][1] := EMPTY;
  end;
  row_base := 0;
  rows_used := 0;
  undefine write_queue;
  write_count := 0;
  undefine keystream_fifo;
  keystream_count := 0;
  undefine read_stage;
  read_stage.valid := false;
  undefine write_stage;
  write_stage.valid := false;
  undefine skid;
  skid_count := 0;
  valid_q := false;
  ready_q := false;
  undefine shown_q;
  link_left := 0;
  link_gap := 0;
  link_rows := ROWS;
  expect_seq := 0;
  expect_offset := 0;
  for s: sequence do
    dropped[s] := false;
  end;
  credit_seq := 0;
end;

-- One cycle. Inputs: a ciphertext row from the link (the first row of a
-- new TLP of the given size when none is in progress), a keystream block
-- for the TLP at queue position key_for (TLPS for none), a verdict for the
-- oldest TLP that waits for one, and fab_ready.
ruleset arrive: boolean; size: 1..2; key_for: 0..TLPS; verdict: verdict_t; fab_ready: boolean do
  rule "cycle"
    (arrive -> (link_gap = 0 & (link_left > 0 | (count < TLPS & link_rows >= size))))
    & (size = 2 -> (arrive & link_left = 0))
    & (key_for < TLPS -> (key_for < count & tlps[key_for].keystream < blocks_of(key_for)
                          & (!RESERVE_KEYSTREAM_SPACE | keystream_count < KEYSTREAM_DEPTH)))
    & (verdict != PENDING -> verdict_position() < count)
  ==>
  var taken_before: boolean;
      fab_valid: boolean;
      shown: beat;
      bank_used: array [bank_index] of boolean;
      release: tlp_count;
      release_row: row_index;
      do_release: boolean;
      do_drop: boolean;
      do_writeback: boolean;
      do_cipher: boolean;
      do_decrypt: boolean;
      do_credit: boolean;
      verdict_for: tlp_count;
      b: block_ref;
      r: row_index;
      t: tlp_index;
      found: boolean;
  begin
    for k: bank_index do
      bank_used[k] := false;
    end;
    do_credit := credit_due();
    verdict_for := verdict_position();

    -- fabric output, from registers only
    taken_before := valid_q & ready_q;
    fab_valid := skid_count > (taken_before ? 1 : 0);
    if valid_q & !ready_q then
      assert fab_valid "fabric beat withdrawn before it was taken";
    end;
    if fab_valid then
      shown := skid[taken_before ? 1 : 0];
      if valid_q & !ready_q then
        assert shown = shown_q "fabric beat changed before it was taken";
      end;
    else
      undefine shown;
    end;

    -- Release reads take their bank first. The skid check sees only the
    -- registered fab_ready, so a read never counts on the beat shown now.
    release := release_position();
    do_release := false;
    do_drop := false;
    if release < count then
      if tlps[release].verdict = PASS & tlps[release].read < tlps[release].rows then
        release_row := row_of(release, tlps[release].read);
        do_release := row_ready(release_row) & skid_count - (taken_before ? 1 : 0) < SKID_DEPTH;
        if do_release then
          bank_used[bank(release_row)] := true;
        end;
      elsif tlps[release].verdict = FAIL then
        do_drop := tlps[release].received = tlps[release].rows
                   & tlps[release].keystream = blocks_of(release)
                   & rows_ready(release);
      end;
    end;

    -- decrypt write-back, then ciphertext write, then decrypt read
    do_writeback := write_stage.valid;
    if do_writeback then
      do_writeback := !bank_used[bank(write_stage.row)];
    end;
    if do_writeback then
      bank_used[bank(write_stage.row)] := true;
    end;

    do_cipher := write_count > 0;
    if do_cipher then
      do_cipher := !bank_used[bank(write_queue[0].row)];
    end;
    if do_cipher then
      bank_used[bank(write_queue[0].row)] := true;
    end;

    do_decrypt := keystream_count > 0;
    if do_decrypt then
      b := keystream_fifo[0];
      do_decrypt := !bank_used[bank(b.row)]
                    & (!read_stage.valid | !write_stage.valid | do_writeback)
                    & (!DECRYPT_WAITS_FOR_WRITE | status[b.row].written)
                    & (!DECRYPT_INTERLOCK | !in_decrypt(b.row));
    end;
    if do_decrypt then
      bank_used[bank(b.row)] := true;
    end;

    -- edge: release read into the skid
    if taken_before then
      if skid_count = 2 then
        skid[0] := skid[1];
      else
        undefine skid[0];
      end;
      undefine skid[1];
      skid_count := skid_count - 1;
    end;
    if do_release then
      assert data[release_row][0] = PLAIN & data[release_row][1] = PLAIN "beat released before its decrypt";
      assert skid_count < SKID_DEPTH "skid buffer overflow";
      skid[skid_count].seq := tlps[release].seq;
      skid[skid_count].offset := tlps[release].read;
      skid[skid_count].last := tlps[release].read + 1 = tlps[release].rows;
      skid_count := skid_count + 1;
      tlps[release].read := tlps[release].read + 1;
      if tlps[release].read = tlps[release].rows then
        free_rows(release);
      end;
    end;
    if do_drop then
      free_rows(release);
      dropped[tlps[release].seq] := true;
    end;

    -- edge: fabric transfer
    if fab_valid & fab_ready then
      assert shown.seq = expect_seq & shown.offset = expect_offset "fabric beat lost, duplicated or out of order";
      if shown.last then
        expect_offset := 0;
        expect_seq := (expect_seq + 1) % SEQUENCE;
        found := false;
        for i: tlp_index do
          if i < count then
            if tlps[i].seq = shown.seq then
              assert tlps[i].verdict = PASS "fabric beat of a TLP without a passing verdict";
              tlps[i].sent := true;
              found := true;
            end;
          end;
        end;
        assert found "fabric beat of a TLP that has left";
      else
        expect_offset := expect_offset + 1;
      end;
    end;
    skip_dropped();
    valid_q := fab_valid;
    ready_q := fab_ready;
    shown_q := shown;

    -- edge: decrypt pipeline
    if do_writeback then
      r := write_stage.row;
      data[r][write_stage.half] := PLAIN;
      data[r][1 - write_stage.half] := write_stage.other;
      status[r].plain[write_stage.half] := true;
      undefine write_stage;
      write_stage.valid := false;
    end;
    if read_stage.valid & !write_stage.valid then
      write_stage := read_stage;
      undefine read_stage;
      read_stage.valid := false;
    end;
    if do_decrypt then
      assert status[b.row].written "decrypt before its row was written";
      assert data[b.row][b.half] = CIPHER "decrypt of a half without ciphertext";
      read_stage.valid := true;
      read_stage.row := b.row;
      read_stage.half := b.half;
      read_stage.other := data[b.row][1 - b.half];
      for i: 0..KEYSTREAM_DEPTH-2 do
        if i + 1 < keystream_count then
          keystream_fifo[i] := keystream_fifo[i+1];
        end;
      end;
      keystream_count := keystream_count - 1;
      undefine keystream_fifo[keystream_count];
    end;

    -- edge: ciphertext write, the header half of row 0 is plain already
    if do_cipher then
      r := write_queue[0].row;
      assert status[r].owned & !status[r].written "ciphertext written to a row it does not own";
      status[r].written := true;
      status[r].plain[0] := write_queue[0].first;
      data[r][0] := write_queue[0].first ? PLAIN : CIPHER;
      data[r][1] := CIPHER;
      for i: 0..WRITE_DEPTH-2 do
        if i + 1 < write_count then
          write_queue[i] := write_queue[i+1];
        end;
      end;
      write_count := write_count - 1;
      undefine write_queue[write_count];
    end;

    -- edge: verdict
    if verdict != PENDING then
      tlps[verdict_for].verdict := verdict;
    end;

    -- edge: keystream from the pipelines
    if key_for < TLPS then
      assert keystream_count < KEYSTREAM_DEPTH "keystream FIFO overflow";
      keystream_fifo[keystream_count] := block_of(key_for, tlps[key_for].keystream);
      keystream_count := keystream_count + 1;
      tlps[key_for].keystream := tlps[key_for].keystream + 1;
    end;

    -- edge: link
    if link_gap > 0 then
      link_gap := link_gap - 1;
    end;
    if arrive then
      link_gap := LINK_GAP - 1;
      if link_left > 0 then
        t := count - 1;
        push_write(row_of(t, tlps[t].received), false);
        tlps[t].received := tlps[t].received + 1;
        link_left := 0;
      else
        assert rows_used + size <= ROWS "rows overflow with the link in credit";
        t := count;
        count := count + 1;
        tlps[t].seq := next_seq;
        next_seq := (next_seq + 1) % SEQUENCE;
        tlps[t].rows := size;
        tlps[t].first_row := (row_base + rows_used) % ROWS;
        tlps[t].received := 1;
        tlps[t].keystream := 0;
        tlps[t].verdict := PENDING;
        tlps[t].read := 0;
        tlps[t].freed := false;
        tlps[t].sent := false;
        for offset: row_offset do
          if offset < size then
            r := row_of(t, offset);
            assert !status[r].owned "row owned twice";
            status[r].owned := true;
          end;
        end;
        rows_used := rows_used + size;
        link_rows := link_rows - size;
        link_left := size - 1;
        push_write(tlps[t].first_row, true);
      end;
    end;

    -- edge: credit return, one TLP a cycle in arrival order
    if do_credit then
      assert tlps[0].seq = credit_seq "credit returned out of order";
      credit_seq := (credit_seq + 1) % SEQUENCE;
      link_rows := link_rows + tlps[0].rows;
      for i: tlp_index do
        if i + 1 < count then
          tlps[i] := tlps[i+1];
        end;
      end;
      undefine tlps[count-1];
      count := count - 1;
    end;
  end;
end;

-- properties

invariant "rows match TLPs"
  rows_used = held_rows();

invariant "row credits conserved"
  link_rows + credited_rows() = ROWS;

invariant "no beat before the verdict"
  forall t: tlp_index do t < count & tlps[t].read > 0 -> tlps[t].verdict = PASS end;

liveness "pipeline drains"
  count = 0 & skid_count = 0;
