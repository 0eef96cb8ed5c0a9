// Top-level testbench of ide_rx
`timescale 1ns/1ps

module ide_rx_tb;
  import ide_gcm_pkg::*;
  import ide_tb_pkg::*;

  // Registers
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_STREAM_ID = 8'h03;
  localparam logic [7:0] ADDR_KEY_READY = 8'h04;
  localparam logic [7:0] ADDR_ADVERTISED_HEADER = 8'h05;
  localparam logic [7:0] ADDR_ADVERTISED_DATA_P = 8'h06;
  localparam logic [7:0] ADDR_ADVERTISED_DATA_NP = 8'h07;
  localparam logic [7:0] ADDR_ADVERTISED_DATA_CPL = 8'h08;
  localparam logic [7:0] ADDR_HASH_KEY_READY = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h1DE0_0001;

  // A held key slot write is refused this many clk_core cycles after the core
  // takes it. Every register access must finish within the bound plus the
  // handshake, which takes under 48 clk_core cycles.
  localparam int KEY_WRITE_BOUND = 8192;
  localparam int HANDSHAKE_CYCLES = 48;

  // A TLP verdict older than this when another TLP fails is taken as passed.
  localparam int EARLIER_WINDOW = 500;
  // A TLP whose MAC beat follows a failing TLP's by less than this may still pass.
  localparam int FOLLOW_WINDOW = 32;

  class link_beat_info;
    ide_tlp event_tlp [$];
    bit event_is_start [$];
  endclass

  // Ports
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic scan_en = 1'b0;
  logic link_valid = 1'b0;
  logic [255:0] link_data = '0;
  logic [1:0] link_start = '0;
  logic [2:0] link_start_dw0 = '0;
  logic [2:0] link_start_dw1 = '0;
  logic [1:0] link_end = '0;
  logic [2:0] link_end_dw0 = '0;
  logic [2:0] link_end_dw1 = '0;
  logic fab_ready = 1'b0;
  logic fab_np_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire crd_valid;
  wire [1:0] crd_type;
  wire [4:0] crd_data;
  wire crd_ready;
  wire fab_valid;
  wire [255:0] fab_data;
  wire fab_sop;
  wire fab_eop;
  wire fab_abort;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;

  ide_rx dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .scan_en(scan_en),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_start(link_start),
    .link_start_dw0(link_start_dw0),
    .link_start_dw1(link_start_dw1),
    .link_end(link_end),
    .link_end_dw0(link_end_dw0),
    .link_end_dw1(link_end_dw1),
    .fab_ready(fab_ready),
    .fab_np_ready(fab_np_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .crd_valid(crd_valid),
    .crd_type(crd_type),
    .crd_data(crd_data),
    .crd_ready(crd_ready),
    .fab_valid(fab_valid),
    .fab_data(fab_data),
    .fab_sop(fab_sop),
    .fab_eop(fab_eop),
    .fab_abort(fab_abort),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq)
  );

  // ------------------------------------------------------------------
  // Run control, random numbers and error reporting
  // ------------------------------------------------------------------

  string test_name = "";
  int seed = 1;
  bit keep_going = 1'b0;
  bit trace = 1'b0;
  int error_count = 0;
  string first_error = "";
  real core_period = 1.0;
  real reg_period = 4.0;
  real reg_phase = 0.0;

  function automatic logic [31:0] random_word();
    return ide_random::word();
  endfunction

  function automatic int random_range(input int low, input int high);
    return ide_random::range(low, high);
  endfunction

  function automatic bit random_percent(input int percent);
    return ide_random::percent(percent);
  endfunction

  function automatic logic [255:0] random_wide();
    return ide_random::wide();
  endfunction

  longint core_cycle = 0;
  longint reg_cycle = 0;

  function automatic void finish_fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void report_error(input string message);
    error_count++;
    $display("ERROR at %0.1f ns, clk_core cycle %0d: %s", $realtime, core_cycle, message);
    if (first_error == "") begin
      first_error = message;
      for (int i = 0; i < message.len(); i++)
        if (message[i] == "\n") begin
          first_error = message.substr(0, i - 1);
          break;
        end
    end
    if (!keep_going || error_count >= 25)
      finish_fail(first_error);
  endfunction

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  initial begin
    if ($value$plusargs("period_ns=%f", core_period) == 0)
      core_period = 1.0;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  bit configured = 1'b0;

  function automatic void read_plusargs();
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    void'($value$plusargs("seed=%d", seed));
    keep_going = $test$plusargs("keep_going");
    trace = $test$plusargs("trace");
    ide_random::state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    for (int i = 0; i < test_name.len(); i++)
      ide_random::state = (ide_random::state ^ 64'(test_name.getc(i))) * 64'h0000_0100_0000_01B3;
    if (ide_random::state == 0)
      ide_random::state = 1;
    // clk_reg phase differs per run
    reg_phase = real'(random_range(100, 3900)) / 1000.0;
    configured = 1'b1;
  endfunction

  initial begin
    wait (configured);
    #(reg_phase);
    forever begin
      #(reg_period / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  // ------------------------------------------------------------------
  // Bench state used by the link model, the monitors and the tests
  // ------------------------------------------------------------------

  // link model
  ide_tlp link_queue [$];
  ide_tlp link_current = null;
  int link_current_index = 0;
  link_beat_info link_log [$];
  int link_spacing_min = 8;
  int link_spacing_max = 8;
  int link_pause_percent = 0;
  int link_pause_min = 20;
  int link_pause_max = 200;
  int link_pause_next = 0;
  int advertised_header [3] = '{32, 16, 16};
  int advertised_data [3] = '{512, 16, 256};
  int link_header_credits [3] = '{0, 0, 0};
  int link_data_credits [3] = '{0, 0, 0};
  longint link_credit_waits = 0;
  bit link_ready_seen = 1'b0;
  int junk_after_reset = 0;

  // scoreboards
  ide_tlp credit_queue [$];
  ide_tlp fabric_queue [$];
  ide_tlp fabric_current = null;
  int fabric_beat_index = 0;
  longint last_fabric_transfer = -1000;
  longint last_end_cycle = -1;
  longint last_activity_cycle = 0;
  int tlps_passed = 0;
  int tlps_dropped = 0;

  // failed state as the bench sees it
  bit bench_failed = 1'b0;
  longint failure_end_cycle = -1;
  ide_tlp failure_tlp = null;
  int failed_group_id = -1;

  // latency and rate figures
  int latency_max = -1;
  int latency_count = 0;
  bit rate_active = 1'b0;
  longint rate_beats = 0;
  longint rate_first_cycle = -1;
  longint rate_last_cycle = -1;
  real rate_first_ns = 0.0;
  real rate_last_ns = 0.0;

  // fabric receiver pattern
  int fab_mode = FAB_ALWAYS;
  int fab_ready_percent = 50;
  int fab_burst_left = 0;
  bit fab_burst_state = 1'b1;
  int fab_burst_max = 400;

  // non-posted receiver pattern, with the same modes
  int np_mode = FAB_ALWAYS;
  int np_ready_percent = 50;
  int np_burst_left = 0;
  bit np_burst_state = 1'b1;
  int np_burst_max = 2000;

  // order on the fabric port
  ide_tlp tlp_by_id [int];
  ide_tlp forwarded_waiting [$];
  longint np_low_edges [$];
  longint transfer_history [$];
  longint offer_cycle = 0;
  longint last_np_transfer = 0;
  int tlps_passing = 0;

  // key slots: the partner's copy and the readiness software has set
  ide_partner partner = new();
  bit slot_ready [6] = '{0, 0, 0, 0, 0, 0};
  int slot_in_link [6] = '{0, 0, 0, 0, 0, 0};

  // register model
  logic [31:0] model_control = '0;
  logic [7:0] model_stream_id = '0;
  logic [31:0] model_advertised_header = '0;
  logic [11:0] model_advertised_data [3] = '{12'd0, 12'd0, 12'd0};
  int model_fail = 0;
  int model_overflow = 0;
  bit model_write_refused = 1'b0;
  longint irq_settle_until = 0;
  bit reg_access_read = 1'b0;
  bit reg_access_active = 1'b0;
  logic [31:0] reg_first_rdata = '0;
  bit reg_ack_seen = 1'b0;
  longint reg_request_cycle = 0;
  longint reg_ack_cycle = 0;

  // STATUS window, filled in clk_core while a STATUS read is in flight
  bit status_window_open = 1'b0;
  bit window_all_empty = 1'b0;
  bit window_all_busy = 1'b0;
  bit window_all_ready = 1'b0;
  bit window_all_not_ready = 1'b0;

  // reset bookkeeping
  bit core_reset_seen = 1'b0;
  bit core_reset_low_previous = 1'b0;
  int core_high_count = 0;
  bit core_quiet = 1'b1;
  bit reg_reset_seen = 1'b0;
  bit reg_reset_low_previous = 1'b0;

  // previous samples on the fabric and register ports
  logic previous_fab_valid = 1'b0;
  logic previous_fab_ready = 1'b0;
  logic [255:0] previous_fab_data = '0;
  logic previous_fab_sop = 1'b0;
  logic previous_fab_eop = 1'b0;
  logic previous_reg_ack = 1'b0;
  logic previous_reg_req = 1'b0;
  int reg_low_core_edges = 0;

  // ------------------------------------------------------------------
  // TLP construction
  // ------------------------------------------------------------------

  function automatic logic [5:0] ready_mask();
    logic [5:0] mask;
    for (int i = 0; i < 6; i++)
      mask[i] = slot_ready[i];
    return mask;
  endfunction

  // With measure_every set, the release latency is also checked for every TLP
  // that finds nothing ahead of it on the fabric port at its MAC beat, except
  // group members after the first.
  bit measure_every = 1'b0;

  // TLPs of the timed case in progress
  ide_tlp timed [$];
  bit timing_collect = 1'b0;

  // Builds the TLP now, so that invocation counters follow the queue order.
  function automatic void send(ide_tlp t);
    partner.build(t, model_stream_id, model_control[0], ready_mask());
    if (measure_every && !t.group_close && (!t.group_member || partner.group_size == 1))
      t.measure_alone = 1'b1;
    if (timing_collect)
      timed.push_back(t);
    tlp_by_id[t.id] = t;
    slot_in_link[t.slot]++;
    link_queue.push_back(t);
  endfunction

  // ------------------------------------------------------------------
  // Link layer model
  // ------------------------------------------------------------------

  function automatic bit credits_available(ide_tlp t);
    return link_header_credits[t.credit_type] >= 1 && link_data_credits[t.credit_type] >= t.data_credits;
  endfunction

  function automatic void link_idle();
    link_valid = 1'b0;
    link_data = random_wide();
    link_start = 2'(random_word());
    link_start_dw0 = 3'(random_word());
    link_start_dw1 = 3'(random_word());
    link_end = 2'(random_word());
    link_end_dw0 = 3'(random_word());
    link_end_dw1 = 3'(random_word());
  endfunction

  // Packs the next beat. Returns 0 when there is nothing to send.
  function automatic bit link_build_beat();
    logic [255:0] data;
    int position;
    int touched;
    int starts;
    int ends;
    logic [2:0] start_index [2];
    logic [2:0] end_index [2];
    link_beat_info info;

    info = new();
    data = random_wide();
    position = 0;
    touched = 0;
    starts = 0;
    ends = 0;

    if (link_current != null) begin
      touched = 1;
      while (position < 8 && link_current_index < link_current.wire_dw.size()) begin
        data[32*position +: 32] = link_current.wire_dw[link_current_index];
        position++;
        link_current_index++;
      end
      if (link_current_index == link_current.wire_dw.size()) begin
        end_index[ends] = 3'(position - 1);
        ends++;
        info.event_tlp.push_back(link_current);
        info.event_is_start.push_back(1'b0);
        link_current = null;
      end
    end

    // a beat never touches a third TLP
    while (link_current == null && touched < 2 && position < 8 && link_queue.size() > 0) begin
      ide_tlp next;
      int first;
      next = link_queue[0];
      if (next.start_dw >= 0 && next.start_dw < position)
        break;
      if (!next.overflow && !credits_available(next)) begin
        link_credit_waits++;
        break;
      end
      void'(link_queue.pop_front());
      if (next.pause_after_start > link_pause_next)
        link_pause_next = next.pause_after_start;
      if (!next.overflow) begin
        link_header_credits[next.credit_type] -= 1;
        link_data_credits[next.credit_type] -= next.data_credits;
      end
      first = (next.start_dw >= 0) ? next.start_dw : position;
      position = first;
      touched++;
      start_index[starts] = 3'(first);
      starts++;
      info.event_tlp.push_back(next);
      info.event_is_start.push_back(1'b1);
      link_current = next;
      link_current_index = 0;
      while (position < 8 && link_current_index < next.wire_dw.size()) begin
        data[32*position +: 32] = next.wire_dw[link_current_index];
        position++;
        link_current_index++;
      end
      if (link_current_index == next.wire_dw.size()) begin
        end_index[ends] = 3'(position - 1);
        ends++;
        info.event_tlp.push_back(next);
        info.event_is_start.push_back(1'b0);
        link_current = null;
      end
    end

    if (touched == 0)
      return 1'b0;

    link_valid = 1'b1;
    link_data = data;
    link_start = (starts == 2) ? 2'b11 : (starts == 1 ? 2'b01 : 2'b00);
    link_start_dw0 = (starts >= 1) ? start_index[0] : 3'(random_word());
    link_start_dw1 = (starts == 2) ? start_index[1] : 3'(random_word());
    link_end = (ends == 2) ? 2'b11 : (ends == 1 ? 2'b01 : 2'b00);
    link_end_dw0 = (ends >= 1) ? end_index[0] : 3'(random_word());
    link_end_dw1 = (ends == 2) ? end_index[1] : 3'(random_word());
    link_log.push_back(info);
    return 1'b1;
  endfunction

  // Beats are driven on the falling edge of clk_core and sampled on the rising edge.
  always begin : link_driver
    int spacing;
    @(negedge clk_core);
    if (crd_ready !== 1'b1) begin
      link_idle();
      link_current = null;
      link_pause_next = 0;
      link_ready_seen = 1'b0;
    end
    else begin
      // credits are advertised afresh whenever crd_ready rises
      if (!link_ready_seen) begin
        link_ready_seen = 1'b1;
        for (int i = 0; i < 3; i++) begin
          link_header_credits[i] = advertised_header[i];
          link_data_credits[i] = advertised_data[i];
        end

        // tails of TLPs from before the reset, which the engine must discard
        for (int i = 0; i < junk_after_reset; i++) begin
          link_beat_info info;
          info = new();
          link_idle();
          link_valid = 1'b1;
          link_start = 2'b00;
          link_log.push_back(info);
          repeat (8) begin
            @(negedge clk_core);
            link_idle();
          end
        end
      end
      if (link_build_beat()) begin
        spacing = random_range(link_spacing_min, link_spacing_max);
        if (link_current != null && link_current.beat_gap > spacing)
          spacing = link_current.beat_gap;
        if (random_percent(link_pause_percent))
          spacing += random_range(link_pause_min, link_pause_max);
        spacing += link_pause_next;
        link_pause_next = 0;
        for (int i = 1; i < spacing; i++) begin
          @(negedge clk_core);
          link_idle();
          if (crd_ready !== 1'b1)
            break;
        end
      end
      else begin
        link_idle();
      end
    end
  end

  // ------------------------------------------------------------------
  // Fabric receiver pattern
  // ------------------------------------------------------------------

  always @(negedge clk_core) begin
    case (fab_mode)
      FAB_ALWAYS:
        fab_ready = 1'b1;
      FAB_NEVER:
        fab_ready = 1'b0;
      FAB_RANDOM:
        fab_ready = random_percent(fab_ready_percent);
      default: begin
        if (fab_burst_left <= 0) begin
          fab_burst_state = !fab_burst_state;
          fab_burst_left = random_range(1, fab_burst_max);
        end
        fab_burst_left--;
        fab_ready = fab_burst_state;
      end
    endcase
  end

  always @(negedge clk_core) begin
    case (np_mode)
      FAB_ALWAYS:
        fab_np_ready = 1'b1;
      FAB_NEVER:
        fab_np_ready = 1'b0;
      FAB_RANDOM:
        fab_np_ready = random_percent(np_ready_percent);
      FAB_AT_NP_START: begin
        // after fab_ready has been driven for the coming edge
        #0.01;
        fab_np_ready = fab_valid === 1'b1 && fab_sop === 1'b1 && fab_ready === 1'b1 &&
                       tlp_by_id.exists(int'(fab_data[63:32])) && is_non_posted(tlp_by_id[int'(fab_data[63:32])]);
      end
      default: begin
        if (np_burst_left <= 0) begin
          np_burst_state = !np_burst_state;
          np_burst_left = random_range(1, np_burst_max);
        end
        np_burst_left--;
        fab_np_ready = np_burst_state;
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------

  function automatic string tlp_text(ide_tlp t);
    return $sformatf("TLP %0d (kind %0d, fmt %03b type %05b, length %0d, sub-stream %0d, K %0d, M %0d, slot %0d)",
                     t.id, t.kind, t.fmt, t.type_code, t.length, t.sub_stream, t.key_set, t.m_bit, t.slot);
  endfunction

  function automatic void remove_from_fabric(ide_tlp t);
    for (int i = 0; i < fabric_queue.size(); i++)
      if (fabric_queue[i] == t) begin
        fabric_queue.delete(i);
        return;
      end
  endfunction

  // Group members share one fate.
  function automatic void set_fate(ide_tlp t, input int fate);
    if (t.group_id != 0) begin
      foreach (credit_queue[i])
        if (credit_queue[i].group_id == t.group_id && credit_queue[i] != t) begin
          credit_queue[i].fate = fate;
          if (fate == FATE_DROP)
            remove_from_fabric(credit_queue[i]);
        end
    end
    t.fate = fate;
    if (fate == FATE_DROP)
      remove_from_fabric(t);
  endfunction

  function automatic void settle_irq(input int cycles);
    if (irq_settle_until < reg_cycle + cycles)
      irq_settle_until = reg_cycle + cycles;
  endfunction

  function automatic void set_model_fail(input int value);
    model_fail = value;
    settle_irq(10);
  endfunction

  function automatic void set_model_overflow(input int value);
    model_overflow = value;
    settle_irq(10);
  endfunction

  // First beat of a TLP sampled at the link pins
  function automatic void on_tlp_start(ide_tlp t);
    if (trace)
      $display("cycle %0d: start of %s", core_cycle, tlp_text(t));
    t.first_beat_cycle = core_cycle;
    last_activity_cycle = core_cycle;
    credit_queue.push_back(t);

    // beyond the credits: taken whole or dropped without a credit return
    if (t.overflow) begin
      if (model_overflow == 0)
        set_model_overflow(2);
      t.fate = FATE_MAYBE;
      fabric_queue.push_back(t);
      return;
    end

    // either outcome is allowed, and nothing follows until the test has looked
    if (t.may_fail) begin
      t.fate = FATE_MAYBE;
      fabric_queue.push_back(t);
      return;
    end

    if (bench_failed && failure_end_cycle >= 0 && core_cycle >= failure_end_cycle + FOLLOW_WINDOW) begin
      t.fate = FATE_DROP;
      return;
    end
    if (bench_failed && t.group_id != 0 && t.group_id == failed_group_id) begin
      t.fate = FATE_DROP;
      return;
    end

    if (t.expect_fail && bench_failed) begin
      t.fate = FATE_DROP;
      return;
    end
    if (t.expect_fail) begin
      // earliest point at which the engine can know of this failure
      bench_failed = 1'b1;
      failure_tlp = t;
      failure_end_cycle = -1;
      set_model_fail(2);
      foreach (credit_queue[i]) begin
        ide_tlp earlier;
        earlier = credit_queue[i];
        if (earlier == t)
          break;
        if (earlier.fate == FATE_PENDING && earlier.group_id != 0) begin
          failed_group_id = earlier.group_id;
          set_fate(earlier, FATE_DROP);
        end
        else if (earlier.fate == FATE_PASS && !earlier.sop_seen &&
                 earlier.verdict_cycle > core_cycle - EARLIER_WINDOW) begin
          set_fate(earlier, FATE_MAYBE);
        end
      end
      if (t.group_id != 0)
        failed_group_id = t.group_id;
      t.fate = FATE_DROP;
      return;
    end

    fabric_queue.push_back(t);
  endfunction

  // Last beat of a TLP sampled at the link pins
  function automatic void on_tlp_end(ide_tlp t);
    if (trace)
      $display("cycle %0d: end of TLP %0d", core_cycle, t.id);
    t.last_beat_cycle = core_cycle;
    last_activity_cycle = core_cycle;
    if (last_end_cycle == core_cycle)
      t.ends_after_another = 1'b1;
    last_end_cycle = core_cycle;
    slot_in_link[t.slot]--;

    if (t == failure_tlp)
      failure_end_cycle = core_cycle;

    if (t.fate == FATE_DROP || t.overflow)
      return;

    t.verdict_cycle = core_cycle;
    t.nothing_ahead = fabric_current == null && fabric_queue.size() > 0 && fabric_queue[0] == t;
    if (t.may_fail)
      return;
    if (bench_failed) begin
      if (t.group_id != 0 && t.group_id == failed_group_id)
        set_fate(t, FATE_DROP);
      else if (failure_end_cycle >= 0 && core_cycle >= failure_end_cycle + FOLLOW_WINDOW)
        set_fate(t, FATE_DROP);
      else
        set_fate(t, FATE_MAYBE);
      return;
    end

    if (t.group_member)
      return;

    if (t.group_close) begin
      foreach (credit_queue[i])
        if (credit_queue[i].group_id == t.group_id) begin
          credit_queue[i].verdict_cycle = core_cycle;
          credit_queue[i].nothing_ahead = fabric_current == null && fabric_queue.size() > 0 &&
                                          fabric_queue[0] == credit_queue[i];
        end
    end
    set_fate(t, FATE_PASS);
  endfunction

  function automatic void sample_link_beat();
    link_beat_info info;
    if (link_log.size() == 0) begin
      report_error("bench: link beat without a record");
      return;
    end
    info = link_log.pop_front();
    if (core_quiet || rst_core_n !== 1'b1)
      return;
    if (rate_active) begin
      rate_beats++;
      if (rate_first_cycle < 0) begin
        rate_first_cycle = core_cycle;
        rate_first_ns = $realtime;
      end
      rate_last_cycle = core_cycle;
      rate_last_ns = $realtime;
    end
    foreach (info.event_tlp[i]) begin
      if (info.event_is_start[i])
        on_tlp_start(info.event_tlp[i]);
      else
        on_tlp_end(info.event_tlp[i]);
    end
  endfunction

  // Order rules
  // Non-posted TLPs keep their order, and so do posted TLPs and completions
  // together. A posted TLP or completion may pass an earlier non-posted TLP
  // only if the engine saw fab_np_ready at 0 while it chose it, and then
  // without limit. A TLP is matched by the identifier that the bench puts in
  // header bytes 4 to 7. Edges are counted as core_cycle counts them, so a
  // beat offered in the cycle after edge n is sampled at edge n + 1.

  function automatic bit is_non_posted(ide_tlp t);
    return t.credit_type == 1;
  endfunction

  function automatic bit np_high_between(input longint first, input longint last);
    longint low;
    if (last < first)
      return 1'b0;
    low = 0;
    for (int i = np_low_edges.size() - 1; i >= 0 && np_low_edges[i] >= first; i--)
      if (np_low_edges[i] <= last)
        low++;
    return last - first + 1 > low;
  endfunction

  function automatic bit np_low_between(input longint first, input longint last);
    for (int i = np_low_edges.size() - 1; i >= 0; i--) begin
      if (np_low_edges[i] < first)
        return 1'b0;
      if (np_low_edges[i] <= last)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // First beat of a TLP offered on the fabric port
  function automatic void first_beat_offered();
    ide_tlp t;
    int id;
    id = int'(fab_data[63:32]);
    if (!tlp_by_id.exists(id))
      return;
    t = tlp_by_id[id];
    if (!is_non_posted(t))
      return;

    // Read at least two cycles before the offer, in a cycle that starts with
    // an edge at which fab_np_ready was 1. That edge must come after the one
    // that transferred the previous non-posted first beat, or after a reset.
    if (!np_high_between(last_np_transfer + 1, core_cycle - 3))
      report_error($sformatf("%s started, but fab_np_ready was 0 at every edge from %0d to %0d, after the previous non-posted start at edge %0d",
                             tlp_text(t), last_np_transfer + 1, core_cycle - 3, last_np_transfer));
  endfunction

  // Every posted TLP or completion that has passed its MAC check must leave
  // while non-posted TLPs wait, whatever the time. Called with fab_ready at 1.
  function automatic void check_passing(input string what, input int limit = 1000);
    foreach (fabric_queue[i])
      if (!is_non_posted(fabric_queue[i]) && fabric_queue[i].fate == FATE_PASS && !fabric_queue[i].sop_seen &&
          core_cycle - fabric_queue[i].verdict_cycle > limit) begin
        report_error($sformatf("%s: %s still waits %0d cycles after its MAC beat", what, tlp_text(fabric_queue[i]),
                               core_cycle - fabric_queue[i].verdict_cycle));
        return;
      end
  endfunction

  function automatic bit beat_matches(ide_tlp t, input int index, input logic [255:0] data);
    return ((data ^ t.beat_data[index]) & t.beat_mask[index]) == '0;
  endfunction

  function automatic void report_beat_mismatch(ide_tlp t, input int index, input logic [255:0] data);
    report_error($sformatf("fabric beat %0d of %s differs\n  expected %064h\n  mask     %064h\n  seen     %064h",
                           index, tlp_text(t), t.beat_data[index], t.beat_mask[index], data));
  endfunction

  function automatic void fabric_transfer();
    ide_tlp t;
    ide_tlp passes [$];
    ide_tlp skipped [$];
    int position;
    longint window_start;
    bit np_window;
    transfer_history.push_back(core_cycle);
    if (transfer_history.size() > 5)
      void'(transfer_history.pop_front());
    if (fabric_current == null) begin
      if (fab_sop !== 1'b1) begin
        report_error($sformatf("fabric beat without fab_sop outside a TLP: data %064h", fab_data));
        return;
      end
      position = -1;
      foreach (fabric_queue[i])
        if (fabric_queue[i].id == int'(fab_data[63:32])) begin
          position = i;
          break;
        end
      if (position < 0) begin
        report_error($sformatf("fabric TLP that is not expected: beat 0 %064h", fab_data));
        return;
      end
      t = fabric_queue[position];

      // Every earlier TLP that has not started must have been dropped,
      // unless this one passes a waiting non-posted TLP.
      window_start = t.verdict_cycle;
      if (transfer_history.size() >= 4 && transfer_history[transfer_history.size() - 4] > window_start)
        window_start = transfer_history[transfer_history.size() - 4];
      np_window = np_low_between(window_start, offer_cycle - 3);
      for (int i = 0; i < position; i++) begin
        ide_tlp earlier;
        earlier = fabric_queue[i];
        if (!is_non_posted(t) && is_non_posted(earlier) && (earlier.fate != FATE_MAYBE || np_window))
          passes.push_back(earlier);
        else if (earlier.fate == FATE_MAYBE)
          skipped.push_back(earlier);
        else
          report_error($sformatf("%s left the fabric port ahead of the earlier %s", tlp_text(t), tlp_text(earlier)));
      end
      foreach (skipped[i])
        set_fate(skipped[i], FATE_DROP);
      if (passes.size() > 0) begin
        if (!np_window)
          report_error($sformatf("%s passed the earlier %s, yet fab_np_ready was 1 since cycle %0d", tlp_text(t),
                                 tlp_text(passes[0]), window_start));
        t.passed = 1'b1;
        tlps_passing++;
      end
      if (t.fate == FATE_PENDING) begin
        report_error($sformatf("%s left the fabric port before its %s", tlp_text(t),
                               t.group_id != 0 ? "group verdict" : "MAC beat"));
        return;
      end
      // a mismatch is reported and the TLP still taken, so that later beats line up
      if (!beat_matches(t, 0, fab_data))
        report_beat_mismatch(t, 0, fab_data);
      if (t.fate == FATE_MAYBE)
        set_fate(t, FATE_PASS);
      remove_from_fabric(t);
      fabric_current = t;
      fabric_beat_index = 0;
      t.sop_seen = 1'b1;
      t.sop_cycle = core_cycle;
      if (is_non_posted(t))
        last_np_transfer = core_cycle;

      // Release latency. A TLP counts only when every TLP ahead of it had left
      // within 12 cycles of its MAC beat, so that nothing was waiting ahead,
      // or with measure_alone when nothing at all was ahead at its MAC beat.
      if (!t.ends_after_another && ((t.measure_latency && last_fabric_transfer <= t.verdict_cycle + 12) ||
                                    (t.measure_alone && t.nothing_ahead))) begin
        int latency;
        latency = int'(core_cycle - t.verdict_cycle);
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency > 13)
          $display("release latency %0d cycles for %s", latency, tlp_text(t));
      end
    end
    else begin
      t = fabric_current;
      if (fab_sop !== 1'b0)
        report_error($sformatf("fab_sop inside %s at beat %0d", tlp_text(t), fabric_beat_index));
      if (!beat_matches(t, fabric_beat_index, fab_data))
        report_beat_mismatch(t, fabric_beat_index, fab_data);
    end

    t.beats_received++;
    last_fabric_transfer = core_cycle;
    if (fabric_beat_index == t.beat_data.size() - 1) begin
      if (fab_eop !== 1'b1)
        report_error($sformatf("fab_eop missing on the last beat of %s", tlp_text(t)));
      t.received_all = 1'b1;
      t.eop_cycle = core_cycle;
      forwarded_waiting.push_back(t);
      fabric_current = null;
      tlps_passed++;
    end
    else begin
      if (fab_eop !== 1'b0)
        report_error($sformatf("fab_eop on beat %0d of %s, which has %0d beats", fabric_beat_index,
                               tlp_text(t), t.beat_data.size()));
      fabric_beat_index++;
    end
  endfunction

  // Credits come back in release order: the oldest TLP of the returned
  // class, and one of the other class only after every earlier TLP that it
  // did not pass.
  function automatic void credit_return();
    ide_tlp t;
    int position;
    last_activity_cycle = core_cycle;
    position = -1;
    foreach (credit_queue[i])
      if (is_non_posted(credit_queue[i]) == (crd_type === 2'd1)) begin
        position = i;
        break;
      end
    if (position < 0) begin
      report_error($sformatf("credit return with no TLP of its class outstanding: type %0d data %0d", crd_type,
                             crd_data));
      return;
    end
    t = credit_queue[position];
    credit_queue.delete(position);
    if (position > 0 && !(!is_non_posted(t) && (t.passed || (!t.sop_seen && np_low_between(t.first_beat_cycle,
                                                                                          core_cycle)))))
      report_error($sformatf("credits of %s returned ahead of those of the earlier %s", tlp_text(t),
                             tlp_text(credit_queue[0])));
    if (t.received_all) begin
      if (forwarded_waiting.size() > 0 && forwarded_waiting[0] != t)
        report_error($sformatf("credits of %s returned ahead of those of %s, which left the fabric port before it",
                               tlp_text(t), tlp_text(forwarded_waiting[0])));
      foreach (forwarded_waiting[i])
        if (forwarded_waiting[i] == t) begin
          forwarded_waiting.delete(i);
          break;
        end
    end
    if (crd_type !== 2'(t.credit_type) || crd_data !== 5'(t.data_credits))
      report_error($sformatf("credit return for %s: expected type %0d data %0d, seen type %0d data %0d",
                             tlp_text(t), t.credit_type, t.data_credits, crd_type, crd_data));
    case (t.fate)
      FATE_PASS: begin
        if (!t.received_all)
          report_error($sformatf("credits of %s returned before its last fabric beat (%0d beats seen)",
                                 tlp_text(t), t.beats_received));
      end
      FATE_MAYBE: begin
        if (t.sop_seen && !t.received_all)
          report_error($sformatf("credits of %s returned in the middle of its fabric transfer", tlp_text(t)));
        else if (!t.sop_seen)
          set_fate(t, FATE_DROP);
      end
      FATE_PENDING: begin
        report_error($sformatf("credits of %s returned before its verdict", tlp_text(t)));
      end
      default: ;
    endcase
    if (t.fate == FATE_DROP)
      tlps_dropped++;
    if (!t.overflow) begin
      link_header_credits[t.credit_type] += 1;
      link_data_credits[t.credit_type] += t.data_credits;
    end
  endfunction

  function automatic void flush_after_core_reset();
    credit_queue.delete();
    fabric_queue.delete();
    forwarded_waiting.delete();
    fabric_current = null;
    bench_failed = 1'b0;
    failure_tlp = null;
    failed_group_id = -1;
    partner.group_open = 1'b0;
    for (int i = 0; i < 6; i++) begin
      slot_ready[i] = 1'b0;
      slot_in_link[i] = 0;
    end
    model_control = '0;
    model_stream_id = '0;
    model_advertised_header = '0;
    for (int i = 0; i < 3; i++)
      model_advertised_data[i] = '0;
    set_model_fail(0);
    set_model_overflow(0);
    model_write_refused = 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // clk_core monitor
  // ------------------------------------------------------------------

  function automatic void core_monitor();
    bit reset_low;
    int high_now;
    core_cycle++;
    reset_low = (rst_core_n !== 1'b1);
    high_now = reset_low ? 0 : core_high_count + 1;

    // outputs while the core is in reset
    if (core_reset_low_previous) begin
      if (fab_valid !== 1'b0 || crd_valid !== 1'b0 || crd_ready !== 1'b0 || fab_abort !== 1'b1)
        report_error($sformatf("core reset values: fab_valid %b crd_valid %b crd_ready %b fab_abort %b",
                               fab_valid, crd_valid, crd_ready, fab_abort));
    end

    // values sampled at the edge that first sees a reset are still from before it
    if (core_reset_seen && !core_reset_low_previous) begin
      if (high_now >= 5 && fab_abort !== 1'b0)
        report_error($sformatf("fab_abort is %b outside reset", fab_abort));
      if (high_now >= 9 && crd_ready !== 1'b1)
        report_error($sformatf("crd_ready is %b %0d cycles after the core reset was released", crd_ready,
                               high_now));
      if (!core_quiet && crd_ready !== 1'b1)
        report_error("crd_ready fell without a core reset");
      if (fab_valid !== 1'b0 && fab_valid !== 1'b1)
        report_error("fab_valid is unknown");
      if (crd_valid !== 1'b0 && crd_valid !== 1'b1)
        report_error("crd_valid is unknown");

      // stability while not taken
      if (previous_fab_valid === 1'b1 && previous_fab_ready !== 1'b1) begin
        if (fab_valid !== 1'b1 || fab_data !== previous_fab_data || fab_sop !== previous_fab_sop ||
            fab_eop !== previous_fab_eop)
          report_error($sformatf("fabric beat changed while fab_ready was 0: valid %b sop %b eop %b\n  before %064h\n  now    %064h",
                                 fab_valid, fab_sop, fab_eop, previous_fab_data, fab_data));
      end

      // a beat offered for the first time
      if (fab_valid === 1'b1 && !(previous_fab_valid === 1'b1 && previous_fab_ready !== 1'b1)) begin
        offer_cycle = core_cycle;
        if (fab_sop === 1'b1)
          first_beat_offered();
      end

      if (fab_valid === 1'b1 && fab_ready === 1'b1)
        fabric_transfer();
      if (crd_valid === 1'b1)
        credit_return();
    end

    // fab_np_ready as the engine registers it at this edge
    if (fab_np_ready !== 1'b1) begin
      np_low_edges.push_back(core_cycle);
      if (np_low_edges.size() > 100000)
        void'(np_low_edges.pop_front());
    end
    if (reset_low)
      last_np_transfer = core_cycle;

    if (reset_low) begin
      if (!core_quiet || !core_reset_seen)
        flush_after_core_reset();
      core_quiet = 1'b1;
      core_reset_seen = 1'b1;
    end
    core_high_count = high_now;

    if (core_quiet && !reset_low && core_high_count > 0 && crd_ready === 1'b1)
      core_quiet = 1'b0;

    if (link_valid === 1'b1)
      sample_link_beat();

    // STATUS.EMPTY and CREDIT_READY window
    if (status_window_open) begin
      bit empty_now;
      bit busy_now;
      empty_now = credit_queue.size() == 0 && link_log.size() == 0 && link_current == null &&
                  core_cycle - last_activity_cycle >= 16 && !reset_low;
      busy_now = credit_queue.size() > 0 && credit_queue[0].first_beat_cycle + 8 <= core_cycle && !reset_low;
      if (!empty_now)
        window_all_empty = 1'b0;
      if (!busy_now)
        window_all_busy = 1'b0;
      if (crd_ready !== 1'b1)
        window_all_ready = 1'b0;
      if (crd_ready !== 1'b0)
        window_all_not_ready = 1'b0;
    end

    core_reset_low_previous = reset_low;
    previous_fab_valid = fab_valid;
    previous_fab_ready = fab_ready;
    previous_fab_data = fab_data;
    previous_fab_sop = fab_sop;
    previous_fab_eop = fab_eop;
    if (reset_low)
      reg_low_core_edges++;
    else
      reg_low_core_edges = 0;
  endfunction

  always @(posedge clk_core)
    core_monitor();

  // ------------------------------------------------------------------
  // clk_reg monitor
  // ------------------------------------------------------------------

  function automatic int expected_irq();
    if (!model_control[1])
      return 0;
    if (model_fail == 1 || model_overflow == 1)
      return 1;
    if (model_fail == 2 || model_overflow == 2)
      return 2;
    return 0;
  endfunction

  function automatic void reg_monitor();
    bit reset_low;
    int irq_expected;
    reg_cycle++;
    reset_low = (rst_reg_n !== 1'b1);

    if (reg_reset_low_previous) begin
      if (reg_ack !== 1'b0 || reg_rdata !== 32'h0 || reg_irq !== 1'b0)
        report_error($sformatf("register reset values: reg_ack %b reg_rdata %h reg_irq %b", reg_ack, reg_rdata,
                               reg_irq));
    end

    // values sampled at the edge that first sees a reset are still from before it
    if (reg_reset_seen && !reg_reset_low_previous) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        report_error("reg_ack is unknown");
      if (reg_ack === 1'b1 && previous_reg_ack !== 1'b1 && previous_reg_req !== 1'b1)
        report_error("reg_ack rose without a request");
      if (reg_ack === 1'b1 && previous_reg_ack !== 1'b1 && reg_low_core_edges >= 20)
        report_error("reg_ack rose while the core was in reset");
      if (reg_ack === 1'b1 && reg_access_read) begin
        if (!reg_ack_seen)
          reg_first_rdata = reg_rdata;
        else if (reg_rdata !== reg_first_rdata)
          report_error($sformatf("reg_rdata changed while reg_ack was 1: %h then %h", reg_first_rdata, reg_rdata));
      end

      irq_expected = expected_irq();
      if (reg_cycle > irq_settle_until && irq_expected != 2 && reg_irq !== 1'(irq_expected))
        report_error($sformatf("reg_irq is %b, expected %0d (IRQ_ENABLE %0d FAIL %0d OVERFLOW %0d)", reg_irq,
                               irq_expected, model_control[1], model_fail, model_overflow));
    end

    if (reset_low) begin
      reg_reset_seen = 1'b1;
      settle_irq(12);
    end

    if (reg_ack === 1'b1 && reg_access_active)
      reg_ack_seen = 1'b1;
    reg_reset_low_previous = reset_low;
    previous_reg_ack = reg_ack;
    previous_reg_req = reg_req;
  endfunction

  always @(posedge clk_reg)
    reg_monitor();

  // ------------------------------------------------------------------
  // Register port driver
  // ------------------------------------------------------------------

  function automatic void reg_lines_idle();
    reg_write = 1'(random_word());
    reg_addr = 8'(random_word());
    reg_wdata = random_word();
  endfunction

  // Four-phase access on the falling edges of clk_reg. done is 0 when a
  // register reset abandoned the access. A quick access raises reg_req at the
  // very next edge, with the lines already set.
  task automatic reg_access_pins(input bit is_write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done, input bit quick = 1'b0,
                            input int limit = (KEY_WRITE_BOUND + HANDSHAKE_CYCLES) / 4);
    int waited;
    done = 1'b0;
    read_data = '0;
    if (quick) begin
      reg_write = is_write;
      reg_addr = address;
      reg_wdata = data;
    end
    else begin
      @(negedge clk_reg);
      while (rst_reg_n !== 1'b1 || reg_ack !== 1'b0)
        @(negedge clk_reg);
      reg_write = is_write;
      reg_addr = address;
      reg_wdata = data;
    end
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_request_cycle = core_cycle;
    reg_access_read = !is_write;
    reg_access_active = 1'b1;
    reg_ack_seen = 1'b0;

    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (rst_reg_n !== 1'b1) begin
        reg_req = 1'b0;
        reg_access_active = 1'b0;
        reg_access_read = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        reg_ack_cycle = core_cycle;
        break;
      end
      waited++;
      if (waited > limit) begin
        report_error($sformatf("no reg_ack for %s of address %h within %0d clk_reg cycles",
                               is_write ? "write" : "read", address, limit));
        return;
      end
    end
    read_data = reg_rdata;
    reg_req = 1'b0;

    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (rst_reg_n !== 1'b1 || reg_ack === 1'b0)
        break;
      waited++;
      if (waited > 200) begin
        report_error($sformatf("reg_ack stays 1 after the request fell (address %h)", address));
        break;
      end
    end
    reg_access_active = 1'b0;
    reg_access_read = 1'b0;
    done = 1'b1;
    reg_lines_idle();
  endtask

  // Every access goes through this one process, in the order requested.
  // Writes marked for the model update the register model once acknowledged.
  ide_reg_requests requests = new();

  always begin : reg_server
    logic [31:0] data;
    bit done;
    while (requests.write.size() == 0)
      @(requests.request_event);

    if (!requests.write[0] && requests.address[0] == ADDR_STATUS) begin
      window_all_empty = 1'b1;
      window_all_busy = 1'b1;
      window_all_ready = 1'b1;
      window_all_not_ready = 1'b1;
      status_window_open = 1'b1;
    end

    // the interrupt may change as soon as the core takes the write
    if (requests.write[0] && (requests.address[0] == ADDR_CONTROL || requests.address[0] == ADDR_STATUS))
      irq_settle_until = 64'h7fff_ffff_ffff_ffff;

    reg_access_pins(requests.write[0], requests.address[0], requests.data[0], data, done, requests.quick[0]);

    status_window_open = 1'b0;
    if (requests.model[0]) begin
      if (!done)
        report_error($sformatf("%s of %h at %h was abandoned", requests.write[0] ? "write" : "read",
                               requests.data[0], requests.address[0]));
      if (requests.write[0] && done)
        model_register_write(requests.address[0], requests.data[0]);
    end
    if (requests.write[0] && (requests.address[0] == ADDR_CONTROL || requests.address[0] == ADDR_STATUS))
      irq_settle_until = reg_cycle + 10;
    requests.finish(data, done);
  end

  task automatic reg_access(input bit is_write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done, input bit quick = 1'b0,
                            input bit model = 1'b0);
    requests.access(is_write, address, data, read_data, done, quick, model);
  endtask

  function automatic void model_register_write(input logic [7:0] address, input logic [31:0] data);
    int slot;
    int index;
    case (address)
      ADDR_CONTROL:
        model_control = data & 32'h3;
      ADDR_STATUS: begin
        if (data[0])
          set_model_fail(0);
        if (data[1])
          set_model_overflow(0);
        if (data[5])
          model_write_refused = 1'b0;
      end
      ADDR_STREAM_ID:
        model_stream_id = data[7:0];
      ADDR_KEY_READY: begin
        for (int i = 0; i < 6; i++)
          if (data[i])
            slot_ready[i] = 1'b1;
      end
      ADDR_ADVERTISED_HEADER:
        model_advertised_header = data & 32'h00ff_ffff;
      ADDR_ADVERTISED_DATA_P, ADDR_ADVERTISED_DATA_NP, ADDR_ADVERTISED_DATA_CPL:
        model_advertised_data[address - ADDR_ADVERTISED_DATA_P] = data[11:0];
      default: begin
        // A key slot write clears the ready bit only when it takes effect. One
        // acknowledged at the bound may have been refused, which the bench's
        // own writes never expect.
        if (key_register(address, slot, index)) begin
          if (reg_ack_cycle - reg_request_cycle >= KEY_WRITE_BOUND)
            report_error($sformatf("key slot write to %h held for %0d cycles", address,
                                   reg_ack_cycle - reg_request_cycle));
          else
            slot_ready[slot] = 1'b0;
        end
      end
    endcase
  endfunction

  function automatic bit key_register(input logic [7:0] address, output int slot, output int index);
    slot = (int'(address) - 'h40) / 16;
    index = (int'(address) - 'h40) % 16;
    return address >= 8'h40 && slot < 6 && index <= 10;
  endfunction

  task automatic reg_write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, data, unused, done, 1'b0, 1'b1);
  endtask

  task automatic reg_read_register(input logic [7:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, data, done, 1'b0, 1'b1);
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [31:0] expected, input string what,
                           input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] value;
    reg_read_register(address, value);
    if ((value & mask) !== (expected & mask))
      report_error($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected,
                             mask));
  endtask

  // Credit rules of the two rings: non-posted, and posted with completions
  function automatic bit model_credit_error();
    int header_np;
    int header_shared;
    header_np = int'(model_advertised_header[15:8]);
    header_shared = int'(model_advertised_header[7:0]) + int'(model_advertised_header[23:16]);
    if (header_np > 16 || header_np + int'(model_advertised_data[1]) / 2 > 64)
      return 1'b1;
    if (header_shared > 48 ||
        header_shared + (int'(model_advertised_data[0]) + int'(model_advertised_data[2])) / 2 > 448)
      return 1'b1;
    if (model_control[0] && (model_advertised_header[7:0] < 8 || model_advertised_data[0] < 128))
      return 1'b1;
    return 1'b0;
  endfunction

  // STATUS against the model; EMPTY and CREDIT_READY only when they held for the whole access
  task automatic status_check(input string what);
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] expected;
    reg_read_register(ADDR_STATUS, value);
    mask = 32'hffff_ffe4;
    expected = '0;
    expected[2] = model_credit_error();
    expected[5] = model_write_refused;
    if (model_fail != 2) begin
      mask[0] = 1'b1;
      expected[0] = (model_fail == 1);
    end
    if (model_overflow != 2) begin
      mask[1] = 1'b1;
      expected[1] = (model_overflow == 1);
    end
    if (window_all_empty || window_all_busy) begin
      mask[3] = 1'b1;
      expected[3] = window_all_empty;
    end
    if (window_all_ready || window_all_not_ready) begin
      mask[4] = 1'b1;
      expected[4] = window_all_ready;
    end
    if ((value & mask) !== (expected & mask))
      report_error($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, value, expected, mask));
  endtask

  // ------------------------------------------------------------------
  // Engine set-up
  // ------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count)
      @(posedge clk_reg);
  endtask

  task automatic load_slot(input int slot, input bit fresh_key = 1'b1);
    logic [7:0] base;
    base = 8'h40 + 8'(16 * slot);
    if (fresh_key) begin
      partner.slot_key[slot] = {random_wide()};
      partner.slot_iv_fixed[slot] = random_word();
      for (int j = 0; j < 8; j++)
        reg_write_register(base + 8'(j), partner.slot_key[slot][32*j +: 32]);
      reg_write_register(base + 8'd8, partner.slot_iv_fixed[slot]);
      partner.slot_invocation[slot] = {random_word(), random_word()};
      // keep clear of a carry into the high word unless a test asks for one
      partner.slot_invocation[slot][31:30] = 2'b00;
      reg_write_register(base + 8'd10, partner.slot_invocation[slot][63:32]);
    end
    else begin
      partner.slot_invocation[slot][31:0] = random_word() & 32'h3fff_ffff;
    end
    reg_write_register(base + 8'd9, partner.slot_invocation[slot][31:0]);
  endtask

  task automatic set_invocation(input int slot, input logic [63:0] value);
    logic [7:0] base;
    base = 8'h40 + 8'(16 * slot);
    partner.slot_invocation[slot] = value;
    reg_write_register(base + 8'd9, value[31:0]);
    reg_write_register(base + 8'd10, value[63:32]);
  endtask

  task automatic mark_ready(input logic [5:0] mask);
    reg_write_register(ADDR_KEY_READY, {26'h0, mask});
  endtask

  task automatic write_credits();
    reg_write_register(ADDR_ADVERTISED_HEADER, {8'h0, 8'(advertised_header[2]), 8'(advertised_header[1]),
                                                8'(advertised_header[0])});
    reg_write_register(ADDR_ADVERTISED_DATA_P, 32'(advertised_data[0]));
    reg_write_register(ADDR_ADVERTISED_DATA_NP, 32'(advertised_data[1]));
    reg_write_register(ADDR_ADVERTISED_DATA_CPL, 32'(advertised_data[2]));
  endtask

  task automatic wait_crd_ready();
    int waited;
    waited = 0;
    while (crd_ready !== 1'b1 || rst_core_n !== 1'b1) begin
      @(posedge clk_core);
      waited++;
      if (waited > 2000) begin
        report_error("crd_ready does not rise after reset");
        return;
      end
    end
  endtask

  // Programs the engine after a core reset. Keys are loaded for the slots in the mask.
  task automatic setup_engine(input bit aggregation, input bit irq_enable, input logic [5:0] slots = 6'h3f);
    wait_crd_ready();
    reg_write_register(ADDR_STREAM_ID, {24'h0, 8'(random_range(1, 255))});
    write_credits();
    reg_write_register(ADDR_CONTROL, {30'h0, irq_enable, aggregation});
    for (int s = 0; s < 6; s++)
      if (slots[s])
        load_slot(s);
    mark_ready(slots);
    for (int s = 0; s < 3; s++)
      partner.key_set[s] = slots[2*s] ? 1'b0 : 1'b1;
    core_cycles(250);
  endtask

  function automatic bit drained();
    return link_queue.size() == 0 && link_current == null && link_log.size() == 0 && credit_queue.size() == 0 &&
           fabric_queue.size() == 0 && fabric_current == null;
  endfunction

  task automatic wait_drained(input int limit = 100000);
    int waited;
    waited = 0;
    while (!drained()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        string detail;
        detail = $sformatf("link queue %0d, credits outstanding %0d, fabric expected %0d",
                           link_queue.size(), credit_queue.size(), fabric_queue.size());
        if (credit_queue.size() > 0)
          detail = {detail, ", oldest ", tlp_text(credit_queue[0])};
        report_error({"traffic does not drain: ", detail});
        return;
      end
    end
    core_cycles(4);
  endtask

  // Leaves the failed state: the partner and software re-key, then FAIL is cleared.
  task automatic recover(input bit fresh_keys = 1'b0, input logic [5:0] slots = 6'h3f);
    wait_drained();
    for (int s = 0; s < 6; s++)
      if (slots[s])
        load_slot(s, fresh_keys);
    mark_ready(slots);
    reg_write_register(ADDR_STATUS, 32'h1);
    bench_failed = 1'b0;
    failure_tlp = null;
    failed_group_id = -1;
    partner.group_open = 1'b0;
    core_cycles(250);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic core_reset_pulse(input int cycles = 16);
    // assert between edges, asynchronously
    #(core_period * real'(random_range(10, 90)) / 100.0);
    rst_core_n = 1'b0;
    link_queue.delete();
    for (int i = 0; i < 6; i++)
      slot_in_link[i] = 0;
    #(core_period * real'(cycles));
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input int cycles = 8);
    #(reg_period * real'(random_range(10, 90)) / 100.0);
    rst_reg_n = 1'b0;
    #(reg_period * real'(cycles));
    rst_reg_n = 1'b1;
  endtask

  // Both resets are asserted just after time 0, so that their asserting edge
  // reaches the asynchronous clears even from a random start state.
  initial begin
    #0.2;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
  end

  task automatic initial_reset(input int core_cycles_low = 20, input int reg_cycles_low = 10);
    fork
      begin
        #(0.2 + core_period * real'(core_cycles_low));
        rst_core_n = 1'b1;
      end
      begin
        #(0.2 + reg_period * real'(reg_cycles_low));
        rst_reg_n = 1'b1;
      end
    join
  endtask

  // ------------------------------------------------------------------
  // Test procedures
  // ------------------------------------------------------------------

  bit traffic_on = 1'b0;
  bit traffic_running = 1'b0;
  bit random_running = 1'b0;
  bit key_lock = 1'b0;
  bit slot_reloading [6] = '{0, 0, 0, 0, 0, 0};

  task automatic start_rate();
    rate_active = 1'b1;
    rate_beats = 0;
    rate_first_cycle = -1;
    rate_last_cycle = -1;
    link_credit_waits = 0;
  endtask

  function automatic real measured_rate();
    if (rate_beats < 2 || rate_last_cycle <= rate_first_cycle)
      return 0.0;
    return 1000.0 * real'(rate_beats - 1) / real'(rate_last_cycle - rate_first_cycle);
  endfunction

  task automatic wait_link_idle(input int limit = 200000);
    int waited;
    waited = 0;
    while (link_queue.size() > 0 || link_current != null || link_log.size() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("link model still has %0d TLPs queued", link_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_slot_sent(input int slot);
    int waited;
    waited = 0;
    while (slot_in_link[slot] > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 100000) begin
        report_error($sformatf("TLPs of slot %0d are not sent", slot));
        return;
      end
    end
    core_cycles(4);
  endtask

  function automatic ide_tlp group_member(input int length, input bit four_dw);
    ide_tlp t;
    t = partner.new_tlp(KIND_MEM_WRITE, length, four_dw);
    t.m_bit = 1'b0;
    return t;
  endfunction

  // Members, optionally with requests and completions between them, then the closing write.
  task automatic send_group(input int size, input int max_length, input int interleave_percent = 0,
                            input int first_start = -1);
    ide_tlp t;
    for (int m = 0; m < size - 1; m++) begin
      t = group_member(random_range(1, max_length), random_word() % 2 == 1);
      if (m == 0)
        t.start_dw = first_start;
      send(t);
      if (random_percent(interleave_percent))
        send(partner.random_request_or_completion(16));
    end
    t = partner.new_tlp(KIND_MEM_WRITE, random_range(1, max_length), random_word() % 2 == 1);
    if (size == 1)
      t.start_dw = first_start;
    send(t);
  endtask

  // Groups of eight one-DW writes, each member one buffer row. Every second
  // member has its header at the end of the beat after the previous header,
  // and the link then pauses, so its block 0 keystream is asked for on the
  // previous header and is ready well before its row is written. Those are
  // the odd rows from the first row used, or the even ones with shift set.
  task automatic early_keystream_rows(input int groups, input bit shift);
    ide_tlp t;
    if (shift)
      send(partner.new_tlp(KIND_MEM_READ, 1, 1'b0));
    for (int g = 0; g < groups; g++) begin
      for (int m = 0; m < 8; m++) begin
        t = (m < 7) ? group_member(1, 1'b0) : partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0);
        t.start_dw = 4;
        if (m % 2 == 1)
          t.pause_after_start = 40;
        send(t);
      end
    end
  endtask

  task automatic confirm_failure(input string what);
    wait_drained();
    if (!bench_failed)
      report_error($sformatf("bench: %s was not taken as a failure", what));
    set_model_fail(1);
    reg_cycles(12);
    status_check({what, ": STATUS after the failure"});
  endtask

  // Good traffic, drained, then the bad TLP and followers that must be dropped
  task automatic failure_case(input string what, ide_tlp bad, input int followers = 3);
    repeat (2)
      send(partner.random_tlp(16));
    wait_drained();
    send(bad);
    core_cycles(150);
    repeat (followers)
      send(partner.random_tlp(16));
    confirm_failure(what);
    recover();
    status_check({what, ": STATUS after recovery"});
    repeat (3)
      send(partner.random_tlp(16));
    wait_drained();
  endtask

  task automatic check_invocation(input int slot, input string what);
    logic [7:0] base;
    base = 8'h40 + 8'(16 * slot);
    reg_check(base + 8'd9, partner.slot_invocation[slot][31:0], {what, ": INVOCATION_LOW"});
    reg_check(base + 8'd10, partner.slot_invocation[slot][63:32], {what, ": INVOCATION_HIGH"});
  endtask

  task automatic write_credit_registers(input int header_p, input int header_np, input int header_cpl,
                                        input int data_p, input int data_np, input int data_cpl,
                                        input bit aggregation, input string what);
    reg_write_register(ADDR_ADVERTISED_HEADER, {8'h0, 8'(header_cpl), 8'(header_np), 8'(header_p)});
    reg_write_register(ADDR_ADVERTISED_DATA_P, 32'(data_p));
    reg_write_register(ADDR_ADVERTISED_DATA_NP, 32'(data_np));
    reg_write_register(ADDR_ADVERTISED_DATA_CPL, 32'(data_cpl));
    reg_write_register(ADDR_CONTROL, {model_control[31:1], aggregation});
    status_check(what);
  endtask

  task automatic both_reset_pulse();
    #(core_period * real'(random_range(10, 90)) / 100.0);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    link_queue.delete();
    for (int i = 0; i < 6; i++)
      slot_in_link[i] = 0;
    fork
      begin
        #(core_period * 16.0);
        rst_core_n = 1'b1;
      end
      begin
        #(reg_period * 8.0);
        rst_reg_n = 1'b1;
      end
    join
  endtask

  task automatic background_traffic();
    ide_tlp t;
    traffic_running = 1'b1;
    while (traffic_on) begin
      if (link_queue.size() < 3 && crd_ready === 1'b1 && rst_core_n === 1'b1) begin
        t = partner.random_tlp(64);
        if (slot_ready[2 * t.sub_stream + t.key_set])
          send(t);
      end
      core_cycles(random_range(5, 60));
    end
    traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    while (traffic_running)
      @(posedge clk_core);
  endtask

  task automatic wait_request();
    while (reg_req !== 1'b1)
      @(negedge clk_reg);
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  task automatic test_workload();
    longint numerator;
    longint denominator;
    initial_reset();
    setup_engine(1'b0, 1'b0, 6'h15);
    status_check("idle after set-up");
    fab_mode = FAB_ALWAYS;
    measure_every = 1'b1;
    start_rate();
    for (int i = 0; i < 300; i++)
      send(partner.new_tlp(KIND_MEM_WRITE, 64, 1'b1));
    wait_drained(400000);
    rate_active = 1'b0;
    $display("workload: %0d link beats from cycle %0d to %0d, %0d credit waits", rate_beats, rate_first_cycle,
             rate_last_cycle, link_credit_waits);
    numerator = 1000 * (rate_beats - 1);
    denominator = rate_last_cycle - rate_first_cycle;
    if (denominator <= 0)
      report_error("workload: no beats were measured");
    else if (numerator % denominator == 0)
      $display("FIGURE link_beats_per_kcycle %0d", numerator / denominator);
    else
      $display("FIGURE link_beats_per_kcycle %0.2f", real'(numerator) / real'(denominator));

    // window of the write traffic, for power
    $display("FIGURE traffic_start_ns %0.0f", rate_first_ns);
    $display("FIGURE traffic_end_ns %0.0f", rate_last_ns);
    check_invocation(0, "after the workload");
    status_check("after the workload");
  endtask

  // ------------------------------------------------------------------
  // Exact timing
  // ------------------------------------------------------------------

  // Figures of the timed cases at the start of the latency run. They hold
  // for the cases exactly as written and in this order, right after set-up,
  // each case starting after 300 idle cycles, with fab_ready held at 1 and
  // the link sending a beat every eight cycles unless the case says
  // otherwise. latency_sum adds up the release latencies of the case's TLPs
  // (a group member counts from its own MAC beat), and span runs from the
  // first link beat of the case to its last fabric beat. Any change in the
  // engine's scheduling moves them, so renew the table from the run's
  // "timing" lines when such a change is intended.
  function automatic bit timing_expected(input string name, output int latency_sum, output int span);
    case (name)
      "reads":       begin latency_sum =  228; span =  172; end
      "writes":      begin latency_sum =  192; span =  132; end
      "completions": begin latency_sum =  152; span =  116; end
      "short_mix":   begin latency_sum =  228; span =  236; end
      "long_short":  begin latency_sum = 2251; span =  669; end
      "groups":      begin latency_sum = 1161; span =  232; end
      "long_groups": begin latency_sum =  851; span =  530; end
      "paused":      begin latency_sum =  818; span =  531; end
      "slow_link":   begin latency_sum =   96; span =  932; end
      "slow_beats":  begin latency_sum =  531; span = 2282; end
      "write_read":  begin latency_sum = 4520; span = 3860; end
      default:       return 1'b0;
    endcase
    return 1'b1;
  endfunction

  task automatic timing_begin();
    wait_drained();
    core_cycles(300);
    timed.delete();
    timing_collect = 1'b1;
  endtask

  task automatic timing_end(input string name);
    longint latency_sum;
    longint first_cycle;
    longint last_cycle;
    int expected_latency_sum;
    int expected_span;
    timing_collect = 1'b0;
    wait_drained();
    latency_sum = 0;
    first_cycle = timed[0].first_beat_cycle;
    last_cycle = -1;
    foreach (timed[i]) begin
      latency_sum += timed[i].sop_cycle - timed[i].last_beat_cycle;
      if (timed[i].eop_cycle > last_cycle)
        last_cycle = timed[i].eop_cycle;
    end
    $display("timing %s: latency_sum %0d span %0d (%0d TLPs)", name, latency_sum, last_cycle - first_cycle,
             timed.size());
    if (!timing_expected(name, expected_latency_sum, expected_span))
      report_error($sformatf("timing %s: no figures in the table", name));
    else if (latency_sum != expected_latency_sum || last_cycle - first_cycle != expected_span)
      report_error($sformatf("timing %s: latency_sum %0d and span %0d, the table has %0d and %0d", name,
                             latency_sum, last_cycle - first_cycle, expected_latency_sum, expected_span));
  endtask

  task automatic test_timing();
    ide_tlp t;

    // one-beat TLPs on one slot at the highest rate
    timing_begin();
    repeat (24)
      send(partner.new_tlp(KIND_MEM_READ, 1, 1'b0));
    timing_end("reads");

    timing_begin();
    repeat (16)
      send(partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0));
    timing_end("writes");

    timing_begin();
    repeat (16)
      send(partner.new_tlp(KIND_COMPLETION, 1, 1'b0));
    timing_end("completions");

    // runs opened by a TLP without payload
    timing_begin();
    repeat (8) begin
      send(partner.new_tlp(KIND_MESSAGE, 1, 1'b1));
      send(partner.new_tlp(KIND_MEM_WRITE, 3, 1'b0));
      send(partner.new_tlp(KIND_MEM_WRITE, 4, 1'b0));
    end
    timing_end("short_mix");

    // long and 20-byte writes, then 7 DW reads
    timing_begin();
    repeat (6) begin
      send(partner.new_tlp(KIND_MEM_WRITE, 64, 1'b1));
      send(partner.new_tlp(KIND_MEM_WRITE, 5, 1'b0));
    end
    repeat (8)
      send(partner.new_tlp(KIND_MEM_READ, 1, 1'b0));
    timing_end("long_short");

    // groups of 5 DW members, closed by a one-beat write
    timing_begin();
    for (int size = 2; size <= 8; size++) begin
      repeat (size - 1)
        send(group_member(1, 1'b0));
      send(partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0));
    end
    timing_end("groups");

    timing_begin();
    repeat (3) begin
      send(group_member(64, 1'b1));
      send(group_member(64, 1'b1));
      send(group_member(5, 1'b0));
      send(partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0));
    end
    timing_end("long_groups");

    // The link pauses inside a long write after one-beat writes of the same
    // slot, so that its keystream FIFO fills while the slot's refills are due.
    timing_begin();
    repeat (3)
      send(partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0));
    t = partner.new_tlp(KIND_MEM_WRITE, 64, 1'b1);
    t.pause_after_start = 300;
    send(t);
    repeat (4)
      send(partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0));
    repeat (4)
      send(partner.new_tlp(KIND_MEM_READ, 1, 1'b0));
    timing_end("paused");

    // a beat every 40 cycles, so that keystream runs ahead of long writes
    timing_begin();
    link_spacing_min = 40;
    link_spacing_max = 40;
    repeat (2) begin
      send(partner.new_tlp(KIND_MEM_WRITE, 64, 1'b1));
      repeat (3)
        send(partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0));
    end
    timing_end("slow_link");
    link_spacing_min = 8;
    link_spacing_max = 8;

    // Long writes whose own beats come every 40 cycles, each followed by
    // one-beat writes of the same slot at the highest rate, so that those
    // take entries while the long write's pipeline has no keystream room.
    timing_begin();
    for (int round = 0; round < 6; round++) begin
      t = partner.new_tlp(KIND_MEM_WRITE, 64, 1'b1);
      t.beat_gap = 40;
      send(t);
      repeat (1 + round % 3)
        send(partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0));
      repeat (2)
        send(partner.new_tlp(KIND_MEM_READ, 1, 1'b0));
    end
    timing_end("slow_beats");

    // 256-byte writes and one-beat reads at line rate
    timing_begin();
    repeat (48) begin
      send(partner.new_tlp(KIND_MEM_WRITE, 64, 1'b1));
      send(partner.new_tlp(KIND_MEM_READ, 1, 1'b0));
    end
    timing_end("write_read");
  endtask

  task automatic latency_single(ide_tlp t, input int start);
    t.start_dw = start;
    t.measure_latency = 1'b1;
    send(t);
    wait_drained();
    core_cycles(random_range(10, 40));
  endtask

  task automatic test_latency();
    int position;
    int sizes [7] = '{1, 4, 5, 8, 16, 33, 64};
    ide_tlp t;
    int line_rate_max;
    int group_max;
    initial_reset();
    setup_engine(1'b1, 1'b0, 6'h15);
    fab_mode = FAB_ALWAYS;
    test_timing();

    // slot 0 carries into the high word of its invocation counter on the way
    set_invocation(0, 64'h0000_0001_ffff_fffd);
    mark_ready(6'h01);
    core_cycles(300);
    fab_mode = FAB_ALWAYS;

    // every kind, short and long, at every alignment
    position = 0;
    for (int round = 0; round < 2; round++) begin
      for (int kind = 0; kind < KIND_COUNT; kind++) begin
        int length;
        length = (kind == KIND_ATOMIC) ? random_range(1, 8) : (round == 0 ? random_range(1, 8) : random_range(9, 64));
        latency_single(partner.new_tlp(kind, length, position % 2 == 1), position % 8);
        position++;
      end
    end
    foreach (sizes[i]) begin
      latency_single(partner.new_tlp(KIND_MEM_WRITE, sizes[i], 1'b1), random_range(0, 7));
      latency_single(partner.new_tlp(KIND_COMPLETION_DATA, sizes[i], 1'b0), random_range(0, 7));
    end

    // groups closed by a one-beat member
    for (int g = 0; g < 4; g++) begin
      for (int m = 0; m <= g; m++) begin
        t = group_member(g == 0 ? 64 : random_range(1, 64), random_word() % 2 == 1);
        if (m == 0) begin
          t.measure_latency = 1'b1;
          t.start_dw = random_range(0, 7);
        end
        send(t);
      end
      t = partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0);
      t.start_dw = 0;
      send(t);
      wait_drained();
      core_cycles(30);

      // the next TLP of the same slot after a group
      latency_single(partner.new_tlp(KIND_MEM_WRITE, random_range(1, 4), 1'b0), random_range(0, 7));
    end

    // longer groups of short members, closed by a member of several blocks
    for (int g = 0; g < 6; g++) begin
      for (int m = 0; m <= g; m++) begin
        t = group_member(random_range(1, 12), random_word() % 2 == 1);
        if (m == 0) begin
          t.measure_latency = 1'b1;
          t.start_dw = random_range(0, 7);
        end
        send(t);
      end
      send(partner.new_tlp(KIND_MEM_WRITE, random_range(9, 64), random_word() % 2 == 1));
      wait_drained();
      core_cycles(30);
    end

    // reads at the highest rate on one sub-stream, then one-beat writes and completions
    for (int i = 0; i < 24; i++) begin
      t = partner.new_tlp(KIND_MEM_READ, 1, 1'b0);
      t.measure_latency = 1'b1;
      send(t);
    end
    wait_drained();
    for (int i = 0; i < 16; i++) begin
      t = partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0);
      t.measure_latency = 1'b1;
      send(t);
    end
    wait_drained();
    for (int i = 0; i < 16; i++) begin
      t = partner.new_tlp(KIND_COMPLETION, 1, 1'b0);
      t.measure_latency = 1'b1;
      send(t);
    end
    wait_drained();

    check_invocation(0, "after the carry");
    status_check("after the latency run");
    if (latency_count == 0)
      report_error("no release latency was measured");
    if (latency_max > 13)
      report_error($sformatf("release latency of %0d cycles is above 13", latency_max));
    $display("FIGURE release_latency_spaced_cycles %0d", latency_max);

    // the figure of the run covers the spaced TLPs, the line-rate mixes and
    // the group cases
    line_rate_cases(line_rate_max);
    group_cases(group_max);
    if (group_max > line_rate_max)
      line_rate_max = group_max;
    $display("FIGURE release_latency_cycles %0d", line_rate_max > latency_max ? line_rate_max : latency_max);
    group_rule_cases();
  endtask

  // Release latency of the TLPs collected since timing_begin. A TLP counts
  // only when every earlier one had left by the eighth edge after its MAC
  // beat, so that nothing waited ahead of it. A group member counts from the
  // MAC beat of its closing member.
  task automatic timed_latency(input string heading, output int worst, output int measured, output int late);
    int above_bound;
    timed_latency_rule(heading, 1'b0, worst, measured, late, above_bound);
  endtask

  // With group_rule set, a group's second member is held to 13 cycles when
  // its first member was the first TLP after a pause, or when every
  // invocation of its key slot since the last pause was a group opened by a
  // member of 1 to 16 payload bytes, and to 34 cycles otherwise. Every other
  // TLP is held to 13. A pause is more than 100 cycles without a link beat.
  // The first TLP of a case always follows one, because timing_begin leaves
  // the link idle for 300 cycles, long after the slots were made ready.
  task automatic timed_latency_rule(input string heading, input bit group_rule, output int worst,
                                    output int measured, output int late, output int above_bound);
    longint cleared;
    bit short_groups_only [6];
    bit opened_after_pause;
    int group;
    int member;
    bit second;
    int second_measured [2];
    int second_worst [2];
    timing_collect = 1'b0;
    wait_drained();
    worst = -1;
    measured = 0;
    late = 0;
    above_bound = 0;
    cleared = -1;
    group = 0;
    member = 0;
    opened_after_pause = 1'b0;
    second_measured = '{0, 0};
    second_worst = '{-1, -1};
    foreach (timed[i]) begin
      int latency;
      int bound;
      bit pause;

      // pauses and invocations of the slot
      pause = i == 0 || timed[i].first_beat_cycle - timed[i - 1].last_beat_cycle > 100;
      if (pause)
        foreach (short_groups_only[s])
          short_groups_only[s] = 1'b1;
      second = 1'b0;
      if (timed[i].group_member || timed[i].group_close) begin
        member = (timed[i].group_id == group) ? member + 1 : 0;
        second = member == 1;
        group = timed[i].group_id;
        if (member == 0) begin
          opened_after_pause = pause;
          if (timed[i].plain.size() < 1 || timed[i].plain.size() > 16)
            short_groups_only[timed[i].slot] = 1'b0;
        end
      end
      else begin
        if (timed[i].m_bit)
          short_groups_only[timed[i].slot] = 1'b0;
      end
      bound = 13;
      if (group_rule && second && !opened_after_pause && !short_groups_only[timed[i].slot])
        bound = 34;

      latency = int'(timed[i].sop_cycle - timed[i].verdict_cycle);
      if (cleared <= timed[i].verdict_cycle + 8) begin
        measured++;
        if (latency > worst)
          worst = latency;
        if (latency > 13)
          late++;
        if (latency > bound) begin
          above_bound++;
          if (above_bound <= 5)
            $display("release latency %0d cycles for %s%s", latency, tlp_text(timed[i]),
                     !group_rule ? "" : timed[i].group_id == 0 ? $sformatf(", alone, bound %0d", bound) :
                     $sformatf(", member %0d of group %0d, bound %0d", member + 1, group, bound));
        end
        if (second) begin
          second_measured[bound == 13 ? 0 : 1]++;
          if (latency > second_worst[bound == 13 ? 0 : 1])
            second_worst[bound == 13 ? 0 : 1] = latency;
        end
      end
      if (timed[i].eop_cycle > cleared)
        cleared = timed[i].eop_cycle;
    end
    if (!group_rule) begin
      $display("%s: %0d TLPs, %0d measured, worst %0d cycles, %0d above 13", heading, timed.size(), measured, worst,
               late);
      return;
    end
    $display("%s: %0d TLPs, %0d measured, worst %0d cycles, %0d above 13, %0d above the bound", heading, timed.size(),
             measured, worst, late, above_bound);
    $display("%s: second members %0d measured to 13 cycles, worst %0d, and %0d to 34 cycles, worst %0d", heading,
             second_measured[0], second_worst[0], second_measured[1], second_worst[1]);
    if (second_measured[0] + second_measured[1] == 0)
      report_error($sformatf("%s: no second member was measured", heading));
  endtask

  // Short TLPs at one beat every eight cycles, with every key slot ready for
  // well over 200 cycles
  task automatic line_rate_cases(output int highest);
    string names [3] = '{"slots in turn", "one posted slot", "one non-posted slot"};
    int worst [3];
    int measured [3];
    int late [3];
    bit payload;
    ide_tlp t;
    for (int slot = 1; slot < 6; slot += 2)
      load_slot(slot);
    mark_ready(6'h2a);
    core_cycles(1000);

    // one whole TLP a beat from DW 0, beat i on slot i mod 6
    timing_begin();
    for (int i = 0; i < 720; i++) begin
      payload = random_percent(50);
      case ((i % 6) / 2)
        0: t = partner.new_tlp(payload ? KIND_MEM_WRITE : KIND_MESSAGE, 1, 1'b0);
        1: t = partner.new_tlp(payload ? KIND_CONFIG_WRITE : KIND_MEM_READ, 1, 1'b0);
        default: t = partner.new_tlp(payload ? KIND_COMPLETION_DATA : KIND_COMPLETION, 1, 1'b0);
      endcase
      t.key_set = 1'(i % 2);
      t.start_dw = 0;
      send(t);
    end
    timed_latency({"line rate, ", names[0]}, worst[0], measured[0], late[0]);

    // packed back to back on one slot
    timing_begin();
    for (int i = 0; i < 240; i++) begin
      if (random_percent(40))
        t = partner.new_tlp(KIND_MESSAGE, 1, 1'b1);
      else
        t = partner.new_tlp(KIND_MEM_WRITE, random_range(1, 4), 1'b0);
      send(t);
    end
    timed_latency({"line rate, ", names[1]}, worst[1], measured[1], late[1]);

    timing_begin();
    for (int i = 0; i < 240; i++)
      send(partner.new_tlp(random_percent(50) ? KIND_MEM_READ : KIND_CONFIG_WRITE, 1, 1'b0));
    timed_latency({"line rate, ", names[2]}, worst[2], measured[2], late[2]);

    highest = -1;
    foreach (worst[i])
      if (worst[i] > highest)
        highest = worst[i];
    $display("FIGURE release_latency_line_rate_cycles %0d", highest);
    foreach (worst[i]) begin
      if (measured[i] == 0)
        report_error($sformatf("line rate, %s: no release latency was measured", names[i]));
      else if (worst[i] > 13)
        report_error($sformatf("line rate, %s: release latency of %0d cycles is above 13", names[i], worst[i]));
    end
  endtask

  // Posted write of 1 to 3 DW with a 3 or 4 DW header, either a group member
  // or a TLP that closes its group or stands alone
  function automatic ide_tlp short_write(input bit member);
    int length;
    length = random_range(1, 3);
    if (member)
      return group_member(length, random_percent(50));
    return partner.new_tlp(KIND_MEM_WRITE, length, random_percent(50));
  endfunction

  // Packed 7 DW reads on one slot, and with writes set a one-DW
  // configuration write as every fifth TLP. About 2,000 cycles in, software
  // loads the idle slot, waits for its hash key and marks it ready, and the
  // stream then runs on for 3,000 cycles.
  task automatic key_load_stream(input int slot, input int idle, input bit writes);
    bit streaming;
    int count;
    int waited;
    timing_begin();
    partner.key_set[1] = 1'(slot % 2);
    streaming = 1'b1;
    count = 0;
    fork
      while (streaming) begin
        while (link_queue.size() < 4) begin
          send(partner.new_tlp(writes && count % 5 == 4 ? KIND_CONFIG_WRITE : KIND_MEM_READ, 1, 1'b0));
          count++;
        end
        core_cycles(1);
      end
      begin
        core_cycles(2000);
        load_slot(idle);
        wait_hash_key(idle, waited);
        mark_ready(6'(1 << idle));
        $display("key load of slot %0d: hash key ready after %0d cycles, KEY_READY written at cycle %0d", idle,
                 waited, reg_ack_cycle);
        core_cycles(3000);
        streaming = 1'b0;
      end
    join
  endtask

  // Aggregated groups at line rate and on an idle link, with every key slot
  // ready for well over 200 cycles
  task automatic group_cases(output int highest);
    string names [3] = '{"two-member groups", "group pairs", "group on an idle link"};
    int worst [3];
    int measured [3];
    int late [3];
    ide_tlp t;

    // groups of two on slot 0, packed back to back
    timing_begin();
    repeat (400) begin
      send(short_write(1'b1));
      send(short_write(1'b0));
    end
    timed_latency({"latency case ", names[0]}, worst[0], measured[0], late[0]);

    // a group of two, then one with two messages without payload inside
    timing_begin();
    repeat (100) begin
      send(short_write(1'b1));
      send(short_write(1'b0));
      send(short_write(1'b1));
      repeat (2) begin
        t = partner.new_tlp(KIND_MESSAGE, 1, 1'b1);
        t.m_bit = 1'b0;
        send(t);
      end
      send(short_write(1'b0));
    end
    timed_latency({"latency case ", names[1]}, worst[1], measured[1], late[1]);

    // two writes of 3 DW with 3 DW headers, alone, from every start DW
    timing_begin();
    for (int start = 0; start < 8; start++) begin
      t = group_member(3, 1'b0);
      t.start_dw = start;
      send(t);
      send(partner.new_tlp(KIND_MEM_WRITE, 3, 1'b0));
      wait_drained();
      core_cycles(300);
    end
    timed_latency({"latency case ", names[2]}, worst[2], measured[2], late[2]);

    highest = -1;
    foreach (worst[i])
      if (worst[i] > highest)
        highest = worst[i];
    foreach (worst[i]) begin
      if (measured[i] == 0)
        report_error($sformatf("latency case %s: no release latency was measured", names[i]));
      else if (late[i] > 0)
        report_error($sformatf("latency case %s: %0d of %0d TLPs above 13 cycles, worst %0d", names[i], late[i],
                               measured[i], worst[i]));
    end
  endtask

  function automatic ide_tlp message_member();
    ide_tlp t;
    t = partner.new_tlp(KIND_MESSAGE, 1, 1'b1);
    t.m_bit = 1'b0;
    return t;
  endfunction

  // Reads across a key load of an idle slot, with every key slot ready for
  // well over 200 cycles. These run apart from the bench runs of
  // design.json, since they still fail (make key-load-latency and
  // signoff/pending).
  task automatic test_key_load();
    string names [2] = '{"reads across a key load", "reads and writes across a key load"};
    int worst [2];
    int measured [2];
    int late [2];
    initial_reset();
    setup_engine(1'b1, 1'b0);
    fab_mode = FAB_ALWAYS;
    core_cycles(1200);
    key_load_stream(2, 3, 1'b0);
    timed_latency({"latency case ", names[0]}, worst[0], measured[0], late[0]);
    key_load_stream(3, 0, 1'b1);
    timed_latency({"latency case ", names[1]}, worst[1], measured[1], late[1]);
    foreach (worst[i]) begin
      if (measured[i] == 0)
        report_error($sformatf("latency case %s: no release latency was measured", names[i]));
      else if (late[i] > 0)
        report_error($sformatf("latency case %s: %0d of %0d TLPs above 13 cycles, worst %0d", names[i], late[i],
                               measured[i], worst[i]));
    end
  endtask

  // Groups on posted slot 0 at one beat every eight cycles, after single
  // writes that leave the AES no time to spare and among long writes
  task automatic group_rule_cases();
    string names [2] = '{"pairs after single writes", "long writes among groups"};
    int worst [2];
    int measured [2];
    int late [2];
    int above_bound [2];
    ide_tlp t;

    // 1 to 12 one-beat writes, then a pair opened by 1 to 16 payload bytes.
    // Every 25th round begins after a link pause with one to three pairs.
    timing_begin();
    for (int round = 0; round < 300; round++) begin
      if (round % 25 == 24) begin
        wait_link_idle();
        core_cycles(120);
        repeat (random_range(1, 3)) begin
          send(group_member(random_range(1, 4), random_percent(50)));
          send(short_write(1'b0));
        end
      end
      repeat (random_range(1, 12)) begin
        t = partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0);
        t.start_dw = 0;
        send(t);
      end
      send(group_member(random_range(1, 4), random_percent(50)));
      send(short_write(1'b0));
    end
    timed_latency_rule({"latency case ", names[0]}, 1'b1, worst[0], measured[0], late[0], above_bound[0]);

    // long writes, short writes, messages and groups, packed
    timing_begin();
    repeat (600) begin
      case (random_range(0, 7))
        0: repeat (random_range(1, 6))
          send(short_write(1'b0));
        1: send(partner.new_tlp(KIND_MESSAGE, 1, 1'b1));
        2, 3: send(partner.new_tlp(KIND_MEM_WRITE, random_range(8, 64), random_percent(50)));
        4: begin
          repeat (random_range(1, 3))
            send(random_percent(40) ? message_member() : short_write(1'b1));
          send(short_write(1'b0));
        end
        5: begin
          send(group_member(random_range(8, 64), random_percent(50)));
          send(short_write(1'b0));
        end
        default: begin
          send(short_write(1'b1));
          send(short_write(1'b0));
        end
      endcase
    end
    timed_latency_rule({"latency case ", names[1]}, 1'b1, worst[1], measured[1], late[1], above_bound[1]);

    foreach (worst[i]) begin
      if (measured[i] == 0)
        report_error($sformatf("latency case %s: no release latency was measured", names[i]));
      else if (above_bound[i] > 0)
        report_error($sformatf("latency case %s: %0d of %0d TLPs above their bound, worst %0d", names[i],
                               above_bound[i], measured[i], worst[i]));
    end
  endtask

  // ------------------------------------------------------------------
  // Release latency held to 13 cycles for every TLP
  // ------------------------------------------------------------------

  // figures by class, in order of first use
  string limit_classes [$];
  int limit_measured [string];
  int limit_late [string];
  int limit_worst [string];
  string limit_worst_text [string];
  string limit_class_of [int];
  bit limit_shown_only [string];
  int limit_lines = 0;

  // Classes of a case that the test shows without judging
  function automatic bit shown_only(input string name);
    foreach (limit_shown_only[case_name])
      if (name.len() >= case_name.len() && name.substr(0, case_name.len() - 1) == case_name)
        return 1'b1;
    return 1'b0;
  endfunction

  // A TLP counts when every earlier one had left or was dropped by the
  // eighth edge after its MAC beat. A group member counts from the MAC beat
  // of its closing member, and second and later members are held to 13
  // cycles like every other TLP. The class of a TLP is its place in its
  // group, unless the test named it in limit_class_of.
  task automatic tally_latency(input string case_name);
    longint cleared;
    int members [int];
    timing_collect = 1'b0;
    wait_drained();
    cleared = -1;
    foreach (timed[i]) begin
      ide_tlp t;
      string name;
      string text;
      int position;
      int latency;
      t = timed[i];

      position = 0;
      if (t.group_id != 0) begin
        position = members.exists(t.group_id) ? members[t.group_id] + 1 : 1;
        members[t.group_id] = position;
      end
      if (limit_class_of.exists(t.id))
        name = limit_class_of[t.id];
      else
        name = {case_name, ", ", position == 0 ? "single TLPs" : position == 1 ? "first members" :
                position == 2 ? "second members" : "later members"};
      if (!limit_measured.exists(name)) begin
        limit_classes.push_back(name);
        limit_measured[name] = 0;
        limit_late[name] = 0;
        limit_worst[name] = -1;
        limit_worst_text[name] = "";
      end

      if (t.sop_seen && cleared <= t.verdict_cycle + 8) begin
        latency = int'(t.sop_cycle - t.verdict_cycle);
        text = $sformatf("%0d cycles for %s%s, MAC beat at cycle %0d, first fabric beat at cycle %0d", latency,
                         tlp_text(t), position == 0 ? "" : $sformatf(", member %0d of group %0d", position,
                         t.group_id), t.verdict_cycle, t.sop_cycle);
        limit_measured[name]++;
        if (latency > limit_worst[name]) begin
          limit_worst[name] = latency;
          limit_worst_text[name] = text;
        end
        if (latency > 13) begin
          limit_late[name]++;
          limit_lines++;
          if (limit_lines <= 10)
            $display("release latency %s", text);
        end
      end
      if (t.eop_cycle > cleared)
        cleared = t.eop_cycle;
    end
  endtask

  // Prints the figures of every class and fails on any TLP over 13 cycles
  task automatic judge_latency();
    int measured;
    int late;
    string worst_name;
    string misses;
    measured = 0;
    late = 0;
    worst_name = "";
    misses = "";
    foreach (limit_classes[i]) begin
      string name;
      name = limit_classes[i];
      if (shown_only(name)) begin
        $display("%s: %0d measured, %0d over 13 cycles, worst %s (shown, not judged here)", name,
                 limit_measured[name], limit_late[name], limit_measured[name] > 0 ? limit_worst_text[name] : "-");
        continue;
      end
      if (limit_measured[name] == 0)
        $display("%s: none measured", name);
      else
        $display("%s: %0d measured, %0d over 13 cycles, worst %s", name, limit_measured[name], limit_late[name],
                 limit_worst_text[name]);
      measured += limit_measured[name];
      late += limit_late[name];
      if (limit_late[name] > 0)
        misses = {misses, $sformatf(" [%s: %0d of %0d, worst %0d]", name, limit_late[name], limit_measured[name],
                                    limit_worst[name])};
      if (limit_measured[name] > 0 && (worst_name == "" || limit_worst[name] > limit_worst[worst_name]))
        worst_name = name;
    end
    if (measured == 0) begin
      report_error($sformatf("%s: no release latency was measured", test_name));
      return;
    end
    $display("%s: %0d TLPs measured, %0d over 13 cycles, worst %s", test_name, measured, late,
             limit_worst_text[worst_name]);
    if (late > 0)
      report_error($sformatf("%s: %0d of %0d TLPs over 13 cycles, worst %s%s", test_name, late, measured,
                             limit_worst_text[worst_name], misses));
  endtask

  // Packed 7 DW reads on a non-posted slot, and with writes set a one-DW
  // configuration write as every fifth TLP. After lead cycles software
  // loads the idle slot, waits for its hash key and marks it ready, and the
  // stream stops tail cycles after the KEY_READY write is acknowledged.
  task automatic load_across_reads(input int slot, input int idle, input bit writes, input int lead, input int tail,
                                   output longint ready_cycle);
    bit streaming;
    int count;
    int waited;
    partner.key_set[1] = 1'(slot % 2);
    streaming = 1'b1;
    count = 0;
    fork
      // Two queued TLPs hold the link at one beat every eight cycles, and
      // the stream then ends within three beats of being stopped.
      while (streaming) begin
        while (link_queue.size() < 2) begin
          send(partner.new_tlp(writes && count % 5 == 4 ? KIND_CONFIG_WRITE : KIND_MEM_READ, 1, 1'b0));
          count++;
        end
        core_cycles(1);
      end
      begin
        core_cycles(lead);
        load_slot(idle);
        wait_hash_key(idle, waited);
        mark_ready(6'(1 << idle));
        ready_cycle = reg_ack_cycle;
        $display("key load of slot %0d under traffic on slot %0d: hash key ready after %0d cycles, KEY_READY written at cycle %0d",
                 idle, slot, waited, ready_cycle);
        core_cycles(tail);
        streaming = 1'b0;
      end
    join
  endtask

  task automatic test_latency_key_load();
    int others [5] = '{0, 1, 3, 4, 5};
    int idle;
    longint ready_cycle;
    initial_reset();
    setup_engine(1'b0, 1'b0);
    fab_mode = FAB_ALWAYS;
    core_cycles(1200);

    // reads on slot 3, slot 2 loaded
    timing_begin();
    load_across_reads(3, 2, 1'b0, random_range(1500, 2500), 3000, ready_cycle);
    tally_latency("reads on slot 3, slot 2 loaded");

    // reads and writes on slot 2, an idle slot loaded
    idle = others[random_range(0, 4)];
    timing_begin();
    load_across_reads(2, idle, 1'b1, random_range(1500, 2500), 3000, ready_cycle);
    tally_latency($sformatf("reads and writes on slot 2, slot %0d loaded", idle));

    check_invocation(2, "after the key loads");
    check_invocation(3, "after the key loads");
    status_check("after the key loads");
    judge_latency();
  endtask

  // Posted write on slot 0 of 1 to 4 DW, a group member or not
  function automatic ide_tlp posted_write(input bit member);
    if (member)
      return group_member(random_range(1, 4), random_percent(50));
    return partner.new_tlp(KIND_MEM_WRITE, random_range(1, 4), random_percent(50));
  endfunction

  // Short posted TLPs and groups on slot 0, long writes on slot 0 or 1, and
  // reads and completions on the other slots, packed at line rate
  task automatic test_latency_long_writes();
    ide_tlp t;
    initial_reset();
    setup_engine(1'b1, 1'b0);
    fab_mode = FAB_ALWAYS;
    core_cycles(1200);

    timing_begin();
    repeat (2500) begin
      case (random_range(0, 9))
        0, 1, 2: repeat (random_range(1, 6))
          send(posted_write(1'b0));
        3: repeat (random_range(1, 2))
          send(partner.new_tlp(KIND_MESSAGE, 1, 1'b1));
        4, 5: begin
          repeat (random_range(1, 3))
            send(random_percent(40) ? message_member() : posted_write(1'b1));
          send(posted_write(1'b0));
        end
        6, 7: begin
          t = partner.new_tlp(KIND_MEM_WRITE, random_range(5, 64), random_percent(50));
          t.key_set = 1'(random_range(0, 1));
          send(t);
        end
        8: begin
          t = partner.new_tlp(KIND_MEM_READ, 1, random_percent(50));
          t.key_set = 1'(random_range(0, 1));
          send(t);
        end
        default: begin
          t = partner.new_tlp(random_percent(50) ? KIND_COMPLETION : KIND_COMPLETION_DATA, random_range(1, 8));
          t.key_set = 1'(random_range(0, 1));
          send(t);
        end
      endcase
    end
    tally_latency("long writes among groups");

    check_invocation(0, "after the long writes");
    check_invocation(1, "after the long writes");
    status_check("after the long writes");
    judge_latency();
  endtask

  // One-beat posted writes on slot 0, then a pair whose first member has 1
  // to 4 DW of payload, packed at line rate
  task automatic test_latency_group_pairs();
    initial_reset();
    setup_engine(1'b1, 1'b0);
    fab_mode = FAB_ALWAYS;
    core_cycles(1200);

    timing_begin();
    repeat (300) begin
      repeat (random_range(1, 12))
        send(partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0));
      send(group_member(random_range(1, 4), random_percent(50)));
      send(partner.new_tlp(KIND_MEM_WRITE, random_range(1, 3), random_percent(50)));
    end
    tally_latency("pairs after single writes");

    check_invocation(0, "after the pairs");
    status_check("after the pairs");
    judge_latency();
  endtask

  // Reads on slot 3 across a load of slot 4. The link then stays idle for
  // 625 cycles, and a 3 DW atomic request on slot 3 follows alone.
  task automatic test_latency_idle_load();
    ide_tlp t;
    longint ready_cycle;
    longint last_beat;
    initial_reset();
    setup_engine(1'b0, 1'b0);
    fab_mode = FAB_ALWAYS;
    core_cycles(1200);

    // The reads across each load are judged by latency_key_load, so this
    // test judges only the lone writes after the idle link.
    limit_shown_only["reads across the load"] = 1'b1;

    for (int round = 0; round < 64; round++) begin
      timing_begin();
      load_across_reads(3, 4, 1'b0, random_range(1500, 2500), random_range(0, 40), ready_cycle);
      wait_link_idle();
      last_beat = timed[timed.size() - 1].last_beat_cycle;

      // 625 cycles from the last beat to the first beat of the write
      while (core_cycle < last_beat + 623)
        core_cycles(1);
      t = partner.new_tlp(KIND_ATOMIC, 3, 1'b0);
      limit_class_of[t.id] = "writes after the idle link";
      send(t);
      tally_latency("reads across the load");
      if (trace)
        $display("round %0d: last read at %0d, %0d cycles after KEY_READY, write from %0d to MAC beat %0d, left at %0d",
                 round, last_beat, last_beat - ready_cycle, t.first_beat_cycle, t.verdict_cycle, t.sop_cycle);
    end

    check_invocation(3, "after the idle rounds");
    status_check("after the idle rounds");
    judge_latency();
  endtask

  task automatic test_mix();
    real rate;
    ide_tlp t;
    initial_reset();
    setup_engine(1'b0, 1'b0, 6'h15);
    fab_mode = FAB_ALWAYS;
    measure_every = 1'b1;

    // writes and one-beat reads at line rate
    start_rate();
    for (int i = 0; i < 120; i++) begin
      send(partner.new_tlp(KIND_MEM_WRITE, 64, 1'b1));
      send(partner.new_tlp(KIND_MEM_READ, 1, 1'b0));
    end
    wait_drained(400000);
    rate_active = 1'b0;
    rate = measured_rate();
    $display("write and read mix: %0.2f link beats per kcycle over %0d beats, %0d credit waits", rate, rate_beats,
             link_credit_waits);
    if (link_credit_waits > 0)
      report_error($sformatf("write and read mix held back by credits (%0.2f beats per kcycle)", rate));

    // back-to-back 7 DW TLPs from every start alignment, and 8 DW ones
    for (int alignment = 0; alignment < 8; alignment++) begin
      for (int i = 0; i < 9; i++) begin
        case ((i + alignment) % 4)
          0: t = partner.new_tlp(KIND_MEM_READ, 1, 1'b0);
          1: t = partner.new_tlp(KIND_COMPLETION, 1, 1'b0);
          2: t = partner.new_tlp(KIND_CONFIG_READ, 1, 1'b0);
          default: t = partner.new_tlp(alignment % 2 == 1 ? KIND_MEM_READ : KIND_MESSAGE, 1, alignment % 2 == 1);
        endcase
        if (i == 0)
          t.start_dw = alignment;
        send(t);
      end
    end
    wait_drained();

    // one-beat TLPs with payload at the highest rate on one sub-stream
    for (int i = 0; i < 24; i++)
      send(partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0));
    for (int i = 0; i < 16; i++)
      send(partner.new_tlp(KIND_COMPLETION_DATA, 1, 1'b0));
    for (int i = 0; i < 16; i++)
      send(partner.new_tlp(i % 2 == 1 ? KIND_CONFIG_WRITE : KIND_IO_WRITE, 1, 1'b0));
    wait_drained();

    // the same, each run opened by a TLP without payload
    for (int stream = 0; stream < 3; stream++) begin
      for (int i = 0; i < 8; i++) begin
        case (stream)
          0: begin
            send(partner.new_tlp(KIND_MESSAGE, 1, 1'b1));
            send(partner.new_tlp(KIND_MEM_WRITE, random_range(1, 4), 1'b0));
            send(partner.new_tlp(KIND_MEM_WRITE, random_range(1, 4), 1'b0));
          end
          1: begin
            send(partner.new_tlp(KIND_CONFIG_READ, 1, 1'b0));
            send(partner.new_tlp(KIND_CONFIG_WRITE, 1, 1'b0));
            send(partner.new_tlp(KIND_IO_WRITE, 1, 1'b0));
          end
          default: begin
            send(partner.new_tlp(KIND_COMPLETION, 1, 1'b0));
            send(partner.new_tlp(KIND_COMPLETION_DATA, random_range(1, 4), 1'b0));
            send(partner.new_tlp(KIND_COMPLETION_DATA, random_range(1, 4), 1'b0));
          end
        endcase
      end
      wait_drained();
    end

    // long and 20-byte writes, then a burst of 7 DW reads
    for (int i = 0; i < 20; i++) begin
      send(partner.new_tlp(KIND_MEM_WRITE, 64, 1'b1));
      send(partner.new_tlp(KIND_MEM_WRITE, 5, 1'b0));
    end
    for (int i = 0; i < 16; i++)
      send(partner.new_tlp(KIND_MEM_READ, 1, 1'b0));
    wait_drained();

    // The same backlog, then a group left open while requests or completions
    // on one slot come faster than their tag masks, so that many TLPs wait
    // for their verdicts at once.
    reg_write_register(ADDR_CONTROL, 32'h1);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 10; i++) begin
        send(partner.new_tlp(KIND_MEM_WRITE, 64, 1'b1));
        send(partner.new_tlp(KIND_MEM_WRITE, 5, 1'b0));
      end
      send(group_member(1, 1'b0));
      for (int i = 0; i < 15; i++)
        send(partner.new_tlp(round % 2 == 0 ? KIND_MEM_READ : KIND_COMPLETION, 1, 1'b0));
      send(partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0));
      wait_drained();
    end
    reg_write_register(ADDR_CONTROL, 32'h0);
    status_check("after the mix");
    np_start_cases();
    all_verdict_contexts(8);
  endtask

  // Every key slot reloaded and marked ready at once, then a group opened on
  // slot 0, five completions on slot 5, a read on slot 3 and the closing write
  // of the group, at line rate. The fill of six fresh slots delays the masks
  // that the completions claim, so they wait for their verdicts while the
  // next TLPs arrive. With the group holding one context, the TLPs then hold
  // all six verdict contexts, and each context gives a verdict for its own
  // descriptor. The first completion starts at another DW in each burst.
  task automatic all_verdict_contexts(input int rounds);
    ide_tlp t;
    wait_drained();
    fab_mode = FAB_ALWAYS;
    reg_write_register(ADDR_CONTROL, 32'h1);
    for (int round = 0; round < rounds; round++) begin
      for (int slot = 0; slot < 6; slot++)
        load_slot(slot);
      mark_ready(6'h3f);
      partner.key_set = '{0, 1, 1};
      send(group_member(1, 1'b0));
      for (int i = 0; i < 5; i++) begin
        t = partner.new_tlp(KIND_COMPLETION, 1, 1'b0);
        if (i == 0)
          t.start_dw = round % 8;
        send(t);
      end
      send(partner.new_tlp(KIND_MEM_READ, 1, 1'b0));
      send(partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0));
      wait_drained();
    end
    reg_write_register(ADDR_CONTROL, 32'h0);
    for (int slot = 0; slot < 6; slot++)
      check_invocation(slot, "after the bursts over all verdict contexts");
    status_check("after the bursts over all verdict contexts");
  endtask

  task automatic test_aggregation();
    ide_tlp t;
    advertised_header = '{8, 16, 16};
    advertised_data = '{128, 16, 256};
    initial_reset();
    setup_engine(1'b1, 1'b0, 6'h15);
    status_check("minimum posted credits with aggregation");
    fab_mode = FAB_ALWAYS;

    // first use of the even rows, keystream before ciphertext
    measure_every = 1'b1;
    early_keystream_rows(64, 1'b1);
    wait_drained();

    // 5 DW members back to back, closed by a one-beat member
    for (int size = 2; size <= 8; size++) begin
      for (int m = 0; m < size - 1; m++)
        send(group_member(1, 1'b0));
      send(partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0));
    end
    wait_drained();

    // requests and completions between the members of an open group
    send(group_member(16, 1'b1));
    send(partner.new_tlp(KIND_MEM_READ, 1, 1'b0));
    send(group_member(1, 1'b0));
    send(partner.new_tlp(KIND_COMPLETION_DATA, 8, 1'b0));
    send(partner.new_tlp(KIND_COMPLETION, 1, 1'b0));
    send(group_member(64, 1'b1));
    send(partner.new_tlp(KIND_CONFIG_WRITE, 1, 1'b0));
    send(partner.new_tlp(KIND_MEM_WRITE, 3, 1'b0));
    wait_drained();

    // eight 256-byte writes take exactly the minimum posted credits
    for (int m = 0; m < 7; m++)
      send(group_member(64, 1'b1));
    send(partner.new_tlp(KIND_MEM_WRITE, 64, 1'b1));
    wait_drained();

    // groups of every size between single TLPs, with stalls
    measure_every = 1'b0;
    fab_mode = FAB_RANDOM;
    fab_ready_percent = 60;
    for (int g = 0; g < 20; g++) begin
      send_group(random_range(1, 8), random_percent(50) ? 8 : 64, 30, random_percent(30) ? random_range(0, 7) : -1);
      if (random_percent(40))
        send(partner.new_tlp(KIND_MEM_WRITE, random_range(1, 64), 1'b1));
    end
    wait_drained();
    fab_mode = FAB_ALWAYS;
    check_invocation(0, "after the groups");
    status_check("after aggregation");

    group_pairs(200);
    key_set_one_groups(16);
  endtask

  // Pairs of short groups packed back to back at line rate: two writes, then
  // a write, two messages without data and a write. Every member must be
  // decrypted with the keystream of its own group's invocation.
  task automatic group_pairs(input int pairs);
    ide_tlp t;
    wait_drained();
    start_rate();
    for (int pair = 0; pair < pairs; pair++) begin
      send(group_member(random_range(1, 3), random_word() % 2 == 1));
      send(partner.new_tlp(KIND_MEM_WRITE, random_range(1, 3), random_word() % 2 == 1));
      send(group_member(random_range(1, 3), random_word() % 2 == 1));
      repeat (2) begin
        t = partner.new_tlp(KIND_MESSAGE, 1, 1'b1);
        t.m_bit = 1'b0;
        send(t);
      end
      send(partner.new_tlp(KIND_MEM_WRITE, random_range(1, 3), random_word() % 2 == 1));
    end
    wait_drained();
    rate_active = 1'b0;
    $display("group pairs: %0d link beats, %0d credit waits", rate_beats, link_credit_waits);
    check_invocation(0, "after the group pairs");
    status_check("after the group pairs");
  endtask

  // Groups on posted key set 1 (slot 1). After an idle spell every block 1
  // entry of the slot is filled, and the opener of the first group hands its
  // block 1 on. Four single writes follow, so the opener of the second group
  // takes the entry that the first single emptied. That opener is flagged
  // ahead of its take, because the last single is 9 DW long and starts a
  // beat, and it claims the block 1 that its flag asked for. The first opener
  // takes each entry in turn. In every second lap the link pauses after the
  // second opener, so the claimed block is back before the closing member,
  // and otherwise the closing member comes at once and claims the block.
  task automatic key_set_one_groups(input int rounds);
    ide_tlp t;
    wait_drained();
    load_slot(1);
    mark_ready(6'h17);
    partner.key_set[0] = 1'b1;
    core_cycles(250);
    for (int round = 0; round < rounds; round++) begin
      while (partner.slot_invocation[1][1:0] != 2'(round))
        send(partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0));
      wait_drained();
      core_cycles(150);

      // opener with its block 1 filled
      send(group_member(random_range(1, 4), random_word() % 2 == 1));
      send(partner.new_tlp(KIND_MEM_WRITE, random_range(1, 3), random_word() % 2 == 1));
      repeat (3)
        send(partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0));
      t = partner.new_tlp(KIND_MEM_WRITE, 2, 1'b0);
      t.start_dw = 0;
      send(t);

      // opener with its block 1 in AES
      t = group_member(random_range(1, 4), random_word() % 2 == 1);
      if (round % 8 >= 4)
        t.pause_after_start = 40;
      send(t);
      send(partner.new_tlp(KIND_MEM_WRITE, random_range(1, 3), random_word() % 2 == 1));
      wait_drained();
    end
    partner.key_set[0] = 1'b0;
    check_invocation(1, "after the groups on key set 1");
    status_check("after the groups on key set 1");
  endtask

  // The failing part of each failures scenario; the rest is common.
  task automatic send_failure(input int scenario, output string what);
    ide_tlp t;
    case (scenario)
      0: begin
        what = "MAC failure of a single TLP";
        t = partner.new_tlp(KIND_MEM_WRITE, 16, 1'b1);
        t.breakage = BREAK_MAC;
        send(t);
      end
      1: begin
        what = "MAC failure of another sub-stream with a group open";
        send(group_member(8, 1'b1));
        send(group_member(1, 1'b0));
        t = partner.new_tlp(KIND_MEM_READ, 1, 1'b0);
        t.breakage = BREAK_MAC;
        send(t);
        core_cycles(100);
        send(partner.new_tlp(KIND_MEM_WRITE, 4, 1'b0));
      end
      2: begin
        what = "MAC failure of a group";
        repeat (3)
          send(group_member(random_range(1, 64), 1'b1));
        t = partner.new_tlp(KIND_MEM_WRITE, 2, 1'b0);
        t.breakage = BREAK_MAC;
        send(t);
      end
      3, 4: begin
        what = (scenario == 3) ? "ninth member" : "ninth member closing the group";
        repeat (8)
          send(group_member(1, 1'b0));
        if (scenario == 3)
          send(group_member(1, 1'b0));
        send(partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0));
      end
      5: begin
        what = "K change inside a group";
        send(group_member(4, 1'b0));
        t = group_member(4, 1'b0);
        t.key_set = 1'b1;
        send(t);
        send(partner.new_tlp(KIND_MEM_WRITE, 4, 1'b0));
      end
      6: begin
        what = "malformed member";
        send(group_member(4, 1'b0));
        t = group_member(4, 1'b0);
        t.breakage = BREAK_TD;
        send(t);
        send(partner.new_tlp(KIND_MEM_WRITE, 4, 1'b0));
      end
      7: begin
        what = "prefix type";
        t = partner.new_tlp(KIND_MEM_WRITE, 4, 1'b1);
        t.breakage = BREAK_PREFIX_TYPE;
        send(t);
      end
      8: begin
        what = "sub-stream out of range";
        t = partner.new_tlp(KIND_MEM_READ, 1, 1'b0);
        t.breakage = BREAK_SUB_STREAM;
        send(t);
      end
      9: begin
        what = "stream ID";
        t = partner.new_tlp(KIND_COMPLETION_DATA, 2, 1'b0);
        t.breakage = BREAK_STREAM_ID;
        send(t);
      end
      10: begin
        what = "sub-stream against the header class";
        t = partner.new_tlp(KIND_MEM_READ, 1, 1'b1);
        t.breakage = BREAK_CLASS;
        send(t);
      end
      11: begin
        what = "TD set";
        t = partner.new_tlp(KIND_MEM_WRITE, 8, 1'b0);
        t.breakage = BREAK_TD;
        send(t);
      end
      12: begin
        what = "Length 0";
        t = partner.new_tlp(KIND_MEM_WRITE, 1, 1'b1);
        t.breakage = BREAK_LENGTH_ZERO;
        send(t);
      end
      13: begin
        what = "Length 65";
        t = partner.new_tlp(KIND_COMPLETION_DATA, 1, 1'b0);
        t.breakage = BREAK_LENGTH_LONG;
        send(t);
      end
      14: begin
        what = "M 0 on a non-posted TLP";
        t = partner.new_tlp(KIND_MEM_READ, 1, 1'b1);
        t.breakage = BREAK_NO_MAC;
        send(t);
      end
      15: begin
        what = "M 0 on a completion";
        t = partner.new_tlp(KIND_COMPLETION, 1, 1'b0);
        t.breakage = BREAK_NO_MAC;
        send(t);
      end
      16: begin
        what = "one DW too many";
        t = partner.new_tlp(KIND_MEM_WRITE, 4, 1'b1);
        t.breakage = BREAK_DW_EXTRA;
        send(t);
      end
      17: begin
        what = "one DW too few";
        t = partner.new_tlp(KIND_COMPLETION_DATA, 4, 1'b0);
        t.breakage = BREAK_DW_MISSING;
        send(t);
      end
      18: begin
        what = "header DW missing";
        t = partner.new_tlp(KIND_MEM_READ, 1, 1'b0);
        t.breakage = BREAK_DW_MISSING;
        send(t);
      end
      19: begin
        what = "M 0 without aggregation";
        t = partner.new_tlp(KIND_MEM_WRITE, 4, 1'b0);
        t.m_bit = 1'b0;
        send(t);
      end
      20: begin
        what = "key set not ready";
        t = partner.new_tlp(KIND_MEM_READ, 1, 1'b0);
        t.key_set = 1'b1;
        send(t);
      end
      22: begin
        what = "MAC failure of another sub-stream with the group left open";
        send(group_member(8, 1'b1));
        send(group_member(1, 1'b0));
        t = partner.new_tlp(KIND_COMPLETION_DATA, 2, 1'b0);
        t.breakage = BREAK_MAC;
        send(t);
      end
      default: begin
        what = "MAC failure with IRQ_ENABLE clear";
        t = partner.new_tlp(KIND_COMPLETION_DATA, 8, 1'b0);
        t.breakage = BREAK_MAC;
        send(t);
      end
    endcase
  endtask

  task automatic test_failures();
    string what;
    initial_reset();
    setup_engine(1'b1, 1'b1, 6'h3f);
    fab_mode = FAB_ALWAYS;

    for (int scenario = 0; scenario <= 22; scenario++) begin
      // conditions for some scenarios
      if (scenario == 19)
        reg_write_register(ADDR_CONTROL, 32'h2);
      if (scenario == 20) begin
        reg_write_register(8'h40 + 8'd16 * 8'd3 + 8'd9, random_word());
        reg_check(ADDR_KEY_READY, 32'h37, "KEY_READY after a write to slot 3");
      end
      if (scenario == 21)
        reg_write_register(ADDR_CONTROL, 32'h1);

      // nothing ahead of the failure is in doubt
      repeat (2)
        send(partner.random_tlp(16));
      wait_drained();
      send_failure(scenario, what);
      core_cycles(150);
      // only requests and completions after a group that is left open
      repeat (random_range(2, 5))
        send(scenario == 22 ? partner.random_request_or_completion(16) : partner.random_tlp(16));
      confirm_failure(what);

      if (scenario == 0) begin
        // re-keyed, but FAIL still set: TLPs are still dropped
        for (int s = 0; s < 6; s++)
          load_slot(s);
        mark_ready(6'h3f);
        core_cycles(250);
        repeat (3)
          send(partner.random_tlp(16));
        wait_drained();
        status_check("re-keyed with FAIL still set");
      end
      if (scenario == 21) begin
        // the interrupt follows IRQ_ENABLE while FAIL is set
        reg_cycles(20);
        reg_write_register(ADDR_CONTROL, 32'h3);
        reg_cycles(20);
      end

      recover();
      if (scenario == 19)
        reg_write_register(ADDR_CONTROL, 32'h3);
      status_check({what, ": STATUS after recovery"});
      repeat (3)
        send(partner.random_tlp(32));
      wait_drained();
    end

    // MAC failure at each place in a burst of short TLPs, so that the bad
    // TLP holds a different verdict context each time
    for (int position = 0; position < 8; position++) begin
      ide_tlp t;
      for (int i = 0; i < 8; i++) begin
        case (i % 3)
          0: t = partner.new_tlp(KIND_MEM_READ, 1, 1'b0);
          1: t = partner.new_tlp(KIND_COMPLETION_DATA, 1, 1'b0);
          default: t = partner.new_tlp(KIND_CONFIG_WRITE, 1, 1'b0);
        endcase
        if (i == position)
          t.breakage = BREAK_MAC;
        send(t);
      end
      confirm_failure("MAC failure in a burst of short TLPs");
      recover();
      status_check("after a MAC failure in a burst");
    end

    // A TLP cut short in its header or payload, on either lane context, then
    // a group member without payload that the failed state drops. The rows
    // of the traffic after the recovery show any row written for them.
    for (int shape = 0; shape < 24; shape++) begin
      ide_tlp t;
      if (shape % 2 == 1)
        send(partner.new_tlp(KIND_MEM_READ, 1, 1'b0));
      t = (shape < 12) ? group_member(4, 1'b0) : partner.new_tlp(KIND_MEM_WRITE, 4, 1'b0);
      t.breakage = BREAK_DW_MISSING;
      t.missing_dws = 1 + (shape / 2) % 6;
      send(t);
      send(partner.new_tlp(KIND_COMPLETION, 1, 1'b0));
      t = partner.new_tlp(KIND_MESSAGE, 1, 1'b1);
      t.m_bit = 1'b0;
      send(t);
      confirm_failure("TLP cut short");
      recover();
      repeat (3)
        send(partner.random_tlp(16));
      wait_drained();
    end

    long_malformed_cases();

    repeat (10)
      send(partner.random_tlp(64));
    wait_drained();
  endtask

  // Posted writes that carry more DWs between their markers than their
  // Length. The payload job of each has issued all its blocks by the end
  // marker, so the engine has nothing left to truncate. The last four fill
  // their third beat exactly, and the link pauses before the beat that holds
  // their extra DWs.
  task automatic long_malformed_cases();
    ide_tlp t;
    int extras [7] = '{100, 10, 16, 1, 2, 3, 4};
    foreach (extras[i]) begin
      t = partner.new_tlp(KIND_MEM_WRITE, i == 0 ? 64 : 16, i != 1);
      t.breakage = BREAK_DW_EXTRA;
      t.extra_dws = extras[i];
      t.extra_after_mac = i % 3 != 1;
      if (i >= 3)
        t.beat_gap = 40;
      failure_case($sformatf("%0d DWs beyond Length %0d", extras[i], t.length), t);
    end
  endtask

  task automatic test_keys();
    ide_tlp t;
    initial_reset();
    setup_engine(1'b0, 1'b0, 6'h3f);
    reg_check(ADDR_KEY_READY, 32'h3f, "KEY_READY after set-up");
    fab_mode = FAB_ALWAYS;

    // switch every sub-stream to key set 1 with a backlog queued
    fab_mode = FAB_NEVER;
    repeat (10)
      send(partner.random_tlp(16));
    partner.key_set = '{1, 1, 1};
    repeat (10)
      send(partner.random_tlp(16));
    wait_link_idle();
    core_cycles(300);
    fab_mode = FAB_ALWAYS;
    wait_drained();

    // reload key set 0 while its TLPs are still in flight
    partner.key_set = '{0, 0, 0};
    fab_mode = FAB_NEVER;
    link_spacing_max = 40;
    for (int i = 0; i < 6; i++)
      send(partner.new_tlp(KIND_MEM_WRITE, 64, 1'b1));
    repeat (3)
      send(partner.new_tlp(KIND_MEM_READ, 1, 1'b0));
    repeat (3)
      send(partner.new_tlp(KIND_COMPLETION_DATA, 16, 1'b0));
    partner.key_set = '{1, 1, 1};
    fork
      begin
        wait_slot_sent(0);
        wait_slot_sent(2);
        wait_slot_sent(4);
        fab_mode = FAB_RANDOM;
        fab_ready_percent = 30;
        load_slot(0);
        load_slot(2);
        load_slot(4);
        mark_ready(6'h15);
      end
      begin
        repeat (12) begin
          send(partner.random_tlp(32));
          core_cycles(random_range(20, 80));
        end
      end
    join
    fab_mode = FAB_ALWAYS;
    link_spacing_max = 8;
    wait_drained();
    core_cycles(250);
    reg_check(ADDR_KEY_READY, 32'h3f, "KEY_READY after the reload");
    partner.key_set = '{0, 0, 0};
    repeat (12)
      send(partner.random_tlp(64));
    wait_drained();

    // a TLP on a slot that is not ready is malformed
    load_slot(5);
    reg_check(ADDR_KEY_READY, 32'h1f, "KEY_READY with slot 5 loaded but not ready");
    t = partner.new_tlp(KIND_COMPLETION_DATA, 4, 1'b0);
    t.key_set = 1'b1;
    failure_case("TLP on a slot that is not ready", t);

    // TLPs right after KEY_READY are only delayed
    load_slot(2);
    mark_ready(6'h04);
    repeat (6)
      send(partner.new_tlp(KIND_MEM_READ, 1, 1'b0));
    repeat (2)
      send(partner.new_tlp(KIND_CONFIG_WRITE, 1, 1'b0));
    wait_drained();

    // invocation counter carries, slot 2
    set_invocation(2, {32'h5a5a_5bff, 32'hfff7_ffff});
    mark_ready(6'h04);
    send(partner.new_tlp(KIND_MEM_READ, 1, 1'b0));
    wait_drained();
    check_invocation(2, "increment below a long carry");
    set_invocation(2, {32'h0000_01ff, 32'hffff_ffff});
    mark_ready(6'h04);
    send(partner.new_tlp(KIND_MEM_READ, 1, 1'b0));
    send(partner.new_tlp(KIND_CONFIG_WRITE, 1, 1'b0));
    wait_drained();
    check_invocation(2, "carry into bit 41");

    // one-beat TLPs without payload at the highest rate on every key slot
    for (int slot = 0; slot < 6; slot++) begin
      partner.key_set[slot / 2] = 1'(slot % 2);
      for (int i = 0; i < 24; i++) begin
        case (slot / 2)
          0: t = partner.new_tlp(KIND_MESSAGE, 1, 1'b1);
          1: t = partner.new_tlp(i % 3 == 0 ? KIND_CONFIG_READ : KIND_MEM_READ, 1, 1'b0);
          default: t = partner.new_tlp(KIND_COMPLETION, 1, 1'b0);
        endcase
        t.measure_latency = 1'b1;
        send(t);
      end
      wait_drained();
    end

    // switches back and forth with traffic flowing
    for (int i = 0; i < 10; i++) begin
      int stream;
      stream = random_range(0, 2);
      partner.key_set[stream] = !partner.key_set[stream];
      repeat (5)
        send(partner.random_tlp(32));
      core_cycles(random_range(0, 100));
    end
    wait_drained();
    status_check("after the key changes");

    key_write_bound();
    hash_key_cases();
  endtask

  // Key slot write on a busy slot: the link pauses inside a long write of
  // the slot for longer than the bound, so keystream stays owed and the
  // write must be refused at the bound. The same write on the drained slot
  // then takes effect at once.
  task automatic key_write_bound();
    ide_tlp long_tlp;
    int slot;
    logic [7:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit done;
    longint waited;

    wait_drained();
    slot = partner.key_set[0] ? 1 : 0;
    address = 8'h48 + 8'(16 * slot);
    old_value = partner.slot_iv_fixed[slot];
    new_value = ~old_value;
    long_tlp = partner.new_tlp(KIND_MEM_WRITE, 64, 1'b1);
    long_tlp.pause_after_start = KEY_WRITE_BOUND + 1000;
    send(long_tlp);
    while (long_tlp.first_beat_cycle < 0)
      core_cycles(1);
    core_cycles(100);

    // refused
    reg_access(1'b1, address, new_value, value, done);
    waited = reg_ack_cycle - reg_request_cycle;
    $display("key write on a busy slot acknowledged after %0d cycles", waited);
    if (waited < KEY_WRITE_BOUND || waited > KEY_WRITE_BOUND + HANDSHAKE_CYCLES)
      report_error($sformatf("key write on a busy slot acknowledged after %0d cycles, the bound is %0d", waited,
                             KEY_WRITE_BOUND));
    if (long_tlp.last_beat_cycle >= 0)
      report_error("bench: the long write ended before the key write was refused");
    model_write_refused = 1'b1;
    status_check("key write refused");
    reg_check(address, old_value, "IV_FIXED after a refused write");
    reg_check(ADDR_KEY_READY, 32'(1 << slot), "KEY_READY after a refused write", 32'(1 << slot));
    reg_check(ADDR_HASH_KEY_READY, 32'(1 << slot), "HASH_KEY_READY after a refused write", 32'(1 << slot));
    reg_write_register(ADDR_STATUS, 32'h20);
    status_check("KEY_WRITE_REFUSED cleared");

    // the long write still passes on the old key, then the write takes effect
    wait_drained();
    reg_write_register(address, new_value);
    waited = reg_ack_cycle - reg_request_cycle;
    $display("key write on a drained slot acknowledged after %0d cycles", waited);
    if (waited > HANDSHAKE_CYCLES)
      report_error($sformatf("key write on a drained slot acknowledged after %0d cycles", waited));
    partner.slot_iv_fixed[slot] = new_value;
    status_check("key write on a drained slot");
    reg_check(address, new_value, "IV_FIXED after a write on a drained slot");
    reg_check(ADDR_KEY_READY, 32'h0, "KEY_READY after a write on a drained slot", 32'(1 << slot));
    mark_ready(6'(1 << slot));
    core_cycles(250);
    repeat (4)
      send(partner.new_tlp(KIND_MEM_WRITE, random_range(1, 64), 1'b1));
    wait_drained();
  endtask

  // Reads HASH_KEY_READY until the slot's bit is 1, and returns the clk_core
  // cycles since the first read was asked for.
  task automatic wait_hash_key(input int slot, output int waited);
    logic [31:0] value;
    bit done;
    longint start;
    start = core_cycle;
    forever begin
      reg_access(1'b0, ADDR_HASH_KEY_READY, '0, value, done, 1'b1);
      if (value[slot])
        break;
      if (core_cycle - start > 200) begin
        report_error($sformatf("HASH_KEY_READY bit %0d is still 0 %0d cycles after the key was loaded", slot,
                               core_cycle - start));
        break;
      end
    end
    waited = int'(core_cycle - start);
  endtask

  // A loaded key set may carry traffic once KEY_READY and HASH_KEY_READY are
  // both 1. A TLP sent before its hash key is computed fails its MAC, unless
  // the key itself was not rewritten.
  task automatic hash_key_cases();
    ide_tlp t;
    int idle;
    int waited;
    int early_failed;
    int shortest_gap;
    logic [31:0] value;
    bit done;

    // first TLPs once both bits read 1
    for (int stream = 0; stream < 3; stream++) begin
      wait_drained();
      idle = 2 * stream + (partner.key_set[stream] ? 0 : 1);
      load_slot(idle);
      mark_ready(6'(1 << idle));
      wait_hash_key(idle, waited);
      $display("hash key of slot %0d read ready %0d cycles after KEY_READY", idle, waited);
      partner.key_set[stream] = !partner.key_set[stream];
      repeat (3)
        send(partner.random_tlp(16));
      wait_drained();
    end

    // the invocation counter alone rewritten: the hash key stays the same
    for (int stream = 0; stream < 3; stream++) begin
      wait_drained();
      idle = 2 * stream + (partner.key_set[stream] ? 0 : 1);
      load_slot(idle, 1'b0);
      reg_access(1'b1, ADDR_KEY_READY, 32'(1 << idle), value, done, 1'b1, 1'b1);
      partner.key_set[stream] = !partner.key_set[stream];
      send(partner.random_tlp(16));
      wait_drained();
    end

    // New keys and a TLP at the first link beat after KEY_READY is
    // acknowledged, which is the earliest that software can allow. The
    // register handshake normally outlasts the hash key, so the TLP passes,
    // and a MAC failure is only accepted with STATUS.FAIL set and the TLP
    // dropped.
    early_failed = 0;
    shortest_gap = 1000;
    for (int round = 0; round < 6; round++) begin
      int stream;
      longint last_key_ack;
      stream = round % 3;
      wait_drained();
      idle = 2 * stream + (partner.key_set[stream] ? 0 : 1);
      load_slot(idle);
      last_key_ack = reg_ack_cycle;
      set_model_fail(2);
      reg_access(1'b1, ADDR_KEY_READY, 32'(1 << idle), value, done, 1'b1, 1'b1);
      if (reg_ack_cycle - last_key_ack < shortest_gap)
        shortest_gap = int'(reg_ack_cycle - last_key_ack);
      partner.key_set[stream] = !partner.key_set[stream];
      t = partner.random_tlp(16);
      t.may_fail = 1'b1;
      send(t);
      wait_drained();
      reg_read_register(ADDR_STATUS, value);
      if (value[0]) begin
        early_failed++;
        if (t.sop_seen)
          report_error($sformatf("%s was forwarded, yet FAIL was set", tlp_text(t)));
        set_model_fail(1);
        recover();
      end
      else begin
        set_model_fail(0);
        if (!t.received_all)
          report_error($sformatf("%s was dropped without FAIL", tlp_text(t)));
      end
    end
    $display("TLPs right after KEY_READY: %0d of 6 failed their MAC, acknowledges of the last key write and KEY_READY at least %0d cycles apart",
             early_failed, shortest_gap);
    status_check("after the hash key cases");
  endtask

  // Descriptor indices reused at the earliest legal cycle. All 64 header
  // credits are held behind a stalled fabric, and then each credit return
  // lets the next TLP in at once, so that it takes the index just freed.
  // Each TLP must get its own verdict, including the group members and,
  // with bad_position set, the TLPs around a MAC failure.
  task automatic index_reuse_round(input int bad_position);
    ide_tlp t;
    fab_mode = FAB_NEVER;
    for (int i = 0; i < 128; i++) begin
      // 32 posted, 16 non-posted and 16 completion headers in every 64
      case (i % 8)
        0, 5: t = partner.new_tlp(KIND_MEM_READ, 1, 1'b0);
        1: t = group_member(1, 1'b0);
        3: t = partner.new_tlp(KIND_COMPLETION, 1, 1'b0);
        6: t = partner.new_tlp(KIND_COMPLETION_DATA, random_range(1, 8), 1'b0);
        default: t = partner.new_tlp(KIND_MEM_WRITE, random_range(1, 4), 1'b0);
      endcase
      if (i == bad_position)
        t.breakage = BREAK_MAC;
      send(t);
    end
    while (link_header_credits[0] + link_header_credits[1] + link_header_credits[2] > 0 ||
           core_cycle - last_activity_cycle < 300)
      core_cycles(1);
    fab_mode = FAB_ALWAYS;
    if (bad_position >= 0)
      confirm_failure("MAC failure with every descriptor in use");
    wait_drained();
    if (bad_position >= 0)
      recover();
  endtask

  task automatic index_reuse();
    wait_drained();
    reg_write_register(ADDR_CONTROL, 32'h3);
    index_reuse_round(-1);
    index_reuse_round(100);
    index_reuse_round(-1);
    reg_write_register(ADDR_CONTROL, 32'h2);
    status_check("after descriptor indices were reused");
  endtask

  // Bench cases from the counterexamples of the non-posted bypass model
  task automatic bypass_cases();
    ide_tlp t;
    ide_tlp read;
    int idle;
    int waited;

    core_reset_pulse(16);
    advertised_header = '{32, 16, 16};
    advertised_data = '{544, 96, 256};
    setup_engine(1'b1, 1'b1, 6'h15);
    fab_mode = FAB_ALWAYS;

    // A read waits while a failing write and the traffic after it are
    // dropped past it, more TLPs than the posted ring holds.
    np_mode = FAB_NEVER;
    send(partner.new_tlp(KIND_MEM_READ, 1, 1'b0));
    core_cycles(100);
    t = partner.new_tlp(KIND_MEM_WRITE, 16, 1'b1);
    t.breakage = BREAK_MAC;
    send(t);
    for (int i = 0; i < 80; i++)
      send(i % 3 == 2 ? partner.new_tlp(KIND_COMPLETION_DATA, random_range(1, 16), 1'b0)
                      : partner.new_tlp(KIND_MEM_WRITE, random_range(1, 32), 1'b1));
    core_cycles(3000);
    status_check("TLPs dropped while a read waits");
    np_mode = FAB_ALWAYS;
    confirm_failure("failing write behind a waiting read");
    recover();

    // Credits behind a stalled write: a write is read out behind fab_ready
    // at 0, and a failing write that comes after a waiting read must return
    // its credits after it.
    fab_mode = FAB_NEVER;
    np_mode = FAB_NEVER;
    send(partner.new_tlp(KIND_MEM_WRITE, 8, 1'b1));
    send(partner.new_tlp(KIND_MEM_READ, 1, 1'b0));
    core_cycles(150);
    t = partner.new_tlp(KIND_MEM_WRITE, 4, 1'b0);
    t.breakage = BREAK_MAC;
    send(t);
    core_cycles(300);
    fab_mode = FAB_ALWAYS;
    core_cycles(300);
    np_mode = FAB_ALWAYS;
    confirm_failure("failing write behind a stalled write");
    recover();

    // Failure while fab_np_ready is 1: the read's mask is late on a key set
    // just loaded, and the failing write behind it must follow it.
    wait_drained();
    idle = 2 + (partner.key_set[1] ? 0 : 1);
    load_slot(idle);
    mark_ready(6'(1 << idle));
    wait_hash_key(idle, waited);
    partner.key_set[1] = !partner.key_set[1];
    read = partner.new_tlp(KIND_MEM_READ, 1, 1'b0);
    send(read);
    t = partner.new_tlp(KIND_MEM_WRITE, 2, 1'b0);
    t.breakage = BREAK_MAC;
    send(t);
    confirm_failure("failing write behind a read with a late mask");
    recover();

    // two reads across a fall of fab_np_ready, in each of ten cycles
    for (int hold = 1; hold <= 10; hold++)
      reads_across_fall(hold);

    np_mode = FAB_ALWAYS;
    status_check("after the bypass cases");
  endtask

  // fab_np_ready held at 0 for 6,000 cycles behind sixteen waiting
  // non-posted TLPs, which take every descriptor of their ring. Posted TLPs,
  // completions and groups keep passing them, several times the 48
  // descriptors of their own ring, and a read that arrives after a group
  // member waits for the whole group. Once fab_np_ready rises, the waiting
  // TLPs leave in order.
  task automatic np_hold();
    ide_tlp t;
    ide_tlp waiting [$];
    int kinds [5] = '{KIND_MEM_READ, KIND_CONFIG_READ, KIND_IO_WRITE, KIND_ATOMIC, KIND_CONFIG_WRITE};
    longint low_since;

    core_reset_pulse(16);
    advertised_header = '{32, 16, 16};
    advertised_data = '{544, 96, 256};
    setup_engine(1'b1, 1'b1, 6'h15);
    fab_mode = FAB_ALWAYS;
    np_mode = FAB_NEVER;
    core_cycles(20);
    low_since = core_cycle;
    tlps_passing = 0;

    // a read between a member and the closing write
    send(group_member(4, 1'b0));
    t = partner.new_tlp(KIND_MEM_READ, 1, 1'b1);
    waiting.push_back(t);
    send(t);
    send(partner.new_tlp(KIND_MEM_WRITE, 2, 1'b0));

    // fifteen more, each with posted traffic behind it
    for (int i = 0; i < 15; i++) begin
      t = partner.new_tlp(kinds[i % 5], kinds[i % 5] == KIND_ATOMIC ? random_range(1, 8) : 1, random_percent(50));
      waiting.push_back(t);
      send(t);
      send(partner.new_tlp(i % 3 == 0 ? KIND_COMPLETION_DATA : KIND_MEM_WRITE, random_range(1, 16), 1'b0));
    end

    // posted TLPs, completions and groups for the rest of the time
    while (core_cycle - low_since < 6000) begin
      case (random_range(0, 9))
        0: send_group(random_range(2, 8), 16);
        1, 2: send(partner.new_tlp(random_percent(50) ? KIND_COMPLETION : KIND_COMPLETION_DATA, random_range(1, 16),
                                   1'b0));
        3: send(partner.new_tlp(KIND_MESSAGE, 1, 1'b1));
        default: send(partner.new_tlp(KIND_MEM_WRITE, random_range(1, 16), random_percent(50)));
      endcase
      while (link_queue.size() > 4 && core_cycle - low_since < 6000)
        core_cycles(1);
      check_passing("fab_np_ready held at 0");
    end
    foreach (waiting[i])
      if (waiting[i].sop_seen)
        report_error($sformatf("%s left while fab_np_ready was 0", tlp_text(waiting[i])));
    $display("fab_np_ready 0 for %0d cycles: %0d TLPs passed %0d waiting non-posted TLPs", core_cycle - low_since,
             tlps_passing, waiting.size());
    if (tlps_passing < 96)
      report_error($sformatf("only %0d TLPs passed the waiting non-posted TLPs in %0d cycles", tlps_passing,
                             core_cycle - low_since));

    np_mode = FAB_ALWAYS;
    wait_drained();
    status_check("after fab_np_ready was held at 0");
  endtask

  // Two reads waiting together while fab_np_ready is 0, which then rises for
  // hold cycles and falls again.
  task automatic reads_across_fall(input int hold);
    ide_tlp first;
    ide_tlp second;
    np_mode = FAB_NEVER;
    first = partner.new_tlp(KIND_MEM_READ, 1, 1'b0);
    second = partner.new_tlp(KIND_MEM_READ, 1, 1'b0);
    send(first);
    send(second);
    while (second.last_beat_cycle < 0)
      core_cycles(1);
    core_cycles(40);
    np_mode = FAB_ALWAYS;
    core_cycles(hold);
    np_mode = FAB_NEVER;
    core_cycles(200);
    np_mode = FAB_ALWAYS;
    wait_drained();
  endtask

  // Four reads waiting while fab_np_ready is 0. The receiver then raises it
  // for one edge, and afterwards only at the edges that transfer a
  // non-posted first beat, which must not let another read start.
  task automatic reads_on_transfer_edges();
    ide_tlp reads [4];
    int started;
    np_mode = FAB_NEVER;
    foreach (reads[i]) begin
      reads[i] = partner.new_tlp(i == 2 ? KIND_CONFIG_READ : KIND_MEM_READ, 1, 1'b0);
      send(reads[i]);
    end
    while (reads[3].last_beat_cycle < 0)
      core_cycles(1);
    core_cycles(40);
    np_mode = FAB_ALWAYS;
    core_cycles(1);
    np_mode = FAB_AT_NP_START;
    core_cycles(300);
    started = 0;
    foreach (reads[i])
      if (reads[i].sop_seen)
        started++;
    if (started != 1)
      report_error($sformatf("%0d of 4 waiting reads started after one edge with fab_np_ready at 1", started));
    np_mode = FAB_ALWAYS;
    wait_drained();
  endtask

  // The start rule of non-posted TLPs, which the scoreboard checks at every
  // start, under receivers that lower fab_np_ready in every cycle around it
  task automatic np_start_cases();
    int passed_before_reset;
    wait_drained();
    measure_every = 1'b0;
    fab_mode = FAB_ALWAYS;
    for (int hold = 1; hold <= 10; hold++)
      reads_across_fall(hold);
    repeat (3)
      reads_on_transfer_edges();

    // reads among writes while fab_np_ready and fab_ready change in every cycle
    for (int round = 0; round < 3; round++) begin
      np_mode = (round == 2) ? FAB_AT_NP_START : FAB_RANDOM;
      np_ready_percent = 50;
      fab_mode = (round == 0) ? FAB_ALWAYS : FAB_RANDOM;
      fab_ready_percent = 60;
      for (int i = 0; i < 40; i++) begin
        send(partner.new_tlp(i % 3 == 0 ? KIND_MEM_WRITE : KIND_MEM_READ, 1, 1'b0));
        if (i % 8 == 7)
          core_cycles(random_range(0, 40));
      end
      // nothing non-posted may start in the last round, so the link stalls on its credits
      if (round == 2) begin
        core_cycles(1500);
        np_mode = FAB_RANDOM;
      end
      wait_drained();
    end
    np_mode = FAB_ALWAYS;
    fab_mode = FAB_ALWAYS;
    status_check("after reads with fab_np_ready changing");
    passed_before_reset = tlps_passed;

    // after a core reset, nothing starts before fab_np_ready is seen at 1
    np_mode = FAB_NEVER;
    core_reset_pulse(16);
    setup_engine(1'b0, 1'b1, 6'h15);
    repeat (3)
      send(partner.new_tlp(KIND_MEM_READ, 1, 1'b0));
    wait_link_idle();
    core_cycles(300);
    if (tlps_passed != passed_before_reset)
      report_error("a read started after a core reset with fab_np_ready held at 0");
    np_mode = FAB_ALWAYS;
    wait_drained();
    status_check("reads after a core reset");
  endtask

  // A read N waits while fab_np_ready is 0 and count short writes pass it.
  // A 256-byte write Y is then offered to a stalled fabric, fab_np_ready
  // rises, and a short write X passes its MAC 20 cycles later. When fab_ready
  // returns, N must leave before X. The counts lie on both sides of 64 and
  // 128, where an age kept in a few bits would wrap.
  task automatic passing_count_order(input int count);
    ide_tlp read;
    ide_tlp passing;
    ide_tlp long_write;
    ide_tlp short_write;
    int waited;

    wait_drained();
    $display("%0d writes pass a waiting read", count);
    fab_mode = FAB_ALWAYS;
    np_mode = FAB_NEVER;
    core_cycles(4);
    read = partner.new_tlp(KIND_MEM_READ, 1, 1'b0);
    send(read);
    for (int i = 0; i < count; i++) begin
      passing = partner.new_tlp(KIND_MEM_WRITE, random_range(1, 4), 1'b0);
      send(passing);
      while (link_queue.size() > 4)
        core_cycles(1);
    end
    wait_link_idle();
    waited = 0;
    while (!passing.received_all && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    if (!passing.received_all)
      report_error($sformatf("%0d writes behind a waiting read: %s has not left", count, tlp_text(passing)));

    // the long write is offered while the fabric is stalled
    fab_mode = FAB_NEVER;
    long_write = partner.new_tlp(KIND_MEM_WRITE, 64, 1'b0);
    send(long_write);
    waited = 0;
    while (!(fab_valid === 1'b1 && fab_sop === 1'b1 && int'(fab_data[63:32]) == long_write.id) && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 2000)
      report_error($sformatf("%0d writes behind a waiting read: %s is not offered", count, tlp_text(long_write)));

    np_mode = FAB_ALWAYS;
    core_cycles(20);
    short_write = partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0);
    send(short_write);
    wait_link_idle();
    core_cycles(20);
    fab_mode = FAB_ALWAYS;
    wait_drained();
  endtask

  task automatic passing_count_cases();
    int counts [8] = '{4, 62, 63, 64, 100, 126, 127, 200};
    foreach (counts[i])
      passing_count_order(counts[i]);
    status_check("after writes passed a waiting read");
  endtask

  task automatic test_stall();
    ide_tlp t;
    ide_tlp extra [$];
    int kinds [$];
    int accepted;
    int rejected;
    int waited;
    initial_reset();
    setup_engine(1'b0, 1'b1, 6'h15);

    // every header credit outstanding behind a stalled fabric
    fab_mode = FAB_NEVER;
    for (int i = 0; i < 32; i++)
      kinds.push_back(0);
    for (int i = 0; i < 16; i++) begin
      kinds.push_back(1);
      kinds.push_back(2);
    end
    kinds.shuffle();
    foreach (kinds[i]) begin
      case (kinds[i])
        0: t = partner.new_tlp(random_percent(80) ? KIND_MEM_WRITE : KIND_MESSAGE, random_range(1, 4), 1'b0);
        1: t = partner.new_tlp(KIND_MEM_READ, 1, random_word() % 2 == 1);
        default: t = partner.new_tlp(random_percent(50) ? KIND_COMPLETION : KIND_COMPLETION_DATA, random_range(1, 4), 1'b0);
      endcase
      send(t);
    end
    wait_link_idle();
    core_cycles(200);
    if (link_header_credits[0] != 0 || link_header_credits[1] != 0 || link_header_credits[2] != 0)
      report_error("bench: header credits are left after the stall burst");
    status_check("every header credit outstanding");

    // four TLPs beyond the credits; at least one must overflow
    for (int i = 0; i < 4; i++) begin
      t = partner.new_tlp(KIND_COMPLETION, 1, 1'b0);
      t.overflow = 1'b1;
      extra.push_back(t);
      send(t);
    end
    wait_link_idle();
    core_cycles(200);
    set_model_overflow(1);
    reg_cycles(12);
    status_check("TLPs beyond the credits");

    // release the fabric slowly
    fab_mode = FAB_RANDOM;
    fab_ready_percent = 30;
    waited = 0;
    forever begin
      bit others;
      others = fabric_current != null;
      foreach (credit_queue[i])
        if (!credit_queue[i].overflow || credit_queue[i].sop_seen)
          others = 1'b1;
      if (!others)
        break;
      core_cycles(1);
      waited++;
      if (waited > 50000) begin
        report_error("stalled traffic does not drain");
        break;
      end
    end
    core_cycles(300);
    accepted = 0;
    rejected = 0;
    foreach (extra[i]) begin
      if (extra[i].received_all) begin
        accepted++;
        if (rejected > 0)
          report_error("a TLP beyond the credits was taken after an earlier one overflowed");
      end
      else begin
        rejected++;
      end
    end
    $display("TLPs beyond the credits: %0d taken, %0d dropped", accepted, rejected);
    if (rejected == 0)
      report_error("none of the TLPs beyond the credits overflowed");
    foreach (extra[i])
      if (!extra[i].received_all) begin
        for (int k = 0; k < credit_queue.size(); k++)
          if (credit_queue[k] == extra[i]) begin
            credit_queue.delete(k);
            break;
          end
        remove_from_fabric(extra[i]);
      end
    reg_write_register(ADDR_STATUS, 32'h2);
    status_check("after OVERFLOW was cleared");

    // the completion slot's counter is unknown after the overflow
    load_slot(4, 1'b0);
    mark_ready(6'h10);
    core_cycles(250);

    // more bursts that take every header credit, each released in one go
    for (int round = 0; round < 4; round++) begin
      fab_mode = FAB_NEVER;
      kinds.shuffle();
      foreach (kinds[i]) begin
        case (kinds[i])
          0: t = partner.new_tlp(random_percent(80) ? KIND_MEM_WRITE : KIND_MESSAGE, random_range(1, 4), 1'b0);
          1: t = partner.new_tlp(random_percent(50) ? KIND_MEM_READ : KIND_CONFIG_WRITE, 1, 1'b0);
          default: t = partner.new_tlp(random_percent(30) ? KIND_COMPLETION : KIND_COMPLETION_DATA, random_range(1, 4),
                                       1'b0);
        endcase
        send(t);
      end
      wait_link_idle();
      core_cycles(random_range(20, 200));
      fab_mode = FAB_RANDOM;
      fab_ready_percent = random_range(30, 100);
      wait_drained();
    end

    // long stalls with traffic flowing
    fab_mode = FAB_BURSTY;
    fab_burst_max = 1500;
    for (int i = 0; i < 150; i++) begin
      send(partner.random_tlp(16));
      if (random_percent(20))
        core_cycles(random_range(1, 100));
      while (link_queue.size() > 8)
        core_cycles(1);
    end
    wait_drained();
    fab_mode = FAB_RANDOM;
    fab_ready_percent = 15;
    for (int i = 0; i < 40; i++)
      send(partner.random_tlp(64));
    wait_drained();
    fab_mode = FAB_ALWAYS;
    status_check("after the stalls");

    index_reuse();
    bypass_cases();
    np_hold();
    passing_count_cases();
  endtask

  task automatic test_pauses();
    ide_tlp t;
    initial_reset();
    setup_engine(1'b1, 1'b0, 6'h15);
    fab_mode = FAB_ALWAYS;

    // first use of the odd rows, keystream before ciphertext
    measure_every = 1'b1;
    early_keystream_rows(64, 1'b0);
    wait_drained();
    reg_write_register(ADDR_CONTROL, 32'h0);

    link_pause_percent = 50;
    link_pause_min = 20;
    link_pause_max = 200;
    for (int i = 0; i < 16; i++) begin
      case (i % 4)
        0: t = partner.new_tlp(KIND_MEM_WRITE, 64, 1'b1);
        1: t = partner.new_tlp(KIND_COMPLETION_DATA, random_range(17, 64), 1'b0);
        2: t = partner.new_tlp(KIND_MEM_WRITE, 33, 1'b0);
        default: t = partner.new_tlp(KIND_MESSAGE_DATA, random_range(5, 64), 1'b1);
      endcase
      if (random_percent(50))
        t.start_dw = random_range(0, 7);
      send(t);
    end
    wait_drained();
    measure_every = 1'b0;
    fab_mode = FAB_RANDOM;
    fab_ready_percent = 50;
    repeat (8)
      send(partner.random_tlp(64));
    wait_drained();

    // aggregated groups of long members with the link pausing
    reg_write_register(ADDR_CONTROL, 32'h1);
    fab_mode = FAB_ALWAYS;
    measure_every = 1'b1;
    for (int g = 0; g < 6; g++) begin
      send_group(random_range(2, 8), 64, 30);
      if (g % 2 == 1)
        wait_drained();
    end
    wait_drained();
    link_pause_percent = 0;
    status_check("after the pauses");
    rows_pending_sweep(1);
  endtask

  task automatic test_regport();
    logic [31:0] value;
    logic [7:0] unlisted [12] = '{8'h09, 8'h0a, 8'h1f, 8'h20, 8'h3f, 8'h4b, 8'h5f, 8'h9b, 8'h9f, 8'ha0, 8'hc3, 8'hff};
    logic [31:0] slot_words [6][3];
    initial_reset();
    wait_crd_ready();
    reg_cycles(4);

    // reset values
    reg_check(ADDR_ID, ID_VALUE, "ID");
    reg_check(ADDR_CONTROL, 32'h0, "CONTROL after reset");
    reg_check(ADDR_STATUS, 32'h18, "STATUS after reset");
    reg_check(ADDR_STREAM_ID, 32'h0, "STREAM_ID after reset");
    reg_check(ADDR_KEY_READY, 32'h0, "KEY_READY after reset");
    reg_check(ADDR_ADVERTISED_HEADER, 32'h0, "ADVERTISED_HEADER after reset");
    reg_check(ADDR_ADVERTISED_DATA_P, 32'h0, "ADVERTISED_DATA_P after reset");
    reg_check(ADDR_ADVERTISED_DATA_NP, 32'h0, "ADVERTISED_DATA_NP after reset");
    reg_check(ADDR_ADVERTISED_DATA_CPL, 32'h0, "ADVERTISED_DATA_CPL after reset");
    for (int address = 'h40; address < 'ha0; address++)
      reg_check(8'(address), 32'h0, "key slot after reset");
    foreach (unlisted[i])
      reg_check(unlisted[i], 32'h0, "unlisted address after reset");
    reg_check(ADDR_HASH_KEY_READY, 32'h3f, "HASH_KEY_READY with the hash keys of the cleared slots computed");

    // read and write
    reg_write_register(ADDR_CONTROL, 32'hffff_ffff);
    reg_check(ADDR_CONTROL, 32'h3, "CONTROL all ones");
    reg_write_register(ADDR_CONTROL, 32'h1);
    reg_check(ADDR_CONTROL, 32'h1, "CONTROL aggregation");
    reg_write_register(ADDR_CONTROL, 32'h2);
    reg_check(ADDR_CONTROL, 32'h2, "CONTROL interrupt");
    reg_cycles(20);
    reg_write_register(ADDR_STREAM_ID, 32'hffff_ffa5);
    reg_check(ADDR_STREAM_ID, 32'ha5, "STREAM_ID");
    reg_write_register(ADDR_ADVERTISED_HEADER, 32'hffff_ffff);
    reg_check(ADDR_ADVERTISED_HEADER, 32'h00ff_ffff, "ADVERTISED_HEADER all ones");
    reg_write_register(ADDR_ADVERTISED_DATA_P, 32'hffff_ffff);
    reg_check(ADDR_ADVERTISED_DATA_P, 32'hfff, "ADVERTISED_DATA_P all ones");
    reg_write_register(ADDR_ADVERTISED_DATA_NP, 32'hffff_f5a5);
    reg_check(ADDR_ADVERTISED_DATA_NP, 32'h5a5, "ADVERTISED_DATA_NP");
    reg_write_register(ADDR_ADVERTISED_DATA_CPL, 32'h0000_0a5a);
    reg_check(ADDR_ADVERTISED_DATA_CPL, 32'ha5a, "ADVERTISED_DATA_CPL");
    status_check("credits out of range");
    for (int s = 0; s < 6; s++) begin
      logic [7:0] base;
      base = 8'h40 + 8'(16 * s);
      for (int j = 0; j < 8; j++)
        reg_write_register(base + 8'(j), random_word());
      for (int k = 0; k < 3; k++) begin
        slot_words[s][k] = random_word();
        reg_write_register(base + 8'd8 + 8'(k), slot_words[s][k]);
      end
    end
    for (int s = 0; s < 6; s++) begin
      logic [7:0] base;
      base = 8'h40 + 8'(16 * s);
      for (int j = 0; j < 8; j++)
        reg_check(base + 8'(j), 32'h0, "KEY is write-only");
      for (int k = 0; k < 3; k++)
        reg_check(base + 8'd8 + 8'(k), slot_words[s][k], "IV_FIXED and INVOCATION");
    end

    reg_check(ADDR_HASH_KEY_READY, 32'h3f, "HASH_KEY_READY after slot writes");
    reg_write_register(ADDR_HASH_KEY_READY, 32'h0);
    reg_check(ADDR_HASH_KEY_READY, 32'h3f, "HASH_KEY_READY after a write");

    // KEY_READY sets on 1 and clears on a write to its slot
    reg_write_register(ADDR_KEY_READY, 32'h0000_003f);
    reg_check(ADDR_KEY_READY, 32'h3f, "KEY_READY set");
    reg_write_register(ADDR_KEY_READY, 32'h0);
    reg_check(ADDR_KEY_READY, 32'h3f, "KEY_READY after writing 0");
    reg_write_register(8'h40 + 8'd32 + 8'd3, random_word());
    reg_check(ADDR_KEY_READY, 32'h3b, "KEY_READY after a KEY write to slot 2");
    slot_words[3][0] = random_word();
    reg_write_register(8'h40 + 8'd48 + 8'd8, slot_words[3][0]);
    reg_check(ADDR_KEY_READY, 32'h33, "KEY_READY after an IV_FIXED write to slot 3");
    slot_words[5][2] = random_word();
    reg_write_register(8'h40 + 8'd80 + 8'd10, slot_words[5][2]);
    reg_check(ADDR_KEY_READY, 32'h13, "KEY_READY after an INVOCATION_HIGH write to slot 5");
    slot_words[0][1] = random_word();
    reg_write_register(8'h40 + 8'd9, slot_words[0][1]);
    reg_check(ADDR_KEY_READY, 32'h12, "KEY_READY after an INVOCATION_LOW write to slot 0");
    reg_write_register(ADDR_KEY_READY, 32'hffff_ffc1);
    reg_check(ADDR_KEY_READY, 32'h13, "KEY_READY after writing bit 0");
    reg_write_register(ADDR_KEY_READY, 32'hffff_ffff);
    reg_check(ADDR_KEY_READY, 32'h3f, "KEY_READY all set");

    // read-only and unlisted addresses take no write
    reg_write_register(ADDR_ID, 32'h0);
    reg_check(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write_register(ADDR_STATUS, 32'hffff_fffc);
    status_check("STATUS after writing its read-only bits");
    reg_write_register(ADDR_STATUS, 32'h3);
    status_check("STATUS after W1C with nothing set");
    foreach (unlisted[i]) begin
      reg_write_register(unlisted[i], random_word());
      reg_check(unlisted[i], 32'h0, "unlisted address after a write");
    end
    reg_check(ADDR_KEY_READY, 32'h3f, "KEY_READY after unlisted writes");
    reg_check(ADDR_CONTROL, model_control, "CONTROL after unlisted writes");
    reg_check(ADDR_STREAM_ID, {24'h0, model_stream_id}, "STREAM_ID after unlisted writes");
    reg_check(ADDR_ADVERTISED_HEADER, model_advertised_header, "ADVERTISED_HEADER after unlisted writes");
    for (int s = 0; s < 6; s++)
      for (int k = 0; k < 3; k++)
        reg_check(8'h48 + 8'(16 * s) + 8'(k), slot_words[s][k], "slot registers after unlisted writes");

    // CREDIT_CONFIG_ERROR, one rule at a time
    write_credit_registers(32, 16, 16, 512, 16, 256, 1'b0, "usual credits without aggregation");
    write_credit_registers(32, 17, 15, 512, 16, 256, 1'b0, "17 non-posted header credits");
    write_credit_registers(0, 16, 0, 0, 97, 0, 1'b0, "64 non-posted rows, data rounded down");
    write_credit_registers(0, 16, 0, 0, 98, 0, 1'b0, "65 non-posted rows");
    write_credit_registers(0, 0, 0, 0, 128, 0, 1'b0, "64 non-posted rows of data alone");
    write_credit_registers(0, 0, 0, 0, 130, 0, 1'b0, "65 non-posted rows of data alone");
    write_credit_registers(0, 16, 0, 0, 200, 0, 1'b0, "non-posted data beyond its ring");
    write_credit_registers(48, 0, 0, 0, 0, 0, 1'b0, "48 posted header credits");
    write_credit_registers(49, 0, 0, 0, 0, 0, 1'b0, "49 posted header credits");
    write_credit_registers(24, 0, 25, 0, 0, 0, 1'b0, "49 posted and completion header credits");
    write_credit_registers(16, 16, 32, 0, 0, 0, 1'b0, "64 header credits over both rings");
    write_credit_registers(30, 20, 14, 0, 0, 0, 1'b0, "64 header credits, 20 of them non-posted");
    write_credit_registers(32, 16, 16, 544, 96, 256, 1'b0, "both rings full");
    write_credit_registers(32, 16, 16, 546, 16, 256, 1'b0, "449 posted and completion rows");
    write_credit_registers(32, 16, 16, 545, 16, 256, 1'b0, "448 posted and completion rows, data rounded down");
    write_credit_registers(32, 16, 16, 545, 16, 257, 1'b0, "449 posted and completion rows, both data counts odd");
    write_credit_registers(0, 0, 48, 0, 0, 800, 1'b0, "448 rows by completions");
    write_credit_registers(0, 0, 48, 0, 0, 802, 1'b0, "449 rows by completions");
    write_credit_registers(8, 16, 16, 128, 16, 256, 1'b1, "minimum posted credits with aggregation");
    write_credit_registers(7, 16, 16, 128, 16, 256, 1'b1, "7 posted header credits with aggregation");
    write_credit_registers(8, 16, 16, 127, 16, 256, 1'b1, "127 posted data credits with aggregation");
    write_credit_registers(7, 16, 16, 127, 16, 256, 1'b0, "small posted credits without aggregation");
    write_credit_registers(0, 0, 0, 0, 0, 0, 1'b1, "no credits with aggregation");
    write_credit_registers(255, 255, 255, 4095, 4095, 4095, 1'b0, "all ones");
    write_credit_registers(32, 16, 16, 512, 16, 256, 1'b1, "usual credits");

    // accesses back to back and with gaps, against the model
    for (int i = 0; i < 40; i++) begin
      int choice;
      logic [31:0] data;
      choice = random_range(0, 3);
      data = random_word();
      case (choice)
        0: begin
          reg_write_register(ADDR_STREAM_ID, data);
          reg_check(ADDR_STREAM_ID, {24'h0, data[7:0]}, "STREAM_ID in a burst");
        end
        1: begin
          reg_write_register(ADDR_CONTROL, data);
          reg_check(ADDR_CONTROL, data & 32'h3, "CONTROL in a burst");
        end
        2: begin
          reg_write_register(8'h48 + 8'(16 * (i % 6)), data);
          reg_check(8'h48 + 8'(16 * (i % 6)), data, "IV_FIXED in a burst");
        end
        default:
          status_check("STATUS in a burst");
      endcase
      if (random_percent(50))
        reg_cycles(random_range(1, 10));
    end
    reg_write_register(ADDR_CONTROL, 32'h2);
    reg_cycles(40);
  endtask

  // Every slot gets a non-zero key, IV and invocation counter and is marked ready.
  task automatic fill_key_slots();
    for (int s = 0; s < 6; s++) begin
      logic [7:0] base;
      base = 8'h40 + 8'(16 * s);
      for (int j = 0; j < 8; j++) begin
        partner.slot_key[s][32*j +: 32] = random_word() | 32'h1;
        reg_write_register(base + 8'(j), partner.slot_key[s][32*j +: 32]);
      end
      partner.slot_iv_fixed[s] = random_word() | 32'h1;
      reg_write_register(base + 8'd8, partner.slot_iv_fixed[s]);
      set_invocation(s, {random_word() | 32'h1, (random_word() & 32'h3fff_ffff) | 32'h1});
    end
    mark_ready(6'h3f);
    for (int s = 0; s < 3; s++)
      partner.key_set[s] = 1'b0;

    // read back, so that the reset values seen later are not trivially zero
    reg_check(ADDR_KEY_READY, 32'h3f, "KEY_READY before a core reset");
    for (int s = 0; s < 6; s++) begin
      reg_check(8'h48 + 8'(16 * s), partner.slot_iv_fixed[s], "IV_FIXED before a core reset");
      check_invocation(s, "before a core reset");
    end
  endtask

  task automatic check_core_reset_values(input string what);
    int slot;
    int index;
    reg_check(ADDR_ID, ID_VALUE, {what, ": ID"});
    reg_check(ADDR_CONTROL, 32'h0, {what, ": CONTROL"});
    reg_check(ADDR_STATUS, 32'h18, {what, ": STATUS"});
    reg_check(ADDR_STREAM_ID, 32'h0, {what, ": STREAM_ID"});
    reg_check(ADDR_KEY_READY, 32'h0, {what, ": KEY_READY"});
    reg_check(ADDR_ADVERTISED_HEADER, 32'h0, {what, ": ADVERTISED_HEADER"});
    reg_check(ADDR_ADVERTISED_DATA_P, 32'h0, {what, ": ADVERTISED_DATA_P"});
    reg_check(ADDR_ADVERTISED_DATA_NP, 32'h0, {what, ": ADVERTISED_DATA_NP"});
    reg_check(ADDR_ADVERTISED_DATA_CPL, 32'h0, {what, ": ADVERTISED_DATA_CPL"});
    for (int address = 'h40; address < 'ha0; address++)
      if (key_register(8'(address), slot, index))
        reg_check(8'(address), 32'h0, $sformatf("%s: slot %0d word %0d", what, slot, index));
  endtask

  // Core reset alone at its minimum length, with the register port idle and
  // every key slot loaded. With held_traffic set, TLPs that have passed wait
  // at the fabric port behind fab_ready = 0, and the last one is still in
  // its verdict when the reset is asserted.
  task automatic core_reset_with_keys(input bit held_traffic);
    string what;
    what = held_traffic ? "core reset with TLPs held" : "core reset while idle";

    if (held_traffic) begin
      ide_tlp last;
      int waited;
      setup_engine(1'b1, 1'b1, 6'h00);
      fill_key_slots();
      core_cycles(250);
      fab_mode = FAB_NEVER;
      repeat (4)
        send(partner.random_tlp(16));
      send_group(3, 16, 30);
      last = partner.new_tlp(KIND_MEM_WRITE, 64, 1'b1);
      send(last);
      waited = 0;
      while (last.last_beat_cycle < 0) begin
        @(posedge clk_core);
        waited++;
        if (waited > 20000) begin
          report_error({what, ": the last TLP does not reach the engine"});
          break;
        end
      end
      core_cycles(random_range(0, 14));
      if (fab_valid !== 1'b1 || credit_queue.size() < 8)
        report_error($sformatf("%s: %0d TLPs outstanding and fab_valid %b before the reset", what,
                               credit_queue.size(), fab_valid));
    end
    else begin
      wait_crd_ready();
      reg_write_register(ADDR_STREAM_ID, {24'h0, 8'(random_range(1, 255))});
      reg_write_register(ADDR_CONTROL, 32'h3);

      // credits out of range, to have CREDIT_CONFIG_ERROR set
      reg_write_register(ADDR_ADVERTISED_HEADER, 32'h00ff_ffff);
      reg_write_register(ADDR_ADVERTISED_DATA_P, 32'hfff);
      reg_write_register(ADDR_ADVERTISED_DATA_NP, 32'hfff);
      reg_write_register(ADDR_ADVERTISED_DATA_CPL, 32'hfff);
      fill_key_slots();
      core_cycles(300);
      status_check({what, ": STATUS before the reset"});
    end

    core_reset_pulse(16);

    // The receiver now takes every beat, and the monitors report any beat or
    // credit return of a TLP from before the reset.
    fab_mode = FAB_ALWAYS;
    wait_crd_ready();
    check_core_reset_values(what);
    core_cycles(200);
  endtask

  // Keys reloaded after a core reset, except that the key words of one slot
  // are left at their reset value of zero. The first TLPs after the reset
  // must pass in order, including those on that slot.
  task automatic reload_after_reset(input int zero_key_slot);
    wait_crd_ready();
    reg_write_register(ADDR_STREAM_ID, {24'h0, 8'(random_range(1, 255))});
    write_credits();
    reg_write_register(ADDR_CONTROL, 32'h3);
    for (int s = 0; s < 6; s++)
      if (s != zero_key_slot)
        load_slot(s);
    partner.slot_key[zero_key_slot] = '0;
    partner.slot_iv_fixed[zero_key_slot] = random_word();
    reg_write_register(8'h48 + 8'(16 * zero_key_slot), partner.slot_iv_fixed[zero_key_slot]);
    set_invocation(zero_key_slot, {random_word(), random_word() & 32'h3fff_ffff});
    mark_ready(6'h3f);
    for (int s = 0; s < 3; s++)
      partner.key_set[s] = (s == zero_key_slot / 2) ? 1'(zero_key_slot % 2) : 1'b0;
    core_cycles(250);

    // one TLP of each sub-stream first, then a group and a random mix
    fab_mode = FAB_RANDOM;
    fab_ready_percent = 70;
    send(partner.new_tlp(KIND_MEM_WRITE, random_range(1, 64), 1'b0));
    send(partner.new_tlp(KIND_MEM_READ, 1, 1'b1));
    send(partner.new_tlp(KIND_COMPLETION_DATA, random_range(1, 64), 1'b0));
    send_group(4, 32, 30);
    repeat (8)
      send(partner.random_tlp(64));
    wait_drained();
    fab_mode = FAB_ALWAYS;
    status_check("traffic after a core reset with keys reloaded");
    for (int s = 0; s < 6; s++)
      check_invocation(s, "traffic after a core reset with keys reloaded");
  endtask

  // A key slot write held behind a long write on its slot, whose link
  // pauses for longer than the test. A register port reset drops the write,
  // and the slot stays as it was. A core reset ends the wait, and the core
  // then takes the write again and performs it on the cleared slot.
  task automatic held_write_resets();
    ide_tlp long_tlp;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit done;
    longint released;

    for (int round = 0; round < 2; round++) begin
      setup_engine(1'b0, 1'b1, 6'h15);
      fab_mode = FAB_ALWAYS;
      old_value = partner.slot_iv_fixed[0];
      new_value = ~old_value;
      long_tlp = partner.new_tlp(KIND_MEM_WRITE, 64, 1'b1);
      long_tlp.pause_after_start = 3000;
      send(long_tlp);
      while (long_tlp.first_beat_cycle < 0)
        core_cycles(1);
      core_cycles(100);
      released = -1;
      fork
        reg_access(1'b1, 8'h48, new_value, value, done);
        begin
          wait_request();
          core_cycles(random_range(200, 1000));
          if (round == 0) begin
            reg_reset_pulse(8);
          end
          else begin
            core_reset_pulse(16);
            released = core_cycle;
          end
        end
      join

      if (round == 0) begin
        if (done)
          report_error("held key write acknowledged across a register port reset");
        reg_check(8'h48, old_value, "IV_FIXED after a held write and a register port reset");
        reg_check(ADDR_KEY_READY, 32'h1, "KEY_READY after a held write and a register port reset", 32'h1);
        reg_check(ADDR_HASH_KEY_READY, 32'h1, "HASH_KEY_READY after a held write and a register port reset",
                  32'h1);
        status_check("held write and a register port reset");

        // the long write passes on the old contents, then software repeats the write
        wait_drained();
        reg_check(8'h48, old_value, "IV_FIXED once the slot has drained after a dropped write");
        reg_write_register(8'h48, new_value);
        partner.slot_iv_fixed[0] = new_value;
        mark_ready(6'h01);
        core_cycles(250);
        repeat (3)
          send(partner.new_tlp(KIND_MEM_WRITE, random_range(1, 64), 1'b1));
        wait_drained();
      end
      else begin
        $display("key write held across a core reset acknowledged %0d cycles after the reset",
                 reg_ack_cycle - released);
        if (!done || reg_ack_cycle - released > KEY_WRITE_BOUND + HANDSHAKE_CYCLES)
          report_error($sformatf("key write held across a core reset: done %0d, acknowledged %0d cycles after it",
                                 done, reg_ack_cycle - released));
        wait_crd_ready();
        reg_check(8'h48, new_value, "IV_FIXED after a held write and a core reset");
        reg_check(ADDR_KEY_READY, 32'h0, "KEY_READY after a held write and a core reset");
        status_check("held write and a core reset");
      end
    end
  endtask

  // Ordinary posted writes on slot 0 that take exactly count rows
  task automatic send_rows(input int count);
    while (count >= 9) begin
      send(partner.new_tlp(KIND_MEM_WRITE, 64, 1'b1));
      count -= 9;
    end
    repeat (count)
      send(partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0));
  endtask

  // Core resets with rows still waiting for keystream, walked over the posted
  // ring. Before each reset a 256-byte write X is placed at the chosen row
  // behind a 256-byte and two 20-byte writes at line rate, which leave X on a
  // pipeline that runs behind, and the reset comes while all of X's payload
  // rows wait for AES. The next round takes X's rows with the group members
  // of early_keystream_rows, every other one of which has its block 0
  // keystream before its row. A pending state that survived the reset would
  // take that keystream early and leave the row undecrypted. Parity 0 checks
  // rows X+1, X+3, X+5 and X+7, and parity 1 the four after them. Four
  // sweeps from rows 0, 8, 16 and 24 in steps of 28 place X on every row of
  // the ring, the last X of each sweep on the second lap.
  task automatic rows_pending_sweep(input int parity);
    ide_tlp long_tlp;
    int previous;
    measure_every = 1'b0;
    core_reset_pulse(16);
    previous = -1;
    for (int index = 0; index <= 64; index++) begin
      int position;
      position = (index < 64) ? 8 * (index / 16) + 28 * (index % 16 + 1) : -1;
      setup_engine(1'b1, 1'b1, 6'h01);
      fab_mode = FAB_ALWAYS;
      if (previous >= 0) begin
        send_rows(previous + parity);
        early_keystream_rows(1, 1'b0);
        wait_drained(5000);
      end

      // each sweep starts from a reset
      if (previous < 0) begin
        send_rows(position - 13);
      end
      else if (position > previous + 22) begin
        send_rows(position - previous - parity - 21);
      end
      else begin
        wait_drained();
        status_check("traffic over rows left pending by a core reset");
        if (position < 0)
          return;
        core_reset_pulse(16);
        setup_engine(1'b1, 1'b1, 6'h01);
        send_rows(position - 13);
      end

      send(partner.new_tlp(KIND_MEM_WRITE, 5, 1'b0));
      send(partner.new_tlp(KIND_MEM_WRITE, 64, 1'b1));
      send(partner.new_tlp(KIND_MEM_WRITE, 5, 1'b0));
      long_tlp = partner.new_tlp(KIND_MEM_WRITE, 64, 1'b1);
      send(long_tlp);
      while (long_tlp.first_beat_cycle < 0)
        core_cycles(1);
      core_cycles(80);
      core_reset_pulse(16);
      previous = position;
    end
  endtask

  // Core reset around the end of STATUS and INVOCATION_LOW or _HIGH reads of
  // slot 1, stepped by one clk_core cycle at a random phase, so that it falls
  // in the cycle in which the core completes the read. The read must return
  // the value from before the reset or, completed after it, the reset value,
  // and never a mix of the two. A reg_ack seen before the reset is released
  // was given before the reset, so it must carry the value from before. The
  // ID read ahead of each case leaves a word in the read path that matches
  // neither.
  task automatic reads_across_core_reset();
    logic [7:0] address;
    logic [31:0] previous;
    logic [31:0] mask;
    logic [31:0] value;
    bit done;
    longint released;

    for (int offset = 0; offset < 30; offset++) begin
      for (int target = 0; target < 3; target++) begin
        wait_crd_ready();
        if (target == 0) begin
          // 17 non-posted header credits break a credit rule
          reg_write_register(ADDR_ADVERTISED_HEADER, 32'h0000_1100);
          address = ADDR_STATUS;
          mask = 32'h27;
          previous = {26'h0, model_write_refused, 2'b00, model_credit_error(), model_overflow == 1, model_fail == 1};
        end
        else begin
          address = 8'h58 + 8'(target);
          mask = '1;
          previous = random_word() | 32'h8000_0001;
          reg_write_register(address, previous);
        end
        reg_check(ADDR_ID, ID_VALUE, "ID before a read across a core reset");

        fork
          reg_access(1'b0, address, '0, value, done);
          begin
            wait_request();
            core_cycles(offset);
            core_reset_pulse(16);
            released = core_cycle;
          end
        join

        if (!done)
          report_error($sformatf("read of %h with a core reset %0d cycles into it was not completed", address,
                                 offset));
        else if (reg_ack_cycle <= released && (value & mask) !== (previous & mask))
          report_error($sformatf("read of %h acknowledged before a core reset returns %h, expected %h under mask %h",
                                 address, value, previous, mask));
        else if ((value & mask) !== (previous & mask) && (value & mask) !== 32'h0)
          report_error($sformatf("read of %h with a core reset %0d cycles into it returns %h, expected %h or 0 under mask %h",
                                 address, offset, value, previous, mask));
      end
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit done;
    bit acked_before;
    int waited;

    // both resets at their minimum length
    junk_after_reset = 2;
    initial_reset(16, 8);
    setup_engine(1'b0, 1'b1, 6'h15);
    fab_mode = FAB_RANDOM;
    fab_ready_percent = 70;
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none

    // core reset alone while a long TLP crosses the fabric port
    for (int round = 0; round < 3; round++) begin
      waited = 0;
      while (!(fabric_current != null && fabric_current.beat_data.size() >= 3)) begin
        @(posedge clk_core);
        waited++;
        if (waited > 50000) begin
          report_error("no long TLP on the fabric port to interrupt");
          break;
        end
      end
      core_reset_pulse(16 + 5 * round);
      reg_access(1'b0, ADDR_ID, '0, value, done, 1'b1);
      if (value !== ID_VALUE)
        report_error($sformatf("ID reads %h in the first access after a core reset", value));
      setup_engine(1'b0, 1'b1, 6'h15);
      core_cycles(random_range(500, 1500));
    end

    // register reset alone in every cycle of a read; traffic goes on
    for (int offset = 0; offset < 14; offset++) begin
      fork
        reg_access(1'b0, ADDR_STREAM_ID, '0, value, done);
        begin
          wait_request();
          reg_cycles(offset);
          reg_reset_pulse(8);
        end
      join
      if (done && value !== {24'h0, model_stream_id})
        report_error($sformatf("STREAM_ID read %h around a register reset, expected %h", value, model_stream_id));
      reg_access(1'b0, ADDR_STREAM_ID, '0, value, done, 1'b1);
      if (!done || value !== {24'h0, model_stream_id})
        report_error($sformatf("STREAM_ID read %h just after a register reset, expected %h", value,
                               model_stream_id));
    end

    // register reset alone in every cycle of a write, on a slot the traffic does not use
    old_value = partner.slot_iv_fixed[1];
    reg_write_register(8'h58, old_value);
    for (int offset = 0; offset < 14; offset++) begin
      new_value = random_word();
      fork
        reg_access(1'b1, 8'h58, new_value, value, done);
        begin
          wait_request();
          reg_cycles(offset);
          acked_before = reg_ack_seen;
          reg_reset_pulse(8);
        end
      join
      reg_access(1'b0, 8'h58, '0, value, done, 1'b1);
      if (acked_before && value !== new_value)
        report_error($sformatf("IV_FIXED[1] reads %h after a register reset, the acknowledged write was %h", value,
                               new_value));
      else if (value !== new_value && value !== old_value)
        report_error($sformatf("IV_FIXED[1] reads %h after a register reset, expected %h or %h", value, old_value,
                               new_value));
      old_value = value;
    end

    // both resets together, with an access in flight and traffic running
    fork
      reg_access(1'b0, ADDR_ID, '0, value, done);
      begin
        wait_request();
        reg_cycles(2);
        both_reset_pulse();
      end
    join
    if (done && value !== ID_VALUE)
      report_error($sformatf("ID reads %h around both resets", value));
    reg_access(1'b0, ADDR_ID, '0, value, done, 1'b1);
    if (value !== ID_VALUE)
      report_error($sformatf("ID reads %h just after both resets", value));
    setup_engine(1'b0, 1'b1, 6'h15);
    core_cycles(1000);

    // core reset in each cycle of a register read
    stop_traffic();
    wait_drained();
    for (int offset = 0; offset < 48; offset++) begin
      bit read_id;
      read_id = (offset % 3 == 0);
      new_value = random_word() | 32'h1;
      wait_crd_ready();
      reg_write_register(8'h58, new_value);
      fork
        reg_access(1'b0, read_id ? ADDR_ID : 8'h58, '0, value, done);
        begin
          wait_request();
          core_cycles(offset);
          acked_before = reg_ack_seen;
          core_reset_pulse(16);
        end
      join
      if (read_id && value !== ID_VALUE)
        report_error($sformatf("ID reads %h with a core reset %0d cycles into the read", value, offset));
      if (!read_id && acked_before && value !== new_value)
        report_error($sformatf("IV_FIXED[1] reads %h after its acknowledge and a core reset, expected %h", value,
                               new_value));
      if (!read_id && value !== new_value && value !== 32'h0)
        report_error($sformatf("IV_FIXED[1] reads %h with a core reset %0d cycles into the read, expected %h or 0",
                               value, offset, new_value));
    end
    reads_across_core_reset();

    // Reset the core while the first rows of a long TLP may still wait for
    // keystream. The short TLP ahead of it moves those rows, and after the
    // reset they are reused by group members whose keystream comes before
    // their ciphertext, and by the middle of a long TLP.
    for (int round = 0; round < 12; round++) begin
      ide_tlp long_tlp;
      setup_engine(1'b0, 1'b1, 6'h15);
      fab_mode = FAB_NEVER;
      send(partner.new_tlp(KIND_MEM_WRITE, 8 + 8 * (round % 4), 1'b1));
      long_tlp = partner.new_tlp(KIND_MEM_WRITE, 64, 1'b1);
      send(long_tlp);
      waited = 0;
      while (link_current != long_tlp) begin
        @(posedge clk_core);
        waited++;
        if (waited > 5000) begin
          report_error("the long TLP does not start on the link");
          break;
        end
      end
      core_cycles(4 + 10 * (round / 4));
      core_reset_pulse(16);
      fab_mode = FAB_ALWAYS;
      setup_engine(1'b1, 1'b1, 6'h15);
      early_keystream_rows(2, round % 2 == 1);
      link_spacing_max = 24;
      repeat (3)
        send(partner.new_tlp(KIND_MEM_WRITE, 64, 1'b1));
      send(partner.new_tlp(KIND_COMPLETION_DATA, 32, 1'b0));
      wait_drained();
      status_check("traffic after a reset with rows pending");
      link_spacing_max = 8;
      core_reset_pulse(16);
    end

    rows_pending_sweep(0);
    held_write_resets();

    // key store and registers after a core reset alone
    core_reset_with_keys(1'b0);
    core_reset_with_keys(1'b1);
    reload_after_reset(random_range(0, 5));

    // traffic after all that
    setup_engine(1'b0, 1'b1, 6'h15);
    repeat (30)
      send(partner.random_tlp(64));
    wait_drained();
    fab_mode = FAB_ALWAYS;
    status_check("after the resets");
  endtask

  task automatic random_reloader();
    int stream;
    int idle;
    while (random_running) begin
      core_cycles(random_range(2000, 5000));
      if (!random_running)
        break;
      while (key_lock)
        core_cycles(1);
      key_lock = 1'b1;
      stream = random_range(0, 2);
      idle = 2 * stream + (partner.key_set[stream] ? 0 : 1);
      slot_reloading[idle] = 1'b1;
      wait_slot_sent(idle);
      load_slot(idle);
      mark_ready(6'(1 << idle));
      slot_reloading[idle] = 1'b0;
      key_lock = 1'b0;
    end
  endtask

  task automatic random_patterns();
    while (random_running) begin
      case (random_range(0, 3))
        0: fab_mode = FAB_ALWAYS;
        1: begin
          fab_mode = FAB_RANDOM;
          fab_ready_percent = random_range(20, 90);
        end
        2: begin
          fab_mode = FAB_BURSTY;
          fab_burst_max = random_range(50, 800);
        end
        default: fab_mode = FAB_ALWAYS;
      endcase
      case (random_range(0, 5))
        0: begin
          np_mode = FAB_RANDOM;
          np_ready_percent = random_range(30, 90);
        end
        1: begin
          np_mode = FAB_BURSTY;
          np_burst_max = random_range(200, 3000);
        end
        2: np_mode = FAB_NEVER;
        3: np_mode = FAB_AT_NP_START;
        default: np_mode = FAB_ALWAYS;
      endcase
      core_cycles(random_range(500, 3000));
      if (np_mode == FAB_NEVER && fab_mode == FAB_ALWAYS)
        check_passing("fab_np_ready held at 0 in a random run");
    end
    fab_mode = FAB_ALWAYS;
    np_mode = FAB_ALWAYS;
  endtask

  task automatic random_traffic();
    int failures;
    ide_tlp t;
    failures = 0;
    for (int n = 0; n < 300; n++) begin
      int pick;
      pick = random_range(0, 99);
      if (pick < 8) begin
        send_group(random_range(2, 8), 64, 30);
      end
      else if (pick < 11) begin
        int stream;
        int other;
        stream = random_range(0, 2);
        other = 2 * stream + (partner.key_set[stream] ? 0 : 1);
        if (slot_ready[other] && !slot_reloading[other])
          partner.key_set[stream] = !partner.key_set[stream];
      end
      else if (pick < 12 && failures < 2) begin
        failures++;
        while (key_lock)
          core_cycles(1);
        key_lock = 1'b1;
        t = partner.random_tlp(64);
        t.breakage = BREAK_MAC;
        send(t);
        repeat (random_range(0, 4))
          send(partner.random_tlp(32));
        confirm_failure("random MAC failure");
        recover();
        key_lock = 1'b0;
      end
      else begin
        t = partner.random_tlp(64);
        if (random_percent(25))
          t.start_dw = random_range(0, 7);
        send(t);
      end
      if (random_percent(10))
        core_cycles(random_range(1, 200));
      while (link_queue.size() > 6)
        core_cycles(1);
    end
    random_running = 1'b0;
  endtask

  task automatic test_random();
    // seeds 3k+1 advertise every row of both rings
    if (seed % 3 == 1) begin
      advertised_header = '{32, 16, 16};
      advertised_data = '{544, 96, 256};
    end
    $display("advertised header credits %0d, %0d and %0d", advertised_header[0], advertised_header[1],
             advertised_header[2]);
    initial_reset();
    setup_engine(1'b1, 1'b1, 6'h3f);
    link_spacing_max = 10;
    link_pause_percent = 5;
    random_running = 1'b1;
    fork
      random_patterns();
      random_reloader();
      random_traffic();
    join
    wait_drained();
    link_pause_percent = 0;
    status_check("after the random run");
    $display("%0d TLPs passed a waiting non-posted TLP", tlps_passing);
  endtask

  // ------------------------------------------------------------------
  // Given sequence, for probes outside the sign-off
  // ------------------------------------------------------------------

  // +sequence= lists TLPs separated by commas. Each item is a letter (w
  // one-DW-aligned memory write, r read, c completion with data, m group
  // member), the length in DWs, and optionally @start DW, !pause after the
  // start, /gap between its own beats and xcount for repeats. The run prints
  // every TLP's release latency and the case's latency sum and span, as the
  // timed cases of the latency run do.
  task automatic send_sequence(input string text);
    string item;
    item = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text.getc(i) != ",") begin
        item = {item, string'(text.getc(i))};
        continue;
      end
      if (item.len() > 0) begin
        int values [5];
        int field;
        string digits;
        ide_tlp t;
        values = '{1, -1, 0, 0, 1};
        field = 0;
        digits = "";
        for (int j = 1; j <= item.len(); j++) begin
          byte letter;
          letter = (j < item.len()) ? item.getc(j) : "#";
          if (letter >= "0" && letter <= "9") begin
            digits = {digits, string'(letter)};
            continue;
          end
          if (digits.len() > 0)
            values[field] = digits.atoi();
          digits = "";
          case (letter)
            "@": field = 1;
            "!": field = 2;
            "/": field = 3;
            "x": field = 4;
            default: ;
          endcase
        end
        for (int k = 0; k < values[4]; k++) begin
          case (item.getc(0))
            "r": t = partner.new_tlp(KIND_MEM_READ, 1, 1'b0);
            "c": t = partner.new_tlp(KIND_COMPLETION_DATA, values[0], 1'b0);
            "m": t = group_member(values[0], 1'b0);
            default: t = partner.new_tlp(KIND_MEM_WRITE, values[0], 1'b0);
          endcase
          if (k == 0) begin
            t.start_dw = values[1];
            t.pause_after_start = values[2];
          end
          t.beat_gap = values[3];
          send(t);
        end
      end
      item = "";
    end
  endtask

  task automatic test_sequence();
    string text;
    longint latency_sum;
    longint last_cycle;
    if (!$value$plusargs("sequence=%s", text))
      finish_fail("sequence: no +sequence given");
    initial_reset();
    setup_engine(1'b1, 1'b0, 6'h15);
    fab_mode = FAB_ALWAYS;
    timing_begin();
    send_sequence(text);
    timing_collect = 1'b0;
    wait_drained();
    latency_sum = 0;
    last_cycle = -1;
    foreach (timed[i]) begin
      $display("sequence TLP %0d: latency %0d", i, timed[i].sop_cycle - timed[i].last_beat_cycle);
      latency_sum += timed[i].sop_cycle - timed[i].last_beat_cycle;
      if (timed[i].eop_cycle > last_cycle)
        last_cycle = timed[i].eop_cycle;
    end
    $display("timing sequence: latency_sum %0d span %0d (%0d TLPs)", latency_sum, last_cycle - timed[0].first_beat_cycle,
             timed.size());
    status_check("after the sequence");
  endtask

  // ------------------------------------------------------------------
  // Main sequence and watchdog
  // ------------------------------------------------------------------

  initial begin : watchdog
    real limit_ns;
    limit_ns = 400000.0;
    wait (configured);
    if (test_name == "random" || test_name == "failures" || test_name == "resets")
      limit_ns = 600000.0;
    if (test_name == "latency_idle_load")
      limit_ns = 1000000.0;
    #(limit_ns);
    finish_fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, limit_ns));
  end

  // The reference against the model's vectors in tests/cases
  logic [127:0] vectors [0:1023];

  function automatic int check_vectors();
    int position;
    int cases;
    int failures;
    for (int i = 0; i < 1024; i++)
      vectors[i] = '1;
    $readmemh("tests/cases/gcm_vectors.hex", vectors);
    position = 0;
    cases = 0;
    failures = 0;
    while (position < 1000 && vectors[position] !== '1 && vectors[position][7:0] != 0) begin
      int members;
      key_t key;
      block_t j0;
      gcm_state_t state;
      block_t tag;
      members = vectors[position][7:0];
      key = {vectors[position+2], vectors[position+1]};
      j0 = vectors[position+3];
      j0[127:96] = 32'h0100_0000;
      position += 4;
      gcm_start(state, key, j0);
      for (int m = 0; m < members; m++) begin
        int header_dws;
        int payload_dws;
        int words;
        byte_queue_t header;
        byte_queue_t plain;
        byte_queue_t cipher;
        header_dws = vectors[position][7:0];
        payload_dws = vectors[position][15:8];
        words = (4 * payload_dws + 15) / 16;
        for (int i = 0; i < 4 * header_dws; i++)
          header.push_back(vectors[position+1][8*i +: 8]);
        for (int i = 0; i < 4 * payload_dws; i++)
          plain.push_back(vectors[position+2+i/16][8*(i%16) +: 8]);
        gcm_add_header(state, header);
        gcm_payload(state, plain, cipher, 1'b1);
        for (int i = 0; i < 4 * payload_dws; i++)
          if (cipher[i] !== vectors[position+2+words+i/16][8*(i%16) +: 8])
            failures++;
        position += 2 + 2 * words;
      end
      tag = gcm_tag(state);
      if (tag[95:0] !== vectors[position][95:0]) begin
        failures++;
        $display("vector case %0d: MAC %h, expected %h", cases + 1, tag[95:0], vectors[position][95:0]);
      end
      position++;
      cases++;
    end
    if (cases == 0)
      failures++;
    $display("GCM reference: %0d cases of tests/cases/gcm_vectors.hex, %0d mismatches", cases, failures);
    return failures;
  endfunction

  task automatic finish_run();
    wait_drained();
    if (latency_count > 0)
      $display("%0d release latencies measured, largest %0d cycles", latency_count, latency_max);
    if (latency_max > 13)
      report_error($sformatf("release latency of %0d cycles is above 13", latency_max));
    if (error_count > 0)
      finish_fail(first_error);
    $display("%0d TLPs forwarded, %0d dropped, %0d clk_core cycles", tlps_passed, tlps_dropped, core_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : main
    read_plusargs();
    reg_lines_idle();
    link_idle();
    if (gcm_self_test() != 0)
      finish_fail("GCM reference fails its known answers");
    if (check_vectors() != 0)
      finish_fail("GCM reference differs from the model's vectors");
    case (test_name)
      "workload", "latency", "key_load", "mix", "aggregation", "failures", "keys", "stall", "pauses", "regport", "resets",
      "random", "sequence", "latency_key_load", "latency_long_writes", "latency_group_pairs", "latency_idle_load": ;
      default: finish_fail($sformatf("unknown test '%s'", test_name));
    endcase
  end

  // One process for each test keeps the generated code in pieces of moderate size.
  initial begin
    wait (configured);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "key_load") begin
      test_key_load();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "mix") begin
      test_mix();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "aggregation") begin
      test_aggregation();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "failures") begin
      test_failures();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "keys") begin
      test_keys();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "stall") begin
      test_stall();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "pauses") begin
      test_pauses();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "regport") begin
      test_regport();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "sequence") begin
      test_sequence();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "latency_key_load") begin
      test_latency_key_load();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "latency_long_writes") begin
      test_latency_long_writes();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "latency_group_pairs") begin
      test_latency_group_pairs();
      finish_run();
    end
  end

  initial begin
    wait (configured);
    if (test_name == "latency_idle_load") begin
      test_latency_idle_load();
      finish_run();
    end
  end


endmodule
