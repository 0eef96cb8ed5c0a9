// In-order release of TLPs from the row buffer. Descriptors wait in a 64-entry
// queue, and the head either reads its rows to the fabric as each becomes
// plain, once it has a pass verdict, or walks its rows until all are plain and
// frees them without a beat when it fails or is dropped. A non-posted head
// starts only after fab_np_ready was seen at 1 and once the previous
// non-posted TLP has offered its first beat. Credits go back in arrival order,
// for a forwarded TLP only after its last beat has left.
module ide_release (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         descriptor_valid,
  input  logic [8:0]   descriptor_first_row,
  input  logic [3:0]   descriptor_row_count,
  input  logic [1:0]   descriptor_credit_type,
  input  logic [4:0]   descriptor_data_credits,
  input  logic         descriptor_group_member,
  input  logic         descriptor_drop,

  input  logic         verdict_valid,
  input  logic [5:0]   verdict_descriptor,
  input  logic         verdict_pass,
  input  logic         verdict_group,

  output logic         release_free_valid,
  output logic [3:0]   release_free_rows,
  output logic         release_descriptor_free,

  output logic         release_read_valid,
  output logic [8:0]   release_read_row,
  input  logic [255:0] release_read_data,
  output logic [8:0]   plain_query_row,
  input  logic         plain_query_result,
  input  logic [9:0]   write_pointer,

  input  logic         ingress_busy,
  output logic         engine_empty,
  output logic         crd_ready,

  output logic         fab_valid,
  output logic [255:0] fab_data,
  output logic         fab_sop,
  output logic         fab_eop,
  input  logic         fab_ready,
  input  logic         fab_np_ready,
  output logic         fab_abort,

  output logic         crd_valid,
  output logic [1:0]   crd_type,
  output logic [4:0]   crd_data
);

  // Descriptor queue
  // Three pointers run over the 64 entries: tail (push), head (release) and
  // credit (return). An entry is waiting from its push until the head retires
  // it, and held until its credits have gone back.
  logic [3:0]  entry_rows [64];
  logic [1:0]  entry_type [64];
  logic [4:0]  entry_credits [64];
  logic [63:0] entry_member;
  logic [63:0] entry_drop;
  logic [63:0] entry_decided;
  logic [63:0] entry_pass;
  logic [63:0] entry_forwarded;
  logic [63:0] entry_waiting;

  logic [6:0]  tail;
  logic [6:0]  head;
  logic [6:0]  credit;
  logic [6:0]  held_count;
  logic [5:0]  tail_index;
  logic [5:0]  head_index;
  logic [5:0]  credit_index;

  assign tail_index = tail[5:0];
  assign head_index = head[5:0];
  assign credit_index = credit[5:0];
  assign held_count = tail - credit;

  // Verdict target
  // Only waiting descriptors take a verdict, and the first one wins. A
  // verdict for a descriptor that the head has already retired (a forced
  // group failure sent after its drop, or a pass that comes after the
  // failed state has failed the TLP) is ignored.
  logic        verdict_on_push;
  logic        verdict_target_waiting;
  logic [63:0] head_or_later;
  logic [63:0] before_target;
  logic [63:0] group_update;

  assign verdict_on_push = descriptor_valid && verdict_descriptor == tail_index;
  assign verdict_target_waiting = entry_waiting[verdict_descriptor] || verdict_on_push;

  // Group verdict reach
  // A group verdict also settles every undecided member between the head and
  // its target. The range is built from two thermometer codes, and wraps
  // when the target index is below the head index.
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      head_or_later[index] = 6'(index) >= head_index;
      before_target[index] = 6'(index) < verdict_descriptor;
    end
  end

  always_comb begin
    if (verdict_descriptor < head_index) begin
      group_update = (head_or_later | before_target) & entry_waiting & entry_member & ~entry_decided;
    end else begin
      group_update = head_or_later & before_target & entry_waiting & entry_member & ~entry_decided;
    end
  end

  // Head
  logic [3:0] head_rows;
  logic       head_nonposted;
  logic       head_valid;
  logic       head_member;
  logic       head_drop;
  logic       pass_for_head;
  logic       head_open;
  logic       head_forward;
  logic       head_discard;
  logic [9:0] cursor;
  logic [3:0] row_done;
  logic       cursor_plain;
  logic       rows_left;
  logic       last_row;
  logic       read_space;
  logic       read;
  logic       step;
  logic       advance;
  logic       retire;
  logic       nonposted_allowed;
  logic       np_ready_q;
  logic       np_pending;
  logic       np_offered;
  logic       np_commit;

  logic       head_entry_decided;
  logic       head_entry_pass;

  assign head_valid = tail != head;

  // A pass verdict that finds the head's row plain reads it in the same
  // cycle, so the path from the verdict port to the read request is kept to
  // a compare, a mux and a few gates. Everything else comes from registers,
  // including a copy of the head entry. A fail verdict acts a cycle later,
  // from the entry.
  logic       head_verdict;

  assign head_verdict = verdict_valid && (verdict_descriptor == head_index || (verdict_group && head_member && verdict_target_waiting));
  assign pass_for_head = head_verdict && verdict_pass;
  assign head_open = head_valid && !head_drop && rows_left && cursor_plain && read_space;
  assign head_forward = head_valid && !head_drop && (head_entry_decided ? head_entry_pass : pass_for_head);
  assign head_discard = head_valid && (head_drop || (head_entry_decided && !head_entry_pass));

  assign rows_left = row_done != head_rows;
  assign last_row = row_done == head_rows - 4'd1;
  assign read = head_open && nonposted_allowed && (head_entry_decided ? head_entry_pass : pass_for_head);
  assign step = head_discard && rows_left && cursor_plain;
  assign advance = read || step;
  assign retire = (head_forward || head_discard) && (!rows_left || (advance && last_row));

  assign release_read_valid = read;
  assign release_read_row = cursor[8:0];

  // Non-posted start
  // A non-posted TLP is committed when its first row is read, which is two or
  // more cycles before its first beat is offered. We commit one only when
  // fab_np_ready was 1 at the last edge and no earlier non-posted TLP was
  // still waiting to offer its first beat at that edge, so at most one
  // non-posted TLP starts after the receiver lowers fab_np_ready.
  assign nonposted_allowed = !head_nonposted || row_done != 4'd0 || (np_ready_q && !np_pending);
  assign np_commit = read && head_nonposted && row_done == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      np_ready_q <= 1'b0;
      np_pending <= 1'b0;
    end else begin
      np_ready_q <= fab_np_ready;
      np_pending <= np_commit || (np_pending && !np_offered);
    end
  end

  // Row status
  // The row at the cursor is queried until it is plain, and then the row
  // after it, so the status is ready the cycle the cursor moves on. A row is
  // only trusted once the write pointer has passed it, and a plain row stays
  // plain until it is freed, so a status one cycle old is safe.
  logic [9:0] query_count;
  logic [9:0] query_distance;
  logic       query_plain;

  assign query_count = cursor_plain ? cursor + 10'd1 : cursor;
  assign query_distance = write_pointer - query_count - 10'd1;
  assign query_plain = plain_query_result && query_distance < 10'd512;
  assign plain_query_row = query_count[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor <= '0;
      row_done <= '0;
      cursor_plain <= 1'b0;
    end else begin
      if (advance) begin
        cursor <= cursor + 10'd1;
      end
      if (retire) begin
        row_done <= '0;
      end else if (advance) begin
        row_done <= row_done + 4'd1;
      end
      cursor_plain <= advance ? query_plain : (cursor_plain || query_plain);
    end
  end

  // Queue pointers and entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
    end else begin
      if (descriptor_valid) begin
        tail <= tail + 7'd1;
      end
      if (retire) begin
        head <= head + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_valid) begin
      entry_rows[tail_index] <= descriptor_row_count;
      entry_type[tail_index] <= descriptor_credit_type;
      entry_credits[tail_index] <= descriptor_data_credits;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_waiting <= '0;
    end else begin
      if (descriptor_valid) begin
        entry_waiting[tail_index] <= 1'b1;
      end
      if (retire) begin
        entry_waiting[head_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_valid) begin
      entry_member[tail_index] <= descriptor_group_member;
      entry_drop[tail_index] <= descriptor_drop;
    end
  end

  // Verdicts
  logic [63:0] decided_next;
  logic [63:0] pass_next;

  always_comb begin
    decided_next = entry_decided;
    pass_next = entry_pass;
    if (verdict_valid && verdict_group && verdict_target_waiting) begin
      decided_next = decided_next | group_update;
      pass_next = (pass_next & ~group_update) | (group_update & {64{verdict_pass}});
    end
    if (descriptor_valid) begin
      decided_next[tail_index] = 1'b0;
    end
    if (verdict_valid && verdict_target_waiting && (verdict_on_push || !entry_decided[verdict_descriptor])) begin
      decided_next[verdict_descriptor] = 1'b1;
      pass_next[verdict_descriptor] = verdict_pass;
    end
  end

  always_ff @(posedge clk) begin
    entry_decided <= decided_next;
    entry_pass <= pass_next;
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      entry_forwarded[head_index] <= head_forward;
    end
  end

  // Head copy
  // Loaded with the entry after the head when the head retires, or with the
  // pushed descriptor when the queue is empty, and it follows the verdicts.
  // Its decision is worked out directly from the verdict port, not through
  // the decision vectors, to keep it short.
  logic [5:0] following_index;
  logic       push_to_head;
  logic       push_to_following;
  logic       following_member;
  logic       following_known;
  logic       following_verdict;

  assign following_index = head_index + 6'd1;
  assign push_to_head = descriptor_valid && tail_index == head_index;
  assign push_to_following = descriptor_valid && tail_index == following_index;
  assign following_member = push_to_following ? descriptor_group_member : entry_member[following_index];
  assign following_known = !push_to_following && entry_decided[following_index];
  assign following_verdict = verdict_valid && (verdict_descriptor == following_index || (verdict_group && following_member && verdict_target_waiting && verdict_descriptor != head_index));

  always_ff @(posedge clk) begin
    if (retire) begin
      head_rows <= push_to_following ? descriptor_row_count : entry_rows[following_index];
      head_nonposted <= (push_to_following ? descriptor_credit_type : entry_type[following_index]) == 2'd1;
      head_member <= following_member;
      head_drop <= push_to_following ? descriptor_drop : entry_drop[following_index];
      head_entry_decided <= following_known || following_verdict;
      head_entry_pass <= following_known ? entry_pass[following_index] : verdict_pass;
    end else if (push_to_head) begin
      head_rows <= descriptor_row_count;
      head_nonposted <= descriptor_credit_type == 2'd1;
      head_member <= descriptor_group_member;
      head_drop <= descriptor_drop;
      head_entry_decided <= verdict_valid && verdict_on_push;
      head_entry_pass <= verdict_pass;
    end else begin
      head_entry_decided <= head_entry_decided || (head_valid && head_verdict);
      head_entry_pass <= head_entry_decided ? head_entry_pass : verdict_pass;
    end
  end

  // Freed rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_free_valid <= 1'b0;
    end else begin
      release_free_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    release_free_rows <= head_rows;
  end

  // Skid buffer
  // The fabric sees the front slot, or the slot behind it when the registered
  // transfer says the front beat was taken at the last edge, and the front
  // slot is emptied at the next edge. Nothing but the transfer register looks
  // at fab_ready. A read is issued only while the slots, the read in flight
  // and the beat taken at the last edge leave a slot for it, which allows two
  // beats in three cycles.
  logic [255:0] slot_data [2];
  logic [1:0]   slot_sop;
  logic [1:0]   slot_eop;
  logic [1:0]   slot_np_start;
  logic         slot_first;
  logic [1:0]   slot_count;
  logic         slot_push_index;
  logic         shown;
  logic         taken;
  logic         read_returning;
  logic         read_sop;
  logic         read_eop;
  logic         read_np_start;
  logic         offer_held;
  logic [1:0]   slots_after_pop;

  assign shown = slot_first ^ taken;
  assign fab_valid = taken ? slot_count == 2'd2 : slot_count != 2'd0;
  assign fab_sop = slot_sop[shown];
  assign fab_eop = slot_eop[shown];
  assign np_offered = fab_valid && slot_np_start[shown] && !offer_held;

  // One copy of the select for each 8 bits of fab_data. A select for 32 bits
  // still spent 180 ps of the 470 ps output budget in its buffers
  // (placement 3).
  logic [31:0] shown_copy;
  logic        shown_next;

  assign shown_next = shown ^ (fab_valid && fab_ready);

  for (genvar part = 0; part < 32; part++) begin : g_fabric_data
    ide_copy_register u_select (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (shown_next),
      .q     (shown_copy[part])
    );

    assign fab_data[8*part+7:8*part] = slot_data[shown_copy[part]][8*part+7:8*part];
  end

  assign slots_after_pop = slot_count - 2'(taken);
  assign read_space = slots_after_pop + 2'(read_returning) < 2'd2;
  assign slot_push_index = slot_first ^ slot_count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      offer_held <= 1'b0;
      read_returning <= 1'b0;
      slot_first <= 1'b0;
      slot_count <= '0;
    end else begin
      taken <= fab_valid && fab_ready;
      offer_held <= fab_valid && !fab_ready;
      read_returning <= read;
      slot_first <= slot_first ^ taken;
      slot_count <= slots_after_pop + 2'(read_returning);
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_sop <= row_done == 4'd0;
      read_eop <= last_row;
      read_np_start <= np_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (read_returning) begin
      slot_data[slot_push_index] <= release_read_data;
    end
  end

  // The flags are reset so that fab_sop and fab_eop are defined while
  // fab_valid is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_sop <= '0;
      slot_eop <= '0;
      slot_np_start <= '0;
    end else if (read_returning) begin
      slot_sop[slot_push_index] <= read_sop;
      slot_eop[slot_push_index] <= read_eop;
      slot_np_start[slot_push_index] <= read_np_start;
    end
  end

  // Credit return
  // Retired entries return their credits one a cycle in order. A forwarded
  // TLP waits for its last beat, which is seen as an end beat leaving the
  // slot at the front.
  logic       end_taken;
  logic [1:0] ends_pending;
  logic       credit_forwarded;
  logic       credit_return;

  assign end_taken = taken && slot_eop[slot_first];
  assign credit_forwarded = entry_forwarded[credit_index];
  assign credit_return = credit != head && (!credit_forwarded || ends_pending != 2'd0 || end_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      ends_pending <= '0;
      crd_valid <= 1'b0;
      release_descriptor_free <= 1'b0;
    end else begin
      if (credit_return) begin
        credit <= credit + 7'd1;
      end
      ends_pending <= ends_pending + 2'(end_taken) - 2'(credit_return && credit_forwarded);
      crd_valid <= credit_return;
      release_descriptor_free <= credit_return;
    end
  end

  always_ff @(posedge clk) begin
    crd_type <= entry_type[credit_index];
    crd_data <= entry_credits[credit_index];
  end

  // Engine state
  assign engine_empty = held_count == 7'd0 && !descriptor_valid && !ingress_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_ready <= 1'b0;
    end else if (engine_empty) begin
      crd_ready <= 1'b1;
    end
  end

  // Set by the reset itself, so it is 1 from the first edge of a core reset.
  always_ff @(posedge clk) begin
    fab_abort <= !rst_n;
  end

  // Invariants
  logic [9:0] push_row;
  logic [9:0] read_distance;

  assign read_distance = write_pointer - cursor - 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_row <= '0;
    end else if (descriptor_valid) begin
      push_row <= push_row + 10'(descriptor_row_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (descriptor_valid) begin
        assert (held_count != 7'd64);
        assert (descriptor_first_row == push_row[8:0]);
        assert (descriptor_drop || descriptor_row_count != 4'd0);
        assert (descriptor_row_count <= 4'd9);
      end
      if (read) begin
        assert (read_distance < 10'd512);
      end
      if (np_commit) begin
        assert (np_ready_q && !np_pending);
      end
      if (read_returning) begin
        assert (slots_after_pop != 2'd2);
      end
      if (credit_return) begin
        assert (credit != head);
      end
      if (end_taken) begin
        assert (ends_pending != 2'd3);
      end
      if (credit_return && credit_forwarded) begin
        assert (ends_pending != 2'd0 || end_taken);
      end
    end
  end

endmodule
