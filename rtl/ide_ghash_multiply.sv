// Two-stage GF(2^128) multiplier for GHASH.
//
// Stage 1 splits both operands LEVELS times (Karatsuba) and registers the
// 3^LEVELS small carry-less products. Stage 2 recombines them into the
// 255-bit product and reduces it modulo x^128 + x^7 + x^2 + x + 1, so
// out_product is combinational from the stage register and is meant to be
// captured by the caller's accumulator. Operands and result are in
// polynomial order (bit k is the coefficient of x^k).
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

  localparam int PIECES = 1 << LEVELS;
  localparam int WIDTH = 128 / PIECES;
  localparam int PRODUCTS = 3 ** LEVELS;
  localparam int PRODUCT_WIDTH = 2 * WIDTH - 1;

  // Karatsuba digit of a sub-product at one level: 0 takes the low half,
  // 1 the high half and 2 the sum of both halves.
  function automatic int digit(input int product, input int level);
    int value;
    value = product;
    for (int i = 0; i < level; i++) begin
      value = value / 3;
    end
    return value % 3;
  endfunction

  function automatic logic [PIECES-1:0] piece_mask(input int product);
    logic [PIECES-1:0] mask;
    for (int piece = 0; piece < PIECES; piece++) begin
      mask[piece] = 1'b1;
      for (int level = 0; level < LEVELS; level++) begin
        if (digit(product, level) != 2 && digit(product, level) != ((piece >> (LEVELS - 1 - level)) & 1)) begin
          mask[piece] = 1'b0;
        end
      end
    end
    return mask;
  endfunction

  // A sub-product lands at one or two offsets per level (low at 0 and half,
  // high at half and 2 * half, sum at half only). Bit "level" of a choice
  // picks between the two, and choices that would place a sum twice are
  // dropped from the mask.
  function automatic logic [PIECES-1:0] choice_mask(input int product);
    logic [PIECES-1:0] mask;
    for (int choice = 0; choice < PIECES; choice++) begin
      mask[choice] = 1'b1;
      for (int level = 0; level < LEVELS; level++) begin
        if (digit(product, level) == 2 && ((choice >> level) & 1) == 1) begin
          mask[choice] = 1'b0;
        end
      end
    end
    return mask;
  endfunction

  function automatic int offset(input int product, input int choice);
    int result;
    int half;
    result = 0;
    for (int level = 0; level < LEVELS; level++) begin
      half = 64 >> level;
      if (digit(product, level) == 1) begin
        result = result + half + ((choice >> level) & 1) * half;
      end else if (digit(product, level) == 0) begin
        result = result + ((choice >> level) & 1) * half;
      end else begin
        result = result + half;
      end
    end
    return result;
  endfunction

  logic [254:0] placed [PRODUCTS];

  for (genvar product = 0; product < PRODUCTS; product++) begin : gen_product
    localparam logic [PIECES-1:0] PIECES_USED = piece_mask(product);
    localparam logic [PIECES-1:0] CHOICES_USED = choice_mask(product);

    // Stage 1 operand pieces
    logic [WIDTH-1:0] operand_piece;
    logic [WIDTH-1:0] key_piece;

    always_comb begin
      operand_piece = '0;
      key_piece = '0;
      for (int piece = 0; piece < PIECES; piece++) begin
        if (PIECES_USED[piece]) begin
          operand_piece = operand_piece ^ in_operand[piece*WIDTH +: WIDTH];
          key_piece = key_piece ^ in_key[piece*WIDTH +: WIDTH];
        end
      end
    end

    // Stage 1 carry-less product
    // Bit k is the parity of the operand against the key reversed and
    // shifted by k. Writing it as one reduction lets synthesis start from
    // a balanced tree instead of a chain.
    logic [3*WIDTH-1:0] key_reversed;
    logic [PRODUCT_WIDTH-1:0] partial_next;
    logic [PRODUCT_WIDTH-1:0] partial;

    always_comb begin
      key_reversed = '0;
      for (int i = 0; i < WIDTH; i++) begin
        key_reversed[2*WIDTH-1-i] = key_piece[i];
      end
    end

    always_comb begin
      for (int bit_index = 0; bit_index < PRODUCT_WIDTH; bit_index++) begin
        partial_next[bit_index] = ^(operand_piece & key_reversed[2*WIDTH-1-bit_index +: WIDTH]);
      end
    end

    // Stage register
    // Loaded every cycle without an enable because out_valid alone says
    // whether the products mean anything.
    always_ff @(posedge clk) begin
      partial <= partial_next;
    end

    // Stage 2 placement
    always_comb begin
      placed[product] = '0;
      for (int choice = 0; choice < PIECES; choice++) begin
        if (CHOICES_USED[choice]) begin
          placed[product] = placed[product] ^ (255'(partial) << offset(product, choice));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Stage 2 recombination
  logic [254:0] wide;

  always_comb begin
    wide = '0;
    for (int product = 0; product < PRODUCTS; product++) begin
      wide = wide ^ placed[product];
    end
  end

  // Stage 2 reduction
  // The first fold of the 127 high bits spills into bits 128 to 133, so
  // those six bits are folded a second time.
  logic [133:0] high;
  logic [133:0] folded;
  logic [12:0] spill;

  assign high = {7'b0, wide[254:128]};
  assign folded = high ^ (high << 1) ^ (high << 2) ^ (high << 7);
  assign spill = {7'b0, folded[133:128]} ^ ({7'b0, folded[133:128]} << 1) ^ ({7'b0, folded[133:128]} << 2) ^ ({7'b0, folded[133:128]} << 7);
  assign out_product = wide[127:0] ^ folded[127:0] ^ {115'b0, spill};

endmodule
