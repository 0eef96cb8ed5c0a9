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
    .key_slot_busy       (key_slot_busy),
    .key_slot_take       (key_slot_take),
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
    if (request != request_last) assume (request_age >= 2'd2);
  end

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
        if (result_tag[pipe][2:0] < 3'd6 && result_tag[pipe][12:9] == key_slot_generation[result_tag[pipe][2:0]]) begin
          assert (hash_state[result_tag[pipe][2:0]] == 2'd1);
        end
      end
    end
  end

endmodule

bind ide_prefetch prefetch_hash_check u_prefetch_hash_check (.*);
