// One step of the AES-256 key expansion, done alongside each round
module ide_aes_key_step (
  input  logic [3:0]   round,
  input  logic [255:0] key_in,
  output logic [255:0] key_out
);

  logic [31:0] last_word;
  logic [31:0] substituted;
  logic [31:0] rotated;
  logic [31:0] temp;
  logic [7:0]  rcon;
  logic [31:0] chain [4];

  // SubWord
  assign last_word = key_in[255:224];

  for (genvar i = 0; i < 4; i++) begin : g_sub_word
    ide_aes_sbox u_sbox (
      .in_byte  (last_word[8*i +: 8]),
      .out_byte (substituted[8*i +: 8])
    );
  end

  // An odd round makes the next even round key, which needs RotWord and Rcon.
  // SubWord works bytewise, so we rotate after the S-boxes and keep the mux off their inputs.
  assign rotated = {substituted[7:0], substituted[31:8]};
  assign temp = round[0] ? rotated : substituted;
  assign rcon = round[0] ? (8'h01 << round[3:1]) : 8'h00;

  // Running XOR of the older words, built beside the S-boxes so that temp only adds one XOR
  assign chain[0] = key_in[31:0] ^ {24'h000000, rcon};
  assign chain[1] = chain[0] ^ key_in[63:32];
  assign chain[2] = chain[1] ^ key_in[95:64];
  assign chain[3] = chain[2] ^ key_in[127:96];

  // Shift in the new round key
  assign key_out[127:0] = key_in[255:128];

  for (genvar word = 0; word < 4; word++) begin : g_new_word
    assign key_out[128 + 32*word +: 32] = chain[word] ^ temp;
  end

endmodule
