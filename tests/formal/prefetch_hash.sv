// Register file, dispatch, prefetch and both AES pipelines, for the hash key of each slot.
// The AES rounds are replaced by free values, since only the tags matter here.
module prefetch_hash (
  input  logic clk,
  input  logic rst_core_n,
  input  logic request
);

  localparam int RESET_REGS = 0;
  localparam int RESET_DISPATCH = 1;
  localparam int RESET_PREFETCH = 2;
  localparam int RESET_AES_0 = 3;
  localparam int RESET_AES_1 = 4;

  logic [4:0] core_rst_n;

  ide_reset_sync #(
    .COPIES (5)
  ) u_core_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_core_n),
    .test_mode  (1'b0),
    .rst_n      (core_rst_n)
  );

  // Registers
  logic [5:0][255:0] key_slot_key;
  logic [5:0][31:0]  key_slot_iv_fixed;
  logic [5:0][63:0]  key_slot_invocation;
  logic [5:0]        key_slot_ready;
  logic [5:0][3:0]   key_slot_generation;
  logic [5:0]        invocation_increment;
  logic [5:0]        key_slot_busy;
  logic [5:0]        key_slot_take;
  logic [5:0]        hash_key_valid;

  // The spacing task leaves the busy and take inputs of the register file
  // free, since they can only hold a write back.
  logic [5:0] regs_busy;
  logic [5:0] regs_take;

`ifdef SPACING_PROOF
  logic [5:0] free_busy;
  logic [5:0] free_take;

  assign regs_busy = free_busy;
  assign regs_take = free_take;
`else
  assign regs_busy = key_slot_busy;
  assign regs_take = key_slot_take;
