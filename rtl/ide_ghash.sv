// GHASH engine with three accumulators sharing one two-stage multiplier.
//
// A block accepted in one cycle is multiplied in the next and lands in its
// accumulator at the end of that cycle, so the same accumulator can take its
// next block two cycles later while the others fill the gap. A first block
// starts from zero and loads the accumulator's own H. When a last block has
// landed, out_valid is asserted for one cycle with the accumulator value.
module ide_ghash (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_accumulator,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [127:0] in_block,
  input  logic [127:0] in_hash_key,
  output logic         out_valid,
  output logic [1:0]   out_accumulator,
  output logic [127:0] out_hash
);

  // The first GCM bit (coefficient of x^0) is bit 7 of byte 0, so mirroring
  // each byte gives polynomial order. The mapping is its own inverse.
  function automatic logic [127:0] mirror_bytes(input logic [127:0] value);
    logic [127:0] result;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        result[8*byte_index+bit_index] = value[8*byte_index+7-bit_index];
      end
    end
    return result;
  endfunction

  logic [2:0][127:0] state;
  logic [2:0][127:0] hash_key;

  logic         stage_valid;
  logic [1:0]   stage_accumulator;
  logic         stage_last;
  logic [127:0] product;

  // Input handshake
  logic accepted;

  assign in_ready = !(stage_valid && stage_accumulator == in_accumulator);
  assign accepted = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst_n && in_valid) begin
      assert (in_accumulator != 2'd3);
    end
  end

  // Operand select
  // The selects are decoded once and applied as AND-OR so the wide mux is
  // one gate level behind the decode. A first block selects no state.
  logic [2:0]   select;
  logic [2:0]   select_state;
  logic [127:0] selected_state;
  logic [127:0] selected_key;
  logic [127:0] operand;
  logic [127:0] key;

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      select[index] = in_accumulator == 2'(index);
      select_state[index] = select[index] && !in_first;
    end
  end

  assign selected_state = ({128{select_state[0]}} & state[0]) | ({128{select_state[1]}} & state[1]) | ({128{select_state[2]}} & state[2]);
  assign selected_key = ({128{select[0]}} & hash_key[0]) | ({128{select[1]}} & hash_key[1]) | ({128{select[2]}} & hash_key[2]);
  assign operand = selected_state ^ mirror_bytes(in_block);
  assign key = in_first ? mirror_bytes(in_hash_key) : selected_key;

  // Multiplier
  ide_ghash_multiply multiply (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (accepted),
    .in_operand  (operand),
    .in_key      (key),
    .out_valid   (stage_valid),
    .out_product (product)
  );

  always_ff @(posedge clk) begin
    if (accepted) begin
      stage_accumulator <= in_accumulator;
      stage_last <= in_last;
    end
  end

  // Key registers
  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (accepted && in_first && in_accumulator == 2'(index)) begin
        hash_key[index] <= mirror_bytes(in_hash_key);
      end
    end
  end

  // Accumulators
  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (stage_valid && stage_accumulator == 2'(index)) begin
        state[index] <= product;
      end
    end
  end

  // Result
  // out_hash reads the accumulator through a mux instead of a copy
  // register. The value holds for the result cycle because a new block
  // for the same accumulator lands one cycle later at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid && stage_last;
    end
  end

  always_ff @(posedge clk) begin
    out_accumulator <= stage_accumulator;
  end

  always_comb begin
    case (out_accumulator)
      2'd1: out_hash = mirror_bytes(state[1]);
      2'd2: out_hash = mirror_bytes(state[2]);
      default: out_hash = mirror_bytes(state[0]);
    endcase
  end

endmodule
