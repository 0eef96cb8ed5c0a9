// Steering, dispatch, GHASH, verdict unit and release, for verdicts that meet the push of their descriptor.
module ring_verdict (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         link_valid,
  input  logic [255:0] link_data,
  input  logic [1:0]   link_start,
  input  logic [2:0]   link_start_dw0,
  input  logic [2:0]   link_start_dw1,
  input  logic [1:0]   link_end,
  input  logic [2:0]   link_end_dw0,
  input  logic [2:0]   link_end_dw1,
  input  logic         free_mac_fail,
  input  logic         free_verdict_pass,
  input  logic         free_crd_ready
);

  localparam int RESET_STEER = 0;
  localparam int RESET_DISPATCH = 1;
  localparam int RESET_GHASH = 2;
  localparam int RESET_VERDICT = 3;
  localparam int RESET_RELEASE = 4;

  logic [4:0] core_rst_n;

  ide_reset_sync #(
    .COPIES (5)
  ) u_core_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_core_n),
    .test_mode  (1'b0),
    .rst_n      (core_rst_n)
  );

  // Steering
  logic         next_valid;
  logic         next_context;
  logic         next_head;
  logic         next_data;
  logic         next_mac;
  logic         next_mismatch;
  logic [31:0]  next_prefix;
  logic         next_header0_valid;
  logic [31:0]  next_header0;
  logic         opener_valid;
  logic         opener_key_set;
  logic         opener_ahead;
  logic         item_valid;
  logic         item_context;
  logic         item_head;
  logic         item_data;
  logic         item_last;
  logic         item_mac_valid;
  logic         item_mismatch;
  logic [3:0]   item_block_index;
  logic         item_final;
  logic [127:0] item_block;
  logic [95:0]  item_mac;
  logic         steer_busy;
  logic [7:0]   length_header_bytes [2];
  logic [11:0]  length_payload_bytes [2];
  logic         crd_ready;
  logic         link_crd_ready;

  // The items task gives steering a free crd_ready under the Interface's
  // rules, so that the release stays out of its cone.
`ifdef ITEM_RULES
  assign link_crd_ready = free_crd_ready;
`else
  assign link_crd_ready = crd_ready;
