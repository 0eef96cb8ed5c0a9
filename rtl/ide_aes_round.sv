// One full AES round plus the key expansion step that makes the next round key
module ide_aes_round (
  input  logic [3:0]   round,
  input  logic [127:0] state_in,
  input  logic [255:0] key_in,
  output logic [127:0] state_out,
  output logic [127:0] final_out,
  output logic [255:0] key_out
);

  logic [127:0] substituted;
  logic [127:0] shifted;
  logic [127:0] mixed;
  logic [127:0] round_key;

  function automatic logic [7:0] times_two(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (8'h1b & {8{value[7]}});
  endfunction

  // SubBytes
  for (genvar i = 0; i < 16; i++) begin : g_sub_bytes
    ide_aes_sbox u_sbox (
      .in_byte  (state_in[8*i +: 8]),
      .out_byte (substituted[8*i +: 8])
    );
  end

  // ShiftRows
  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar column = 0; column < 4; column++) begin : g_column
      assign shifted[8*(row + 4*column) +: 8] = substituted[8*(row + 4*((column + row) % 4)) +: 8];
    end
  end

  // MixColumns
  for (genvar column = 0; column < 4; column++) begin : g_mix
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;

    assign a0 = shifted[32*column +: 8];
    assign a1 = shifted[32*column + 8 +: 8];
    assign a2 = shifted[32*column + 16 +: 8];
    assign a3 = shifted[32*column + 24 +: 8];

    assign mixed[32*column +: 8] = times_two(a0) ^ times_two(a1) ^ a1 ^ a2 ^ a3;
    assign mixed[32*column + 8 +: 8] = a0 ^ times_two(a1) ^ times_two(a2) ^ a2 ^ a3;
    assign mixed[32*column + 16 +: 8] = a0 ^ a1 ^ times_two(a2) ^ times_two(a3) ^ a3;
    assign mixed[32*column + 24 +: 8] = times_two(a0) ^ a0 ^ a1 ^ a2 ^ times_two(a3);
  end

  // AddRoundKey
  assign round_key = key_in[255:128];
  assign state_out = mixed ^ round_key;
  assign final_out = shifted ^ round_key;

  // Key expansion
  ide_aes_key_step u_key_step (
    .round   (round),
    .key_in  (key_in),
    .key_out (key_out)
  );

endmodule
