// AES-256 encryption for the counter-mode keystream. ROUND_UNITS round units form a ring, and each
// unit writes a slot register that holds a block with its 256-bit key state and round number, so the
// round keys are expanded on the fly and blocks under different keys can share the ring. A new block,
// already XORed with the first half of its key, is loaded into a slot that would otherwise be empty at
// the next edge, and a block goes to the output register from the unit that does its 14th round. Every
// block therefore takes exactly 14 cycles and blocks leave in the order they came in.
module ide_aes_pipe #(
  parameter int ROUND_UNITS = 2,
  parameter int TAG_WIDTH   = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [255:0]         in_key,
  input  logic [127:0]         in_block,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [127:0]         out_block,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 busy
);

  localparam logic [3:0] LAST_ROUND = 4'd14;

  // Slot registers, one after each unit
  logic [ROUND_UNITS-1:0] slot_valid;
  logic [3:0]             slot_round [ROUND_UNITS];
  logic [127:0]           slot_block [ROUND_UNITS];
  logic [255:0]           slot_key   [ROUND_UNITS];
  logic [TAG_WIDTH-1:0]   slot_tag   [ROUND_UNITS];

  // Unit outputs
  logic [ROUND_UNITS-1:0] unit_last;
  logic [127:0]           unit_state [ROUND_UNITS];
  logic [127:0]           unit_final [ROUND_UNITS];
  logic [255:0]           unit_key   [ROUND_UNITS];
  logic [TAG_WIDTH-1:0]   unit_tag   [ROUND_UNITS];

  logic [ROUND_UNITS-1:0] slot_free;
  logic [ROUND_UNITS-1:0] slot_enter;
  logic [127:0]           finished_block;
  logic [TAG_WIDTH-1:0]   finished_tag;

  // Round units
  for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_unit
    localparam int PREVIOUS = (unit + ROUND_UNITS - 1) % ROUND_UNITS;

    ide_aes_round u_round (
      .round     (slot_round[PREVIOUS]),
      .state_in  (slot_block[PREVIOUS]),
      .key_in    (slot_key[PREVIOUS]),
      .state_out (unit_state[unit]),
      .final_out (unit_final[unit]),
      .key_out   (unit_key[unit])
    );

    assign unit_tag[unit] = slot_tag[PREVIOUS];
    assign unit_last[unit] = slot_valid[PREVIOUS] && slot_round[PREVIOUS] == LAST_ROUND;
    assign slot_free[unit] = !slot_valid[PREVIOUS] || unit_last[unit];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[unit] <= 1'b0;
      end else begin
        slot_valid[unit] <= !slot_free[unit] || slot_enter[unit];
      end
    end

    // Empty slots load whatever the unit makes, which saves a hold mux on the round path
    always_ff @(posedge clk) begin
      if (slot_enter[unit]) begin
        slot_round[unit] <= 4'd1;
        slot_block[unit] <= in_block ^ in_key[127:0];
        slot_key[unit] <= in_key;
        slot_tag[unit] <= in_tag;
      end else begin
        slot_round[unit] <= slot_round[PREVIOUS] + 4'd1;
        slot_block[unit] <= unit_state[unit];
        slot_key[unit] <= unit_key[unit];
        slot_tag[unit] <= unit_tag[unit];
      end
    end
  end

  // Entry into the lowest free slot
  assign in_ready = |slot_free;
  assign slot_enter = in_valid ? slot_free & (~slot_free + 1'b1) : '0;

  // Output register
  always_comb begin
    finished_block = unit_final[0];
    finished_tag = unit_tag[0];
    for (int unit = 1; unit < ROUND_UNITS; unit++) begin
      if (unit_last[unit]) begin
        finished_block = unit_final[unit];
        finished_tag = unit_tag[unit];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |unit_last;
    end
  end

  always_ff @(posedge clk) begin
    if (|unit_last) begin
      out_block <= finished_block;
      out_tag <= finished_tag;
    end
  end

  // out_valid is part of busy because the clock is gated with busy, and out_valid needs one more edge to drop
  assign busy = |slot_valid || out_valid;

endmodule
