// Unit testbench for ide_ghash
`timescale 1ns / 1ps

module ide_ghash_tb;

  logic         clk;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [1:0]   in_accumulator = 2'd0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic [127:0] in_block = '0;
  logic [127:0] in_hash_key = '0;
  logic         out_valid;
  logic [1:0]   out_accumulator;
  logic [127:0] out_hash;

  ide_ghash dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_accumulator  (in_accumulator),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_block        (in_block),
    .in_hash_key     (in_hash_key),
    .out_valid       (out_valid),
    .out_accumulator (out_accumulator),
    .out_hash        (out_hash)
  );

  int cycle;

  initial begin
    clk = 1'b0;
    cycle = 0;
    forever begin
      #0.5;
      clk = 1'b1;
      cycle++;
      #0.5;
      clk = 1'b0;
    end
  end

  initial begin
    #1ms;
    $display("UNIT FAIL: watchdog expired at cycle %0d", cycle);
    $fatal(1);
  end

  // Reference model
  // Blocks are held here as SP 800-38D strings (byte 0 in bits 127:120),
  // so the multiply below is Algorithm 1 of that standard as written.
  function automatic logic [127:0] swap_bytes(input logic [127:0] value);
    logic [127:0] result;
    for (int i = 0; i < 16; i++) begin
      result[8*i +: 8] = value[8*(15-i) +: 8];
    end
    return result;
  endfunction

  function automatic logic [127:0] gcm_multiply(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] z;
    logic [127:0] v;
    z = '0;
    v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127-i]) begin
        z = z ^ v;
      end
      if (v[0]) begin
        v = (v >> 1) ^ {8'he1, 120'b0};
      end else begin
        v = v >> 1;
      end
    end
    return z;
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  logic [127:0] model_state [3];
  logic [127:0] model_key [3];
  int           remaining [3];
  logic [127:0] last_result [3];

  typedef struct packed {
    int           cycle;
    logic [1:0]   accumulator;
    logic [127:0] hash;
  } result_entry;

  result_entry expected [$];

  int errors = 0;
  int results_checked = 0;
  int blocks_accepted = 0;
  bit previous_accepted = 1'b0;
  logic [1:0] previous_accumulator = 2'd0;
  bit checking = 1'b1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Output check
  // Called at the falling edge, where the registered outputs of the last
  // rising edge are stable.
  task automatic check_outputs();
    if (!checking) begin
      return;
    end
    if (expected.size() > 0 && expected[0].cycle == cycle) begin
      if (!out_valid) begin
        fail($sformatf("missing result for accumulator %0d", expected[0].accumulator));
      end else if (out_accumulator != expected[0].accumulator) begin
        fail($sformatf("result for accumulator %0d, expected %0d", out_accumulator, expected[0].accumulator));
      end else if (swap_bytes(out_hash) != expected[0].hash) begin
        fail($sformatf("accumulator %0d hash %032h, expected %032h", out_accumulator, swap_bytes(out_hash), expected[0].hash));
      end else begin
        results_checked++;
        last_result[out_accumulator] = swap_bytes(out_hash);
      end
      void'(expected.pop_front());
    end else if (out_valid) begin
      fail($sformatf("unexpected result on accumulator %0d", out_accumulator));
    end
  endtask

  // One clock cycle
  // Inputs change at the falling edge. Blocks and keys are given as
  // SP 800-38D strings and packed for the DUT here. The task leaves in
  // accepted whether the DUT takes the block at the next rising edge.
  bit accepted;

  task automatic step(input bit valid, input logic [1:0] accumulator, input bit first, input bit last,
                      input logic [127:0] block, input logic [127:0] key);
    bit ready_expected;

    check_outputs();

    in_valid = valid;
    in_accumulator = accumulator;
    in_first = first;
    in_last = last;
    in_block = swap_bytes(block);
    in_hash_key = swap_bytes(key);
    #0.1;

    ready_expected = !(previous_accepted && previous_accumulator == accumulator);
    if (checking && in_ready != ready_expected) begin
      fail($sformatf("in_ready %0b for accumulator %0d, expected %0b", in_ready, accumulator, ready_expected));
    end

    accepted = valid && in_ready;
    if (accepted) begin
      blocks_accepted++;
      if (first) begin
        model_key[accumulator] = key;
        model_state[accumulator] = '0;
      end
      model_state[accumulator] = gcm_multiply(model_state[accumulator] ^ block, model_key[accumulator]);
      if (last) begin
        expected.push_back('{cycle: cycle + 2, accumulator: accumulator, hash: model_state[accumulator]});
      end
    end
    previous_accepted = accepted;
    previous_accumulator = accumulator;

    @(negedge clk);
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      step(1'b0, 2'(i % 3), 1'b0, 1'b0, random_block(), random_block());
    end
  endtask

  // Results in flight are dropped by a reset, so checking pauses and the
  // queue is cleared. Any result seen afterwards is reported as unexpected.
  task automatic reset(input int cycles);
    checking = 1'b0;
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
    expected.delete();
    previous_accepted = 1'b0;
    checking = 1'b1;
    for (int index = 0; index < 3; index++) begin
      remaining[index] = 0;
    end
  endtask

  // Random traffic
  // Each accumulator runs invocations of 1 to 6 blocks with a fresh key.
  // The accumulator is either uniform or one that the model says is ready,
  // which keeps the pipeline close to one block per cycle.
  task automatic random_traffic(input int cycles, input int valid_percent);
    bit valid;
    bit first;
    bit last;
    logic [1:0] accumulator;
    for (int i = 0; i < cycles; i++) begin
      valid = $urandom_range(99) < valid_percent;
      accumulator = 2'($urandom_range(2));
      if ($urandom_range(1) == 1 && previous_accepted && accumulator == previous_accumulator) begin
        accumulator = 2'((int'(accumulator) + $urandom_range(1, 2)) % 3);
      end
      if (!valid && $urandom_range(9) == 0) begin
        accumulator = 2'd3;
      end
      first = 1'b0;
      if (valid && remaining[accumulator] == 0) begin
        first = 1'b1;
        remaining[accumulator] = $urandom_range(1, 6);
      end
      last = valid && remaining[accumulator] == 1;
      if (!valid) begin
        first = 1'($urandom_range(1));
        last = 1'($urandom_range(1));
      end
      step(valid, accumulator, first, last, random_block(), random_block());
      if (accepted) begin
        remaining[accumulator]--;
      end else if (valid && first) begin
        remaining[accumulator] = 0;
      end
    end
  endtask

  // Published vectors
  // H, the GHASH input blocks and GHASH(H, A, C) of Test Cases 2 and 4 in
  // Appendix B of "The Galois/Counter Mode of Operation (GCM)" (McGrew and
  // Viega, revised submission). The last block of each is the length block.
  localparam logic [127:0] CASE2_KEY = 128'h66e94bd4ef8a2c3b884cfa59ca342b2e;
  localparam logic [127:0] CASE2_HASH = 128'hf38cbb1ad69223dcc3457ae5b6b0f885;
  localparam logic [127:0] CASE2_BLOCKS [2] = '{
    128'h0388dace60b6a392f328c2b971b2fe78,
    128'h00000000000000000000000000000080
  };

  localparam logic [127:0] CASE4_KEY = 128'hb83b533708bf535d0aa6e52980d53b78;
  localparam logic [127:0] CASE4_HASH = 128'h698e57f70e6ecc7fd9463b7260a9ae5f;
  localparam logic [127:0] CASE4_BLOCKS [7] = '{
    128'hfeedfacedeadbeeffeedfacedeadbeef,
    128'habaddad2000000000000000000000000,
    128'h42831ec2217774244b7221b784d0d49c,
    128'he3aa212f2c02a4e035c17e2329aca12e,
    128'h21d514b25466931c7d8f6a5aac84aa05,
    128'h1ba30b396a0aac973d58e09100000000,
    128'h00000000000000a000000000000001e0
  };

  task automatic check_model();
    logic [127:0] hash;
    hash = '0;
    for (int i = 0; i < 2; i++) begin
      hash = gcm_multiply(hash ^ CASE2_BLOCKS[i], CASE2_KEY);
    end
    if (hash != CASE2_HASH) begin
      fail($sformatf("reference model gives %032h for Test Case 2", hash));
    end
    hash = '0;
    for (int i = 0; i < 7; i++) begin
      hash = gcm_multiply(hash ^ CASE4_BLOCKS[i], CASE4_KEY);
    end
    if (hash != CASE4_HASH) begin
      fail($sformatf("reference model gives %032h for Test Case 4", hash));
    end
  endtask

  // Test Case 4 on accumulator 2 and Test Case 2 on accumulator 1,
  // interleaved cycle by cycle so both run at full rate.
  task automatic published_cases();
    int case2_index = 0;
    int case4_index = 0;
    last_result[1] = '0;
    last_result[2] = '0;
    while (case4_index < 7) begin
      step(1'b1, 2'd2, case4_index == 0, case4_index == 6, CASE4_BLOCKS[case4_index], CASE4_KEY);
      if (!accepted) begin
        fail("Test Case 4 block not accepted");
      end
      case4_index++;
      if (case2_index < 2) begin
        step(1'b1, 2'd1, case2_index == 0, case2_index == 1, CASE2_BLOCKS[case2_index], CASE2_KEY);
        if (!accepted) begin
          fail("Test Case 2 block not accepted");
        end
        case2_index++;
      end else begin
        idle(1);
      end
    end
    idle(3);
    if (last_result[1] != CASE2_HASH) begin
      fail($sformatf("Test Case 2 GHASH %032h, expected %032h", last_result[1], CASE2_HASH));
    end
    if (last_result[2] != CASE4_HASH) begin
      fail($sformatf("Test Case 4 GHASH %032h, expected %032h", last_result[2], CASE4_HASH));
    end
    $display("Test Case 2 GHASH %032h, Test Case 4 GHASH %032h", last_result[1], last_result[2]);
  endtask

  // Round robin over all three accumulators, one block every cycle
  task automatic round_robin(input int cycles);
    int accepted_before;
    logic [1:0] accumulator;
    accepted_before = blocks_accepted;
    for (int i = 0; i < cycles; i++) begin
      accumulator = 2'(i % 3);
      step(1'b1, accumulator, remaining[accumulator] == 0, remaining[accumulator] == 1, random_block(), random_block());
      if (remaining[accumulator] == 0) begin
        remaining[accumulator] = 4;
      end
      remaining[accumulator]--;
    end
    if (blocks_accepted - accepted_before != cycles) begin
      fail($sformatf("round robin accepted %0d of %0d blocks", blocks_accepted - accepted_before, cycles));
    end
  endtask

  // One accumulator offered a block every cycle takes every second one
  task automatic single_accumulator(input int cycles);
    int accepted_before;
    accepted_before = blocks_accepted;
    for (int i = 0; i < cycles; i++) begin
      step(1'b1, 2'd0, remaining[0] == 0, remaining[0] == 1, random_block(), random_block());
      if (accepted) begin
        if (remaining[0] == 0) begin
          remaining[0] = 5;
        end
        remaining[0]--;
      end
    end
    if (blocks_accepted - accepted_before != cycles / 2) begin
      fail($sformatf("single accumulator accepted %0d of %0d offers", blocks_accepted - accepted_before, cycles));
    end
  endtask

  int seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    @(negedge clk);
    reset(4);
    check_model();

    published_cases();
    idle(2);

    round_robin(300);
    idle(3);
    single_accumulator(100);
    idle(3);

    random_traffic(5000, 50);
    random_traffic(20000, 95);
    idle(4);

    // Reset with results in flight, then make sure nothing comes out
    random_traffic(40, 100);
    reset(3);
    idle(4);
    random_traffic(2000, 80);
    idle(4);

    if (expected.size() != 0) begin
      fail($sformatf("%0d results never arrived", expected.size()));
    end

    $display("ide_ghash_tb: %0d blocks, %0d results checked, %0d errors", blocks_accepted, results_checked, errors);
    if (errors == 0 && results_checked > 1000) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $fatal(1);
    end
  end

endmodule