`endif

  ide_steer u_steer (
    .clk                  (clk),
    .rst_n                (core_rst_n[RESET_STEER]),
    .link_valid           (link_valid),
    .link_data            (link_data),
    .link_start           (link_start),
    .link_start_dw0       (link_start_dw0),
    .link_start_dw1       (link_start_dw1),
    .link_end             (link_end),
    .link_end_dw0         (link_end_dw0),
    .link_end_dw1         (link_end_dw1),
    .crd_ready            (link_crd_ready),
    .length_header_bytes  (length_header_bytes),
    .length_payload_bytes (length_payload_bytes),
    .next_valid           (next_valid),
    .next_context         (next_context),
    .next_head            (next_head),
    .next_data            (next_data),
    .next_mac             (next_mac),
    .next_mismatch        (next_mismatch),
    .next_prefix          (next_prefix),
    .next_header0_valid   (next_header0_valid),
    .next_header0         (next_header0),
    .opener_valid         (opener_valid),
    .opener_key_set       (opener_key_set),
    .opener_ahead         (opener_ahead),
    .item_valid           (item_valid),
    .item_context         (item_context),
    .item_head            (item_head),
    .item_data            (item_data),
    .item_last            (item_last),
    .item_mac_valid       (item_mac_valid),
    .item_mismatch        (item_mismatch),
    .item_block_index     (item_block_index),
    .item_final           (item_final),
    .item_block           (item_block),
    .item_mac             (item_mac),
    .busy                 (steer_busy)
  );

  // Dispatch
  // The register, prefetch, AES and buffer sides are left open, so they are
  // free in each cycle.
  logic [5:0]   context_free;
  logic         failed;
  logic         context_open_valid;
  logic [2:0]   context_open_index;
  logic         context_abandon_valid;
  logic [2:0]   context_abandon_index;
  logic         group_abandon_valid;
  logic [2:0]   group_abandon_index;
  logic         update_valid;
  logic [2:0]   update_index;
  logic         update_mac;
  logic [95:0]  update_value;
  logic [5:0]   update_descriptor;
  logic         update_group;
  logic [1:0]   late_valid;
  logic [2:0]   late_index [2];
  logic [95:0]  late_mask [2];
  logic [2:0]   accumulator_context [3];
  logic         force_valid;
  logic [5:0]   force_descriptor;

  logic         ghash_valid;
  logic         ghash_ready;
  logic [1:0]   ghash_accumulator;
  logic         ghash_first;
  logic         ghash_last;
  logic [127:0] ghash_block;
  logic [127:0] ghash_hash_key;

  logic         descriptor_valid;
  logic [5:0]   descriptor_index;
  logic [8:0]   descriptor_first_row;
  logic [3:0]   descriptor_row_count;
  logic [1:0]   descriptor_credit_type;
  logic [4:0]   descriptor_data_credits;
  logic         descriptor_group_member;
  logic         descriptor_drop;
  logic         release_free_valid;
  logic         release_free_ring;
  logic [3:0]   release_free_rows;
  logic         release_descriptor_free;
  logic         release_descriptor_ring;
  logic [5:0]   release_descriptor_index;
  logic [9:0]   pc_write_position;
  logic [9:0]   np_write_position;
  logic         ingress_busy;

  ide_dispatch u_dispatch (
    .clk                     (clk),
    .rst_n                   (core_rst_n[RESET_DISPATCH]),
    .next_valid              (next_valid),
    .next_context            (next_context),
    .next_head               (next_head),
    .next_data               (next_data),
    .next_mac                (next_mac),
    .next_mismatch           (next_mismatch),
    .next_prefix             (next_prefix),
    .next_header0_valid      (next_header0_valid),
    .next_header0            (next_header0),
    .opener_valid            (opener_valid),
    .opener_key_set          (opener_key_set),
    .opener_ahead            (opener_ahead),
    .item_valid              (item_valid),
    .item_context            (item_context),
    .item_head               (item_head),
    .item_data               (item_data),
    .item_last               (item_last),
    .item_mac_valid          (item_mac_valid),
    .item_mismatch           (item_mismatch),
    .item_block_index        (item_block_index),
    .item_final              (item_final),
    .item_block              (item_block),
    .item_mac                (item_mac),
    .steer_busy              (steer_busy),
    .length_header_bytes     (length_header_bytes),
    .length_payload_bytes    (length_payload_bytes),
    .context_free            (context_free),
    .mac_fail                (free_mac_fail),
    .failed                  (failed),
    .context_open_valid      (context_open_valid),
    .context_open_index      (context_open_index),
    .context_abandon_valid   (context_abandon_valid),
    .context_abandon_index   (context_abandon_index),
    .group_abandon_valid     (group_abandon_valid),
    .group_abandon_index     (group_abandon_index),
    .update_valid            (update_valid),
    .update_index            (update_index),
    .update_mac              (update_mac),
    .update_value            (update_value),
    .update_descriptor       (update_descriptor),
    .update_group            (update_group),
    .late_valid              (late_valid),
    .late_index              (late_index),
    .late_mask               (late_mask),
    .accumulator_context     (accumulator_context),
    .force_valid             (force_valid),
    .force_descriptor        (force_descriptor),
    .ghash_valid             (ghash_valid),
    .ghash_ready             (ghash_ready),
    .ghash_accumulator       (ghash_accumulator),
    .ghash_first             (ghash_first),
    .ghash_last              (ghash_last),
    .ghash_block             (ghash_block),
    .ghash_hash_key          (ghash_hash_key),
    .descriptor_valid        (descriptor_valid),
    .descriptor_index        (descriptor_index),
    .descriptor_first_row    (descriptor_first_row),
    .descriptor_row_count    (descriptor_row_count),
    .descriptor_credit_type  (descriptor_credit_type),
    .descriptor_data_credits (descriptor_data_credits),
    .descriptor_group_member (descriptor_group_member),
    .descriptor_drop         (descriptor_drop),
    .release_free_valid      (release_free_valid),
    .release_free_ring       (release_free_ring),
    .release_free_rows       (release_free_rows),
    .release_descriptor_free (release_descriptor_free),
    .release_descriptor_ring (release_descriptor_ring),
    .pc_write_position       (pc_write_position),
    .np_write_position       (np_write_position),
    .ingress_busy            (ingress_busy)
  );

  // GHASH
  logic         hash_valid;
  logic [1:0]   hash_accumulator;
  logic [127:0] hash_value;

  ide_ghash u_ghash (
    .clk             (clk),
    .rst_n           (core_rst_n[RESET_GHASH]),
    .in_valid        (ghash_valid),
    .in_ready        (ghash_ready),
    .in_accumulator  (ghash_accumulator),
    .in_first        (ghash_first),
    .in_last         (ghash_last),
    .in_block        (ghash_block),
    .in_hash_key     (ghash_hash_key),
    .out_valid       (hash_valid),
    .out_accumulator (hash_accumulator),
    .out_hash        (hash_value)
  );

  // Verdict
  // The MAC compare is cut: the failure seen by the dispatch and the pass
  // bit seen by the release are free, which only widens the proof.
  logic       verdict_valid;
  logic [5:0] verdict_descriptor;
  logic       verdict_pass;
  logic       verdict_group;
  logic       mac_fail;
  logic       verdict_busy;

  ide_verdict u_verdict (
    .clk                   (clk),
    .rst_n                 (core_rst_n[RESET_VERDICT]),
    .failed                (failed),
    .context_open_valid    (context_open_valid),
    .context_open_index    (context_open_index),
    .context_abandon_valid (context_abandon_valid),
    .context_abandon_index (context_abandon_index),
    .group_abandon_valid   (group_abandon_valid),
    .group_abandon_index   (group_abandon_index),
    .update_valid          (update_valid),
    .update_index          (update_index),
    .update_mac            (update_mac),
    .update_value          (update_value),
    .update_descriptor     (update_descriptor),
    .update_group          (update_group),
    .late_valid            (late_valid),
    .late_index            (late_index),
    .late_mask             (late_mask),
    .hash_valid            (hash_valid),
    .hash_accumulator      (hash_accumulator),
    .hash_value            (hash_value[95:0]),
    .accumulator_context   (accumulator_context),
    .force_valid           (force_valid),
    .force_descriptor      (force_descriptor),
    .verdict_valid         (verdict_valid),
    .verdict_descriptor    (verdict_descriptor),
    .verdict_pass          (verdict_pass),
    .verdict_group         (verdict_group),
    .mac_fail              (mac_fail),
    .context_free          (context_free),
    .busy                  (verdict_busy)
  );

  // Release
  // The buffer is left out, so row status and read data are free.
`ifdef EARLY_VERDICT
  // Pushes reach the release two cycles late, which is the same as verdicts
  // two cycles early.
  logic [1:0]   late_push;
  logic [5:0]   late_index_0;
  logic [5:0]   late_index_1;
  logic [1:0]   late_type_0;
  logic [1:0]   late_type_1;
  logic         late_drop_0;
  logic         late_drop_1;
  logic         late_member_0;
  logic         late_member_1;
  logic [3:0]   late_rows_0;
  logic [3:0]   late_rows_1;

  always_ff @(posedge clk) begin
    late_push <= core_rst_n[RESET_RELEASE] ? {late_push[0], descriptor_valid} : 2'b00;
    late_index_0 <= descriptor_index;
    late_index_1 <= late_index_0;
    late_type_0 <= descriptor_credit_type;
    late_type_1 <= late_type_0;
    late_drop_0 <= descriptor_drop;
    late_drop_1 <= late_drop_0;
    late_member_0 <= descriptor_group_member;
    late_member_1 <= late_member_0;
    late_rows_0 <= descriptor_row_count;
    late_rows_1 <= late_rows_0;
  end
