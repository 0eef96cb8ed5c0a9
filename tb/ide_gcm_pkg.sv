// AES-256 and GCM reference for the ide_rx testbenches
`timescale 1ns/1ps

package ide_gcm_pkg;

  // Blocks and keys are packed by byte: byte i sits at bits [8i+7:8i].
  typedef logic [127:0] block_t;
  typedef logic [255:0] key_t;
  typedef logic [14:0][127:0] round_keys_t;
  typedef logic [7:0] byte_queue_t [$];

  typedef struct {
    round_keys_t round_keys;
    block_t hash_key;
    block_t j0;
    block_t accumulator;
    int unsigned block_index;
    longint unsigned header_bytes;
    longint unsigned payload_bytes;
  } gcm_state_t;

  localparam logic [7:0] SBOX [0:255] = '{
    8'h63, 8'h7c, 8'h77, 8'h7b, 8'hf2, 8'h6b, 8'h6f, 8'hc5, 8'h30, 8'h01, 8'h67, 8'h2b, 8'hfe, 8'hd7, 8'hab, 8'h76,
    8'hca, 8'h82, 8'hc9, 8'h7d, 8'hfa, 8'h59, 8'h47, 8'hf0, 8'had, 8'hd4, 8'ha2, 8'haf, 8'h9c, 8'ha4, 8'h72, 8'hc0,
    8'hb7, 8'hfd, 8'h93, 8'h26, 8'h36, 8'h3f, 8'hf7, 8'hcc, 8'h34, 8'ha5, 8'he5, 8'hf1, 8'h71, 8'hd8, 8'h31, 8'h15,
    8'h04, 8'hc7, 8'h23, 8'hc3, 8'h18, 8'h96, 8'h05, 8'h9a, 8'h07, 8'h12, 8'h80, 8'he2, 8'heb, 8'h27, 8'hb2, 8'h75,
    8'h09, 8'h83, 8'h2c, 8'h1a, 8'h1b, 8'h6e, 8'h5a, 8'ha0, 8'h52, 8'h3b, 8'hd6, 8'hb3, 8'h29, 8'he3, 8'h2f, 8'h84,
    8'h53, 8'hd1, 8'h00, 8'hed, 8'h20, 8'hfc, 8'hb1, 8'h5b, 8'h6a, 8'hcb, 8'hbe, 8'h39, 8'h4a, 8'h4c, 8'h58, 8'hcf,
    8'hd0, 8'hef, 8'haa, 8'hfb, 8'h43, 8'h4d, 8'h33, 8'h85, 8'h45, 8'hf9, 8'h02, 8'h7f, 8'h50, 8'h3c, 8'h9f, 8'ha8,
    8'h51, 8'ha3, 8'h40, 8'h8f, 8'h92, 8'h9d, 8'h38, 8'hf5, 8'hbc, 8'hb6, 8'hda, 8'h21, 8'h10, 8'hff, 8'hf3, 8'hd2,
    8'hcd, 8'h0c, 8'h13, 8'hec, 8'h5f, 8'h97, 8'h44, 8'h17, 8'hc4, 8'ha7, 8'h7e, 8'h3d, 8'h64, 8'h5d, 8'h19, 8'h73,
    8'h60, 8'h81, 8'h4f, 8'hdc, 8'h22, 8'h2a, 8'h90, 8'h88, 8'h46, 8'hee, 8'hb8, 8'h14, 8'hde, 8'h5e, 8'h0b, 8'hdb,
    8'he0, 8'h32, 8'h3a, 8'h0a, 8'h49, 8'h06, 8'h24, 8'h5c, 8'hc2, 8'hd3, 8'hac, 8'h62, 8'h91, 8'h95, 8'he4, 8'h79,
    8'he7, 8'hc8, 8'h37, 8'h6d, 8'h8d, 8'hd5, 8'h4e, 8'ha9, 8'h6c, 8'h56, 8'hf4, 8'hea, 8'h65, 8'h7a, 8'hae, 8'h08,
    8'hba, 8'h78, 8'h25, 8'h2e, 8'h1c, 8'ha6, 8'hb4, 8'hc6, 8'he8, 8'hdd, 8'h74, 8'h1f, 8'h4b, 8'hbd, 8'h8b, 8'h8a,
    8'h70, 8'h3e, 8'hb5, 8'h66, 8'h48, 8'h03, 8'hf6, 8'h0e, 8'h61, 8'h35, 8'h57, 8'hb9, 8'h86, 8'hc1, 8'h1d, 8'h9e,
    8'he1, 8'hf8, 8'h98, 8'h11, 8'h69, 8'hd9, 8'h8e, 8'h94, 8'h9b, 8'h1e, 8'h87, 8'he9, 8'hce, 8'h55, 8'h28, 8'hdf,
    8'h8c, 8'ha1, 8'h89, 8'h0d, 8'hbf, 8'he6, 8'h42, 8'h68, 8'h41, 8'h99, 8'h2d, 8'h0f, 8'hb0, 8'h54, 8'hbb, 8'h16
  };

  // AES primitives
  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] sub_word(input logic [31:0] word);
    logic [31:0] result;
    for (int i = 0; i < 4; i++)
      result[8*i +: 8] = SBOX[word[8*i +: 8]];
    return result;
  endfunction

  // The no_inline_task pragmas keep these functions out of line. Inlined, they
  // make the generated C++ of the bench hundreds of megabytes long.
  function automatic round_keys_t expand_key(input key_t key);
    /* verilator no_inline_task */
    logic [31:0] words [60];
    logic [31:0] temp;
    logic [7:0] rcon;
    round_keys_t round_keys;

    for (int i = 0; i < 8; i++)
      words[i] = key[32*i +: 32];

    rcon = 8'h01;
    for (int i = 8; i < 60; i++) begin
      temp = words[i-1];
      if (i % 8 == 0) begin
        // RotWord moves byte 0 to the top with this packing
        temp = sub_word({temp[7:0], temp[31:8]}) ^ {24'h0, rcon};
        rcon = xtime(rcon);
      end
      else if (i % 8 == 4) begin
        temp = sub_word(temp);
      end
      words[i] = words[i-8] ^ temp;
    end

    for (int r = 0; r < 15; r++)
      round_keys[r] = {words[4*r+3], words[4*r+2], words[4*r+1], words[4*r]};
    return round_keys;
  endfunction

  function automatic block_t encrypt_block(input round_keys_t round_keys, input block_t plain);
    /* verilator no_inline_task */
    logic [7:0] state [16];
    logic [7:0] shifted [16];
    logic [7:0] a0, a1, a2, a3;
    block_t result;

    for (int b = 0; b < 16; b++)
      state[b] = plain[8*b +: 8] ^ round_keys[0][8*b +: 8];

    for (int round = 1; round <= 14; round++) begin
      // SubBytes and ShiftRows, byte index = row + 4 * column
      for (int row = 0; row < 4; row++)
        for (int column = 0; column < 4; column++)
          shifted[row + 4*column] = SBOX[state[row + 4*((column + row) % 4)]];

      // MixColumns
      if (round != 14) begin
        for (int column = 0; column < 4; column++) begin
          a0 = shifted[4*column];
          a1 = shifted[4*column+1];
          a2 = shifted[4*column+2];
          a3 = shifted[4*column+3];
          shifted[4*column]   = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
          shifted[4*column+1] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
          shifted[4*column+2] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
          shifted[4*column+3] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
        end
      end

      // AddRoundKey
      for (int b = 0; b < 16; b++)
        state[b] = shifted[b] ^ round_keys[round][8*b +: 8];
    end

    for (int b = 0; b < 16; b++)
      result[8*b +: 8] = state[b];
    return result;
  endfunction

  function automatic block_t aes256_encrypt(input key_t key, input block_t plain);
    return encrypt_block(expand_key(key), plain);
  endfunction

  // GHASH
  function automatic block_t byte_reverse(input block_t value);
    block_t result;
    for (int i = 0; i < 16; i++)
      result[8*i +: 8] = value[8*(15-i) +: 8];
    return result;
  endfunction

  // With bytes reversed, the first bit of the block (bit 7 of byte 0) is bit 127.
  function automatic block_t ghash_multiply(input block_t x, input block_t y);
    /* verilator no_inline_task */
    block_t x_ordered;
    block_t v;
    block_t z;

    x_ordered = byte_reverse(x);
    v = byte_reverse(y);
    z = '0;
    for (int i = 0; i < 128; i++) begin
      if (x_ordered[127-i])
        z ^= v;
      if (v[0])
        v = (v >> 1) ^ {8'he1, 120'h0};
      else
        v = v >> 1;
    end
    return byte_reverse(z);
  endfunction

  // Counter blocks
  function automatic block_t make_j0(input logic [31:0] iv_fixed, input logic [63:0] invocation);
    block_t j0;
    for (int i = 0; i < 4; i++)
      j0[8*i +: 8] = iv_fixed[31-8*i -: 8];
    for (int i = 0; i < 8; i++)
      j0[32+8*i +: 8] = invocation[63-8*i -: 8];
    j0[127:96] = 32'h0100_0000;
    return j0;
  endfunction

  // The last four bytes of J0 form a big-endian 32-bit counter.
  function automatic block_t counter_block(input block_t j0, input int unsigned increment);
    logic [31:0] count;
    block_t result;

    count = {j0[103:96], j0[111:104], j0[119:112], j0[127:120]} + increment;
    result = j0;
    result[127:96] = {count[7:0], count[15:8], count[23:16], count[31:24]};
    return result;
  endfunction

  // GCM invocation
  function automatic void gcm_start(ref gcm_state_t state, input key_t key, input block_t j0);
    /* verilator no_inline_task */
    state.round_keys = expand_key(key);
    state.hash_key = encrypt_block(state.round_keys, '0);
    state.j0 = j0;
    state.accumulator = '0;
    state.block_index = 0;
    state.header_bytes = 0;
    state.payload_bytes = 0;
  endfunction

  function automatic void gcm_absorb(ref gcm_state_t state, input block_t value);
    /* verilator no_inline_task */
    state.accumulator = ghash_multiply(state.accumulator ^ value, state.hash_key);
  endfunction

  function automatic void gcm_add_header(ref gcm_state_t state, ref byte_queue_t header);
    /* verilator no_inline_task */
    block_t chunk;
    for (int start = 0; start < header.size(); start += 16) begin
      chunk = '0;
      for (int i = 0; i < 16 && start + i < header.size(); i++)
        chunk[8*i +: 8] = header[start+i];
      gcm_absorb(state, chunk);
    end
    state.header_bytes += header.size();
  endfunction

  // Counter-mode pass over one payload. GHASH always takes the ciphertext side.
  function automatic void gcm_payload(ref gcm_state_t state, ref byte_queue_t data_in,
                                      ref byte_queue_t data_out, input bit encrypt);
    /* verilator no_inline_task */
    block_t keystream;
    block_t cipher;
    logic [7:0] value;

    data_out.delete();
    for (int start = 0; start < data_in.size(); start += 16) begin
      state.block_index++;
      keystream = encrypt_block(state.round_keys, counter_block(state.j0, state.block_index));
      cipher = '0;
      for (int i = 0; i < 16 && start + i < data_in.size(); i++) begin
        value = data_in[start+i] ^ keystream[8*i +: 8];
        data_out.push_back(value);
        cipher[8*i +: 8] = encrypt ? value : data_in[start+i];
      end
      gcm_absorb(state, cipher);
    end
    state.payload_bytes += data_in.size();
  endfunction

  function automatic block_t gcm_tag(ref gcm_state_t state);
    /* verilator no_inline_task */
    logic [63:0] header_bits;
    logic [63:0] payload_bits;
    block_t lengths;

    header_bits = state.header_bytes * 8;
    payload_bits = state.payload_bytes * 8;
    for (int i = 0; i < 8; i++) begin
      lengths[8*i +: 8] = header_bits[63-8*i -: 8];
      lengths[64+8*i +: 8] = payload_bits[63-8*i -: 8];
    end
    gcm_absorb(state, lengths);
    return state.accumulator ^ encrypt_block(state.round_keys, state.j0);
  endfunction

  // Hex text to bytes, first byte first
  function automatic void hex_to_bytes(input string text, ref byte_queue_t data);
    logic [7:0] value;
    int digit;
    data.delete();
    for (int i = 0; i + 1 < text.len(); i += 2) begin
      value = '0;
      for (int k = 0; k < 2; k++) begin
        digit = text.getc(i + k);
        if (digit >= "a")
          value = {value[3:0], 4'(digit - "a" + 10)};
        else if (digit >= "A")
          value = {value[3:0], 4'(digit - "A" + 10)};
        else
          value = {value[3:0], 4'(digit - "0")};
      end
      data.push_back(value);
    end
  endfunction

  function automatic block_t bytes_to_block(ref byte_queue_t data, input int start);
    block_t result;
    result = '0;
    for (int i = 0; i < 16 && start + i < data.size(); i++)
      result[8*i +: 8] = data[start+i];
    return result;
  endfunction

  // Known answers from "The Galois/Counter Mode of Operation (GCM)",
  // McGrew and Viega, Appendix B, test cases 13 to 16 (96-bit IV).
  function automatic int gcm_known_answer(input string key_hex, input string iv_hex,
                                          input string plain_hex, input string aad_hex,
                                          input string cipher_hex, input string tag_hex);
    /* verilator no_inline_task */
    byte_queue_t key_bytes;
    byte_queue_t iv_bytes;
    byte_queue_t plain;
    byte_queue_t aad;
    byte_queue_t expected_cipher;
    byte_queue_t expected_tag;
    byte_queue_t cipher;
    gcm_state_t state;
    key_t key;
    block_t j0;
    block_t tag;
    int mismatches;

    hex_to_bytes(key_hex, key_bytes);
    hex_to_bytes(iv_hex, iv_bytes);
    hex_to_bytes(plain_hex, plain);
    hex_to_bytes(aad_hex, aad);
    hex_to_bytes(cipher_hex, expected_cipher);
    hex_to_bytes(tag_hex, expected_tag);

    for (int i = 0; i < 32; i++)
      key[8*i +: 8] = key_bytes[i];
    j0 = '0;
    for (int i = 0; i < 12; i++)
      j0[8*i +: 8] = iv_bytes[i];
    j0[127:120] = 8'h01;

    gcm_start(state, key, j0);
    gcm_add_header(state, aad);
    gcm_payload(state, plain, cipher, 1'b1);
    tag = gcm_tag(state);

    mismatches = 0;
    if (cipher != expected_cipher)
      mismatches++;
    for (int i = 0; i < 16; i++)
      if (tag[8*i +: 8] != expected_tag[i])
        mismatches++;
    return mismatches;
  endfunction

  function automatic int gcm_self_test();
    int failures;
    failures = 0;
    failures += gcm_known_answer({64{"0"}}, {24{"0"}}, "", "", "",
                                 "530f8afbc74536b9a963b4f1c4cb738b");
    failures += gcm_known_answer({64{"0"}}, {24{"0"}}, {32{"0"}}, "",
                                 "cea7403d4d606b6e074ec5d3baf39d18",
                                 "d0d1c8a799996bf0265b98b5d48ab919");
    failures += gcm_known_answer(
      "feffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308",
      "cafebabefacedbaddecaf888",
      {"d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72",
       "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255"},
      "",
      {"522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa",
       "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662898015ad"},
      "b094dac5d93471bdec1a502270e3cc6c");
    failures += gcm_known_answer(
      "feffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308",
      "cafebabefacedbaddecaf888",
      {"d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72",
       "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b39"},
      "feedfacedeadbeeffeedfacedeadbeefabaddad2",
      {"522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa",
       "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662"},
      "76fc6ece0f4e1768cddf8853bb2d551b");
    return failures;
  endfunction

endpackage
