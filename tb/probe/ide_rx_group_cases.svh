// Release latency of aggregated groups at line rate, included into a copy of
// the bench by run_group_probe.sh. A TLP is measured from its group's closing
// MAC beat, and counts when every earlier TLP had left by the eighth edge
// after that beat.

  function automatic ide_tlp probe_message_member();
    ide_tlp t;
    t = partner.new_tlp(KIND_MESSAGE, 1, 1'b1);
    t.m_bit = 1'b0;
    return t;
  endfunction

  function automatic ide_tlp probe_short_write(input bit member);
    ide_tlp t;
    t = partner.new_tlp(KIND_MEM_WRITE, random_range(1, 3), random_percent(50));
    t.m_bit = !member;
    return t;
  endfunction

  task automatic probe_report(input string name);
    longint cleared;
    int worst_first;
    int worst_later;
    int worst_single;
    int worst_open;
    int first_count;
    int later_count;
    int over;
    int middle;
    int high;
    timing_collect = 1'b0;
    wait_drained();
    cleared = -1;
    worst_first = -1;
    worst_later = -1;
    worst_single = -1;
    worst_open = -1;
    first_count = 0;
    later_count = 0;
    over = 0;
    middle = 0;
    high = 0;
    foreach (timed[i]) begin
      int latency;
      bit first;
      latency = int'(timed[i].sop_cycle - timed[i].verdict_cycle);
      first = timed[i].group_member && (i == 0 || timed[i-1].group_id != timed[i].group_id);
      if ($test$plusargs("probe_list"))
        $display("PROBE %s: TLP %0d latency %0d covered %0d link %0d to %0d fabric %0d to %0d %s", name, timed[i].id,
                 latency, cleared <= timed[i].verdict_cycle + 8, timed[i].first_beat_cycle, timed[i].last_beat_cycle,
                 timed[i].sop_cycle, timed[i].eop_cycle, tlp_text(timed[i]));
      if (cleared > timed[i].verdict_cycle + 8) begin
        if ((timed[i].group_member || timed[i].group_close) && !first && latency > worst_open)
          worst_open = latency;
      end else if (!timed[i].group_member && !timed[i].group_close) begin
        if (latency > worst_single)
          worst_single = latency;
        if (latency > 13)
          $display("PROBE %s: single latency %0d for %s, link %0d to %0d", name, latency, tlp_text(timed[i]),
                   timed[i].first_beat_cycle, timed[i].last_beat_cycle);
      end else if (first) begin
        first_count++;
        if (latency > worst_first)
          worst_first = latency;
      end else begin
        later_count++;
        if (latency > worst_later)
          worst_later = latency;
        if (latency > 13) begin
          over++;
          if (over <= 3)
          for (int k = (i >= 4 ? i - 4 : 0); k <= i; k++)
            $display("PROBE %s: latency %0d for TLP %0d; TLP %0d group %0d blocks %0d link %0d to %0d, fabric %0d to %0d",
                     name, latency, timed[i].id, timed[k].id, timed[k].group_id, (4 * timed[k].length + 15) / 16,
                     timed[k].first_beat_cycle, timed[k].last_beat_cycle, timed[k].sop_cycle, timed[k].eop_cycle);
        end
        if (latency > 13 && latency <= 23)
          middle++;
        if (latency > 23)
          high++;
      end
      if (timed[i].eop_cycle > cleared)
        cleared = timed[i].eop_cycle;
    end
    $display("PROBE %s: %0d TLPs; first members %0d worst %0d; later members %0d worst %0d, %0d over 13 (%0d at 14 to 23, %0d above 23); singles worst %0d; not covered worst %0d",
             name, timed.size(), first_count, worst_first, later_count, worst_later, over, middle, high, worst_single,
             worst_open);
  endtask

  int probe_pauses [3] = '{40, 70, 100};

  task automatic test_groups();
    initial_reset();
    setup_engine(1'b1, 1'b0, 6'h3f);
    fab_mode = FAB_ALWAYS;
    np_mode = FAB_ALWAYS;
    core_cycles(1000);

    // two short writes, packed
    timing_begin();
    repeat (400) begin
      send(probe_short_write(1'b1));
      send(probe_short_write(1'b0));
    end
    probe_report("pairs");

    // a pair, then a write, two messages and a write
    timing_begin();
    repeat (150) begin
      send(probe_short_write(1'b1));
      send(probe_short_write(1'b0));
      send(probe_short_write(1'b1));
      send(probe_message_member());
      send(probe_message_member());
      send(probe_short_write(1'b0));
    end
    probe_report("messages");

    // groups opened by messages, whose next member needs block 0
    timing_begin();
    repeat (150) begin
      send(probe_short_write(1'b1));
      send(probe_short_write(1'b0));
      send(probe_message_member());
      if (random_percent(50))
        send(probe_message_member());
      send(probe_short_write(1'b0));
    end
    probe_report("opened_by_message");

    // three short writes, packed
    timing_begin();
    repeat (150) begin
      send(probe_short_write(1'b1));
      send(probe_short_write(1'b1));
      send(probe_short_write(1'b0));
    end
    probe_report("threes");

    // a run of single short writes on the slot, then a pair
    timing_begin();
    repeat (100) begin
      repeat (random_range(1, 12))
        send(partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0));
      send(probe_short_write(1'b1));
      send(probe_short_write(1'b0));
    end
    probe_report("after_singles");

    // pairs among one-beat reads and completions of other slots
    timing_begin();
    repeat (150) begin
      repeat (random_range(0, 3))
        send(random_percent(50) ? partner.new_tlp(KIND_MEM_READ, 1, 1'b0) : partner.new_tlp(KIND_COMPLETION, 1, 1'b0));
      send(probe_short_write(1'b1));
      send(probe_short_write(1'b0));
    end
    probe_report("among_others");

    // pairs right after a run of single writes
    timing_begin();
    repeat (30)
      send(partner.new_tlp(KIND_MEM_WRITE, 1, 1'b0));
    repeat (200) begin
      send(probe_short_write(1'b1));
      send(probe_short_write(1'b0));
    end
    probe_report("pairs_after_singles");

    // everything mixed at random, packed
    timing_begin();
    repeat (600) begin
      case (random_range(0, 7))
        0, 1: repeat (random_range(1, 6)) send(probe_short_write(1'b0));
        2: send(partner.new_tlp(KIND_MESSAGE, 1, 1'b1));
        3: send(random_percent(50) ? partner.new_tlp(KIND_MEM_READ, 1, 1'b0) : partner.new_tlp(KIND_COMPLETION, 1, 1'b0));
        4: begin
          send(random_percent(30) ? probe_message_member() : probe_short_write(1'b1));
          repeat (random_range(0, 2))
            send(random_percent(30) ? probe_message_member() : probe_short_write(1'b1));
          send(probe_short_write(1'b0));
        end
        5: send(partner.new_tlp(KIND_MEM_WRITE, random_range(5, 64), random_percent(50)));
        default: begin
          send(probe_short_write(1'b1));
          send(probe_short_write(1'b0));
        end
      endcase
    end
    probe_report("mixed");

    // groups opened by a message, back to back
    timing_begin();
    repeat (200) begin
      send(probe_message_member());
      send(probe_short_write(1'b0));
    end
    probe_report("message_pairs");

    // pairs after single writes and a pause
    repeat (20) begin
      timing_begin();
      repeat (random_range(1, 6))
        send(partner.new_tlp(KIND_MEM_WRITE, random_range(1, 4), 1'b0));
      wait_drained();
      core_cycles(random_range(40, 300));
      send(probe_short_write(1'b1));
      send(probe_short_write(1'b0));
      probe_report("pause_after_singles");
    end

    // pairs after single writes and a link pause of a given length
    foreach (probe_pauses[k]) begin
      repeat (10) begin
        timing_begin();
        repeat (random_range(1, 12))
          send(partner.new_tlp(KIND_MEM_WRITE, random_range(1, 4), random_percent(50)));
        wait_link_idle();
        core_cycles(probe_pauses[k] - 4);
        send(probe_short_write(1'b1));
        send(probe_short_write(1'b0));
        probe_report($sformatf("link_pause_%0d", probe_pauses[k]));
        $display("PROBE link_pause_%0d: %0d cycles from the last beat to the first member", probe_pauses[k],
                 timed[timed.size() - 2].first_beat_cycle - timed[timed.size() - 3].last_beat_cycle);
      end
    end

    // a pair after long writes of both posted key sets' neighbours and a pause of 100 cycles
    repeat (10) begin
      timing_begin();
      repeat (random_range(2, 6))
        send(random_percent(50) ? partner.new_tlp(KIND_MEM_WRITE, 64, 1'b1)
                                : partner.new_tlp(KIND_COMPLETION_DATA, 64, 1'b0));
      wait_link_idle();
      core_cycles(96);
      send(probe_short_write(1'b1));
      send(probe_short_write(1'b0));
      probe_report("pause_after_long");
    end

    // one group of two 3 DW writes on an idle link
    repeat (3) begin
      ide_tlp t;
      timing_begin();
      t = partner.new_tlp(KIND_MEM_WRITE, 3, 1'b0);
      t.m_bit = 1'b0;
      send(t);
      send(partner.new_tlp(KIND_MEM_WRITE, 3, 1'b0));
      probe_report("idle");
    end
    status_check("after the group probe");
  endtask

  initial begin
    wait (configured);
    if (test_name == "groups") begin
      test_groups();
      finish_run();
    end
  end
