// Key load of an idle slot during packed 7 DW reads on slot 2 or 3, for tb/probe/run_backlog.sh
module probe_backlog;
  import ide_tb_pkg::*;

  int load_slot;
  int count;
  bit writes;
  int key_set;
  longint load_cycle;
  longint ready_cycle;

  task automatic stream();
    ide_tlp t;
    for (int i = 0; i < count; i++) begin
      if (writes && i % 5 == 4)
        t = ide_rx_tb.partner.new_tlp(KIND_CONFIG_WRITE, 1, 1'b0);
      else
        t = ide_rx_tb.partner.new_tlp(KIND_MEM_READ, 1, 1'b0);
      ide_rx_tb.send(t);
      while (ide_rx_tb.link_queue.size() > 4)
        ide_rx_tb.core_cycles(1);
    end
  endtask

  task automatic key_load();
    int waited;
    ide_rx_tb.core_cycles(2000);
    load_cycle = ide_rx_tb.core_cycle;
    ide_rx_tb.load_slot(load_slot);
    ide_rx_tb.wait_hash_key(load_slot, waited);
    ide_rx_tb.mark_ready(6'h3f);
    ready_cycle = ide_rx_tb.core_cycle;
  endtask

  // Latencies as the latency run counts them, before and after the first key write
  task automatic report();
    longint cleared;
    int worst [2];
    int late [2];
    int measured [2];
    int first_late;
    int raw_worst;
    int kind_worst [2];
    int histogram [int];
    cleared = -1;
    raw_worst = -1;
    kind_worst = '{-1, -1};
    worst = '{-1, -1};
    late = '{0, 0};
    measured = '{0, 0};
    first_late = -1;
    foreach (ide_rx_tb.timed[i]) begin
      ide_tlp t;
      int latency;
      int part;
      t = ide_rx_tb.timed[i];
      latency = int'(t.sop_cycle - t.last_beat_cycle);
      part = t.last_beat_cycle >= load_cycle;
      if (part && latency > raw_worst)
        raw_worst = latency;
      if (part)
        histogram[latency]++;
      if (cleared <= t.last_beat_cycle + 8) begin
        measured[part]++;
        if (part && latency > kind_worst[t.kind == KIND_CONFIG_WRITE])
          kind_worst[t.kind == KIND_CONFIG_WRITE] = latency;
        if (latency > worst[part])
          worst[part] = latency;
        if (latency > 13) begin
          late[part]++;
          if (late[part] <= 10 && $test$plusargs("list"))
            $display("PROBE late: TLP %0d, MAC beat at cycle %0d, %0d cycles", i, t.last_beat_cycle, latency);
          if (first_late < 0)
            first_late = i;
        end
      end
      if (t.eop_cycle > cleared)
        cleared = t.eop_cycle;
    end
    $display("PROBE backlog: slot %0d loaded from cycle %0d, ready at %0d, %0d TLPs", load_slot, load_cycle,
             ready_cycle, ide_rx_tb.timed.size());
    if (writes)
      $display("PROBE every fifth TLP is a one-DW write");
    $display("PROBE before the load: %0d measured, worst %0d cycles, %0d above 13", measured[0], worst[0], late[0]);
    $display("PROBE after the load: %0d measured, worst %0d cycles, %0d above 13", measured[1], worst[1], late[1]);
    $display("PROBE after the load, every TLP: worst %0d cycles", raw_worst);
    if (writes)
      $display("PROBE after the load, measured: reads worst %0d cycles, writes worst %0d cycles", kind_worst[0],
               kind_worst[1]);
    if ($test$plusargs("histogram"))
      foreach (histogram[latency])
        $display("PROBE latency %0d: %0d TLPs", latency, histogram[latency]);
    for (int first = 0; first < ide_rx_tb.timed.size(); first += 100) begin
      int low;
      int high;
      low = 1000;
      high = -1;
      for (int i = first; i < first + 100 && i < ide_rx_tb.timed.size(); i++) begin
        int latency;
        latency = int'(ide_rx_tb.timed[i].sop_cycle - ide_rx_tb.timed[i].last_beat_cycle);
        if (latency < low)
          low = latency;
        if (latency > high)
          high = latency;
      end
      $display("PROBE TLPs %0d to %0d, MAC beats from cycle %0d: %0d to %0d cycles", first, first + 99,
               ide_rx_tb.timed[first].last_beat_cycle, low, high);
    end
    if (first_late >= 0)
      $display("PROBE first above 13: TLP %0d, MAC beat at cycle %0d", first_late,
               ide_rx_tb.timed[first_late].last_beat_cycle);
  endtask

  initial begin
    wait (ide_rx_tb.configured);
    if (ide_rx_tb.test_name == "backlog") begin
      if (!$value$plusargs("load_slot=%d", load_slot))
        load_slot = 3;
      if (!$value$plusargs("count=%d", count))
        count = 1400;
      writes = $test$plusargs("writes");
      if (!$value$plusargs("key_set=%d", key_set))
        key_set = 0;
      ide_rx_tb.initial_reset();
      ide_rx_tb.setup_engine(1'b1, 1'b0, 6'h3f);
      ide_rx_tb.fab_mode = FAB_ALWAYS;
      ide_rx_tb.np_mode = FAB_ALWAYS;
      ide_rx_tb.partner.key_set[1] = 1'(key_set);
      ide_rx_tb.core_cycles(1000);
      ide_rx_tb.timing_begin();
      fork
        stream();
        key_load();
      join
      ide_rx_tb.timing_collect = 1'b0;
      ide_rx_tb.wait_drained();
      report();
      ide_rx_tb.status_check("after the backlog probe");
      ide_rx_tb.finish_run();
    end
  end
endmodule

// Entry refills of the prefetch, and entry results that were stored or forwarded
module probe_lazy (
  input logic       clk,
  input logic       rst_n,
  input logic       request_valid,
  input logic       request_ready,
  input logic       request_lazy,
  input logic       request_zero,
  input logic       request_part,
  input logic [1:0] result_valid,
  input logic [1:0] result_entry,
  input logic [1:0] result_store,
  input logic [1:0] result_forward
);
  longint issued [2];
  longint returned;
  longint kept;

  always @(posedge clk)
    if (rst_n) begin
      if (request_valid && request_ready && !request_zero)
        issued[request_lazy]++;
      for (int pipe = 0; pipe < 2; pipe++)
        if (result_valid[pipe] && result_entry[pipe]) begin
          returned++;
          if (result_store[pipe] || result_forward[pipe])
            kept++;
        end
    end

  final $display("PROBE refills issued: %0d needed, %0d lazy; entry results %0d, stored or forwarded %0d", issued[0],
                 issued[1], returned, kept);
endmodule

bind ide_prefetch probe_lazy probe_lazy (.*);
bind ide_rx_tb probe_backlog probe_backlog ();