`endif

  ide_regs u_regs (
    .clk                 (clk),
    .key_store_clk       (clk),
    .rst_n               (core_rst_n[RESET_REGS]),
    .request             (request),
    .key_slot_key        (key_slot_key),
    .key_slot_iv_fixed   (key_slot_iv_fixed),
    .key_slot_invocation (key_slot_invocation),
    .key_slot_ready      (key_slot_ready),
    .key_slot_generation (key_slot_generation),
    .invocation_increment(invocation_increment),
    .key_slot_busy       (regs_busy),
    .key_slot_take       (regs_take),
    .hash_key_valid      (hash_key_valid)
  );

  logic [255:0] slot_key [6];
  logic [31:0]  slot_iv_fixed [6];
  logic [63:0]  slot_invocation [6];
  logic [7:0]   slot_invocation_low [6];
  logic [3:0]   slot_generation [6];

  for (genvar slot = 0; slot < 6; slot++) begin : g_slot
    assign slot_key[slot] = key_slot_key[slot];
    assign slot_iv_fixed[slot] = key_slot_iv_fixed[slot];
    assign slot_invocation[slot] = key_slot_invocation[slot];
    assign slot_invocation_low[slot] = key_slot_invocation[slot][7:0];
    assign slot_generation[slot] = key_slot_generation[slot];
  end

  // Dispatch, with the steering side left free
  logic         take_valid;
  logic [2:0]   take_slot;
  logic [7:0]   take_counter_low;
  logic [2:0]   take_context;
  logic [8:0]   take_row;
  logic         take_need_block0;
  logic         take_first;
  logic         take_group_block1;
  logic         take_mask_refused;
  logic         take_block0_refused;
  logic         take_mask_valid;
  logic [95:0]  take_mask;
  logic         take_block0_valid;
  logic [127:0] take_block0;
  logic         take_next_valid;
  logic [127:0] take_next;
  logic         take_next_later;
  logic         expect_opener_valid;
  logic         expect_opener_slot;
  logic         expect_opener_ahead;
  logic         request_valid;
  logic         request_zero;
  logic [2:0]   request_slot;
  logic [7:0]   request_counter_low;
  logic [7:0]   request_block_counter;
  logic [12:0]  request_tag;
  logic         request_pipe;
  logic         request_lazy;
  logic         request_ready;
  logic         block1_request_valid;
  logic         block1_request_pipe;
  logic         block1_request_lazy;
  logic         block1_request_urgent;
  logic [2:0]   block1_request_slot;
  logic [7:0]   block1_request_counter_low;
  logic [12:0]  block1_request_tag;
  logic         block1_request_ready;
  logic [1:0]   request_pipe_free;
  logic         mask_waiting;
  logic [1:0]   result_valid;
  logic [1:0]   result_block1;
  logic [1:0]   result_entry;
  logic [12:0]  result_tag [2];
  logic [127:0] result_block [2];
  logic [1:0]   forward_mask_valid;
  logic [2:0]   forward_mask_context [2];
  logic [1:0]   forward_block0_valid;
  logic [8:0]   forward_block0_row [2];
  logic [1:0]   forward_next_valid;
  logic [127:0] hash_key [6];
  logic [5:0]   slot_pending;

  logic [1:0]   aes_in_valid;
  logic [1:0]   aes_in_ready;
  logic [255:0] aes_in_key;
  logic [127:0] aes_in_block [2];
  logic [15:0]  aes_in_tag [2];
  logic [1:0]   aes_out_valid;
  logic [127:0] aes_out_block [2];
  logic [15:0]  aes_out_tag [2];
  logic [1:0]   aes_busy;

  ide_dispatch u_dispatch (
    .clk                   (clk),
    .rst_n                 (core_rst_n[RESET_DISPATCH]),
    .key_slot_key          (slot_key),
    .key_slot_iv_fixed     (slot_iv_fixed),
    .key_slot_invocation   (slot_invocation),
    .key_slot_ready        (key_slot_ready),
    .invocation_increment  (invocation_increment),
    .key_slot_busy         (key_slot_busy),
    .key_slot_take         (key_slot_take),
    .hash_key              (hash_key),
    .take_valid            (take_valid),
    .take_slot             (take_slot),
    .take_counter_low      (take_counter_low),
    .take_context          (take_context),
    .take_row              (take_row),
    .take_need_block0      (take_need_block0),
    .take_first            (take_first),
    .take_group_block1     (take_group_block1),
    .take_mask_refused     (take_mask_refused),
    .take_block0_refused   (take_block0_refused),
    .take_mask_valid       (take_mask_valid),
    .take_mask             (take_mask),
    .take_block0_valid     (take_block0_valid),
    .take_block0           (take_block0),
    .take_next_valid       (take_next_valid),
    .take_next             (take_next),
    .take_next_later       (take_next_later),
    .expect_opener_valid   (expect_opener_valid),
    .expect_opener_slot    (expect_opener_slot),
    .expect_opener_ahead   (expect_opener_ahead),
    .request_valid         (request_valid),
    .request_zero          (request_zero),
    .request_slot          (request_slot),
    .request_counter_low   (request_counter_low),
    .request_block_counter (request_block_counter),
    .request_tag           (request_tag),
    .request_pipe          (request_pipe),
    .request_lazy          (request_lazy),
    .request_ready         (request_ready),
    .block1_request_valid       (block1_request_valid),
    .block1_request_pipe        (block1_request_pipe),
    .block1_request_lazy        (block1_request_lazy),
    .block1_request_urgent      (block1_request_urgent),
    .block1_request_slot        (block1_request_slot),
    .block1_request_counter_low (block1_request_counter_low),
    .block1_request_tag         (block1_request_tag),
    .block1_request_ready       (block1_request_ready),
    .request_pipe_free     (request_pipe_free),
    .mask_waiting          (mask_waiting),
    .result_valid          (result_valid),
    .result_block1         (result_block1),
    .result_entry          (result_entry),
    .result_tag            (result_tag),
    .result_block          (result_block),
    .forward_mask_valid    (forward_mask_valid),
    .forward_mask_context  (forward_mask_context),
    .forward_block0_valid  (forward_block0_valid),
    .forward_block0_row    (forward_block0_row),
    .forward_next_valid    (forward_next_valid),
    .slot_pending          (slot_pending),
    .aes_in_valid          (aes_in_valid),
    .aes_in_ready          (aes_in_ready),
    .aes_busy              (aes_busy),
    .aes_in_key            (aes_in_key),
    .aes_in_block          (aes_in_block),
    .aes_in_tag            (aes_in_tag),
    .aes_out_valid         (aes_out_valid),
    .aes_out_block         (aes_out_block),
    .aes_out_tag           (aes_out_tag)
  );

  ide_prefetch u_prefetch (
    .clk                     (clk),
    .rst_n                   (core_rst_n[RESET_PREFETCH]),
    .test_enable             (1'b0),
    .key_slot_ready          (key_slot_ready),
    .key_slot_generation     (slot_generation),
    .key_slot_invocation_low (slot_invocation_low),
    .take_valid              (take_valid),
    .take_slot               (take_slot),
    .take_counter_low        (take_counter_low),
    .take_context            (take_context),
    .take_row                (take_row),
    .take_need_block0        (take_need_block0),
    .take_first              (take_first),
    .take_group_block1       (take_group_block1),
    .opener_valid            (expect_opener_valid),
    .opener_slot             (expect_opener_slot),
    .opener_ahead            (expect_opener_ahead),
    .take_mask_refused       (take_mask_refused),
    .take_block0_refused     (take_block0_refused),
    .take_mask_valid         (take_mask_valid),
    .take_mask               (take_mask),
    .take_block0_valid       (take_block0_valid),
    .take_block0             (take_block0),
    .take_next_valid         (take_next_valid),
    .take_next               (take_next),
    .take_next_later         (take_next_later),
    .request_valid           (request_valid),
    .request_pipe            (request_pipe),
    .request_lazy            (request_lazy),
    .request_zero            (request_zero),
    .request_slot            (request_slot),
    .request_counter_low     (request_counter_low),
    .request_block_counter   (request_block_counter),
    .request_tag             (request_tag),
    .request_ready           (request_ready),
    .block1_request_valid       (block1_request_valid),
    .block1_request_pipe        (block1_request_pipe),
    .block1_request_lazy        (block1_request_lazy),
    .block1_request_urgent      (block1_request_urgent),
    .block1_request_slot        (block1_request_slot),
    .block1_request_counter_low (block1_request_counter_low),
    .block1_request_tag         (block1_request_tag),
    .block1_request_ready       (block1_request_ready),
    .request_pipe_free       (request_pipe_free),
    .result_valid            (result_valid),
    .result_block1           (result_block1),
    .result_entry            (result_entry),
    .result_tag              (result_tag),
    .result_block            (result_block),
    .forward_mask_valid      (forward_mask_valid),
    .forward_mask_context    (forward_mask_context),
    .forward_block0_valid    (forward_block0_valid),
    .forward_block0_row      (forward_block0_row),
    .forward_next_valid      (forward_next_valid),
    .hash_key                (hash_key),
    .hash_key_valid          (hash_key_valid),
    .slot_pending            (slot_pending),
    .mask_waiting            (mask_waiting)
  );

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_pipe
    ide_aes_pipe u_aes_pipe (
      .clk       (clk),
      .rst_n     (core_rst_n[RESET_AES_0 + pipe]),
      .in_valid  (aes_in_valid[pipe]),
      .in_ready  (aes_in_ready[pipe]),
      .in_key    (aes_in_key),
      .in_block  (aes_in_block[pipe]),
      .in_tag    (aes_in_tag[pipe]),
      .out_valid (aes_out_valid[pipe]),
      .out_block (aes_out_block[pipe]),
      .out_tag   (aes_out_tag[pipe]),
      .busy      (aes_busy[pipe])
    );
  end

  // The prefetch and the pipelines run on the ungated clock here. Their gates
  // in ide_rx are meant to drop only edges at which none of their registers
  // would change, which this proof takes on trust.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // Register port request
  // It is a clk_reg register, so it holds each value for at least three clk_core edges.
  logic       request_last;
  logic [1:0] request_age;

  always_ff @(posedge clk) begin
    request_last <= request;
    request_age <= (request != request_last) ? 2'd0 : (request_age == 2'd3 ? 2'd3 : request_age + 2'd1);
  end

  always_comb begin
    if (first_cycle) assume (!rst_core_n);
`ifndef DROP_REQUEST_HOLD
    if (request != request_last) assume (request_age >= 2'd2);
`endif
  end

  // Writes per key slot
  // write_age counts the cycles since the slot's last write and saturates.
  // The spacing task proves that writes are at least six cycles apart, and
  // the other tasks assume it.
  logic [5:0] write_slot;
  logic [3:0] write_age [6];

  assign write_slot = u_regs.write_slot;

  for (genvar slot = 0; slot < 6; slot++) begin : g_write_age
    initial write_age[slot] = 4'd15;

    always_ff @(posedge clk) begin
      write_age[slot] <= write_slot[slot] ? 4'd0 : (write_age[slot] == 4'd15 ? 4'd15 : write_age[slot] + 4'd1);
    end
  end

  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      if (write_slot[slot]) begin
`ifdef SPACING_PROOF
        assert (write_age[slot] >= 4'd5);
`else
        assume (write_age[slot] >= 4'd5);
`endif
      end
    end
  end

`ifndef SPACING_PROOF
`ifndef GENERATION_IGNORED
  // Hash key blocks on their way
  // Places 0 to 3 are the issue stages (chosen, staged, the two holding
  // registers), 4 to 7 the ring slots of both pipelines and 8, 9 their output
  // registers. behind counts the writes to the block's slot since its request
  // read the generation.
  // A block is at most one write behind when it enters a ring, because its
  // slot is busy from the request register on, except in the cycle in which
  // the request is first loaded. Writes six cycles apart add at most three in
  // the 14 rounds, so a stale block leaves 1 to 4 generations behind and
  // can't look current. The lemmas below say this in a form that is
  // inductive in one step.
  localparam int PLACES = 10;

  logic [PLACES-1:0] place_valid;
  logic [15:0]       place_tag [PLACES];
  logic [PLACES-1:0] place_hash;
  logic [2:0]        place_slot [PLACES];
  logic [3:0]        place_behind [PLACES];
  logic [3:0]        place_round [PLACES];
  logic [2:0]        place_writes [PLACES];
  logic [3:0]        place_age [PLACES];
  logic [1:0]        place_state [PLACES];
  logic [PLACES-1:0] place_settled;
  logic [PLACES-1:0] place_busy;

  logic [1:0][1:0]   ring_valid;
  logic [3:0]        ring_round [2][2];
  logic [15:0]       ring_tag [2][2];
  logic [1:0][1:0]   ring_enter;
  logic [1:0][1:0]   ring_last;
  logic [2:0]        ring_writes [2][2];
  logic [2:0]        out_writes [2];

  assign ring_valid[0] = g_pipe[0].u_aes_pipe.slot_valid;
  assign ring_valid[1] = g_pipe[1].u_aes_pipe.slot_valid;
  assign ring_enter[0] = g_pipe[0].u_aes_pipe.slot_enter;
  assign ring_enter[1] = g_pipe[1].u_aes_pipe.slot_enter;
  assign ring_last[0] = g_pipe[0].u_aes_pipe.unit_last;
  assign ring_last[1] = g_pipe[1].u_aes_pipe.unit_last;
  assign ring_round[0] = g_pipe[0].u_aes_pipe.slot_round;
  assign ring_round[1] = g_pipe[1].u_aes_pipe.slot_round;
  assign ring_tag[0] = g_pipe[0].u_aes_pipe.slot_tag;
  assign ring_tag[1] = g_pipe[1].u_aes_pipe.slot_tag;

  function automatic logic wrote(input logic [5:0] writes, input logic [15:0] tag);
    return tag[2:0] < 3'd6 && writes[tag[2:0]];
  endfunction

  function automatic logic [2:0] count_up(input logic [2:0] count, input logic step);
    return (step && count != 3'd7) ? count + 3'd1 : count;
  endfunction

  // Writes to a ring block's slot since it entered the ring. Unit u works on
  // ring slot 1 - u, and the output register takes unit 1 when both finish.
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_ring_writes
    always_ff @(posedge clk) begin
      for (int unit = 0; unit < 2; unit++) begin
        ring_writes[pipe][unit] <= ring_enter[pipe][unit] ? 3'd0
                                 : count_up(ring_writes[pipe][1 - unit], wrote(write_slot, ring_tag[pipe][1 - unit]));
      end
      if (|ring_last[pipe]) begin
        out_writes[pipe] <= ring_last[pipe][1] ? count_up(ring_writes[pipe][0], wrote(write_slot, ring_tag[pipe][0]))
                                               : count_up(ring_writes[pipe][1], wrote(write_slot, ring_tag[pipe][1]));
      end
    end
  end

  always_comb begin
    place_valid[0] = u_dispatch.u_issue.chosen_valid;
    place_tag[0] = u_dispatch.u_issue.chosen_tag;
    place_valid[1] = u_dispatch.u_issue.staged_valid;
    place_tag[1] = u_dispatch.u_issue.staged_tag;
    for (int pipe = 0; pipe < 2; pipe++) begin
      place_valid[2 + pipe] = u_dispatch.u_issue.holding_valid[pipe];
      place_tag[2 + pipe] = aes_in_tag[pipe];
      for (int unit = 0; unit < 2; unit++) begin
        place_valid[4 + 2*pipe + unit] = ring_valid[pipe][unit];
        place_tag[4 + 2*pipe + unit] = ring_tag[pipe][unit];
        place_round[4 + 2*pipe + unit] = ring_round[pipe][unit];
        place_writes[4 + 2*pipe + unit] = ring_writes[pipe][unit];
      end
      place_valid[8 + pipe] = aes_out_valid[pipe];
      place_tag[8 + pipe] = aes_out_tag[pipe];
      place_round[8 + pipe] = 4'd15;
      place_writes[8 + pipe] = out_writes[pipe];
    end
    for (int place = 0; place < 4; place++) begin
      place_round[place] = 4'd0;
      place_writes[place] = 3'd0;
    end

    for (int place = 0; place < PLACES; place++) begin
      logic [2:0] slot;
      slot = place_tag[place][2:0];
      place_hash[place] = place_valid[place] && place_tag[place][15:13] == 3'd0;
      place_slot[place] = slot;
      place_behind[place] = 4'd0;
      place_age[place] = 4'd0;
      place_state[place] = 2'd0;
      place_settled[place] = 1'b0;
      place_busy[place] = 1'b0;
      if (slot < 3'd6) begin
        place_behind[place] = slot_generation[slot] - place_tag[place][12:9];
        place_age[place] = write_age[slot];
        place_state[place] = u_prefetch.hash_state[slot];
        place_settled[place] = u_prefetch.seen_generation[slot] == slot_generation[slot];
        place_busy[place] = key_slot_busy[slot];
      end
    end
  end

  // Request register
  logic       held_hash;
  logic [3:0] held_behind;
  logic [1:0] held_state;
  logic       held_settled;

  always_comb begin
    held_hash = u_prefetch.request_loaded && request_zero;
    held_behind = 4'd0;
    held_state = 2'd0;
    held_settled = 1'b0;
    if (request_slot < 3'd6) begin
      held_behind = slot_generation[request_slot] - u_prefetch.request_generation;
      held_state = u_prefetch.hash_state[request_slot];
      held_settled = u_prefetch.seen_generation[request_slot] == slot_generation[request_slot];
    end
  end

  // Lemmas
  always_comb begin
    // Reset copies
    assert (core_rst_n == '0 || core_rst_n == '1);
    if (u_core_reset_sync.stage_2) begin
      assert (u_core_reset_sync.stage_1);
    end

    if (core_rst_n[RESET_PREFETCH]) begin
      for (int slot = 0; slot < 6; slot++) begin
        if (u_prefetch.seen_generation[slot] != slot_generation[slot]) begin
          assert (write_age[slot] == 4'd0);
        end
      end

      // Request register
      if (held_hash) begin
        assert (request_slot < 3'd6 && u_prefetch.request_rank == 2'd1);
        assert (held_behind <= 4'd1);
        assert ((held_behind == 4'd0) == held_settled);
        if (held_behind == 4'd0) begin
          assert (held_state == 2'd0);
        end
      end

      // Slot registers of the issue stages, and ring rounds
      if (u_dispatch.u_issue.chosen_valid && place_hash[0]) begin
        assert (u_dispatch.u_issue.chosen_slot == place_slot[0]);
      end
      if (u_dispatch.u_issue.staged_valid && place_hash[1]) begin
        assert (u_dispatch.u_issue.staged_slot == place_slot[1]);
      end
      for (int pipe = 0; pipe < 2; pipe++) begin
        if (place_hash[2 + pipe]) begin
          assert (u_dispatch.u_issue.holding_slot[pipe] == place_slot[2 + pipe]);
        end
        for (int unit = 0; unit < 2; unit++) begin
          if (ring_valid[pipe][unit]) begin
            assert (ring_round[pipe][unit] >= 4'd1 && ring_round[pipe][unit] <= 4'd14);
          end
        end
      end

      // Generations behind, hash key state and a single current block per slot
      for (int place = 0; place < PLACES; place++) begin
        if (place_hash[place]) begin
          assert (place_slot[place] < 3'd6);
          if (place < 4) begin
            assert (place_behind[place] <= 4'd1);
            assert (place_busy[place]);
          end else begin
            assert (5'(place_behind[place]) <= 5'(place_writes[place]) + 5'd1);
            if (place_writes[place] != 3'd0) begin
              assert (6'(place_age[place]) + 6'd6 * 6'(place_writes[place] - 3'd1) + 6'd2 <= 6'(place_round[place]));
            end
          end
          if (place_behind[place] == 4'd0) begin
            assert (place_state[place] == 2'd1 && place_settled[place]);
          end
        end
        for (int other = place + 1; other < PLACES; other++) begin
          if (place_hash[place] && place_hash[other] && place_slot[place] == place_slot[other]) begin
            assert (place_behind[place] != 4'd0 || place_behind[other] != 4'd0);
          end
        end
      end
    end
  end
`endif
`endif

endmodule

// The gates inside the prefetch clock only the stored hash keys and entries,
// whose values no property reads.
module ide_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule

// Free stand-in for the AES round
module ide_aes_round (
  input  logic [3:0]   round,
  input  logic [127:0] state_in,
  input  logic [255:0] key_in,
  output logic [127:0] state_out,
  output logic [127:0] final_out,
  output logic [255:0] key_out
);
endmodule

module prefetch_hash_check (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  result_valid,
  input logic [1:0]  result_entry,
  input logic [12:0] result_tag [2],
  input logic [3:0]  key_slot_generation [6],
  input logic [1:0]  hash_state [6]
);

  always_comb begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (rst_n && result_valid[pipe] && !result_entry[pipe]) begin
        assert (result_tag[pipe][2:0] < 3'd6);
`ifdef GENERATION_IGNORED
        if (result_tag[pipe][2:0] < 3'd6) begin
`else
        if (result_tag[pipe][2:0] < 3'd6 && result_tag[pipe][12:9] == key_slot_generation[result_tag[pipe][2:0]]) begin
`endif
          assert (hash_state[result_tag[pipe][2:0]] == 2'd1);
        end
      end
    end
  end

endmodule

`ifndef SPACING_PROOF
bind ide_prefetch prefetch_hash_check u_prefetch_hash_check (.*);
`endif
