// Each key slot keeps its hash key H = E(K, 0) and four entries for its next four invocation
// counters, each with the first 12 bytes of the tag mask E(K, J0) and the block 0 keystream
// E(K, J0 + 1). Entry m always stands for the next counter whose low two bits are m. A TLP takes
// the entries of its counter, and a part still being computed is claimed, so that its AES result
// goes on to the TLP's verdict context or buffer row. H is kept valid for every slot, ready or
// not, and recomputed after every write to the slot. The entries of the two posted slots also keep
// block 1, E(K, J0 + 2), which a group's first member hands on to the group's next member.
module ide_prefetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [5:0]   key_slot_ready,
  input  logic [3:0]   key_slot_generation [6],
  input  logic [7:0]   key_slot_invocation_low [6],

  input  logic         take_valid,
  input  logic [2:0]   take_slot,
  input  logic [7:0]   take_counter_low,
  input  logic [2:0]   take_context,
  input  logic [8:0]   take_row,
  input  logic         take_need_block0,
  input  logic         take_first,
  input  logic         take_group_block1,
  input  logic         opener_valid,
  input  logic         opener_slot,
  input  logic         opener_ahead,
  output logic         take_mask_refused,
  output logic         take_block0_refused,
  output logic         take_mask_valid,
  output logic [95:0]  take_mask,
  output logic         take_block0_valid,
  output logic [127:0] take_block0,
  output logic         take_next_valid,
  output logic [127:0] take_next,
  output logic         take_next_later,

  output logic         request_valid,
  output logic         request_pipe,
  output logic         request_lazy,
  output logic         request_zero,
  output logic [2:0]   request_slot,
  output logic [7:0]   request_counter_low,
  output logic [7:0]   request_block_counter,
  output logic [12:0]  request_tag,
  input  logic         request_ready,
  input  logic [1:0]   request_pipe_free,

  output logic         block1_request_valid,
  output logic         block1_request_pipe,
  output logic         block1_request_lazy,
  output logic         block1_request_urgent,
  output logic [2:0]   block1_request_slot,
  output logic [7:0]   block1_request_counter_low,
  output logic [12:0]  block1_request_tag,
  input  logic         block1_request_ready,

  input  logic [1:0]   result_valid,
  input  logic [1:0]   result_block1,
  input  logic [1:0]   result_entry,
  input  logic [12:0]  result_tag [2],
  input  logic [127:0] result_block [2],

  output logic [1:0]   forward_mask_valid,
  output logic [2:0]   forward_mask_context [2],
  output logic [1:0]   forward_block0_valid,
  output logic [8:0]   forward_block0_row [2],
  output logic [1:0]   forward_next_valid,

  output logic [127:0] hash_key [6],
  output logic [5:0]   hash_key_valid,
  output logic [5:0]   slot_pending,
  output logic         mask_waiting
);

  localparam logic [1:0] EMPTY    = 2'd0;
  localparam logic [1:0] INFLIGHT = 2'd1;
  localparam logic [1:0] FILLED   = 2'd2;
  localparam logic [1:0] STALE    = 2'd3;

  // Entry m of slot s has index 4s+m, for the mask and for block 0.
  logic [1:0]   mask_state [24];
  logic [95:0]  mask [24];
  logic [23:0]  mask_claimed;
  logic [7:0]   mask_claim_low [24];
  logic [2:0]   mask_claim_context [24];

  logic [1:0]   block0_state [24];
  logic [127:0] block0 [24];
  logic [23:0]  block0_claimed;
  logic [7:0]   block0_claim_low [24];
  logic [8:0]   block0_claim_row [24];
  logic [5:0]   block0_wanted;

  logic [1:0]   block1_state [8];
  logic [127:0] block1 [8];

  logic [1:0]   hash_state [6];
  logic [3:0]   seen_generation [6];
  logic [5:0]   generation_change;
  logic         request_loaded;

  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      generation_change[slot] = key_slot_generation[slot] != seen_generation[slot];
      hash_key_valid[slot] = hash_state[slot] == FILLED;
      slot_pending[slot] = hash_state[slot] == INFLIGHT || (request_loaded && !request_lazy && request_slot == 3'(slot));
      for (int mask_entry = 0; mask_entry < 4; mask_entry++) begin
        if (mask_claimed[4*slot+mask_entry] || mask_state[4*slot+mask_entry] == INFLIGHT) begin
          slot_pending[slot] = 1'b1;
        end
      end
      for (int block_entry = 0; block_entry < 4; block_entry++) begin
        if (block0_claimed[4*slot+block_entry] || block0_state[4*slot+block_entry] == INFLIGHT) begin
          slot_pending[slot] = 1'b1;
        end
        if (slot < 2 && (block1_state[(4*slot+block_entry)%8] == INFLIGHT
                         || block1_state[(4*slot+block_entry)%8] == STALE)) begin
          slot_pending[slot] = 1'b1;
        end
      end
    end
  end

  // Counter of an unclaimed entry, the first from the slot's own with these low bits
  function automatic logic [7:0] entry_target(input logic [7:0] current, input logic [1:0] entry);
    logic [1:0] distance;
    distance = entry - current[1:0];
    return current + 8'(distance);
  endfunction

  // Pipelines of the mask and block 0 of entry 4s+m, as request_pipe sends them
  function automatic int mask_pipe(input int index);
    return (index / 4 + index % 4 / 2) % 2;
  endfunction

  function automatic int block0_pipe(input int index);
    return (index / 4 + index % 4 / 2 + 1) % 2;
  endfunction

  // Head entries
  // The entry at each slot's head is chosen by the low bits of the slot's
  // invocation counter, a register, so a take only picks one of six slots.
  // The take slot arrives late from the dispatch, and an entry read behind
  // an index adder missed timing.
  logic [23:0]  head_entry;
  logic [5:0]   head_mask_claimed;
  logic [5:0]   head_mask_filled;
  logic [5:0]   head_block0_claimed;
  logic [5:0]   head_block0_filled;
  logic [95:0]  head_mask [6];
  logic [127:0] head_block0 [6];
  logic [1:0]   head_block1_filled;
  logic [1:0]   head_block1_inflight;
  logic [127:0] head_block1 [2];

  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      head_mask_claimed[slot] = 1'b0;
      head_mask_filled[slot] = 1'b0;
      head_block0_claimed[slot] = 1'b0;
      head_block0_filled[slot] = 1'b0;
      head_mask[slot] = '0;
      head_block0[slot] = '0;
      for (int number = 0; number < 4; number++) begin
        head_entry[4*slot+number] = key_slot_invocation_low[slot][1:0] == 2'(number);
        if (head_entry[4*slot+number]) begin
          head_mask_claimed[slot] = mask_claimed[4*slot+number];
          head_mask_filled[slot] = mask_state[4*slot+number] == FILLED;
          head_block0_claimed[slot] = block0_claimed[4*slot+number];
          head_block0_filled[slot] = block0_state[4*slot+number] == FILLED;
          head_mask[slot] = mask[4*slot+number];
          head_block0[slot] = block0[4*slot+number];
        end
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      head_block1_filled[slot] = 1'b0;
      head_block1_inflight[slot] = 1'b0;
      head_block1[slot] = '0;
      for (int number = 0; number < 4; number++) begin
        if (head_entry[4*slot+number]) begin
          head_block1_filled[slot] = block1_state[4*slot+number] == FILLED;
          head_block1_inflight[slot] = block1_state[4*slot+number] == INFLIGHT;
          head_block1[slot] = block1[4*slot+number];
        end
      end
    end
  end

  // Take
  logic [5:0]   take_select;
  logic [23:0]  take_entry;
  logic [23:0]  mask_claim_new;
  logic [23:0]  block0_claim_new;
  logic [127:0] take_block0_next;

  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      take_select[slot] = take_slot == 3'(slot);
    end
    for (int index = 0; index < 24; index++) begin
      take_entry[index] = take_valid && take_select[index/4] && head_entry[index];
    end
  end

  assign take_mask_refused = take_valid && |(take_select & head_mask_claimed);
  assign take_block0_refused = take_valid && take_need_block0 && |(take_select & head_block0_claimed);
  assign take_mask_valid = take_valid && |(take_select & ~head_mask_claimed & head_mask_filled);
  assign take_block0_valid = take_valid && take_need_block0 && |(take_select & ~head_block0_claimed & head_block0_filled);

  always_comb begin
    take_mask = '0;
    take_block0_next = '0;
    for (int slot = 0; slot < 6; slot++) begin
      take_mask = take_mask | ({96{take_select[slot]}} & head_mask[slot]);
      take_block0_next = take_block0_next | ({128{take_select[slot]}} & head_block0[slot]);
    end
  end

  // The block 0 keystream of a take is registered here and used by the
  // dispatch a cycle later, to keep the entry read off its row path.
  always_ff @(posedge clk) begin
    if (take_valid) begin
      take_block0 <= take_block0_next;
    end
  end

  // Block for the group's next member with payload: block 1 after a first member with one block,
  // block 0 after one without payload. The dispatch keeps it only for a group's first member.
  wire [1:0] head_block0_free = head_block0_filled[1:0] & ~head_block0_claimed[1:0];
  wire       take_posted_set = take_slot[0];

  assign take_next_valid = take_valid && take_slot[2:1] == 2'd0
                           && (take_need_block0 ? head_block1_filled[take_posted_set] : head_block0_free[take_posted_set]);
  assign take_next = take_need_block0 ? head_block1[take_posted_set]
                                      : (take_posted_set ? head_block0[1] : head_block0[0]);

  // A first member with one payload block whose block 1 is still on its way claims it, and the
  // block goes to the dispatch when it returns. We keep one such claim, so while it is held a
  // later first member falls back on the group request.
  logic       block1_claimed;
  logic       block1_claim_slot;
  logic [4:0] block1_claim_low;

  // A block that returns in the cycle of the take is not stored, and the claim would come too late
  // for it. The results' slot and invocation number are declared here, ahead of their first use.
  logic [1:0] head_block1_returning;
  logic [2:0] result_slot [2];
  logic [1:0] result_number [2];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic pipe;
      pipe = 1'(slot) ^ key_slot_invocation_low[slot][0];
      head_block1_returning[slot] = result_block1[pipe] && result_slot[pipe] == 3'(slot)
                                    && result_number[pipe] == key_slot_invocation_low[slot][1:0];
    end
  end

  assign take_next_later = take_valid && take_group_block1 && take_slot[2:1] == 2'd0
                           && head_block1_inflight[take_posted_set] && !head_block1_returning[take_posted_set]
                           && !block1_claimed;

  always_comb begin
    for (int index = 0; index < 24; index++) begin
      mask_claim_new[index] = take_entry[index] && !mask_claimed[index] && mask_state[index] != FILLED;
      block0_claim_new[index] = take_entry[index] && take_need_block0 && !block0_claimed[index]
                                && block0_state[index] != FILLED;
    end
  end

  // Claims including one made in this cycle, for results that arrive with the take
  logic [23:0] mask_effective;
  logic [7:0]  mask_effective_low [24];
  logic [2:0]  mask_effective_context [24];
  logic [23:0] block0_effective;
  logic [7:0]  block0_effective_low [24];
  logic [8:0]  block0_effective_row [24];

  always_comb begin
    for (int index = 0; index < 24; index++) begin
      mask_effective[index] = mask_claimed[index] || mask_claim_new[index];
      mask_effective_low[index] = mask_claim_new[index] ? take_counter_low : mask_claim_low[index];
      mask_effective_context[index] = mask_claim_new[index] ? take_context : mask_claim_context[index];
    end
    for (int index = 0; index < 24; index++) begin
      block0_effective[index] = block0_claimed[index] || block0_claim_new[index];
      block0_effective_low[index] = block0_claim_new[index] ? take_counter_low : block0_claim_low[index];
      block0_effective_row[index] = block0_claim_new[index] ? take_row : block0_claim_row[index];
    end
  end

  // Results
  logic        result_part [2];
  logic [4:0]  result_low [2];
  logic [3:0]  result_generation [2];
  logic [4:0]  result_mask_index [2];
  logic [4:0]  result_block0_index [2];
  logic [1:0]  result_current;
  logic [1:0]  result_hash;
  logic [1:0]  result_forward;
  logic [1:0]  result_store;
  logic [1:0]  hash_store;

  always_comb begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      logic [4:0] target;
      result_slot[pipe] = result_tag[pipe][2:0];
      result_number[pipe] = result_tag[pipe][4:3];
      result_part[pipe] = result_tag[pipe][5];
      result_low[pipe] = {result_tag[pipe][8:6], result_number[pipe]};
      result_generation[pipe] = result_tag[pipe][12:9];
      result_mask_index[pipe] = {result_slot[pipe], result_number[pipe]};
      result_block0_index[pipe] = result_mask_index[pipe];
      result_current[pipe] = result_generation[pipe] == key_slot_generation[result_slot[pipe]];

      result_hash[pipe] = result_valid[pipe] && !result_entry[pipe];
      hash_store[pipe] = result_hash[pipe] && result_slot[pipe] < 3'd6 && hash_state[result_slot[pipe]] == INFLIGHT
                         && result_current[pipe];

      target = 5'(entry_target(key_slot_invocation_low[result_slot[pipe]], result_number[pipe]));
      // A result of an earlier generation is neither stored nor forwarded, so a write that lands while
      // a lazy block 0 refill is issued leaves no trace of it. The compare stays off
      // the entries' clock-gate enables, where such a result can at worst empty an entry in flight.
      if (!result_part[pipe]) begin
        result_forward[pipe] = result_valid[pipe] && result_entry[pipe] && result_current[pipe]
                               && mask_effective[result_mask_index[pipe]]
                               && result_low[pipe] == mask_effective_low[result_mask_index[pipe]][4:0];
        result_store[pipe] = result_valid[pipe] && result_entry[pipe] && !mask_effective[result_mask_index[pipe]]
                             && mask_state[result_mask_index[pipe]] == INFLIGHT && result_current[pipe]
                             && result_low[pipe] == target;
      end else begin
        result_forward[pipe] = result_valid[pipe] && result_entry[pipe] && result_current[pipe]
                               && block0_effective[result_block0_index[pipe]]
                               && result_low[pipe] == block0_effective_low[result_block0_index[pipe]][4:0];
        // A TLP without payload passes its counter without a claim. When it is taken in the cycle in
        // which that counter's block 0 returns, the block is dropped, because the entry already
        // stands for a later counter and would hand it to the wrong TLP.
        result_store[pipe] = result_valid[pipe] && result_entry[pipe] && !block0_effective[result_block0_index[pipe]]
                             && block0_state[result_block0_index[pipe]] == INFLIGHT && result_current[pipe]
                             && result_low[pipe] == target
                             && !(take_valid && take_slot == result_slot[pipe]
                                  && key_slot_invocation_low[result_slot[pipe]][1:0] == result_number[pipe]);
      end

      forward_mask_valid[pipe] = result_forward[pipe] && !result_part[pipe];
      forward_block0_valid[pipe] = result_forward[pipe] && result_part[pipe];
      forward_mask_context[pipe] = mask_effective_context[result_mask_index[pipe]];
      forward_block0_row[pipe] = block0_effective_row[result_block0_index[pipe]];
    end
  end

  // Requests are ranked by urgency: claimed masks and block 0, which a TLP waits for, then the
  // refills of slots that have carried a TLP since their last key write, then the hash keys and
  // the fill of freshly loaded slots, and lazy block 0 refills last. A block 0 refill is lazy when
  // the slot's last TLP had no payload. Within a rank the entry that will be taken soonest goes
  // first, and at one distance from the head the mask goes first.
  // Lazy refills start after the head and take the head entry last, because at line rate its block
  // can't be ready before its TLP. At the pipelines a lazy refill waits while they are busy and a
  // TLP waits for a block, so that TLPs without payload don't slow the mask refills.
  // Lazy, hash key and fill requests are only chosen for a pipeline whose issue stages are free.
  // Waiting in the register, one would hold back refills for the other pipeline, and a traffic
  // refill would replace a hash key or fill request every time before its pipeline freed.
  localparam logic [1:0] LAZY    = 2'd0;
  localparam logic [1:0] FILL    = 2'd1;
  localparam logic [1:0] REFILL  = 2'd2;
  localparam logic [1:0] CLAIMED = 2'd3;

  logic        candidate_valid;
  logic        candidate_zero;
  logic [1:0]  candidate_rank;
  logic [2:0]  candidate_slot;
  logic        candidate_part;
  logic [7:0]  candidate_low;
  logic [5:0]  slot_fresh;

  always_comb begin
    candidate_valid = 1'b0;
    candidate_zero = 1'b0;
    candidate_rank = LAZY;
    candidate_slot = 3'd0;
    candidate_part = 1'b0;
    candidate_low = 8'd0;

    // Least urgent first, so that the last match wins
    for (int rank = 0; rank <= int'(REFILL); rank++) begin
      for (int distance = 3; distance >= 0; distance--) begin
        for (int part = 1; part >= 0; part--) begin
          for (int slot = 5; slot >= 0; slot--) begin
            logic [1:0] ahead;
            int         index;
            bit         chosen;
            ahead = 2'(rank == int'(LAZY) ? distance + 1 : distance);
            index = 4 * slot + int'(2'(key_slot_invocation_low[slot][1:0] + ahead));
            if (part == 1) begin
              chosen = !block0_claimed[index] && block0_state[index] == EMPTY
                       && (rank == int'(LAZY) ? !block0_wanted[slot] && request_pipe_free[block0_pipe(index)]
                                              : block0_wanted[slot] && slot_fresh[slot] == (rank == int'(FILL)));
            end else begin
              chosen = rank != int'(LAZY) && !mask_claimed[index] && mask_state[index] == EMPTY
                       && slot_fresh[slot] == (rank == int'(FILL));
            end
            if (rank == int'(FILL)) begin
              chosen = chosen && request_pipe_free[part == 1 ? block0_pipe(index) : mask_pipe(index)];
            end
            if (key_slot_ready[slot] && chosen) begin
              candidate_valid = 1'b1;
              candidate_zero = 1'b0;
              candidate_rank = 2'(rank);
              candidate_slot = 3'(slot);
              candidate_part = 1'(part);
              candidate_low = key_slot_invocation_low[slot] + 8'(ahead);
            end
          end
        end
      end
      if (rank == int'(FILL)) begin
        for (int slot = 5; slot >= 0; slot--) begin
          if (hash_state[slot] == EMPTY && request_pipe_free[slot % 2]) begin
            candidate_valid = 1'b1;
            candidate_zero = 1'b1;
            candidate_rank = FILL;
            candidate_slot = 3'(slot);
            candidate_part = 1'b0;
            candidate_low = 8'd0;
          end
        end
      end
    end

    for (int index = 23; index >= 0; index--) begin
      if (block0_claimed[index] && block0_state[index] == EMPTY) begin
        candidate_valid = 1'b1;
        candidate_zero = 1'b0;
        candidate_rank = CLAIMED;
        candidate_slot = 3'(index / 4);
        candidate_part = 1'b1;
        candidate_low = block0_claim_low[index];
      end
    end
    for (int index = 23; index >= 0; index--) begin
      if (mask_claimed[index] && mask_state[index] == EMPTY) begin
        candidate_valid = 1'b1;
        candidate_zero = 1'b0;
        candidate_rank = CLAIMED;
        candidate_slot = 3'(index / 4);
        candidate_part = 1'b0;
        candidate_low = mask_claim_low[index];
      end
    end
  end

  logic [1:0] request_number;
  logic [1:0] request_rank;
  logic       request_part;
  logic [3:0] request_generation;
  logic       request_late;

  // An entry's counter has the entry number as its low bits, so the tag
  // carries the number once, as part of the counter.
  assign request_number = request_counter_low[1:0];

  // A lazy request whose entry has been taken while it waited is dropped and the register reloaded.
  // Its counter is then behind the slot's, and a claim that the take made has a request of its own.
  // The slot's counter moves on in the cycle after the take, and the register is clocked while it is
  // loaded, so a lazy request is never issued after a take of its entry.
  logic [7:0] request_ahead;

  assign request_ahead = request_counter_low - key_slot_invocation_low[request_slot];
  assign request_lazy = request_rank == LAZY;
  assign request_late = request_lazy && request_ahead > 8'd3;
  assign request_valid = request_loaded && !request_late;

  // A TLP waits for a claimed mask, so lazy refills stand back at busy pipelines
  assign mask_waiting = |mask_claimed;

  // A request that dispatch has not taken yet gives way to a more urgent one.
  wire request_replace = request_valid && !request_ready && !(|generation_change) && candidate_valid
                         && candidate_rank > request_rank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_loaded <= 1'b0;
    end else if (request_valid) begin
      request_loaded <= (!request_ready && !generation_change[request_slot]) || request_replace;
    end else begin
      request_loaded <= candidate_valid && !(|generation_change);
    end
  end

  always_ff @(posedge clk) begin
    if (!request_valid || request_replace) begin
      request_zero <= candidate_zero;
      request_rank <= candidate_rank;
      request_slot <= candidate_slot;
      request_part <= candidate_part;
      request_counter_low <= candidate_low;
      request_generation <= key_slot_generation[candidate_slot];
    end
  end

  // Each stored block has one source: H comes from the pipeline of its key set, mask m of slot s
  // from pipeline s + m/2 (mod 2), and block 0 m from the other one. A TLP with payload then puts
  // one refill on each pipeline, which a burst of one-beat writes on one slot needs. Entries go to
  // the pipelines in pairs, so that a stream alternating long writes and reads does not tie the
  // refills of each kind to one pipeline, which delays the writes.
  assign request_pipe = request_zero ? request_slot[0] : request_slot[0] ^ request_number[1] ^ request_part;
  assign request_block_counter = request_part ? 8'd2 : 8'd1;
  assign request_tag = {request_generation, request_counter_low[4:2], request_part, request_number, request_slot};

  wire request_taken = request_valid && request_ready && request_generation == key_slot_generation[request_slot];

  // Check
  always_ff @(posedge clk) begin
    if (rst_n) begin
      logic [7:0] target;
      target = entry_target(key_slot_invocation_low[request_slot], request_number);
      assert (!(request_taken && request_lazy && request_counter_low != target))
        else $error("ide_prefetch: lazy block 0 issued for counter low byte %0h, its entry stands for %0h",
                    request_counter_low, target);
    end
  end

  // Hash keys
  for (genvar slot = 0; slot < 6; slot++) begin : g_hash
    localparam int PIPE = slot % 2;

    wire store = hash_store[PIPE] && result_slot[PIPE] == 3'(slot);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hash_state[slot] <= EMPTY;
        seen_generation[slot] <= 4'd0;
        block0_wanted[slot] <= 1'b1;
        slot_fresh[slot] <= 1'b1;
      end else begin
        seen_generation[slot] <= key_slot_generation[slot];
        if (generation_change[slot]) begin
          hash_state[slot] <= EMPTY;
        end else if (store) begin
          hash_state[slot] <= FILLED;
        end else if (request_taken && request_zero && request_slot == 3'(slot)) begin
          hash_state[slot] <= INFLIGHT;
        end
        // The fill after a write is not lazy, since the slot's first TLPs may carry payload
        if (generation_change[slot]) begin
          block0_wanted[slot] <= 1'b1;
          slot_fresh[slot] <= 1'b1;
        end else if (take_valid && take_slot == 3'(slot)) begin
          block0_wanted[slot] <= take_need_block0;
          slot_fresh[slot] <= 1'b0;
        end
      end
    end

    // Every stored block has its own clock gate, which saves a hold multiplexer per bit.
    logic         store_clk;
    logic [127:0] value;

    ide_clock_gate u_gate_hash (
      .clk         (clk),
      .enable      (store),
      .test_enable (test_enable),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      value <= result_block[PIPE];
    end

    assign hash_key[slot] = value;
  end

  // Mask entries
  for (genvar index = 0; index < 24; index++) begin : g_mask
    localparam int SLOT = index / 4;
    localparam int NUMBER = index % 4;
    localparam int PIPE = (SLOT + NUMBER / 2) % 2;

    logic [1:0] hit;
    logic       forward;
    logic       store;
    logic       requested;

    always_comb begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        hit[pipe] = result_valid[pipe] && result_entry[pipe] && !result_part[pipe]
                    && result_mask_index[pipe] == 5'(index);
      end
      forward = |(hit & result_forward);
      store = hit[PIPE] && result_store[PIPE];
      requested = request_taken && !request_zero && !request_part && request_slot == 3'(SLOT)
                  && request_number == 2'(NUMBER);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mask_state[index] <= EMPTY;
        mask_claimed[index] <= 1'b0;
      end else begin
        mask_claimed[index] <= mask_effective[index] && !forward;
        if (generation_change[SLOT]) begin
          mask_state[index] <= EMPTY;
        end else if (store) begin
          mask_state[index] <= FILLED;
        end else if ((|hit && mask_state[index] == INFLIGHT)
                     || (take_entry[index] && !mask_claimed[index] && mask_state[index] == FILLED)) begin
          mask_state[index] <= EMPTY;
        end else if (requested) begin
          mask_state[index] <= INFLIGHT;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (mask_claim_new[index]) begin
        mask_claim_low[index] <= take_counter_low;
        mask_claim_context[index] <= take_context;
      end
    end

    logic        store_clk;
    logic [95:0] value;

    // The value is written by any result for the entry while it is in
    // flight, and only a stored one marks it filled. The gate enable then
    // leaves out the claim made by a take in the same cycle, which comes late
    // from the dispatch, while a filled value is never overwritten.
    ide_clock_gate u_gate_mask (
      .clk         (clk),
      .enable      (hit[PIPE] && mask_state[index] == INFLIGHT),
      .test_enable (test_enable),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      value <= result_block[PIPE][95:0];
    end

    assign mask[index] = value;

    // Checks
    // The full low byte of each request is kept for the checks alone, since
    // a result tag carries only five bits of it.
    logic [7:0] requested_low;

    always_ff @(posedge clk) begin
      if (requested) begin
        requested_low <= request_counter_low;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(generation_change[SLOT] && mask_claimed[index]))
          else $error("ide_prefetch: key slot rewritten while a mask is claimed");
        assert (!(store && requested_low != entry_target(key_slot_invocation_low[SLOT], 2'(NUMBER))))
          else $error("ide_prefetch: mask entry %0d filled for another counter", index);
        assert (!(forward && requested_low != mask_effective_low[index]))
          else $error("ide_prefetch: mask of entry %0d forwarded to another counter", index);
        assert (!(take_entry[index] && take_counter_low[1:0] != 2'(NUMBER)))
          else $error("ide_prefetch: entry %0d taken for counter low byte %0h", index, take_counter_low);
      end
    end
  end

  // Block 0 entries
  for (genvar index = 0; index < 24; index++) begin : g_block0
    localparam int SLOT = index / 4;
    localparam int NUMBER = index % 4;
    localparam int PIPE = (SLOT + NUMBER / 2 + 1) % 2;

    logic [1:0] hit;
    logic       forward;
    logic       store;
    logic       requested;

    always_comb begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        hit[pipe] = result_valid[pipe] && result_entry[pipe] && result_part[pipe]
                    && result_block0_index[pipe] == 5'(index);
      end
      forward = |(hit & result_forward);
      store = hit[PIPE] && result_store[PIPE];
      requested = request_taken && !request_zero && request_part && request_slot == 3'(SLOT)
                  && request_number == 2'(NUMBER);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        block0_state[index] <= EMPTY;
        block0_claimed[index] <= 1'b0;
      end else begin
        block0_claimed[index] <= block0_effective[index] && !forward;
        if (generation_change[SLOT]) begin
          block0_state[index] <= EMPTY;
        end else if (store) begin
          block0_state[index] <= FILLED;
        end else if ((|hit && block0_state[index] == INFLIGHT)
                     || (take_entry[index] && !block0_claimed[index] && block0_state[index] == FILLED)) begin
          block0_state[index] <= EMPTY;
        end else if (requested) begin
          block0_state[index] <= INFLIGHT;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (block0_claim_new[index]) begin
        block0_claim_low[index] <= take_counter_low;
        block0_claim_row[index] <= take_row;
      end
    end

    logic         store_clk;
    logic [127:0] value;

    // Written like the mask entries, on any result while in flight.
    ide_clock_gate u_gate_block0 (
      .clk         (clk),
      .enable      (hit[PIPE] && block0_state[index] == INFLIGHT),
      .test_enable (test_enable),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      value <= result_block[PIPE];
    end

    assign block0[index] = value;

    // Checks
    logic [7:0] requested_low;

    always_ff @(posedge clk) begin
      if (requested) begin
        requested_low <= request_counter_low;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(generation_change[SLOT] && block0_claimed[index]))
          else $error("ide_prefetch: key slot rewritten while a block 0 is claimed");
        assert (!(store && requested_low != entry_target(key_slot_invocation_low[SLOT], 2'(NUMBER))))
          else $error("ide_prefetch: block 0 entry %0d filled for another counter", index);
        assert (!(forward && requested_low != block0_effective_low[index]))
          else $error("ide_prefetch: block 0 of entry %0d forwarded to another counter", index);
      end
    end
  end

  // Block 1 entries
  // Entry m of posted slot s holds block 1 for the same counter as block 0 entry m. A take always
  // moves the entry on. An entry taken while its block is on the way is stale until the block
  // returns, and only the claim above can pass that block on. Refills have their own request
  // register and go to the pipelines after everything else, except the refill for a group opener
  // on its way, which follows the prefetch requests.
  // An entry is wanted again at once after a take that opened a group with one payload block,
  // if its block 1 was handed on, which saved the group request, or if the slot's take before also
  // opened a group, so that groups keep coming. Every other refill is lazy, because a stream of
  // short posted TLPs leaves no AES time for a third block per TLP.
  logic [7:0] block1_wanted;
  logic [1:0] group_opened;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!rst_n || generation_change[slot]) begin
        group_opened[slot] <= 1'b0;
      end else if (take_valid && take_slot == 3'(slot)) begin
        group_opened[slot] <= take_first;
      end
    end
    for (int index = 0; index < 8; index++) begin
      if (!rst_n || generation_change[index/4]) begin
        block1_wanted[index] <= 1'b0;
      end else if (take_entry[index]) begin
        block1_wanted[index] <= take_group_block1 && (block1_state[index] == FILLED || group_opened[index/4]);
      end
    end
  end

  localparam logic [1:0] LAZY_BLOCK1   = 2'd0;
  localparam logic [1:0] WANTED_BLOCK1 = 2'd1;
  localparam logic [1:0] URGENT_BLOCK1 = 2'd2;

  logic       block1_candidate_valid;
  logic [1:0] block1_candidate_rank;
  logic       block1_candidate_slot;
  logic [1:0] block1_candidate_number;
  logic [7:0] block1_candidate_low;
  logic [1:0] block1_request_rank;
  logic [3:0] block1_request_generation;

  // Wanted entries first, then the entry whose counter comes first, lowest slot first
  always_comb begin
    block1_candidate_valid = 1'b0;
    block1_candidate_rank = LAZY_BLOCK1;
    block1_candidate_slot = 1'b0;
    block1_candidate_number = 2'd0;
    for (int rank = 0; rank <= int'(WANTED_BLOCK1); rank++) begin
      for (int distance = 3; distance >= 0; distance--) begin
        for (int slot = 1; slot >= 0; slot--) begin
          logic [1:0] number;
          number = key_slot_invocation_low[slot][1:0] + 2'(distance);
          if (key_slot_ready[slot] && block1_state[4*slot+int'(number)] == EMPTY
              && block1_wanted[4*slot+int'(number)] == 1'(rank)) begin
            block1_candidate_valid = 1'b1;
            block1_candidate_rank = 2'(rank);
            block1_candidate_slot = 1'(slot);
            block1_candidate_number = number;
          end
        end
      end
    end
    block1_candidate_low = entry_target(key_slot_invocation_low[{2'd0, block1_candidate_slot}], block1_candidate_number);
  end

  // The entry that a group opener on its way will take is asked for at once, in place of whatever
  // waits in the register. The steering flags the opener at least two cycles ahead of its take,
  // and no take falls in the cycle after a beat is taken, so the slot's counter then counts every
  // TLP ahead of the opener but the one that lane 0 may still hold.
  logic [1:0] opener_number;
  logic       opener_load;
  logic       block1_request_taken;

  assign opener_number = key_slot_invocation_low[{2'd0, opener_slot}][1:0] + 2'(opener_ahead);
  assign opener_load = opener_valid && key_slot_ready[{2'd0, opener_slot}] && !(|generation_change)
                       && block1_state[{opener_slot, opener_number}] == EMPTY
                       && !(block1_request_taken && block1_request_slot[0] == opener_slot
                            && block1_request_counter_low[1:0] == opener_number);

  assign block1_request_lazy = block1_request_rank == LAZY_BLOCK1;
  assign block1_request_urgent = block1_request_rank == URGENT_BLOCK1;

  // A take of the requested entry moves its counter on, so the request is dropped. A request loaded
  // in the cycle of such a take is already behind and is not issued. A request that is still
  // waiting gives way to a more urgent one.
  logic       block1_request_loaded;
  logic [7:0] block1_request_ahead;

  assign block1_request_ahead = block1_request_counter_low - key_slot_invocation_low[block1_request_slot];
  assign block1_request_valid = block1_request_loaded && block1_request_ahead <= 8'd3;

  assign block1_request_taken = block1_request_valid && block1_request_ready
                                && block1_request_generation == key_slot_generation[block1_request_slot];

  wire block1_request_passed = take_valid && take_slot == block1_request_slot
                               && key_slot_invocation_low[block1_request_slot][1:0] == block1_request_counter_low[1:0];
  wire block1_request_replace = block1_request_valid && !block1_request_ready && block1_candidate_valid
                                && block1_candidate_rank > block1_request_rank && !(|generation_change);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block1_request_loaded <= 1'b0;
    end else if (opener_load) begin
      block1_request_loaded <= 1'b1;
    end else if (block1_request_valid) begin
      block1_request_loaded <= (!block1_request_ready && !generation_change[block1_request_slot] && !block1_request_passed)
                               || block1_request_replace;
    end else begin
      block1_request_loaded <= block1_candidate_valid && !(|generation_change);
    end
  end

  always_ff @(posedge clk) begin
    if (opener_load) begin
      block1_request_rank <= URGENT_BLOCK1;
      block1_request_slot <= {2'd0, opener_slot};
      block1_request_counter_low <= key_slot_invocation_low[{2'd0, opener_slot}] + 8'(opener_ahead);
      block1_request_generation <= key_slot_generation[{2'd0, opener_slot}];
    end else if (!block1_request_valid || block1_request_replace) begin
      block1_request_rank <= block1_candidate_rank;
      block1_request_slot <= {2'd0, block1_candidate_slot};
      block1_request_counter_low <= block1_candidate_low;
      block1_request_generation <= key_slot_generation[{2'd0, block1_candidate_slot}];
    end
  end

  assign block1_request_pipe = block1_request_slot[0] ^ block1_request_counter_low[0];
  assign block1_request_tag = {block1_request_generation, block1_request_counter_low[4:2], 1'b0,
                               block1_request_counter_low[1:0], block1_request_slot};


  // Claimed block 1
  logic [1:0] block1_claim_hit;

  always_comb begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      block1_claim_hit[pipe] = block1_claimed && result_block1[pipe] && result_slot[pipe] == {2'd0, block1_claim_slot}
                               && result_number[pipe] == block1_claim_low[1:0];
      forward_next_valid[pipe] = block1_claim_hit[pipe] && result_current[pipe] && result_low[pipe] == block1_claim_low;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block1_claimed <= 1'b0;
    end else if (take_next_later) begin
      block1_claimed <= 1'b1;
    end else if (|block1_claim_hit || generation_change[{2'd0, block1_claim_slot}]) begin
      block1_claimed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_next_later) begin
      block1_claim_slot <= take_posted_set;
      block1_claim_low <= take_counter_low[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(|(block1_claim_hit & ~forward_next_valid)))
        else $error("ide_prefetch: claimed block 1 returned for another counter");
      assert (!(block1_claimed && generation_change[{2'd0, block1_claim_slot}]))
        else $error("ide_prefetch: key slot rewritten while a block 1 is claimed");
      assert (!(block1_request_taken && block1_request_counter_low
                != entry_target(key_slot_invocation_low[block1_request_slot], block1_request_counter_low[1:0])))
        else $error("ide_prefetch: block 1 issued for counter low byte %0h behind its entry", block1_request_counter_low);
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_block1
    localparam int SLOT = index / 4;
    localparam int NUMBER = index % 4;
    localparam int PIPE = (SLOT + NUMBER) % 2;

    logic hit;
    logic store;
    logic requested;

    always_comb begin
      hit = result_block1[PIPE] && result_slot[PIPE] == 3'(SLOT) && result_number[PIPE] == 2'(NUMBER);
      // A result that returns in the cycle of its entry's take is already for an earlier counter.
      store = hit && block1_state[index] == INFLIGHT && result_current[PIPE]
              && result_low[PIPE] == 5'(entry_target(key_slot_invocation_low[SLOT], 2'(NUMBER)))
              && !take_entry[index];
      requested = block1_request_taken && block1_request_slot == 3'(SLOT)
                  && block1_request_counter_low[1:0] == 2'(NUMBER);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        block1_state[index] <= EMPTY;
      end else if (generation_change[SLOT]) begin
        block1_state[index] <= EMPTY;
      end else if (store) begin
        block1_state[index] <= FILLED;
      end else if ((hit && (block1_state[index] == INFLIGHT || block1_state[index] == STALE))
                   || (take_entry[index] && block1_state[index] == FILLED)) begin
        block1_state[index] <= EMPTY;
      end else if (take_entry[index] && (block1_state[index] == INFLIGHT || requested)) begin
        block1_state[index] <= STALE;
      end else if (requested) begin
        block1_state[index] <= INFLIGHT;
      end
    end

    logic         store_clk;
    logic [127:0] value;

    ide_clock_gate u_gate_block1 (
      .clk         (clk),
      .enable      (hit && block1_state[index] == INFLIGHT),
      .test_enable (test_enable),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      value <= result_block[PIPE];
    end

    assign block1[index] = value;

    // Checks
    logic [7:0] requested_low;

    always_ff @(posedge clk) begin
      if (requested) begin
        requested_low <= block1_request_counter_low;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(store && requested_low != entry_target(key_slot_invocation_low[SLOT], 2'(NUMBER))))
          else $error("ide_prefetch: block 1 entry %0d filled for another counter", index);
        assert (!(take_entry[index] && (block1_state[index] == FILLED || block1_state[index] == INFLIGHT)
                  && requested_low != take_counter_low))
          else $error("ide_prefetch: block 1 entry %0d taken for counter low byte %0h", index, take_counter_low);
      end
    end
  end

endmodule
