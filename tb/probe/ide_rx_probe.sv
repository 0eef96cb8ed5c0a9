// Counts of the conditions under which the surviving mutants differ from the RTL
module probe_ring #(parameter int RING = 0) (
  input logic clk,
  input logic rst_n,
  input logic push,
  input logic push_drop,
  input logic verdict_valid,
  input logic verdict_on_push
);
  longint on_push = 0;
  longint on_push_kept = 0;

  always @(posedge clk)
    if (rst_n && verdict_valid && verdict_on_push) begin
      on_push++;
      if (!push_drop)
        on_push_kept++;
    end

  final $display("PROBE ring %0d: verdict in its push cycle %0d times, %0d on a kept descriptor", RING, on_push,
                 on_push_kept);
endmodule

module probe_dispatch (
  input logic clk,
  input logic rst_n,
  input logic item_valid,
  input logic item_head,
  input logic item_data,
  input logic item_last,
  input logic item_context,
  input logic [1:0] tlp_live,
  input logic [1:0] tlp_kept
);
  longint orphan = 0;

  always @(posedge clk)
    if (rst_n && item_valid && !item_head && (item_data || item_last) && !tlp_live[item_context]
        && tlp_kept[item_context])
      orphan++;

  final $display("PROBE dispatch: data or end item of a context that is not live %0d times", orphan);
endmodule

module probe_prefetch (
  input logic clk,
  input logic rst_n,
  input logic [1:0] result_hash,
  input logic [1:0] result_current,
  input logic [2:0] result_slot [2],
  input logic [1:0] hash_state [6]
);
  longint stray = 0;

  always @(posedge clk)
    if (rst_n)
      for (int pipe = 0; pipe < 2; pipe++)
        if (result_hash[pipe] && result_current[pipe] && result_slot[pipe] < 3'd6
            && hash_state[result_slot[pipe]] != 2'd1)
          stray++;

  final $display("PROBE prefetch: current hash key result for a slot not in flight %0d times", stray);
endmodule

module probe_issue (
  input logic clk,
  input logic rst_n,
  input logic [1:0] available,
  input logic [1:0] space,
  input logic prefetch_valid,
  input logic prefetch_pipe,
  input logic prefetch_deferred,
  input logic prefetch_keystream,
  input logic [1:0] aes_busy
);
  longint held = 0;

  always @(posedge clk)
    if (rst_n && available[prefetch_pipe] && prefetch_valid && !prefetch_deferred
        && prefetch_keystream && !space[prefetch_pipe])
      held++;

  final $display("PROBE issue: block 0 refill held for keystream space %0d times", held);
endmodule

module probe_verdict (
  input logic clk,
  input logic rst_n,
  input logic emit_fast,
  input logic emit_scan,
  input logic [2:0] compare_index,
  input logic [5:0] compare_descriptor,
  input logic [5:0] used,
  input logic context_open_valid,
  input logic [2:0] context_open_index,
  input logic write_valid,
  input logic [2:0] write_index,
  input logic write_mask,
  input logic write_mac,
  input logic write_hash
);
  bit trace_on = $test$plusargs("probe_trace");

  always @(posedge clk)
    if (rst_n && trace_on) begin
      if (context_open_valid)
        $display("PROBE %0t open %0d used %b", $time, context_open_index, used);
      if (write_valid)
        $display("PROBE %0t write %0d mask %b mac %b hash %b", $time, write_index, write_mask, write_mac, write_hash);
      if (emit_fast || emit_scan)
        $display("PROBE %0t verdict %0d descriptor %0d", $time, compare_index, compare_descriptor);
    end

  longint by_context [6] = '{0, 0, 0, 0, 0, 0};
  longint fast_by_context [6] = '{0, 0, 0, 0, 0, 0};
  int busiest = 0;

  always @(posedge clk)
    if (rst_n) begin
      if ((emit_fast || emit_scan) && compare_index < 3'd6 && compare_descriptor != 6'd0) begin
        by_context[compare_index]++;
        if (emit_fast)
          fast_by_context[compare_index]++;
      end
      begin
        int count;
        count = 0;
        for (int index = 0; index < 6; index++)
          count += int'(used[index]);
        if (count > busiest)
          busiest = count;
      end
    end

  final begin
    for (int index = 0; index < 6; index++)
      $display("PROBE verdict: context %0d gave %0d verdicts for a descriptor other than 0, %0d of them on the hash",
               index, by_context[index], fast_by_context[index]);
    $display("PROBE verdict: at most %0d contexts in use", busiest);
  end
endmodule

module probe_block1_head (
  input logic clk,
  input logic rst_n,
  input logic take_valid,
  input logic [2:0] take_slot,
  input logic take_group_block1,
  input logic [7:0] key_slot_invocation_low [6],
  input logic [1:0] block1_state [8],
  input logic [1:0] head_block1_returning,
  input logic block1_claimed
);
  longint by_state [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
  longint changed = 0;

  // Openers with one payload block on the posted slots, by block 1 state at the take
  always @(posedge clk)
    if (rst_n && take_valid && take_group_block1 && take_slot < 3'd2) begin
      int slot;
      int number;
      slot = take_slot;
      number = key_slot_invocation_low[slot][1:0];
      by_state[slot][block1_state[4*slot+number]]++;
      if (slot == 1 && number == 2 && !head_block1_returning[1] && !block1_claimed)
        changed++;
    end

  final begin
    for (int slot = 0; slot < 2; slot++)
      $display("PROBE prefetch: slot %0d openers with one payload block found block 1 empty %0d, in AES %0d, filled %0d, stale %0d times",
               slot, by_state[slot][0], by_state[slot][1], by_state[slot][2], by_state[slot][3]);
    $display("PROBE prefetch: block 1 claim changed by the head test of slot 1 entry 2 at %0d takes", changed);
  end
endmodule

bind ide_release_ring probe_ring #(.RING(INDEX_BASE == 0 ? 0 : 1)) probe (.*);
bind ide_dispatch probe_dispatch probe (.*);
bind ide_prefetch probe_prefetch probe (.*);
bind ide_dispatch_issue probe_issue probe (.*);
bind ide_verdict probe_verdict probe (.*);
bind ide_prefetch probe_block1_head probe_head (.*);
