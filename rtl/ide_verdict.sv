// Each TLP or group with a MAC holds a context from its take to its verdict, and we XOR the tag
// mask, the received MAC and the GHASH result into it as they arrive, so the MAC matches when the
// first 12 bytes of the sum are zero. Usually the hash comes last and is compared on the fly. A
// hash whose mask is late is stored instead, which frees its accumulator at once, and the
// context is checked when the mask arrives.
module ide_verdict #(
  parameter int CONTEXTS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        failed,

  input  logic        context_open_valid,
  input  logic [2:0]  context_open_index,
  input  logic        context_abandon_valid,
  input  logic [2:0]  context_abandon_index,
  input  logic        group_abandon_valid,
  input  logic [2:0]  group_abandon_index,

  input  logic        update_valid,
  input  logic [2:0]  update_index,
  input  logic        update_mac,
  input  logic [95:0] update_value,
  input  logic [5:0]  update_descriptor,
  input  logic        update_group,

  input  logic [1:0]  late_valid,
  input  logic [2:0]  late_index [2],
  input  logic [95:0] late_mask [2],

  input  logic        hash_valid,
  input  logic [1:0]  hash_accumulator,
  input  logic [95:0] hash_value,
  input  logic [2:0]  accumulator_context [3],

  input  logic        force_valid,
  input  logic [5:0]  force_descriptor,

  output logic        verdict_valid,
  output logic [5:0]  verdict_descriptor,
  output logic        verdict_pass,
  output logic        verdict_group,
  output logic        mac_fail,

  output logic [CONTEXTS-1:0] context_free,
  output logic        busy
);

  // Contexts
  logic [CONTEXTS-1:0] used;
  logic [CONTEXTS-1:0] have_mask;
  logic [CONTEXTS-1:0] have_mac;
  logic [CONTEXTS-1:0] have_hash;
  logic [CONTEXTS-1:0] abandoned;
  logic [95:0]         partial [CONTEXTS];
  logic [5:0]          descriptor [CONTEXTS];
  logic [CONTEXTS-1:0] group;

  assign context_free = ~used;

  // Hash arrival
  // The arrays have three and six entries under two- and three-bit indexes. They are read
  // through explicit selects with a zero default, so that simulation and synthesis agree on an
  // index out of range, which the checks below rule out anyway.
  logic [2:0]          hash_context;
  logic [CONTEXTS-1:0] hash_select;
  logic                hash_fast;
  logic                hash_store;

  always_comb begin
    hash_context = 3'd0;
    for (int index = 0; index < 3; index++) begin
      if (hash_accumulator == 2'(index)) begin
        hash_context = accumulator_context[index];
      end
    end
    for (int index = 0; index < CONTEXTS; index++) begin
      hash_select[index] = hash_context == 3'(index);
    end
  end

  assign hash_fast = hash_valid && !force_valid && |(hash_select & have_mask & have_mac);
  assign hash_store = hash_valid && !hash_fast;

  // Write port, by priority
  logic        hold_valid;
  logic [2:0]  hold_index;
  logic        hold_mac;
  logic [95:0] hold_value;
  logic [5:0]  hold_descriptor;
  logic        hold_group;

  logic [1:0]  late_count [2];
  logic [1:0][1:0][2:0]  late_queue_index;
  logic [1:0][1:0][95:0] late_queue_mask;
  logic        late_turn;
  logic [1:0]  late_pop;

  logic        write_valid;
  logic [2:0]  write_index;
  logic [95:0] write_value;
  logic        write_mask;
  logic        write_mac;
  logic        write_hash;
  logic [5:0]  write_descriptor;
  logic        write_group;
  logic        hold_drain;

  // Dispatch updates always pass through the hold register, so the port choice does not wait for
  // the prefetch read
  assign hold_drain = hold_valid && !hash_store;

  always_comb begin
    write_valid = 1'b0;
    write_index = 3'd0;
    write_value = '0;
    write_mask = 1'b0;
    write_mac = 1'b0;
    write_hash = 1'b0;
    write_descriptor = hold_descriptor;
    write_group = hold_group;
    late_pop = 2'b00;
    if (hash_store) begin
      write_valid = 1'b1;
      write_index = hash_context;
      write_value = hash_value;
      write_hash = 1'b1;
    end else if (hold_valid) begin
      write_valid = 1'b1;
      write_index = hold_index;
      write_value = hold_value;
      write_mask = !hold_mac;
      write_mac = hold_mac;
    end else if (late_count[late_turn] != 2'd0) begin
      write_valid = 1'b1;
      write_index = late_turn ? late_queue_index[1][0] : late_queue_index[0][0];
      write_value = late_turn ? late_queue_mask[1][0] : late_queue_mask[0][0];
      write_mask = 1'b1;
      late_pop[late_turn] = 1'b1;
    end else if (late_count[!late_turn] != 2'd0) begin
      write_valid = 1'b1;
      write_index = late_turn ? late_queue_index[0][0] : late_queue_index[1][0];
      write_value = late_turn ? late_queue_mask[0][0] : late_queue_mask[1][0];
      write_mask = 1'b1;
      late_pop[!late_turn] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= update_valid || (hold_valid && !hold_drain);
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      hold_index <= update_index;
      hold_mac <= update_mac;
      hold_value <= update_value;
      hold_descriptor <= update_descriptor;
      hold_group <= update_group;
    end
  end

  // Late mask queues
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_late
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        late_count[pipe] <= 2'd0;
      end else begin
        late_count[pipe] <= late_count[pipe] + 2'(late_valid[pipe]) - 2'(late_pop[pipe]);
      end
    end

    always_ff @(posedge clk) begin
      if (late_pop[pipe]) begin
        late_queue_index[pipe][0] <= late_queue_index[pipe][1];
        late_queue_mask[pipe][0] <= late_queue_mask[pipe][1];
      end
      if (late_valid[pipe]) begin
        if (late_count[pipe] - 2'(late_pop[pipe]) == 2'd0) begin
          late_queue_index[pipe][0] <= late_index[pipe];
          late_queue_mask[pipe][0] <= late_mask[pipe];
        end else begin
          late_queue_index[pipe][1] <= late_index[pipe];
          late_queue_mask[pipe][1] <= late_mask[pipe];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_turn <= 1'b0;
    end else if (|late_pop) begin
      late_turn <= !late_turn;
    end
  end

  // Compare
  logic [CONTEXTS-1:0] complete;
  logic                scan_valid;
  logic [2:0]          scan_index;
  logic [2:0]          compare_index;
  logic [95:0]         compare_partial;
  logic [5:0]          compare_descriptor;
  logic                compare_group;
  logic [95:0]         compare_value;
  logic                compare_zero;

  always_comb begin
    complete = used & have_mask & have_mac & have_hash & ~abandoned;
    scan_valid = 1'b0;
    scan_index = 3'd0;
    for (int index = CONTEXTS - 1; index >= 0; index--) begin
      if (complete[index]) begin
        scan_valid = 1'b1;
        scan_index = 3'(index);
      end
    end
  end

  assign compare_index = hash_fast ? hash_context : scan_index;

  always_comb begin
    compare_partial = '0;
    compare_descriptor = '0;
    compare_group = 1'b0;
    for (int index = 0; index < CONTEXTS; index++) begin
      if (compare_index == 3'(index)) begin
        compare_partial = partial[index];
        compare_descriptor = descriptor[index];
        compare_group = group[index];
      end
    end
  end

  assign compare_value = compare_partial ^ (hash_fast ? hash_value : 96'd0);
  assign compare_zero = compare_value == 96'd0;

  logic emit_force;
  logic emit_fast;
  logic emit_scan;

  assign emit_force = force_valid;
  assign emit_fast = hash_fast;
  assign emit_scan = scan_valid && !force_valid && !hash_fast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      mac_fail <= 1'b0;
    end else begin
      verdict_valid <= emit_force || emit_fast || emit_scan;
      mac_fail <= (emit_fast || emit_scan) && !compare_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_force) begin
      verdict_descriptor <= force_descriptor;
      verdict_pass <= 1'b0;
      verdict_group <= 1'b1;
    end else begin
      verdict_descriptor <= compare_descriptor;
      verdict_pass <= compare_zero && !failed;
      verdict_group <= compare_group;
    end
  end

  // Context registers
  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    wire open_here = context_open_valid && context_open_index == 3'(index);
    wire write_here = write_valid && write_index == 3'(index);
    wire abandon_here = (context_abandon_valid && context_abandon_index == 3'(index))
                        || (group_abandon_valid && group_abandon_index == 3'(index));
    wire emit_here = (emit_fast || emit_scan) && compare_index == 3'(index);
    wire mask_after = (have_mask[index] && !open_here) || (write_here && write_mask);
    wire abandoned_after = (abandoned[index] && !open_here) || abandon_here;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used[index] <= 1'b0;
        have_mask[index] <= 1'b0;
        have_mac[index] <= 1'b0;
        have_hash[index] <= 1'b0;
        abandoned[index] <= 1'b0;
      end else begin
        used[index] <= open_here || (used[index] && !emit_here && !(abandoned_after && mask_after));
        have_mask[index] <= mask_after;
        have_mac[index] <= (have_mac[index] && !open_here) || (write_here && write_mac);
        have_hash[index] <= (have_hash[index] && !open_here) || (write_here && write_hash);
        abandoned[index] <= abandoned_after;
      end
    end

    always_ff @(posedge clk) begin
      if (open_here || write_here) begin
        partial[index] <= (open_here ? 96'd0 : partial[index]) ^ (write_here ? write_value : 96'd0);
      end
      if (write_here && write_mac) begin
        descriptor[index] <= write_descriptor;
        group[index] <= write_group;
      end
    end
  end

  assign busy = |used || hold_valid || late_count[0] != 2'd0 || late_count[1] != 2'd0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(update_valid && hold_valid && !hold_drain))
        else $error("ide_verdict: update hold overrun");
      assert (!(late_valid[0] && late_count[0] == 2'd2 && !late_pop[0]) && !(late_valid[1] && late_count[1] == 2'd2 && !late_pop[1]))
        else $error("ide_verdict: late mask queue overrun");
      assert (!(hash_valid && hash_accumulator == 2'd3))
        else $error("ide_verdict: hash from accumulator 3");
      assert (!(hash_valid && !(|(hash_select & used & ~abandoned))))
        else $error("ide_verdict: hash for a context that is not waiting for it");
      assert (!((emit_fast || emit_scan) && compare_index >= 3'(CONTEXTS)))
        else $error("ide_verdict: compare of context %0d", compare_index);
      assert (!(context_open_valid && (context_open_index >= 3'(CONTEXTS) || used[context_open_index])))
        else $error("ide_verdict: context opened twice");
    end
  end

endmodule
