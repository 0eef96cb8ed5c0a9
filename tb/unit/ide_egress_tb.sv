// Smoke test of ide_buffer and ide_release together, driven from the ingress side
module ide_egress_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam int MAX_TLPS = 16384;
  localparam int ROW_SPACE = 4096;
  localparam int CYCLES = 60000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // Ingress side
  logic              row_write_valid;
  logic [255:0]      row_write_data;
  logic [1:0]        row_write_cipher;
  logic [1:0]        keystream_valid;
  logic [1:0][8:0]   keystream_row;
  logic [1:0]        keystream_half;
  logic [1:0][127:0] keystream_block;
  logic              descriptor_valid;
  logic [8:0]        descriptor_first_row;
  logic [3:0]        descriptor_row_count;
  logic [1:0]        descriptor_credit_type;
  logic [4:0]        descriptor_data_credits;
  logic              descriptor_group_member;
  logic              descriptor_drop;
  logic              verdict_valid;
  logic [5:0]        verdict_descriptor;
  logic              verdict_pass;
  logic              verdict_group;
  logic              ingress_busy;

  // Between the units
  logic              release_read_valid;
  logic [8:0]        release_read_row;
  logic [255:0]      release_read_data;
  logic [8:0]        plain_query_row;
  logic              plain_query_result;
  logic [9:0]        write_pointer;

  // Outputs
  logic              release_free_valid;
  logic [3:0]        release_free_rows;
  logic              release_descriptor_free;
  logic              engine_empty;
  logic              crd_ready;
  logic              crd_valid;
  logic [1:0]        crd_type;
  logic [4:0]        crd_data;
  logic              fab_valid;
  logic [255:0]      fab_data;
  logic              fab_sop;
  logic              fab_eop;
  logic              fab_ready;
  logic              fab_abort;

  ide_buffer u_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .row_write_valid    (row_write_valid),
    .row_write_data     (row_write_data),
    .row_write_cipher   (row_write_cipher),
    .keystream_valid    (keystream_valid),
    .keystream_row      (keystream_row),
    .keystream_half     (keystream_half),
    .keystream_block    (keystream_block),
    .release_read_valid (release_read_valid),
    .release_read_row   (release_read_row),
    .release_read_data  (release_read_data),
    .plain_query_row    (plain_query_row),
    .plain_query_result (plain_query_result),
    .write_pointer      (write_pointer)
  );

  ide_release u_release (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .descriptor_valid        (descriptor_valid),
    .descriptor_first_row    (descriptor_first_row),
    .descriptor_row_count    (descriptor_row_count),
    .descriptor_credit_type  (descriptor_credit_type),
    .descriptor_data_credits (descriptor_data_credits),
    .descriptor_group_member (descriptor_group_member),
    .descriptor_drop         (descriptor_drop),
    .verdict_valid           (verdict_valid),
    .verdict_descriptor      (verdict_descriptor),
    .verdict_pass            (verdict_pass),
    .verdict_group           (verdict_group),
    .ingress_busy            (ingress_busy),
    .release_free_valid      (release_free_valid),
    .release_free_rows       (release_free_rows),
    .release_descriptor_free (release_descriptor_free),
    .release_read_valid      (release_read_valid),
    .release_read_row        (release_read_row),
    .release_read_data       (release_read_data),
    .plain_query_row         (plain_query_row),
    .plain_query_result      (plain_query_result),
    .write_pointer           (write_pointer),
    .engine_empty            (engine_empty),
    .crd_ready               (crd_ready),
    .crd_valid               (crd_valid),
    .crd_type                (crd_type),
    .crd_data                (crd_data),
    .fab_valid               (fab_valid),
    .fab_data                (fab_data),
    .fab_sop                 (fab_sop),
    .fab_eop                 (fab_eop),
    .fab_ready               (fab_ready),
    .fab_abort               (fab_abort)
  );

  // TLP table
  int           tlp_rows [MAX_TLPS];
  int           tlp_first [MAX_TLPS];
  logic [1:0]   tlp_type [MAX_TLPS];
  logic [4:0]   tlp_credits [MAX_TLPS];
  logic         tlp_member [MAX_TLPS];
  logic         tlp_drop [MAX_TLPS];
  logic         tlp_forward [MAX_TLPS];
  int           tlp_push_cycle [MAX_TLPS];
  int           tlp_verdict_cycle [MAX_TLPS];
  logic         tlp_latency_check [MAX_TLPS];
  logic         tlp_decided [MAX_TLPS];
  int           tlp_eop_cycle [MAX_TLPS];
  int           tlp_group_head [MAX_TLPS];

  // Row contents by absolute row number
  logic [255:0] row_plain [ROW_SPACE];
  logic [255:0] row_cipher [ROW_SPACE];
  logic [1:0]   row_flags [ROW_SPACE];
  logic [127:0] row_key [ROW_SPACE][2];

  // Ingress model state
  int tlp_created;
  int decided;
  int tlp_pushed;
  int rows_reserved;
  int rows_written;
  int free_rows;
  int free_descriptors;
  int writing_tlp;
  logic group_open;
  logic group_has_drop;
  int group_members;
  int group_target;
  int group_first;
  int group_last;

  // verdicts queued as 4 * TLP + 2 * pass + group
  int verdict_queue [$];

  // keystream blocks queued per port as 2 * row + half
  localparam int KEY_RING = 4096;
  int key_ring [2][KEY_RING];
  int key_head [2];
  int key_tail [2];
  int key_gap [2];
  int key_early [2];

  // Expected output streams
  int beat_queue [$];
  int credit_queue [$];
  int free_queue [$];

  // Checker state
  int   cycle = 0;
  int   errors = 0;
  int   beats_checked = 0;
  int   credits_checked = 0;
  int   frees_checked = 0;
  int   latency_samples = 0;
  int   latency_worst = 0;
  int   latency_best = 1000;
  int   forwarded_tlps = 0;
  int   dropped_tlps = 0;
  int   group_tlps = 0;
  int   early_keys = 0;
  int   resets_done = 0;
  int   descriptors_freed = 0;
  int   credits_since_reset = 0;
  int   most_outstanding = 0;
  int   late_verdicts = 0;
  int   group_latency_samples = 0;
  int   reset_edges = 0;
  int   stall_cycles = 0;
  logic held_valid;
  logic [255:0] held_data;
  logic held_sop;
  logic held_eop;
  logic in_reset_check;
  int   reset_release_cycle;
  logic crd_ready_seen;

  // Phase settings
  int phase;
  int write_chance;
  int ready_chance;
  int key_gap_minimum;
  int group_chance;
  int drop_chance;
  int fail_chance;
  int verdict_delay;
  logic latency_mode;
  logic draining;

  function automatic logic [255:0] random_wide();
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic reset_model();
    tlp_created = 0;
    tlp_pushed = 0;
    rows_reserved = 0;
    rows_written = 0;
    free_rows = 512;
    free_descriptors = 64;
    writing_tlp = -1;
    group_open = 1'b0;
    group_has_drop = 1'b0;
    group_members = 0;
    group_target = 0;
    group_first = 0;
    group_last = 0;
    verdict_queue.delete();
    key_head[0] = 0;
    key_head[1] = 0;
    key_tail[0] = 0;
    key_tail[1] = 0;
    key_gap[0] = 0;
    key_gap[1] = 0;
    key_early[0] = 0;
    key_early[1] = 0;
    beat_queue.delete();
    credit_queue.delete();
    free_queue.delete();
  endtask

  // A new TLP takes its rows and a descriptor at its start, as the ingress
  // reserves them, and its rows, keystream and credits are drawn here.
  task automatic create_tlp();
    int n;
    int rows;
    int port;
    logic member;
    logic [255:0] value;
    n = tlp_created;
    rows = $urandom_range(1, 9);
    if (rows > free_rows) begin
      return;
    end

    // posted members open or extend a group, other TLPs may come between
    member = 1'b0;
    if (group_open && group_members < group_target) begin
      member = $urandom_range(0, 3) != 0;
    end else if (!group_open && $urandom_range(1, 100) <= group_chance) begin
      group_open = 1'b1;
      group_members = 0;
      group_target = $urandom_range(1, 7);
      group_first = n;
      group_has_drop = 1'b0;
      member = 1'b1;
    end

    tlp_member[n] = member;
    tlp_drop[n] = $urandom_range(1, 100) <= drop_chance;
    if (tlp_drop[n] && $urandom_range(0, 3) == 0) begin
      rows = 0;
    end
    tlp_rows[n] = rows;
    tlp_first[n] = rows_reserved;
    if (member) begin
      tlp_type[n] = 2'd0;
    end else if (group_open && group_members >= group_target) begin
      tlp_type[n] = 2'($urandom_range(0, 1) == 0 ? 0 : $urandom_range(1, 2));
    end else if (group_open) begin
      tlp_type[n] = 2'($urandom_range(1, 2));
    end else begin
      tlp_type[n] = 2'($urandom_range(0, 2));
    end
    tlp_credits[n] = 5'($urandom_range(0, 16));
    tlp_decided[n] = 1'b0;
    tlp_forward[n] = 1'b0;
    tlp_eop_cycle[n] = -1;
    tlp_verdict_cycle[n] = -1;
    tlp_latency_check[n] = 1'b0;
    tlp_group_head[n] = member ? group_first : n;
    port = $urandom_range(0, 1);

    for (int row = 0; row < rows; row++) begin
      int absolute;
      absolute = (rows_reserved + row) % ROW_SPACE;
      row_plain[absolute] = random_wide();
      row_flags[absolute] = 2'($urandom_range(0, 3));
      if (row == 0) begin
        row_flags[absolute][0] = 1'b0;
      end
      value = random_wide();
      row_key[absolute][0] = value[127:0];
      row_key[absolute][1] = value[255:128];
      value = row_plain[absolute];
      if (row_flags[absolute][0]) begin
        value[127:0] = value[127:0] ^ row_key[absolute][0];
      end
      if (row_flags[absolute][1]) begin
        value[255:128] = value[255:128] ^ row_key[absolute][1];
      end
      row_cipher[absolute] = value;
      for (int half = 0; half < 2; half++) begin
        if (row_flags[absolute][half]) begin
          key_ring[port][key_tail[port] % KEY_RING] = 2 * (rows_reserved + row) + half;
          key_tail[port]++;
        end
      end
    end

    rows_reserved += rows;
    free_rows -= rows;
    free_descriptors--;
    tlp_created++;
    writing_tlp = n;
    if (member) begin
      group_members++;
      group_last = n;
      if (tlp_drop[n]) begin
        group_has_drop = 1'b1;
      end
    end
  endtask

  task automatic queue_verdict(input int n, input logic pass, input logic group);
    verdict_queue.push_back(4 * n + 2 * int'(pass) + int'(group));
  endtask

  task automatic decide_group(input logic pass);
    for (int member = group_first; member < tlp_created; member++) begin
      if (tlp_member[member] && tlp_group_head[member] == group_first) begin
        tlp_forward[member] = pass && !tlp_drop[member];
        tlp_decided[member] = 1'b1;
      end
    end
    group_open = 1'b0;
  endtask

  // Verdicts are queued at the push, as the ingress would send them
  task automatic settle_tlp(input int n);
    logic pass;
    pass = $urandom_range(1, 100) > fail_chance;

    if (tlp_member[n]) begin
      group_tlps++;
      // a dropped member leaves without waiting for its group
      if (tlp_drop[n]) begin
        tlp_decided[n] = 1'b1;
      end
      // a forced failure lands on the last member pushed
      if (group_members >= group_target && $urandom_range(0, 3) == 0) begin
        queue_verdict(n, 1'b0, 1'b1);
        decide_group(1'b0);
      end
    end else if (group_open && tlp_type[n] == 2'd0) begin
      // posted TLP with M set closes the group, a malformed one fails it
      if (tlp_drop[n]) begin
        queue_verdict(group_last, 1'b0, 1'b1);
        decide_group(1'b0);
      end else begin
        pass = pass && !group_has_drop;
        tlp_group_head[n] = group_first;
        queue_verdict(n, pass, 1'b1);
        decide_group(pass);
        tlp_forward[n] = pass;
      end
      tlp_decided[n] = 1'b1;
    end else begin
      if (!tlp_drop[n]) begin
        queue_verdict(n, pass, 1'b0);
        // a failure fanned out ahead of the real verdict, which must not undo it
        if (!pass && $urandom_range(0, 2) == 0) begin
          queue_verdict(n, 1'b1, 1'b0);
          late_verdicts++;
        end
      end
      tlp_forward[n] = pass && !tlp_drop[n];
      tlp_decided[n] = 1'b1;
    end
  endtask

  // Expected streams are filled in order once every earlier TLP is decided
  task automatic publish_decided();
    while (decided < tlp_pushed && tlp_decided[decided]) begin
      if (tlp_forward[decided]) begin
        forwarded_tlps++;
        for (int row = 0; row < tlp_rows[decided]; row++) begin
          beat_queue.push_back(tlp_first[decided] + row);
        end
      end else begin
        dropped_tlps++;
      end
      credit_queue.push_back(decided);
      free_queue.push_back(decided);
      decided++;
    end
  endtask

  // Ingress driver
  initial begin
    row_write_valid = 1'b0;
    row_write_data = '0;
    row_write_cipher = '0;
    keystream_valid = '0;
    keystream_row = '0;
    keystream_half = '0;
    keystream_block = '0;
    descriptor_valid = 1'b0;
    descriptor_first_row = '0;
    descriptor_row_count = '0;
    descriptor_credit_type = '0;
    descriptor_data_credits = '0;
    descriptor_group_member = 1'b0;
    descriptor_drop = 1'b0;
    verdict_valid = 1'b0;
    verdict_descriptor = '0;
    verdict_pass = 1'b0;
    verdict_group = 1'b0;
    ingress_busy = 1'b0;
    fab_ready = 1'b0;
    in_reset_check = 1'b0;
    crd_ready_seen = 1'b0;
    decided = 0;
    reset_model();

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    reset_release_cycle = cycle;

    while (cycle < CYCLES + 4000 && (cycle < CYCLES || credit_queue.size() != 0 || tlp_pushed != decided)) begin
      @(negedge clk);
      draining = cycle >= CYCLES;

      // phases
      phase = (cycle / 6000) % 5;
      latency_mode = phase == 0;
      case (phase)
        0: begin write_chance = 60; ready_chance = 100; key_gap_minimum = 7; group_chance = 10; drop_chance = 5; fail_chance = 5; verdict_delay = 40; end
        1: begin write_chance = 50; ready_chance = 60; key_gap_minimum = 7; group_chance = 20; drop_chance = 10; fail_chance = 10; verdict_delay = 8; end
        2: begin write_chance = 90; ready_chance = 5; key_gap_minimum = 5; group_chance = 5; drop_chance = 10; fail_chance = 5; verdict_delay = 4; end
        3: begin write_chance = 40; ready_chance = 90; key_gap_minimum = 7; group_chance = 40; drop_chance = 15; fail_chance = 20; verdict_delay = 10; end
        default: begin write_chance = 30; ready_chance = 80; key_gap_minimum = 3; group_chance = 10; drop_chance = 30; fail_chance = 30; verdict_delay = 2; end
      endcase

      // core reset in mid-traffic, three times a run
      if (cycle % 20000 == 13000 && !draining) begin
        row_write_valid = 1'b0;
        keystream_valid = '0;
        descriptor_valid = 1'b0;
        verdict_valid = 1'b0;
        ingress_busy = 1'b0;
        rst_n = 1'b0;
        in_reset_check = 1'b1;
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
        in_reset_check = 1'b0;
        reset_release_cycle = cycle;
        crd_ready_seen = 1'b0;
        reset_model();
        decided = 0;
        descriptors_freed = 0;
        credits_since_reset = 0;
        resets_done++;
        continue;
      end

      fab_ready = draining || $urandom_range(1, 100) <= ready_chance;
      if (!crd_ready_seen) begin
        row_write_valid = 1'b0;
        keystream_valid = '0;
        descriptor_valid = 1'b0;
        verdict_valid = 1'b0;
        continue;
      end

      // an open group is failed at the end, as a forced failure would
      if (draining && writing_tlp < 0 && group_open) begin
        queue_verdict(group_last, 1'b0, 1'b1);
        decide_group(1'b0);
      end

      // start a TLP when the previous one is written
      if (!draining && writing_tlp < 0 && free_descriptors > 0 && tlp_created < MAX_TLPS && $urandom_range(0, 3) == 0) begin
        if (!latency_mode || (tlp_pushed == tlp_created && verdict_queue.size() == 0 && credit_queue.size() == 0)) begin
          create_tlp();
        end
      end

      // row writes
      row_write_valid = 1'b0;
      if (writing_tlp >= 0 && rows_written < tlp_first[writing_tlp] + tlp_rows[writing_tlp] && $urandom_range(1, 100) <= write_chance) begin
        row_write_valid = 1'b1;
        row_write_data = row_cipher[rows_written % ROW_SPACE];
        row_write_cipher = row_flags[rows_written % ROW_SPACE];
        rows_written++;
      end

      // descriptor once every row has been sent
      descriptor_valid = 1'b0;
      if (writing_tlp >= 0 && rows_written == tlp_first[writing_tlp] + tlp_rows[writing_tlp] && $urandom_range(0, 1) == 0) begin
        descriptor_valid = 1'b1;
        descriptor_first_row = 9'(tlp_first[writing_tlp] % 512);
        descriptor_row_count = 4'(tlp_rows[writing_tlp]);
        descriptor_credit_type = tlp_type[writing_tlp];
        descriptor_data_credits = tlp_credits[writing_tlp];
        descriptor_group_member = tlp_member[writing_tlp];
        descriptor_drop = tlp_drop[writing_tlp];
        tlp_push_cycle[writing_tlp] = cycle;
        tlp_pushed++;
        settle_tlp(writing_tlp);
        writing_tlp = -1;
      end
      ingress_busy = writing_tlp >= 0;

      // keystream, each port in order and at most one block a cycle
      for (int port = 0; port < 2; port++) begin
        keystream_valid[port] = 1'b0;
        if (key_gap[port] > 0) begin
          key_gap[port]--;
        end else if (key_head[port] != key_tail[port]) begin
          int item;
          int absolute;
          logic written;
          item = key_ring[port][key_head[port] % KEY_RING];
          absolute = (item / 2) % ROW_SPACE;
          written = item / 2 < rows_written;
          if (written || key_early[port] < 10) begin
            keystream_valid[port] = 1'b1;
            keystream_row[port] = 9'((item / 2) % 512);
            keystream_half[port] = item[0];
            keystream_block[port] = row_key[absolute][item % 2];
            key_head[port]++;
            key_gap[port] = key_gap_minimum + $urandom_range(0, 2);
            if (!written) begin
              key_early[port]++;
              early_keys++;
            end
          end
        end
        if (key_early[port] > 0 && (key_head[port] == key_tail[port] || key_ring[port][key_head[port] % KEY_RING] / 2 < rows_written)) begin
          key_early[port] = 0;
        end
      end

      // verdicts in order, after their descriptor
      verdict_valid = 1'b0;
      if (verdict_queue.size() != 0) begin
        int item_tlp;
        logic item_pass;
        logic item_group;
        int wait_cycles;
        item_tlp = verdict_queue[0] / 4;
        item_pass = (verdict_queue[0] / 2) % 2 == 1;
        item_group = verdict_queue[0] % 2 == 1;
        wait_cycles = latency_mode ? verdict_delay : $urandom_range(0, verdict_delay);
        if (cycle - tlp_push_cycle[item_tlp] >= wait_cycles) begin
          verdict_valid = 1'b1;
          verdict_descriptor = 6'(item_tlp % 64);
          verdict_pass = item_pass;
          verdict_group = item_group;
          tlp_verdict_cycle[item_tlp] = cycle;

          // measured when the verdict finds its TLP at the head of an idle engine
          if (latency_mode && item_pass && !fab_valid && credit_queue.size() != 0) begin
            int target;
            target = item_group ? tlp_group_head[item_tlp] : item_tlp;
            if (credit_queue[0] == target) begin
              tlp_latency_check[target] = 1'b1;
            end
          end
          if (item_group) begin
            for (int member = tlp_group_head[item_tlp]; member < item_tlp; member++) begin
              if (tlp_verdict_cycle[member] < 0) begin
                tlp_verdict_cycle[member] = cycle;
              end
            end
          end
          void'(verdict_queue.pop_front());
        end
      end
      publish_decided();
    end

    row_write_valid = 1'b0;
    keystream_valid = '0;
    descriptor_valid = 1'b0;
    verdict_valid = 1'b0;
    ingress_busy = 1'b0;
    repeat (20) @(negedge clk);

    if (beat_queue.size() != 0 || credit_queue.size() != 0) begin
      report_error($sformatf("%0d beats and %0d credits never came", beat_queue.size(), credit_queue.size()));
    end
    if (!engine_empty) begin
      report_error("engine not empty after the drain");
    end
    $display("beats %0d, credits %0d, frees %0d, forwarded %0d, dropped %0d, group TLPs %0d, early keystream %0d, resets %0d, stall cycles %0d",
             beats_checked, credits_checked, frees_checked, forwarded_tlps, dropped_tlps, group_tlps, early_keys, resets_done, stall_cycles);
    $display("verdict to first beat: %0d samples (%0d of them group members), best %0d, worst %0d cycles; most TLPs held %0d; late pass verdicts %0d",
             latency_samples, group_latency_samples, latency_best, latency_worst, most_outstanding, late_verdicts);
    if (errors == 0 && beats_checked > 1000 && latency_samples > 10) begin
      $display("EGRESS PASS");
    end else begin
      $display("EGRESS FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Output checks, sampled at the clock edge
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (in_reset_check) begin
      reset_edges <= reset_edges + 1;
    end else begin
      reset_edges <= 0;
    end

    if (in_reset_check && reset_edges == 0) begin
      held_valid <= 1'b0;
    end else if (in_reset_check) begin
      if (fab_valid || crd_valid || crd_ready || release_free_valid || release_descriptor_free) begin
        report_error("output active during reset");
      end
      if (!fab_abort) begin
        report_error("fab_abort low during reset");
      end
      held_valid <= 1'b0;
    end else if (rst_n) begin
      if (fab_abort && cycle > reset_release_cycle + 2) begin
        report_error("fab_abort high after reset");
      end
      if (crd_ready) begin
        crd_ready_seen <= 1'b1;
      end else if (cycle == reset_release_cycle + 9) begin
        report_error("crd_ready low 8 cycles after reset");
      end
      if (crd_ready_seen && !crd_ready) begin
        report_error("crd_ready fell");
      end

      // beats stay put until taken
      if (held_valid && (!fab_valid || fab_data != held_data || fab_sop != held_sop || fab_eop != held_eop)) begin
        report_error("fabric beat changed before it was taken");
      end
      held_valid <= fab_valid && !fab_ready;
      held_data <= fab_data;
      held_sop <= fab_sop;
      held_eop <= fab_eop;
      if (fab_valid && !fab_ready) begin
        stall_cycles++;
      end

      // latency of first beats whose verdict came to an idle engine
      if (fab_valid && fab_sop && beat_queue.size() != 0) begin
        int n;
        n = find_tlp(beat_queue[0]);
        if (n >= 0 && tlp_verdict_cycle[n] >= 0 && tlp_first[n] == beat_queue[0] && tlp_latency_check[n]) begin
          int latency;
          latency = cycle - tlp_verdict_cycle[n];
          latency_samples++;
          if (tlp_member[n]) begin
            group_latency_samples++;
          end
          if (latency > latency_worst) latency_worst = latency;
          if (latency < latency_best) latency_best = latency;
          if (latency != 2) begin
            report_error($sformatf("verdict to first beat took %0d cycles", latency));
          end
          tlp_latency_check[n] = 1'b0;
        end
      end

      // beats
      if (fab_valid && fab_ready) begin
        if (beat_queue.size() == 0) begin
          report_error("unexpected fabric beat");
        end else begin
          int row;
          int n;
          row = beat_queue.pop_front();
          n = credit_queue.size() != 0 ? find_tlp(row) : -1;
          if (fab_data != row_plain[row % ROW_SPACE]) begin
            report_error($sformatf("beat data of row %0d", row));
          end
          if (n >= 0) begin
            if (fab_sop != (row == tlp_first[n])) begin
              report_error($sformatf("fab_sop wrong on row %0d", row));
            end
            if (fab_eop != (row == tlp_first[n] + tlp_rows[n] - 1)) begin
              report_error($sformatf("fab_eop wrong on row %0d", row));
            end
            if (fab_eop) begin
              tlp_eop_cycle[n] = cycle;
            end
          end
          beats_checked++;
        end
      end

      // credits
      if (crd_valid) begin
        if (credit_queue.size() == 0) begin
          report_error("unexpected credit return");
        end else begin
          int n;
          n = credit_queue.pop_front();
          if (crd_type != tlp_type[n] || crd_data != tlp_credits[n]) begin
            report_error($sformatf("credit of TLP %0d: type %0d data %0d, expected %0d %0d", n, crd_type, crd_data, tlp_type[n], tlp_credits[n]));
          end
          if (tlp_forward[n] && (tlp_eop_cycle[n] < 0 || tlp_eop_cycle[n] >= cycle)) begin
            report_error($sformatf("credit of TLP %0d before its last beat", n));
          end
          credits_checked++;
          credits_since_reset++;
          if (tlp_created - credits_since_reset + 1 > most_outstanding) begin
            most_outstanding = tlp_created - credits_since_reset + 1;
          end
        end
      end

      // rows freed in order
      if (release_free_valid) begin
        if (free_queue.size() == 0) begin
          report_error("unexpected row free");
        end else begin
          int n;
          n = free_queue.pop_front();
          if (32'(release_free_rows) != tlp_rows[n]) begin
            report_error($sformatf("TLP %0d freed %0d rows, expected %0d", n, release_free_rows, tlp_rows[n]));
          end
          free_rows += 32'(release_free_rows);
          frees_checked++;
        end
      end
      if (release_descriptor_free) begin
        free_descriptors++;
        descriptors_freed++;
        if (descriptors_freed > credits_since_reset) begin
          report_error("descriptor freed before its credit return");
        end
      end
    end
  end

  // TLP that owns an absolute row, searched among those not yet credited
  function automatic int find_tlp(input int row);
    for (int index = 0; index < credit_queue.size(); index++) begin
      int n;
      n = credit_queue[index];
      if (row >= tlp_first[n] && row < tlp_first[n] + tlp_rows[n]) begin
        return n;
      end
    end
    return -1;
  endfunction

endmodule