`endif

  logic         push_valid;
  logic [5:0]   push_index;
  logic [1:0]   push_type;
  logic         push_drop;
  logic         push_member;
  logic [3:0]   push_rows;

`ifdef EARLY_VERDICT
  assign push_valid = late_push[1];
  assign push_index = late_index_1;
  assign push_type = late_type_1;
  assign push_drop = late_drop_1;
  assign push_member = late_member_1;
  assign push_rows = late_rows_1;
`else
  assign push_valid = descriptor_valid;
  assign push_index = descriptor_index;
  assign push_type = descriptor_credit_type;
  assign push_drop = descriptor_drop;
  assign push_member = descriptor_group_member;
  assign push_rows = descriptor_row_count;
`endif

  ide_release u_release (
    .clk                      (clk),
    .rst_n                    (core_rst_n[RESET_RELEASE]),
    .descriptor_valid         (push_valid),
    .descriptor_index         (push_index),
    .descriptor_first_row     (descriptor_first_row),
    .descriptor_row_count     (push_rows),
    .descriptor_credit_type   (push_type),
    .descriptor_data_credits  (descriptor_data_credits),
    .descriptor_group_member  (push_member),
    .descriptor_drop          (push_drop),
    .verdict_valid            (verdict_valid),
    .verdict_descriptor       (verdict_descriptor),
    .verdict_pass             (free_verdict_pass),
    .verdict_group            (verdict_group),
    .release_free_valid       (release_free_valid),
    .release_free_ring        (release_free_ring),
    .release_free_rows        (release_free_rows),
    .release_descriptor_free  (release_descriptor_free),
    .release_descriptor_ring  (release_descriptor_ring),
    .release_descriptor_index (release_descriptor_index),
    .pc_write_position        (pc_write_position),
    .np_write_position        (np_write_position),
    .ingress_busy             (ingress_busy),
    .crd_ready                (crd_ready)
  );

  // Link rules, as in the Interface (Link port, Credit port)
  logic       link_open;
  logic [2:0] link_quiet;
  logic       first_cycle = 1'b1;
  logic       crd_ready_last;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    crd_ready_last <= link_crd_ready;
    link_quiet <= link_valid ? 3'd0 : (link_quiet == 3'd7 ? 3'd7 : link_quiet + 3'd1);
    if (!link_crd_ready) begin
      link_open <= 1'b0;
    end else if (link_valid) begin
      if (link_open) begin
        link_open <= !link_end[0] || (link_start[0] && !link_end[1]);
      end else if (link_start[1]) begin
        link_open <= !link_end[1];
      end else begin
        link_open <= link_start[0] && !link_end[0];
      end
    end
  end

  always_comb begin
    if (first_cycle) assume (!rst_core_n);

    // at most one beat in eight cycles
    if (link_valid) assume (link_quiet == 3'd7);

    // second markers come with the first and lie above them
    if (link_start[1]) assume (link_start[0] && link_start_dw0 < link_start_dw1);
    if (link_end[1]) assume (link_end[0] && link_end_dw0 < link_end_dw1);

    // markers delimit TLPs, at most two of them in a beat
    if (link_valid && link_open) begin
      assume (!link_start[1]);
      if (link_start[0]) assume (link_end[0] && link_end_dw0 < link_start_dw0);
      if (link_end[1]) assume (link_start[0] && link_start_dw0 <= link_end_dw1);
    end
    if (link_valid && !link_open) begin
      if (link_end[0]) assume (link_start[0] && link_start_dw0 <= link_end_dw0);
      if (link_end[1]) assume (link_start[1] && link_start_dw1 <= link_end_dw1 && link_end_dw0 < link_start_dw1);
      if (link_start[1]) assume (link_end[0] && link_end_dw0 < link_start_dw1);
    end

    // nothing is sent while crd_ready is 0, which it is during a core reset and only then
    if (link_valid) assume (link_crd_ready);
`ifdef ITEM_RULES
    if (!rst_core_n) assume (!free_crd_ready);
    if (crd_ready_last && !free_crd_ready) assume (!rst_core_n);
`endif
  end

  // Item rules
  // Facts of the steering's item stream that the dispatch relies on. The
  // induction task assumes them, and the items task asks PDR for them, which
  // so far proves three of the five.
  logic item_live_ok;
  logic item_head_ok;
  logic item_spacing_ok;
  logic cut_head_ok;
  logic item_mac_ok;

  assign item_live_ok = !(item_valid && !item_head && (item_data || item_last)) || u_dispatch.tlp_live[item_context];
  assign item_head_ok = !(item_valid && item_head) || u_dispatch.tlp_live == 2'b00;
  assign item_spacing_ok = !(item_valid && next_valid);
  assign cut_head_ok = !(next_valid && next_head) || u_dispatch.tlp_live == 2'b00;
  assign item_mac_ok = !(item_valid && item_mac_valid) || u_dispatch.tlp_mac[item_context];

  always_comb begin
    if (core_rst_n == '1) begin
`ifdef ITEM_RULES
      assert (item_live_ok);
      assert (item_head_ok);
      assert (item_spacing_ok);
      assert (cut_head_ok);
      assert (item_mac_ok);
`elsif LEMMAS
      assume (item_live_ok);
      assume (item_head_ok);
      assume (item_spacing_ok);
      assume (cut_head_ok);
      assume (item_mac_ok);
`endif
    end
  end

`ifdef LEMMAS
  // Verdict contexts
  // A kept header must find a free verdict context. That depends on how soon
  // the tag masks return from the keystream prefetch, which is outside this
  // scope, so it is assumed here. ide_verdict checks it as its own
  // assertion in every bench run.
  always_comb begin
    if (core_rst_n == '1 && context_open_valid) begin
      assume (context_open_index < 3'd6 && !u_verdict.used[context_open_index]);
    end
  end

  // Non-posted ring
  logic [4:0]  np_tail;
  logic [4:0]  np_head;
  logic [4:0]  np_credit;
  logic [4:0]  np_held;
  logic [4:0]  np_unretired;
  logic [4:0]  np_retired;
  logic [15:0] np_waiting;
  logic [15:0] np_drop;
  logic [15:0] np_decided;
  logic        np_head_valid;
  logic [3:0]  np_head_index;

  assign np_tail = u_release.g_ring[1].u_ring.tail;
  assign np_head = u_release.g_ring[1].u_ring.head;
  assign np_credit = u_release.g_ring[1].u_ring.credit;
  assign np_held = np_tail - np_credit;
  assign np_unretired = np_tail - np_head;
  assign np_retired = np_head - np_credit;
  assign np_waiting = u_release.g_ring[1].u_ring.entry_waiting;
  assign np_drop = u_release.g_ring[1].u_ring.entry_drop;
  assign np_decided = u_release.g_ring[1].u_ring.entry_decided;
  assign np_head_valid = u_release.g_ring[1].u_ring.head_valid;
  assign np_head_index = np_head[3:0];

  // Non-posted descriptors held by the dispatch
  logic [1:0] live_np;
  logic [2:0] live_np_count;
  logic       push_np;
  logic       credit_np;
  logic [6:0] order_np_count;
  logic [6:0] order_fill;

  assign live_np[0] = u_dispatch.tlp_live[0] && !u_dispatch.tlp_overflow[0] && u_dispatch.tlp_ring[0];
  assign live_np[1] = u_dispatch.tlp_live[1] && !u_dispatch.tlp_overflow[1] && u_dispatch.tlp_ring[1];
  assign live_np_count = 3'(live_np[0]) + 3'(live_np[1]);
  assign push_np = descriptor_valid && descriptor_credit_type == 2'd1;
  assign credit_np = u_release.crd_valid && release_descriptor_ring;
  assign order_fill = u_release.order_tail - u_release.order_head;

  always_comb begin
    logic [5:0] offset;
    order_np_count = '0;
    for (int slot = 0; slot < 64; slot++) begin
      offset = 6'(slot) - u_release.order_head[5:0];
      if (7'(offset) < order_fill && u_release.order_ring[slot]) begin
        order_np_count = order_np_count + 7'd1;
      end
    end
  end

  // Posted and completion ring
  function automatic logic [6:0] pc_distance(input logic [6:0] later, input logic [6:0] earlier);
    logic [6:0] distance;
    distance = 7'(later[5:0]) - 7'(earlier[5:0]);
    if (later[6] != earlier[6]) begin
      distance = distance + 7'd48;
    end
    return distance;
  endfunction

  logic [6:0] pc_held;
  logic [6:0] pc_retired;
  logic [1:0] live_pc;
  logic [2:0] live_pc_count;
  logic       push_pc;
  logic       credit_pc;

  assign pc_held = pc_distance(u_release.g_ring[0].u_ring.tail, u_release.g_ring[0].u_ring.credit);
  assign pc_retired = pc_distance(u_release.g_ring[0].u_ring.head, u_release.g_ring[0].u_ring.credit);
  assign live_pc[0] = u_dispatch.tlp_live[0] && !u_dispatch.tlp_overflow[0] && !u_dispatch.tlp_ring[0];
  assign live_pc[1] = u_dispatch.tlp_live[1] && !u_dispatch.tlp_overflow[1] && !u_dispatch.tlp_ring[1];
  assign live_pc_count = 3'(live_pc[0]) + 3'(live_pc[1]);
  assign push_pc = descriptor_valid && descriptor_credit_type != 2'd1;
  assign credit_pc = u_release.crd_valid && !release_descriptor_ring;

  function automatic logic non_posted(input logic [5:0] descriptor);
    return descriptor[5:4] == 2'b11;
  endfunction

  // An entry that still waits for its own verdict
  function automatic logic open_entry(input logic [5:0] descriptor);
    return np_waiting[descriptor[3:0]] && !np_drop[descriptor[3:0]] && !np_decided[descriptor[3:0]];
  endfunction

  // Verdict sources of the non-posted descriptors
  logic [5:0] context_mac;
  logic       hold_np;
  logic       verdict_np;
  logic       group_np;

  for (genvar index = 0; index < 6; index++) begin : g_context_mac
    assign context_mac[index] = u_verdict.used[index] && u_verdict.have_mac[index]
                                && non_posted(u_verdict.descriptor[index]);
  end

  assign hold_np = u_verdict.hold_valid && u_verdict.hold_mac && non_posted(u_verdict.hold_descriptor);
  assign verdict_np = verdict_valid && non_posted(verdict_descriptor);
  assign group_np = u_dispatch.group_open && !u_dispatch.group_member_busy && non_posted(u_dispatch.group_last_descriptor);

  // GHASH
  logic [2:0] stage_context;
  logic [2:0] out_context;
  logic [2:0] in_context;

  assign stage_context = u_ghash.stage_accumulator < 2'd3 ? accumulator_context[u_ghash.stage_accumulator] : 3'd7;
  assign out_context = u_ghash.out_accumulator < 2'd3 ? accumulator_context[u_ghash.out_accumulator] : 3'd7;
  assign in_context = ghash_accumulator < 2'd3 ? accumulator_context[ghash_accumulator] : 3'd7;

  // Lemmas, gathered into one assertion
`define LEMMA(condition) lemma_bad = lemma_bad || !(condition);

  logic lemma_bad;

  always_comb begin
    lemma_bad = 1'b0;

    // Reset copies
    `LEMMA(core_rst_n == '0 || core_rst_n == '1)
    `LEMMA(u_core_reset_sync.stage_1 || !u_core_reset_sync.stage_2)

    if (core_rst_n == '1) begin

      // Dispatch registers
      `LEMMA(u_dispatch.np_free_descriptors <= 5'd16)
      `LEMMA(u_dispatch.pc_descriptor_next <= 6'd47)
      if (item_valid && item_head) begin
        `LEMMA(u_dispatch.head_ring == (u_dispatch.head_credit_type == 2'd1))
      end
      for (int context_id = 0; context_id < 2; context_id++) begin
        if (u_dispatch.tlp_live[context_id]) begin
          `LEMMA(u_dispatch.tlp_hashed[context_id] != u_dispatch.tlp_drop[context_id])
          `LEMMA(!u_dispatch.tlp_hashed[context_id] || u_dispatch.tlp_kept[context_id])
          `LEMMA(!(u_dispatch.tlp_kept[context_id] && u_dispatch.tlp_overflow[context_id]))
          `LEMMA(u_dispatch.tlp_closing[context_id] == (u_dispatch.tlp_member[context_id] && u_dispatch.tlp_mac[context_id]))
          `LEMMA(u_dispatch.tlp_ring[context_id] == (u_dispatch.tlp_credit_type[context_id] == 2'd1))
          `LEMMA(u_dispatch.tlp_ring[context_id] == non_posted(u_dispatch.tlp_descriptor[context_id]))
        end
      end
      `LEMMA(u_dispatch.tlp_live != 2'b11)
      if (descriptor_valid) begin
        `LEMMA((descriptor_credit_type == 2'd1) == non_posted(descriptor_index))
      end

      // Header decision
      if (item_valid && item_head && u_dispatch.head_kept) begin
        `LEMMA(!u_dispatch.head_overflow)
      end
      if (item_valid && item_head && u_dispatch.head_ring) begin
        `LEMMA(!u_dispatch.head_first && !(u_dispatch.head_member && u_dispatch.head_kept))
      end
      for (int context_id = 0; context_id < 2; context_id++) begin
        if (u_dispatch.tlp_live[context_id] && u_dispatch.tlp_ring[context_id] && u_dispatch.tlp_member[context_id]) begin
          `LEMMA(!u_dispatch.tlp_kept[context_id])
        end
      end
      if (item_valid && item_head && u_dispatch.head_kept) begin
        `LEMMA(!item_mismatch)
      end
      if (item_valid && item_head && u_dispatch.head_kept && !u_dispatch.head_member) begin
        `LEMMA(u_dispatch.head_accumulator < 2'd3 && !u_dispatch.accumulator_busy[u_dispatch.head_accumulator])
      end
      if (u_dispatch.group_open) begin
        `LEMMA(u_dispatch.group_verdict < 3'd6 && u_verdict.used[u_dispatch.group_verdict])
        `LEMMA(!u_verdict.abandoned[u_dispatch.group_verdict] && !u_verdict.have_mac[u_dispatch.group_verdict])
        `LEMMA(!u_verdict.have_hash[u_dispatch.group_verdict])
        `LEMMA(accumulator_context[u_dispatch.group_accumulator] == u_dispatch.group_verdict)
        for (int context_id = 0; context_id < 2; context_id++) begin
          if (u_dispatch.tlp_live[context_id] && u_dispatch.tlp_hashed[context_id] && !u_dispatch.tlp_member[context_id]) begin
            `LEMMA(u_dispatch.tlp_verdict[context_id] != u_dispatch.group_verdict)
            `LEMMA(u_dispatch.tlp_accumulator[context_id] != u_dispatch.group_accumulator)
          end
        end
      end
      if (u_dispatch.group_fail_pending) begin
        `LEMMA(u_dispatch.group_open)
      end
      if (item_valid && item_head && u_dispatch.head_member && u_dispatch.head_kept) begin
        `LEMMA(u_dispatch.group_open && !u_dispatch.group_fail_pending)
        `LEMMA(u_dispatch.head_accumulator == u_dispatch.group_accumulator)
      end
      for (int context_id = 0; context_id < 2; context_id++) begin
        if (u_dispatch.tlp_live[context_id] && u_dispatch.tlp_member[context_id] && !u_dispatch.tlp_overflow[context_id]
            && u_dispatch.group_open) begin
          `LEMMA(u_dispatch.group_member_busy && u_dispatch.group_member_context == 1'(context_id))
          if (!u_dispatch.tlp_kept[context_id]) begin
            `LEMMA(u_dispatch.group_fail_pending)
          end
        end
      end
      if (u_dispatch.group_member_busy) begin
        `LEMMA(u_dispatch.tlp_live[u_dispatch.group_member_context] && u_dispatch.tlp_member[u_dispatch.group_member_context])
        `LEMMA(!u_dispatch.tlp_overflow[u_dispatch.group_member_context])
      end
      if (u_dispatch.group_open) begin
        `LEMMA(u_dispatch.group_accumulator < 2'd3 && u_dispatch.accumulator_busy[u_dispatch.group_accumulator])
      end
      if (item_valid && item_head && u_dispatch.head_kept) begin
        `LEMMA(!item_last || !u_dispatch.head_mac)
        `LEMMA(u_dispatch.head_mac || u_dispatch.head_member || u_dispatch.head_first)
      end
      for (int index = 0; index < 3; index++) begin
        if (u_dispatch.accumulator_busy[index]) begin
          `LEMMA((u_dispatch.group_open && u_dispatch.group_accumulator == 2'(index))
                  || (u_dispatch.tlp_live[0] && u_dispatch.tlp_hashed[0] && !u_dispatch.tlp_member[0]
                      && u_dispatch.tlp_accumulator[0] == 2'(index))
                  || (u_dispatch.tlp_live[1] && u_dispatch.tlp_hashed[1] && !u_dispatch.tlp_member[1]
                      && u_dispatch.tlp_accumulator[1] == 2'(index)))
        end
      end
      if (item_valid && item_head && !u_dispatch.head_overflow && u_dispatch.head_ring) begin
        `LEMMA(u_dispatch.np_free_descriptors != 5'd0)
      end
      if (item_valid && item_head && u_dispatch.head_first) begin
        `LEMMA(!u_dispatch.head_mac)
        `LEMMA(!u_dispatch.group_open)
      end

      // Descriptor count and order
      `LEMMA(6'(u_dispatch.np_free_descriptors) + 6'(live_np_count) + 6'(push_np) + 6'(np_held) + 6'(credit_np) == 6'd16)
      `LEMMA(u_dispatch.np_descriptor_next == np_tail[3:0] + 4'(live_np_count) + 4'(push_np))
      if (push_np) begin
        `LEMMA(descriptor_index == {2'b11, np_tail[3:0]})
      end
      for (int context_id = 0; context_id < 2; context_id++) begin
        if (live_np[context_id]) begin
          `LEMMA(u_dispatch.tlp_descriptor[context_id] == {2'b11, np_tail[3:0] + 4'(push_np)})
        end
      end
      if (credit_np) begin
        `LEMMA(release_descriptor_index == {2'b11, np_credit[3:0] - 4'd1})
      end

      // Ring pointers, waiting entries and the head copy
      `LEMMA(np_retired <= np_held)
      `LEMMA(order_fill == 7'(np_retired) + pc_retired)
      `LEMMA(u_dispatch.pc_free_descriptors <= 6'd48)
      `LEMMA(7'(u_dispatch.pc_free_descriptors) + 7'(live_pc_count) + 7'(push_pc) + pc_held + 7'(credit_pc) == 7'd48)
      `LEMMA(pc_retired <= pc_held && pc_held <= 7'd48)
      `LEMMA(np_held <= 5'd16)
      `LEMMA(u_release.g_ring[0].u_ring.tail[5:0] <= 6'd47 && u_release.g_ring[0].u_ring.head[5:0] <= 6'd47)
      `LEMMA(u_release.g_ring[0].u_ring.credit[5:0] <= 6'd47)
      if (item_valid && item_head && !u_dispatch.head_overflow && !u_dispatch.head_ring) begin
        `LEMMA(u_dispatch.pc_free_descriptors != 6'd0)
      end
      `LEMMA(order_np_count == 7'(np_retired))
      for (int index = 0; index < 16; index++) begin
        `LEMMA(np_waiting[index] == ({1'b0, 4'(index) - np_head_index} < np_unretired))
      end
      if (np_head_valid) begin
        `LEMMA(u_release.g_ring[1].u_ring.head_drop == np_drop[np_head_index])
        `LEMMA(u_release.g_ring[1].u_ring.head_entry_decided == np_decided[np_head_index])
      end

      // Verdict sources
      if (verdict_np) begin
        `LEMMA(np_waiting[verdict_descriptor[3:0]])
      end
      if (group_np) begin
        `LEMMA(u_dispatch.group_fail_pending && push_np && descriptor_drop
                && descriptor_index == u_dispatch.group_last_descriptor)
      end
      if (hold_np) begin
        `LEMMA((push_np && !descriptor_drop && descriptor_index == u_verdict.hold_descriptor)
                || open_entry(u_verdict.hold_descriptor))
      end
      for (int index = 0; index < 6; index++) begin
        if (context_mac[index]) begin
          `LEMMA(open_entry(u_verdict.descriptor[index]))
        end
      end

      // At most one source for each descriptor
      for (int index = 0; index < 6; index++) begin
        if (context_mac[index] && hold_np) begin
          `LEMMA(u_verdict.descriptor[index] != u_verdict.hold_descriptor)
        end
        if (context_mac[index] && verdict_np) begin
          `LEMMA(u_verdict.descriptor[index] != verdict_descriptor)
        end
        for (int other = index + 1; other < 6; other++) begin
          if (context_mac[index] && context_mac[other]) begin
            `LEMMA(u_verdict.descriptor[index] != u_verdict.descriptor[other])
          end
        end
      end
      if (hold_np && verdict_np) begin
        `LEMMA(u_verdict.hold_descriptor != verdict_descriptor)
      end

      // GHASH inputs of the dispatch and the TLPs they belong to
      if (u_dispatch.ghash_pending) begin
        `LEMMA(item_valid)
        if (item_head) begin
          `LEMMA(!ghash_last)
        end else begin
          `LEMMA(ghash_last == item_mac_valid)
          `LEMMA(ghash_accumulator == u_dispatch.tlp_accumulator[item_context])
        end
      end
      for (int context_id = 0; context_id < 2; context_id++) begin
        if (u_dispatch.tlp_live[context_id] && u_dispatch.tlp_hashed[context_id]) begin
          `LEMMA(u_dispatch.tlp_accumulator[context_id] < 2'd3)
          `LEMMA(u_dispatch.accumulator_busy[u_dispatch.tlp_accumulator[context_id]])
          `LEMMA(accumulator_context[u_dispatch.tlp_accumulator[context_id]] == u_dispatch.tlp_verdict[context_id])
          `LEMMA(u_dispatch.tlp_verdict[context_id] < 3'd6)
          `LEMMA(u_verdict.used[u_dispatch.tlp_verdict[context_id]] && !u_verdict.abandoned[u_dispatch.tlp_verdict[context_id]])
          `LEMMA(!u_verdict.have_hash[u_dispatch.tlp_verdict[context_id]] && !u_verdict.have_mac[u_dispatch.tlp_verdict[context_id]])
          if (u_dispatch.tlp_member[context_id]) begin
            `LEMMA(u_dispatch.group_open && u_dispatch.group_member_busy)
            `LEMMA(u_dispatch.group_member_context == 1'(context_id))
            `LEMMA(u_dispatch.group_accumulator == u_dispatch.tlp_accumulator[context_id])
            `LEMMA(u_dispatch.group_verdict == u_dispatch.tlp_verdict[context_id])
          end
        end
      end

      // MAC in the hold register
      if (u_verdict.hold_valid && u_verdict.hold_mac) begin
        `LEMMA(u_verdict.hold_index < 3'd6 && u_verdict.used[u_verdict.hold_index])
        `LEMMA(!u_verdict.have_mac[u_verdict.hold_index] && !u_verdict.abandoned[u_verdict.hold_index])
        `LEMMA(!(u_dispatch.group_open && u_dispatch.group_verdict == u_verdict.hold_index))
        for (int context_id = 0; context_id < 2; context_id++) begin
          if (u_dispatch.tlp_live[context_id] && u_dispatch.tlp_hashed[context_id]) begin
            `LEMMA(u_dispatch.tlp_verdict[context_id] != u_verdict.hold_index)
          end
        end
      end
      for (int context_id = 0; context_id < 2; context_id++) begin
        if (u_dispatch.tlp_live[context_id] && u_dispatch.tlp_kept[context_id] && !u_dispatch.tlp_member[context_id]) begin
          `LEMMA(u_dispatch.tlp_hashed[context_id])
        end
      end

      // Hashes reach only contexts in use
      if (u_ghash.out_valid) begin
        `LEMMA(out_context < 3'd6 && u_verdict.used[out_context] && !u_verdict.abandoned[out_context]
                && !u_verdict.have_hash[out_context])
      end
      if (u_ghash.stage_valid && u_ghash.stage_last) begin
        `LEMMA(stage_context < 3'd6 && u_verdict.used[stage_context] && !u_verdict.abandoned[stage_context]
                && !u_verdict.have_hash[stage_context])
        `LEMMA(!(u_dispatch.take_invocation && u_dispatch.head_accumulator == u_ghash.stage_accumulator))
      end
      if (ghash_valid && ghash_last && u_ghash.stage_valid && u_ghash.stage_last) begin
        `LEMMA(in_context != stage_context)
      end
      if (ghash_valid && ghash_last && u_ghash.out_valid) begin
        `LEMMA(in_context != out_context)
      end
      if (u_ghash.stage_valid && u_ghash.stage_last && u_ghash.out_valid) begin
        `LEMMA(stage_context != out_context)
      end
      if (item_valid) begin
        `LEMMA(!(item_mac_valid && (item_mismatch || item_head || item_data || !item_last)))
      end
      for (int context_id = 0; context_id < 2; context_id++) begin
        if (u_dispatch.tlp_live[context_id] && u_dispatch.tlp_hashed[context_id]) begin
          if (u_ghash.stage_valid && u_ghash.stage_last) begin
            `LEMMA(u_dispatch.tlp_verdict[context_id] != stage_context)
          end
          if (u_ghash.out_valid) begin
            `LEMMA(u_dispatch.tlp_verdict[context_id] != out_context)
          end
          if (ghash_valid && ghash_last && item_context != 1'(context_id)) begin
            `LEMMA(u_dispatch.tlp_verdict[context_id] != in_context)
          end
        end
      end
      if (u_dispatch.group_open) begin
        if (u_ghash.stage_valid && u_ghash.stage_last) begin
          `LEMMA(u_dispatch.group_verdict != stage_context)
        end
        if (u_ghash.out_valid) begin
          `LEMMA(u_dispatch.group_verdict != out_context)
        end
        if (ghash_valid && ghash_last && u_dispatch.group_verdict == in_context) begin
          `LEMMA(u_dispatch.group_member_busy)
        end
      end
      if (ghash_valid && ghash_last) begin
        `LEMMA(in_context < 3'd6 && u_verdict.used[in_context] && !u_verdict.abandoned[in_context]
                && !u_verdict.have_hash[in_context])
        `LEMMA(u_dispatch.accumulator_busy[ghash_accumulator])
      end
    end
  end

  always_comb begin
    assert (!lemma_bad);
  end
`endif

  // Property
  // In the non-posted ring, no verdict names the descriptor that is pushed in
  // the same cycle.
  logic np_push;
  logic np_verdict_on_push;

  assign np_push = u_release.g_ring[1].u_ring.push;
  assign np_verdict_on_push = verdict_valid && u_release.g_ring[1].u_ring.verdict_on_push;

`ifndef ITEM_RULES
  always_comb begin
    if (core_rst_n[RESET_RELEASE]) begin
      assert (!np_verdict_on_push);
    end
  end

  // Reachability
  // A forced verdict meets its dropped member one cycle after the push, and
  // a MAC verdict meets a kept descriptor two cycles after it.
  logic       push_seen [2];
  logic [5:0] push_seen_index [2];
  logic       push_seen_drop [2];

  always_ff @(posedge clk) begin
    push_seen[0] <= np_push;
    push_seen[1] <= push_seen[0];
    push_seen_index[0] <= push_index;
    push_seen_index[1] <= push_seen_index[0];
    push_seen_drop[0] <= push_drop;
    push_seen_drop[1] <= push_seen_drop[0];
  end

  always_comb begin
    if (core_rst_n[RESET_RELEASE]) begin
      cover (verdict_valid && push_seen[0] && push_seen_drop[0] && verdict_descriptor == push_seen_index[0]);
      cover (verdict_valid && push_seen[1] && !push_seen_drop[1] && verdict_descriptor == push_seen_index[1]);
    end
  end

`endif

endmodule

// Timing of the GHASH multiplier without its product
module ide_ghash_multiply #(
  parameter int LEVELS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_operand,
  input  logic [127:0] in_key,
  output logic         out_valid,
  output logic [127:0] out_product
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
