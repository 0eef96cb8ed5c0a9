// AES requests of both pipelines, taken in the order prefetch, block 1 for a group opener on its way,
// urgent blocks of late TLPs, the next group member's block 0, and payload jobs. A request is chosen
// for a pipeline whose holding register is free, its counter block is built over the next two
// cycles, and it waits in the holding register until the pipeline takes it. A lazy prefetch request
// waits while its pipeline is busy and blocks that a TLP needs are waiting, and any other block 1
// refill comes after all of them.
// A block that can end up in the buffer's keystream FIFO of its pipeline is only chosen while that
// FIFO has an entry left over after the blocks already on their way to it.
module ide_dispatch_issue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         prefetch_valid,
  input  logic         prefetch_pipe,
  input  logic         prefetch_lazy,
  input  logic         prefetch_zero,
  input  logic [2:0]   prefetch_slot,
  input  logic [7:0]   prefetch_counter_low,
  input  logic [7:0]   prefetch_block_counter,
  input  logic [15:0]  prefetch_tag,
  input  logic         prefetch_keystream,
  output logic         prefetch_ready,
  output logic [1:0]   prefetch_pipe_free,
  input  logic         prefetch_mask_waiting,

  input  logic         block1_valid,
  input  logic         block1_pipe,
  input  logic         block1_lazy,
  input  logic         block1_urgent,
  input  logic [2:0]   block1_slot,
  input  logic [7:0]   block1_counter_low,
  input  logic [15:0]  block1_tag,
  output logic         block1_ready,

  input  logic         urgent_valid,
  input  logic [2:0]   urgent_slot,
  input  logic [7:0]   urgent_counter_low,
  input  logic [7:0]   urgent_block_counter,
  input  logic [15:0]  urgent_tag,
  input  logic         urgent_keystream,
  output logic         urgent_ready,

  input  logic         group_valid,
  input  logic [2:0]   group_slot,
  input  logic [7:0]   group_counter_low,
  input  logic [7:0]   group_block_counter,
  input  logic [15:0]  group_tag,
  output logic         group_ready,
  output logic         group_pipe,

  input  logic [1:0]   job_valid,
  input  logic [2:0]   job_slot [2],
  input  logic [7:0]   job_counter_low [2],
  input  logic [7:0]   job_block_counter [2],
  input  logic [15:0]  job_tag [2],
  output logic [1:0]   job_ready,
  input  logic [6:0]   job_queued [2],

  input  logic [255:0] key_slot_key [6],
  input  logic [31:0]  key_slot_iv_fixed [6],
  input  logic [63:0]  key_slot_invocation [6],

  output logic [1:0]   aes_in_valid,
  input  logic [1:0]   aes_in_ready,
  input  logic [1:0]   aes_busy,
  output logic [255:0] aes_in_key,
  output logic [127:0] aes_in_block [2],
  output logic [15:0]  aes_in_tag [2],

  input  logic [1:0]   keystream_done,
  input  logic [1:0]   keystream_sent,
  input  logic [1:0][2:0] keystream_free,

  output logic [5:0]   slot_mask
);

  // Free holding registers, and pipelines with a keystream entry to spare
  logic [1:0] reserved;
  logic [1:0] available;
  logic [1:0] space;
  logic [1:0] spare;
  logic       free_pipe;
  logic       spare_pipe;

  assign available = ~reserved;
  assign prefetch_pipe_free = available;
  assign spare = available & space;
  assign free_pipe = (available == 2'b11) ? (job_queued[1] < job_queued[0]) : available[1];
  assign spare_pipe = (spare == 2'b11) ? (job_queued[1] < job_queued[0]) : spare[1];

  wire urgent_pipe_found = urgent_keystream ? spare != 2'b00 : available != 2'b00;

  // The dispatch tracks group blocks by pipeline
  assign group_pipe = spare_pipe;

  // A lazy block 0 refill gives way only to blocks that a TLP already needs, including a mask that
  // a TLP has claimed from the prefetch. It must not wait for an idle pipeline, because the rings
  // are never empty at line rate and the slot's next TLP with payload would find its block 0
  // missing. The waiting requests are taken from a register, a cycle late, to keep the job and
  // urgent queues off the prefetch handshake.
  logic blocks_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_waiting <= 1'b0;
    end else begin
      blocks_waiting <= urgent_valid || group_valid || job_valid != 2'b00 || prefetch_mask_waiting;
    end
  end

  wire prefetch_deferred = prefetch_lazy && aes_busy[prefetch_pipe] && blocks_waiting;

  // A lazy block 1 refill also waits for QUIET cycles without a request of any other kind. Taking
  // every free place in the ring instead delays the refills of a stream of one-beat posted writes
  // that follows, which leaves the AES too little spare time to catch up.
  localparam int QUIET = 16;

  logic [4:0] quiet;
  wire        requests_now = prefetch_valid || urgent_valid || group_valid || job_valid != 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n || requests_now) begin
      quiet <= 5'd0;
    end else if (quiet != 5'(QUIET)) begin
      quiet <= quiet + 5'd1;
    end
  end

  wire block1_free = !block1_lazy || (!requests_now && quiet == 5'(QUIET));

  // Choice
  logic        choose_valid;
  logic        choose_pipe;
  logic        choose_zero;
  logic [2:0]  choose_slot;
  logic [7:0]  choose_low;
  logic [7:0]  choose_counter;
  logic [15:0] choose_tag;
  logic        choose_keystream;

  always_comb begin
    prefetch_ready = 1'b0;
    block1_ready = 1'b0;
    urgent_ready = 1'b0;
    group_ready = 1'b0;
    job_ready = 2'b00;
    choose_valid = 1'b0;
    choose_pipe = free_pipe;
    choose_zero = 1'b0;
    choose_slot = prefetch_slot;
    choose_low = prefetch_counter_low;
    choose_counter = prefetch_block_counter;
    choose_tag = prefetch_tag;
    choose_keystream = 1'b1;
    if (available[prefetch_pipe] && prefetch_valid && !prefetch_deferred
        && (space[prefetch_pipe] || !prefetch_keystream)) begin
      prefetch_ready = 1'b1;
      choose_valid = 1'b1;
      choose_pipe = prefetch_pipe;
      choose_zero = prefetch_zero;
      choose_keystream = prefetch_keystream;
    end else if (spare[block1_pipe] && block1_valid && block1_urgent) begin
      block1_ready = 1'b1;
      choose_valid = 1'b1;
      choose_pipe = block1_pipe;
      choose_slot = block1_slot;
      choose_low = block1_counter_low;
      choose_counter = 8'd3;
      choose_tag = block1_tag;
    end else if (urgent_pipe_found && urgent_valid) begin
      urgent_ready = 1'b1;
      choose_valid = 1'b1;
      choose_pipe = urgent_keystream ? spare_pipe : free_pipe;
      choose_slot = urgent_slot;
      choose_low = urgent_counter_low;
      choose_counter = urgent_block_counter;
      choose_tag = urgent_tag;
      choose_keystream = urgent_keystream;
    end else if (spare != 2'b00 && group_valid) begin
      group_ready = 1'b1;
      choose_valid = 1'b1;
      choose_pipe = spare_pipe;
      choose_slot = group_slot;
      choose_low = group_counter_low;
      choose_counter = group_block_counter;
      choose_tag = group_tag;
    end else if (spare[0] && job_valid[0]) begin
      job_ready[0] = 1'b1;
      choose_valid = 1'b1;
      choose_pipe = 1'b0;
      choose_slot = job_slot[0];
      choose_low = job_counter_low[0];
      choose_counter = job_block_counter[0];
      choose_tag = job_tag[0];
    end else if (spare[1] && job_valid[1]) begin
      job_ready[1] = 1'b1;
      choose_valid = 1'b1;
      choose_pipe = 1'b1;
      choose_slot = job_slot[1];
      choose_low = job_counter_low[1];
      choose_counter = job_block_counter[1];
      choose_tag = job_tag[1];
    end else if (spare[block1_pipe] && block1_valid && block1_free) begin
      block1_ready = 1'b1;
      choose_valid = 1'b1;
      choose_pipe = block1_pipe;
      choose_slot = block1_slot;
      choose_low = block1_counter_low;
      choose_counter = 8'd3;
      choose_tag = block1_tag;
    end
  end

  // Chosen request
  logic        chosen_valid;
  logic        chosen_pipe;
  logic        chosen_zero;
  logic [2:0]  chosen_slot;
  logic [7:0]  chosen_low;
  logic [7:0]  chosen_counter;
  logic [15:0] chosen_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= choose_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (choose_valid) begin
      chosen_pipe <= choose_pipe;
      chosen_zero <= choose_zero;
      chosen_slot <= choose_slot;
      chosen_low <= choose_low;
      chosen_counter <= choose_counter;
      chosen_tag <= choose_tag;
    end
  end

  // Requests carry only the low byte of their invocation counter. The full value is the nearest
  // one to the slot's counter, which has moved on by a few TLPs at most, so the upper bits are
  // stepped by one in the next cycle when the low byte has wrapped.
  function automatic logic behind_current(input logic [7:0] low, input logic [7:0] current_low);
    logic [7:0] delta;
    delta = low - current_low;
    return delta >= 8'd128;
  endfunction

  // Bit i toggles when every lower bit equals the direction, found with a log-depth prefix so
  // that the 56 bits fit in the cycle.
  function automatic logic [55:0] step(input logic [55:0] value, input logic up);
    logic [55:0] run;
    for (int i = 0; i < 56; i++) begin
      run[i] = value[i] == up;
    end
    for (int distance = 1; distance < 56; distance = distance * 2) begin
      for (int i = 55; i >= distance; i--) begin
        run[i] = run[i] & run[i-distance];
      end
    end
    return value ^ {run[54:0], 1'b1};
  endfunction

  logic [63:0]  current;
  logic         delta_negative;

  assign current = key_slot_invocation[chosen_slot];
  assign delta_negative = behind_current(chosen_low, current[7:0]);

  logic        staged_valid;
  logic        staged_pipe;
  logic        staged_zero;
  logic [2:0]  staged_slot;
  logic [7:0]  staged_low;
  logic [7:0]  staged_counter;
  logic [15:0] staged_tag;
  logic [55:0] staged_high;
  logic        staged_up;
  logic        staged_down;
  logic [31:0] staged_iv;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= chosen_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chosen_valid) begin
      staged_pipe <= chosen_pipe;
      staged_zero <= chosen_zero;
      staged_slot <= chosen_slot;
      staged_low <= chosen_low;
      staged_counter <= chosen_counter;
      staged_tag <= chosen_tag;
      staged_high <= current[63:8];
      staged_up <= !delta_negative && chosen_low < current[7:0];
      staged_down <= delta_negative && chosen_low > current[7:0];
      staged_iv <= key_slot_iv_fixed[chosen_slot];
    end
  end

  logic [63:0]  invocation;
  logic [127:0] counter_block;

  assign invocation[7:0] = staged_low;
  assign invocation[63:8] = (staged_up || staged_down) ? step(staged_high, staged_up) : staged_high;

  always_comb begin
    counter_block = '0;
    if (!staged_zero) begin
      for (int i = 0; i < 4; i++) begin
        counter_block[8*i +: 8] = staged_iv[8*(3-i) +: 8];
      end
      for (int i = 0; i < 8; i++) begin
        counter_block[32+8*i +: 8] = invocation[8*(7-i) +: 8];
      end
      counter_block[127:120] = staged_counter;
    end
  end

  // Holding registers
  logic [1:0]   holding_valid;
  logic [2:0]   holding_slot [2];
  logic [1:0]   accepted;

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_holding
    wire load = staged_valid && staged_pipe == 1'(pipe);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        holding_valid[pipe] <= 1'b0;
        reserved[pipe] <= 1'b0;
      end else begin
        holding_valid[pipe] <= load || (holding_valid[pipe] && !accepted[pipe]);
        reserved[pipe] <= (choose_valid && choose_pipe == 1'(pipe)) || (chosen_valid && chosen_pipe == 1'(pipe))
                          || load || (holding_valid[pipe] && !accepted[pipe]);
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        aes_in_block[pipe] <= counter_block;
        aes_in_tag[pipe] <= staged_tag;
        holding_slot[pipe] <= staged_slot;
      end
    end
  end

  // Both pipelines share one key multiplexer, so two entries with different keys in one cycle take
  // turns.
  logic [1:0] offer;
  logic       turn;
  logic       key_pipe;

  assign offer = holding_valid & aes_in_ready;

  always_comb begin
    accepted = offer;
    key_pipe = offer[1] && !offer[0];
    if (offer == 2'b11 && holding_slot[0] != holding_slot[1]) begin
      accepted = turn ? 2'b10 : 2'b01;
      key_pipe = turn;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (offer == 2'b11 && holding_slot[0] != holding_slot[1]) begin
      turn <= !turn;
    end
  end

  assign aes_in_valid = accepted;

  // Keystream reservations
  // A reservation counts from the choice until the block leaves the ring. The buffer's free count
  // covers what it has taken, and the block in the dispatch output register is counted on its
  // own. The space flag is registered and ignores the pops and releases of the cycle, so it may
  // refuse a cycle early but never lets a FIFO overflow.
  logic [2:0] outstanding [2];

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_space
    wire reserve = choose_valid && choose_pipe == 1'(pipe) && choose_keystream;

    // Both outcomes are prepared, so the late choice only drives the final multiplexers.
    logic [2:0] remaining;
    logic [2:0] committed;
    logic       room_now;
    logic       room_after;

    assign remaining = outstanding[pipe] - 3'(keystream_done[pipe]);
    assign committed = outstanding[pipe] + 3'(keystream_sent[pipe]);
    assign room_now = committed < keystream_free[pipe];
    assign room_after = committed + 3'd1 < keystream_free[pipe];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[pipe] <= 3'd0;
        space[pipe] <= 1'b0;
      end else begin
        outstanding[pipe] <= reserve ? remaining + 3'd1 : remaining;
        space[pipe] <= reserve ? room_after : room_now;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(keystream_done[pipe] && outstanding[pipe] == 3'd0))
          else $error("ide_dispatch_issue: keystream block %0d without a reservation", pipe);
        assert (!(reserve && !space[pipe]))
          else $error("ide_dispatch_issue: keystream reservation %0d without space", pipe);
      end
    end
  end
  assign aes_in_key = key_slot_key[holding_slot[key_pipe]];

  // Slots with requests on the way
  always_comb begin
    slot_mask = '0;
    if (chosen_valid) begin
      slot_mask[chosen_slot] = 1'b1;
    end
    if (staged_valid) begin
      slot_mask[staged_slot] = 1'b1;
    end
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (holding_valid[pipe]) begin
        slot_mask[holding_slot[pipe]] = 1'b1;
      end
    end
  end

endmodule
