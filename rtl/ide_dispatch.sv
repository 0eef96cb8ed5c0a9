// We decide on each item in the cycle in which steering cuts it, and act in the next cycle, when
// it is presented. A header checks the TLP, reserves its rows and descriptor, and takes its key
// slot, which reads the invocation counter, takes the prefetch entry, opens a verdict context and
// queues the payload blocks beyond block 0 for one pipeline. Payload blocks become buffer rows and
// GHASH folds, and the end sends the length block and MAC and pushes the descriptor, while an
// aggregated group keeps its accumulator and context across its members.
module ide_dispatch #(
  parameter int CONTEXTS = 6,
  parameter int JOBS     = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // Steering
  input  logic         next_valid,
  input  logic         next_context,
  input  logic         next_head,
  input  logic         next_data,
  input  logic         next_mac,
  input  logic         next_mismatch,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  next_prefix,
  input  logic         next_header0_valid,
  input  logic [31:0]  next_header0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         opener_valid,
  input  logic         opener_key_set,
  input  logic         opener_ahead,

  input  logic         item_valid,
  input  logic         item_context,
  input  logic         item_head,
  input  logic         item_data,
  input  logic         item_last,
  input  logic         item_mac_valid,
  input  logic         item_mismatch,
  input  logic [3:0]   item_block_index,
  input  logic         item_final,
  input  logic [127:0] item_block,
  input  logic [95:0]  item_mac,
  input  logic         steer_busy,

  output logic [7:0]   length_header_bytes [2],
  output logic [11:0]  length_payload_bytes [2],

  // Registers
  input  logic [255:0] key_slot_key [6],
  input  logic [31:0]  key_slot_iv_fixed [6],
  input  logic [63:0]  key_slot_invocation [6],
  input  logic [5:0]   key_slot_ready,
  input  logic         control_aggregation_enable,
  input  logic [7:0]   stream_id,
  input  logic         fail_state,
  output logic [5:0]   invocation_increment,
  output logic [5:0]   key_slot_busy,
  output logic [5:0]   key_slot_take,
  output logic         fail_event,
  output logic         overflow_event,

  // Prefetch
  input  logic [127:0] hash_key [6],
  output logic         take_valid,
  output logic [2:0]   take_slot,
  output logic [7:0]   take_counter_low,
  output logic [2:0]   take_context,
  output logic [8:0]   take_row,
  output logic         take_need_block0,
  output logic         take_first,
  output logic         take_group_block1,
  output logic         expect_opener_valid,
  output logic         expect_opener_slot,
  output logic         expect_opener_ahead,
  input  logic         take_mask_refused,
  input  logic         take_block0_refused,
  input  logic         take_mask_valid,
  input  logic [95:0]  take_mask,
  input  logic         take_block0_valid,
  input  logic [127:0] take_block0,
  input  logic         take_next_valid,
  input  logic [127:0] take_next,
  input  logic         take_next_later,
  input  logic         request_valid,
  input  logic         request_pipe,
  input  logic         request_lazy,
  input  logic         request_zero,
  input  logic [2:0]   request_slot,
  input  logic [7:0]   request_counter_low,
  input  logic [7:0]   request_block_counter,
  input  logic [12:0]  request_tag,
  output logic         request_ready,
  input  logic         block1_request_valid,
  input  logic         block1_request_pipe,
  input  logic         block1_request_lazy,
  input  logic         block1_request_urgent,
  input  logic [2:0]   block1_request_slot,
  input  logic [7:0]   block1_request_counter_low,
  input  logic [12:0]  block1_request_tag,
  output logic         block1_request_ready,
  output logic [1:0]   request_pipe_free,
  input  logic         mask_waiting,
  output logic [1:0]   result_valid,
  output logic [1:0]   result_block1,
  output logic [1:0]   result_entry,
  output logic [12:0]  result_tag [2],
  output logic [127:0] result_block [2],
  input  logic [1:0]   forward_mask_valid,
  input  logic [2:0]   forward_mask_context [2],
  input  logic [1:0]   forward_block0_valid,
  input  logic [8:0]   forward_block0_row [2],
  input  logic [1:0]   forward_next_valid,
  input  logic [5:0]   slot_pending,

  // Verdict
  input  logic [CONTEXTS-1:0] context_free,
  input  logic         mac_fail,
  output logic         failed,
  output logic         context_open_valid,
  output logic [2:0]   context_open_index,
  output logic         context_abandon_valid,
  output logic [2:0]   context_abandon_index,
  output logic         group_abandon_valid,
  output logic [2:0]   group_abandon_index,
  output logic         update_valid,
  output logic [2:0]   update_index,
  output logic         update_mac,
  output logic [95:0]  update_value,
  output logic [5:0]   update_descriptor,
  output logic         update_group,
  output logic [1:0]   late_valid,
  output logic [2:0]   late_index [2],
  output logic [95:0]  late_mask [2],
  output logic [2:0]   accumulator_context [3],
  output logic         force_valid,
  output logic [5:0]   force_descriptor,

  // GHASH
  output logic         ghash_valid,
  input  logic         ghash_ready,
  output logic [1:0]   ghash_accumulator,
  output logic         ghash_first,
  output logic         ghash_last,
  output logic [127:0] ghash_block,
  output logic [127:0] ghash_hash_key,

  // AES pipelines
  output logic [1:0]   aes_in_valid,
  input  logic [1:0]   aes_in_ready,
  input  logic [1:0]   aes_busy,
  output logic [255:0] aes_in_key,
  output logic [127:0] aes_in_block [2],
  output logic [15:0]  aes_in_tag [2],
  input  logic [1:0]   aes_out_valid,
  input  logic [127:0] aes_out_block [2],
  input  logic [15:0]  aes_out_tag [2],

  // Buffer
  output logic         row_write_valid,
  output logic [8:0]   row_write_row,
  output logic [255:0] row_write_data,
  output logic [1:0]   row_write_cipher,
  output logic [1:0]   keystream_valid,
  output logic [8:0]   keystream_row [2],
  output logic [1:0]   keystream_half,
  output logic [127:0] keystream_block [2],
  input  logic [1:0][2:0] keystream_free,

  // Release
  output logic         descriptor_valid,
  output logic [5:0]   descriptor_index,
  output logic [8:0]   descriptor_first_row,
  output logic [3:0]   descriptor_row_count,
  output logic [1:0]   descriptor_credit_type,
  output logic [4:0]   descriptor_data_credits,
  output logic         descriptor_group_member,
  output logic         descriptor_drop,
  input  logic         release_free_valid,
  input  logic         release_free_ring,
  input  logic [3:0]   release_free_rows,
  input  logic         release_descriptor_free,
  input  logic         release_descriptor_ring,
  output logic [9:0]   pc_write_position,
  output logic [9:0]   np_write_position,
  output logic         ingress_busy
);

  // AES tag kinds in tag bits 15:13
  localparam logic [2:0] KIND_HASH      = 3'd0;
  localparam logic [2:0] KIND_ENTRY     = 3'd1;
  localparam logic [2:0] KIND_KEYSTREAM = 3'd2;
  localparam logic [2:0] KIND_MASK      = 3'd3;
  localparam logic [2:0] KIND_GROUP     = 3'd4;
  localparam logic [2:0] KIND_BLOCK1    = 3'd5;

  localparam logic [1:0] GROUP_EMPTY    = 2'd0;
  localparam logic [1:0] GROUP_PENDING  = 2'd1;
  localparam logic [1:0] GROUP_INFLIGHT = 2'd2;
  localparam logic [1:0] GROUP_FILLED   = 2'd3;

  // A failure raised in this cycle already counts, so that it wins over a passing verdict or a
  // header in the same cycle.
  logic fail_next;

  assign failed = fail_state || fail_event || fail_next;

  // Per-TLP state by steering context
  logic [1:0]  tlp_live;
  logic [1:0]  tlp_overflow;
  logic [1:0]  tlp_kept;
  logic [1:0]  tlp_drop;
  logic [1:0]  tlp_hashed;
  logic [1:0]  tlp_member;
  logic [1:0]  tlp_closing;
  logic [1:0]  tlp_mac;
  logic [1:0]  tlp_plain;
  logic [1:0]  tlp_job;
  logic [1:0]  tlp_pipe;
  logic [2:0]  tlp_slot [2];
  logic [1:0]  tlp_accumulator [2];
  logic [2:0]  tlp_verdict [2];
  logic [5:0]  tlp_descriptor [2];
  logic [9:0]  tlp_first_row [2];
  logic [1:0]  tlp_ring;
  logic [3:0]  tlp_rows [2];
  logic [3:0]  tlp_reserved [2];
  logic [4:0]  tlp_blocks [2];
  logic [4:0]  tlp_emitted [2];
  logic [1:0]  tlp_credit_type [2];
  logic [4:0]  tlp_data_credits [2];

  // Rings
  // Non-posted TLPs take descriptors 48 to 63 and rows 448 to 511, posted TLPs and completions
  // descriptors 0 to 47 and rows 0 to 447. Row positions are a lap bit over the row number.
  function automatic logic [9:0] row_step(input logic ring, input logic [9:0] position);
    if (position[8:0] == (ring ? 9'd511 : 9'd447)) begin
      return {!position[9], ring ? 9'd448 : 9'd0};
    end
    return {position[9], position[8:0] + 9'd1};
  endfunction

  logic [9:0]  pc_written;
  logic [9:0]  np_written;
  logic [8:0]  pc_free_rows;
  logic [6:0]  np_free_rows;
  logic [5:0]  pc_free_descriptors;
  logic [4:0]  np_free_descriptors;
  logic [5:0]  pc_descriptor_next;
  logic [3:0]  np_descriptor_next;

  // Shared state
  logic [2:0]  accumulator_busy;
  logic [127:0] row0_key;
  logic [127:0] row0_value;
  logic         row0_from_take;

  // Group state
  logic        group_open;
  logic [2:0]  group_slot;
  logic [1:0]  group_accumulator;
  logic [2:0]  group_verdict;
  logic [3:0]  group_members;
  logic [7:0]  group_blocks;
  logic [7:0]  group_header_bytes;
  logic [11:0] group_payload_bytes;
  logic [7:0]  group_counter_low;
  logic [5:0]  group_last_descriptor;
  logic        group_member_busy;
  logic        group_member_context;
  logic        group_fail_pending;

  // Header decision
  logic [7:0] prefix_type;
  logic       prefix_mac;
  logic       prefix_key_set;
  logic [2:0] prefix_sub_stream;
  logic [7:0] prefix_stream_id;
  logic [1:0] header_format;
  logic [4:0] header_type;
  logic       header_digest;
  logic [9:0] header_length;
  logic       header_has_data;

  assign prefix_type = next_prefix[7:0];
  assign prefix_mac = next_prefix[15];
  assign prefix_key_set = next_prefix[14];
  assign prefix_sub_stream = next_prefix[18:16];
  assign prefix_stream_id = next_prefix[31:24];
  assign header_format = next_header0[6:5];
  assign header_type = next_header0[4:0];
  assign header_digest = next_header0[23];
  assign header_length = {next_header0[17:16], next_header0[31:24]};
  assign header_has_data = header_format[1];

  logic       class_posted;
  logic       class_completion;
  logic [1:0] class_type;
  logic       length_fits;
  logic [4:0] decide_blocks;
  logic [3:0] decide_rows;
  logic [1:0] decide_credit_type;
  logic [4:0] decide_data_credits;
  logic [2:0] decide_slot;
  logic       decide_posted;
  logic       decide_malformed;
  logic       decide_member;
  logic       decide_violation;
  logic       decide_first;
  logic       decide_drop;
  logic       decide_overflow;
  logic [1:0] decide_accumulator;
  logic       accumulator_found;
  logic [2:0] decide_verdict;
  logic       verdict_found;

  always_comb begin
    class_posted = (header_type == 5'b00000 && header_has_data) || header_type[4:3] == 2'b10;
    class_completion = header_type == 5'b01010 || header_type == 5'b01011;
    class_type = class_posted ? 2'd0 : (class_completion ? 2'd2 : 2'd1);
    length_fits = !header_has_data || (header_length != 10'd0 && header_length <= 10'd64);

    decide_blocks = (next_header0_valid && header_has_data && length_fits) ? 5'((header_length + 10'd3) >> 2) : 5'd0;
    decide_rows = 4'd1 + 4'(decide_blocks >> 1);

    if (!next_header0_valid) begin
      decide_credit_type = (prefix_sub_stream <= 3'd2) ? prefix_sub_stream[1:0] : 2'd0;
      decide_data_credits = 5'd0;
    end else begin
      decide_credit_type = class_type;
      if (!header_has_data) begin
        decide_data_credits = 5'd0;
      end else if (header_length == 10'd0 || header_length > 10'd60) begin
        decide_data_credits = 5'd16;
      end else begin
        decide_data_credits = 5'((header_length + 10'd3) >> 2);
      end
    end

    decide_slot = {prefix_sub_stream[1:0], prefix_key_set};
    decide_posted = prefix_sub_stream == 3'd0;
    decide_malformed = !next_header0_valid || next_mismatch || prefix_type != 8'h92 || prefix_stream_id != stream_id
                       || prefix_sub_stream > 3'd2 || class_type != prefix_sub_stream[1:0] || header_digest
                       || !length_fits || (!prefix_mac && !(decide_posted && control_aggregation_enable))
                       || !key_slot_ready[decide_slot];

    decide_member = group_open && decide_posted;
    decide_violation = decide_member && ((group_members == 4'd7 && !prefix_mac) || group_members == 4'd8
                                         || prefix_key_set != group_slot[0]);
    decide_drop = failed || decide_malformed || decide_violation || (decide_member && group_fail_pending);
    decide_first = !group_open && decide_posted && !prefix_mac && !decide_drop;
    if (decide_credit_type == 2'd1) begin
      decide_overflow = np_free_descriptors == 5'd0 || (!decide_drop && np_free_rows < 7'(decide_rows));
    end else begin
      decide_overflow = pc_free_descriptors == 6'd0 || (!decide_drop && pc_free_rows < 9'(decide_rows));
    end

    accumulator_found = 1'b0;
    decide_accumulator = group_accumulator;
    if (!decide_member) begin
      for (int index = 2; index >= 0; index--) begin
        if (!accumulator_busy[index]) begin
          accumulator_found = 1'b1;
          decide_accumulator = 2'(index);
        end
      end
    end

    verdict_found = 1'b0;
    decide_verdict = 3'd0;
    for (int index = CONTEXTS - 1; index >= 0; index--) begin
      if (context_free[index]) begin
        verdict_found = 1'b1;
        decide_verdict = 3'(index);
      end
    end
  end

  wire next_is_head = next_valid && next_head;

  // Decision registers
  logic       head_kept;
  logic       head_overflow;
  logic       head_malformed;
  logic       head_member;
  logic       head_first;
  logic       head_mac;
  logic [2:0] head_slot;
  logic [1:0] head_accumulator;
  logic [2:0] head_verdict;
  logic [4:0] head_blocks;
  logic [3:0] head_rows;
  logic [1:0] head_credit_type;
  logic [4:0] head_data_credits;
  logic       head_ring;
  logic       head_four_dwords;
  logic [7:0] head_header_bytes;
  logic [11:0] head_payload_bytes;
  logic [5:0] take_pending;

  always_ff @(posedge clk) begin
    if (next_is_head) begin
      head_kept <= !decide_drop && !decide_overflow;
      head_overflow <= decide_overflow;
      head_malformed <= !failed && (decide_malformed || decide_violation);
      head_member <= decide_member;
      head_first <= decide_first;
      head_mac <= prefix_mac;
      head_slot <= decide_slot;
      head_accumulator <= decide_accumulator;
      head_verdict <= decide_verdict;
      head_blocks <= decide_blocks;
      head_rows <= decide_rows;
      head_credit_type <= decide_credit_type;
      head_data_credits <= decide_data_credits;
      head_ring <= decide_credit_type == 2'd1;
      head_four_dwords <= header_format[0];
      head_payload_bytes <= (header_has_data && length_fits) ? {header_length, 2'b00} : 12'd0;
    end
  end

  logic [9:0] head_position;
  logic [5:0] head_descriptor;

  assign head_header_bytes = head_four_dwords ? 8'd16 : 8'd12;
  assign head_position = head_ring ? np_written : pc_written;
  assign head_descriptor = head_ring ? {2'b11, np_descriptor_next} : pc_descriptor_next;

  // Key write window
  // A key write lands only in a cycle that is known a cycle ahead to have no header check, so the
  // write strobes see registers alone. Steering cuts only on odd phases of a beat, so no cut
  // follows a cut, and none follows a cycle in which steering held no beat. A TLP checked in the
  // cycle before is flagged by take_pending until the slot's busy bit covers it.
  logic key_write_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_pending <= '0;
      key_write_window <= 1'b0;
    end else begin
      take_pending <= '0;
      if (next_is_head && !decide_drop && !decide_overflow) begin
        take_pending[decide_slot] <= 1'b1;
      end
      key_write_window <= next_valid || !steer_busy;
    end
  end

  assign key_slot_take = take_pending | {6{!key_write_window}};

  // GHASH input
  logic ghash_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ghash_pending <= 1'b0;
    end else begin
      ghash_pending <= next_valid && (next_head ? (!decide_drop && !decide_overflow)
                                                : tlp_hashed[next_context] && (next_data || next_mac));
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid) begin
      ghash_accumulator <= next_head ? decide_accumulator : tlp_accumulator[next_context];
      ghash_first <= next_head && !decide_member;
      ghash_last <= next_mac;
      ghash_hash_key <= hash_key[decide_slot];
    end
  end

  // A length block is dropped with its MAC if the TLP's group failed after the decision.
  assign ghash_valid = ghash_pending && !(ghash_last && tlp_drop[item_context]);
  assign ghash_block = item_block;

  // Take
  wire present_head = item_valid && item_head;
  wire present_data = item_valid && item_data;
  wire present_last = item_valid && item_last;
  wire [0:0] present_context = item_context;

  logic       take_now;
  logic       take_invocation;
  logic [7:0] take_counter;
  logic [7:0] take_low;

  assign take_now = present_head && head_kept;
  assign take_invocation = take_now && !head_member;
  assign take_counter = key_slot_invocation[head_slot][7:0];
  assign take_low = head_member ? group_counter_low : take_counter;

  always_comb begin
    invocation_increment = '0;
    if (take_invocation) begin
      invocation_increment[head_slot] = 1'b1;
    end
  end

  assign take_valid = take_invocation;
  assign take_slot = head_slot;
  assign take_counter_low = take_counter;
  assign take_context = head_verdict;
  assign take_row = head_position[8:0];
  assign take_need_block0 = head_blocks != 5'd0;
  assign take_first = head_first;
  assign take_group_block1 = head_first && head_blocks == 5'd1;

  // A group opener seen by the steering. A group that is open then may still close ahead of it.
  assign expect_opener_valid = opener_valid && control_aggregation_enable;
  assign expect_opener_slot = opener_key_set;
  assign expect_opener_ahead = opener_ahead;

  // Block 0 keystream of group members
  logic [1:0]   group_block0_state;
  logic [7:0]   group_block0_offset;
  logic [2:0]   group_block0_flight [2];
  logic         group_block0_pipe;
  logic [2:0]   group_block0_slot;
  logic [7:0]   group_block0_low;
  logic [127:0] group_block0;
  logic         group_block0_claimed;
  logic [8:0]   group_block0_row;
  logic         group_block0_deferred;
  logic [7:0]   group_block0_deferred_offset;
  logic [2:0]   group_block0_deferred_slot;
  logic [7:0]   group_block0_deferred_low;

  logic [1:0] group_result;
  logic [1:0] group_forward;
  logic       group_arrival;

  // Hand-over from the prefetch
  // A group's first member with at most one payload block passes the next member's block, block 1
  // or block 0 of its own entry, into group_block0. The first member's take can come while the
  // previous group's closing member still waits for a claimed block, so the hand-over has its own
  // flag and leaves the request state alone. A claimed block goes to the buffer and never to
  // group_block0.
  logic group_handover;

  wire handover_now = take_invocation && head_first && head_blocks <= 5'd1 && take_next_valid;
  wire member_handover = take_now && head_member && head_blocks != 5'd0 && group_handover;

  // A block 1 still on its way when the first member is taken is claimed in the prefetch and
  // arrives later. The next member with payload uses it if it is there by the member's take, and
  // claims it for the buffer otherwise, like a group block.
  logic       group_awaiting;
  logic       group_awaiting_claimed;
  logic [8:0] group_awaiting_row;

  wire handover_later = take_invocation && head_first && head_blocks == 5'd1 && take_next_later;
  wire awaited_arrival = |forward_next_valid;
  wire member_awaits = take_now && head_member && head_blocks != 5'd0 && group_awaiting;
  wire member_awaited_found = member_awaits && awaited_arrival;
  wire member_awaited_claim = member_awaits && !awaited_arrival;

  // A result that arrives in the cycle of the take is used as if it had been there.
  wire member_take = take_now && head_member && head_blocks != 5'd0 && !group_handover && !group_awaiting
                     && !group_block0_claimed && group_block0_offset == group_blocks;
  wire member_found = member_take && (group_block0_state == GROUP_FILLED || group_arrival);
  wire member_claim = member_take && !group_arrival
                      && (group_block0_state == GROUP_PENDING || group_block0_state == GROUP_INFLIGHT);
  wire member_urgent = take_now && head_member && head_blocks != 5'd0 && !member_found && !member_claim
                       && !group_handover && !group_awaiting;

  // Own requests, when the entry is still claimed by an earlier TLP
  wire urgent_mask = take_invocation && take_mask_refused;
  wire urgent_block0 = (take_invocation && take_block0_refused) || member_urgent;

  // Rows
  logic         row_load_lower;
  logic         row_load_upper;
  logic         row_emit;
  logic [127:0] row_lower;
  logic [127:0] row_upper;
  logic [1:0]   row_cipher;
  logic         row_pending;
  logic         row_pending_cipher;

  wire        item_kept = tlp_live[present_context] && tlp_kept[present_context];
  wire [3:0]  data_index = item_block_index;
  wire        flush = present_last && item_kept && row_pending;

  always_comb begin
    row_load_lower = 1'b0;
    row_load_upper = 1'b0;
    row_emit = 1'b0;
    row_lower = item_block;
    row_upper = item_block;
    row_cipher = 2'b00;
    if (take_now) begin
      row_load_lower = 1'b1;
      if (head_blocks == 5'd0) begin
        row_load_upper = 1'b1;
        row_upper = '0;
        row_emit = 1'b1;
      end
    end else if (present_data && item_kept) begin
      if (data_index == 4'd0) begin
        row_load_upper = 1'b1;
        row_upper = item_block ^ (tlp_plain[present_context] ? row0_value : 128'd0);
        row_cipher = {!tlp_plain[present_context], 1'b0};
        row_emit = 1'b1;
      end else if (data_index[0]) begin
        row_load_lower = 1'b1;
        row_cipher = 2'b01;
        if (item_final) begin
          row_load_upper = 1'b1;
          row_upper = '0;
          row_emit = 1'b1;
        end
      end else begin
        row_load_upper = 1'b1;
        row_cipher = {1'b1, row_pending_cipher};
        row_emit = 1'b1;
      end
    end else if (flush) begin
      row_load_upper = 1'b1;
      row_upper = '0;
      row_cipher = {tlp_blocks[present_context] != 5'd0 && tlp_emitted[present_context] == 5'd0 && !tlp_plain[present_context],
                    row_pending_cipher};
      row_emit = 1'b1;
    end
  end

  // A header that ends its TLP emits its row before tlp_ring is loaded.
  wire       row_ring = present_head ? head_ring : tlp_ring[present_context];
  wire [8:0] row_number = row_ring ? np_written[8:0] : pc_written[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write_valid <= 1'b0;
      row_pending <= 1'b0;
      pc_written <= 10'd0;
      np_written <= {1'b0, 9'd448};
    end else begin
      row_write_valid <= row_emit;
      row_pending <= row_emit ? 1'b0 : (row_pending || row_load_lower);
      if (row_emit && row_ring) begin
        np_written <= row_step(1'b1, np_written);
      end
      if (row_emit && !row_ring) begin
        pc_written <= row_step(1'b0, pc_written);
      end
    end
  end

  // The release sees a ring's write position once the buffer has taken the row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_write_position <= 10'd0;
      np_write_position <= {1'b0, 9'd448};
    end else begin
      pc_write_position <= pc_written;
      np_write_position <= np_written;
    end
  end

  always_ff @(posedge clk) begin
    if (row_load_lower) begin
      row_write_data[127:0] <= row_lower;
      row_pending_cipher <= row_cipher[0];
    end
    if (row_load_upper) begin
      row_write_data[255:128] <= row_upper;
    end
    if (row_emit) begin
      row_write_cipher <= row_cipher;
      row_write_row <= row_number;
    end
  end

  // End of a TLP. A header and end in one item use the header's decision directly.
  wire        merged = present_head && present_last;
  wire        head_in_group = head_member || (take_invocation && head_first);

  wire        end_overflow_tlp = merged ? head_overflow : tlp_overflow[present_context];
  wire        end_normal = present_last && !end_overflow_tlp;
  wire        end_kept = end_normal && (merged ? take_now : tlp_kept[present_context]);
  wire        end_member = merged ? head_in_group : tlp_member[present_context];
  wire        end_closing = merged ? (head_member && head_mac) : tlp_closing[present_context];
  wire        end_drop_before = merged ? !take_now : tlp_drop[present_context];
  wire        end_ring = merged ? head_ring : tlp_ring[present_context];
  wire [5:0]  end_descriptor = merged ? head_descriptor : tlp_descriptor[present_context];
  wire [8:0]  end_first_row = merged ? head_position[8:0] : tlp_first_row[present_context][8:0];
  wire [1:0]  end_credit_type = merged ? head_credit_type : tlp_credit_type[present_context];
  wire [4:0]  end_data_credits = merged ? head_data_credits : tlp_data_credits[present_context];
  wire        end_mac_bit = merged ? head_mac : tlp_mac[present_context];
  wire [3:0]  end_reserved = merged ? (take_now ? head_rows : 4'd0) : tlp_reserved[present_context];
  wire [3:0]  end_rows = (present_head ? 4'd0 : tlp_rows[present_context]) + 4'(row_emit);
  wire [4:0]  end_emitted = present_data ? {1'b0, data_index} + 5'd1 : tlp_emitted[present_context];

  wire        end_mismatch = end_kept && item_mismatch;

  // A TLP that ends before its last payload block leaves blocks to take off its job. One that
  // runs on past its length has delivered every block, and its job may have left the queue.
  wire        end_short = present_data ? !item_final : tlp_emitted[present_context] != tlp_blocks[present_context];
  wire        end_hashed = end_kept && tlp_hashed[present_context] && item_mac_valid && !end_drop_before;
  wire        end_single = end_kept && !end_member;
  wire        closing_end = end_kept && end_closing && !end_drop_before && !end_mismatch;

  // On a group failure the member in progress is dropped, and the group gets its fail verdict
  // after that member's descriptor.
  wire        member_start = present_head && !head_overflow && head_in_group;
  wire        member_end = end_normal && end_member;
  wire        member_failure = (present_head && head_member && !take_now) || (end_mismatch && end_member);
  wire        group_fail_now = group_open && (group_fail_pending || failed || member_failure);
  wire        member_dropped_now = group_fail_now && group_member_busy && member_end
                                   && present_context == group_member_context && !closing_end;
  wire        end_abandon = end_mismatch && !end_member;

  assign fail_next = (present_head && !head_overflow && head_malformed) || end_mismatch || mac_fail;
  wire        force_now = group_open && group_fail_pending && !group_member_busy;

  // Verdict context
  assign context_open_valid = take_invocation;
  assign context_open_index = head_verdict;
  assign context_abandon_valid = end_abandon;
  assign context_abandon_index = tlp_verdict[present_context];
  assign group_abandon_valid = force_now;
  assign group_abandon_index = group_verdict;
  assign force_valid = force_now;
  assign force_descriptor = group_last_descriptor;

  always_comb begin
    update_valid = 1'b0;
    update_index = head_verdict;
    update_mac = 1'b0;
    update_value = take_mask;
    update_descriptor = tlp_descriptor[present_context];
    update_group = tlp_member[present_context];
    if (take_invocation && take_mask_valid) begin
      update_valid = 1'b1;
    end else if (end_hashed) begin
      update_valid = 1'b1;
      update_index = tlp_verdict[present_context];
      update_mac = 1'b1;
      update_value = item_mac;
    end
  end

  // TLP state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlp_live <= '0;
      tlp_overflow <= '0;
      tlp_kept <= '0;
      tlp_drop <= '0;
      tlp_hashed <= '0;
    end else begin
      if (present_head) begin
        tlp_live[present_context] <= 1'b1;
        tlp_overflow[present_context] <= head_overflow;
        tlp_kept[present_context] <= take_now;
        tlp_drop[present_context] <= !take_now;
        tlp_hashed[present_context] <= take_now;
      end
      if (group_fail_now && group_member_busy && !(present_last && present_context == group_member_context)) begin
        tlp_drop[group_member_context] <= 1'b1;
        tlp_hashed[group_member_context] <= 1'b0;
      end
      if (present_last) begin
        tlp_live[present_context] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (present_head) begin
      tlp_member[present_context] <= head_in_group;
      tlp_closing[present_context] <= head_member && head_mac;
      tlp_mac[present_context] <= head_mac;
      tlp_slot[present_context] <= head_slot;
      tlp_accumulator[present_context] <= head_accumulator;
      tlp_verdict[present_context] <= head_member ? group_verdict : head_verdict;
      tlp_descriptor[present_context] <= head_descriptor;
      tlp_first_row[present_context] <= head_position;
      tlp_ring[present_context] <= head_ring;
      tlp_reserved[present_context] <= take_now ? head_rows : 4'd0;
      tlp_blocks[present_context] <= head_blocks;
      tlp_credit_type[present_context] <= head_credit_type;
      tlp_data_credits[present_context] <= head_data_credits;
      tlp_plain[present_context] <= (take_invocation && take_block0_valid) || member_found || member_handover
                                    || member_awaited_found;
      tlp_job[present_context] <= take_now && head_blocks > 5'd1;
      length_header_bytes[present_context] <= head_member ? group_header_bytes + head_header_bytes : head_header_bytes;
      length_payload_bytes[present_context] <= head_member ? group_payload_bytes + head_payload_bytes : head_payload_bytes;
    end
    if (present_head) begin
      tlp_emitted[present_context] <= 5'd0;
    end else if (present_data && item_kept) begin
      tlp_emitted[present_context] <= end_emitted;
    end
    if (present_head || row_emit) begin
      tlp_rows[present_context] <= end_rows;
    end
  end

  // The keystream of a take arrives from the prefetch a cycle later, which
  // is never later than the TLP's first data item.
  always_ff @(posedge clk) begin
    if (take_now && head_blocks != 5'd0) begin
      row0_from_take <= !head_member;
      if (group_handover || group_block0_state == GROUP_FILLED) begin
        row0_key <= group_block0;
      end else begin
        row0_key <= (member_awaited_found ? forward_next_valid[1] : group_result[1]) ? aes_out_block[1]
                                                                                     : aes_out_block[0];
      end
    end
  end

  assign row0_value = row0_from_take ? take_block0 : row0_key;

  // Accumulators
  logic [2:0] accumulator_release;

  always_comb begin
    accumulator_release = '0;
    if (force_now) begin
      accumulator_release[group_accumulator] = 1'b1;
    end
    if (end_single || closing_end) begin
      accumulator_release[tlp_accumulator[present_context]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator_busy <= '0;
    end else begin
      for (int index = 0; index < 3; index++) begin
        if (take_invocation && head_accumulator == 2'(index)) begin
          accumulator_busy[index] <= 1'b1;
        end else if (accumulator_release[index]) begin
          accumulator_busy[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_invocation) begin
      accumulator_context[head_accumulator] <= head_verdict;
    end
  end

  // Aggregated group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_open <= 1'b0;
      group_member_busy <= 1'b0;
      group_fail_pending <= 1'b0;
    end else begin
      if (take_invocation && head_first) begin
        group_open <= 1'b1;
        group_fail_pending <= 1'b0;
      end else if (force_now || closing_end) begin
        group_open <= 1'b0;
        group_fail_pending <= 1'b0;
      end else begin
        group_fail_pending <= group_fail_now;
      end
      if (force_now || closing_end || member_end) begin
        group_member_busy <= 1'b0;
      end else if (member_start) begin
        group_member_busy <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_invocation && head_first) begin
      group_slot <= head_slot;
      group_accumulator <= head_accumulator;
      group_verdict <= head_verdict;
      group_members <= 4'd1;
      group_blocks <= 8'(head_blocks);
      group_header_bytes <= head_header_bytes;
      group_payload_bytes <= head_payload_bytes;
      group_counter_low <= take_counter;
    end else if (take_now && head_member) begin
      group_members <= group_members + 4'd1;
      group_blocks <= group_blocks + 8'(head_blocks);
      group_header_bytes <= group_header_bytes + head_header_bytes;
      group_payload_bytes <= group_payload_bytes + head_payload_bytes;
    end
    if (member_start) begin
      group_member_context <= present_context;
    end
    if (member_end) begin
      group_last_descriptor <= end_descriptor;
    end
  end

  // The next member's block 0 is asked for as soon as this member's header gives the count. A
  // member without payload leaves the count as it is, so the request already made still stands.
  wire       group_want = take_now && !head_mac && (head_first || (head_member && head_blocks != 5'd0))
                          && !handover_now && !handover_later;
  wire [7:0] group_want_offset = (head_first ? 8'd0 : group_blocks) + 8'(head_blocks);

  // A request that is no longer wanted still goes through AES, so blocks of earlier requests
  // can return after a new one is issued. Each pipeline returns its blocks in the order of
  // choice, and we count the group blocks on each. The current request is the newest, so its
  // block is the one that returns on its pipeline when no other group block is left there.
  logic [1:0] group_returned;
  logic       group_issue;
  logic       group_issue_pipe;

  always_comb begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      group_returned[pipe] = aes_out_valid[pipe] && aes_out_tag[pipe][15:13] == KIND_GROUP;
      group_result[pipe] = group_returned[pipe] && group_block0_state == GROUP_INFLIGHT
                           && group_block0_pipe == 1'(pipe) && group_block0_flight[pipe] == 3'd1;
      group_forward[pipe] = group_result[pipe] && group_block0_claimed;
    end
    group_arrival = |group_result && !group_block0_claimed;
  end

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_group_flight
    wire issued_here = group_issue && group_issue_pipe == 1'(pipe);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_block0_flight[pipe] <= 3'd0;
      end else begin
        group_block0_flight[pipe] <= group_block0_flight[pipe] + 3'(issued_here) - 3'(group_returned[pipe]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_issue) begin
      group_block0_pipe <= group_issue_pipe;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_block0_state <= GROUP_EMPTY;
      group_block0_claimed <= 1'b0;
      group_block0_deferred <= 1'b0;
    end else begin
      if (|group_result) begin
        if (group_block0_claimed) begin
          group_block0_claimed <= 1'b0;
          // A request deferred by a member of a group that ends in this cycle is dropped with it.
          group_block0_state <= (group_block0_deferred && !(force_now || closing_end)) ? GROUP_PENDING : GROUP_EMPTY;
          group_block0_deferred <= 1'b0;
        end else begin
          group_block0_state <= GROUP_FILLED;
        end
      end else if (group_issue) begin
        group_block0_state <= GROUP_INFLIGHT;
      end
      if (member_found) begin
        group_block0_state <= GROUP_EMPTY;
      end
      if (member_claim) begin
        group_block0_claimed <= 1'b1;
      end
      if (group_want) begin
        if (member_claim || (group_block0_claimed && !(|group_result))) begin
          group_block0_deferred <= 1'b1;
        end else begin
          group_block0_state <= GROUP_PENDING;
        end
      end else if ((force_now || closing_end) && !group_block0_claimed && !member_claim) begin
        group_block0_state <= GROUP_EMPTY;
      end else if ((force_now || closing_end) && (group_block0_claimed || member_claim)) begin
        group_block0_deferred <= 1'b0;
      end
      // The request state after a hand-over holds only a claim of the previous group, if any.
      if ((handover_now || handover_later) && !group_block0_claimed) begin
        group_block0_state <= GROUP_EMPTY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_want && !(member_claim || (group_block0_claimed && !(|group_result)))) begin
      group_block0_offset <= group_want_offset;
      group_block0_slot <= head_slot;
      group_block0_low <= take_low;
    end else if (group_want) begin
      group_block0_deferred_offset <= group_want_offset;
      group_block0_deferred_slot <= head_slot;
      group_block0_deferred_low <= take_low;
    end else if (|group_result && group_block0_claimed && group_block0_deferred) begin
      group_block0_offset <= group_block0_deferred_offset;
      group_block0_slot <= group_block0_deferred_slot;
      group_block0_low <= group_block0_deferred_low;
    end
    if (member_claim) begin
      group_block0_row <= head_position[8:0];
    end
    if (handover_now) begin
      group_block0 <= take_next;
    end else if (group_awaiting && !group_awaiting_claimed && awaited_arrival) begin
      group_block0 <= forward_next_valid[1] ? aes_out_block[1] : aes_out_block[0];
    end else if (group_result[0] && !group_block0_claimed) begin
      group_block0 <= aes_out_block[0];
    end else if (group_result[1] && !group_block0_claimed) begin
      group_block0 <= aes_out_block[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_handover <= 1'b0;
    end else if (handover_now
                 || (group_awaiting && awaited_arrival && !member_awaits && !(force_now || closing_end))) begin
      group_handover <= 1'b1;
    end else if (member_handover || force_now || closing_end) begin
      group_handover <= 1'b0;
    end
  end

  // A member's claim outlives its group, because its row waits for the block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_awaiting <= 1'b0;
      group_awaiting_claimed <= 1'b0;
    end else begin
      if (handover_later) begin
        group_awaiting <= 1'b1;
      end else if (awaited_arrival || member_awaits || force_now || closing_end) begin
        group_awaiting <= 1'b0;
      end
      if (member_awaited_claim) begin
        group_awaiting_claimed <= 1'b1;
      end else if (awaited_arrival) begin
        group_awaiting_claimed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (member_awaited_claim) begin
      group_awaiting_row <= head_position[8:0];
    end
  end

  // Descriptors and space
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= end_normal;
    end
  end

  always_ff @(posedge clk) begin
    if (end_normal) begin
      descriptor_index <= end_descriptor;
      descriptor_first_row <= end_first_row;
      descriptor_row_count <= end_kept ? end_rows : 4'd0;
      descriptor_credit_type <= end_credit_type;
      descriptor_data_credits <= end_data_credits;
      descriptor_group_member <= end_member && !end_mac_bit;
      descriptor_drop <= end_drop_before || end_mismatch || member_dropped_now;
    end
  end

  // Each ring counts its own free rows and descriptors. Rows reserved at the header and not
  // written come back at the end, and the release frees the rest.
  wire [3:0] unused_rows = end_kept ? end_reserved - end_rows : 4'd0;
  wire       head_counted = present_head && !head_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_free_rows <= 9'd448;
      np_free_rows <= 7'd64;
      pc_free_descriptors <= 6'd48;
      np_free_descriptors <= 5'd16;
      pc_descriptor_next <= 6'd0;
      np_descriptor_next <= 4'd0;
    end else begin
      pc_free_rows <= pc_free_rows - ((take_now && !head_ring) ? 9'(head_rows) : 9'd0)
                      + (!end_ring ? 9'(unused_rows) : 9'd0)
                      + ((release_free_valid && !release_free_ring) ? 9'(release_free_rows) : 9'd0);
      np_free_rows <= np_free_rows - ((take_now && head_ring) ? 7'(head_rows) : 7'd0)
                      + (end_ring ? 7'(unused_rows) : 7'd0)
                      + ((release_free_valid && release_free_ring) ? 7'(release_free_rows) : 7'd0);
      pc_free_descriptors <= pc_free_descriptors - 6'(head_counted && !head_ring)
                             + 6'(release_descriptor_free && !release_descriptor_ring);
      np_free_descriptors <= np_free_descriptors - 5'(head_counted && head_ring)
                             + 5'(release_descriptor_free && release_descriptor_ring);
      if (head_counted && !head_ring) begin
        pc_descriptor_next <= pc_descriptor_next == 6'd47 ? 6'd0 : pc_descriptor_next + 6'd1;
      end
      if (head_counted && head_ring) begin
        np_descriptor_next <= np_descriptor_next + 4'd1;
      end
    end
  end

  // Failure and overflow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_event <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      fail_event <= fail_next;
      overflow_event <= present_head && head_overflow;
    end
  end

  // Payload jobs
  logic [1:0] job_push;
  logic [1:0] job_truncate;
  logic       job_turn;
  logic       job_pipe;
  logic [1:0] job_full;
  logic [6:0] job_queued [2];
  logic [5:0] job_slot_mask [2];

  logic [1:0] job_request_valid;
  logic [2:0] job_request_slot [2];
  logic [7:0] job_request_low [2];
  logic [7:0] job_request_counter [2];
  logic [8:0] job_request_row [2];
  logic [1:0] job_request_half;
  logic [15:0] job_request_tag [2];
  logic [1:0] job_request_ready;

  wire job_new = take_now && head_blocks > 5'd1;

  // Pipelines take turns, except that one far behind the other, or full, is passed over.
  logic head_pipe;

  always_comb begin
    job_pipe = job_turn;
    if (job_full[job_turn] || job_queued[job_turn] > job_queued[!job_turn] + 7'd16) begin
      job_pipe = !job_turn;
    end
    job_push = '0;
    job_push[head_pipe] = job_new;
    job_truncate = '0;
    job_truncate[tlp_pipe[present_context]] = end_mismatch && end_short && !merged && tlp_job[present_context];
  end

  always_ff @(posedge clk) begin
    if (next_is_head) begin
      head_pipe <= job_pipe;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_turn <= 1'b0;
    end else if (job_new) begin
      job_turn <= !head_pipe;
    end
  end

  always_ff @(posedge clk) begin
    if (present_head) begin
      tlp_pipe[present_context] <= head_pipe;
    end
  end

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_jobs
    ide_dispatch_jobs #(
      .JOBS (JOBS)
    ) u_jobs (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .push_valid            (job_push[pipe]),
      .push_slot             (head_slot),
      .push_counter_low      (take_low),
      .push_ring             (head_ring),
      .push_first_row        (head_position),
      .push_last_block       (4'(head_blocks - 5'd1)),
      .push_offset           (head_member ? group_blocks : 8'd0),
      .truncate_valid        (job_truncate[pipe]),
      .truncate_last_block   (end_emitted == 5'd0 ? 4'd0 : 4'(end_emitted - 5'd1)),
      .pc_written            (pc_written),
      .np_written            (np_written),
      .request_valid         (job_request_valid[pipe]),
      .request_slot          (job_request_slot[pipe]),
      .request_counter_low   (job_request_low[pipe]),
      .request_block_counter (job_request_counter[pipe]),
      .request_row           (job_request_row[pipe]),
      .request_half          (job_request_half[pipe]),
      .request_ready         (job_request_ready[pipe]),
      .full                  (job_full[pipe]),
      .queued                (job_queued[pipe]),
      .slot_mask             (job_slot_mask[pipe])
    );

    assign job_request_tag[pipe] = {KIND_KEYSTREAM, 3'd0, job_request_half[pipe], job_request_row[pipe]};
  end

  // Urgent requests
  localparam int URGENT = 4;

  logic [2:0]  urgent_count;
  logic [2:0]  urgent_slot [URGENT];
  logic [7:0]  urgent_low [URGENT];
  logic [7:0]  urgent_counter [URGENT];
  logic [13:0] urgent_tag [URGENT];
  logic [15:0] urgent_head_tag;
  logic        urgent_ready;

  logic [1:0]  urgent_push_count;
  logic [13:0] urgent_mask_tag;
  logic [13:0] urgent_block0_tag;
  logic [7:0]  urgent_block0_counter;

  assign urgent_push_count = 2'(urgent_mask) + 2'(urgent_block0);

  // Mask and keystream kinds share the top two tag bits, so those are not stored
  assign urgent_mask_tag = {KIND_MASK[0], 10'd0, head_verdict};
  assign urgent_block0_tag = {KIND_KEYSTREAM[0], 3'd0, 1'b1, head_position[8:0]};
  assign urgent_head_tag = {KIND_MASK[2:1], urgent_tag[0]};
  assign urgent_block0_counter = (head_member ? group_blocks : 8'd0) + 8'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      urgent_count <= '0;
    end else begin
      urgent_count <= urgent_count + 3'(urgent_push_count) - 3'(urgent_ready);
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] base;
    if (urgent_ready) begin
      for (int index = 0; index < URGENT - 1; index++) begin
        urgent_slot[index] <= urgent_slot[index+1];
        urgent_low[index] <= urgent_low[index+1];
        urgent_counter[index] <= urgent_counter[index+1];
        urgent_tag[index] <= urgent_tag[index+1];
      end
    end
    base = urgent_count - 3'(urgent_ready);
    if (urgent_mask) begin
      urgent_slot[base[1:0]] <= head_slot;
      urgent_low[base[1:0]] <= take_low;
      urgent_counter[base[1:0]] <= 8'd1;
      urgent_tag[base[1:0]] <= urgent_mask_tag;
    end
    if (urgent_block0) begin
      urgent_slot[2'(base + 3'(urgent_mask))] <= head_slot;
      urgent_low[2'(base + 3'(urgent_mask))] <= take_low;
      urgent_counter[2'(base + 3'(urgent_mask))] <= urgent_block0_counter;
      urgent_tag[2'(base + 3'(urgent_mask))] <= urgent_block0_tag;
    end
  end

  // AES requests and results
  logic [5:0]  issue_slot_mask;
  logic [15:0] prefetch_tag;
  logic [1:0]  keystream_done;

  assign prefetch_tag = {request_zero ? KIND_HASH : KIND_ENTRY, request_tag};

  ide_dispatch_issue u_issue (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .prefetch_valid         (request_valid),
    .prefetch_pipe          (request_pipe),
    .prefetch_lazy          (request_lazy),
    .prefetch_zero          (request_zero),
    .prefetch_slot          (request_slot),
    .prefetch_counter_low   (request_counter_low),
    .prefetch_block_counter (request_block_counter),
    .prefetch_tag           (prefetch_tag),
    .prefetch_keystream     (!request_zero && request_tag[5]),
    .prefetch_ready         (request_ready),
    .block1_valid           (block1_request_valid),
    .block1_pipe            (block1_request_pipe),
    .block1_lazy            (block1_request_lazy),
    .block1_urgent          (block1_request_urgent),
    .block1_slot            (block1_request_slot),
    .block1_counter_low     (block1_request_counter_low),
    .block1_tag             ({KIND_BLOCK1, block1_request_tag}),
    .block1_ready           (block1_request_ready),
    .prefetch_pipe_free     (request_pipe_free),
    .prefetch_mask_waiting  (mask_waiting),
    .urgent_valid           (urgent_count != 3'd0),
    .urgent_slot            (urgent_slot[0]),
    .urgent_counter_low     (urgent_low[0]),
    .urgent_block_counter   (urgent_counter[0]),
    .urgent_tag             (urgent_head_tag),
    .urgent_keystream       (urgent_head_tag[15:13] == KIND_KEYSTREAM),
    .urgent_ready           (urgent_ready),
    .group_valid            (group_block0_state == GROUP_PENDING),
    .group_slot             (group_block0_slot),
    .group_counter_low      (group_block0_low),
    .group_block_counter    (group_block0_offset + 8'd2),
    .group_tag              ({KIND_GROUP, 13'd0}),
    .group_ready            (group_issue),
    .group_pipe             (group_issue_pipe),
    .job_valid              (job_request_valid),
    .job_slot               (job_request_slot),
    .job_counter_low        (job_request_low),
    .job_block_counter      (job_request_counter),
    .job_tag                (job_request_tag),
    .job_ready              (job_request_ready),
    .job_queued             (job_queued),
    .key_slot_key           (key_slot_key),
    .key_slot_iv_fixed      (key_slot_iv_fixed),
    .key_slot_invocation    (key_slot_invocation),
    .aes_in_valid           (aes_in_valid),
    .aes_in_ready           (aes_in_ready),
    .aes_busy               (aes_busy),
    .aes_in_key             (aes_in_key),
    .aes_in_block           (aes_in_block),
    .aes_in_tag             (aes_in_tag),
    .keystream_done         (keystream_done),
    .keystream_sent         (keystream_valid),
    .keystream_free         (keystream_free),
    .slot_mask              (issue_slot_mask)
  );

  // Results by tag. The keystream is registered here because the buffer is far away, and late
  // masks because their claim lookup is deep.
  logic [1:0] keystream_next;
  logic [1:0] late_next;
  logic [2:0] late_index_next [2];
  logic [8:0] keystream_row_next [2];
  logic [1:0] keystream_half_next;

  always_comb begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      result_valid[pipe] = aes_out_valid[pipe] && (aes_out_tag[pipe][15:13] == KIND_HASH || aes_out_tag[pipe][15:13] == KIND_ENTRY);
      result_block1[pipe] = aes_out_valid[pipe] && aes_out_tag[pipe][15:13] == KIND_BLOCK1;
      result_entry[pipe] = aes_out_tag[pipe][15:13] == KIND_ENTRY;
      result_tag[pipe] = aes_out_tag[pipe][12:0];
      result_block[pipe] = aes_out_block[pipe];
    end
  end

  // Blocks that held a keystream reservation, whether they go on to the buffer or not
  always_comb begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      logic [2:0] kind;
      kind = aes_out_tag[pipe][15:13];
      keystream_done[pipe] = aes_out_valid[pipe] && (kind == KIND_KEYSTREAM || kind == KIND_GROUP || kind == KIND_BLOCK1
                                                     || (kind == KIND_ENTRY && aes_out_tag[pipe][5]));
    end
  end

  always_comb begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      logic [2:0] kind;
      kind = aes_out_tag[pipe][15:13];
      keystream_next[pipe] = (aes_out_valid[pipe] && kind == KIND_KEYSTREAM) || forward_block0_valid[pipe] || group_forward[pipe]
                             || (forward_next_valid[pipe] && group_awaiting_claimed);
      if (forward_block0_valid[pipe]) begin
        keystream_row_next[pipe] = forward_block0_row[pipe];
        keystream_half_next[pipe] = 1'b1;
      end else if (group_forward[pipe]) begin
        keystream_row_next[pipe] = group_block0_row;
        keystream_half_next[pipe] = 1'b1;
      end else if (forward_next_valid[pipe]) begin
        keystream_row_next[pipe] = group_awaiting_row;
        keystream_half_next[pipe] = 1'b1;
      end else begin
        keystream_row_next[pipe] = aes_out_tag[pipe][8:0];
        keystream_half_next[pipe] = aes_out_tag[pipe][9];
      end

      late_next[pipe] = (aes_out_valid[pipe] && kind == KIND_MASK) || forward_mask_valid[pipe];
      late_index_next[pipe] = forward_mask_valid[pipe] ? forward_mask_context[pipe] : aes_out_tag[pipe][2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keystream_valid <= '0;
      late_valid <= '0;
    end else begin
      keystream_valid <= keystream_next;
      late_valid <= late_next;
    end
  end

  always_ff @(posedge clk) begin
    keystream_half <= keystream_half_next;
    for (int pipe = 0; pipe < 2; pipe++) begin
      keystream_row[pipe] <= keystream_row_next[pipe];
      keystream_block[pipe] <= aes_out_block[pipe];
      late_index[pipe] <= late_index_next[pipe];
    end
  end

  // A mask arrives as an AES result like a keystream block, so it is read from the keystream
  // register rather than from a second copy.
  always_comb begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      late_mask[pipe] = keystream_block[pipe][95:0];
    end
  end

  // Busy key slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_slot_busy <= '0;
    end else begin
      logic [5:0] busy_next;
      busy_next = take_pending | job_slot_mask[0] | job_slot_mask[1] | issue_slot_mask | slot_pending;
      for (int index = 0; index < URGENT; index++) begin
        if (3'(index) < urgent_count) begin
          busy_next[urgent_slot[index]] = 1'b1;
        end
      end
      if (group_open) begin
        busy_next[group_slot] = 1'b1;
      end
      if (group_block0_state == GROUP_PENDING) begin
        busy_next[group_block0_slot] = 1'b1;
      end
      for (int index = 0; index < 2; index++) begin
        if (tlp_live[index] && tlp_kept[index]) begin
          busy_next[tlp_slot[index]] = 1'b1;
        end
      end
      key_slot_busy <= busy_next;
    end
  end

  assign ingress_busy = steer_busy || |tlp_live || descriptor_valid;

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (next_is_head && !decide_drop && !decide_overflow) begin
        assert (decide_member || accumulator_found)
          else $error("ide_dispatch: no free GHASH accumulator");
        assert (decide_member || verdict_found)
          else $error("ide_dispatch: no free verdict context");
      end
      assert (!(ghash_valid && !ghash_ready))
        else $error("ide_dispatch: GHASH accumulator not ready");
      assert (!(job_new && job_full == 2'b11))
        else $error("ide_dispatch: both job queues full");
      assert (!(urgent_count + 3'(urgent_push_count) > 3'(URGENT)))
        else $error("ide_dispatch: urgent queue overrun");
      assert (!(tlp_live[present_context] && present_head))
        else $error("ide_dispatch: header for a TLP already open");
      assert (!(key_write_window && next_valid))
        else $error("ide_dispatch: item cut in a key write window");
      for (int pipe = 0; pipe < 2; pipe++) begin
        assert (!(group_returned[pipe] && group_block0_flight[pipe] == 3'd0))
          else $error("ide_dispatch: group block 0 result without a request on pipeline %0d", pipe);
        assert (!(group_issue && group_issue_pipe == 1'(pipe) && group_block0_flight[pipe] == 3'd7
                  && !group_returned[pipe]))
          else $error("ide_dispatch: group block 0 count overrun on pipeline %0d", pipe);
      end
      assert (!(group_block0_state == GROUP_INFLIGHT && group_block0_flight[group_block0_pipe] == 3'd0))
        else $error("ide_dispatch: group block 0 in flight without a request");
      assert (!(member_handover && group_blocks > 8'd1))
        else $error("ide_dispatch: handed-over block taken by a member at group block %0d", group_blocks);
      assert (!(group_handover && |group_result && !group_block0_claimed))
        else $error("ide_dispatch: group block 0 result while a handed-over block waits");
      assert (!(group_awaiting && (group_handover || group_awaiting_claimed)))
        else $error("ide_dispatch: awaited block 1 beside another hand-over or claim");
      assert (!(member_awaits && group_blocks > 8'd1))
        else $error("ide_dispatch: awaited block 1 taken by a member at group block %0d", group_blocks);
      assert (!(group_awaiting && |group_result && !group_block0_claimed))
        else $error("ide_dispatch: group block 0 result while block 1 is awaited");
    end
  end

endmodule
