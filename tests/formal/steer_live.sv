// Steering and the dispatch's per-context TLP state, under the link rules
module steer_live (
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
  input  logic         crd_ready
);

  logic [1:0] rst_n;

  ide_reset_sync #(
    .COPIES (2)
  ) u_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_core_n),
    .test_mode  (1'b0),
    .rst_n      (rst_n)
  );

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

  ide_steer u_steer (
    .clk                  (clk),
    .rst_n                (rst_n[0]),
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

  // Every other dispatch input is left open and made free in each cycle.
  ide_dispatch u_dispatch (
    .clk                  (clk),
    .rst_n                (rst_n[1]),
    .next_valid           (next_valid),
    .next_context         (next_context),
    .next_head            (next_head),
    .next_data            (next_data),
    .next_mac             (next_mac),
    .next_mismatch        (next_mismatch),
    .next_prefix          (next_prefix),
    .next_header0_valid   (next_header0_valid),
    .next_header0         (next_header0),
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
    .steer_busy           (steer_busy),
    .length_header_bytes  (length_header_bytes),
    .length_payload_bytes (length_payload_bytes)
  );

  // Link rules
  // link_open is the link layer's own view: a TLP has started and not ended.
  logic       link_open;
  logic [2:0] link_quiet;
  logic       crd_ready_last;
  logic       core_reset_seen;

  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_ff @(posedge clk) begin
    link_quiet <= link_valid ? 3'd0 : (link_quiet == 3'd7 ? 3'd7 : link_quiet + 3'd1);
    crd_ready_last <= crd_ready;
    if (!crd_ready) begin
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

`ifndef DROP_MARKER_RULES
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
`endif

    // nothing is sent while crd_ready is 0, which it is during a core reset and only then
    if (link_valid) assume (crd_ready);
    if (!rst_core_n) assume (!crd_ready);
    if (crd_ready_last && !crd_ready) assume (!rst_core_n);
  end

  always_comb begin
    cover (link_valid && link_open && link_start[0] && link_end[1]);
    cover (link_valid && link_start[1] && !link_end[1]);
  end

endmodule

module steer_live_check (
  input logic       clk,
  input logic       rst_n,
  input logic       item_valid,
  input logic       item_context,
  input logic       item_head,
  input logic       item_data,
  input logic       item_last,
  input logic [1:0] tlp_live,
  input logic       row_pending
);

  // A header that also ends its TLP reads item_kept only through the flush,
  // which a pending row would need. PDR needs 19 minutes for that second
  // check, so it is left out of the regular run.
  always_comb begin
    if (rst_n && item_valid && !item_head && (item_data || item_last)) begin
      assert (tlp_live[item_context]);
    end
`ifdef HEADER_ROW_CHECK
    if (rst_n && item_valid && item_head) begin
      assert (!row_pending);
    end
`endif
  end

  // Reachability
  always_comb begin
    if (rst_n) begin
      cover (item_valid && item_data && !item_context);
      cover (item_valid && item_data && item_context);
      cover (item_valid && !item_head && item_last && !item_context);
      cover (item_valid && item_head && item_last && item_context);
    end
  end

endmodule

bind ide_dispatch steer_live_check u_steer_live_check (.*);
