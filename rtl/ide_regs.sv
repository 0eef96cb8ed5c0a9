// Register file, key store and status in clk_core. A request from
// ide_reg_port is synchronised, its fields are captured once, decoded in the
// next cycle and performed in the cycle after that. A key store write instead
// waits for a cycle in which its slot owes nothing and no header is checked,
// for up to KEY_WRITE_BOUND cycles, and is otherwise acknowledged without
// being performed. The acknowledge and read data registers follow the
// handshake alone and ignore the core reset, so an access that was
// acknowledged before a core reset still completes.
module ide_regs (
  input  logic              clk,
  input  logic              key_store_clk,
  input  logic              rst_n,

  // Register port crossing
  input  logic              request,
  input  logic              request_write,
  input  logic [7:0]        request_address,
  input  logic [31:0]       request_data,
  output logic              acknowledge,
  output logic [31:0]       acknowledge_data,
  output logic              irq_level,

  // Key slots
  output logic [5:0][255:0] key_slot_key,
  output logic [5:0][31:0]  key_slot_iv_fixed,
  output logic [5:0][63:0]  key_slot_invocation,
  output logic [5:0]        key_slot_ready,
  output logic [5:0]        key_slot_ready_pulse,
  output logic [5:0][3:0]   key_slot_generation,
  input  logic [5:0]        invocation_increment,
  input  logic [5:0]        key_slot_busy,
  input  logic [5:0]        key_slot_take,
  input  logic [5:0]        hash_key_valid,
  output logic              key_store_write_pending,

  // Control and status
  output logic              control_aggregation_enable,
  output logic              control_irq_enable,
  output logic [7:0]        stream_id,
  output logic              fail_state,
  input  logic              fail_event,
  input  logic              overflow_event,
  input  logic              engine_empty,
  input  logic              crd_ready
);

  localparam logic [31:0] IDENTIFIER = 32'h1DE0_0001;
  localparam int KEY_WRITE_BOUND = 8192;

  localparam int WORD_IV_FIXED = 8;
  localparam int WORD_INVOCATION_LOW = 9;
  localparam int WORD_INVOCATION_HIGH = 10;

  // Request synchroniser
  // It has no reset on purpose. The handshake must keep running through a
  // core reset, and the request input itself is 0 whenever the register
  // domain is in reset. Every register here that takes the core reset is
  // cleared at its first edge, so the 16-cycle minimum is set by the
  // datapath units rather than by this block.
  logic request_sync;

  ide_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Access sequence
  logic        access_start;
  logic        access_captured;
  logic        access_decoded;
  logic        access_complete;
  logic        access_done;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic        access_held;
  logic        access_refused;

  assign access_start = request_sync && !acknowledge && !access_captured && !access_decoded;

  always_ff @(posedge clk) begin
    if (!rst_n || !request_sync) begin
      access_captured <= 1'b0;
      access_decoded <= 1'b0;
    end else begin
      access_captured <= access_start;
      if (access_captured) begin
        access_decoded <= 1'b1;
      end else if (access_done) begin
        access_decoded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // The request term drops a held write once a register port reset has taken
  // the request away. The core reset is asserted between edges, so the
  // acknowledge and the write strobes take it from reset_released, which
  // changes only at an edge, and the read data flops, which have no reset,
  // load on access_complete without it.
  logic reset_released;

  always_ff @(posedge clk) begin
    reset_released <= rst_n;
  end

  assign access_complete = request_sync && access_decoded && (!access_held || access_refused);
  assign access_done = reset_released && access_complete;

  // Decode
  logic [8:0]  select_register;
  logic [5:0]  select_slot;
  logic [15:0] select_word;
  logic        select_key_store;
  logic        select_control;
  logic        select_status;
  logic        select_stream_id;
  logic        select_key_ready;
  logic        select_advertised_header;
  logic [2:0]  select_advertised_data;
  logic        select_hash_key_ready;

  always_ff @(posedge clk) begin
    if (access_captured) begin
      for (int index = 0; index < 9; index++) begin
        select_register[index] <= access_address == 8'(index);
      end
      for (int slot = 0; slot < 6; slot++) begin
        select_slot[slot] <= access_address[7:4] == 4'(4 + slot);
      end
      for (int word = 0; word < 16; word++) begin
        select_word[word] <= access_address[3:0] == 4'(word);
      end
      select_hash_key_ready <= access_address == 8'h10;
      select_key_store <= access_write && access_address >= 8'h40 && access_address < 8'hA0 && access_address[3:0] <= 4'(WORD_INVOCATION_HIGH);
    end
  end

  assign select_control = select_register[1];
  assign select_status = select_register[2];
  assign select_stream_id = select_register[3];
  assign select_key_ready = select_register[4];
  assign select_advertised_header = select_register[5];
  assign select_advertised_data = select_register[8:6];

  assign key_store_write_pending = access_decoded && select_key_store;

  // Key store writes
  // key_slot_take marks the slots that a write must not land on in this
  // cycle. Both it and key_slot_busy come from registers in the dispatch, which
  // keeps the slot decision of the current cycle off the write strobes.
  logic        key_write_blocked;
  logic        key_write_timeout;
  logic [12:0] key_write_wait;

  assign key_write_blocked = |(select_slot & (key_slot_busy | key_slot_take));
  assign access_held = select_key_store && key_write_blocked;

  // Bound on a held write
  // A write still held in its last cycle is acknowledged without being
  // performed. It has changed nothing, because it never cleared the ready bit.
  always_ff @(posedge clk) begin
    if (!rst_n || !access_decoded || !select_key_store) begin
      key_write_wait <= '0;
    end else if (!key_write_timeout) begin
      key_write_wait <= key_write_wait + 13'd1;
    end
  end

  assign key_write_timeout = key_write_wait == 13'(KEY_WRITE_BOUND - 1);
  assign access_refused = request_sync && access_decoded && select_key_store && key_write_timeout && access_held;

  // Write strobes
  logic             write_done;
  logic [5:0][10:0] write_key_store;
  logic [5:0]       write_slot;

  assign write_done = access_done && access_write && !access_refused;

  for (genvar slot = 0; slot < 6; slot++) begin : g_write
    for (genvar word = 0; word <= WORD_INVOCATION_HIGH; word++) begin : g_word
      assign write_key_store[slot][word] = write_done && select_key_store && select_slot[slot] && select_word[word];
    end
    assign write_slot[slot] = |write_key_store[slot];
  end

  // Acknowledge and read data
  // An access that completes in the edge at which a core reset is first
  // sampled is acknowledged with the value from before the reset. Otherwise
  // it runs again after the reset and loads the data anew.
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (!request_sync) begin
      acknowledge <= 1'b0;
    end else if (access_done) begin
      acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (access_complete) begin
      acknowledge_data <= access_write ? '0 : read_value;
    end
  end

  // Control and stream ID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_aggregation_enable <= 1'b0;
      control_irq_enable <= 1'b0;
      stream_id <= '0;
    end else begin
      if (write_done && select_control) begin
        control_aggregation_enable <= access_data[0];
        control_irq_enable <= access_data[1];
      end
      if (write_done && select_stream_id) begin
        stream_id <= access_data[7:0];
      end
    end
  end

  // Status
  // A failure or overflow in the cycle of a write of 1 wins over the clear.
  logic overflow;
  logic key_write_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_state <= 1'b0;
      overflow <= 1'b0;
      key_write_refused <= 1'b0;
      irq_level <= 1'b0;
    end else begin
      if (fail_event) begin
        fail_state <= 1'b1;
      end else if (write_done && select_status && access_data[0]) begin
        fail_state <= 1'b0;
      end
      if (overflow_event) begin
        overflow <= 1'b1;
      end else if (write_done && select_status && access_data[1]) begin
        overflow <= 1'b0;
      end
      if (access_refused) begin
        key_write_refused <= 1'b1;
      end else if (write_done && select_status && access_data[5]) begin
        key_write_refused <= 1'b0;
      end
      irq_level <= control_irq_enable && (fail_state || overflow);
    end
  end

  // Advertised credits
  logic [2:0][7:0]  advertised_header;
  logic [2:0][11:0] advertised_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advertised_header <= '0;
      advertised_data <= '0;
    end else begin
      if (write_done && select_advertised_header) begin
        advertised_header <= access_data[23:0];
      end
      for (int index = 0; index < 3; index++) begin
        if (write_done && select_advertised_data[index]) begin
          advertised_data[index] <= access_data[11:0];
        end
      end
    end
  end

  // Credit rules, two register stages to keep the adders short. The result
  // lags a write by two cycles, far less than a register read takes.
  logic [7:0]  np_header;
  logic [11:0] np_rows;
  logic [8:0]  pc_header;
  logic [11:0] pc_data_half;
  logic        posted_short;
  logic        credit_config_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      np_header <= '0;
      np_rows <= '0;
      pc_header <= '0;
      pc_data_half <= '0;
      posted_short <= 1'b0;
      credit_config_error <= 1'b0;
    end else begin
      np_header <= advertised_header[1];
      np_rows <= 12'(advertised_header[1]) + 12'(advertised_data[1][11:1]);
      pc_header <= 9'(advertised_header[0]) + 9'(advertised_header[2]);
      pc_data_half <= 12'((13'(advertised_data[0]) + 13'(advertised_data[2])) >> 1);
      posted_short <= control_aggregation_enable && (advertised_header[0] < 8'd8 || advertised_data[0] < 12'd128);
      credit_config_error <= np_header > 8'd16 || np_rows > 12'd64 || pc_header > 9'd48
        || 13'(pc_header) + 13'(pc_data_half) > 13'd448 || posted_short;
    end
  end

  // Key slot state
  for (genvar slot = 0; slot < 6; slot++) begin : g_slot_state
    logic mark_ready;

    assign mark_ready = write_done && select_key_ready && access_data[slot];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        key_slot_ready[slot] <= 1'b0;
        key_slot_ready_pulse[slot] <= 1'b0;
        key_slot_generation[slot] <= '0;
      end else begin
        key_slot_ready_pulse[slot] <= mark_ready && !key_slot_ready[slot];
        if (write_slot[slot]) begin
          key_slot_ready[slot] <= 1'b0;
          key_slot_generation[slot] <= key_slot_generation[slot] + 4'd1;
        end else if (mark_ready) begin
          key_slot_ready[slot] <= 1'b1;
        end
      end
    end
  end

  // Key store
  // Clocked by u_gate_keys, which must be open for a pending key store write,
  // for an invocation increment and during reset.
  for (genvar slot = 0; slot < 6; slot++) begin : g_key_store
    logic [63:0] invocation;
    logic [63:0] invocation_next;

    assign invocation = key_slot_invocation[slot];

    // The carry into each bit is the AND of all bits below it, written out
    // so that synthesis builds a tree rather than a 64-bit ripple chain.
    for (genvar position = 0; position < 64; position++) begin : g_bit
      if (position == 0) begin : g_first
        assign invocation_next[position] = !invocation[position];
      end else begin : g_rest
        assign invocation_next[position] = invocation[position] ^ (&invocation[position-1:0]);
      end
    end

    for (genvar word = 0; word < 8; word++) begin : g_key_word
      always_ff @(posedge key_store_clk) begin
        if (!rst_n) begin
          key_slot_key[slot][32*word +: 32] <= '0;
        end else if (write_key_store[slot][word]) begin
          key_slot_key[slot][32*word +: 32] <= access_data;
        end
      end
    end

    always_ff @(posedge key_store_clk) begin
      if (!rst_n) begin
        key_slot_iv_fixed[slot] <= '0;
        key_slot_invocation[slot] <= '0;
      end else begin
        if (write_key_store[slot][WORD_IV_FIXED]) begin
          key_slot_iv_fixed[slot] <= access_data;
        end
        if (write_key_store[slot][WORD_INVOCATION_LOW]) begin
          key_slot_invocation[slot][31:0] <= access_data;
        end else if (write_key_store[slot][WORD_INVOCATION_HIGH]) begin
          key_slot_invocation[slot][63:32] <= access_data;
        end else if (invocation_increment[slot]) begin
          key_slot_invocation[slot] <= invocation_next;
        end
      end
    end
  end

  // Read multiplexer
  logic [15:0][31:0] read_term;

  assign read_term[0] = {32{select_register[0]}} & IDENTIFIER;
  assign read_term[1] = {32{select_register[1]}} & {30'b0, control_irq_enable, control_aggregation_enable};
  assign read_term[2] = {32{select_register[2]}} & {26'b0, key_write_refused, crd_ready, engine_empty, credit_config_error,
                                                     overflow, fail_state};
  assign read_term[3] = {32{select_register[3]}} & {24'b0, stream_id};
  assign read_term[4] = {32{select_register[4]}} & {26'b0, key_slot_ready};
  assign read_term[5] = {32{select_register[5]}} & {8'b0, advertised_header};
  assign read_term[15] = {32{select_hash_key_ready}} & {26'b0, hash_key_valid};

  for (genvar index = 0; index < 3; index++) begin : g_read_data
    assign read_term[6 + index] = {32{select_register[6 + index]}} & {20'b0, advertised_data[index]};
  end

  for (genvar slot = 0; slot < 6; slot++) begin : g_read_slot
    assign read_term[9 + slot] = {32{select_slot[slot] && select_word[WORD_IV_FIXED]}} & key_slot_iv_fixed[slot]
      | {32{select_slot[slot] && select_word[WORD_INVOCATION_LOW]}} & key_slot_invocation[slot][31:0]
      | {32{select_slot[slot] && select_word[WORD_INVOCATION_HIGH]}} & key_slot_invocation[slot][63:32];
  end

  always_comb begin
    read_value = '0;
    for (int index = 0; index < 16; index++) begin
      read_value = read_value | read_term[index];
    end
  end

endmodule
