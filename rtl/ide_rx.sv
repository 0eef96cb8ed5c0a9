// PCIe link IDE receive engine, AES-GCM-256, one x1 port.
module ide_rx (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         scan_en,

  input  logic         link_valid,
  input  logic [255:0] link_data,
  input  logic [1:0]   link_start,
  input  logic [2:0]   link_start_dw0,
  input  logic [2:0]   link_start_dw1,
  input  logic [1:0]   link_end,
  input  logic [2:0]   link_end_dw0,
  input  logic [2:0]   link_end_dw1,

  output logic         crd_valid,
  output logic [1:0]   crd_type,
  output logic [4:0]   crd_data,
  output logic         crd_ready,

  output logic         fab_valid,
  output logic [255:0] fab_data,
  output logic         fab_sop,
  output logic         fab_eop,
  output logic         fab_abort,
  input  logic         fab_ready,
  input  logic         fab_np_ready,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq
);

  // Resets
  // The core reset is released through one register per unit.
  localparam int RESET_REGS = 0;
  localparam int RESET_STEER = 1;
  localparam int RESET_DISPATCH = 2;
  localparam int RESET_PREFETCH = 3;
  localparam int RESET_AES_0 = 4;
  localparam int RESET_AES_1 = 5;
  localparam int RESET_GHASH = 6;
  localparam int RESET_VERDICT = 7;
  localparam int RESET_BUFFER = 8;
  localparam int RESET_RELEASE = 9;

  logic [9:0] core_rst_n;
  logic       reg_rst_n;

  ide_reset_sync #(
    .COPIES (10)
  ) u_core_reset_sync (
    .clk        (clk_core),
    .reset_in_n (rst_core_n),
    .test_mode  (scan_en),
    .rst_n      (core_rst_n)
  );

  ide_reset_sync u_reg_reset_sync (
    .clk        (clk_reg),
    .reset_in_n (rst_reg_n),
    .test_mode  (scan_en),
    .rst_n      (reg_rst_n)
  );

  // Register side
  logic              request;
  logic              request_write;
  logic [7:0]        request_address;
  logic [31:0]       request_data;
  logic              acknowledge;
  logic [31:0]       acknowledge_data;
  logic              irq_level;

  logic [5:0][255:0] key_slot_key;
  logic [5:0][31:0]  key_slot_iv_fixed;
  logic [5:0][63:0]  key_slot_invocation;
  logic [5:0]        key_slot_ready;
  logic [5:0]        key_slot_ready_pulse;
  logic [5:0]        hash_key_valid;
  logic [5:0][3:0]   key_slot_generation;
  logic [5:0]        invocation_increment;
  logic [5:0]        key_slot_busy;
  logic [5:0]        key_slot_take;
  logic              key_store_write_pending;
  logic              control_aggregation_enable;
  logic              control_irq_enable;
  logic [7:0]        stream_id;
  logic              fail_state;
  logic              fail_event;
  logic              overflow_event;
  logic              engine_empty;
  logic              key_store_clk;

  ide_reg_port u_reg_port (
    .clk              (clk_reg),
    .rst_n            (reg_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_irq          (reg_irq),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .irq_level        (irq_level)
  );

  ide_clock_gate u_gate_keys (
    .clk         (clk_core),
    .enable      (key_store_write_pending || |invocation_increment || !core_rst_n[RESET_REGS]),
    .test_enable (scan_en),
    .gated_clk   (key_store_clk)
  );

  ide_regs u_regs (
    .clk                        (clk_core),
    .key_store_clk              (key_store_clk),
    .rst_n                      (core_rst_n[RESET_REGS]),
    .request                    (request),
    .request_write              (request_write),
    .request_address            (request_address),
    .request_data               (request_data),
    .acknowledge                (acknowledge),
    .acknowledge_data           (acknowledge_data),
    .irq_level                  (irq_level),
    .key_slot_key               (key_slot_key),
    .key_slot_iv_fixed          (key_slot_iv_fixed),
    .key_slot_invocation        (key_slot_invocation),
    .key_slot_ready             (key_slot_ready),
    .key_slot_ready_pulse       (key_slot_ready_pulse),
    .key_slot_generation        (key_slot_generation),
    .invocation_increment       (invocation_increment),
    .key_slot_busy              (key_slot_busy),
    .key_slot_take              (key_slot_take),
    .hash_key_valid             (hash_key_valid),
    .key_store_write_pending    (key_store_write_pending),
    .control_aggregation_enable (control_aggregation_enable),
    .control_irq_enable         (control_irq_enable),
    .stream_id                  (stream_id),
    .fail_state                 (fail_state),
    .fail_event                 (fail_event),
    .overflow_event             (overflow_event),
    .engine_empty               (engine_empty),
    .crd_ready                  (crd_ready)
  );

  // Key slot views for the ingress units, which take unpacked arrays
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
  logic         opener_valid;
  logic         opener_key_set;
  logic         opener_ahead;

  ide_steer u_steer (
    .clk                  (clk_core),
    .rst_n                (core_rst_n[RESET_STEER]),
    .link_valid           (link_valid),
    .link_data            (link_data),
    .link_start           (link_start),
    .link_start_dw0       (link_start_dw0),
    .link_start_dw1       (link_start_dw1),
    .link_end             (link_end),
    .link_end_dw0         (link_end_dw0),
    .link_end_dw1         (link_end_dw1),
    .crd_ready            (crd_ready),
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
  logic         take_valid;
  logic [2:0]   take_slot;
  logic [7:0]   take_counter_low;
  logic [2:0]   take_context;
  logic [8:0]   take_row;
  logic         take_need_block0;
  logic         take_first;
  logic         take_group_block1;
  logic         expect_opener_valid;
  logic         expect_opener_slot;
  logic         expect_opener_ahead;
  logic         take_mask_refused;
  logic         take_block0_refused;
  logic         take_mask_valid;
  logic [95:0]  take_mask;
  logic         take_block0_valid;
  logic [127:0] take_block0;
  logic         take_next_valid;
  logic [127:0] take_next;
  logic         take_next_later;
  logic         prefetch_request_valid;
  logic         prefetch_request_zero;
  logic [2:0]   prefetch_request_slot;
  logic [7:0]   prefetch_request_counter_low;
  logic [7:0]   prefetch_request_block_counter;
  logic [12:0]  prefetch_request_tag;
  logic         prefetch_request_pipe;
  logic         prefetch_request_lazy;
  logic         prefetch_request_ready;
  logic         block1_request_valid;
  logic         block1_request_pipe;
  logic         block1_request_lazy;
  logic         block1_request_urgent;
  logic [2:0]   block1_request_slot;
  logic [7:0]   block1_request_counter_low;
  logic [12:0]  block1_request_tag;
  logic         block1_request_ready;
  logic [1:0]   prefetch_request_pipe_free;
  logic         prefetch_mask_waiting;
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

  logic [5:0]   context_free;
  logic         mac_fail;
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

  logic [1:0]   aes_in_valid;
  logic [1:0]   aes_in_ready;
  logic [255:0] aes_in_key;
  logic [127:0] aes_in_block [2];
  logic [15:0]  aes_in_tag [2];
  logic [1:0]   aes_out_valid;
  logic [127:0] aes_out_block [2];
  logic [15:0]  aes_out_tag [2];
  logic [1:0]   aes_busy;

  logic         row_write_valid;
  logic [8:0]   row_write_row;
  logic [255:0] row_write_data;
  logic [1:0]   row_write_cipher;
  logic [1:0]   keystream_valid;
  logic [8:0]   keystream_row [2];
  logic [1:0]   keystream_half;
  logic [127:0] keystream_block [2];
  logic [1:0][2:0] keystream_free;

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
    .clk                        (clk_core),
    .rst_n                      (core_rst_n[RESET_DISPATCH]),
    .next_valid                 (next_valid),
    .next_context               (next_context),
    .next_head                  (next_head),
    .next_data                  (next_data),
    .next_mac                   (next_mac),
    .next_mismatch              (next_mismatch),
    .next_prefix                (next_prefix),
    .next_header0_valid         (next_header0_valid),
    .next_header0               (next_header0),
    .opener_valid               (opener_valid),
    .opener_key_set             (opener_key_set),
    .opener_ahead               (opener_ahead),
    .item_valid                 (item_valid),
    .item_context               (item_context),
    .item_head                  (item_head),
    .item_data                  (item_data),
    .item_last                  (item_last),
    .item_mac_valid             (item_mac_valid),
    .item_mismatch              (item_mismatch),
    .item_block_index           (item_block_index),
    .item_final                 (item_final),
    .item_block                 (item_block),
    .item_mac                   (item_mac),
    .steer_busy                 (steer_busy),
    .length_header_bytes        (length_header_bytes),
    .length_payload_bytes       (length_payload_bytes),
    .key_slot_key               (slot_key),
    .key_slot_iv_fixed          (slot_iv_fixed),
    .key_slot_invocation        (slot_invocation),
    .key_slot_ready             (key_slot_ready),
    .control_aggregation_enable (control_aggregation_enable),
    .stream_id                  (stream_id),
    .fail_state                 (fail_state),
    .invocation_increment       (invocation_increment),
    .key_slot_busy              (key_slot_busy),
    .key_slot_take              (key_slot_take),
    .fail_event                 (fail_event),
    .overflow_event             (overflow_event),
    .hash_key                   (hash_key),
    .take_valid                 (take_valid),
    .take_slot                  (take_slot),
    .take_counter_low           (take_counter_low),
    .take_context               (take_context),
    .take_row                   (take_row),
    .take_need_block0           (take_need_block0),
    .take_first                 (take_first),
    .take_group_block1          (take_group_block1),
    .expect_opener_valid        (expect_opener_valid),
    .expect_opener_slot         (expect_opener_slot),
    .expect_opener_ahead        (expect_opener_ahead),
    .take_mask_refused          (take_mask_refused),
    .take_block0_refused        (take_block0_refused),
    .take_mask_valid            (take_mask_valid),
    .take_mask                  (take_mask),
    .take_block0_valid          (take_block0_valid),
    .take_block0                (take_block0),
    .take_next_valid            (take_next_valid),
    .take_next                  (take_next),
    .take_next_later            (take_next_later),
    .request_valid              (prefetch_request_valid),
    .request_zero               (prefetch_request_zero),
    .request_slot               (prefetch_request_slot),
    .request_counter_low        (prefetch_request_counter_low),
    .request_block_counter      (prefetch_request_block_counter),
    .request_tag                (prefetch_request_tag),
    .request_pipe               (prefetch_request_pipe),
    .request_lazy               (prefetch_request_lazy),
    .request_ready              (prefetch_request_ready),
    .block1_request_valid       (block1_request_valid),
    .block1_request_pipe        (block1_request_pipe),
    .block1_request_lazy        (block1_request_lazy),
    .block1_request_urgent      (block1_request_urgent),
    .block1_request_slot        (block1_request_slot),
    .block1_request_counter_low (block1_request_counter_low),
    .block1_request_tag         (block1_request_tag),
    .block1_request_ready       (block1_request_ready),
    .request_pipe_free          (prefetch_request_pipe_free),
    .mask_waiting               (prefetch_mask_waiting),
    .result_valid               (result_valid),
    .result_block1              (result_block1),
    .result_entry               (result_entry),
    .result_tag                 (result_tag),
    .result_block               (result_block),
    .forward_mask_valid         (forward_mask_valid),
    .forward_mask_context       (forward_mask_context),
    .forward_block0_valid       (forward_block0_valid),
    .forward_block0_row         (forward_block0_row),
    .forward_next_valid         (forward_next_valid),
    .slot_pending               (slot_pending),
    .context_free               (context_free),
    .mac_fail                   (mac_fail),
    .failed                     (failed),
    .context_open_valid         (context_open_valid),
    .context_open_index         (context_open_index),
    .context_abandon_valid      (context_abandon_valid),
    .context_abandon_index      (context_abandon_index),
    .group_abandon_valid        (group_abandon_valid),
    .group_abandon_index        (group_abandon_index),
    .update_valid               (update_valid),
    .update_index               (update_index),
    .update_mac                 (update_mac),
    .update_value               (update_value),
    .update_descriptor          (update_descriptor),
    .update_group               (update_group),
    .late_valid                 (late_valid),
    .late_index                 (late_index),
    .late_mask                  (late_mask),
    .accumulator_context        (accumulator_context),
    .force_valid                (force_valid),
    .force_descriptor           (force_descriptor),
    .ghash_valid                (ghash_valid),
    .ghash_ready                (ghash_ready),
    .ghash_accumulator          (ghash_accumulator),
    .ghash_first                (ghash_first),
    .ghash_last                 (ghash_last),
    .ghash_block                (ghash_block),
    .ghash_hash_key             (ghash_hash_key),
    .aes_in_valid               (aes_in_valid),
    .aes_in_ready               (aes_in_ready),
    .aes_in_key                 (aes_in_key),
    .aes_in_block               (aes_in_block),
    .aes_in_tag                 (aes_in_tag),
    .aes_out_valid              (aes_out_valid),
    .aes_out_block              (aes_out_block),
    .aes_out_tag                (aes_out_tag),
    .aes_busy                   (aes_busy),
    .row_write_valid            (row_write_valid),
    .row_write_row              (row_write_row),
    .row_write_data             (row_write_data),
    .row_write_cipher           (row_write_cipher),
    .keystream_valid            (keystream_valid),
    .keystream_row              (keystream_row),
    .keystream_half             (keystream_half),
    .keystream_block            (keystream_block),
    .keystream_free             (keystream_free),
    .descriptor_valid           (descriptor_valid),
    .descriptor_index           (descriptor_index),
    .descriptor_first_row       (descriptor_first_row),
    .descriptor_row_count       (descriptor_row_count),
    .descriptor_credit_type     (descriptor_credit_type),
    .descriptor_data_credits    (descriptor_data_credits),
    .descriptor_group_member    (descriptor_group_member),
    .descriptor_drop            (descriptor_drop),
    .release_free_valid         (release_free_valid),
    .release_free_ring          (release_free_ring),
    .release_free_rows          (release_free_rows),
    .release_descriptor_free    (release_descriptor_free),
    .release_descriptor_ring    (release_descriptor_ring),
    .pc_write_position          (pc_write_position),
    .np_write_position          (np_write_position),
    .ingress_busy               (ingress_busy)
  );

  // Keystream prefetch
  // The prefetch's control registers run on the free clock. With one gate
  // for the whole unit, its enable needed the refill choice, and the gate
  // near the tree's root sees the clock about 340 ps before the registers
  // that launch that choice, which left -277 ps after the tree. The stored
  // blocks keep their own gates.
  ide_prefetch u_prefetch (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n[RESET_PREFETCH]),
    .test_enable             (scan_en),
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
    .request_valid           (prefetch_request_valid),
    .request_zero            (prefetch_request_zero),
    .request_slot            (prefetch_request_slot),
    .request_counter_low     (prefetch_request_counter_low),
    .request_block_counter   (prefetch_request_block_counter),
    .request_tag             (prefetch_request_tag),
    .request_pipe            (prefetch_request_pipe),
    .request_lazy            (prefetch_request_lazy),
    .request_ready           (prefetch_request_ready),
    .block1_request_valid       (block1_request_valid),
    .block1_request_pipe        (block1_request_pipe),
    .block1_request_lazy        (block1_request_lazy),
    .block1_request_urgent      (block1_request_urgent),
    .block1_request_slot        (block1_request_slot),
    .block1_request_counter_low (block1_request_counter_low),
    .block1_request_tag         (block1_request_tag),
    .block1_request_ready       (block1_request_ready),
    .request_pipe_free       (prefetch_request_pipe_free),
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
    .mask_waiting            (prefetch_mask_waiting)
  );

  // AES pipelines
  logic [1:0] aes_clk;

  ide_clock_gate u_gate_aes_0 (
    .clk         (clk_core),
    .enable      (aes_busy[0] || aes_in_valid[0] || !core_rst_n[RESET_AES_0]),
    .test_enable (scan_en),
    .gated_clk   (aes_clk[0])
  );

  ide_clock_gate u_gate_aes_1 (
    .clk         (clk_core),
    .enable      (aes_busy[1] || aes_in_valid[1] || !core_rst_n[RESET_AES_1]),
    .test_enable (scan_en),
    .gated_clk   (aes_clk[1])
  );

  ide_aes_pipe u_aes_pipe_0 (
    .clk       (aes_clk[0]),
    .rst_n     (core_rst_n[RESET_AES_0]),
    .in_valid  (aes_in_valid[0]),
    .in_ready  (aes_in_ready[0]),
    .in_key    (aes_in_key),
    .in_block  (aes_in_block[0]),
    .in_tag    (aes_in_tag[0]),
    .out_valid (aes_out_valid[0]),
    .out_block (aes_out_block[0]),
    .out_tag   (aes_out_tag[0]),
    .busy      (aes_busy[0])
  );

  ide_aes_pipe u_aes_pipe_1 (
    .clk       (aes_clk[1]),
    .rst_n     (core_rst_n[RESET_AES_1]),
    .in_valid  (aes_in_valid[1]),
    .in_ready  (aes_in_ready[1]),
    .in_key    (aes_in_key),
    .in_block  (aes_in_block[1]),
    .in_tag    (aes_in_tag[1]),
    .out_valid (aes_out_valid[1]),
    .out_block (aes_out_block[1]),
    .out_tag   (aes_out_tag[1]),
    .busy      (aes_busy[1])
  );

  // GHASH
  // ide_ghash has no busy output. A block taken at one edge is multiplied
  // at the next and its out_valid drops at the one after, so the gate stays
  // open for two cycles after every block that is taken.
  logic         ghash_clk;
  logic [1:0]   ghash_active;
  logic         hash_valid;
  logic [1:0]   hash_accumulator;
  logic [127:0] hash_value;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n[RESET_GHASH]) begin
      ghash_active <= '0;
    end else begin
      ghash_active <= {ghash_active[0], ghash_valid && ghash_ready};
    end
  end

  ide_clock_gate u_gate_ghash (
    .clk         (clk_core),
    .enable      (ghash_valid || |ghash_active || !core_rst_n[RESET_GHASH]),
    .test_enable (scan_en),
    .gated_clk   (ghash_clk)
  );

  ide_ghash u_ghash (
    .clk             (ghash_clk),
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
  logic       verdict_valid;
  logic [5:0] verdict_descriptor;
  logic       verdict_pass;
  logic       verdict_group;
  logic       verdict_busy;

  ide_verdict u_verdict (
    .clk                   (clk_core),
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

  // Buffer
  logic [1:0][8:0]   buffer_keystream_row;
  logic [1:0][127:0] buffer_keystream_block;
  logic              release_read_valid;
  logic [8:0]        release_read_row;
  logic [255:0]      release_read_data;
  logic [1:0][8:0]   plain_query_row;
  logic [1:0]        plain_query_result;

  for (genvar port = 0; port < 2; port++) begin : g_keystream
    assign buffer_keystream_row[port] = keystream_row[port];
    assign buffer_keystream_block[port] = keystream_block[port];
  end

  ide_buffer u_buffer (
    .clk                (clk_core),
    .rst_n              (core_rst_n[RESET_BUFFER]),
    .row_write_valid    (row_write_valid),
    .row_write_row      (row_write_row),
    .row_write_data     (row_write_data),
    .row_write_cipher   (row_write_cipher),
    .keystream_valid    (keystream_valid),
    .keystream_row      (buffer_keystream_row),
    .keystream_half     (keystream_half),
    .keystream_block    (buffer_keystream_block),
    .keystream_free     (keystream_free),
    .release_read_valid (release_read_valid),
    .release_read_row   (release_read_row),
    .release_read_data  (release_read_data),
    .plain_query_row    (plain_query_row),
    .plain_query_result (plain_query_result)
  );

  // Release
  ide_release u_release (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n[RESET_RELEASE]),
    .descriptor_valid        (descriptor_valid),
    .descriptor_index        (descriptor_index),
    .descriptor_first_row    (descriptor_first_row),
    .descriptor_row_count    (descriptor_row_count),
    .descriptor_credit_type  (descriptor_credit_type),
    .descriptor_data_credits (descriptor_data_credits),
    .descriptor_group_member (descriptor_group_member),
    .descriptor_drop         (descriptor_drop),
    .verdict_valid           (verdict_valid),
    .verdict_descriptor      (verdict_descriptor),
    .verdict_pass            (verdict_pass),
    .verdict_group           (verdict_group),
    .release_free_valid      (release_free_valid),
    .release_free_ring       (release_free_ring),
    .release_free_rows       (release_free_rows),
    .release_descriptor_free (release_descriptor_free),
    .release_descriptor_ring (release_descriptor_ring),
    .release_descriptor_index (release_descriptor_index),
    .release_read_valid      (release_read_valid),
    .release_read_row        (release_read_row),
    .release_read_data       (release_read_data),
    .plain_query_row         (plain_query_row),
    .plain_query_result      (plain_query_result),
    .pc_write_position       (pc_write_position),
    .np_write_position       (np_write_position),
    .ingress_busy            (ingress_busy),
    .fab_valid               (fab_valid),
    .fab_data                (fab_data),
    .fab_sop                 (fab_sop),
    .fab_eop                 (fab_eop),
    .fab_ready               (fab_ready),
    .fab_np_ready            (fab_np_ready),
    .fab_abort               (fab_abort),
    .crd_valid               (crd_valid),
    .crd_type                (crd_type),
    .crd_data                (crd_data),
    .crd_ready               (crd_ready),
    .engine_empty            (engine_empty)
  );

`ifndef SYNTHESIS
  // Descriptor generations
  // Each free of a descriptor index starts a new generation of it. A verdict
  // carries the generation that its descriptor had when the MAC reached the
  // verdict context (or when a forced failure was raised), and the release
  // must never apply it to a later generation of the same index. The two
  // rings free out of arrival order, so the release names the freed index.
  int unsigned descriptor_generation [64];
  int unsigned context_generation [6];
  int unsigned verdict_generation;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n[RESET_RELEASE]) begin
      for (int index = 0; index < 64; index++) begin
        descriptor_generation[index] <= descriptor_generation[index] + 1;
      end
    end else if (release_descriptor_free) begin
      descriptor_generation[release_descriptor_index] <= descriptor_generation[release_descriptor_index] + 1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (u_verdict.write_valid && u_verdict.write_mac) begin
      context_generation[u_verdict.write_index] <= descriptor_generation[u_verdict.write_descriptor];
    end
    if (u_verdict.emit_force) begin
      verdict_generation <= descriptor_generation[force_descriptor];
    end else if (u_verdict.emit_fast || u_verdict.emit_scan) begin
      verdict_generation <= context_generation[u_verdict.compare_index];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst_n[RESET_RELEASE] && verdict_valid && u_release.verdict_target_waiting) begin
      assert (descriptor_generation[verdict_descriptor] == verdict_generation)
        else $error("ide_rx: verdict for descriptor %0d applied to generation %0d, computed for %0d",
                    verdict_descriptor, descriptor_generation[verdict_descriptor], verdict_generation);
    end
  end

  initial begin
    for (int index = 0; index < 64; index++) begin
      descriptor_generation[index] = 0;
    end
  end
`endif

  // Outputs that no unit reads
  logic unused;

  assign unused = ^{key_slot_ready_pulse, control_irq_enable, hash_value[127:96], verdict_busy};

endmodule
