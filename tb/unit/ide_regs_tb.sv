// Unit testbench for ide_regs and ide_reg_port across both clocks.
module ide_regs_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_PERIOD = 1000;
  localparam int REG_HALF_PERIOD = 2000;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam logic [31:0] IDENTIFIER = 32'h1DE0_0001;
  localparam logic [7:0] READ_WRITE [6] = '{8'h01, 8'h03, 8'h05, 8'h06, 8'h07, 8'h08};
  localparam logic [7:0] UNLISTED [6] = '{8'h09, 8'h1F, 8'h3F, 8'hA0, 8'hC3, 8'hFF};

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // clk_reg starts at a random phase and every half period wanders by up to
  // 15 ps, so the two clocks slide past each other during the run.
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    #($urandom_range(1, 3999));
    forever begin
      #(REG_HALF_PERIOD + $urandom_range(0, 30) - 15);
      clk_reg = ~clk_reg;
    end
  end

  logic core_rst_n;
  logic reg_rst_n;

  ide_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .reset_in_n (rst_core_n),
    .test_mode  (1'b0),
    .rst_n      (core_rst_n)
  );

  ide_reset_sync u_reg_reset_sync (
    .clk        (clk_reg),
    .reset_in_n (rst_reg_n),
    .test_mode  (1'b0),
    .rst_n      (reg_rst_n)
  );

  // Register port pins
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  // Ingress and release side
  logic [5:0]        invocation_increment = '0;
  logic [5:0]        key_slot_busy = '0;
  logic [5:0]        key_slot_take = '0;
  logic              fail_event_random = 1'b0;
  logic              overflow_event = 1'b0;
  logic              engine_empty = 1'b1;
  logic              crd_ready = 1'b1;
  logic              collide_fail = 1'b0;
  logic              fail_event;

  logic [5:0][255:0] key_slot_key;
  logic [5:0][31:0]  key_slot_iv_fixed;
  logic [5:0][63:0]  key_slot_invocation;
  logic [5:0]        key_slot_ready;
  logic [5:0]        key_slot_ready_pulse;
  logic [5:0][3:0]   key_slot_generation;
  logic              key_store_write_pending;
  logic              control_aggregation_enable;
  logic              control_irq_enable;
  logic [7:0]        stream_id;
  logic              fail_state;

  // Crossing between the two halves
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] acknowledge_data;
  logic        irq_level;
  logic        key_store_clk;

  ide_reg_port u_reg_port (
    .clk              (clk_reg),
    .rst_n            (reg_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_irq          (reg_irq),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .irq_level        (irq_level)
  );

  ide_clock_gate u_gate_keys (
    .clk         (clk_core),
    .enable      (key_store_write_pending || |invocation_increment || !core_rst_n),
    .test_enable (1'b0),
    .gated_clk   (key_store_clk)
  );

  ide_regs u_regs (
    .clk                        (clk_core),
    .key_store_clk              (key_store_clk),
    .rst_n                      (core_rst_n),
    .request                    (request),
    .request_write              (request_write),
    .request_address            (request_address),
    .request_data               (request_data),
    .acknowledge                (acknowledge),
    .acknowledge_data           (acknowledge_data),
    .irq_level                  (irq_level),
    .key_slot_key               (key_slot_key),
    .key_slot_iv_fixed          (key_slot_iv_fixed),
    .key_slot_invocation        (key_slot_invocation),
    .key_slot_ready             (key_slot_ready),
    .key_slot_ready_pulse       (key_slot_ready_pulse),
    .key_slot_generation        (key_slot_generation),
    .invocation_increment       (invocation_increment),
    .key_slot_busy              (key_slot_busy),
    .key_slot_take              (key_slot_take),
    .key_store_write_pending    (key_store_write_pending),
    .control_aggregation_enable (control_aggregation_enable),
    .control_irq_enable         (control_irq_enable),
    .stream_id                  (stream_id),
    .fail_state                 (fail_state),
    .fail_event                 (fail_event),
    .overflow_event             (overflow_event),
    .engine_empty               (engine_empty),
    .crd_ready                  (crd_ready)
  );

  // A failure raised in exactly the cycle that a write to STATUS is performed.
  assign fail_event = fail_event_random || (collide_fail && u_regs.write_done && u_regs.select_status);

  // Error count
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors >= 20) begin
      $display("UNIT FAIL (too many errors)");
      $finish;
    end
  endfunction

  // Register model
  logic [1:0]        model_control;
  logic [7:0]        model_stream_id;
  logic [5:0]        model_ready;
  logic [5:0]        model_ready_pulse;
  logic [23:0]       model_header;
  logic [2:0][11:0]  model_data;
  logic [5:0][255:0] model_key;
  logic [5:0][31:0]  model_iv_fixed;
  logic [5:0][63:0]  model_invocation;
  logic [5:0][3:0]   model_generation;
  logic              model_fail;
  logic              model_overflow;

  function automatic void model_reset();
    model_control = '0;
    model_stream_id = '0;
    model_ready = '0;
    model_ready_pulse = '0;
    model_header = '0;
    model_data = '0;
    model_key = '0;
    model_iv_fixed = '0;
    model_invocation = '0;
    model_generation = '0;
    model_fail = 1'b0;
    model_overflow = 1'b0;
  endfunction

  function automatic logic model_credit_error();
    int header_total;
    int data_total;
    header_total = int'(model_header[7:0]) + int'(model_header[15:8]) + int'(model_header[23:16]);
    data_total = int'(model_data[0]) + int'(model_data[1]) + int'(model_data[2]);
    return header_total > 64 || 2 * header_total + data_total > 1024
      || (model_control[0] && (model_header[7:0] < 8 || model_data[0] < 128));
  endfunction

  function automatic logic is_key_store(input logic [7:0] address);
    return address >= 8'h40 && address < 8'hA0 && address[3:0] <= 4'd10;
  endfunction

  function automatic logic [31:0] model_read(input logic [7:0] address);
    int slot;
    slot = (int'(address) - 'h40) / 16;
    case (address)
      8'h00: return IDENTIFIER;
      8'h01: return {30'b0, model_control};
      8'h02: return {27'b0, crd_ready, engine_empty, model_credit_error(), model_overflow, model_fail};
      8'h03: return {24'b0, model_stream_id};
      8'h04: return {26'b0, model_ready};
      8'h05: return {8'b0, model_header};
      8'h06: return {20'b0, model_data[0]};
      8'h07: return {20'b0, model_data[1]};
      8'h08: return {20'b0, model_data[2]};
      default: begin
        if (address >= 8'h40 && address < 8'hA0) begin
          case (address[3:0])
            4'd8: return model_iv_fixed[slot];
            4'd9: return model_invocation[slot][31:0];
            4'd10: return model_invocation[slot][63:32];
            default: return '0;
          endcase
        end
        return '0;
      end
    endcase
  endfunction

  // Model update, applied at the same clk_core edge as the design
  logic        driver_active = 1'b0;
  logic        driver_write;
  logic [7:0]  driver_address;
  logic [31:0] driver_data;
  int          performed = 0;
  logic [31:0] expected_read;
  logic        abandoned = 1'b0;
  logic        performed_before_reset;

  always @(posedge clk_core) begin
    logic [5:0] written_invocation;
    int slot;

    written_invocation = '0;
    model_ready_pulse = '0;

    if (!core_rst_n) begin
      model_reset();
      if (u_regs.write_done) begin
        fail("write performed during core reset");
      end
    end else begin
      if (u_regs.access_done) begin
        performed++;
        if (!driver_active) begin
          fail("access performed with no request open");
        end else if (u_regs.access_write != driver_write || u_regs.access_address != driver_address
                     || (driver_write && u_regs.access_data != driver_data)) begin
          fail($sformatf("core performed %0d @%02h data %08h, driver issued %0d @%02h data %08h",
                         u_regs.access_write, u_regs.access_address, u_regs.access_data,
                         driver_write, driver_address, driver_data));
        end
      end

      if (u_regs.access_done && !u_regs.access_write) begin
        expected_read = model_read(u_regs.access_address);
      end

      if (u_regs.write_done) begin
        slot = (int'(u_regs.access_address) - 'h40) / 16;
        if (is_key_store(u_regs.access_address) && (key_slot_busy[slot] || key_slot_take[slot])) begin
          fail($sformatf("key store write to slot %0d performed while busy %b take %b",
                         slot, key_slot_busy[slot], key_slot_take[slot]));
        end
        case (u_regs.access_address)
          8'h01: model_control = u_regs.access_data[1:0];
          8'h02: begin
            if (u_regs.access_data[0]) begin
              model_fail = 1'b0;
            end
            if (u_regs.access_data[1]) begin
              model_overflow = 1'b0;
            end
          end
          8'h03: model_stream_id = u_regs.access_data[7:0];
          8'h04: begin
            model_ready_pulse = u_regs.access_data[5:0] & ~model_ready;
            model_ready = model_ready | u_regs.access_data[5:0];
          end
          8'h05: model_header = u_regs.access_data[23:0];
          8'h06: model_data[0] = u_regs.access_data[11:0];
          8'h07: model_data[1] = u_regs.access_data[11:0];
          8'h08: model_data[2] = u_regs.access_data[11:0];
          default: begin
            if (is_key_store(u_regs.access_address)) begin
              model_ready[slot] = 1'b0;
              model_generation[slot] = model_generation[slot] + 4'd1;
              case (u_regs.access_address[3:0])
                4'd8: model_iv_fixed[slot] = u_regs.access_data;
                4'd9: begin
                  model_invocation[slot][31:0] = u_regs.access_data;
                  written_invocation[slot] = 1'b1;
                end
                4'd10: begin
                  model_invocation[slot][63:32] = u_regs.access_data;
                  written_invocation[slot] = 1'b1;
                end
                default: model_key[slot][32*u_regs.access_address[2:0] +: 32] = u_regs.access_data;
              endcase
            end
          end
        endcase
      end

      for (int index = 0; index < 6; index++) begin
        if (invocation_increment[index] && !written_invocation[index]) begin
          model_invocation[index] = model_invocation[index] + 64'd1;
        end
      end
      if (fail_event) begin
        model_fail = 1'b1;
      end
      if (overflow_event) begin
        model_overflow = 1'b1;
      end
    end
  end

  // Output compare, every cycle once the core has been reset
  logic core_reset_seen = 1'b0;
  logic reg_reset_seen = 1'b0;

  always @(negedge clk_core) begin
    if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end
    if (core_reset_seen) begin
      if (key_slot_key !== model_key) fail("key_slot_key differs from the model");
      if (key_slot_iv_fixed !== model_iv_fixed) fail("key_slot_iv_fixed differs from the model");
      if (key_slot_invocation !== model_invocation) fail("key_slot_invocation differs from the model");
      if (key_slot_ready !== model_ready) fail($sformatf("key_slot_ready %b, model %b", key_slot_ready, model_ready));
      if (key_slot_ready_pulse !== model_ready_pulse) fail($sformatf("key_slot_ready_pulse %b, model %b", key_slot_ready_pulse, model_ready_pulse));
      if (key_slot_generation !== model_generation) fail("key_slot_generation differs from the model");
      if ({control_irq_enable, control_aggregation_enable} !== model_control) fail("CONTROL outputs differ from the model");
      if (stream_id !== model_stream_id) fail($sformatf("stream_id %02h, model %02h", stream_id, model_stream_id));
      if (fail_state !== model_fail) fail($sformatf("fail_state %b, model %b", fail_state, model_fail));
    end
  end

  // Register port reset behaviour
  logic [2:0] reg_release_edges = '0;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_reset_seen <= 1'b1;
      reg_release_edges <= '0;
    end else if (!reg_rst_n) begin
      reg_release_edges <= reg_release_edges + 3'd1;
      if (reg_release_edges >= 3'd3) begin
        fail("register domain still in reset three edges after release");
      end
    end
    #1;
    if (!reg_rst_n && (reg_ack !== 1'b0 || reg_rdata !== '0 || reg_irq !== 1'b0)) begin
      fail($sformatf("register port outputs not 0 during reset: ack %b rdata %08h irq %b", reg_ack, reg_rdata, reg_irq));
    end
  end

  logic acknowledge_before = 1'b0;
  logic core_rst_n_before = 1'b0;

  always @(posedge clk_core) begin
    if (!core_rst_n_before && !acknowledge_before && u_regs.acknowledge) begin
      fail("acknowledge rose during core reset");
    end
    acknowledge_before <= u_regs.acknowledge;
    core_rst_n_before <= core_rst_n;
  end

  // Register port driver
  // Every stimulus in this bench changes at a falling edge, so the design and
  // the checkers sample settled values at the rising edges.
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output logic completed);
    int cycles;
    completed = 1'b0;
    read_data = 'x;
    @(negedge clk_reg);
    if (abandoned && performed > 1) fail("abandoned access performed twice");
    abandoned = 1'b0;
    driver_write = write;
    driver_address = address;
    driver_data = data;
    performed = 0;
    driver_active = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    forever begin
      @(negedge clk_reg);
      // The core can still perform an abandoned access, so driver_active
      // stays set until the next access starts.
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        abandoned = 1'b1;
        return;
      end
      if (reg_ack) begin
        read_data = reg_rdata;
        break;
      end
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("no reg_ack for access to %02h", address));
        reg_req = 1'b0;
        driver_active = 1'b0;
        return;
      end
    end
    reg_req = 1'b0;
    if (performed != 1) fail($sformatf("access to %02h performed %0d times", address, performed));
    if (!write && read_data !== expected_read) begin
      fail($sformatf("read %02h returned %08h, expected %08h", address, read_data, expected_read));
    end
    forever begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        abandoned = 1'b1;
        return;
      end
      if (!reg_ack) break;
    end
    driver_active = 1'b0;
    completed = 1'b1;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic completed;
    register_access(1'b1, address, data, unused, completed);
    if (!completed) fail($sformatf("write to %02h did not complete", address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic completed;
    register_access(1'b0, address, '0, data, completed);
    if (!completed) fail($sformatf("read of %02h did not complete", address));
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("register %02h reads %08h, expected %08h", address, data, expected));
  endtask

  // Reads every listed register and a spread of unlisted ones. Each read is
  // checked against the model inside register_access.
  task automatic read_all();
    logic [31:0] data;
    for (int address = 0; address <= 8; address++) begin
      read_register(8'(address), data);
    end
    for (int slot = 0; slot < 6; slot++) begin
      for (int word = 0; word < 16; word++) begin
        if (word >= 8 || word == slot) begin
          read_register(8'('h40 + 16 * slot + word), data);
        end
      end
    end
    foreach (UNLISTED[index]) begin
      read_register(UNLISTED[index], data);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge clk_reg);
  endtask

  // Waits for the synchronised interrupt to settle, then compares it.
  task automatic check_irq();
    logic expected;
    reg_cycles(6);
    expected = model_control[1] && (model_fail || model_overflow);
    if (reg_irq !== expected) fail($sformatf("reg_irq %b, expected %b", reg_irq, expected));
  endtask

  task automatic pulse_fail();
    @(negedge clk_core);
    fail_event_random = 1'b1;
    @(negedge clk_core);
    fail_event_random = 1'b0;
  endtask

  task automatic pulse_overflow();
    @(negedge clk_core);
    overflow_event = 1'b1;
    @(negedge clk_core);
    overflow_event = 1'b0;
  endtask

  // Tests
  task automatic test_reset_values();
    check_register(8'h00, IDENTIFIER);
    check_register(8'h02, 32'h18);
    read_all();
  endtask

  task automatic test_read_write();
    logic [31:0] value;
    for (int pass = 0; pass < 3; pass++) begin
      foreach (READ_WRITE[index]) begin
        write_register(READ_WRITE[index], $urandom());
        read_register(READ_WRITE[index], value);
      end
      write_register(8'h00, $urandom());
      check_register(8'h00, IDENTIFIER);
      for (int slot = 0; slot < 6; slot++) begin
        for (int word = 0; word <= 10; word++) begin
          write_register(8'('h40 + 16 * slot + word), $urandom());
        end
      end
      read_all();
    end
    write_register(8'h01, 32'h0);
    write_register(8'h05, 32'h0);
    for (int index = 6; index <= 8; index++) begin
      write_register(8'(index), 32'h0);
    end
  endtask

  task automatic test_unlisted();
    logic [7:0] address;
    for (int count = 0; count < 40; count++) begin
      do begin
        address = 8'($urandom());
      end while (address <= 8'h08 || is_key_store(address));
      write_register(address, $urandom());
      check_register(address, 32'h0);
    end
    read_all();
  endtask

  task automatic test_key_ready();
    logic [31:0] data;
    write_register(8'h04, 32'h0000_0015);
    check_register(8'h04, 32'h15);
    write_register(8'h04, 32'hFFFF_FFC0);
    check_register(8'h04, 32'h15);
    write_register(8'h04, 32'h0000_0007);
    check_register(8'h04, 32'h17);
    for (int slot = 0; slot < 6; slot++) begin
      write_register(8'h04, 32'h3F);
      write_register(8'('h40 + 16 * slot + $urandom_range(0, 10)), $urandom());
      read_register(8'h04, data);
      if (data[slot]) fail($sformatf("slot %0d still ready after a key store write", slot));
    end
    write_register(8'h04, 32'h3F);
    for (int word = 11; word < 16; word++) begin
      write_register(8'('h40 + 16 * 2 + word), $urandom());
    end
    check_register(8'h04, 32'h3F);
  endtask

  task automatic test_status();
    write_register(8'h01, 32'h2);
    check_register(8'h02, 32'h18);
    check_irq();
    pulse_fail();
    check_register(8'h02, 32'h19);
    check_irq();
    pulse_overflow();
    check_register(8'h02, 32'h1B);
    write_register(8'h02, 32'h1);
    check_register(8'h02, 32'h1A);
    check_irq();
    write_register(8'h02, 32'h2);
    check_register(8'h02, 32'h18);
    check_irq();

    pulse_fail();
    write_register(8'h01, 32'h0);
    check_irq();
    write_register(8'h01, 32'h2);
    check_irq();
    write_register(8'h02, 32'h1C);
    check_register(8'h02, 32'h19);

    // New failure in the cycle of the clear
    collide_fail = 1'b1;
    write_register(8'h02, 32'h3);
    collide_fail = 1'b0;
    check_register(8'h02, 32'h19);
    write_register(8'h02, 32'h1);
    check_register(8'h02, 32'h18);
    check_irq();

    // EMPTY and CREDIT_READY follow their inputs
    engine_empty = 1'b0;
    crd_ready = 1'b0;
    check_register(8'h02, 32'h00);
    engine_empty = 1'b1;
    check_register(8'h02, 32'h08);
    crd_ready = 1'b1;
    write_register(8'h01, 32'h0);
  endtask

  task automatic set_credits(input int posted_header, input int nonposted_header, input int completion_header,
                             input int posted_data, input int nonposted_data, input int completion_data);
    write_register(8'h05, {8'h00, 8'(completion_header), 8'(nonposted_header), 8'(posted_header)});
    write_register(8'h06, 32'(posted_data));
    write_register(8'h07, 32'(nonposted_data));
    write_register(8'h08, 32'(completion_data));
  endtask

  task automatic expect_credit_error(input logic expected, input string rule);
    logic [31:0] data;
    read_register(8'h02, data);
    if (data[2] !== expected) fail($sformatf("CREDIT_CONFIG_ERROR %b for %s", data[2], rule));
  endtask

  task automatic test_credit_rules();
    set_credits(32, 16, 16, 512, 0, 0);
    expect_credit_error(1'b0, "64 header credits");
    set_credits(32, 17, 16, 512, 0, 0);
    expect_credit_error(1'b1, "65 header credits");
    set_credits(255, 255, 255, 0, 0, 0);
    expect_credit_error(1'b1, "765 header credits");
    set_credits(32, 16, 16, 400, 300, 196);
    expect_credit_error(1'b0, "header plus half data 512");
    set_credits(32, 16, 16, 400, 300, 197);
    expect_credit_error(1'b1, "header plus half data 512.5");
    set_credits(0, 0, 0, 4095, 4095, 4095);
    expect_credit_error(1'b1, "largest data credits");
    set_credits(0, 0, 0, 1024, 0, 0);
    expect_credit_error(1'b0, "1024 data credits alone");
    write_register(8'h01, 32'h1);
    expect_credit_error(1'b1, "aggregation with no posted credits");
    set_credits(8, 8, 8, 128, 64, 64);
    expect_credit_error(1'b0, "aggregation at the posted minimum");
    set_credits(7, 8, 8, 128, 64, 64);
    expect_credit_error(1'b1, "aggregation with 7 posted header credits");
    set_credits(8, 8, 8, 127, 64, 64);
    expect_credit_error(1'b1, "aggregation with 127 posted data credits");
    write_register(8'h01, 32'h0);
    expect_credit_error(1'b0, "7 posted header credits without aggregation");
    set_credits(0, 0, 0, 0, 0, 0);
    expect_credit_error(1'b0, "zero credits");
  endtask

  // Busy and take on a slot hold its key store writes. Reads and KEY_READY
  // writes pass, and writes to other slots pass.
  task automatic test_held_writes();
    logic [31:0] data;
    logic        done;
    for (int slot = 0; slot < 6; slot++) begin
      int other;
      other = (slot + 1) % 6;
      @(negedge clk_core);
      key_slot_busy[slot] = 1'b1;
      write_register(8'('h40 + 16 * other), $urandom());
      write_register(8'h04, 32'(1 << slot));
      read_register(8'('h48 + 16 * slot), data);
      done = 1'b0;
      fork
        begin
          write_register(8'('h40 + 16 * slot + $urandom_range(0, 10)), $urandom());
          done = 1'b1;
        end
        begin
          core_cycles(300);
          if (done) fail($sformatf("write to busy slot %0d completed", slot));
          @(negedge clk_core);
          key_slot_busy[slot] = 1'b0;
          key_slot_take[slot] = 1'b1;
          core_cycles(100);
          if (done) fail($sformatf("write to slot %0d completed while take was pulsing", slot));
          @(negedge clk_core);
          key_slot_take[slot] = 1'b0;
        end
      join
    end

    // Random busy and take on every slot while writes go on.
    fork
      begin
        for (int count = 0; count < 60; count++) begin
          write_register(8'('h40 + 16 * $urandom_range(0, 5) + $urandom_range(0, 10)), $urandom());
        end
      end
      begin
        repeat (60 * 60) begin
          @(negedge clk_core);
          key_slot_busy = 6'($urandom()) & 6'($urandom());
          key_slot_take = 6'($urandom()) & 6'($urandom()) & 6'($urandom());
        end
        @(negedge clk_core);
        key_slot_busy = '0;
        key_slot_take = '0;
      end
    join
    read_all();
  endtask

  task automatic test_invocation();
    logic [31:0] data;
    write_register(8'h49, 32'hFFFF_FFFE);
    write_register(8'h4A, 32'h0000_0001);
    repeat (3) begin
      @(negedge clk_core);
      invocation_increment = 6'b000001;
      @(negedge clk_core);
      invocation_increment = '0;
    end
    check_register(8'h49, 32'h0000_0001);
    check_register(8'h4A, 32'h0000_0002);
    write_register(8'h99, 32'hFFFF_FFFF);
    write_register(8'h9A, 32'hFFFF_FFFF);
    @(negedge clk_core);
    invocation_increment = 6'b100000;
    @(negedge clk_core);
    invocation_increment = '0;
    check_register(8'h99, 32'h0);
    check_register(8'h9A, 32'h0);

    // Random increments on every slot, also in the cycles of writes
    fork
      begin
        for (int count = 0; count < 40; count++) begin
          logic [7:0] address;
          address = 8'('h49 + 16 * $urandom_range(0, 5) + $urandom_range(0, 1));
          if ($urandom_range(0, 1) == 1) begin
            write_register(address, $urandom());
          end else begin
            read_register(address, data);
          end
        end
      end
      begin
        repeat (40 * 40) begin
          @(negedge clk_core);
          invocation_increment = 6'($urandom()) & 6'($urandom());
        end
        @(negedge clk_core);
        invocation_increment = '0;
      end
    join
    read_all();
  endtask

  // Reset sweeps
  task automatic assert_core_reset(input int cycles);
    #($urandom_range(1, CORE_PERIOD - 1));
    rst_core_n = 1'b0;
    performed_before_reset = performed > 0;
    repeat (cycles) @(posedge clk_core);
    #($urandom_range(1, CORE_PERIOD - 1));
    rst_core_n = 1'b1;
  endtask

  // While the register side is in reset, the pins toggle at random.
  task automatic assert_reg_reset(input int cycles);
    #($urandom_range(1, 2 * REG_HALF_PERIOD - 1));
    rst_reg_n = 1'b0;
    repeat (cycles) begin
      @(negedge clk_reg);
      reg_req = 1'($urandom());
      reg_write = 1'($urandom());
      reg_addr = 8'($urandom());
      reg_wdata = $urandom();
    end
    #($urandom_range(1, 2 * REG_HALF_PERIOD - 1));
    rst_reg_n = 1'b1;
    reg_req = 1'b0;
  endtask

  task automatic test_core_reset_sweep(input logic write);
    logic [31:0] data;
    logic        completed;
    logic [7:0]  old_value;
    logic [7:0]  new_value;
    for (int offset = 0; offset < 64; offset++) begin
      old_value = 8'($urandom_range(1, 255));
      new_value = ~old_value;
      write_register(8'h03, 32'(old_value));
      write_register(8'h01, 32'h3);
      fork
        register_access(write, 8'h03, 32'(new_value), data, completed);
        begin
          @(posedge reg_req);
          core_cycles(offset);
          assert_core_reset(CORE_RESET_CYCLES + (offset % 5 == 0 ? $urandom_range(0, 40) : 0));
        end
      join
      if (!completed) fail("access did not complete across a core reset");
      if (!write) begin
        if (data !== (performed_before_reset ? 32'(old_value) : 32'h0)) begin
          fail($sformatf("read across core reset at offset %0d returned %08h, performed before reset %b",
                         offset, data, performed_before_reset));
        end
      end
      register_access(1'b0, 8'h03, '0, data, completed);
      if (write && data !== 32'(performed_before_reset ? 8'h00 : new_value)) begin
        fail($sformatf("write across core reset at offset %0d left %08h, performed before reset %b",
                       offset, data, performed_before_reset));
      end
      check_register(8'h01, 32'h0);
    end
  endtask

  task automatic test_reg_reset_sweep(input logic write);
    logic [31:0] data;
    logic        completed;
    logic [7:0]  old_value;
    logic [7:0]  new_value;
    for (int offset = 0; offset < 16; offset++) begin
      for (int phase = 0; phase < 3; phase++) begin
        old_value = 8'($urandom());
        new_value = ~old_value;
        write_register(8'h03, 32'(old_value));
        fork
          register_access(write, 8'h03, 32'(new_value), data, completed);
          begin
            @(posedge reg_req);
            reg_cycles(offset);
            assert_reg_reset(REG_RESET_CYCLES + (phase == 2 ? $urandom_range(0, 8) : 0));
          end
        join
        register_access(write, 8'h03, 32'(old_value), data, completed);
        if (!completed) fail("first access after a register reset did not complete");
        check_register(8'h03, 32'(old_value));

        // A key store write cut by a register reset must not spoil the slot.
        fork
          register_access(1'b1, 8'('h48 + 16 * (offset % 6)), $urandom(), data, completed);
          begin
            @(posedge reg_req);
            reg_cycles(offset);
            assert_reg_reset(REG_RESET_CYCLES);
          end
        join
        read_register(8'('h48 + 16 * (offset % 6)), data);
      end
    end
  endtask

  task automatic test_both_resets();
    logic [31:0] data;
    logic        completed;
    for (int count = 0; count < 12; count++) begin
      write_register(8'h03, 32'h5A);
      fork
        register_access(count % 2 == 0, 8'h03, 32'hA5, data, completed);
        begin
          @(posedge reg_req);
          core_cycles($urandom_range(0, 30));
          fork
            assert_core_reset(CORE_RESET_CYCLES);
            begin
              core_cycles($urandom_range(0, 12));
              assert_reg_reset(REG_RESET_CYCLES);
            end
          join
        end
      join
      read_register(8'h03, data);
      check_register(8'h00, IDENTIFIER);
    end
  endtask

  // Reset with no access open, then an access at the first clk_reg edge
  // after the release.
  task automatic test_idle_resets();
    logic [31:0] data;
    for (int count = 0; count < 8; count++) begin
      write_register(8'h03, 32'h3C);
      assert_core_reset(CORE_RESET_CYCLES);
      check_register(8'h03, 32'h0);
      write_register(8'h03, 32'hC3);
      assert_reg_reset(REG_RESET_CYCLES);
      check_register(8'h03, 32'hC3);
      assert_reg_reset(REG_RESET_CYCLES);
      write_register(8'h03, 32'h96);
      read_register(8'h03, data);
    end
  endtask

  // Watchdog
  initial begin
    #(1_000_000_000);
    fail("watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  initial begin
    repeat (3) @(posedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    @(posedge clk_core);
    rst_core_n = 1'b0;
    @(posedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    test_reset_values();
    $display("%0t: reset values done", $time);
    test_read_write();
    $display("%0t: read and write done", $time);
    test_unlisted();
    test_key_ready();
    $display("%0t: unlisted and KEY_READY done", $time);
    test_status();
    test_credit_rules();
    $display("%0t: status and credit rules done", $time);
    test_held_writes();
    $display("%0t: held writes done", $time);
    test_invocation();
    $display("%0t: invocation counters done", $time);
    test_core_reset_sweep(1'b0);
    test_core_reset_sweep(1'b1);
    $display("%0t: core reset sweeps done", $time);
    test_reg_reset_sweep(1'b0);
    test_reg_reset_sweep(1'b1);
    $display("%0t: register reset sweeps done", $time);
    test_both_resets();
    test_idle_resets();
    read_all();
    $display("%0t: resets done", $time);

    if (errors == 0 && core_reset_seen && reg_reset_seen) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
