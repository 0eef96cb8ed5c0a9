// Release of TLPs from the row buffer, from two descriptor rings: one for non-posted TLPs and one
// for posted TLPs and completions. Between TLPs a ring is chosen from registers: the older head
// while fab_np_ready was 1, otherwise the posted and completion ring, so those pass a waiting
// non-posted TLP for as long as it waits. A non-posted TLP commits only on a fab_np_ready sample
// taken after the previous one's first beat was transferred. Credits go back in release order.
module ide_release (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         descriptor_valid,
  input  logic [5:0]   descriptor_index,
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
  output logic         release_free_ring,
  output logic [3:0]   release_free_rows,
  output logic         release_descriptor_free,
  output logic         release_descriptor_ring,
  output logic [5:0]   release_descriptor_index,

  output logic         release_read_valid,
  output logic [8:0]   release_read_row,
  input  logic [255:0] release_read_data,
  output logic [1:0][8:0] plain_query_row,
  input  logic [1:0]   plain_query_result,
  input  logic [9:0]   pc_write_position,
  input  logic [9:0]   np_write_position,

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

  localparam int PC = 0;
  localparam int NP = 1;

  // Rings
  // Ring 0 holds posted TLPs and completions (indices 0 to 47, rows 0 to 447), ring 1
  // non-posted TLPs (indices 48 to 63, rows 448 to 511).
  logic       push_np;
  logic [1:0] ring_push;
  logic [1:0] ring_target_waiting;
  logic       verdict_target_waiting;
  logic [1:0] ring_selected;
  logic [1:0] ring_read_allowed;
  logic [1:0] ring_read;
  logic [1:0] ring_step;
  logic [1:0] ring_retire;
  logic [1:0][8:0] ring_read_row;
  logic [1:0] ring_first_row;
  logic [1:0] ring_last_row;
  logic [1:0] ring_started;
  logic [1:0][3:0] ring_retire_rows;
  logic [1:0] ring_head_valid;
  logic [1:0] ring_head_dropping;
  logic [1:0][9:0] ring_write_position;
  logic [1:0] ring_credit_pop;
  logic [1:0] ring_credit_forwarded;
  logic [1:0][1:0] ring_credit_type;
  logic [1:0][4:0] ring_credit_data;
  logic [1:0][5:0] ring_credit_index;
  logic [1:0] ring_empty;

  assign push_np = descriptor_credit_type == 2'd1;
  assign ring_push = {descriptor_valid && push_np, descriptor_valid && !push_np};
  assign verdict_target_waiting = |ring_target_waiting;
  assign ring_write_position = {np_write_position, pc_write_position};

  for (genvar ring = 0; ring < 2; ring++) begin : g_ring
    ide_release_ring #(
      .INDEX_BASE (ring == NP ? 48 : 0),
      .ENTRIES    (ring == NP ? 16 : 48),
      .ROW_FIRST  (ring == NP ? 448 : 0),
      .ROW_END    (ring == NP ? 512 : 448),
      .GROUPS     (ring == PC)
    ) u_ring (
      .clk                (clk),
      .rst_n              (rst_n),
      .push               (ring_push[ring]),
      .push_index         (descriptor_index),
      .push_first_row     (descriptor_first_row),
      .push_rows          (descriptor_row_count),
      .push_type          (descriptor_credit_type),
      .push_credits       (descriptor_data_credits),
      .push_member        (descriptor_group_member),
      .push_drop          (descriptor_drop),
      .verdict_valid      (verdict_valid),
      .verdict_descriptor (verdict_descriptor),
      .verdict_pass       (verdict_pass),
      .verdict_group      (verdict_group),
      .target_waiting     (ring_target_waiting[ring]),
      .target_waiting_any (verdict_target_waiting),
      .selected           (ring_selected[ring]),
      .read_allowed       (ring_read_allowed[ring]),
      .read               (ring_read[ring]),
      .step               (ring_step[ring]),
      .retire             (ring_retire[ring]),
      .read_row           (ring_read_row[ring]),
      .first_row          (ring_first_row[ring]),
      .last_row           (ring_last_row[ring]),
      .started            (ring_started[ring]),
      .retire_rows        (ring_retire_rows[ring]),
      .head_valid         (ring_head_valid[ring]),
      .head_dropping      (ring_head_dropping[ring]),
      .plain_query_row    (plain_query_row[ring]),
      .plain_query_result (plain_query_result[ring]),
      .write_position     (ring_write_position[ring]),
      .credit_pop         (ring_credit_pop[ring]),
      .credit_forwarded   (ring_credit_forwarded[ring]),
      .credit_type        (ring_credit_type[ring]),
      .credit_data        (ring_credit_data[ring]),
      .credit_index       (ring_credit_index[ring]),
      .empty              (ring_empty[ring])
    );
  end

  // Age of the non-posted entries
  // Any number of posted TLPs may pass a waiting non-posted one, so no tag of bounded width
  // can order the two heads. Instead each non-posted entry keeps a flag that is set once every
  // posted descriptor pushed before it has retired. Its mark is the posted push count at its
  // push, and the flag is set by the posted retire that brings the retire count to the mark.
  // At most 48 posted descriptors are unretired, so a mark is at most 48 ahead of the retire
  // count until it is reached, and the 7-bit counts never meet it early.
  logic [6:0]  posted_pushes;
  logic [6:0]  posted_retires_next;
  logic [6:0]  np_mark [16];
  logic [15:0] np_passed;
  logic [3:0]  np_head;
  logic        posted_drained;

  // Every unretired posted descriptor retires by this edge
  assign posted_drained = ring_retire[PC] ? posted_retires_next == posted_pushes : !ring_head_valid[PC];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_pushes <= '0;
      posted_retires_next <= 7'd1;
      np_head <= '0;
    end else begin
      if (ring_push[PC]) begin
        posted_pushes <= posted_pushes + 7'd1;
      end
      if (ring_retire[PC]) begin
        posted_retires_next <= posted_retires_next + 7'd1;
      end
      if (ring_retire[NP]) begin
        np_head <= np_head + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_push[NP]) begin
      np_mark[descriptor_index[3:0]] <= posted_pushes;
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_np_age
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        np_passed[entry] <= 1'b0;
      end else if (ring_push[NP] && descriptor_index[3:0] == 4'(entry)) begin
        np_passed[entry] <= posted_drained;
      end else if (ring_retire[PC] && posted_retires_next == np_mark[entry]) begin
        np_passed[entry] <= 1'b1;
      end
    end
  end

  // Ring choice
  // A TLP that has started keeps its ring until it retires. Otherwise the choice uses
  // registers only: the older head while fab_np_ready was 1 at the last edge, and the
  // non-posted head while it was 0 only if that head is older and is being dropped.
  logic       np_ready_q;
  logic       np_pending;
  logic       np_older;
  logic       choose_np;
  logic       selected_np;

  assign np_older = ring_head_valid[NP] && np_passed[np_head];
  assign choose_np = np_older && (np_ready_q || ring_head_dropping[NP]);
  assign selected_np = ring_started[NP] || (!ring_started[PC] && choose_np);
  assign ring_selected = {selected_np, !selected_np};

  // Reads
  // Rows of one ring alternate banks, but a change of ring can meet the bank of the read
  // before, so such a read waits a cycle to keep release reads of a bank two cycles apart.
  logic       read_space;
  logic       read;
  logic       retire;
  logic       read_returning;
  logic       read_bank_last;
  logic       bank_free;
  logic       np_commit;
  logic       nonposted_allowed;

  assign bank_free = !read_returning || release_read_row[0] != read_bank_last;
  assign nonposted_allowed = !ring_first_row[NP] || (np_ready_q && !np_pending);
  assign ring_read_allowed = {read_space && bank_free && nonposted_allowed, read_space && bank_free};

  assign read = |ring_read;
  assign retire = |ring_retire;
  assign release_read_valid = read;
  assign release_read_row = ring_read_row[selected_np];
  assign np_commit = ring_read[NP] && ring_first_row[NP];

  always_ff @(posedge clk) begin
    if (read) begin
      read_bank_last <= release_read_row[0];
    end
  end

  // Non-posted start
  // np_pending is set by the commit and cleared one edge after the first beat was transferred,
  // so the fab_np_ready sample taken at the transfer edge is never used for the next commit.
  logic np_first_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      np_ready_q <= 1'b0;
      np_pending <= 1'b0;
    end else begin
      np_ready_q <= fab_np_ready;
      np_pending <= np_commit || (np_pending && !np_first_taken);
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
    release_free_ring <= selected_np;
    release_free_rows <= ring_retire_rows[selected_np];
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
  logic         read_sop;
  logic         read_eop;
  logic         read_np_start;
  logic [1:0]   slots_after_pop;

  assign shown = slot_first ^ taken;
  assign fab_valid = taken ? slot_count == 2'd2 : slot_count != 2'd0;
  assign fab_sop = slot_sop[shown];
  assign fab_eop = slot_eop[shown];
  assign np_first_taken = taken && slot_np_start[slot_first];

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
      read_returning <= 1'b0;
      slot_first <= 1'b0;
      slot_count <= '0;
    end else begin
      taken <= fab_valid && fab_ready;
      read_returning <= read;
      slot_first <= slot_first ^ taken;
      slot_count <= slots_after_pop + 2'(read_returning);
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_sop <= ring_first_row[selected_np];
      read_eop <= ring_last_row[selected_np];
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
  // Every retire queues its ring, and the returns follow that queue, so they come in release
  // order, one a cycle. A forwarded TLP waits for its end beat, which is seen as an end beat
  // leaving the slot at the front. A drop behind it waits too, although its return is due.
  logic [63:0] order_ring;
  logic [6:0]  order_tail;
  logic [6:0]  order_head;
  logic        order_pending;
  logic        credit_ring;
  logic        end_taken;
  logic [1:0]  ends_pending;
  logic        credit_forwarded;
  logic        credit_return;

  assign order_pending = order_tail != order_head;
  assign credit_ring = order_ring[order_head[5:0]];
  assign end_taken = taken && slot_eop[slot_first];
  assign credit_forwarded = ring_credit_forwarded[credit_ring];
  assign credit_return = order_pending && (!credit_forwarded || ends_pending != 2'd0 || end_taken);
  assign ring_credit_pop = {credit_return && credit_ring, credit_return && !credit_ring};

  always_ff @(posedge clk) begin
    if (retire) begin
      order_ring[order_tail[5:0]] <= selected_np;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_tail <= '0;
      order_head <= '0;
      ends_pending <= '0;
      crd_valid <= 1'b0;
    end else begin
      if (retire) begin
        order_tail <= order_tail + 7'd1;
      end
      if (credit_return) begin
        order_head <= order_head + 7'd1;
      end
      ends_pending <= ends_pending + 2'(end_taken) - 2'(credit_return && credit_forwarded);
      crd_valid <= credit_return;
    end
  end

  // A descriptor is freed in the cycle its credits leave
  assign release_descriptor_free = crd_valid;

  always_ff @(posedge clk) begin
    crd_type <= ring_credit_type[credit_ring];
    crd_data <= ring_credit_data[credit_ring];
    release_descriptor_ring <= credit_ring;
    release_descriptor_index <= ring_credit_index[credit_ring];
  end

  // Engine state
  assign engine_empty = &ring_empty && !descriptor_valid && !ingress_busy;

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
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((ring_read | ring_step) != 2'b11);
      if (descriptor_valid) begin
        assert (descriptor_index[5:4] == 2'b11 ? push_np : !push_np);
      end
      if (read) begin
        assert (!read_returning || release_read_row[0] != read_bank_last);
      end
      if (np_commit) begin
        assert (np_ready_q && !np_pending);
      end
      if (ring_read[NP] && ring_first_row[NP]) begin
        assert (!ring_started[PC]);
      end
      if (read_returning) begin
        assert (slots_after_pop != 2'd2);
      end
      if (retire) begin
        assert (order_tail - order_head != 7'd64);
      end
      if (ring_head_valid[NP] && !ring_head_valid[PC]) begin
        assert (np_passed[np_head]);
      end
      if (ring_retire[PC]) begin
        assert (posted_pushes - posted_retires_next < 7'd48);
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
