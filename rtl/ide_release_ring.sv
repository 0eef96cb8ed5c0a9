// One descriptor ring of the release: its entries, its head and its walk over the ring's rows.
// Descriptors are pushed, released and freed in ring order. The head is read out once it has a
// pass verdict and its rows are plain, or walked without beats when it is dropped, but only
// while the release has selected this ring. Credits of retired entries are popped in ring order.
module ide_release_ring #(
  parameter int INDEX_BASE = 0,
  parameter int ENTRIES    = 48,
  parameter int ROW_FIRST  = 0,
  parameter int ROW_END    = 448,
  parameter bit GROUPS     = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push,
  input  logic [5:0]   push_index,
  input  logic [8:0]   push_first_row,
  input  logic [3:0]   push_rows,
  input  logic [1:0]   push_type,
  input  logic [4:0]   push_credits,
  input  logic         push_member,
  input  logic         push_drop,

  input  logic         verdict_valid,
  input  logic [5:0]   verdict_descriptor,
  input  logic         verdict_pass,
  input  logic         verdict_group,
  output logic         target_waiting,
  input  logic         target_waiting_any,

  input  logic         selected,
  input  logic         read_allowed,
  output logic         read,
  output logic         step,
  output logic         retire,
  output logic [8:0]   read_row,
  output logic         first_row,
  output logic         last_row,
  output logic         started,
  output logic [3:0]   retire_rows,

  output logic         head_valid,
  output logic         head_dropping,

  output logic [8:0]   plain_query_row,
  input  logic         plain_query_result,
  input  logic [9:0]   write_position,

  input  logic         credit_pop,
  output logic         credit_forwarded,
  output logic [1:0]   credit_type,
  output logic [4:0]   credit_data,
  output logic [5:0]   credit_index,
  output logic         empty
);

  localparam int INDEX = $clog2(ENTRIES);

  // Ring positions
  // A position is a lap bit over a row number (rows) or a local index (entries).
  function automatic logic [9:0] row_step(input logic [9:0] position);
    if (position[8:0] == 9'(ROW_END - 1)) begin
      return {!position[9], 9'(ROW_FIRST)};
    end
    return {position[9], position[8:0] + 9'd1};
  endfunction

  function automatic logic row_written(input logic [9:0] position, input logic [9:0] written);
    if (position[9] == written[9]) begin
      return position[8:0] < written[8:0];
    end
    return position[8:0] >= written[8:0];
  endfunction

  function automatic logic [INDEX:0] entry_step(input logic [INDEX:0] position);
    if (position[INDEX-1:0] == INDEX'(ENTRIES - 1)) begin
      return {!position[INDEX], INDEX'(0)};
    end
    return {position[INDEX], position[INDEX-1:0] + INDEX'(1)};
  endfunction

  logic [3:0]  entry_rows [ENTRIES];
  logic [1:0]  entry_type [ENTRIES];
  logic [4:0]  entry_credits [ENTRIES];
  logic [ENTRIES-1:0] entry_member;
  logic [ENTRIES-1:0] entry_drop;
  logic [ENTRIES-1:0] entry_decided;
  logic [ENTRIES-1:0] entry_pass;
  logic [ENTRIES-1:0] entry_forwarded;
  logic [ENTRIES-1:0] entry_waiting;

  logic [INDEX:0]   tail;
  logic [INDEX:0]   head;
  logic [INDEX:0]   credit;
  logic [INDEX-1:0] tail_index;
  logic [INDEX-1:0] head_index;
  logic [INDEX-1:0] credit_local;

  assign tail_index = tail[INDEX-1:0];
  assign head_index = head[INDEX-1:0];
  assign credit_local = credit[INDEX-1:0];
  assign empty = tail == credit;

  // Verdict target
  // Only waiting descriptors of this ring take a verdict, and the first one wins.
  logic             target_here;
  logic [6:0]       target_offset;
  logic [INDEX-1:0] target_local;
  logic             verdict_on_push;

  assign target_offset = 7'(verdict_descriptor) - 7'(INDEX_BASE);
  assign target_here = target_offset < 7'(ENTRIES);
  assign target_local = target_offset[INDEX-1:0];
  assign verdict_on_push = push && target_here && target_local == tail_index;
  assign target_waiting = target_here && (entry_waiting[target_local] || verdict_on_push);

  // Group verdict reach
  // A group verdict settles every undecided member between the head and its target, with a
  // wrap when the target lies below the head. A target outside the ring is a malformed last
  // member that went to the non-posted ring, and then every waiting member is older than it.
  logic [ENTRIES-1:0] head_or_later;
  logic [ENTRIES-1:0] before_target;
  logic [ENTRIES-1:0] group_reach;
  logic [ENTRIES-1:0] group_update;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      head_or_later[index] = INDEX'(index) >= head_index;
      before_target[index] = INDEX'(index) < target_local;
    end
    if (!target_here) begin
      group_reach = '1;
    end else if (target_local < head_index) begin
      group_reach = head_or_later | before_target;
    end else begin
      group_reach = head_or_later & before_target;
    end
    group_update = GROUPS ? group_reach & entry_waiting & entry_member & ~entry_decided : '0;
  end

  // Head
  logic [3:0] head_rows;
  logic       head_member;
  logic       head_drop;
  logic       head_entry_decided;
  logic       head_entry_pass;
  logic       head_verdict;
  logic       pass_for_head;
  logic       head_open;
  logic       head_discard;
  logic       forward;
  logic [9:0] cursor;
  logic [3:0] row_done;
  logic       cursor_plain;
  logic       rows_left;

  assign head_valid = tail != head;
  assign head_dropping = head_drop || (head_entry_decided && !head_entry_pass);

  // A pass verdict that finds the head's row plain reads it in the same cycle, so the path
  // from the verdict port to the read request is kept to a compare, a mux and a few gates.
  assign head_verdict = verdict_valid && ((target_here && target_local == head_index)
                                          || (GROUPS && verdict_group && head_member && target_waiting_any));
  assign pass_for_head = head_verdict && verdict_pass;
  assign head_open = head_valid && !head_drop && rows_left && cursor_plain;
  assign head_discard = head_valid && head_dropping;
  assign forward = head_valid && !head_drop && (head_entry_decided ? head_entry_pass : pass_for_head);

  assign rows_left = row_done != head_rows;
  assign first_row = row_done == 4'd0;
  assign last_row = row_done == head_rows - 4'd1;
  assign started = row_done != 4'd0;
  assign read = selected && head_open && read_allowed && (head_entry_decided ? head_entry_pass : pass_for_head);
  assign step = selected && head_discard && rows_left && cursor_plain;
  assign retire = selected && (forward || head_discard) && (!rows_left || ((read || step) && last_row));
  assign read_row = cursor[8:0];
  assign retire_rows = head_rows;

  // Row status
  // The row at the cursor is queried until it is plain, and then the row after it, so the
  // status is ready the cycle the cursor moves on. A row is only trusted once the ring's write
  // position has passed it, and a plain row stays plain until it is freed.
  logic [9:0] query_position;

  assign query_position = cursor_plain ? row_step(cursor) : cursor;
  assign plain_query_row = query_position[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor <= {1'b0, 9'(ROW_FIRST)};
      row_done <= '0;
      cursor_plain <= 1'b0;
    end else begin
      if (read || step) begin
        cursor <= row_step(cursor);
      end
      if (retire) begin
        row_done <= '0;
      end else if (read || step) begin
        row_done <= row_done + 4'd1;
      end
      cursor_plain <= (read || step) ? (plain_query_result && row_written(query_position, write_position))
                                     : (cursor_plain || (plain_query_result && row_written(query_position, write_position)));
    end
  end

  // Pointers and entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      credit <= '0;
    end else begin
      if (push) begin
        tail <= entry_step(tail);
      end
      if (retire) begin
        head <= entry_step(head);
      end
      if (credit_pop) begin
        credit <= entry_step(credit);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_rows[tail_index] <= push_rows;
      entry_type[tail_index] <= push_type;
      entry_credits[tail_index] <= push_credits;
      entry_member[tail_index] <= GROUPS && push_member;
      entry_drop[tail_index] <= push_drop;
    end
    if (retire) begin
      entry_forwarded[head_index] <= forward;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_waiting <= '0;
    end else begin
      if (push) begin
        entry_waiting[tail_index] <= 1'b1;
      end
      if (retire) begin
        entry_waiting[head_index] <= 1'b0;
      end
    end
  end

  // Verdicts
  logic [ENTRIES-1:0] decided_next;
  logic [ENTRIES-1:0] pass_next;

  always_comb begin
    decided_next = entry_decided;
    pass_next = entry_pass;
    if (verdict_valid && verdict_group && target_waiting_any) begin
      decided_next = decided_next | group_update;
      pass_next = (pass_next & ~group_update) | (group_update & {ENTRIES{verdict_pass}});
    end
    if (push) begin
      decided_next[tail_index] = 1'b0;
    end
    if (verdict_valid && target_waiting && (verdict_on_push || !entry_decided[target_local])) begin
      decided_next[target_local] = 1'b1;
      pass_next[target_local] = verdict_pass;
    end
  end

  always_ff @(posedge clk) begin
    entry_decided <= decided_next;
    entry_pass <= pass_next;
  end

  // Head copy
  // Loaded with the entry after the head when the head retires, or with the pushed descriptor
  // when the ring is empty, and it follows the verdicts directly from the port.
  logic [INDEX-1:0] following_index;
  logic       push_to_head;
  logic       push_to_following;
  logic       following_member;
  logic       following_known;
  logic       following_verdict;

  assign following_index = head_index == INDEX'(ENTRIES - 1) ? INDEX'(0) : head_index + INDEX'(1);
  assign push_to_head = push && tail_index == head_index;
  assign push_to_following = push && tail_index == following_index;
  assign following_member = push_to_following ? GROUPS && push_member : entry_member[following_index];
  assign following_known = !push_to_following && entry_decided[following_index];
  assign following_verdict = verdict_valid && ((target_here && target_local == following_index)
                                               || (GROUPS && verdict_group && following_member && target_waiting_any
                                                   && !(target_here && target_local == head_index)));

  always_ff @(posedge clk) begin
    if (retire) begin
      head_rows <= push_to_following ? push_rows : entry_rows[following_index];
      head_member <= following_member;
      head_drop <= push_to_following ? push_drop : entry_drop[following_index];
      head_entry_decided <= following_known || following_verdict;
      head_entry_pass <= following_known ? entry_pass[following_index] : verdict_pass;
    end else if (push_to_head) begin
      head_rows <= push_rows;
      head_member <= GROUPS && push_member;
      head_drop <= push_drop;
      head_entry_decided <= verdict_valid && verdict_on_push;
      head_entry_pass <= verdict_pass;
    end else begin
      head_entry_decided <= head_entry_decided || (head_valid && head_verdict);
      head_entry_pass <= head_entry_decided ? head_entry_pass : verdict_pass;
    end
  end

  // Credits
  assign credit_forwarded = entry_forwarded[credit_local];
  assign credit_type = entry_type[credit_local];
  assign credit_data = entry_credits[credit_local];
  assign credit_index = 6'(INDEX_BASE) + 6'(credit_local);

  // Invariants
  logic [9:0] push_position;
  logic [9:0] push_position_next;
  logic [6:0] held_count;

  always_comb begin
    push_position_next = push_position;
    for (int row = 0; row < 9; row++) begin
      if (4'(row) < push_rows) begin
        push_position_next = row_step(push_position_next);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_position <= {1'b0, 9'(ROW_FIRST)};
    end else if (push) begin
      push_position <= push_position_next;
    end
  end

  always_comb begin
    held_count = 7'(tail_index) - 7'(credit_local);
    if (tail[INDEX] != credit[INDEX]) begin
      held_count = held_count + 7'(ENTRIES);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (push) begin
        assert (held_count != 7'(ENTRIES));
        assert (push_index == 6'(INDEX_BASE) + 6'(tail_index));
        assert (push_first_row == push_position[8:0]);
        assert (push_drop || push_rows != 4'd0);
        assert (push_rows <= 4'd9);
      end
      if (read) begin
        assert (row_written(cursor, write_position));
      end
      if (credit_pop) begin
        assert (credit != head);
      end
    end
  end

endmodule
