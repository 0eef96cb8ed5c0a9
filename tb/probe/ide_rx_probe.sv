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
  input logic [5:0] compare_descriptor
);
  longint third = 0;

  always @(posedge clk)
    if (rst_n && (emit_fast || emit_scan) && compare_index == 3'd3 && compare_descriptor != 6'd0)
      third++;

  final $display("PROBE verdict: verdict from context 3 for a descriptor other than 0 %0d times", third);
endmodule

bind ide_release_ring probe_ring #(.RING(INDEX_BASE == 0 ? 0 : 1)) probe (.*);
bind ide_dispatch probe_dispatch probe (.*);
bind ide_prefetch probe_prefetch probe (.*);
bind ide_dispatch_issue probe_issue probe (.*);
bind ide_verdict probe_verdict probe (.*);
