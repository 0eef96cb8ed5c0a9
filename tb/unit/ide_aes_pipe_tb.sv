// Unit testbench for ide_aes_pipe against a behavioural AES-256
module ide_aes_pipe_tb #(
  parameter int ROUND_UNITS = 2
);

  localparam int TAG_WIDTH = 16;
  localparam int LATENCY = 14;
  localparam int WINDOWS = 20;
  localparam int BURST_BLOCKS = ROUND_UNITS * (WINDOWS + 2);
  localparam int GAP_BLOCKS = 600;

  logic                 free_clk = 1'b0;
  logic                 gate_enable;
  logic                 clk;
  logic                 rst_n;
  logic                 in_valid;
  logic                 in_ready;
  logic [255:0]         in_key;
  logic [127:0]         in_block;
  logic [TAG_WIDTH-1:0] in_tag;
  logic                 out_valid;
  logic [127:0]         out_block;
  logic [TAG_WIDTH-1:0] out_tag;
  logic                 busy;

  int errors = 0;
  int cycle = 0;
  int accepted = 0;
  int delivered = 0;
  int discarded = 0;
  logic [127:0] first_output;
  logic first_seen = 1'b0;

  logic [127:0]         expected_block [$];
  logic [TAG_WIDTH-1:0] expected_tag   [$];
  int                   expected_cycle [$];
  int                   accept_cycles  [$];
  logic                 record_accepts = 1'b0;

  logic [7:0] model_sbox [256];

  // Clock and clock gate
  // The DUT clock is gated with busy | in_valid | !rst_n through a latch, as in ide_rx,
  // so any reliance on idle cycles shows up here.
  always #5 free_clk = ~free_clk;

  always_latch begin
    if (!free_clk) begin
      gate_enable = busy || in_valid || !rst_n;
    end
  end

  assign clk = free_clk && gate_enable;

  ide_aes_pipe #(
    .ROUND_UNITS (ROUND_UNITS),
    .TAG_WIDTH   (TAG_WIDTH)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_key    (in_key),
    .in_block  (in_block),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_block (out_block),
    .out_tag   (out_tag),
    .busy      (busy)
  );

  // Behavioural AES-256
  function automatic logic [7:0] times_two(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product = 8'h00;
    logic [7:0] power = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product ^= power;
      end
      power = times_two(power);
    end
    return product;
  endfunction

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  task automatic build_model_sbox();
    for (int value = 0; value < 256; value++) begin
      logic [7:0] inverse = 8'h00;
      for (int candidate = 1; candidate < 256; candidate++) begin
        if (gf_multiply(8'(value), 8'(candidate)) == 8'h01) begin
          inverse = 8'(candidate);
        end
      end
      model_sbox[value] = inverse ^ rotate_left(inverse, 1) ^ rotate_left(inverse, 2)
                        ^ rotate_left(inverse, 3) ^ rotate_left(inverse, 4) ^ 8'h63;
    end
  endtask

  function automatic logic [127:0] model_encrypt(input logic [255:0] key, input logic [127:0] plaintext);
    logic [7:0] w [60][4];
    logic [7:0] temp [4];
    logic [7:0] first;
    logic [7:0] rcon = 8'h01;
    logic [7:0] state [4][4];
    logic [7:0] row_copy [4];
    logic [7:0] column [4];
    logic [127:0] ciphertext;

    // Key expansion
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 4; j++) begin
        w[i][j] = key[8*(4*i + j) +: 8];
      end
    end
    for (int i = 8; i < 60; i++) begin
      for (int j = 0; j < 4; j++) begin
        temp[j] = w[i-1][j];
      end
      if (i % 8 == 0) begin
        first = temp[0];
        temp[0] = model_sbox[temp[1]] ^ rcon;
        temp[1] = model_sbox[temp[2]];
        temp[2] = model_sbox[temp[3]];
        temp[3] = model_sbox[first];
        rcon = times_two(rcon);
      end else if (i % 8 == 4) begin
        for (int j = 0; j < 4; j++) begin
          temp[j] = model_sbox[temp[j]];
        end
      end
      for (int j = 0; j < 4; j++) begin
        w[i][j] = w[i-8][j] ^ temp[j];
      end
    end

    // Initial AddRoundKey
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        state[r][c] = plaintext[8*(r + 4*c) +: 8] ^ w[c][r];
      end
    end

    // Rounds
    for (int round = 1; round <= 14; round++) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          state[r][c] = model_sbox[state[r][c]];
        end
      end

      for (int r = 1; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          row_copy[c] = state[r][c];
        end
        for (int c = 0; c < 4; c++) begin
          state[r][c] = row_copy[(c + r) % 4];
        end
      end

      if (round < 14) begin
        for (int c = 0; c < 4; c++) begin
          for (int r = 0; r < 4; r++) begin
            column[r] = state[r][c];
          end
          state[0][c] = gf_multiply(8'h02, column[0]) ^ gf_multiply(8'h03, column[1]) ^ column[2] ^ column[3];
          state[1][c] = column[0] ^ gf_multiply(8'h02, column[1]) ^ gf_multiply(8'h03, column[2]) ^ column[3];
          state[2][c] = column[0] ^ column[1] ^ gf_multiply(8'h02, column[2]) ^ gf_multiply(8'h03, column[3]);
          state[3][c] = gf_multiply(8'h03, column[0]) ^ column[1] ^ column[2] ^ gf_multiply(8'h02, column[3]);
        end
      end

      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          state[r][c] ^= w[4*round + c][r];
        end
      end
    end

    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        ciphertext[8*(r + 4*c) +: 8] = state[r][c];
      end
    end
    return ciphertext;
  endfunction

  // Monitor and scoreboard
  // Sampling is on the falling edge, away from the DUT edges, so a handshake seen here is taken at the next rising edge.
  always @(negedge free_clk) begin
    cycle++;

    if (out_valid) begin
      if (expected_block.size() == 0) begin
        $display("ERROR cycle %0d: output with no block in flight", cycle);
        errors++;
      end else begin
        if (out_block !== expected_block[0] || out_tag !== expected_tag[0]) begin
          $display("ERROR cycle %0d: got %h tag %h, expected %h tag %h",
                   cycle, out_block, out_tag, expected_block[0], expected_tag[0]);
          errors++;
        end
        if (cycle - expected_cycle[0] != LATENCY + 1) begin
          $display("ERROR cycle %0d: latency %0d edges, expected %0d",
                   cycle, cycle - expected_cycle[0] - 1, LATENCY);
          errors++;
        end
        if (!first_seen) begin
          first_output = out_block;
          first_seen = 1'b1;
        end
        void'(expected_block.pop_front());
        void'(expected_tag.pop_front());
        void'(expected_cycle.pop_front());
        delivered++;
      end
    end

    if (expected_cycle.size() != 0 && expected_cycle[0] < cycle && !busy) begin
      $display("ERROR cycle %0d: busy low with a block in flight", cycle);
      errors++;
    end

    if (!rst_n) begin
      if (in_ready) begin
        $display("ERROR cycle %0d: in_ready high in reset", cycle);
        errors++;
      end
      discarded += expected_block.size();
      expected_block.delete();
      expected_tag.delete();
      expected_cycle.delete();
    end else if (in_valid && in_ready) begin
      expected_block.push_back(model_encrypt(in_key, in_block));
      expected_tag.push_back(in_tag);
      expected_cycle.push_back(cycle);
      accepted++;
      if (record_accepts) begin
        accept_cycles.push_back(cycle);
      end
    end
  end

  // Stimulus
  task automatic next_cycle();
    @(posedge free_clk);
    #1;
  endtask

  task automatic send_block(input logic [255:0] key, input logic [127:0] block, input logic [TAG_WIDTH-1:0] tag);
    in_valid = 1'b1;
    in_key = key;
    in_block = block;
    in_tag = tag;
    do begin
      @(negedge free_clk);
    end while (!in_ready);
    next_cycle();
    in_valid = 1'b0;
  endtask

  function automatic logic [255:0] random_key();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Keys are kept for a few blocks at a time, as a stream would use them
  logic [255:0] stream_key;

  task automatic send_random(input int count, input int gap_percent);
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(99) < 25) begin
        stream_key = random_key();
      end
      if ($urandom_range(99) < gap_percent) begin
        repeat ($urandom_range(99) < 85 ? $urandom_range(1, 6) : $urandom_range(10, 40)) begin
          next_cycle();
        end
      end
      send_block(stream_key, random_block(), TAG_WIDTH'($urandom));
    end
  endtask

  task automatic drain();
    int limit = 0;
    while ((expected_block.size() != 0 || busy) && limit < 200) begin
      next_cycle();
      limit++;
    end
    if (expected_block.size() != 0 || busy) begin
      $display("ERROR: ring did not drain");
      errors++;
    end
  endtask

  // Test sequence
  logic [255:0] fips_key;
  logic [127:0] fips_plaintext;
  logic [127:0] fips_ciphertext;
  int window_count;

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_key = '0;
    in_block = '0;
    in_tag = '0;
    stream_key = random_key();

    // FIPS 197, Appendix C.3, typed in byte order and packed with byte 0 in the low bits
    fips_key = {<<8{256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f}};
    fips_plaintext = {<<8{128'h00112233445566778899aabbccddeeff}};
    fips_ciphertext = {<<8{128'h8ea2b7ca516745bfeafc49904b496089}};

    build_model_sbox();
    if (model_encrypt(fips_key, fips_plaintext) !== fips_ciphertext) begin
      $display("ERROR: behavioural model fails FIPS 197, Appendix C.3");
      errors++;
    end

    // Reset
    repeat (4) begin
      next_cycle();
    end
    rst_n = 1'b1;
    next_cycle();
    if (busy || out_valid || !in_ready) begin
      $display("ERROR: not idle after reset (busy %b out_valid %b in_ready %b)", busy, out_valid, in_ready);
      errors++;
    end

    // Known answer
    send_block(fips_key, fips_plaintext, 16'h00c3);
    drain();
    if (!first_seen || first_output !== fips_ciphertext) begin
      $display("ERROR: FIPS 197, Appendix C.3 gives %h", first_output);
      errors++;
    end

    // Back-to-back input and throughput
    record_accepts = 1'b1;
    send_random(BURST_BLOCKS, 0);
    record_accepts = 1'b0;
    for (int window = 0; window < WINDOWS; window++) begin
      window_count = 0;
      foreach (accept_cycles[i]) begin
        if (accept_cycles[i] >= accept_cycles[0] + window * LATENCY
            && accept_cycles[i] < accept_cycles[0] + (window + 1) * LATENCY) begin
          window_count++;
        end
      end
      if (window_count != ROUND_UNITS) begin
        $display("ERROR: %0d blocks taken in 14-cycle window %0d, expected %0d", window_count, window, ROUND_UNITS);
        errors++;
      end
    end
    drain();

    // Random gaps, long enough at times for the ring to empty and the clock to stop
    send_random(GAP_BLOCKS, 40);
    drain();

    // Reset with blocks in flight
    send_random(2 * ROUND_UNITS, 0);
    repeat (5) begin
      next_cycle();
    end
    rst_n = 1'b0;
    repeat (3) begin
      next_cycle();
    end
    rst_n = 1'b1;
    next_cycle();
    if (busy || out_valid) begin
      $display("ERROR: ring not cleared by reset");
      errors++;
    end
    if (discarded == 0) begin
      $display("ERROR: reset test had no block in flight");
      errors++;
    end

    send_random(100, 20);
    drain();

    // Idle after the last block, so the clock gate must be closed
    repeat (3) begin
      next_cycle();
    end
    if (gate_enable) begin
      $display("ERROR: clock still enabled when idle");
      errors++;
    end

    $display("ROUND_UNITS %0d: %0d blocks taken, %0d checked, %0d discarded by reset, %0d cycles",
             ROUND_UNITS, accepted, delivered, discarded, cycle);
    if (errors == 0 && delivered + discarded == accepted && delivered > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("UNIT FAIL: watchdog timeout at cycle %0d", cycle);
    $finish;
  end

endmodule
